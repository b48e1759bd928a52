Release 1.0 baseline for the area and power recovery
=====================================================

Release 1.1 will recover area and power at the top ``sabine_corr``. This record
gives the release 1.0 figures that the work will move. Every figure is from the
release run ``top_release_1`` (commit ``14af7da``, ``runs/release_1.rst``,
``runs/runs.csv``), read from that run's folders. The partition figures come from
the same ``make signoff`` run (``quad_release_1``).

How the figures were read
-------------------------

- **Cells, area and wire.** Placed cells, cell area and signal wire by layer
  are sign-off's ``report.json`` figures ``placed_cells``, ``cell_area_um2``
  and ``wire_length_met1_um`` to ``wire_length_met5_um``.
  ``scripts/repeater_breakdown.py`` splits the cells into synthesized logic,
  inserted repeaters (by the nets they drive) and the clock tree. It also
  reads the routed wire of each group from ``layout/final.odb``. The method is
  in ``runs/sabine_corr/repeaters.rst``, and the repeater table below matches
  that note byte for byte.
- **Power.** Sign-off's power check ran the workload ``test=workload,seed=1``
  in mode ``func`` at tt_025C_1v80 and wrote each instance's power to
  ``power/instances.tsv``. Run with ``--power`` and ``--report``, the same
  script sums that table over its groups and compares the top's own cells with
  ``power_mw - macro_power_mw`` of ``report.json``. It exits with FAIL if the
  two differ by more than 0.05 mW, or if any instance is in the table but not
  in the database, or in the database but not in the table. Here they agree to
  0.000 mW.
- **Clock latency.** ``scripts/clock_latency.tcl`` runs in
  ``openroad -no_init -exit``. It reads the final database, sign-off's
  ss_100C_1v60 SPEF and ``constraints/sabine_corr.func.sdc`` with propagated
  clocks, and the Liberty files are the cells' ss_100C_1v60, the SRAM's typical
  view and the partition's ss_100C_1v60 view. It gives the late rising arrival
  (``arrival_max_rise``) at each clock sink. That arrival includes the SDC's
  late derate of 1.05 on cells and nets (1.10 on the SRAM cells). The script
  also counts the buffer and inverter stages from the ``clk`` port. The
  session reports a worst setup slack of 0.638 ns, the same as sign-off's.

Cells and area
--------------

================================================  ===========  ====================================
Figure                                            Release 1.0  Read from
================================================  ===========  ====================================
inserted repeaters outside the clock tree         11,331       ``repeater_breakdown.py``
their cell area                                   81,546 um2   ``repeater_breakdown.py``
clock-tree cells (inserted, without the 8 gates)  598          ``repeater_breakdown.py``
synthesized logic kept                            11,657       ``repeater_breakdown.py``
other inserted cells                              333          ``repeater_breakdown.py``
placed cells                                      23,919       ``report.json`` ``placed_cells``
cell area                                         252,171 um2  ``report.json`` ``cell_area_um2``
================================================  ===========  ====================================

Wire
----

Signal wire of the top by layer (``report.json``; li1 carries none):

===========  ========  ========  ========  ========  ========  ========
Wire, mm     all       met1      met2      met3      met4      met5
===========  ========  ========  ========  ========  ========  ========
release 1.0  2,571.3   1,015.5   535.6     709.5     283.6     27.0
===========  ========  ========  ========  ========  ========  ========

Repeaters, and the routed wire of the nets they drive, by group
(``repeater_breakdown.py``, as in ``runs/sabine_corr/repeaters.rst``):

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

Power
-----

The block draws 127.7 mW on the workload. Of that, 110.6 mW is in the
partitions and SRAMs and 17.1 mW in the top's own cells:

