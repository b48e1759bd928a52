Repeaters of the routed top
===========================

The top ``sabine_corr`` of release 1.2, signed off in the record run
``top_record_6`` (commit ``6d9f23c``), has 24,885 placed cells, although
synthesis made 12,529 from its RTL. Almost all of the difference is buffers and
inverters that repair inserted on wires of a millimetre and more. This note
counts them by the nets that they drive (``make top-analysis``).

Release 1.1 (``top_record_2``, commit ``e147c87``) had 24,646 placed cells, of
which 11,770 were inserted repeaters outside the clock tree, and release 1.0
(``top_release_1``) 23,919 and 11,331. The release 1.0 breakdown is kept in
the baseline for the area and power recovery.

Floorplan
---------

The floorplan is the one of releases 1.0 and 1.1. Release 1.2 changed how the
top is placed and routed on it (Top floorplan, sections Placement, Clock tree
and Routing):

- Global placement runs at a target density of 0.42 instead of 0.50, with the
  same price on power.
- Nets that span more than 400 um after global placement are held to met2 to
  met5, except those that stay in the link strip.
- The shared ``cfg_`` registers are fenced beside the middle gap and the
  register port's registers under the east channel.
- Each partition's clock pin gets a delay cell, and the lanes then need hold
  delay on the top's side.
- Repair holds each partition input that a top register drives to its budget.

Breakdown
---------

``scripts/repeater_breakdown.py`` reads the routed database of the sign-off
run (``build/signoff/sabine_corr/layout/final.odb``) in OpenROAD and the
synthesized netlist that the run checked
(``build/sabine_corr/synth/sabine_corr.v``). ``make top-analysis`` runs it
with the power split of the next section:

::

   python3 scripts/repeater_breakdown.py --odb build/signoff/sabine_corr/layout/final.odb \
     --synth build/sabine_corr/synth/sabine_corr.v \
     --power build/signoff/sabine_corr/power/instances.tsv --report build/signoff/sabine_corr/report.json \
     --output build/analysis/repeaters/sabine_corr.rst

A cell is inserted when the synthesized netlist does not hold its name, and it
belongs to the clock tree when its input net is one that the tree builder
marked as a clock. Each other inserted buffer or inverter is traced up through
inserted cells to the pin that drives its tree. From that net the script
follows the logic back and forward to registers, macro pins and ports, whose
names give the hierarchy of the driver and of the loads. Resets, scan enables
and scan data inputs reach every unit, so they do not decide a group. The first
group that fits is taken:

#. hold buffers, the cells that hold repair names ``holdN``;
#. event lanes, trees that reach a partition ``ev_`` pin;
#. ``cfg_`` bus, trees that reach a partition ``cfg_`` pin;
#. flush links, trees that reach a partition ``fl_`` pin or a link entry;
#. drain return, trees whose loads include the return register;
#. the rest.

Wire is the routed length of the nets that a group's cells drive, read from the
database's wires layer by layer. Summed over every net, the same reading gives
sign-off's ``wire_length_met1_um`` to ``wire_length_met5_um`` of
``top_record_2`` exactly (816.6, 489.9, 800.8, 414.0 and 138.0 mm). Trees
counts the driving nets. The tables below were written by
``repeater_breakdown.py`` on the folders of ``top_record_2``, and a second run
of the script on the same folders wrote the same file byte for byte.

============================================  ======  =========  =====  =========  ========  ========  ========  ========  ========  ========
Group                                         Cells   Inverters  Trees  Area, um2  Wire, mm  met1, mm  met2, mm  met3, mm  met4, mm  met5, mm
============================================  ======  =========  =====  =========  ========  ========  ========  ========  ========  ========
flush links and their broadcast to the banks  1,882   1,232      670    13,145     376.0     94.4      92.1      127.9     44.8      16.8
drain return                                  2,365   1,620      622    19,771     583.4     143.1     132.9     201.4     76.4      29.5
``cfg_`` bus                                  813     607        145    6,870      213.7     106.3     25.7      62.2      10.0      9.5
event lanes                                   209     0          208    978        4.3       0.1       4.2       0.0       0.0       0.0
hold buffers                                  331     0          281    1,834      1.3       0.5       0.7       0.1       0.0       0.0
the rest                                      6,353   3,174      3,006  40,435     931.1     338.6     255.3     232.7     83.1      21.4
all inserted                                  11,953  6,633             83,035     2109.9    683.0     511.0     624.3     214.3     77.2
clock tree                                    547     287               6,335      86.9      14.5      16.9      13.2      19.2      22.9
============================================  ======  =========  =====  =========  ========  ========  ========  ========  ========  ========

