ECO 1: hold threshold for tracked zones
=======================================

ECO 1 gives zones in track and locked a peak threshold of their own,
``HOLD_THRESHOLD`` at register address 0x06 (plan, Hold threshold; interface
notes, Register map). A zone that follows a weak return then stays locked
through frames whose peak falls a little short of ``THRESHOLD``. With both
registers at their reset value of 32 the function is that of release 1.3.

The change is made as a functional ECO on the routed top of release 1.3
(commit ``988b5f6``), which stays frozen. Its RTL, scripts and sign-off
configuration are unchanged, so ``make`` still rebuilds that database, and
the ECO starts from it. The partition is not touched.

Sources
-------

The RTL, reference model and testbench changes are patches in ``eco/``.
``make eco-sources`` copies ``rtl/``, ``model/``, ``tb/`` and ``tests/`` to
``build/sabine_corr_eco1/src`` and applies them there without fuzz, and the
build stops if one does not apply exactly.

===========================  ==========================================================
Patch                        Change
===========================  ==========================================================
``eco/eco_1_rtl.patch``      ``top_registers`` gains ``hold_threshold``, reset 32, written
                             and read at 0x06 behind the settings gate. ``top_peak_tracker``
                             compares the record's peak with both registers, keeps both
                             results per queue entry and quadrant, carries both into the
                             head's moves, and picks one by the lock that the release reads.
                             The track move holds the offset and is added only when the
                             picked result is detected.
``eco/eco_1_model.patch``    The reference model keeps both results of a drained record and
                             picks one at the release; its tests cover the new lock rule.
``eco/eco_1_tb.patch``       New testbench runs for the new register and lock rule
                             (``tb/README.rst`` in the patched copy).
===========================  ==========================================================

``eco/design.json`` names the patched copy for sign-off, and
``signoff/sabine_corr_eco1.toml`` judges it with the top's locked limits.

Cells
-----

The estimate comes from the patched copy's synthesis against the frozen
netlist. Synthesis of the patched RTL restructures logic far from the
change, so the two netlists are not compared cell by cell. The patch script
(``flow/sabine_corr/eco_patch.py``) instead compares functions. It gives
every register, port and macro pin of both netlists the same random values
over 4,096 patterns. A register input whose values differ has changed, and
an input whose values agree is proved unchanged by a SAT solver on a miter
of the two cones. For each changed input it then walks the patched cone back
to registers, ports and macro pins. A patched net that the solver proves
equal to a frozen net is taken from the frozen layout, from the buffer of
that net's repeater tree nearest to the new logic. Every other cell of the
cone is new.

On the patched synthesis this finds 36 new registers and 57 changed inputs,
all of them in the registers that the plan names (Hold threshold). No other
register input computes a new function. It took 4,668 proofs.

====================  ==========  ==========  ===============================================
Unit                  New flops   New logic   Changed registers
====================  ==========  ==========  ===============================================
``top_registers``     16          94          ``reg_rdata[15:0]`` (read data of 0x06)
``top_peak_tracker``  20          257         ``track_move`` (28 bits), ``release_entry`` (13)
both                  0           4
Total                 36          355
====================  ==========  ==========  ===============================================

So the estimate is 391 cells added, 390 from the patched synthesis and the
clock leaf driver that the patch script adds (below),
and the frozen logic that fed the old inputs of the changed registers and
that nothing else reads, 278 cells, is removed. The logic is larger than the change itself, about 40 gates,
because each changed register's cone is copied whole where synthesis
restructured it.

Placement and clocks
--------------------

Each new register is placed beside the frozen register of its group, whose
name differs only by ``hold_`` (``threshold``, ``queue_detected``,
``head_found``), and takes that register's leaf clock net, reset net and
scan enable net. So the new flops join the gated clocks that the plan gives
their groups:

=========================  =====  ============================================
Register                   Flops  Clock gate and leaf nets
=========================  =====  ============================================
``hold_threshold``         16     ``u_registers.u_settings_gate``, leaf
                                  ``clknet_leaf_0__00887_`` (8) and a new
                                  leaf (8)
``queue_hold_detected``    16     ``u_tracker.gen_result[*].u_gate``, leaves of
                                  ``_00890_`` to ``_00893_``
``head_hold_found``        4      ``u_tracker.u_move_gate``, leaves of
                                  ``_00889_``
=========================  =====  ============================================