======================================================  ==========
Share of ``power_mw`` (``report.json``)                 mW
======================================================  ==========
block, ``power_mw``                                     127.749
partitions and SRAMs, ``macro_power_mw``                110.627
of which partitions, 4 x 6.987 (their own runs' power)  27.95
of which SRAMs, 8 x (4.335 Liberty + 6.0 added)         82.68
top's own cells, ``power_mw - macro_power_mw``          17.123
======================================================  ==========

The split of the top's own power, in mW, as the script wrote it:

================================================================  =======  ========  =========  =======  ======
Group                                                             Cells    Internal  Switching  Leakage  Total
================================================================  =======  ========  =========  =======  ======
clock tree, with the clock gates                                  606      3.076     4.717      0.000    7.793
registers (flip-flops and latches)                                3,596    7.693     0.078      0.000    7.770
inserted repeaters: flush links and their broadcast to the banks  1,443    0.034     0.199      0.000    0.233
inserted repeaters: drain return                                  2,330    0.036     0.195      0.000    0.231
inserted repeaters: ``cfg_`` bus                                  742      0.005     0.033      0.000    0.038
inserted repeaters: event lanes                                   208      0.048     0.099      0.000    0.146
inserted repeaters: hold buffers                                  1,000    0.028     0.031      0.000    0.059
inserted repeaters: the rest                                      5,608    0.117     0.520      0.000    0.637
inserted repeaters, all                                           11,331   0.268     1.077      0.000    1.344
the rest (other cells)                                            221,468  0.093     0.121      0.000    0.215
top's own cells                                                   237,001  11.130    5.993      0.000    17.123
SRAMs (u_bank*.u_sram), Liberty                                   8        34.521    0.018      0.142    34.681
partitions (u_quad*), zero in the table                           4        0.000     0.000      0.000    0.000
all instances of the table                                        237,013  45.651    6.010      0.142    51.803
================================================================  =======  ========  =========  =======  ======

- The rest includes 213,082 fill and tap cells, which draw 0.000 mW. Leakage
  of all the top's own cells is 0.12 uW.
- Sign-off's own groups are the same: ``clock_power_mw`` 7.793,
  ``sequential_power_mw`` 7.770 and ``combinational_power_mw`` 1.559 (the
  inserted repeaters plus the rest).
- The SRAM and partition rows are smaller than sign-off's shares because the
  table holds Liberty power only. Sign-off's 110.63 mW adds 75.95 mW per macro:
  4 x 6.987 mW for the partitions, whose view states no power, and 8 x 6.0 mW
  for the SRAMs (``power.macro_mw`` in ``signoff/sabine_corr.limits.toml``).
- The inserted repeaters outside the clock tree draw 1.34 mW of the 17.12 mW.
  The clock tree and the registers draw 15.56 mW.

Clock latency
-------------

Late arrival at ss_100C_1v60 (``clock_latency.tcl``), in ns, with the buffer
and inverter stages from ``clk``:

====================================  ====  =====  =====  =====  ========
Clock pins                            Pins  Min    Mean   Max    Stages
====================================  ====  =====  =====  =====  ========
top's flops                           3596  5.303  5.614  5.899  18 to 21
bank clock gates (``CLK``)            8     4.031  4.354  4.465  14 to 16
SRAM clock pins (``clk0``, ``clk1``)  16    5.349  5.569  5.775  18 to 21
partitions' ``clk`` pins              4     3.305  3.437  3.535  12 to 13
====================================  ====  =====  =====  =====  ========

The Clock tree table in ``doc/floorplan.rst`` gives the top's flops 5.20 to 5.68
ns, mean 5.45 ns. That table was read on an earlier layout, written in commit
``0227703`` before the 3,200 x 1,690 um outline of ``ed83b30`` that was
released, and it used a different reading. Its figures are not the release 1.0
baseline. From now on, both releases are compared with ``clock_latency.tcl``,
whose late arrival includes the SDC's 1.05 late derate.

Targets of release 1.1
----------------------

==============================================================  ===========  ==================
Figure                                                          Release 1.0  Release 1.1 target
==============================================================  ===========  ==================
inserted repeaters outside the clock tree                       11,331       7,000 or fewer
top's own workload power, ``power_mw - macro_power_mw``         17.12 mW     15.0 mW or less
block workload power, ``power_mw``                              127.75 mW    not above 127.7 mW
mean clock latency of the top's flops, ss_100C_1v60             5.614 ns     4.5 ns or less
==============================================================  ===========  ==================

The block target is stated to one decimal. Release 1.0's own figure,
127.749 mW, shows as 127.7 mW at that precision.

Regenerating
------------

Run these from the repository root on a sign-off run's folders
(``build/signoff/sabine_corr``, ``build/sabine_corr/synth/sabine_corr.v``):

::

   make top-analysis

The target writes ``build/analysis/repeaters/sabine_corr.rst`` and
``build/analysis/latency/sabine_corr_ss.txt``. It runs these commands, with the
kit's Liberty from ``$PDK_ROOT``:

::

   python3 scripts/repeater_breakdown.py --odb build/signoff/sabine_corr/layout/final.odb \
     --synth build/sabine_corr/synth/sabine_corr.v \
     --power build/signoff/sabine_corr/power/instances.tsv --report build/signoff/sabine_corr/report.json \
     --output build/analysis/repeaters/sabine_corr.rst
   LATENCY_LIBERTY="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
     $PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
     build/corr_quad/views/corr_quad_ss_100C_1v60.lib" \
   LATENCY_ODB=build/signoff/sabine_corr/layout/final.odb \
   LATENCY_SPEF=build/signoff/sabine_corr/parasitics/ss_100C_1v60.spef \
   LATENCY_SDC=constraints/sabine_corr.func.sdc LATENCY_OUTPUT=build/analysis/latency/sabine_corr_ss.txt \
   LATENCY_QUAD=corr_quad LATENCY_SRAM=sky130_sram_2kbyte_1rw1r_32x512_8 \
     openroad -no_init -exit scripts/clock_latency.tcl

We ran the figures above with these commands against the release run's
folders, which the build cache keeps. The constraints at ``14af7da`` equal the
current ones.
