Repeaters of the routed top
===========================

The top ``sabine_corr`` signed off in ``top_signoff_7`` (commit ``4f2724d``)
has 23,919 placed cells, although synthesis made 12,143 from its RTL. Almost all
of the difference is buffers and inverters that repair inserted on wires of a
millimetre and more. This note counts them by the nets that they drive and
explains the count from the floorplan.

The release run ``top_release_1`` (commit ``14af7da``, ``runs/release_1.rst``)
rebuilt the same layout, and the script run again on its folders wrote
the same lines as below.

Floorplan
---------

The top floorplan puts the four partitions (684.94 um wide, 39.10 um channels)
in a row along the north edge of the 3,200 x 1,690 um die, the link strip
(144 um) under them, and the eight SRAMs (683.1 x 416.5 um) in two rows of four
around the 200 um band, with 138 um gaps between the columns. Every signal pin
is on the north edge. As placed, the link entries, the bank arbiters' grant
logic, the sequencer, the readout FIFO, the ``cfg_`` arbiter and the peak
tracker sit in the link strip and in the gaps of row A, the bank pipelines
beside their banks and the return register at the band's centre. The buses
between these places are long:

- Each link entry broadcasts its 24-bit flush word to all eight bank
  pipelines, from the link strip (y about 1,160 um) through the gaps to the
  pipelines of both rows (y 410 to 670 um), and up to 2.2 mm east or west.
- Port 1's read register of each bank sits at the SRAM's far edge, in the link
  strip for row A and the south strip for row B. Its 32 bits must reach the
  band, for the flush add and for the return chain, which ORs the read data of
  the banks 0, 4, 1, 5 and 3, 7, 2, 6 into the return register at the band's
  centre, 64 bits a bank.
- The ``cfg_`` arbiter (x 2,320 to 2,740 um in the link strip) drives 45 wires
  to the south pins of all four partitions, 170 to 3,026 um, and takes four
  32-bit ``cfg_rdata`` buses back.
- A lane pin sits over the partition pin that it feeds, so each event lane
  crosses only the 41.68 um pin strip.

Repair holds every pin to the 0.5 ns slew limit at ss_100C_1v60 and buffers
the paths that miss setup. On these buses that gives one buffer or inverter
for every 220 to 270 um of routed wire.

Breakdown
---------

``scripts/repeater_breakdown.py`` reads the routed database of the sign-off
run (``build/signoff/sabine_corr/layout/final.odb``) in OpenROAD and the
synthesized netlist that the run checked (``build/sabine_corr/synth/sabine_corr.v``):

::

   python3 scripts/repeater_breakdown.py --odb build/signoff/sabine_corr/layout/final.odb \
     --synth build/sabine_corr/synth/sabine_corr.v --output build/analysis/repeaters/sabine_corr.rst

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
``top_signoff_7`` exactly (1,015.5, 535.6, 709.5, 283.6 and 27.0 mm). The
tables below are the script's output as written. Trees counts the driving nets.

============================================  ======  =========  =====  =========  ========  ========  ========  ========  ========  ========
Group                                         Cells   Inverters  Trees  Area, um2  Wire, mm  met1, mm  met2, mm  met3, mm  met4, mm  met5, mm
============================================  ======  =========  =====  =========  ========  ========  ========  ========  ========  ========
flush links and their broadcast to the banks  1,443   945        514    10,660     319.3     124.6     57.2      86.4      43.3      7.8
drain return                                  2,330   1,509      674    20,331     625.5     237.4     107.7     167.4     103.9     9.1
``cfg_`` bus                                  742     606        165    5,977      200.3     99.1      22.4      65.7      10.1      3.0
event lanes                                   208     0          208    970        4.3       0.1       4.2       0.0       0.0       0.0
hold buffers                                  1,000   0          694    6,075      5.3       2.2       3.0       0.2       0.0       0.0
the rest                                      5,608   2,703      2,724  37,533     900.2     353.1     201.9     254.8     84.4      5.9
all inserted                                  11,331  5,763             81,546     2054.9    816.4     396.4     574.5     241.8     25.8
clock tree                                    598     246               8,011      97.4      21.6      17.7      36.3      21.7      0.0
============================================  ======  =========  =====  =========  ========  ========  ========  ========  ========  ========

Largest source and load pairs of each group (cells, wire of the nets they drive):

