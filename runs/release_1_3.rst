Release 1.3 run
===============

Release 1.3 is commit ``988b5f6``. We cloned it into a new folder and ran
``make signoff`` with 8 threads on an empty build folder. It rebuilt both
levels to GDS and judged both against the release bars, which compare the
figures with ``runs/signoff.csv``. That file was renewed by the record runs
``quad_record_13`` and ``top_record_13`` at commit ``46e50af``, whose layout
scripts and settings equal those of the release; the commits between them
changed documents, the analysis targets and ``tools/README.rst`` only.

Release 1.3 puts 34 clock gates on the top's enable registers, gives the
tree's upper levels a rule that fits the met5 strap gaps, blocks the
partition channels for every cell, aims the partitions' clocks 0.15 ns later
and repairs hold after the tree with a 0.05 ns margin
(``doc/release.rst``; ``runs/sabine_corr/release_1_3_trials.rst``). The
partition, the testbench, the limits, the outline, the pin order and the
port budgets are those of release 1.2.

::

   PASS quad-final (31 s)
   PASS quad-views (16 s)
   PASS top-final (236 s)
   PASS signoff-quad (432 s)
   PASS signoff-top (862 s)
   PASS own-checks (122 s)
   PASS handoff (52 s)
   PASS check-views (7 s)
   8 passed, 0 failed

   SIGNOFF PASS corr_quad: 30 passed; not applicable: frozen, macros, rebuilt, levels
   SIGNOFF PASS sabine_corr: 33 passed; not applicable: frozen

The runs are ``quad_release_4`` and ``top_release_4`` of ``runs/runs.csv``.
The lock check found the project's copies equal to the locked files, the
faults check caught 7 of 7 review faults in the partition and 4 of 4 in the
top, and the ``record`` check found all 17 recorded figures of each level
within its bounds. The own checks, the hand-off views of both modes and
their consumer check passed in the same run, and ``make own-checks-cases``
then passed on every bad input (10 of 10) in the same clone.

The whole run took 29.3 minutes.

Figures
-------

Every figure of the sign-off reports equals that of ``quad_record_13`` and
``top_record_13``, both levels' final DEFs are the same files as the record
run's, and so are the top's functional view at ss_100C_1v60 and every table
that ``scripts/release_figures.py`` writes from the own checks' records
(``doc/checks.rst``, Figures of release 1.3; ``doc/integration.rst``,
Figures of the release 1.3 views), but for the commit that they name.

==============================  ==============  ==============  ==============
Figure                          corr_quad       sabine_corr     sabine_corr 1.2
==============================  ==============  ==============  ==============
setup slack, ss_100C_1v60       0.418 ns        0.446 ns        0.519 ns
hold slack, ff_n40C_1v95        0.098 ns        0.118 ns        0.129 ns
static IR drop                  0.005%          0.517%          0.530%
power (workload)                6.83 mW         122.6 mW        126.2 mW
placed cells                    11,836          24,585          24,885
cell area                       159,718 um2     256,245 um2     253,210 um2
photons per cycle               2.0000          2.0000          2.0000
drain cycles                    2,048           2,048           2,048
lines, branches covered         100%, 99.0%     100%, 99.7%     100%, 99.7%
mutants caught                  96.7%, 100%     100%, 100%      100%, 100%
faults caught                   7 of 7          4 of 4          4 of 4
DRC, LVS, antennas              clean           clean           clean
==============================  ==============  ==============  ==============

The top's IR drop and power rest on the SRAM's typical-only view and are
estimates, as before. The targets of the release, read by ``make
top-analysis`` on the record run's folders, whose layout this run rebuilt
unchanged, and by the own checks of this run:

=================================================  ==========  ============  =========  ======
Figure                                             1.2         Bar of 1.3    1.3        Result
=================================================  ==========  ============  =========  ======
top's own workload power, mW                       16.18       15.0          12.56      met
block workload power, mW                           126.18      125.0         122.56     met
clock tree with the gates, registers, mW           6.87, 7.78  both lower    6.37, 4.56 met
mean clock latency of the top's flops, ss          4.424 ns    4.5 ns        4.697 ns   missed
farthest port register from the mean, ss           0.150 ns    0.5 ns        0.322 ns   met
inserted repeaters outside the clock tree          11,953      11,953        12,089     missed
clock slew at the gates' ``CLK`` pins, tt          0.265 ns    0.150 ns      0.050 ns   met
ruled clock nets on met4 and met5                  34%         row 26        93%        met
routed wire off the tracks                         2.44%       10%           2.09%      met
=================================================  ==========  ============  =========  ======

The two misses stand in ``signoff/pending`` with their best figures (4.681 ns
on ``top_record_12``; 12,089 here) and their causes: the tree builder pads
every branch to one level, which ten trials did not lower, and the repair
buffers of timing-driven global placement make up 9,500 of the repeaters,
without which the placement did not route
(``runs/sabine_corr/release_1_3_trials.rst``).

ECO rounds
----------

The top's ECO (``reports/5_4_eco_rounds.txt`` of the run) began from the
routed database with 354 slew misses, 3 capacitance misses and 6 clock nets
over 85% of the slew limit in its own extraction, and closed them in one
round:

=====  ==================  ==================  ===========  ============  ===========================
Round  Misses before       Misses after        Cells added  Cells         Nets rerouted (pins changed,
       (slew, cap, clock)  (slew, cap, clock)               resized       redone by the router)
=====  ==================  ==================  ===========  ============  ===========================
1      354, 3, 6           0, 0, 1             130          64            1,329 (280, 1,049)
=====  ==================  ==================  ===========  ============  ===========================

Setup and hold had no miss before or after; worst setup went from 0.448 to
0.358 ns and worst hold from 0.085 to 0.115 ns by the ECO's extraction. The
round sized five tree cells and left one clock net over 85% of the limit
unsized, which sign-off's slew limit passed. The routes stayed on the track
grid.

Not run
-------

Nothing of ``make signoff`` was skipped. The analysis scripts (``make
top-analysis``, ``scripts/worst_paths.py``) made the committed tables from
the record run's folders, whose layouts the release run rebuilt unchanged.
Later, in the release run's clone at ``988b5f6``, they ran again on the
folders of ``top_release_4`` and ``quad_release_4``: ``make top-analysis``
without the gates' baseline (repeaters, power split, clock latency, gate
slew and clock wire) and ``scripts/worst_paths.py`` at both levels, given
the record runs' names so that the files compare byte for byte, wrote files
equal to those made from the record run's folders by the same commands: the
worst paths byte for byte, the other tables but for the folder paths that
their first lines name. The gates' table with the release 1.2 baseline was
not made again on the release run's folders. Commit ``5378cbf`` (release 1.2) was rebuilt during this
release's work for the power table of its gates' baseline (``make
top-final`` and a sign-off run of its ``power`` check); its full release run
is ``runs/release_1_2.rst``.
