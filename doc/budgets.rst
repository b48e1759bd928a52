Partition budgets and floorplan
===============================

The partition ``corr_quad`` is placed four times along the top's north edge.
Its lanes and its clock, reset and test pins face north toward the top's pins,
and its flush link and configuration port face south toward the link entries
and the band. It routes on met1 to met4, so that the top can cross it on met5.

The partition is closed on its own, so every one of its ports carries a
budget: the input or output delay that the top's side of the path
may use. The top closes its side of the same paths against these numbers,
and flat timing across both levels checks the sum. The budgets stand in
``constraints/corr_quad.func.sdc`` and ``constraints/corr_quad.shift.sdc``,
against the mean clock arrival at the registers.


.. image:: images/corr_quad.png
   :alt: The routed partition, lane pins on the north edge and the flush and configuration pins on the south edge

The picture is the routed partition of commit ``9cf049c`` (``make
quad-image``).

Outline
-------

The outline was sized from the synthesized area at a starting utilization
of 50%, and is now fixed in ``flow/corr_quad/outline.mk``, which the
floorplan reads. Synthesis maps plain flops, and each becomes its scan twin after the
floorplan, so we count every flop at the area of its twin when sizing. The
aspect ratio is the plan's 760 by 490. The core is rounded up to whole rows
(2.72 um) and sites (0.46 um), and a margin of 2 rows north and south and
12 sites east and west is kept free of cells.

The outline of the current RTL:

=====================================  ==================
Figure                                 Value
=====================================  ==================
Cells after synthesis                  10,570
Flops                                  3,102
Cell area after synthesis              127,210 um2
Cell area with scan flops              146,616 um2
Core at 50%                            673.90 x 435.20 um
Die                                    684.94 x 446.08 um
=====================================  ==================

This is smaller than the plan's 760 x 490 um, which assumed 15,000 cells.
Because the outline is fixed, the layout does not move when a gate is
added. ``flow/corr_quad/outline.py`` still computes the outline from each
synthesis and prints it, and the floorplan stops when the synthesized area
with scan flops fills less than 49% or more than 51% of the fixed core. If
the RTL grows past that before freeze, ``outline.py --derive`` writes the
outline again by the same method.

Pins
----

All signal pins are on met2 at the die edge, at even steps over shares of
the edge's width, so that the order holds whatever the outline.

=================  =============  ============================================================
Edge               Share of edge  Pins, west to east
=================  =============  ============================================================
north              0.08 to 0.44   lane 0: ``ev_valid[0]``, ``ev_ready[0]``, ``ev_data[0]`` to
                                  ``ev_data[23]``
north              0.46 to 0.54   ``scan_in[0]``, ``scan_out[0]``, ``rst_n``, ``clk``,
                                  ``scan_en``, ``test_mode``, ``scan_out[1]``, ``scan_in[1]``
north              0.56 to 0.92   lane 1: ``ev_valid[1]``, ``ev_ready[1]``, ``ev_data[24]`` to
                                  ``ev_data[47]``
south              0.08 to 0.44   ``fl_valid``, ``fl_ready``, ``fl_final``, ``fl_beat``,
                                  ``fl_zone``, ``fl_data``, each bus from bit 0
south              0.46 to 0.92   ``cfg_valid``, ``cfg_write``, ``cfg_arm``, ``cfg_addr``,
                                  ``cfg_wdata``, ``cfg_rdata``, ``cfg_lane_error``
=================  =============  ============================================================

Lane 0 of partition ``u_quad<q>`` is top lane ``2q``, so the lanes keep the
TDC array's column order across the four partitions. The clock pin sits at
the middle of the north edge.

Power grid
----------

- Rails on met1, 0.48 um wide, on every row.
- Straps on met4, 1.6 um wide, alternating VDD and VSS every 20.4 um (one
  pair every 40.8 um). They run the full height of the core and are the
  partition's supply pins.
- Stacked vias join the rails to the straps.

The straps take under 8% of met4, which is the only north-south layer above
met2 for the flush and configuration wires. The top's met5 straps cross the
partition and drop onto the met4 straps.

Scan
----

