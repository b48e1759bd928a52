Repeaters of the routed top
===========================

The top ``sabine_corr`` of release 1.3, signed off in the record run
``top_record_13`` (commit ``46e50af``), has 24,585 placed cells, although
synthesis made 11,780 from its RTL. Almost all of the difference is buffers and
inverters that repair inserted on wires of a millimetre and more. This note
counts them by the nets that they drive and splits the top's power, also by
clock gate (``make top-analysis``).

Release 1.2 (``top_record_6``, commit ``6d9f23c``) had 24,885 placed cells, of
which 11,953 were inserted repeaters outside the clock tree, release 1.1
(``top_record_2``) 24,646 and 11,770, and release 1.0 (``top_release_1``)
23,919 and 11,331. The release 1.0 breakdown is kept in the baseline for the
area and power recovery.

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

Release 1.3 adds the clock gates of the top and, in the placement, blocks the
partition channels for every cell (Top floorplan, Keep-outs).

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
``repeater_breakdown.py`` on the folders of ``top_record_13``.

============================================  ======  =========  =====  =========  ========  ========  ========  ========  ========  ========
Group                                         Cells   Inverters  Trees  Area, um2  Wire, mm  met1, mm  met2, mm  met3, mm  met4, mm  met5, mm
============================================  ======  =========  =====  =========  ========  ========  ========  ========  ========  ========
flush links and their broadcast to the banks  1,734   1,140      618    12,545     336.4     88.0      87.1      113.7     39.2      8.5
drain return                                  2,404   1,606      651    20,784     570.0     143.6     128.8     198.0     73.2      26.4
``cfg_`` bus                                  729     450        164    6,870      208.5     117.2     21.4      61.1      7.0       1.8
event lanes                                   209     0          208    977        4.2       0.1       4.2       0.0       0.0       0.0
hold buffers                                  456     0          335    2,645      2.5       0.9       1.4       0.2       0.0       0.0
the rest                                      6,557   3,127      2,948  44,617     987.2     348.3     250.0     279.8     80.4      28.8
all inserted                                  12,089  6,323             88,437     2108.8    698.0     492.7     652.7     199.9     65.6
clock tree                                    826     476               7,929      102.5     15.4      14.1      8.1       26.7      38.1
============================================  ======  =========  =====  =========  ========  ========  ========  ========  ========  ========

Largest source and load pairs of each group (cells, wire of the nets they drive):

============================================  ============================================================================  =====  ========
Group                                         Sources to loads                                                              Cells  Wire, mm
============================================  ============================================================================  =====  ========
flush links and their broadcast to the banks  gen_link[*].u_link to gen_bank[*].u_pipe                                      956    235.7
flush links and their broadcast to the banks  gen_bank[*].u_arbiter to gen_bank[*].u_arbiter, gen_link[*].u_link            144    22.9
flush links and their broadcast to the banks  gen_bank[*].u_arbiter, gen_link[*].u_link to gen_bank[*].u_pipe               108    9.9
drain return                                  gen_bank[*].u_pipe to u_bank*.u_sram/din0, u_return                           1,322  323.5
drain return                                  gen_bank[*].u_pipe to u_return                                                1,062  243.6
drain return                                  u_sequencer to gen_bank[*].u_pipe, gen_bank[*].u_pipe.u_clock_gate, u_return  13     2.3
``cfg_`` bus                                  u_cfg to u_quad*/cfg_wdata                                                    365    88.6
``cfg_`` bus                                  u_quad*/cfg_rdata to u_cfg                                                    243    84.6
``cfg_`` bus                                  u_cfg to u_cfg, u_quad*/cfg_addr                                              71     21.4
event lanes                                   pin ev_data to u_quad*/ev_data                                                193    4.1
event lanes                                   pin ev_valid to u_quad*/ev_valid                                              8      0.1
event lanes                                   u_quad*/ev_ready to pin ev_ready                                              8      0.1
hold buffers                                  u_fifo to u_fifo, u_skid                                                      76     0.3
hold buffers                                  gen_bank[*].u_pipe to gen_bank[*].u_pipe                                      70     0.2
hold buffers                                  u_skid to u_skid, pin ro_data                                                 47     0.6
============================================  ============================================================================  =====  ========

The rest by the units that drive it:

======================================  =====  ========
Sources                                 Cells  Wire, mm
======================================  =====  ========
gen_bank[*].u_pipe                      1,360  207.2
u_fifo                                  649    106.3
u_sequencer                             600    103.6
pin scan_en                             598    81.6
gen_bank[*].u_arbiter                   588    87.3
u_return                                536    103.6
u_registers                             255    38.0
u_tracker                               246    31.9
u_fifo, u_return                        219    34.5
u_bank*.u_sram/dout1                    213    29.3
u_sequencer, u_sequencer.gen_close[*]   184    7.4
u_reset_sync, pin rst_n, pin test_mode  161    17.7
u_sequencer.gen_close[*]                147    15.8
u_skid                                  124    10.4
pin reg_wdata                           96     21.2
u_bank*.u_sram/dout0                    88     5.5
u_registers, u_tracker                  60     17.1
34 other sources                        433    68.7
======================================  =====  ========

