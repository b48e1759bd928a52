Sign-off of both levels
=======================

The last whole runs before this one left three failures at the top
(``top_signoff_3``): ``gatesim``, ``levels`` and ``record``. ``levels``
followed from the partition's own run, which had failed on a testbench that
was being edited, and ``record`` only lacked the top's row. ``gatesim`` was a
real fault.

Gate-level reset
----------------

::

   fail final/test=registers,seed=6: fails from seed3: BENCH FAIL (3 errors), after:
        ERROR cycle 28: CODE reset: register 10 reads fec938d1, expected 00000000

From that random start the reset synchronizer's flops came up low, so the
partitions' reset was low from time zero and never fell. The code store's
words and the zone table's rows have asynchronous resets behind clock gates
that only open on a write, so in simulation they kept their random state. The
gates now also open while ``rst_n`` is low (commit ``7e5c9ff``), and a clock
edge clears those words as well. The failing run passed on the top's final
netlist with the changed partition RTL before both levels were rebuilt.

Pin strip at global route
-------------------------

The rebuilt top stopped at its global route check:

::

   [INFO GRT-9038] Overflow: 222 tracks on 138 gcell edges, 3 edges short of tracks.

The congestion report put 220 of the overflow units in the pin strip at x 2,300
to 2,500 um, where the 75 register port pins fan in toward the 40 um east
channel. The die grew from 1,680 to 1,690 um, all of it above the core, so
the pin strip gained routing space and nothing else moved. The next global
route ended with 695 tracks over the reduced capacity and no edge short of
real tracks, and detailed routing left no violation.

Scan trace
----------

The project's scan check then stopped chain 9 of the top at 927 of its 1,798
flops, while its simulation saw the pattern after 1,798 cycles. Repair had put
a ``bufinv_16`` on the chain, which the trace read as a buffer, so the count
of inversions came out odd. The trace now takes ``bufinv`` cells as inverters
(commit ``4d00a9b``), and all ten chains pass.

Results
-------

Both runs were made with ``--record`` on the layouts of commit ``9cf049c``,
the partition's first, as the top's ``levels`` check needs.

::

   SIGNOFF PASS corr_quad: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
   SIGNOFF PASS sabine_corr: 30 passed; not applicable: frozen, rebuilt, faults, record

=========================  ==============  ==============
Figure                     corr_quad       sabine_corr
=========================  ==============  ==============
setup slack, ss_100C_1v60  1.189 ns        0.638 ns
hold slack, ff_n40C_1v95   0.098 ns        0.131 ns
clock skew                 0.136 ns        0.567 ns
port register skew         0.069 ns        0.259 ns
power (workload)           6.99 mW         127.7 mW
static IR drop             0.007%          0.530%
placed cells               11,627          23,919
cell area                  159,151 um2     252,171 um2
utilization                55.9%           70.7%
DRC, router markers        0, 0            0, 0
mutants caught             93.3%, 100%     96.7%, 100%
lines, branches covered    100%, 99.0%     100%, 99.4%
=========================  ==============  ==============

Before and after, at the top:

=================  ==================  ==================
Check              ``top_signoff_3``   this run
=================  ==================  ==================
gatesim            fail (CODE reset)   pass, 24 of 24
levels             fail                pass
setup, hold        0.711, 0.131 ns     0.638, 0.131 ns
IR drop            0.52%               0.53%
=================  ==================  ==================

After these runs two of the project's own checks still failed and stood in
``signoff/pending``: flat timing, whose slacks were all positive but differed
from the levels' figures beyond its margins, and flat port skew at the top's
slow corner (0.551 ns against 0.500 ns). Metal density was not checked yet.
All three are closed in the run below. SRAM timing, power and IR figures rest
on the SRAM's typical-only view and are estimates.

Whole run from an empty build folder
------------------------------------

A confirming run of the top, made beside a run of the partition, failed
(``top_signoff_5``) because the partition's run emptied its report folder
while the top's ``lvs`` and ``levels`` checks read it. Sign-off runs are made
one at a time since.

On a new build folder every stage was rebuilt at commit ``f7013fc`` and gave
the same figures (``quad_signoff_6``, ``top_signoff_6``). The own checks then
still failed flat timing and flat port skew, whose causes and fixes are in
``sabine_corr/flat_1.rst``. The testbench gained short resets in both modes,
which catch two of the three surviving mutants, and the top's latency
assertions now count edges on the asynchronous reset (``tb/README.rst``).

``make signoff`` then ran in one piece from an empty build folder at commit
``4f2724d``:

::

   PASS quad-final (39 s)
   PASS quad-views (24 s)
   PASS top-final (125 s)
   PASS signoff-quad (450 s)
   PASS signoff-top (1093 s)
   PASS own-checks (169 s)
   PASS handoff (53 s)

   SIGNOFF PASS corr_quad: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   SIGNOFF PASS sabine_corr: 31 passed; not applicable: frozen, rebuilt, faults

The layout figures equal those of commit ``9cf049c``. The mutants check now
leaves no survivor at the top (30 of 30, 20 of 20 in control logic) and one in
the partition (29 of 30, 20 of 20), and branch coverage at the top rose from
99.4% to 99.7%. All twelve own checks pass, metal density among them.