Every flop is swapped for its scan twin right after the floorplan, with
``scan_en`` on its SCE pin. After global placement the flops are split by x
into two chains of equal length, chain 0 on the west half and chain 1 on the
east half. Each chain runs down the strip of its half that is farther from
the scan pins and back up the nearer one, row by row in a serpentine, so that
it ends near ``scan_out``. The last flop drives ``scan_out`` through a buffer
of its own. The current chains hold 1,551 flops each. The port numbers of
the two chains come from ``SCAN_CHAINS`` (0 and 1 by default), so that the
top stitches its own chains 8 and 9 with the same script.

Placement
---------

Global placement is timing and routability driven, at a target density of
0.60. Inputs get the stock port buffers. After global placement every
output gets a ``sky130_fd_sc_hd__buf_8`` of its own, which drives only the
pin. It is moved to the core row next to its pin and marked so that no
repair resizes it. The design is then repaired for slew, capacitance and
fanout before detailed placement.

The top needs a fast edge at every output, whatever the wire inside. At
ss_100C_1v60 the routed partition gives:

======================================  ==========================  ==============
Output edge                             Before (buf_2)              After (buf_8)
======================================  ==========================  ==============
transition at 15 fF (``fl_zone[5]``)    0.55 ns                     0.07 ns
transition, no load                     not recorded                0.045 ns
transition into 0.05 pF                 not recorded                0.15 ns
max capacitance in the views            not recorded                5.0 pF
======================================  ==========================  ==============

The 5.0 pF is the cell's own Liberty limit. The buffers sit at most
30 um from their pins after legalization. The wire from the register to
the buffer is now inside the partition, so the clock to ``fl_valid`` grows
by about 0.6 ns.

Clock tree
----------

The tree is built once placement is done, with its skew bounded to 150 ps so
that the builder does not trade skew for slack. The 83 clock gates
(``sky130_fd_sc_hd__sdlclkp``) sit inside the tree and are balanced with the
free branches. The port budgets count from the mean clock arrival at the
registers, which exists only once the tree is built, so the SDC is read again
with ``::clock_tree_built`` set before any repair. Setup is then repaired at
ss_100C_1v60 and hold at ss_100C_1v60 and ff_n40C_1v95, each with 0.1 ns of
margin over the SDC's uncertainty, because routing and sign-off extraction
move both by a few tens of picoseconds.

Routing
-------

- Signals route on met1 to met4, the clock trunks on met3 and met4.
- Antennas are repaired after global routing with 30% of margin below the
  rule, since detailed routing lengthens nets. The router repairs what is
  left after detailed routing, with bridges or diodes.
- Filler cells close every row after routing. We add no metal fill, and
  the kit's density rules are not checked at this level.
- The ECO stage times the routed database with the committed SDC, on the
  layout tool's own extraction with the kit's maximum and minimum RC rules.
  That extraction reads about 11% more wire capacitance than sign-off's, so
  the ECO judges setup about 0.1 ns more harshly than sign-off does. Only a
  database that misses setup, hold or a slew, capacitance or fanout limit
  is repaired. The repair removes the fillers, resizes and buffers,
  legalizes, routes again the nets whose pins changed or moved, and puts the
  fillers back.
- The GDS draws every pin shape on the metal's drawing datatype as well as
  on its pin datatype. Without that, a wire of the top that ends on a
  partition pin stops short of drawn metal.

Views for the top
-----------------

The top reads the partition as a LEF abstract and one Liberty view per
corner, written from the final database. Each view is written in a session
of its own with one corner loaded, because with several loaded the fast view
takes the slow corner's clock to output. Each corner is extracted with the
kit's RC rules for it (maximum at ss_100C_1v60, nominal at tt_025C_1v80,
minimum at ff_n40C_1v95), as sign-off extracts them. The SDC is read without
``set_driving_cell``, which the timing model would otherwise count into every
arc, the clock's too. The clock to ``fl_valid`` is 3.42 ns in the slow view
and 1.19 ns in the fast one, at the smallest load.

The parasitics of the views come from OpenROAD's extraction of the final
DEF (``flow/corr_quad/extract.tcl``), made as sign-off makes it. The layout
tool's own extraction read 11% more capacitance from the same rules, which
made the setup arcs of the ``cfg_`` inputs up to 0.26 ns longer and the
clock to ``fl_valid`` 0.09 ns shorter than sign-off's timing of the same
layout.

