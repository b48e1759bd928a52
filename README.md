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

The routed top of release 1.2 (`top_record_6`), drawn by `make top-final-image`.

## Status

**Release 1.3 is open: not signed off.** It adds 34 clock gates on the top's
enable registers for the top's power target (plan, Clock gates of the top;
review rows 39 to 43). The record run `top_record_7` at commit `4698919`
gave `SIGNOFF PASS corr_quad` (every figure equal to `quad_record_6`; the
partition is unchanged) and `SIGNOFF FAIL sabine_corr` with 31 checks passed
and only `rtl` failed, because sign-off's RTL reader inferred a memory from
the tracker's result queue. On that layout the block's workload power was
121.87 mW (bar 125.0 mW), setup 0.407 ns and hold 0.124 ns. The queue is
packed since `74284c0`, and the bench runs pass on it, but the top's global
route on the new netlist stops at the mouth between `u_bank2` and `u_quad2`
(`runs/sabine_corr/release_1_3_trials.rst`, trials `top_t13p` and
`top_t13q`). Open for release 1.3: that route, then the record and release
runs, the top's own power and the clock gates' power split, the latency,
port skew and gate slew figures, the own checks, and the documents'
1.3 figures. One partition mutant on a gate enable survived the top's
mutant run (`tb/README.rst`, Mutants). Until then the figures below and the
layout picture are those of release 1.2.

Release 1.2:

**Release 1.2, signed off with the release bars.** The release is commit
`5378cbf`. `make signoff`, run in one piece from a fresh clone with an empty
build folder at that commit, rebuilt both levels to GDS and gave
`SIGNOFF PASS corr_quad` (30 checks) and `SIGNOFF PASS sabine_corr` (33
checks), both with `--release`, in the runs `quad_release_3` and
`top_release_3` of `runs/runs.csv` (record in `runs/release_1_2.rst`). Every
fault of `tests/faults/` was caught by its bench run, and the project's own
checks (`doc/checks.rst`) with their bad inputs, and the consumer check of
the hand-off views in both modes, all pass on the same layouts, which equal
those of the record runs `quad_record_6` and `top_record_6` at `6d9f23c`.
Release notes are in `doc/release.rst`. Release 1.1 is commit `74753ee` and
release 1.0 commit `14af7da`.

Release 1.2 makes the partition budgets hold path by path, clocks the
partitions' lane registers with the block's other port registers, closes the
top's global route on the track grid, guards the ECO's rounds and adds
shift-mode timing views (`runs/sabine_corr/release_1_2_trials.rst`):

- The own flat check compares every partition pin's maximum and minimum
  budget with flat timing. The budgets that no layout could meet were split
  again from the routed needs (`doc/budgets.rst`), the partition was laid out
  and signed off again on them, and the top's repair holds each partition
  input that a top register drives to its budget.
- The shared `cfg_` registers are fenced beside the middle gap and the
  register port's registers under the east channel.
- Each partition's `clk` pin gets a delay cell after the tree is built, and
  the own port-skew check now traces the lanes into the partitions.
- Long nets are chosen after global placement and held to met2 to met5, the
  link strip's own buses are free, the global router keeps to the track grid
  at density 0.42, and the route stage and the ECO fail off the grid.

The figures that this release moved, 1.1 (`top_release_2`) against 1.2
(`top_record_6`):

| Figure | 1.1 | 1.2 | Bar |
|---|---|---|---|
| Port groups over their budget, path by path (flat check) | 20 of 36 | none; smallest margin 0.92 ns, 0.11 ns above a minimum | 0 |
| Farthest port register from the mean, ss_100C_1v60, partitions traced | 0.62 ns | 0.150 ns | 0.5 ns |
| Global route on the track grid | 2,073 gcell edges short, routed off the grid | none short, 536 tracks over the reduced capacity | none short |
| Routed wire off the tracks | 50.1% | 2.44% | 10% |
| Setup, hold slack of the top | 0.615, 0.132 ns | 0.519, 0.129 ns | 0 or more |
| Setup, hold slack of the partition | 1.189, 0.098 ns | 0.418, 0.098 ns | 0 or more |
| Mean clock latency of the top's flops | 4.093 ns | 4.424 ns | 4.5 ns or less, met |
| Block workload power | 126.58 mW | 126.18 mW | not above 127.7 mW, met |
| Top's own workload power | 15.95 mW | 16.18 mW | not above 15.95 mW, missed |
| Inserted repeaters outside the clock tree | 11,770 | 11,953 | not above 11,770, missed |
| Placed cells, cell area of the top | 24,646, 255,163 um2 | 24,885, 253,210 um2 | reported |
| Placed cells of the partition | 11,627 | 11,836 | reported |

What stays open or rests on estimates:

- The top's own power and its repeaters rose against release 1.1, and both
  stand in `signoff/pending` with their figures, beside the release 1.1
  targets of 15.0 mW and 7,000 repeaters, which stay missed. The route on the
  track grid needs density 0.42 instead of 0.50, which spreads the registers
  and their tree, and the later partition clocks bring 540 lane and hold
  buffers. No layout setting tried kept the route on the grid at 0.50.
- Outputs of the partitions and the lanes have no budget bound in the top's
  flow; only the flat check after sign-off compares them
  (`doc/design_review.rst`, row 34).
- The upper half of the clock trunk, under the tree builder's spacing rule,
  still avoids met5 (row 26).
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
(`make test`) passed in about nine minutes on a clean checkout of the
release commit `5378cbf`, with an empty HOME.

## Targets and results

