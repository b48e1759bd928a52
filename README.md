# Sabine-CORR

Sabine-CORR is the SPAD photon correlator of an automotive flash-lidar SoC.
It correlates the TDC array's photon timestamps against the laser's 511-chip
on-off-keyed m-sequence. Each of its 256 zones keeps 32 delay taps, spaced a
quarter chip apart around the zone's window center. For every photon each tap
counts up if the code chip at its delay is on and down if it is off, so
ambient light cancels and the true return builds a peak. Four hardened
partitions (`corr_quad`, one per quadrant of 64 zones) count two photons a
cycle each, and the top (`sabine_corr`) adds their partial sums into eight
512x32 SRAM banks, reads each zone out once a frame on a 64-bit stream and
moves its center toward the peak. The block runs at 78.125 MHz in sky130
(sky130_fd_sc_hd) on a 3,200 x 1,690 um die.

![Routed layout of sabine_corr](doc/images/sabine_corr.png)

The routed top of release 1.1 (`top_release_2`), drawn by `make top-final-image`.

## Status

**Release 1.1, signed off with the release bars.** The release is commit
`74753ee`. `make signoff`, run in one piece from a fresh clone with an empty
build folder at that commit, rebuilt both levels to GDS and gave
`SIGNOFF PASS corr_quad` (30 checks) and `SIGNOFF PASS sabine_corr` (33
checks), both with `--release`, in the runs `quad_release_2` and
`top_release_2` of `runs/runs.csv` (record in `runs/release_1_1.rst`). Every
fault of `tests/faults/` was caught by its bench run, and the project's own
checks (`doc/checks.rst`) and the consumer check of the hand-off views all
pass on the same layouts. Release notes are in `doc/release.rst`. Release 1.0
is commit `14af7da` (`runs/release_1.rst`).

Release 1.1 changes the top's layout only, to recover its area and power
(`runs/sabine_corr/recovery_1_1.rst`): the clock trunk is routed on met4 and
met5, long nets are held to met3 to met5, registers are lined up for the
clock at a density of 0.50, the router knows the kit's hole rules, and the
ECO also sizes tree cells. The figures that moved, both read by
`make top-analysis` on the sign-off folders:

| Figure | 1.0 (`top_release_1`) | 1.1 (`top_release_2`) | Target of 1.1 |
|---|---|---|---|
| Inserted repeaters outside the clock tree | 11,331 | 11,770 | 7,000 or fewer, missed |
| Top's own workload power | 17.12 mW | 15.95 mW | 15.0 mW or less, missed |
| Block workload power | 127.75 mW | 126.58 mW | not above 127.7 mW, met |
| Mean clock latency of the top's flops, ss_100C_1v60 | 5.614 ns | 4.093 ns | 4.5 ns or less, met |
| Clock-tree cells, wire | 598, 97.4 mm | 490, 85.3 mm | |
| Placed cells, cell area of the top | 23,919, 252,171 um2 | 24,646, 255,163 um2 | reported |
| Setup, hold slack of the top | 0.638, 0.131 ns | 0.615, 0.132 ns | 0 or more |

What stays open or rests on estimates:

- Two targets of release 1.1 are missed and stand in `signoff/pending` with
  their best figures. Repair buffers the die-wide broadcasts for delay, which
  no layout setting tried cut below about 9,400 repeaters without giving up
  area and power. The registers draw 7.8 mW and their tree 6.6 mW, which only
  clock gates on the enable registers would cut.
- The lane registers inside the two west partitions are clocked 0.61 to
  0.65 ns before the mean of the top's port registers, against sign-off's
  0.5 ns, as in release 1.0. Sign-off sees the partitions as views and the
  own port skew check does not trace into them, so no check covers this
  (`doc/design_review.rst`, row 23). Flat timing of the lanes passes.
- The top's global route closes only off the track grid (639 tracks over the
  reduced capacity, none short of real tracks), and the upper half of the
  clock trunk, under the tree builder's spacing rule, avoids met5. Sign-off's
  routing and drc checks pass.
- The SRAM macro has a typical-only timing view. Setup and hold at the SRAM
  pins, the timing of the fixed latency's SRAM edges, and the SRAMs' share
  of power and IR drop are estimates, marked so in the table below.
- No metal fill is added. The kit's density deck passes without it, and fill
  is left to the chip's finishing.
- One mutant survives in the partition (`cfg_rdata` without reset), which no
  test through the top's ports can show (`tb/README.rst`). The mutants bar
  is met.

The RTL is frozen (`doc/plan.rst`, RTL freeze) with a 684.94 x 446.08 um
partition and a 3,200 x 1,690 um die, which the locked goals hold. CI
(`make test`) passes in about seven minutes on a clean checkout of the
release 1.1 documents (commit `423a2ef`).

## Targets and results

Figures from the release run, `make signoff` at commit `74753ee` on an empty
build folder (`quad_release_2`, `top_release_2`). Figures marked (estimate)
rest on the SRAM's typical-only view.

