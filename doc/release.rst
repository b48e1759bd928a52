Release notes
=============

After release 1.4
-----------------

The RTL's assertions, the bench and the interface notes change after release
1.4. The netlists, the layouts and every sign-off figure stay those of
release 1.4.

Assertions in scan
~~~~~~~~~~~~~~~~~~

- Every concurrent assertion of the partition and the top is off from the
  first shift edge until the next reset, and checks as before in ``func`` and
  in scan capture after a reset. Before, they fired on a correct block in
  shift, where every clock gate is open, and at capture edges between
  shifts, in any simulation of the RTL that raised ``scan_en``.
- Synthesis gives the same netlists as release 1.4, and the routed netlists
  of the partition, the frozen top and ECO 1's top are equivalent to the new
  RTL (``make quad-equiv-final top-equiv-final eco-equiv``, also steps of
  ``make signoff``).
- The bench's ``reset`` run ends with a scan part: a light frame, shift with
  capture edges between the shifts, a reset and a checked frame
  (``tb/README.rst``, Scan shift and capture). ECO 1's patched bench has it
  too.

Interface notes and plan
~~~~~~~~~~~~~~~~~~~~~~~~

The design is unchanged in each of these. The notes now state:

- which lanes a threshold write must come before to apply to a record (the
  two lanes of the record's quadrant);
- when ``STATUS`` moves its drain zone and counts a frame;
- that a ``CTRL.enable`` clear during the arming after reset holds the
  arming;
- that ``ZONE_DATA`` and ``CODE`` accesses and ``LANE_ERR`` writes wait for
  the arming of zones as well as for a release;
- that armed zones fall to zero after an enable clear only while the readout
  is taken;
- that a zone closes at most 272 cycles after the last of its lanes' last
  words, with ``ro_ready`` high and ``CTRL.enable`` set;
- the first register edges after a reset in scan capture;
- and, in the plan, that a partition's lanes can be four zones apart at the
  ports, two at the issue stage.

Sign-off
~~~~~~~~

``make signoff`` in a fresh clone of ``63443ee`` on an empty build folder
gave ``SIGNOFF PASS`` with ``--release`` for the partition
(``quad_release_7``), the frozen top (``top_release_7``) and ECO 1's top
(``eco1_release_2``), with release 1.4's layouts rebuilt byte for byte and
every layout, timing and power figure unchanged (``runs/scan_assertions.rst``).

Release 1.4
-----------

Release 1.4 is release 1.3 with ECO 1 (``doc/eco_1.rst``). ECO 1 gives
zones in track and locked a peak threshold of their own, so that a zone that
follows a weak return stays locked through frames whose peak falls a little
short of ``THRESHOLD``. It is made on release 1.3's routed top, which stays
frozen: ``rtl/``, ``tb/`` and ``model/`` are those of release 1.3, and
``make top-final`` still builds its database. Release 1.3 stays commit
``988b5f6``. The partition is not changed.

Software-visible change
~~~~~~~~~~~~~~~~~~~~~~~

- New register ``HOLD_THRESHOLD`` at 0x06, read and write, reset 32, bits
  15 to 0: the peak threshold for zones in lock 2 and 3. In release 1.3 this
  address read 0 and ignored writes.
- A record of a zone in lock 0 or 1 is detected against ``THRESHOLD``, and
  one of a zone in lock 2 or 3 against ``HOLD_THRESHOLD``, by the lock that
  the zone's release reads (interface notes, Register map and Where requests
  meet).
- With both registers at one value, the reset value included, the function
  is that of release 1.3. Software written for release 1.3 that sets
  ``THRESHOLD`` must write ``HOLD_THRESHOLD`` with the same value to keep
  release 1.3's lock rule.
- The interface notes now say that clearing ``CTRL.enable`` leaves every
  zone one release to come, so entries and thresholds that must stand are
  written after a reset and before ``CTRL.enable`` is first set (review row
  44). This holds for release 1.3 too.

Changes
~~~~~~~

- ``eco/``: patches to the top's RTL (register block, tracker and their
  wiring), the reference model, the vector case's set-up and the testbench,
  applied by ``make`` to a copy in ``build/sabine_corr_eco1/src``.