Figures from the record run, `make signoff --record` at commit `6d9f23c`
(`quad_record_6`, `top_record_6`), which the release run at `5378cbf`
(`quad_release_3`, `top_release_3`) repeated exactly. Figures marked (estimate) rest on the SRAM's typical-only view.

| Target | Specification | Result | Run |
|---|---|---|---|
| Clock | 12.8 ns (78.125 MHz); shift 40 ns | met in both modes at both levels | sign-off `slack` |
| Setup, ss_100C_1v60, 5% OCV, 380 ps uncertainty | 0 ns or more | top 0.519 ns, partition 0.418 ns | `top_record_6`, `quad_record_6` |
| Hold, ss and ff, 50 ps uncertainty | 0 ns or more | top 0.129 ns, partition 0.098 ns (ff_n40C_1v95) | same |
| Port budgets of the top | lanes 5.1 ns, register 5.8 ns, readout 6.4 ns | in the SDC and met | sign-off `sdc`, `slack` |
| Partition budgets against flat timing, path by path | every budgeted pin, maximum and minimum, both modes | met at every pin; smallest margin 0.92 ns (maximum, `cfg_addr` of `u_quad0`) and 0.11 ns (minimum, `scan_in` at ff_n40C_1v95) | own check `flat` |
| Partition starting utilization | 50% | 50.06% | own check `floorplan` |
| Channels between partitions | 40 um or less | 39.10 um | own check `floorplan` |
| Static IR drop, 6 mW per SRAM | 3% per rail (top 2.0%, partition 1.0%) | top 0.530% (estimate), partition 0.005%, 0.535% together | own check `ir` |
| Throughput | 2 photons per partition per cycle | 2.0000 | bench `workload` |
| Full drain | 2,048 cycles | 2,048 | bench `backpressure` |
| Drain latency | 6 cycles or less, every bank alike | 6 at every bank, RTL and final netlists (timing at the SRAM edges an estimate) | latency bench, own check |
| Flush latency | 6 cycles or less, every bank alike | 5 at every bank, RTL and final netlists | latency bench, own check |
| Cells as placed, block | about 73,000 | 72,229 | sign-off `placement` |
| Cells as placed, partition | about 11,600 (corrected from 15,000, `doc/plan.rst`) | 11,836 | sign-off `placement` |
| Cells as placed, top's own | about 24,600 (corrected from 13,000, `doc/plan.rst`) | 24,885, of which 12,529 synthesized | sign-off `placement`, `size` |
| Port register skew | within 3% or 500 ps of the mean | 0.150 ns with the partitions' lane registers traced (slow), 0.090 ns (typical), 0.076 ns (fast); partition 0.088 ns | sign-off `clocks`, own check `port skew` |
| Global route | on the track grid, no gcell edge short of real tracks | met, 536 tracks over the reduced capacity, each edge with free tracks | route stage |
| Routed wire off the tracks | 10% or less | 2.44% | own check `tracks` |
| Mean clock latency of the top's flops, ss_100C_1v60 | 4.5 ns or less | 4.424 ns | `make top-analysis` |
| Block workload power | not above 127.7 mW | 126.2 mW (estimate) | sign-off `power` |
| Top's own workload power | 15.0 mW (release 1.1), not above 15.95 mW | 16.18 mW, missed (`signoff/pending`) | `make top-analysis` |
| Inserted repeaters outside the clock tree | 7,000 (release 1.1), not above 11,770 | 11,953, missed (`signoff/pending`) | `make top-analysis` |
| DRC, LVS, antennas | clean | clean at both levels | sign-off `drc`, `lvs`, `antenna` |
| Outline | partition 684.94 x 446.08 um, die 3,200 x 1,690 um (locked goals) | 305,538 and 5,408,000 um2 | sign-off `goals` |
| Review findings | a fault for each high-severity finding | 11 of 11 caught by their bench runs | sign-off `faults` |
| Hand-off views | load, link and time in both modes at every corner | all 374 ports, 6 of 6 views (two modes, three corners), worst setup 1.492 ns, worst hold 0.178 ns (`ro_`) | own check `views` |
| Metal density | kit's density deck | passes, at most 30.2% (partition met1) | own check `density` |
| Coverage | 90% of lines and branches | 100% and 99.7% (top), 100% and 99.0% (partition) | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 100% and 100% (top), 96.7% and 100% (partition) | sign-off `mutants` |
| Scan | full scan, 10 chains | 16,004 flops on 10 chains, shifted through | own check `scan` |
| Power (workload) | figure | 126.2 mW (estimate), of which 110.0 mW in partitions and SRAMs and 16.18 mW in the top's own cells | sign-off `power` |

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
| `make top-analysis` | the top's repeaters by the nets they drive, its power split, its power by clock gate and its clock latency by pin group, read from the sign-off run's folders (`runs/sabine_corr/baseline_1_1.rst`). With `GATE_BASELINE_POWER` (a release's power table without the enable gates) and `GATE_DUTY_LOG` (the workload run's DUTY lines), the clock gates' table adds the planned and measured savings |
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
| `doc/release.rst` | release notes of releases 1.2, 1.1 and 1.0 |
| `doc/design_review.rst` | the review findings, their fixes, and the tests and faults (`tests/faults/`) that cover them |
| `doc/protocol_model.rst` | the Murphi models of the zone lifecycle and of one bank |
| `doc/checks.rst` | the project's own checks beside sign-off |
| `tb/README.rst` | the testbench and its runs |
| `runs/` | the table of runs (`runs/runs.csv`) and a record of each run that decided something |
| `tools/README.rst` | the tools, their versions and which one runs each step |
