Partition port budgets
======================

The partition ``corr_quad`` is closed on its own, so every one of its ports
carries a budget: the input or output delay that the top's side of the path
may use. The top closes its side of the same paths against these numbers,
and flat timing across both levels checks the sum. The budgets stand in
``constraints/corr_quad.func.sdc`` and ``constraints/corr_quad.shift.sdc``,
against the mean clock arrival at the registers.

How the budgets are split
-------------------------

A port of the partition meets the top in one of two ways.

- The lanes and the test pins pass from the top's north pins to ours without
  a register. Their budget is the top's own pin budget plus 0.7 ns for the
  top's port buffer (0.2 ns) and up to 500 um of wire in the north strip.
- The flush link, the configuration port and the reset join a register of
  the top, south of the partition or in the band. We split the
  register-to-register time, 12.8 ns less 0.38 ns of uncertainty, so that
  both sides keep the same margin over their estimated need:

  budget = top need + (12.42 ns - top need - partition need) / 2

  rounded to 0.1 ns.

The estimates are for ss_100C_1v60 with the 5% derate. A register's clock to
output takes 0.6 ns and its setup 0.2 ns, and a buffered wire takes 1.0 ns
per mm. The partition's needs on its inputs are read from the first
synthesis, with ideal clocks and wires by fanout. The distances come from the
plan's floorplan: a link entry sits in the 60 um strip under its partition,
the band's center lies up to 1.8 mm from a partition, and the farthest bank
arbiter up to 2.2 mm.

Budgets
-------

==============================================  ====  ======================================================  ========  =========  ======
Ports                                           Dir   Top side of the path                                    Top need  Partition  Budget
==============================================  ====  ======================================================  ========  =========  ======
``ev_valid``, ``ev_data``                       in    top pins, 5.1 ns, plus 0.7 ns                           5.8       3.0        5.8
``ev_ready``                                    out   top pins, 5.1 ns, plus 0.7 ns                           5.8       1.0        5.8
``fl_valid``, ``fl_final``, ``fl_zone``,        out   link entry, and the bank arbiters reading               3.4       1.0        7.4
``fl_beat``, ``fl_data``                              ``fl_valid`` and ``fl_zone`` (2.2 mm, 1.0 ns of
                                                      arbitration, setup)
``fl_ready``                                    in    grant register, select of eight banks (0.5 ns),         3.3       5.4        5.2
                                                      2.2 mm
``cfg_valid``, ``cfg_write``, ``cfg_arm``,      in    ``cfg_`` arbiter register at the band's center,         2.4       7.4        3.7
``cfg_addr``, ``cfg_wdata``                           1.8 mm
``cfg_rdata``, ``cfg_lane_error``               out   1.8 mm, select of four quadrants (0.5 ns), setup        2.5       0.9        7.0
``rst_n``                                       in    second stage of ``reset_sync``, 2.3 mm                  2.9       1.8        6.8
``scan_in``, ``scan_out``                       both  top pins, half the period for the tester, plus 0.7 ns   7.1       \-         7.1
==============================================  ====  ======================================================  ========  =========  ======

Every minimum delay is 0 ns. Inputs are driven by ``sky130_fd_sc_hd__buf_2``
and outputs carry 15 fF, as at the top's pins.

The partition's need on ``cfg_`` is large because the address selects the
read data of 64 zone entries and 16 code words in the same cycle, ahead of
the ``cfg_rdata`` register. On ``fl_ready`` it is the fanout to the load
enables of the flush data registers. The reset's need is the estimated tree
to about 3,100 flops and the recovery time.

Shift mode
----------

The shift clock is 40 ns. Every functional port keeps its budget in shift
mode, since the top's logic and wires behind it do not change. The scan ports
take the top's shift budget of 20.0 ns plus 0.7 ns, so 20.7 ns. In shift mode
``rst_n`` follows the top's pin through the synchronizer's bypass, and the top
bounds that pin to every flop to 20.0 ns. Its own path to our pin takes
2.8 ns (port buffer, bypass multiplexer and 2.3 mm), so the partition bounds
``rst_n`` to its flops to 17.2 ns with ``set_max_delay -ignore_clock_latency``
and has no hold check on it.

``scan_en`` and ``test_mode`` are held by case analysis in both modes and
have no budget.

Margins after placement
-----------------------

Worst setup slack of each port group after detailed placement, at
ss_100C_1v60 with ideal clocks, in ns:

============================  ======
Group                         Slack
============================  ======
from ``cfg_``                 0.80
from ``fl_ready``             1.50
from ``ev_valid``             3.51
from ``ev_data``              4.67
from ``rst_n`` (recovery)     3.21
to ``fl_``                    3.45
to ``cfg_rdata``              3.76
to ``ev_ready``               5.01
to ``scan_out``               4.28
============================  ======