===============================================================================  ======
Placed cells                                                                     Count
===============================================================================  ======
synthesized logic kept                                                           11,181
inserted repeaters, groups above                                                 12,089
clock tree                                                                       826
other inserted cells: 110 diode, 51 a22oi, 41 nand2, 36 conb, 23 o22ai, 19 a22o  489
placed cells                                                                     24,585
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


Power of the top's own cells on the sign-off workload, in mW:

Written from ``/work/main/build/signoff/sabine_corr/power/instances.tsv`` and ``/work/main/build/signoff/sabine_corr/report.json``.

================================================================  =======  ========  =========  =======  ======
Group                                                             Cells    Internal  Switching  Leakage  Total
================================================================  =======  ========  =========  =======  ======
clock tree, with the clock gates                                  868      2.505     3.862      0.000    6.367
registers (flip-flops and latches)                                3,596    4.476     0.080      0.000    4.556
inserted repeaters: flush links and their broadcast to the banks  1,734    0.037     0.200      0.000    0.237
inserted repeaters: drain return                                  2,404    0.036     0.190      0.000    0.226
inserted repeaters: ``cfg_`` bus                                  729      0.008     0.033      0.000    0.040
inserted repeaters: event lanes                                   209      0.048     0.106      0.000    0.154
inserted repeaters: hold buffers                                  456      0.009     0.007      0.000    0.016
inserted repeaters: the rest                                      6,557    0.155     0.606      0.000    0.761
inserted repeaters, all                                           12,089   0.293     1.141      0.000    1.434
the rest (other cells)                                            217,523  0.086     0.120      0.000    0.206
top's own cells                                                   234,076  7.360     5.204      0.000    12.563
SRAMs (u_bank*.u_sram), Liberty                                   8        34.521    0.021      0.142    34.684
partitions (u_quad*), zero in the table                           4        0.000     0.000      0.000    0.000
all instances of the table                                        234,088  41.881    5.224      0.142    47.247
================================================================  =======  ========  =========  =======  ======

The clock tree is the cells counted as such above and the clock gates (``*dlclkp*``). The rest holds 209,491 fill and tap cells with 0.000 mW. The partitions' view states no power, so their rows are zero.

========================================  ============  =========  ===============================
Sign-off figure                           Sign-off, mW  Split, mW  Split rows
========================================  ============  =========  ===============================
power_mw, the block                       122.561       47.247     all instances of the table
macro_power_mw, SRAMs and partitions      109.998       34.684     SRAMs and partitions
power_mw - macro_power_mw, the top's own  12.563        12.563     top's own cells
clock_power_mw                            6.367         6.367      clock tree
sequential_power_mw                       4.556         4.556      registers
combinational_power_mw                    1.640         1.640      inserted repeaters and the rest
========================================  ============  =========  ===============================

