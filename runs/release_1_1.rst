Release 1.1 run
===============

Release 1.1 is commit ``74753ee``. We cloned it into a new folder and ran
``make signoff`` with 8 threads on an empty build folder. It rebuilt both
levels to GDS and judged both against the release bars, which compare the
figures with ``runs/signoff.csv``. That file was renewed by the record runs
``quad_record_2`` and ``top_record_2`` at commit ``e147c87``, whose layout
scripts equal those of the release but for a comment in the top's
configuration and the ECO's closing error, which did not fire.

Release 1.1 changes the top's layout only: the clock trunk on met4 and met5,
long nets held to met3 to met5, registers lined up for the clock at a density
of 0.50, the kit's hole rules for the router, and an ECO that also sizes tree
cells (``runs/sabine_corr/recovery_1_1.rst``). The partition was rebuilt
with the new chain-end rule of the scan stitching and came out unchanged.
The RTL, the testbench, the constraints and the outline are those of
release 1.0.

::

   PASS quad-final (27 s)
   PASS quad-views (15 s)
   PASS top-final (257 s)
   PASS signoff-quad (399 s)
   PASS signoff-top (802 s)
   PASS own-checks (104 s)
   PASS handoff (52 s)
   PASS check-views (4 s)
   8 passed, 0 failed

   SIGNOFF PASS corr_quad: 30 passed; not applicable: frozen, macros, rebuilt, levels
   SIGNOFF PASS sabine_corr: 33 passed; not applicable: frozen

The whole run took 27.7 minutes. Its top layout ran the same three ECO rounds
as the record run and gave the same figures.

Figures
-------

Every figure equals that of ``quad_record_2`` and ``top_record_2``, and the
``record`` check found all 17 recorded figures of each level within its
bounds.

==========================  ==============  ==============  ==============
Figure                      corr_quad       sabine_corr     sabine_corr 1.0
==========================  ==============  ==============  ==============
setup slack, ss_100C_1v60   1.189 ns        0.615 ns        0.638 ns
hold slack, ff_n40C_1v95    0.098 ns        0.132 ns        0.131 ns
static IR drop              0.007%          0.531%          0.530%
power (workload)            6.99 mW         126.6 mW        127.7 mW
placed cells                11,627          24,646          23,919
cell area                   159,151 um2     255,163 um2     252,171 um2
photons per cycle           2.0000          2.0000          2.0000
drain cycles                2,048           2,048           2,048
lines, branches covered     100%, 99.0%     100%, 99.7%     100%, 99.7%
mutants caught              96.7%, 100%     100%, 100%      100%, 100%
faults caught               7 of 7          4 of 4          4 of 4
DRC, LVS, antennas          clean           clean           clean
==========================  ==============  ==============  ==============

The top's IR drop and power rest on the SRAM's typical-only view and are
estimates, as in release 1.0. The top's worst setup path now ends at the
readout skid buffer (``runs/worst_paths.rst``), not at an SRAM pin.

Targets of release 1.1
----------------------

Read by ``make top-analysis`` on the top's sign-off folder, as the baseline
was read on ``top_release_1`` (``runs/sabine_corr/baseline_1_1.rst``):

===========================================  =======  ========  =======  ======
Figure                                       1.0      Target    1.1      Result
===========================================  =======  ========  =======  ======
inserted repeaters outside the clock tree    11,331   7,000     11,770   missed
top's own workload power, mW                 17.12    15.0      15.95    missed
block workload power, mW                     127.75   127.7     126.58   met
mean clock latency of the top's flops, ns    5.614    4.5       4.093    met
clock-tree cells                             598      reported  490
clock-tree wire, mm                          97.4     reported  85.3
===========================================  =======  ========  =======  ======

The two missed targets stand in ``signoff/pending`` with their causes. The
same run passed every own check (scan through all ten chains, flat timing,
floorplan, IR drop split, port register skew at 0.386 ns, latency on the
routed netlists, metal density) and wrote the hand-off views, which the
consumer check read at every corner.

Not run
-------

The own checks' bad inputs (``make own-checks-cases``) were not run at this
commit. The check scripts and cases are unchanged since release 1.0.
