Release 1.2 run
===============

Release 1.2 is commit ``5378cbf``. We cloned it into a new folder and ran
``make signoff`` with 8 threads on an empty build folder. It rebuilt both
levels to GDS and judged both against the release bars, which compare the
figures with ``runs/signoff.csv``. That file was renewed by the record runs
``quad_record_6`` and ``top_record_6`` at commit ``6d9f23c``, whose layout
scripts equal those of the release but for a comment in the top's
configuration.

Release 1.2 splits the partition budgets again and lays the partition out on
them, delays each partition's clock pin, holds the top's side of the budgets
in its repair, fences two register groups, chooses the long nets after
placement and routes the top on the track grid at density 0.42
(``runs/sabine_corr/release_1_2_trials.rst``). The RTL, the testbench, the
top's constraints and the outline are those of release 1.1.

::

   PASS quad-final (34 s)
   PASS quad-views (19 s)
   PASS top-final (260 s)
   PASS signoff-quad (501 s)
   PASS signoff-top (965 s)
   PASS own-checks (135 s)
   PASS handoff (63 s)
   PASS check-views (13 s)
   8 passed, 0 failed

   SIGNOFF PASS corr_quad: 30 passed; not applicable: frozen, macros, rebuilt, levels
   SIGNOFF PASS sabine_corr: 33 passed; not applicable: frozen

The runs are ``quad_release_3`` and ``top_release_3`` of ``runs/runs.csv``.
The faults check caught 7 of 7 review faults in the partition and 4 of 4 in
the top, and the ``record`` check found all 17 recorded figures of each level
within its bounds. The own checks, the hand-off views of both modes and their
consumer check passed in the same run, and ``make own-checks-cases`` then
passed on every bad input (9 of 9) in the same clone.

The whole run took 33.2 minutes.

Figures
-------

Every figure of the sign-off reports equals that of ``quad_record_6`` and
``top_record_6``, and both levels' final DEFs are the same files as the record
run's. The flat check's budget tables are the same too.

==============================  ==============  ==============  ==============
Figure                          corr_quad       sabine_corr     sabine_corr 1.1
==============================  ==============  ==============  ==============
setup slack, ss_100C_1v60       0.418 ns        0.519 ns        0.615 ns
hold slack, ff_n40C_1v95        0.098 ns        0.129 ns        0.132 ns
static IR drop                  0.005%          0.530%          0.531%
power (workload)                6.83 mW         126.2 mW        126.6 mW
placed cells                    11,836          24,885          24,646
cell area                       159,718 um2     253,210 um2     255,163 um2
photons per cycle               2.0000          2.0000          2.0000
drain cycles                    2,048           2,048           2,048
lines, branches covered         100%, 99.0%     100%, 99.7%     100%, 99.7%
mutants caught                  96.7%, 100%     100%, 100%      100%, 100%
faults caught                   7 of 7          4 of 4          4 of 4
DRC, LVS, antennas              clean           clean           clean
==============================  ==============  ==============  ==============

The top's IR drop and power rest on the SRAM's typical-only view and are
estimates, as before. The targets of the release, read by ``make
top-analysis`` on the record run's folders and the own checks of this run:

=================================================  ========  ============  =========  ======
Figure                                             1.1       Bar of 1.2    1.2        Result
=================================================  ========  ============  =========  ======
port groups over budget, path by path              20 of 36  none          none       met
farthest port register from the mean, slow         0.62 ns   0.5 ns        0.150 ns   met
gcell edges short of real tracks, on the grid      2,073     none          none       met
routed wire off the tracks                         50.1%     10%           2.44%      met
mean clock latency of the top's flops              4.093 ns  4.5 ns        4.424 ns   met
block workload power, mW                           126.58    127.7         126.18     met
top's own workload power, mW                       15.95     15.95         16.18      missed
inserted repeaters outside the clock tree          11,770    11,770        11,953     missed
=================================================  ========  ============  =========  ======

The two misses stand in ``signoff/pending`` with their causes: the route on
the track grid needs density 0.42, which spreads the registers and their
tree, and the later partition clocks bring 540 lane and hold buffers.

ECO rounds
----------

The top's ECO (``reports/5_4_eco_rounds.txt`` of the run) began from the
routed database with 703 slew misses and 4 clock nets over 85% of the slew
limit in its own extraction, and closed them in two rounds:

=====  ==============  ==============  ===========  ============  ===========================
Round  Misses before   Misses after    Cells added  Cells         Nets rerouted (pins changed,
       (slew, clock)   (slew, clock)                resized       redone by the router)
=====  ==============  ==============  ===========  ============  ===========================
1      703, 4          6, 0            118          67            1,352 (253, 1,099)
2      6, 0            0, 0            29           19            821 (62, 759)
=====  ==============  ==============  ===========  ============  ===========================

Setup and hold had no miss before or after. Round 1 sized four tree cells,
each once, and moved the late arrival of their sinks at ss_100C_1v60 earlier:

=========================  ===============  =====  ============  ===========
Tree cell                  Size             Sinks  Mean arrival  Mean arrival
                                                   before, ns    after, ns
=========================  ===============  =====  ============  ===========
``clkbuf_10_2_0_clk``      buf_12 to 16     198    4.511         4.236
``clkbuf_2_2_0__00891_``   inv_12 to 16     85     4.447         4.266
``clkbuf_0__00888_``       inv_12 to 16     179    4.403         4.263
``clkbuf_3_1__f__00889_``  inv_12 to 16     6      4.495         4.268
=========================  ===============  =====  ============  ===========

No clock net over 85% was left unsized. The routes of both rounds stayed on
the track grid.

Not run
-------

Nothing of ``make signoff`` was skipped. The analysis scripts (``make
top-analysis``, ``scripts/worst_paths.py``) ran on the record run's folders,
whose layouts the release run rebuilt unchanged, and not again on the
release run's. Commit ``74753ee`` was not rebuilt in this session.

Rebuilt after release 1.3
-------------------------

Release 1.3 asked that commit ``5378cbf`` still build release 1.2. After
release 1.3 we cloned ``5378cbf`` into a new folder and ran ``make signoff``
with 8 threads on an empty build folder, as above, with the lock of the
day:

::

   PASS quad-final (30 s)
   PASS quad-views (16 s)
   PASS top-final (260 s)
   PASS signoff-quad (456 s)
   PASS signoff-top (917 s)
   PASS own-checks (120 s)
   PASS handoff (54 s)
   PASS check-views (7 s)
   8 passed, 0 failed

   SIGNOFF PASS corr_quad: 30 passed; not applicable: frozen, macros, rebuilt, levels
   SIGNOFF PASS sabine_corr: 33 passed; not applicable: frozen
   figures: ... cell_area_um2=2.5321e+05 wire_length_um=2.6589e+06 power_mw=126.18 period_ns=12.8 setup_slack_ns=0.51944 hold_slack_ns=0.1285 ...

The lock check passed (3 of 3), the faults check caught 4 of 4 in the top,
and the ``record`` check found all 17 recorded figures of the top within
their bounds. ``make own-checks-cases`` then passed on every bad input of
that commit (9 of 9). Both levels' final DEFs are the same files as those of
the rebuild of ``5378cbf`` made for release 1.3's power comparison. The
whole run took 31 minutes. The runs are ``quad_release_5`` and
``top_release_5`` of ``runs/runs.csv``.
