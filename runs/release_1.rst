Release 1.0 run
===============

Release 1.0 is commit ``14af7da``. We cloned it into a new folder and ran
``make signoff`` with 8 threads on an empty build folder. It rebuilt both
levels to GDS and judged both against the release bars, which allow nothing
in ``signoff/pending`` and compare the figures with ``runs/signoff.csv``.

Since the last sign-off (``quad_signoff_8``, ``top_signoff_7``) the locked
limits gained the frozen outline of both levels, the partition's photon rate
and the top's drain bound as goals. Both configurations gained a
``[[fault]]`` for each high-severity review finding, and the top compares
the committed pin order with the one its floorplan writes. The wrap run of
the testbench now holds ``CTRL.enable`` low across the first frame's wrap.
The RTL and the layout scripts' settings did not change, and the pin script
only writes the pin order besides placing the pins.

::

   PASS quad-final (41 s)
   PASS quad-views (25 s)
   PASS top-final (131 s)
   PASS signoff-quad (562 s)
   PASS signoff-top (1120 s)
   PASS own-checks (130 s)
   PASS handoff (56 s)
   PASS check-views (5 s)
   8 passed, 0 failed

   SIGNOFF PASS corr_quad: 30 passed; not applicable: frozen, macros, rebuilt, levels
   SIGNOFF PASS sabine_corr: 33 passed; not applicable: frozen

The whole run took 34.5 minutes.

Figures
-------

Every figure of the layout equals that of ``quad_signoff_8`` and
``top_signoff_7``. The ``record`` check found all 17 recorded figures of
each level within its bounds.

==========================  ==============  ==============
Figure                      corr_quad       sabine_corr
==========================  ==============  ==============
setup slack, ss_100C_1v60   1.189 ns        0.638 ns
hold slack, ff_n40C_1v95    0.098 ns        0.131 ns
static IR drop              0.007%          0.530%
power (workload)            6.99 mW         127.7 mW
placed cells                11,627          23,919
cell area                   159,151 um2     252,171 um2
die area                    305,538 um2     5,408,000 um2
photons per cycle           2.0000          2.0000
drain cycles                2,048           2,048
lines, branches covered     100%, 99.0%     100%, 99.7%
mutants caught              96.7%, 100%     100%, 100%
faults caught               7 of 7          4 of 4
DRC, LVS, antennas          clean           clean
==========================  ==============  ==============

The top's setup and hold figures at the SRAM pins and its power and IR drop
rest on the SRAM's typical-only view and are estimates.

The faults check planted each patch of ``tests/faults/`` in a copy of the
project and ran its bench run there. Two of the lines it wrote:

::

   caught by bench:run/test=workload,seed=1: BENCH FAIL (1 errors), after: ERROR cycle 31262:
     workload took 1.9903 photons per partition per cycle, below 2.0                  (quad_marker_cycle)
   caught by bench:run/test=reset,seed=5: BENCH FAIL (20 errors), after: ERROR cycle 2:
     ev_ready 11111111 in reset                                                       (quad_ready_in_reset)

The table of faults and the runs that catch them is in ``tb/README.rst``.

The own checks and the consumer check of the hand-off views passed with the
figures of ``doc/checks.rst`` (Last figures) and ``doc/integration.rst``
(Consumer check). ``scripts/worst_paths.py`` and
``scripts/repeater_breakdown.py``, run again on this run's folders, wrote the
same tables and paths as ``runs/worst_paths.rst`` and
``runs/sabine_corr/repeaters.rst`` give for the earlier runs.

Record and limits
-----------------

- Sign-off refuses ``--record`` together with ``--release`` ("CI and
  releases compare figures with the record; write it in a run of your
  own"), so the release run compared its figures with ``runs/signoff.csv``
  and passed. ``make signoff-record`` then ran in the same clone at
  ``14af7da`` without the release bars (``quad_record_1``, ``top_record_1``,
  SIGNOFF PASS at both levels) and wrote ``runs/signoff.csv`` again, equal
  byte for byte to the committed file.
- The SRAM has no slow or fast view, and no metal fill was added. Both are
  listed in the release notes (``doc/release.rst``).