============================================  ===========================================================================  =====  ========
Group                                         Sources to loads                                                             Cells  Wire, mm
============================================  ===========================================================================  =====  ========
flush links and their broadcast to the banks  gen_link[*].u_link to gen_bank[*].u_pipe                                     725    211.7
flush links and their broadcast to the banks  gen_bank[*].u_arbiter to gen_bank[*].u_arbiter, gen_link[*].u_link           108    19.2
flush links and their broadcast to the banks  gen_link[*].u_link to gen_bank[*].u_pipe, gen_link[*].u_link                 76     13.9
drain return                                  gen_bank[*].u_pipe to u_bank*.u_sram/din0, u_return                          1,313  375.1
drain return                                  gen_bank[*].u_pipe to u_return                                               993    243.2
drain return                                  u_return to u_return                                                         17     5.5
``cfg_`` bus                                  u_cfg to u_cfg, u_quad*/cfg_wdata                                            320    81.6
``cfg_`` bus                                  u_quad*/cfg_rdata to u_cfg                                                   287    84.0
``cfg_`` bus                                  u_cfg to u_cfg, u_quad*/cfg_addr                                             78     18.2
event lanes                                   pin ev_data to u_quad*/ev_data                                               192    4.0
event lanes                                   pin ev_valid to u_quad*/ev_valid                                             8      0.2
event lanes                                   u_quad*/ev_ready to pin ev_ready                                             8      0.1
hold buffers                                  gen_link[*].u_link, u_quad*/fl_data, u_quad*/fl_valid to gen_link[*].u_link  270    1.2
hold buffers                                  u_skid to u_skid, pin ro_data                                                81     1.0
hold buffers                                  pin ev_data to u_quad*/ev_data                                               65     0.3
============================================  ===========================================================================  =====  ========

The rest by the units that drive it:

======================================  =====  ========
Sources                                 Cells  Wire, mm
======================================  =====  ========
gen_bank[*].u_pipe                      1,224  201.0
u_sequencer                             700    113.4
u_fifo                                  551    102.3
pin scan_en                             500    76.2
gen_bank[*].u_arbiter                   499    88.3
u_return                                459    95.5
u_registers                             297    53.3
u_tracker                               221    18.2
u_fifo, u_return                        166    25.2
u_bank*.u_sram/dout1                    140    18.4
u_skid                                  139    12.0
u_reset_sync, pin rst_n, pin test_mode  137    17.7
u_cfg, u_registers                      72     18.2
u_fifo, u_skid                          52     6.8
28 other sources                        451    53.8
======================================  =====  ========

==============================================================================  ======
Placed cells                                                                    Count
==============================================================================  ======
synthesized logic kept                                                          11,657
inserted repeaters, groups above                                                11,331
clock tree                                                                      598
other inserted cells: 46 nand2, 34 conb, 25 a22oi, 22 diode, 19 nor2, 16 nand4  333
placed cells                                                                    23,919
==============================================================================  ======

Notes
-----

- The 11,331 inserted repeaters drive 2,055 mm of the top's 2,571 mm of
  signal wire, and with their 81,546 um2 they take a third of its 252,171 um2
  of cell area. Half of them are inverters, because repair rebuffers long nets
  with inverter pairs.
- Drain return is the largest named group. 1,313 of its cells carry port 1's
  read data from the far edge of the SRAMs to the band, where the same wires
  feed the flush add into ``din0``. The other 993 carry the OR chain to the
  return register.
- The flush group is mostly the flush word broadcast (725 cells, 212 mm). The
  partitions' ``fl_valid``, ``fl_zone``, ``fl_beat`` and ``fl_final`` reach the
  arbiters with little repair, since the arbiters sit in the link strip and the
  gaps below the partitions' flush pins, and the partition drives each output
  with a ``buf_8``. The group also holds the grant from the arbiters back to
  the link entries and part of the arbiters' request logic, whose trees reach
  a link entry.
- Most of the hold buffers sit on short paths: 270 on the flush data into the
  link entries, 81 in the readout skid buffer, 65 on the lane inputs.
- The rest is the band's and the strips' own traffic: bank pipelines to the
  SRAM address and write data pins and between pipelines (1,224 cells), the
  sequencer to the banks and arbiters (700), the readout FIFO in the link strip
  up the spine to the skid buffer in the pin strip (551), the ``scan_en`` tree
  to the top's 3,596 scan flops and the partitions (500), the arbiters (499), the
  return register to the FIFO and the tracker (459), the register port (297),
  the tracker (221), ``dout1`` to the read registers (140) and the reset tree
  (137).
- The floorplan notes give 11,667 repair buffers and inverters after
  placement. The routed top has 11,331 outside the clock tree and 598 on it.
  The tree count here is the cells on nets that the tree builder marked, 16 of
  them the buffers at the SRAM clock pins.

The groups follow from the cones of each tree, not from a list of nets. A tree
whose logic touches two groups is counted in the first of them. Nothing here
was checked against a second extraction or another database.