- ``flow/sabine_corr/eco_patch.py`` and ``eco_1.tcl``: the ECO stage on the
  frozen top's final database. 36 registers and the logic of 57 changed
  register inputs come from the patched synthesis, 278 frozen cells that
  nothing reads any more are removed, and one clock leaf driver is added
  where the settings gate's leaf would pass the clock slew limit. Every start
  cell stays in place and at its size.
- ``signoff/sabine_corr_eco1.toml``: the ECO's sign-off with the top's
  locked limits, its ``[frozen]`` table and its targets. ``make signoff``
  signs off the partition, the frozen top and the ECO's top, runs the own
  checks on both tops, and writes the hand-off views from the ECO's top.
- The testbench patch adds the hold runs, the register and reset cases
  of 0x06 and the written-entry case of review row 44, and keeps the bench at
  twelve runs by running ``enable``, ``short`` and ``hold`` in parts with a
  reset between them. The frozen testbench still passes on the frozen top.

Sign-off
~~~~~~~~

Release 1.4 is commit ``493080b``. Its release run, ``make signoff`` in a
fresh clone on an empty build folder, gave ``SIGNOFF PASS`` with
``--release`` for the partition (``quad_release_6``), the frozen top
(``top_release_6``) and the ECO's top (``eco1_release_1``), with the own
checks on both tops (``runs/release_1_4.rst``). The figures come from the
record run at ``4bc5a75`` (``eco1_record_1``): 730 cells added, 278 removed,
none resized or moved, 3,585 nets rerouted; setup 0.446 ns and hold
0.118 ns, as on ``top_record_13``; the top's own workload power 12.61 mW
(release 1.3: 12.56 mW); clock slew 0.147 ns at the new flops against
0.150 ns. The partition and the frozen top rebuilt with release 1.3's
figures.

Release 1.3
-----------

Release 1.3 of Sabine-CORR puts 34 clock gates on the top's enable registers
for the top's power target (plan, Clock gates of the top; review rows 39 to
43), gives the clock tree's upper levels a spacing rule that fits the met5
strap gaps (review row 26), and keeps the partition channels free of cells
so that the gated top routes. The partition, the testbench, the limits, the
outline, the pin order, the port budgets and the power grid are those of
release 1.2, which stays commit ``5378cbf``; after release 1.3 a release
run of ``5378cbf`` in a fresh clone again gave SIGNOFF PASS at both levels
with release 1.2's figures (``runs/release_1_2.rst``, Rebuilt after release
1.3). Release 1.3 is commit ``988b5f6``.

Changes
~~~~~~~

- RTL of the top: each group of registers with a load enable sits behind a
  ``clock_gate`` instance in the unit that owns it (the link entries, the
  zone closes, the bank arbiters, the tracker, the skid's spare register,
  the ``cfg_`` write data and the register settings), with the enable taken
  out of the data path. The FIFO entries and the drain walk stay on the free
  clock. The tracker's result queue is a packed array.
- Clock tree: the trunk's nets carry ``CLK_TRUNK``, each gate's ``CLK`` pin
  has a ``clkbuf_2`` of its own, stray gated registers move to their group's
  row after global placement, gap buffers are kept off the trunk, and the
  partitions' clock pins aim at 0.85, 0.75, 0.70 and 0.65 ns of added delay
  (each 0.15 ns more than on ``top_record_12``), which takes all but 14 of
  the 256 hold buffers off the flush data into the gated link entries.
- Repair: hold after the tree keeps a margin of 0.05 ns
  (``TREE_HOLD_SLACK_MARGIN``), global route 0.1 ns and the ECO 0.03 ns.
- Placement: the partition channels are blocked for every cell, their rows
  and taps removed, the register port's channel mouth kept clear, and link
  entry cells that global placement puts above the partitions are moved into
  the link strip. A stage after the ECO puts taps at the channel ends.
- ECO: up to four rounds, the partition pins' gate area read on met2 and
  met3 as sign-off reads it, a last antenna pass, and the database kept when
  it stops.
- ``make top-tree-latency`` reads a trial's tree before routing.

Sign-off
~~~~~~~~

``make signoff`` with ``--record`` at commit ``46e50af`` rebuilt both levels
and gave:

::

   SIGNOFF PASS corr_quad: 29 passed; not applicable: frozen, macros, rebuilt, levels, record
   SIGNOFF PASS sabine_corr: 32 passed; not applicable: frozen, record

