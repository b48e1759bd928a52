Partition floorplan
===================

The partition ``corr_quad`` is placed four times along the top's north edge.
Its lanes and its clock, reset and test pins face north toward the top's pins,
and its flush link and configuration port face south toward the link entries
and the band. It routes on met1 to met4, so that the top can cross it on met5.

Outline
-------

The outline follows the synthesized area at a starting utilization of 50%.
Synthesis maps plain flops, and each becomes its scan twin after the
floorplan, so we count every flop at the area of its twin when sizing. The
aspect ratio is the plan's 760 by 490. The core is rounded up to whole rows
(2.72 um) and sites (0.46 um), and a margin of 2 rows north and south and
12 sites east and west is kept free of cells.

For the current RTL:

=====================================  ==================
Figure                                 Value
=====================================  ==================
Cells after synthesis                  10,427
Flops                                  3,088
Cell area after synthesis              126,002 um2
Cell area with scan flops              145,321 um2
Core at 50%                            667.92 x 435.20 um
Die                                    678.96 x 446.08 um
=====================================  ==================

This is smaller than the plan's 760 x 490 um, which assumed 15,000 cells.
The outline is taken again from each synthesis until RTL freeze.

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
of its own. The current chains hold 1,544 flops each.

Placement
---------

Global placement is timing and routability driven, at a target density of
0.60. Ports get buffers, and the design is repaired for slew, capacitance
and fanout before detailed placement.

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
