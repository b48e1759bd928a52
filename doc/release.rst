Release 1.0
===========

Release 1.0 of Sabine-CORR is the SPAD photon correlator block
``sabine_corr`` for the flash-lidar SoC: four hardened ``corr_quad``
partitions and the top with eight 512x32 SRAMs, in sky130 with the
sky130_fd_sc_hd cells at 78.125 MHz, on a 3,200 x 1,690 um die. It is
commit ``14af7da`` of this repository.

Contents
--------

- RTL (``rtl/``), the testbench and latency bench (``tb/``), the reference
  model (``model/``) and the protocol models (``formal/``).
- Constraints of the modes ``func`` and ``shift`` at both levels
  (``constraints/``).
- Synthesis, scan, floorplan, power grid, placement, clock tree, routing and
  ECO scripts of both levels (``flow/``, ``tools/``).
- The sign-off configurations of both levels (``signoff/``), the project's
  own checks (``scripts/``, ``doc/checks.rst``) and the faults that the
  testbench must catch (``tests/faults/``).
- The specification, interface, floorplan, budget and integration notes
  (``doc/``), and the run records (``runs/``).

The hand-off views are not committed. ``make handoff`` writes them into
``build/handoff`` (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC,
the pin order and the partition budgets), as listed in the integration
notes.

Sign-off
--------

``make signoff`` ran in one piece in a fresh clone of commit ``14af7da``
with an empty build folder (``runs/release_1.rst``). Both levels were judged
with ``--release``, so nothing could stay open in ``signoff/pending``:

::

   SIGNOFF PASS corr_quad: 30 passed; not applicable: frozen, macros, rebuilt, levels
   SIGNOFF PASS sabine_corr: 33 passed; not applicable: frozen

The runs are ``quad_release_1`` and ``top_release_1`` of ``runs/runs.csv``.
The same run passed every own check of ``doc/checks.rst`` and wrote the
hand-off views, which the consumer check then read at every corner.

=================================  ==================  ==================
Figure                             corr_quad           sabine_corr
=================================  ==================  ==================
setup slack, ss_100C_1v60          1.189 ns            0.638 ns (estimate)
hold slack, ff_n40C_1v95           0.098 ns            0.131 ns
static IR drop                     0.007%              0.530% (estimate)
power (workload)                   6.99 mW             127.7 mW (estimate)
placed cells                       11,627              23,919
photons per partition per cycle    2.0000              2.0000
full drain                         2,048 cycles        2,048 cycles
faults of the review caught        7 of 7              4 of 4
=================================  ==================  ==================

The top's three worst setup paths end at an SRAM's ``din0`` pins
(``runs/worst_paths.rst``), and its power and IR drop count the SRAMs at
their typical view, so those figures are estimates. Its worst hold path runs
between two flops.

RTL
---

The RTL was frozen at commit ``6bdf60b`` with ``TAPS`` = 32. Three changes
came since, each for a failing run (``doc/plan.rst``, RTL freeze):

- ``7e5c9ff``: the partition's clock gates of the code store and zone table
  open while ``rst_n`` is low, so that a gate-level run from a random start
  clears those registers.
- ``797dbfa`` and ``aca4944``: the top's latency assertions look at every
  edge of their window and count edges on the asynchronous reset. These
  touch assertions only, and synthesis gives the same netlist.

Known limits and estimates
--------------------------

- The SRAM macro has a typical Liberty view only. Setup and hold at the SRAM
  pins, the timing of the fixed latency's edges 2 to 6, and the SRAMs' share
  of power and IR drop (6 mW a macro) are estimates.
- The GDS holds no metal fill. The kit's density deck passes without it.
  Fill is left to the chip's finishing, and the block's timing should be
  checked again on the filled layout.
- One mutant of the partition survives, ``cfg_rdata`` without a reset. Its
  value is never read before a write, so no test through the top's ports
  can show it (``tb/README.rst``). The mutants bar is met.
- The requirements' cell counts were estimates. The specification now plans
  the measured sizes: about 11,600 cells a partition and 23,900 for the
  top's own cells, about half of them repeaters on the millimetre wires
  (``runs/sabine_corr/repeaters.rst``).
- The Liberty views hold the functional mode only, and no power.

Rebuilding
----------

From a clean checkout on a machine with the tools of ``tools/README.rst``
and the sky130A PDK::

    make test        # CI: sign-off's function checks, early sign-off and the flow to placement
    make signoff     # both levels to GDS, sign-off with the release bars, own checks, hand-off

``make signoff`` takes about 35 minutes on 8 threads from an empty
build folder.
