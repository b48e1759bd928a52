Assertions in scan
==================

The RTL's concurrent assertions were disabled by reset alone. In shift
(``scan_en`` = 1, ``test_mode`` = 1, 40 ns) every clock gate is open, so the
registers leave the state that the function built, and a capture edge
between shifts starts from that state. On a correct block the assertions
then fired, although the frame after the next reset read out correctly.
Commit ``67ef62f`` gives every module with assertions a flag, set at an edge
with ``scan_en`` high and cleared by the module's reset, and disables each
check while the reset, ``scan_en`` or the flag is high. The bench's
``reset`` run now ends with a scan part (commit ``8d3b77c``,
``tb/README.rst``, Scan shift and capture), and ECO 1's patched bench has it
too (commit ``e51146c``).

The bench before and after
--------------------------

The bench with the scan part, run in the simulator on the RTL before and
after ``67ef62f``, ``+test=reset +seed=5``:

=====================  ===========================  ==================================================
RTL                    Result                       Assertions that failed, all at shift or capture edges
=====================  ===========================  ==================================================
``6c5c27a``            exit 1, 5,292 failures        ``flush_writes_at_edges_5_and_6`` (3,758),
                                                    ``port0_single_owner`` (989), ``port1_single_owner``
                                                    (312), ``no_sum_overflow`` (224), ``lag_in_period``
                                                    (9)
``67ef62f``            exit 0, ``BENCH PASS``       none
ECO 1 on ``6c5c27a``   exit 1, 5,292 failures        the same
ECO 1 on ``67ef62f``   exit 0, ``BENCH PASS``       none
=====================  ===========================  ==================================================

The bench's own port checks passed in every case. The sign-off build of the
bench evaluates the RTL's assertions too, and on ``6c5c27a`` it stopped at
the third shift edge (``port1_single_owner`` in ``gen_bank[4]``).
``+test=scan`` alone failed the same way at seeds 1 to 8 and passed on the
new RTL. With one scoreboard bit flipped after the part's reset, the checked
frame failed (``BENCH FAIL``, 20 errors), so the bench still judges the frame
after the scan part.

Netlists and equivalence
------------------------

Synthesis drops each flag with the checks (its stage report lists every
``shifted`` register as removed, unused). The netlists of the partition, the
frozen top and ECO 1's patched top were byte-identical to those of
``6c5c27a``, and so were the three final DEFs and the ECO's routed netlist
after the layouts were rebuilt. The routed netlists are equivalent to the
new RTL (``tools/logs/assertion_repair.txt``):

==========================  ===========================  ==========
Routed netlist              ``make`` target              Result
==========================  ===========================  ==========
partition                   ``quad-equiv-final``         EQUIVALENT
frozen top                  ``top-equiv-final`` (new)    EQUIVALENT
ECO 1's top                 ``eco-equiv``                EQUIVALENT
==========================  ===========================  ==========

So the layouts of release 1.4 stand, and no ECO or new layout run is
needed. The fault patches in ``tests/faults/`` and ECO 1's RTL and bench
patches were re-diffed so that they apply at zero offset.

Release run
-----------

We cloned commit ``63443ee`` into a new folder beside the project's others
and ran ``make signoff`` with 8 threads on an empty build folder. It rebuilt
all three layouts, proved the three routed netlists equal to their RTL, and
judged the partition, the frozen top and ECO 1's top against the release
bars. The whole run took 73.0 minutes.

::

   PASS quad-final (39 s)
   PASS quad-views (22 s)
   PASS quad-equiv-final (6 s)
   PASS top-final (360 s)
   PASS top-equiv-final (4 s)
   PASS eco-final (327 s)
   PASS eco-equiv (3 s)
   PASS eco-model-test (5 s)
   PASS signoff-quad (890 s)
   PASS signoff-top (1322 s)
   PASS signoff-eco (1088 s)
   PASS own-checks (116 s)
   PASS own-checks-eco (102 s)
   PASS handoff-frozen (39 s)
   PASS check-views-frozen (6 s)
   PASS handoff (44 s)
   PASS check-views (6 s)
   17 passed, 0 failed

   SIGNOFF PASS corr_quad: 30 passed; not applicable: frozen, macros, rebuilt, levels
   SIGNOFF PASS sabine_corr: 33 passed; not applicable: frozen
   SIGNOFF PASS sabine_corr_eco1: 33 passed; not applicable: faults

The runs are ``quad_release_7``, ``top_release_7`` and ``eco1_release_2``
of ``runs/runs.csv``. The lock check found the project's copies equal to the
locked files. The faults check caught 7 of 7 review faults in the partition
and 4 of 4 in the frozen top, and ``record`` found every recorded figure
within its bounds (17 of 17, 17 of 17 and 18 of 18). ``make
own-checks-cases`` then passed on every bad input (11 of 11) in the same
clone. An earlier run of the same commit, in a clone with no lock beside it,
gave the same results with ``lock`` not applicable, and was repeated for
that reason.

The final DEFs and routed netlists of all three layouts are the same files
as those built from ``6c5c27a``, so every layout, timing and power figure is
release 1.4's (``runs/release_1_4.rst``). The figures that the bench
decides:

==============================  ==============  ==============  ==============
Figure                          corr_quad       sabine_corr     ECO 1 top
==============================  ==============  ==============  ==============
setup slack, ss_100C_1v60       0.418 ns        0.446 ns        0.446 ns
hold slack, ff_n40C_1v95        0.098 ns        0.118 ns        0.118 ns
coverage, lines and branches    100%, 99.1%     100%, 99.7%     100%, 99.7%
mutants, all and control        96.7%, 100%     100%, 100%      100%, 95%
==============================  ==============  ==============  ==============

The flags add branches that the bench covers, so the partition's branch
coverage went from 99.0% to 99.1% (115 of 116). The uncovered branch and the
mutant survivors are those of release 1.4. CI (``.ci/run``) passed in a
clean clone of ``e51146c`` with an empty HOME in 14.7 minutes, against 11.9
before: the scan part adds about a second to each pass of the bench, and
the mutant runs repeat it.