Largest source and load pairs of each group (cells, wire of the nets they drive):

============================================  ============================================================================  =====  ========
Group                                         Sources to loads                                                              Cells  Wire, mm
============================================  ============================================================================  =====  ========
flush links and their broadcast to the banks  gen_link[*].u_link to gen_bank[*].u_pipe                                      914    218.2
flush links and their broadcast to the banks  gen_bank[*].u_arbiter to gen_bank[*].u_arbiter, gen_link[*].u_link            131    22.5
flush links and their broadcast to the banks  gen_bank[*].u_arbiter, gen_link[*].u_link to gen_bank[*].u_pipe               100    18.5
drain return                                  gen_bank[*].u_pipe to u_bank*.u_sram/din0, u_return                           1,283  317.6
drain return                                  gen_bank[*].u_pipe to u_return                                                1,068  263.2
drain return                                  u_sequencer to gen_bank[*].u_pipe, gen_bank[*].u_pipe.u_clock_gate, u_return  6      0.9
``cfg_`` bus                                  u_cfg to u_cfg, u_quad*/cfg_wdata                                             381    94.1
``cfg_`` bus                                  u_quad*/cfg_rdata to u_cfg                                                    307    82.9
``cfg_`` bus                                  u_cfg to u_cfg, u_quad*/cfg_addr                                              79     24.2
event lanes                                   pin ev_data to u_quad*/ev_data                                                193    4.0
event lanes                                   pin ev_valid to u_quad*/ev_valid                                              8      0.2
event lanes                                   u_quad*/ev_ready to pin ev_ready                                              8      0.1
hold buffers                                  gen_link[*].u_link, u_quad*/fl_data, u_quad*/fl_valid to gen_link[*].u_link   66     0.2
hold buffers                                  gen_bank[*].u_pipe to u_return                                                64     0.3
hold buffers                                  gen_bank[*].u_pipe to gen_bank[*].u_pipe                                      42     0.1
============================================  ============================================================================  =====  ========

The rest by the units that drive it:

======================================  =====  ========
Sources                                 Cells  Wire, mm
======================================  =====  ========
gen_bank[*].u_pipe                      1,375  214.1
u_sequencer                             860    134.5
u_fifo                                  625    105.1
gen_bank[*].u_arbiter                   594    83.8
pin scan_en                             551    76.6
u_tracker                               320    29.5
u_registers                             265    37.2
u_return                                191    18.2
u_fifo, u_skid                          178    42.9
u_reset_sync, pin rst_n, pin test_mode  176    22.2
u_skid                                  159    18.9
u_bank*.u_sram/dout1                    158    23.5
u_fifo, u_return                        145    19.2
pin reg_wdata                           120    22.5
gen_bank[*].u_arbiter, u_sequencer      86     8.0
u_bank*.u_sram/dout0                    70     5.3
gen_bank[*].u_pipe, u_sequencer         56     2.2
28 other sources                        424    67.5
======================================  =====  ========

===============================================================================  ======
Placed cells                                                                     Count
===============================================================================  ======
synthesized logic kept                                                           11,998
inserted repeaters, groups above                                                 11,953
clock tree                                                                       547
other inserted cells: 106 diode, 34 conb, 30 a22o, 20 a22oi, 17 nand2, 17 o22ai  387
placed cells                                                                     24,885
===============================================================================  ======

Power
-----

