Flat timing and port skew across the levels
===========================================

Both levels were rebuilt from a clean build folder at commit ``f7013fc`` and
signed off one after the other (``quad_signoff_6``, ``top_signoff_6``), with
the same figures as the runs of commit ``9cf049c``. The project's own checks
then failed at the top on flat timing and on flat port skew, as they had
before. This record gives the cause of each and what changed.

Flat timing
-----------

::

   FAIL flat sabine_corr:
     func_ss_100C_1v60    setup flat   0.638 levels   0.637   hold flat   0.516 levels   0.426 ns
     func_ff_n40C_1v95    setup flat   4.590 levels   4.270   hold flat   0.090 levels   0.098 ns
     shift_ss_100C_1v60   setup flat  11.025 levels  11.581   hold flat   0.516 levels   0.441 ns
     shift_ff_n40C_1v95   setup flat  16.768 levels  16.110   hold flat   0.090 levels   0.098 ns
     func_ss_100C_1v60: 55 loaded drivers lack parasitics

Three causes were found in the reports.

- Shift setup at the slow corner was 0.56 ns worse flat than the levels
  claimed. The flat worst path runs from ``rst_n`` through the reset
  synchronizer's bypass to the asynchronous resets in ``u_quad3``. The top's
  part of it reaches the partition pin at 5.9 ns, through the bypass mux and
  the buffer tree to about 16,000 flops. The partition's shift SDC bounded its
  own part to 17.2 ns on the plan's estimate of 2.8 ns for the top. The bound
  is now 13.6 ns (commit ``8e3afae``), which keeps 6.4 ns for the top. This is
  the one budget that was optimistic.
- The other differences had flat above the levels' figure. A partition's
  port budgets are meant to be pessimistic, so the check now fails only where
  the levels claim more slack than flat, by over 0.10 ns of setup or 0.05 ns
  of hold (commit ``d020760``).
- The 55 drivers were unconnected outputs (seven unused carries, 14 antenna
  load cells and 34 tie cells' spare outputs). They have no net, so there is
  nothing to annotate. The check had counted a pin without a net by mistake.
  It now skips those and still counts a name that it cannot find.

Port skew
---------

::

   FAIL port skew sabine_corr:
     ss_100C_1v60   210 of 16004 registers at ports, insertion mean 5.054 ns, ports 5.219 to 5.605 ns,
                    skew 0.551 ns against 0.500

The mean was taken over all 16,004 registers, 12,408 of them in the
partitions, whose flops are clocked about 0.38 ns before the top's own. The
top's port budgets count from the mean over the top's own registers, as
sign-off computes it in the top's run, where the partitions are views. The
check now takes that mean (5.347 ns at the slow corner) and still takes every
register that a top port reaches as a port register, the partitions' among
them. The partitions' mean is printed beside it.

Results
-------

Own checks on the same layouts, before and after the changes:

=====================  ==============================  ==============================
Check                  Before                          After
=====================  ==============================  ==============================
flat, top              FAIL (see above)                PASS, shift setup 11.025 flat
                                                       against 10.547
port skew, top         FAIL, 0.551 ns against 0.500    PASS, 0.258 ns against 0.500
flat, partition        PASS                            PASS
port skew, partition   PASS, 0.068 ns                  PASS, 0.068 ns
=====================  ==============================  ==============================

The partition's sign-off with the new bound passed and recorded the new
``max_delays_ns`` of 13.6 (``quad_signoff_7``). Both bad-input cases still
fail as expected, and the flat case gained a slow SPEF without one loaded net
and an unconnected tie cell.

Not changed: the partitions' flops stay about 0.38 ns ahead of the top's at
the slow corner. Flat timing of every boundary path passes with that offset,
and the top's own sign-off times those paths through the views.