Checks
------

``scripts/check_floorplan.py`` holds the placed design and the flow's
settings to this floorplan:

- the outline and core as sized, with no cell in the edge margin;
- a starting utilization of 50% within 1 point, and at most 60% after
  placement;
- every pin on its edge and the lanes in order;
- routing layers met1 to met4, signal pins on them and supply pins on met4;
- no macro turned (the partition has none);
- two complete chains from ``scan_in`` to ``scan_out``, of equal length
  within one flop, holding every flop, with no plain flop left.

``tests/cases/check_floorplan_bad`` is a placed design with four faults that
the check must report.

Port budgets
------------

How the budgets are split
~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~

The first split used the plan's estimates. Release 1.2 split the budgets
again where the routed top needed more than its share, measured path by path
by the flat check through every partition pin (``doc/checks.rst``, Flat
timing). The routed needs are the worst of release 1.1 and of the 1.2 trials
(``runs/sabine_corr/release_1_2_trials.rst``).

==============================================  ====  =====  ==========  =========  ======
Ports                                           Dir   First  Routed top  Partition  Budget
                                                             need        need
==============================================  ====  =====  ==========  =========  ======
``ev_valid``, ``ev_data``                       in    5.8    6.9         4.1        7.5
``ev_ready``                                    out   5.8    6.7         1.5        7.5
``fl_valid``, ``fl_final``, ``fl_zone``,        out   7.4    9.6         2.1        10.0
``fl_beat``, ``fl_data``
``fl_ready``                                    in    5.2    2.7         5.7        5.2
``cfg_valid``, ``cfg_write``, ``cfg_arm``,      in    3.7    3.1         8.1        3.7
``cfg_addr``
``cfg_wdata``                                   in    3.7    6.2         3.6        7.5
``cfg_rdata``, ``cfg_lane_error``               out   7.0    5.3         2.5        7.0
``rst_n``                                       in    6.8    5.4         4.6        6.8
``scan_in``                                     in    7.1    8.7         1.4        9.9
``scan_out``                                    out   7.1    8.1         1.4        9.6
==============================================  ====  =====  ==========  =========  ======

Inputs are driven by ``sky130_fd_sc_hd__buf_2`` and outputs carry 15 fF, as
at the top's pins.

- The rows whose routed top need fitted the first budget keep it, even where
  the rule would now give a little more or less (``fl_ready``, the ``cfg_``
  control inputs, ``cfg_rdata``, ``rst_n``). Only the rows that overran were
  split again.
- The flush outputs, the write data and the scan pins follow the rule above
  with their routed needs. The flush valid and zone go on through the link
  entry to the bank arbiters, and the scan pins of ``u_quad1`` to ``u_quad3``
  lie up to 2.5 mm from the top's test pins, which the first split's 500 um
  did not allow for.
- The lanes and ``ev_ready`` pass from or to the top's pins. Once our lane
  registers are clocked with the top's own registers (see Clock tree), the
  top's minimum budget of 0 ns needs hold delay on its side, up to 1.3 ns at
  ss_100C_1v60 on a lane. Their budget is the routed need with about 0.6 ns
  to spare, since the need moves by a few tenths from layout to layout.
- The scan pins pass from the top's pins too, but their routed need is mostly
  the wire along the north strip, so they were split by the rule above like
  a register port.
- ``cfg_write`` and the other control inputs keep 3.7 ns. The address selects
  the read data of 64 zone entries and 16 code words in the same cycle, so
  these inputs need 8.1 ns inside and leave nothing to split. The top meets
  3.7 ns with its ``cfg_`` registers fenced at the spine and with its repair
  bounded to the budget (``doc/floorplan.rst``). ``cfg_wdata`` only reaches
  registers, so it is split apart from them.