Every own check, its bad-input case, the hand-off views and their consumer
check passed on the same layouts (``quad_record_13``, ``top_record_13``).
The release is commit ``988b5f6``. Its release run, ``make signoff`` with
``--release`` in a fresh clone with an empty build folder, rebuilt the same
layouts and gave ``SIGNOFF PASS corr_quad`` (30 checks) and ``SIGNOFF PASS
sabine_corr`` (33 checks) with the lock equal and every recorded figure
within its bounds; the own checks, their bad inputs, the hand-off views and
the consumer check passed in the same clone (``runs/release_1_3.rst``).

==============================================  ============  ============
Figure of the top                               Release 1.2   Release 1.3
==============================================  ============  ============
setup slack, ss_100C_1v60                       0.519 ns      0.446 ns
hold slack, ff_n40C_1v95                        0.129 ns      0.118 ns
farthest port register from the mean            0.150 ns      0.322 ns
mean clock latency of the flops, ss_100C_1v60   4.424 ns      4.697 ns
top's own workload power                        16.18 mW      12.56 mW
clock tree with the gates, registers            6.87, 7.78    6.37, 4.56
block workload power (estimate)                 126.2 mW      122.6 mW
inserted repeaters outside the clock tree       11,953        12,089
hold buffers among them                         331           456
placed cells                                    24,885        24,585
cell area                                       253,210 um2   256,245 um2
global route, tracks over the reduced capacity  536           89
routed wire off the tracks                      2.44%         2.09%
partition setup, hold slack                     0.418, 0.098  0.418, 0.098
==============================================  ============  ============

For the SoC
~~~~~~~~~~~

- Ports, pin order, outline, supply pins and the partition are unchanged.
  The block's clock insertion moved with the new tree (3.88 to 4.68 ns at
  ss_100C_1v60 in the functional views), so an SoC timed on release 1.2's
  views must be timed again on the new ones (``make handoff``;
  ``doc/integration.rst``, Figures of the release 1.3 views).
- ``scan_en`` now also drives the test enable of the top's 34 new gates, so
  scan shift clocks every register as before.

Known limits
~~~~~~~~~~~~

- The mean clock latency of the top's flops (4.697 ns; 4.681 ns on
  ``top_record_12``) misses the 4.5 ns bar, and the inserted repeaters
  (12,089) stay above release 1.2's 11,953; both stand in
  ``signoff/pending`` with the trials made on each
  (``runs/sabine_corr/release_1_3_trials.rst``), beside the release 1.1
  target of 7,000 repeaters.
- The lanes into the partitions keep 0.014 ns over their minimum budget at
  ss_100C_1v60 in the flat check (``ev_data[44]`` of ``u_quad2``), since
  the partitions are clocked later; no bound in the top's flow holds them
  (review row 34).
- One partition mutant on a gate enable survived the top's mutant run of
  ``top_record_7`` (``tb/README.rst``, Mutants); the run of
  ``top_record_13`` killed every mutant it drew. The testbench is locked for
  this release.
- The limits and estimates of release 1.2 below still hold.
- After the release, a tree by location on ``scan_en`` took the top's
  inserted repeaters to 11,701 (``top_record_14``, SIGNOFF PASS at both
  levels), but the own flat check failed on the lanes' minimum budgets of
  ``u_quad1`` and ``u_quad2``, so that layout is not a release and its
  commits were reverted (``runs/sabine_corr/release_1_3_trials.rst``, The
  scan enable tree; ``doc/design_review.rst``, Row 34 after release 1.3).

Release 1.2
-----------

Release 1.2 of Sabine-CORR is commit ``5378cbf``. It makes the partition
budgets hold path by path, clocks the partitions' lane registers with the
block's other port registers, closes the top's global route on the track grid,
guards the ECO's rounds and adds shift-mode timing views. The RTL, the
testbench, the top's constraints, the outline, the pin order and the power
grid are those of release 1.1, which stays commit ``74753ee``. Its scripts
and records are unchanged, so it builds as before, though it was not rebuilt
with this release.

Changes
~~~~~~~

- The partition budgets were split again from the routed top's needs: the
  flush outputs, the write data, the lanes and ``ev_ready``, and the scan
  pins, with minimum budgets below 0 ns where the routed top came near 0
  (``doc/budgets.rst``). The partition was laid out and signed off again on
  them, and its views were rebuilt.
