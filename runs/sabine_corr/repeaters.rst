Repeaters of the routed top
===========================

The top ``sabine_corr`` of release 1.1, signed off in the record run
``top_record_2`` (commit ``e147c87``), has 24,646 placed cells, although
synthesis made 12,143 from its RTL. Almost all of the difference is buffers and
inverters that repair inserted on wires of a millimetre and more. This note
counts them by the nets that they drive and explains the count from the
floorplan.

Release 1.0 (``top_release_1``, commit ``14af7da``) had 23,919 placed cells,
of which 11,331 were inserted repeaters outside the clock tree. Its breakdown
is kept in the Release 1.0 baseline for the area and power recovery (Cells and
area), and the notes below compare with it where that helps.

Floorplan
---------

The floorplan is the one of release 1.0. The four partitions (684.94 um wide,
39.10 um channels) sit in a row along the north edge of the 3,200 x 1,690 um
die, the link strip (144 um) under them, and the eight SRAMs (683.1 x 416.5 um)
in two rows of four around the 200 um band, with 138 um gaps between the
columns. Every signal pin is on the north edge.

Release 1.1 changed how the top is placed and routed on that floorplan (Top
floorplan, sections Placement, Clock tree and Routing):

- Global placement runs at a target density of 0.50 instead of 0.42, with a
  price on power that lines the registers up along their clock.
- Every signal net that spans more than 400 um in the first placement (about
  1,500 nets) is held to met3 to met5 before global placement. Repair and both
  routers keep to that range. Most buffer nets that repair adds later are not
  held.
- The clock tree's upper levels are priced and routed on met4 and met5.

As placed, the link entries, the sequencer, the readout FIFO, the ``cfg_``
arbiter and the peak tracker sit in the link strip. The bank arbiters'
registers are split between the link strip and the band, the bank pipelines
sit beside their banks and the return register at the band's centre. The buses
between these places are long:

- Each link entry broadcasts its 24-bit flush word to all eight bank
  pipelines, from the link strip (y about 1,160 um) through the gaps to the
  pipelines of both rows (most of them at y 460 to 630 um), and up to 2.2 mm
  east or west.
- Port 1's read register of each bank sits at the SRAM's far edge, in the link
  strip for row A and the south strip for row B. Its 32 bits must reach the
  band, for the flush add and for the return chain, which ORs the read data of
  the banks 0, 4, 1, 5 and 3, 7, 2, 6 into the return register at the band's
  centre, 64 bits a bank.
- The ``cfg_`` arbiter (x 2,250 to 2,560 um in the link strip) drives 45 wires
  to the south pins of all four partitions, 170 to 3,026 um, and takes four
  32-bit ``cfg_rdata`` buses back.
- A lane pin sits over the partition pin that it feeds, so each event lane
  crosses only the 41.68 um pin strip.

Repair holds every pin to the 0.5 ns slew limit at ss_100C_1v60 and buffers
the paths that miss setup. On these buses that gives one buffer or inverter
for every 215 to 275 um of routed wire.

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
flush links and their broadcast to the banks  1,504   980        503    10,638     322.8     115.5     66.4      87.0      44.3      9.6
drain return                                  2,349   1,506      617    20,221     641.7     244.3     122.7     167.4     96.4      10.9
``cfg_`` bus                                  1,008   605        149    8,498      236.2     1.1       1.4       136.2     64.0      33.6
event lanes                                   208     0          208    957        4.4       0.1       4.3       0.0       0.0       0.0
hold buffers                                  746     0          597    5,280      3.6       1.3       1.5       0.4       0.5       0.0
the rest                                      5,955   2,845      2,832  39,544     929.6     286.4     174.7     276.5     140.1     51.7
all inserted                                  11,770  5,936             85,138     2138.4    648.6     371.1     667.4     345.3     105.9
clock tree                                    490     187               6,543      85.3      15.2      15.9      10.3      21.4      22.4
============================================  ======  =========  =====  =========  ========  ========  ========  ========  ========  ========

Largest source and load pairs of each group (cells, wire of the nets they drive):