Sign-off's macro_power_mw of 110.00 mW is more than the 34.68 mW of the SRAMs and 0.00 mW of the partitions above, since it adds 75.31 mW per macro beyond Liberty: 4 x 6.829 mW for the partitions (each corr_quad at the power of its own run, report.json's note) and 48.00 mW for the 8 SRAMs (6.00 mW each, the limits' power.macro_mw); so the partitions count 27.32 mW and the SRAMs 82.68 mW.

PASS: the top's own cells, 12.563 mW, against sign-off's power_mw - macro_power_mw, 12.563 mW: +0.000 mW, at most 0.05 allowed.

Power by clock gate on the sign-off workload, in mW:

=============================================================  =====  ==========  =========  ============  =================  ========  ================  ===========  =================  ==================
Group                                                          Gates  Tree cells  Registers  Registers mW  Gates and tree mW  Total mW  1.2 registers mW  1.2 tree mW  Planned saving mW  Measured saving mW
=============================================================  =====  ==========  =========  ============  =================  ========  ================  ===========  =================  ==================
``top_link_entry`` entry_sums                                  4      21          192        0.031         0.018              0.049     0.609             0.365        0.868              0.924
``top_sequencer`` closed                                       8      58          256        0.003         0.019              0.022     0.944             0.486        1.305              1.408
``top_bank_arbiter`` word_addr, word_index, word_valid, owner  8      34          128        0.019         0.025              0.045     0.435             0.243        0.586              0.633
``top_peak_tracker`` pair stage                                1      24          44         0.029         0.050              0.080     0.150             0.084        0.186              0.154
``top_peak_tracker`` beat stage                                1      6           25         0.015         0.011              0.026     0.083             0.048        0.103              0.105
``top_peak_tracker`` best_value, best_index                    1      6           21         0.005         0.005              0.010     0.067             0.040        0.092              0.097
``top_peak_tracker`` queue_index, queue_detected               4      11          96         0.002         0.009              0.011     0.298             0.182        0.435              0.470
``top_peak_tracker`` queue_zone                                1      2           24         0.000         0.002              0.003     0.075             0.046        0.109              0.118
``top_peak_tracker`` head_found, search_move, track_move       1      3           60         0.005         0.004              0.009     0.188             0.114        0.274              0.293
``top_peak_tracker`` release_entry                             1      4           13         0.001         0.003              0.004     0.041             0.025        0.057              0.062
``top_readout_skid`` spare_data, spare_last                    1      7           65         0.001         0.002              0.004     0.202             0.123        0.302              0.322
``top_cfg_arbiter`` cfg_wdata                                  1      4           32         0.006         0.004              0.010     0.100             0.061        0.140              0.151
``top_registers`` enable, threshold, zone_select               1      2           25         0.002         0.003              0.005     0.092             0.048        0.125              0.134
``top_registers`` frames                                       1      2           16         0.000         0.002              0.002     0.059             0.030        0.080              0.087
enable groups, together                                        34     184         997        0.120         0.158              0.278     3.341             1.894        4.662              4.957
``top_bank_pipe`` pipeline                                     8      271         1,432      0.516         0.377              0.893     0.517             2.721        -                  2.344
free clock                                                     0      371         1,167      3.920         5.832              9.752     3.920             2.217        -                  -3.615
all                                                            42     826         3,596      4.556         6.367              10.923    7.777             6.832        4.662              3.686
=============================================================  =====  ==========  =========  ============  =================  ========  ================  ===========  =================  ==================

A gate's row holds the gate cells, the clock tree cells between their GCLK and the registers, and those registers. The free clock holds the tree above the gates and the registers on no gate.
The 1.2 registers column is release 1.2's power of the same registers in ``/var/cache/sabine-corr/release12-build/signoff-power/sabine_corr/power/instances.tsv``.
The 1.2 tree column is an estimate of 1.9 uW a register (release 1.2's tree power over its sinks), and the measured saving takes it in. As an average it is too high for the bank pipeline, whose registers were gated in release 1.2 as well, and too low for the free clock, so only the sum of the two rows compares.
The planned saving is the estimate of ``scripts/gating_estimate.py`` from that table and the enable duties in ``build/sim/enable_duty.txt``.

PASS: the rows hold 868 clock tree cells and 3,596 registers, against the split's 868 and 3,596.


Notes
-----

- The 12,089 inserted repeaters outside the clock tree drive 2,109 mm of the
  top's 2,670 mm of signal wire and take 88,437 um2 of its 256,245 um2 of cell
  area. Against release 1.2 they rose by 136, above the 11,953 that release
  1.3 was not to exceed. ``top_record_12`` had 12,463 with 774 hold buffers,
  256 of them on the flush words from the partitions into the link entries,
  whose gate clocks them later than the free registers. With the partitions'
  clocks aimed 0.15 ns later and hold repaired after the tree with a 0.05 ns
  margin, 14 hold buffers stay on the partitions' flush data and 456 remain
  in all, the most on the FIFO's entries (76), the bank pipelines' own hops
  (70) and the readout skid (47). Against release 1.2 the drain return rose
  by 39 and the rest by 204; this note does not trace those to a cause. The flush links fell by 148
  and the ``cfg_`` bus by 84. The count stands in ``signoff/pending`` with the
  trials that did not bring it under the bar
  (``runs/sabine_corr/release_1_3_trials.rst``, Repeaters).
- The top's own power fell from 16.18 to 12.56 mW. The 34 enable gates saved
  4.96 mW against a plan of 4.66 mW, each group within 0.04 mW of its plan but
  the tracker's pair stage. The free clock drew 3.62 mW more than the
  estimate of 1.9 uW a sink puts on it, since the gates' subtrees and the
  trunk rule lengthened the tree above the gates (826 cells against 547,
  103 mm of clock wire against 87 mm). The registers drew 4.56 mW (7.78 mW in
  release 1.2) and the clock tree with its gates 6.37 mW (6.87 mW).
- The figures of this note come from ``make top-analysis`` on the folders of
  ``top_record_13``, with ``GATE_BASELINE_POWER`` the release 1.2 table named
  above and ``GATE_DUTY_LOG`` the workload run's duty lines
  (``make enable-duty``).