The settings gate has a single leaf, which held 25 flops at 0.112 ns of clock
slew at tt_025C_1v80 (``top_record_13``). With the 16 new flops on it the slew
reached 0.169 ns, over the 0.150 ns limit, on the first ECO layout. A leaf
may therefore gain at most eight sinks. The other new flops of that group
get a leaf of their own, ``eco1_clock_10``, a copy of the full leaf's
driver (``inv_16``) on the same input net, so they stay behind the settings
gate at the same depth of the tree. It is the only cell that the ECO adds
to the tree.

New logic starts at the mean place of the cells that it drives, worked back
from the registers that take it, so it stands where the frozen cone stood.
The new registers and logic lie in the tracker and register block at the
east end of the band. The legalizer then finds free sites with every start
cell locked, so no start cell moves.

Scan
----

The top's chains 8 and 9 hold 1,798 flops each. The plan keeps the chains of
a level equal within one flop, so each new flop goes into whichever chain is
shorter at that moment, in front of that chain's nearest flop, new flops
included. The chains end at 1,816 flops each. Chain 9 runs through the
register block, so its new flops sit beside their siblings. Chain 8 runs
west of it: its first new flop enters 634 um from the nearest chain 8 flop,
and the others follow in a string of short hops.

The ECO stage
-------------

``make eco-layout`` runs ``flow/sabine_corr/eco_1.tcl`` on the frozen top's
``6_final.odb``, in OpenROAD commands:

#. Extraction of the frozen DEF at both corners, as sign-off extracts it.
#. Fill removed, incremental global route started, and the patch script's
   edits sourced: new registers as scan flops under their synthesized
   names, new cells and nets, changed register inputs moved to the new
   logic, dead frozen logic deleted, new flops stitched into the chains.
#. Every start cell set LOCKED and do-not-touch, and a detailed placement
   that moves only new cells.
#. Wires of every net whose pins changed taken up, incremental global and
   detailed route, antenna repair.
#. Up to three repair rounds with the new extraction, as the frozen flow's
   ECO makes them (slew, setup to a 0.3 ns margin, hold), again with every
   start cell locked and do-not-touch, each followed by the same routing.
#. Fill, supply connections and the database. ``make eco-final`` then
   writes the final netlist, DEF, SPEF and GDS, as the frozen top's final
   stage does.

The stage repeats exactly at a fixed thread count, since the patch script
is deterministic and the tools run with the project's pinned count.

Frozen table
------------

``signoff/sabine_corr_eco1.frozen.toml`` is written by the patch script and
compared with the built one by sign-off's ``rebuilt`` check. It starts from
the frozen top's final DEF and keeps ports, pins, pin order, outline,
placement and the clock tree. Its ``except`` list holds:

- the 278 removed cells, because ``placement`` counts a removed start cell
  as a change, and their logic is replaced by the new cones;
- the 36 new registers, because ``clock_tree`` counts a new sink as a
  change of the tree;
- the new leaf driver ``eco1_clock_10``, because ``clock_tree`` counts a
  new tree cell. No other cell of the tree changes or moves.

Targets
-------

=====================================  ===========  ===========================================
Target                                 Bar          Derivation
=====================================  ===========  ===========================================
``cells_added``                        782          twice the estimate of 391
Start cells moved                      0            ``[frozen] placement``
``nets_rerouted``                      7,430        see below
Setup and hold slack                   0 ns         the locked limits, unchanged
Top's own workload power               12.86 mW     release 1.3's 12.56 mW plus 0.30 mW
Release 1.3 bars                       as before    port skew, flat timing, IR split, tracks,
                                                    latency bench, scan shift, four-state,
                                                    density, in the own checks
=====================================  ===========  ===========================================

A net counts as rerouted when its wire changed. Nets whose pins change are
those of the new cells and of the cells that left, about two for each added
cell, or 1,564 at the bound of 782 cells. The router also redoes wires of
neighbouring nets in the gcells that it opens. The frozen flow's own ECO
round redid 1,049 such nets for 280 with changed pins, 3.75 for each, so
the bound is 1,564 times 4.75, or 7,430. The change itself should cost about 0.04 mW: 36 gated flops at the
plan's gated register power (about 0.012 mW) and 355 small cells that
switch with register traffic (at most 0.026 mW). The bar of 0.30 mW more
than release 1.3 is the specification's allowance, and it would still
hold with the new flops on the free clock (about 0.19 mW more). The power bar is in the ECO's
configuration as a goal on sign-off's power less that of the macros, the SRAMs and
partitions, as in release 1.3's table.