| Target | Specification | Result | Run |
|---|---|---|---|
| Clock | 12.8 ns (78.125 MHz); shift 40 ns | met in both modes at both levels | sign-off `slack` |
| Setup, ss_100C_1v60, 5% OCV, 380 ps uncertainty | 0 ns or more | top 0.615 ns, partition 1.189 ns | `top_release_2`, `quad_release_2` |
| Hold, ss and ff, 50 ps uncertainty | 0 ns or more | top 0.132 ns, partition 0.098 ns (ff_n40C_1v95) | same |
| Port budgets | lanes 5.1 ns, register 5.8 ns, readout 6.4 ns | in the SDC and met | sign-off `sdc`, `slack` |
| Partition starting utilization | 50% | 49.96% | own check `floorplan` |
| Channels between partitions | 40 um or less | 39.10 um | own check `floorplan` |
| Static IR drop, 6 mW per SRAM | 3% per rail (top 2.0%, partition 1.0%) | top 0.531% (estimate), partition 0.007%, 0.537% together | own check `ir` |
| Throughput | 2 photons per partition per cycle | 2.0000 | bench `workload` |
| Full drain | 2,048 cycles | 2,048 | bench `backpressure` |
| Drain latency | 6 cycles or less, every bank alike | 6 at every bank, RTL and final netlists (timing at the SRAM edges an estimate) | latency bench, own check |
| Flush latency | 6 cycles or less, every bank alike | 5 at every bank, RTL and final netlists | latency bench, own check |
| Cells as placed, block | about 73,000 | 71,154 | sign-off `placement` |
| Cells as placed, partition | about 11,600 (corrected from 15,000, `doc/plan.rst`) | 11,627 | sign-off `placement` |
| Cells as placed, top's own | about 24,600 (corrected from 13,000, `doc/plan.rst`) | 24,646, of which 12,143 synthesized | sign-off `placement`, `size` |
| Flat timing across levels | consistent with the budgets | setup 0.637 ns, hold 0.080 ns flat (0.615 and 0.098 ns by levels) | own check `flat` |
| Port register skew | within 3% or 500 ps of the mean | 0.386 ns (top), 0.068 ns (partition); the partitions' lane registers are not counted (see Status) | sign-off `clocks`, own check |
| DRC, LVS, antennas | clean | clean at both levels | sign-off `drc`, `lvs`, `antenna` |
| Outline | partition 684.94 x 446.08 um, die 3,200 x 1,690 um (locked goals) | 305,538 and 5,408,000 um2 | sign-off `goals` |
| Review findings | a fault for each high-severity finding | 11 of 11 caught by their bench runs | sign-off `faults` |
| Hand-off views | load, link and time at every corner | all 374 ports, worst setup 0.387 ns, worst hold 0.038 ns | own check `views` |
| Metal density | kit's density deck | passes, at most 30.4% (partition met1) | own check `density` |
| Coverage | 90% of lines and branches | 100% and 99.7% (top), 100% and 99.0% (partition) | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 100% and 100% (top), 96.7% and 100% (partition) | sign-off `mutants` |
| Scan | full scan, 10 chains | 16,004 flops on 10 chains, shifted through | own check `scan` |
| Power (workload) | figure | 126.6 mW (estimate), of which 110.6 mW in partitions and SRAMs and 15.95 mW in the top's own cells | sign-off `power` |

## Building and testing

The tools that the project needs are the `signoff` command, which is the
project's sign-off, and the synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, with OpenROAD, OpenROAD-flow-scripts,
Verilator, KLayout, Magic, Netgen and the sky130A PDK as installed on the
build machine (`$PDK_ROOT`, `$FLOW_HOME`). `build/` holds every result and is
never committed.

| Command | What it does |
|---|---|
| `make test` | CI: the model's tests; sign-off's lock, design, bench, coverage and mutants at both levels; the latency bench and the four-state check; the partition's flow to global placement, its equivalence with the RTL and its early sign-off; the floorplan and scan check with its bad input; the top's early sign-off on its synthesized netlist |
| `make signoff` | both levels rebuilt to GDS, then the whole sign-off of the partition and of the top with the release bars, the project's own checks (`doc/checks.rst`), the hand-off views and their consumer check |
| `make signoff-record` | sign-off of both levels without the release bars, renewing `runs/signoff.csv` |
| `make own-checks-cases` | every own check on its bad input, after `make signoff` |
| `make top-analysis` | the top's repeaters by the nets they drive, its power split and its clock latency by pin group, read from the sign-off run's folders (`runs/sabine_corr/baseline_1_1.rst`) |
| `make handoff` | GDS, LEF, Liberty of both modes at three corners, netlists, SPEF, SDC, pin order and partition budgets in `build/handoff` (`doc/integration.rst`) |
| `make model` | the protocol models in Murphi (`doc/protocol_model.rst`); needs Debian's `rumur`, outside CI |
| `make bench`, `make latency`, `make xcheck` | the testbench runs, the latency bench and the four-state check in the simulator |

## Documents

| Document | Content |
|---|---|
| `doc/plan.rst` | the specification: function, units, fixed latency, frame sequence, floorplan and clocking, sizes and margins, RTL freeze |
| `doc/interface.rst` | ports, protocols, registers, and the outcome where requests meet |
| `doc/floorplan.rst` | the top's floorplan, pins, power grid, clock tree and routing as built |
| `doc/budgets.rst` | the partition's outline, grid, chains and port budgets |
| `doc/integration.rst` | notes for chip integration and the hand-off views |
| `doc/pin_order.txt` | the north-edge pin order, written by the top's pin script |
| `doc/release.rst` | release notes of releases 1.1 and 1.0 |
| `doc/design_review.rst` | the review findings, their fixes, and the tests and faults (`tests/faults/`) that cover them |
| `doc/protocol_model.rst` | the Murphi models of the zone lifecycle and of one bank |
| `doc/checks.rst` | the project's own checks beside sign-off |
| `tb/README.rst` | the testbench and its runs |
| `runs/` | the table of runs (`runs/runs.csv`) and a record of each run that decided something |
| `tools/README.rst` | the tools, their versions and which one runs each step |