The minimum budgets were 0 ns. The delay cell on each partition's clock pin
(see the top's floorplan notes, Clock tree) moves our mean clock against the
top's registers by up to about 0.3 ns, differently at each corner, and the
top's own minimum budget of 0 ns counts from its own mean. On the first two
1.2 record layouts the flat check found the lanes reaching us up to 0.29 ns
before our mean, and the top holding ``cfg_lane_error``, ``ev_ready`` and some
``cfg_rdata`` bits up to 0.24 ns short of it (``check-flat``, minimum
budgets). Where the routed top came within 0.1 ns of a minimum of 0, the
minimum now lies about 0.2 ns below the worst that it gave, and our hold
repair covers the rest:

===============================  ====  ========  ====================
Ports                            Dir   Minimum   Worst routed top side
===============================  ====  ========  ====================
``ev_valid``, ``ev_data``        in    -0.5      -0.29
``ev_ready``                     out   -0.25     -0.05
``cfg_rdata``                    out   -0.3      below 0 on 17 pins
``cfg_lane_error``               out   -0.45     -0.24
``fl_`` outputs                  out   -0.1      0.04
``scan_in``, ``scan_out``        both  -0.1      0.06
all other ports                        0         0.11 or more
===============================  ====  ========  ====================

A negative minimum on an input lets the data come that much before our mean
clock. On an output it asks us to hold the data that much past it.

The partition's need on ``fl_ready`` is the fanout to the load enables of
the flush data registers. The reset's need is the tree to about 3,100 flops and
the recovery time.

Shift mode
~~~~~~~~~~

The shift clock is 40 ns. Every functional port keeps its budget in shift
mode, since the top's logic and wires behind it do not change. The scan ports
split the 39.62 ns by the rule above, from the routed need of the far
partitions (22.3 ns on ``scan_in``, 21.7 ns on ``scan_out``) and the
partition's 1.4 ns, which gives 30.3 and 30.0 ns. The first split gave the
top's shift budget of 20.0 ns plus 0.7 ns. In shift mode
``rst_n`` follows the top's pin through the synchronizer's bypass, and the top
bounds that pin to every flop to 20.0 ns. The plan gave the top's own path
to our pin 2.8 ns (port buffer, bypass multiplexer and 2.3 mm of wire). Flat
timing of the routed levels found 5.9 ns at ``u_quad3``, because the reset
reaches about 16,000 flops through one buffer tree in this mode. The
partition now bounds ``rst_n`` to its flops to 13.6 ns with
``set_max_delay -ignore_clock_latency``, which keeps 6.4 ns for the top, and
has no hold check on it.

``scan_en`` and ``test_mode`` are held by case analysis in both modes and
have no budget.

Margins
~~~~~~~

Each group's worst case at ss_100C_1v60 in the functional mode on the
layouts of release 1.2 (``quad_record_6``, ``top_record_6``; the flat check of
``make signoff``, ``doc/checks.rst``), in ns. The top's margin is the budget
less the top's side at the group's worst pin, the partition's margin its own
worst setup slack through the group's pins, and the minimum margin the
smallest amount by which the top's side stays above the minimum budget at any
corner.

====================================  ======  ========  ==========  ==============  =======  ==============
Group                                 Budget  Top side  Top margin  Partition's     Minimum  Minimum margin
                                                                    margin
====================================  ======  ========  ==========  ==============  =======  ==============
``ev_valid``, ``ev_data``             7.5     5.73      1.77        0.42            -0.5     0.23
``ev_ready``                          7.5     5.71      1.79        2.32            -0.25    0.20
``fl_ready``                          5.2     2.21      3.00        0.71            0        0.23
``fl_`` outputs                       10.0    8.52      1.48        0.72            -0.1     0.13
``cfg_`` inputs                       3.7     2.78      0.92        0.95            0        0.18
``cfg_rdata``, ``cfg_lane_error``     7.0     4.62      2.38        1.92            -0.3     0.36
``rst_n``                             6.8     4.37      2.43        0.62            0        1.03
``scan_in``                           9.9     8.88      1.02        0.87            -0.1     0.11
``scan_out``                          9.6     8.34      1.26        1.37            -0.1     0.13
====================================  ======  ========  ==========  ==============  =======  ==============

In shift mode the scan pins keep 7.8 ns and more on the top's side against
their 30.3 and 30.0 ns budgets, and the other ports have the functional
figures. The first split of release 1.0 left the partition's ``cfg_`` inputs
0.65 ns after routing, and the top's sides were not measured then.