============================================  ================================================================================================================  =====  ========
Group                                         Sources to loads                                                                                                  Cells  Wire, mm
============================================  ================================================================================================================  =====  ========
flush links and their broadcast to the banks  gen_link[*].u_link to gen_bank[*].u_pipe                                                                          779    216.5
flush links and their broadcast to the banks  gen_bank[*].u_arbiter to gen_bank[*].u_arbiter, gen_link[*].u_link                                                127    20.0
flush links and their broadcast to the banks  gen_bank[*].u_arbiter, gen_link[*].u_link, u_quad*/fl_valid, 1 more to gen_bank[*].u_arbiter, gen_link[*].u_link  68     1.5
drain return                                  gen_bank[*].u_pipe to u_bank*.u_sram/din0, u_return                                                               1,396  403.0
drain return                                  gen_bank[*].u_pipe to u_return                                                                                    935    234.2
drain return                                  u_sequencer to u_return, u_sequencer                                                                              8      2.5
``cfg_`` bus                                  u_cfg to u_cfg, u_quad*/cfg_wdata                                                                                 482    101.5
``cfg_`` bus                                  u_quad*/cfg_rdata to u_cfg                                                                                        373    99.3
``cfg_`` bus                                  u_cfg to u_cfg, u_quad*/cfg_addr                                                                                  94     20.4
event lanes                                   pin ev_data to u_quad*/ev_data                                                                                    192    4.2
event lanes                                   pin ev_valid to u_quad*/ev_valid                                                                                  8      0.2
event lanes                                   u_quad*/ev_ready to pin ev_ready                                                                                  8      0.1
hold buffers                                  gen_link[*].u_link, u_quad*/fl_data, u_quad*/fl_valid to gen_link[*].u_link                                       226    1.0
hold buffers                                  u_fifo to u_fifo, u_skid                                                                                          74     0.3
hold buffers                                  gen_bank[*].u_pipe to u_return                                                                                    54     0.2
============================================  ================================================================================================================  =====  ========

The rest by the units that drive it:

======================================  =====  ========
Sources                                 Cells  Wire, mm
======================================  =====  ========
gen_bank[*].u_pipe                      1,265  199.7
u_sequencer                             733    109.6
pin scan_en                             563    96.4
u_fifo                                  562    107.1
u_return                                515    103.5
gen_bank[*].u_arbiter                   493    77.2
u_registers                             246    43.1
u_tracker                               245    17.4
u_bank*.u_sram/dout1                    232    33.7
u_fifo, u_return                        184    29.6
u_reset_sync, pin rst_n, pin test_mode  149    20.1
u_bank*.u_sram/dout0                    130    11.3
u_skid                                  113    10.1
u_cfg, u_registers                      63     15.0
u_fifo, u_skid                          51     6.9
27 other sources                        411    48.6
======================================  =====  ========

================================================================================  ======
Placed cells                                                                      Count
================================================================================  ======
synthesized logic kept                                                            11,567
inserted repeaters, groups above                                                  11,770
clock tree                                                                        490
other inserted cells: 450 diode, 43 nand2, 42 a22oi, 34 conb, 20 nand4, 19 o22ai  819
placed cells                                                                      24,646
================================================================================  ======

Power
-----

With ``--power`` and ``--report`` the script also sums sign-off's power of
each instance (``power/instances.tsv`` of the run, the workload
``test=workload,seed=1`` in mode ``func`` at tt_025C_1v80) over the same
groups. The clock tree row adds the eight bank clock gates to the tree's 490
cells. The script fails when the top's own cells differ from sign-off's
``power_mw - macro_power_mw`` by more than 0.05 mW, or when an instance is in
the table but not in the database, or the other way round. Here the two agree
to 0.000 mW. The split in mW, as the script wrote it:

================================================================  =======  ========  =========  =======  ======
Group                                                             Cells    Internal  Switching  Leakage  Total
================================================================  =======  ========  =========  =======  ======
clock tree, with the clock gates                                  498      2.146     4.412      0.000    6.558
registers (flip-flops and latches)                                3,596    7.694     0.082      0.000    7.776
inserted repeaters: flush links and their broadcast to the banks  1,504    0.033     0.204      0.000    0.238
inserted repeaters: drain return                                  2,349    0.036     0.198      0.000    0.234
inserted repeaters: ``cfg_`` bus                                  1,008    0.008     0.041      0.000    0.049
inserted repeaters: event lanes                                   208      0.048     0.113      0.000    0.161
inserted repeaters: hold buffers                                  746      0.017     0.005      0.000    0.022
inserted repeaters: the rest                                      5,955    0.133     0.573      0.000    0.706
inserted repeaters, all                                           11,770   0.276     1.135      0.000    1.410
the rest (other cells)                                            221,460  0.092     0.118      0.000    0.209
top's own cells                                                   237,324  10.207    5.746      0.000    15.954
SRAMs (u_bank*.u_sram), Liberty                                   8        34.521    0.020      0.142    34.683
partitions (u_quad*), zero in the table                           4        0.000     0.000      0.000    0.000
all instances of the table                                        237,336  44.728    5.766      0.142    50.637
================================================================  =======  ========  =========  =======  ======

Sign-off's own figures against the rows of the split, as the script wrote them:

========================================  ============  =========  ===============================
Sign-off figure                           Sign-off, mW  Split, mW  Split rows
========================================  ============  =========  ===============================
power_mw, the block                       126.583       50.637     all instances of the table
macro_power_mw, SRAMs and partitions      110.629       34.683     SRAMs and partitions
power_mw - macro_power_mw, the top's own  15.954        15.954     top's own cells
clock_power_mw                            6.558         6.558      clock tree
sequential_power_mw                       7.776         7.776      registers
combinational_power_mw                    1.620         1.620      inserted repeaters and the rest
========================================  ============  =========  ===============================

The SRAM and partition rows hold Liberty power only. Sign-off's 110.63 mW of
``macro_power_mw`` adds 4 x 6.987 mW for the partitions, whose view states no
power and which count with the power of their own run, and 8 x 6.0 mW for the
SRAMs (``power.macro_mw`` in ``signoff/sabine_corr.limits.toml``). The 212,678
fill and tap cells in the rest draw 0.000 mW.

Notes
-----

- The 11,770 inserted repeaters drive 2,138 mm of the top's 2,659 mm of signal
  wire, and with their 85,138 um2 they take a third of its 255,163 um2 of cell
  area. Half of them are inverters, because repair rebuffers long nets with
  inverter pairs.
- Drain return is the largest named group. 1,396 of its cells carry port 1's
  read data from the far edge of the SRAMs to the band, where the same wires
  feed the flush add into ``din0``. The other 935 carry the OR chain to the
  return register.
- The flush group is mostly the flush word broadcast (779 cells, 217 mm). It
  also holds the grant from the arbiters back to the link entries (127 cells)
  and part of the arbiters' request logic, whose trees reach a link entry.
- The ``cfg_`` bus now runs almost wholly on met3 to met5, with 1.1 mm of its
  236 mm on met1 (99.1 mm in release 1.0).
- Most of the hold buffers sit on short paths: 226 on the flush data into the
  link entries, 74 in the readout FIFO and into the skid buffer, 54 from the
  bank pipelines into the return register.
- The rest is the band's and the strips' own traffic: bank pipelines to the
  SRAM address and write data pins and between pipelines (1,265 cells), the
  sequencer to the banks and arbiters (733), the ``scan_en`` tree to the top's
  3,596 scan flops and the partitions (563), the readout FIFO in the link strip
  up the spine to the skid buffer in the pin strip (562), the return register
  to the FIFO and the tracker (515), the arbiters (493), the register port
  (246), the tracker (245), ``dout1`` to the read registers (232), the reset
  tree (149) and ``dout0`` (130).
- 450 of the 819 other inserted cells are antenna diodes, against 22 in
  release 1.0.
- The repeaters draw 1.41 mW of the top's own 15.95 mW, because the buses that
  they drive switch little under the workload. The clock tree and the
  registers draw 14.33 mW.
- The floorplan notes (Top floorplan, Placement) quote the routed counts of
  this note, 11,770 repeaters and 490 tree cells. The tree count is the cells
  on nets that the tree builder marked, 16 of them the ``clkbuf_4`` at the
  SRAM clock pins.

Against release 1.0, with the figures of ``repeater_breakdown.py`` on both
runs:

=========================================  =================  ================
Figure                                     ``top_release_1``  ``top_record_2``
=========================================  =================  ================
inserted repeaters outside the clock tree  11,331             11,770
their cell area, um2                       81,546             85,138
wire of the nets that they drive, mm       2,054.9            2,138.4
of it on met1, mm                          816.4              648.6
of it on met3 to met5, mm                  842.1              1,118.6
their power, mW                            1.344              1.410
clock-tree cells                           598                490
clock-tree wire, mm                        97.4               85.3
clock tree with the gates, mW              7.793              6.558
top's own power, mW                        17.123             15.954
placed cells                               23,919             24,646
=========================================  =================  ================

The count rose by 439. By group, the rest grew by 347 and the ``cfg_`` bus by
266, and the hold buffers fell by 254. The reasons are in the record of the
recovery work, Area and power recovery at the top (release 1.1), sections Runs
and Targets. In its trials the trunk on met4 and met5 with the long-net hold
left 11,131 repeaters. The register line-up (11,396) and the density of 0.50
with its power price (11,719) added them back, and both were kept because they
cut the top's power and the clock latency of its flops. The hold moved
repeater wire from met1 to the upper layers but did not cut the count. The
target of 7,000 repeaters was missed and stands in ``signoff/pending``.

The groups follow from the cones of each tree, not from a list of nets. A tree
whose logic touches two groups is counted in the first of them. Nothing here
was checked against a second extraction or another database.
