ECO 1 runs
==========

These are the runs that shaped ECO 1's layout stage (``doc/eco_1.rst``), on
the frozen top of release 1.3 (``top_record_13``'s layout, rebuilt by
``make top-final``). Each ECO layout took about three minutes on 8 threads,
and each sign-off run of the ECO's configuration about seven.

First layout: the patch read the frozen synthesis
--------------------------------------------------

The first patch script matched the patched synthesis against the frozen
synthesis netlist and took the routed net at the same driver's pin. On
``eco1_try1`` (commit ``efaf7bb`` with the RTL patch, 401 cells patched and
286 removed) sign-off's ``equiv`` and ``rtl`` checks both failed::

   FAIL  equiv        5 of 6 items passed
         fail registers: 61 of 3632 registers' next states differ from the
         synthesised netlist: u_registers.hold_threshold[0], ...
   FAIL  rtl          5 of 6 items passed

The equivalence tool gave the same answer (NOT-EQUIVALENT at ``reg_rdata[0]``)
on the final netlist. The cause was a net whose polarity repair had
changed: in the frozen synthesis ``_10862_`` drives ``!addr[0]``, but in the
routed top an inverter pair put in by repair sits in front of it, so the
same instance's output carries ``addr[0]``. The script took that net for
``!addr[0]``. Since then the script reads the routed netlist as the frozen
design, proves each reused net equal on the routed netlist itself, and
never relies on names of combinational cells. The equivalence tool and
sign-off's ``equiv`` and ``rtl`` have passed on every ECO layout since
(``make eco-equiv``: EQUIVALENT).

The first layout also showed 983 slew misses after the patch, from new
logic placed at the mean of its inputs, midway between far sources, and fed
from the roots of frozen repeater trees. New logic now starts at the mean
place of what it drives, worked back from its registers, and takes each
frozen signal from the buffer of its repeater tree nearest to it. Setup
after the patch went from -8.34 to -1.77 ns, and after repair from 0.097 to
0.359 ns, with 0.3 ns of setup margin asked of the repair.

Clock slew at the settings gate
-------------------------------

``eco1_try1`` also failed ``clocks``::

   FAIL  clocks       8 of 10 items passed
         fail slew/func/tt_025C_1v80: 168.35 ps (at most 150),
         u_registers.hold_threshold[14]$_DFFE_PP0P_/CLK; 41 of 3632 pins over

The settings gate has one leaf, driven by an ``inv_16``, with 25 flops at
0.112 ns of clock slew on ``top_record_13``. The 16 new flops took it to
41 sinks and 417 um of wire (307 um before). Routing the clock nets on the
frozen flow's layers (met4 and met5) changed nothing, since the leaf nets
stay on the lower layers in the frozen layout too.

On ``eco1_clock_b`` we hung the flops that did not fit the leaf on the
gate's own output instead, which adds no tree cell. The ECO stopped after
three rounds with 14 slew misses of 0.51 ns at the slow corner on that net:
the ``sdlclkp_4`` cannot drive 12 flops. The patch script now lets a leaf
gain at most eight sinks and gives the rest a leaf of their own, a copy of
the full leaf's driver on the same input net (``eco1_clock_10``). Sign-off's
``clocks`` then passed, with 0.147 ns as the worst clock slew at
tt_025C_1v80. That cell is the one entry of the frozen table's ``except``
list beyond the removed cells and the added flops.

Layout checks
-------------

``eco1_try2`` (commit ``bc7fef4``, the layout of the current script) passed
every check of the layout, timing, logic and decks groups, with the frozen
testbench still in the patched copy, which fails seven runs on the new lock
rule as it should::

   PASS  equiv        6 of 6 items passed
   PASS  frozen       7 of 7 items passed
         note: placement: frozen.except allows 278 changes
         note: clock_tree: frozen.except allows 37 changes
   PASS  slack        45 of 45 items passed
   PASS  clocks       10 of 10 items passed
   PASS  rtl          6 of 6 items passed
   PASS  power        3 of 3 items passed
   PASS  lvs          11 of 11 items passed

=====================================  ===============  ===============
Figure                                 top_record_13    eco1_try2
=====================================  ===============  ===============
setup slack, ss_100C_1v60              0.446 ns         0.446 ns
hold slack, ff_n40C_1v95               0.118 ns         0.118 ns
top's own workload power               12.56 mW         12.61 mW
worst clock slew, tt_025C_1v80         0.127 ns         0.147 ns
cells added, removed, moved            ..               730, 278, 0
nets rerouted                          ..               3,585
=====================================  ===============  ===============

The setup and hold figures are those of paths that the ECO does not touch.

Testbench
---------

``eco1_function_1`` ran lock, design, bench, coverage and mutants with the
patched testbench. Bench, coverage (100% of lines, 99.7% of branches) and
mutants (100% and 90% of control mutants) passed, but ``design`` failed on
the run count::

   FAIL  design       13 of 14 items passed
         fail bench/runs: 15 runs (at most 12)

and two control mutants survived: ``result_quadrant == q`` stuck at 1 as the
write condition of ``queue_hold_detected`` (new logic), and the select of
``fl_final[winner]`` at bank 1 (frozen logic). The second round of the
testbench patch folds the new scenarios into the run list's limit and adds
the tests that catch both.