With ``--power`` and ``--report`` the script also sums sign-off's power of
each instance (``power/instances.tsv`` of the run, the workload
``test=workload,seed=1`` in mode ``func`` at tt_025C_1v80) over the same
groups. The script fails when the top's own cells differ from sign-off's
``power_mw - macro_power_mw`` by more than 0.05 mW, or when an instance is in
the table but not in the database, or the other way round. The split in mW,
as the script wrote it:

================================================================  =======  ========  =========  =======  ======
Group                                                             Cells    Internal  Switching  Leakage  Total
================================================================  =======  ========  =========  =======  ======
clock tree, with the clock gates                                  555      2.494     4.376      0.000    6.871
registers (flip-flops and latches)                                3,596    7.692     0.085      0.000    7.777
inserted repeaters: flush links and their broadcast to the banks  1,882    0.040     0.228      0.000    0.268
inserted repeaters: drain return                                  2,365    0.039     0.208      0.000    0.247
inserted repeaters: ``cfg_`` bus                                  813      0.006     0.032      0.000    0.038
inserted repeaters: event lanes                                   209      0.048     0.105      0.000    0.154
inserted repeaters: hold buffers                                  331      0.005     0.002      0.000    0.007
inserted repeaters: the rest                                      6,353    0.112     0.500      0.000    0.612
inserted repeaters, all                                           11,953   0.250     1.075      0.000    1.326
the rest (other cells)                                            222,730  0.092     0.119      0.000    0.211
top's own cells                                                   238,834  10.529    5.655      0.000    16.184
SRAMs (u_bank*.u_sram), Liberty                                   8        34.521    0.017      0.142    34.680
partitions (u_quad*), zero in the table                           4        0.000     0.000      0.000    0.000
all instances of the table                                        238,846  45.050    5.673      0.142    50.864
================================================================  =======  ========  =========  =======  ======

The clock tree is the cells counted as such above and the clock gates (``*dlclkp*``). The rest holds 213,949 fill and tap cells with 0.000 mW. The partitions' view states no power, so their rows are zero.

========================================  ============  =========  ===============================
Sign-off figure                           Sign-off, mW  Split, mW  Split rows
========================================  ============  =========  ===============================
power_mw, the block                       126.179       50.864     all instances of the table
macro_power_mw, SRAMs and partitions      109.994       34.680     SRAMs and partitions
power_mw - macro_power_mw, the top's own  16.184        16.184     top's own cells
clock_power_mw                            6.871         6.871      clock tree
sequential_power_mw                       7.777         7.777      registers
combinational_power_mw                    1.536         1.536      inserted repeaters and the rest
========================================  ============  =========  ===============================

Sign-off's macro_power_mw of 109.99 mW is more than the 34.68 mW of the SRAMs and 0.00 mW of the partitions above, since it adds 75.31 mW per macro beyond Liberty: 4 x 6.829 mW for the partitions (each corr_quad at the power of its own run, report.json's note) and 48.00 mW for the 8 SRAMs (6.00 mW each, the limits' power.macro_mw); so the partitions count 27.32 mW and the SRAMs 82.68 mW.

The script passed: the top's own cells, 16.184 mW, against sign-off's power_mw - macro_power_mw, 16.184 mW: +0.000 mW, at most 0.05 allowed.


Notes
-----

- The 11,953 inserted repeaters drive 2,110 mm of the top's 2,659 mm of signal
  wire and take 83,035 um2 of its 253,210 um2 of cell area. Against release
  1.1 they rose by 183: the lower density spreads the logic over longer wires,
  and the lanes now carry 209 buffers and hold delay, which the later
  partition clocks need. The hold buffers elsewhere fell from 746 to 331.
- The ``cfg_`` bus fell from 1,008 to 813 cells with its registers fenced at
  the spine, and 106 mm of its 214 mm now runs on met1 again.
- The clock tree grew from 490 to 547 cells and from 6.56 to 6.87 mW, because
  the registers that it reaches are spread wider at density 0.42. Together
  with the unchanged 7.78 mW of the registers, that is most of the top's own
  16.18 mW, against 15.95 mW in release 1.1.