- The top holds every partition input that its registers drive to the
  budget, less 0.5 ns, in repair and in the ECO.
- Each partition's ``clk`` pin gets a delay cell of its own once the tree is
  built (0.35 to 0.51 ns at ss_100C_1v60).
- Long nets are chosen after global placement and held to met2 to met5, and
  the link strip's own buses are left free. The global router keeps to the
  track grid with less capacity kept back on met2 and met4, and the route
  stage and the ECO fail when a route leaves it or ends short of real
  tracks.
- The shared ``cfg_`` registers are fenced beside the middle gap and the
  register port's registers under the east channel. Placement density is
  0.42 instead of 0.50.
- The ECO keeps each round's reports, stops when a round leaves more misses
  than the one before, sizes a tree cell at most once and reports its sinks'
  latency.
- ``make handoff`` also writes shift-mode Liberty views at every corner, and
  the consumer check times them.
- The own checks compare every partition pin's maximum and minimum budget
  with flat timing, trace the port registers into the partitions (also at the
  typical corner), and read the share of routed wire off the tracks.

Sign-off
~~~~~~~~

``make signoff`` with ``--record`` at commit ``6d9f23c`` rebuilt both levels
and gave:

::

   SIGNOFF PASS corr_quad: 29 passed; not applicable: frozen, macros, rebuilt, levels, record
   SIGNOFF PASS sabine_corr: 32 passed; not applicable: frozen, record

Every own check, the hand-off views and their consumer check passed on the
same layouts. ``make signoff`` then ran in one piece in a fresh clone of
commit ``5378cbf`` with an empty build folder, rebuilt the same layouts and
passed with ``--release`` at both levels (``quad_release_3``,
``top_release_3``, ``runs/release_1_2.rst``):

::

   SIGNOFF PASS corr_quad: 30 passed; not applicable: frozen, macros, rebuilt, levels
   SIGNOFF PASS sabine_corr: 33 passed; not applicable: frozen

==============================================  ============  ============
Figure of the top                               Release 1.1   Release 1.2
==============================================  ============  ============
setup slack, ss_100C_1v60                       0.615 ns      0.519 ns
hold slack, ff_n40C_1v95                        0.132 ns      0.129 ns
port groups over budget (flat, path by path)    20 of 36      none
farthest port register from the mean            0.62 ns       0.150 ns
routed wire off the tracks                      50.1%         2.44%
mean clock latency of the flops, ss_100C_1v60   4.093 ns      4.424 ns
top's own workload power                        15.95 mW      16.18 mW
block workload power (estimate)                 126.6 mW      126.2 mW
inserted repeaters outside the clock tree       11,770        11,953
placed cells                                    24,646        24,885
cell area                                       255,163 um2   253,210 um2
partition setup, hold slack                     1.189, 0.098  0.418, 0.098
partition placed cells                          11,627        11,836
==============================================  ============  ============

For the SoC
~~~~~~~~~~~

- The partition's budgets changed, and with them its views. The block's
  clock insertion at ss_100C_1v60 is now 3.71 to 4.13 ns, later and much
  narrower than release 1.1's 2.93 to 4.06 ns, so an SoC timed on earlier
  views must be timed again (the integration notes, Timing views).
- Shift-mode Liberty views (``sabine_corr_shift_<corner>.lib``) come with the
  functional ones. They time ``scan_in`` and ``scan_out`` and the reset
  through the bypass at the 40 ns shift clock.
- Ports, pin order, outline and supply pins are unchanged.

Known limits
~~~~~~~~~~~~

- The top's own power (16.18 mW) and its repeaters (11,953) rose above
  release 1.1's figures, and the release 1.1 targets of 15.0 mW and 7,000
  repeaters stay missed. All stand in ``signoff/pending``. The route on the
  track grid needs density 0.42, and the later partition clocks bring lane
  and hold buffers.
- Partition outputs and the lanes have no budget bound in the top's flow,
  so only the flat check after sign-off holds them to their budgets.
- The limits and estimates of releases 1.1 and 1.0 below still hold.

Release 1.1
-----------

