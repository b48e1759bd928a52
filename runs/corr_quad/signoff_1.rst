First sign-off of the partition
===============================

We ran the whole sign-off three times on the routed partition of
``route_1.rst``: once with the committed configuration, then twice with a
scratch copy that adds two entries. The last run also rebuilt the layout
after the ECO script's antenna loop, which left the DEF and the views
unchanged byte for byte. Each run took 4 to 6 minutes on 8 threads.

Committed configuration
-----------------------

Every check of the layout passed. The partition's testbench is the top's,
and it did not build, because the SRAM model that ``sram_bank`` wraps had no
entry:

::

   ERROR bench        0 of 1 items passed, 4 s
           error run: the bench does not build: %Error-MODMISSING: rtl/sram_bank.sv:15:3: Cannot find file containing module: 'sky130_sram_2kbyte_1rw1r_32x512_8'
   FAIL  structure    5 of 6 items passed, 8 s
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode

Coverage, mutants, gate-level simulation, power and IR drop all need that
bench, so they failed with it. The partition never reads ``test_mode``,
since the reset bypass it selects is in the top's ``reset_sync``.

Scratch configuration
---------------------

The copy adds ``[[macro]] name = "sky130_sram_2kbyte_1rw1r_32x512_8"`` and an
``[[allow]]`` of ``unread_input`` for ``test_mode`` with that reason. The
bench then built. What still fails lies in the top's RTL and the testbench,
which were being changed while we ran:

::

   FAIL  bench        12 of 13 items passed, 196 s
           fail run/test=reset: BENCH FAIL (1 errors), after: ERROR cycle 5112: lanes 11111111 took a word before the bank clear and the enable
   FAIL  gatesim      0 of 20 items passed, 282 s
           fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: top_bank_pipe.sv:182: Assertion failed in sabine_corr_tb.dut.gen_bank[1].u_pipe.port1_single_owner

The gate-level runs fail at 7 ns, before the first reset has been seen, in
an assertion of the top's bank pipeline. They start from random or all-one
flop states, which the RTL runs do not. Coverage and mutants fail on the
same reset test.

Results
-------

==========================  ====================  ===================
Figure                      Committed             Scratch, last run
==========================  ====================  ===================
setup slack                 0.486 ns              0.486 ns
hold slack                  0.090 ns (ff, func)   0.090 ns (ff, func)
clock skew                  131 ps                131 ps
skew at port registers      85 ps                 85 ps
router and DRC markers      0                     0
power                       not run               6.82 mW
IR drop                     not run               0.006% (limit 1.0%)
checks passed               20                    23
==========================  ====================  ===================

The drop is read with every met4 pin of the partition as an ideal supply,
which is kinder than the top's grid will be. Metal density was not checked.
