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

``eco1_function_2`` (commit ``4bc5a75``) ran the same checks with the second
round of the testbench patch. Three runs now have parts with a reset between
them (``enable`` then ``recipe``, ``short`` then ``dark``, ``hold`` then
``hold_above`` and ``hold_meet``), so the bench has twelve runs; their run
times on Verilator add up to about 28 s. Every check passed::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        15 of 15 items passed, 60 s
   PASS  coverage     3 of 3 items passed, 68 s
   PASS  mutants      2 of 2 items passed, 213 s
         note: survivor 102 (control): ...top_peak_tracker.sv:282:
         'result_quadrant == 2'(q)' stuck at 1 ... in the logic of
         u_tracker.queue_hold_detected
   figures: bench_photons_per_cycle=2 bench_drain_cycles=2048

Coverage is 100% of lines and 99.70% of branches, and the mutants 100% and
95% (19 of 20 in control logic). The bank 1 select mutant (106) is caught by
the overflow run, whose frame 1 now splits zone 33 of quadrant 0 at bank 1
while the drain waits for it; on the first try the split was in frame 0,
where the drain was still far behind the lanes and the early close showed
nothing. Mutant 102 survives: it is the quadrant 3 bit of one queue entry,
which the drain's quadrant order always writes last with its own result
before the entry is read (``tb/README.rst`` in the patched copy, Mutants).
That argument is not a proof, and sign-off's proof left the mutant
undecided. The recipe part reached review row 44's case exactly: the lanes
stopped at zone 10 of frame 1, and all 40 entries written before the stop
were moved by their zone's release (6 on in search, 34 to lock 1).

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` at commit ``4bc5a75`` on this
machine, with every level rebuilt from an empty build folder (partition 27 s
and top 250 s to GDS, the ECO stage 207 s, its equivalence EQUIVALENT).
Every step passed, and ``make own-checks-cases`` gave 11 of 11. The runs are
``quad_record_15`` (``SIGNOFF PASS corr_quad``, 29 checks, every figure equal
to ``quad_record_13``), ``top_record_15`` (``SIGNOFF PASS sabine_corr``, 32
checks, every figure equal to ``top_record_13``) and ``eco1_record_1``::

   PASS  frozen       7 of 7 items passed, 125 s
         note: placement: frozen.except allows 278 changes
         note: clock_tree: frozen.except allows 37 changes
   PASS  mutants      2 of 2 items passed, 507 s
         note: survivor 102 (control): ...top_peak_tracker.sv:282 ...
   PASS  goals        7 of 7 items passed, 0 s
   figures: ... power_mw=122.61 period_ns=12.8 setup_slack_ns=0.44604
   hold_slack_ns=0.11755 ... top_own_power_mw=12.614
   SIGNOFF PASS sabine_corr_eco1: 32 passed; not applicable: faults, record

``faults`` is not applicable because the ECO's review rows hold no
high-severity finding, so its configuration lists no fault.

Frozen report lines (``frozen`` and ``goals`` of ``eco1_record_1``):

========================  ==========  =======  =================================
Figure                    Sign-off    Bar      The ECO stage's change list
========================  ==========  =======  =================================
cells added               730         782      745, of which 15 antenna diodes
cells removed             278         ..       278
cells resized             0           ..       0
cells moved               0           0        0
nets rerouted             3,585       7,430    3,060 of the final layout
========================  ==========  =======  =================================

The stage's list (``reports/eco1_changes.txt``) counts the nets of the final
layout whose wire differs from the start: 1,141 whose pins changed (727 of
them new) and 1,919 whose pins did not. Those 1,919 are not on the change:
the router redid them in the gcells that it opened for the new and changed
nets. 1,388 of them are repair buffer nets (``net*``), 339 synthesized
nets (``_*_``), 30 clock leaf nets (``clknet_*``, wire only; the tree's
cells and sinks are unchanged, as ``frozen`` clock_tree shows) and 162
named register nets, the most in ``u_fifo.entries`` (40). 286 nets of the
start layout no longer exist. Sign-off counts 525 more than the stage's list
and does not break its figure down; both are under the bar.

Slack against ``top_record_13`` at the same limits:

=====================================  ===============  ===============  ========
Figure                                 top_record_13    eco1_record_1    Change
=====================================  ===============  ===============  ========
setup slack, ss_100C_1v60              0.446 ns         0.446 ns         -0.000
hold slack, ff_n40C_1v95               0.118 ns         0.118 ns         -0.001
worst clock slew, tt_025C_1v80         0.127 ns         0.147 ns         +0.020
port skew, partitions traced (own)     0.322 ns         0.324 ns         +0.002
top's own workload power               12.56 mW         12.61 mW         +0.05
block workload power (estimate)        122.56 mW        122.61 mW        +0.05
=====================================  ===============  ===============  ========

The worst setup and hold paths are those of the frozen layout
(``gen_bank[0].u_pipe.read1[0]`` into ``u_bank0.u_sram/din0[6]``, and
``gen_bank[6].u_pipe.memory_sums[0]`` into a scan input), which the ECO does
not touch. The stage's own timing, with the flow's extraction, went from
0.446 to -1.688 ns of setup after the patch (18 misses, 961 slew misses) and
to 0.358 ns after its first repair round; three rounds cleared every slew
miss. The clock slew at the new ``hold_threshold[15]`` flop, 0.147 ns
against 0.150 ns, is the closest figure to its bar.

Own checks on the ECO's top (``make own-checks-eco``, 8 of 8 passed): flat
timing path by path with the smallest margins 1.044 ns (maximum,
``cfg_addr[5]`` of ``u_quad0``) and 0.035 ns (minimum, ``ev_data[44]`` of
``u_quad2`` at ss_100C_1v60; 0.014 ns on the frozen top); port skew 0.324 ns
from the mean with the partitions traced (ss_100C_1v60); IR drop 0.517% at
the top and 0.005% in the partition, 0.522% together; 2.18% of the routed
wire off the tracks; drain latency 6 and flush latency 5 cycles at every
bank on the final netlists; scan shift through all 10 chains (1,551 flops on
chains 0 to 7 and 1,816 on chains 8 and 9, 16,040 in all, 2,016 cycles at
40 ns); the four-state check on the patched copy; density at most 24.4%
(met1). The hand-off views from the ECO's top and from the frozen top both
passed their consumer check.
