Release 1.4 run
===============

Release 1.4 is commit ``493080b``: release 1.3 with ECO 1 (``doc/eco_1.rst``).
We cloned it into a new folder and ran ``make signoff`` with 8 threads on an
empty build folder. It rebuilt the partition, the frozen top and ECO 1's top
to GDS, proved the ECO's routed netlist equal to the patched RTL with the
equivalence tool, ran the patched model's tests, and judged all three
configurations against the release bars, which compare the figures with
``runs/signoff.csv``. That file was renewed by the record runs
``quad_record_15``, ``top_record_15`` and ``eco1_record_1`` at commit
``4bc5a75``; the commits between it and the release added the picture of
the ECO's top and the run records, and changed no input of a layout or a
check.

::

   PASS quad-final (26 s)
   PASS quad-views (15 s)
   PASS top-final (213 s)
   PASS eco-final (198 s)
   PASS eco-equiv (2 s)
   PASS eco-model-test (2 s)
   PASS signoff-quad (481 s)
   PASS signoff-top (848 s)
   PASS signoff-eco (731 s)
   PASS own-checks (116 s)
   PASS own-checks-eco (99 s)
   PASS handoff-frozen (53 s)
   PASS check-views-frozen (8 s)
   PASS handoff (54 s)
   PASS check-views (7 s)
   15 passed, 0 failed

   SIGNOFF PASS corr_quad: 30 passed; not applicable: frozen, macros, rebuilt, levels
   SIGNOFF PASS sabine_corr: 33 passed; not applicable: frozen
   SIGNOFF PASS sabine_corr_eco1: 33 passed; not applicable: faults

The runs are ``quad_release_6``, ``top_release_6`` and ``eco1_release_1`` of
``runs/runs.csv``. The lock check found the project's copies equal to the
locked files, the frozen RTL and testbench included. The faults check caught
7 of 7 review faults in the partition and 4 of 4 in the frozen top; the
ECO's configuration lists none, since its review rows 44 to 49 hold no
high-severity finding. The ``record`` check found every recorded figure
within its bounds (17 of 17, 17 of 17 and 18 of 18), and ``rebuilt`` found
the committed pin order and the ECO's committed ``[frozen]`` list equal to
the built ones. The own checks on both tops, the hand-off views of both
tops and their consumer checks passed in the same run, and ``make
own-checks-cases`` then passed on every bad input (11 of 11) in the same
clone. The whole ``make signoff`` took 47.6 minutes.

Figures
-------

The final DEFs of all three layouts and the ECO's final netlist are the
same files as those of the record run, so every layout figure is that of
``quad_record_15``, ``top_record_15`` and ``eco1_record_1``
(``runs/sabine_corr/eco_1.rst``, Record run). The partition's and the frozen
top's equal release 1.3's (``quad_record_13``, ``top_record_13``).

==============================  ==============  ==============  ==============
Figure                          corr_quad       sabine_corr     ECO 1 top
==============================  ==============  ==============  ==============
setup slack, ss_100C_1v60       0.418 ns        0.446 ns        0.446 ns
hold slack, ff_n40C_1v95        0.098 ns        0.118 ns        0.118 ns
workload power                  6.83 mW         122.56 mW       122.61 mW
top's own workload power        ..              12.56 mW        12.61 mW
cell area                       159,718 um2     256,245 um2     259,825 um2
placed cells                    11,836          24,585          25,052
cells added, removed            ..              ..              730, 278
nets rerouted                   ..              ..              3,585
clock slew, tt_025C_1v80        ..              0.127 ns        0.147 ns
coverage, lines and branches    100%, 99.0%     100%, 99.7%     100%, 99.7%
mutants, all and control        96.7%, 100%     100%, 100%      100%, 95%
==============================  ==============  ==============  ==============

Hand-off views
--------------

``make handoff`` wrote the views from the ECO's top, and ``make
check-views`` loaded, linked and timed all six (two modes, three corners),
with every port. The functional mode's worst figures, against release 1.3's
views (``make handoff-frozen``, ``make check-views-frozen`` in the same run):

==========================  ===================  ===================
Figure                      ECO 1 views          release 1.3 views
==========================  ===================  ===================
worst setup, ss_100C_1v60   1.718 ns (``ro_``)   1.755 ns (``ro_``)
``reg_`` setup, ss          3.740 ns             3.697 ns
``reg_`` hold, tt           0.257 ns             0.216 ns
``ev_`` setup, ss           2.028 ns             2.037 ns
==========================  ===================  ===================

The other tables of ``doc/integration.rst`` give release 1.3's views; ECO 1
keeps every port, pin and budget, and only these timing figures move.

Commit ``988b5f6`` still builds release 1.3: between it and ``493080b`` the
RTL, testbench, model, constraints, the partition's flow and every frozen
script of the top are unchanged (one comment in the top's flow settings
aside), and the frozen top that the release run rebuilt from ``493080b``
gave every figure of ``top_record_13``.

What was not run: ``make top-analysis`` (repeaters by the nets they drive,
the clock latency by pin group) reads the frozen top's sign-off run and was
not run on the ECO's top, so ``signoff/pending`` keeps release 1.3's figures
for ``targets:latency`` and ``targets:repeaters``.