Release 1.1 of Sabine-CORR is commit ``74753ee``. It changes the top's layout
only, to recover its area and power. The RTL, the testbench, the constraints,
the partition, the outline, the pins and the power grid are those of release
1.0, which stays commit ``14af7da`` and still builds as before.

Changes
~~~~~~~

- The clock tree's upper levels are priced and routed on met4 and met5, and
  the upper half of the levels carries the tree builder's spacing rule. The
  partitions' ``clk`` pins are reached after 6 stages instead of 12, and the
  top's flops after 11 to 15 instead of 18 to 21.
- Nets that span more than 400 um after the first placement are held to met3
  to met5 for the estimates, repair and routing.
- Placement puts a price on power, which lines the registers up along their
  clock, at a target density of 0.50 instead of 0.42.
- The router takes a copy of the technology LEF with the kit's smallest
  enclosed areas on met3 to met5.
- The ECO sizes up tree cells whose nets pass 85% of the slew limit, repeats
  its repair while misses remain, and fails if any remain after three
  rounds.
- Scan stitching never ends a chain on a synchronizer's first stage.

Sign-off
~~~~~~~~

``make signoff`` ran in one piece in a fresh clone of commit ``74753ee``
with an empty build folder (``runs/release_1_1.rst``):

::

   SIGNOFF PASS corr_quad: 30 passed; not applicable: frozen, macros, rebuilt, levels
   SIGNOFF PASS sabine_corr: 33 passed; not applicable: frozen

==============================================  ============  ============
Figure of the top                               Release 1.0   Release 1.1
==============================================  ============  ============
setup slack, ss_100C_1v60                       0.638 ns      0.615 ns
hold slack, ff_n40C_1v95                        0.131 ns      0.132 ns
mean clock latency of the flops, ss_100C_1v60   5.614 ns      4.093 ns
top's own workload power                        17.12 mW      15.95 mW
block workload power (estimate)                 127.7 mW      126.6 mW
inserted repeaters outside the clock tree       11,331        11,770
clock-tree cells                                598           490
placed cells                                    23,919        24,646
cell area                                       252,171 um2   255,163 um2
static IR drop (estimate)                       0.530%        0.531%
==============================================  ============  ============

For the SoC
~~~~~~~~~~~

- The clock insertion of the block's views at ss_100C_1v60 is now 2.93 to
  4.06 ns, 1.2 to 1.5 ns earlier than in release 1.0 and wider, so an SoC
  timed against the views of release 1.0 must be timed again (the
  integration notes, Timing views).
- Ports, pin order, outline and supply pins are unchanged.

Known limits
~~~~~~~~~~~~

- The targets of 7,000 repeaters and 15.0 mW for the top's own power were
  missed and stand in ``signoff/pending`` with their causes
  (``runs/sabine_corr/recovery_1_1.rst``).
- The partitions' lane registers are clocked up to 0.65 ns before the mean
  of the top's port registers, as in release 1.0, and no check covers that.
- The limits and estimates of release 1.0 below still hold.

Release 1.0
-----------

Release 1.0 of Sabine-CORR is the SPAD photon correlator block
``sabine_corr`` for the flash-lidar SoC: four hardened ``corr_quad``
partitions and the top with eight 512x32 SRAMs, in sky130 with the
sky130_fd_sc_hd cells at 78.125 MHz, on a 3,200 x 1,690 um die. It is
commit ``14af7da`` of this repository.

Contents
~~~~~~~~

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
~~~~~~~~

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
~~~

The RTL was frozen at commit ``6bdf60b`` with ``TAPS`` = 32. Three changes
came since, each for a failing run (``doc/plan.rst``, RTL freeze):

- ``7e5c9ff``: the partition's clock gates of the code store and zone table
  open while ``rst_n`` is low, so that a gate-level run from a random start
  clears those registers.
- ``797dbfa`` and ``aca4944``: the top's latency assertions look at every
  edge of their window and count edges on the asynchronous reset. These
  touch assertions only, and synthesis gives the same netlist.

Known limits and estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~

From a clean checkout on a machine with the tools of ``tools/README.rst``
and the sky130A PDK::

    make test        # CI: sign-off's function checks, early sign-off and the flow to placement
    make signoff     # both levels to GDS, sign-off with the release bars, own checks, hand-off

``make signoff`` takes about 35 minutes on 8 threads from an empty
build folder.
