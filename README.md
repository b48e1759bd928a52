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

![Routed layout of sabine_corr with ECO 1](doc/images/sabine_corr_eco1.png)

The routed top of release 1.4 (`eco1_record_1`, commit `4bc5a75`): release
1.3's layout with ECO 1, a red square on each of the 745 cells that the ECO
added, drawn by `make eco-final-image`. Release 1.3's top alone is
`doc/images/sabine_corr.png` (`make top-final-image`).

## Status

**`main` at commit `63443ee` is release 1.4 with the RTL's assertions off
from a scan shift until the next reset, signed off again at all three
configurations.** In shift every clock gate is open, so the registers leave
the function's state, and the assertions fired there and at capture edges
between shifts on a correct block. They now rest from the first shift edge
until the next reset, and check as before in `func` and in scan capture
after a reset (`doc/release.rst`, After release 1.4). The bench's `reset`
run ends with a scan part that failed on the old RTL and passes on the new
(`tb/README.rst`, Scan shift and capture), and ECO 1's patched bench has it
too. Synthesis gives the same netlists, so release 1.4's layouts stand: the
three final DEFs were rebuilt byte for byte, and the routed netlists of the
partition, the frozen top and ECO 1's top are equivalent to the new RTL.
`make signoff` in a fresh clone of `63443ee` on an empty build folder gave
`SIGNOFF PASS` with `--release` for `corr_quad` (30 checks,
`quad_release_7`), `sabine_corr` (33, `top_release_7`) and
`sabine_corr_eco1` (33, `eco1_release_2`), with every layout, timing and
power figure equal to release 1.4's (73.0 minutes;
`runs/scan_assertions.rst`). The flags add branches that the bench covers,
so the partition's branch coverage is 99.1% (99.0% before). The
interface notes and the plan also state nine things that a reader verifying
from the ports had to guess, such as the 272-cycle bound on a zone's close
after its lanes' last words, which comes from case analysis and a directed
simulation probe that reached it, not from a proof. The figures and open
items below are release 1.4's and hold unchanged.

### Release 1.4

**Release 1.4 is commit `493080b`: release 1.3 with ECO 1, signed off at
all three configurations.** ECO 1 (`doc/eco_1.rst`) adds `HOLD_THRESHOLD`
at 0x06, a peak threshold of their own for zones in lock 2 and 3, as a
functional ECO on release 1.3's routed top: the frozen RTL, model,
testbench and scripts are unchanged (`rtl/` and `tb/` are in the lock),
the RTL, model, test case and testbench changes are patches in `eco/` that
`make` applies to a copy, and the ECO is a scripted stage on the frozen
top's final database with every start cell locked. `make signoff` in a
fresh clone of `493080b` with an empty build folder rebuilt the partition,
the frozen top and the ECO's top to GDS and gave `SIGNOFF PASS corr_quad`,
`SIGNOFF PASS sabine_corr` and `SIGNOFF PASS sabine_corr_eco1` with
`--release` in the release run (`quad_release_6`, `top_release_6`,
`eco1_release_1`, 47.6 minutes; `runs/release_1_4.rst`). Every own check passed on both tops, each failed on its bad input
(`make own-checks-cases`), and the hand-off views, now written from the
ECO's top, passed their consumer check, as did the frozen top's
(`make handoff-frozen`). The partition is not changed: its layout and
figures equal those of `quad_record_13`. The figures below come from the
record run at commit `4bc5a75` (`quad_record_15`, `top_record_15`,
`eco1_record_1`; `runs/sabine_corr/eco_1.rst`, Record run), whose
partition and frozen top equal `quad_record_13` and `top_record_13`.
Release notes, with the software-visible change, are in `doc/release.rst`.

| Figure | Frozen top (`top_record_15`) | ECO 1 top (`eco1_record_1`) | ECO 1 target |
|---|---|---|---|
| Cells added, removed, resized, moved (sign-off `frozen`) | .. | 730, 278, 0, 0 | added 782 or fewer (twice the plan's 391), none moved: met |
| Nets rerouted | .. | 3,585 (the stage's list: 3,060, of which 1,919 not on the change) | 7,430 or fewer: met |
| Ports, pins, pin order, outline, placement, clock tree | .. | unchanged beyond the `except` list | `[frozen]`: met |
| Setup, hold slack | 0.446, 0.118 ns | 0.446, 0.118 ns (change -0.000, -0.001) | 0 or more: met |
| Top's own workload power | 12.56 mW | 12.61 mW | 12.86 mW or less: met |
| Block workload power (estimate) | 122.56 mW | 122.61 mW | reported |
| Placed cells, cell area of the top | 24,585, 256,245 um2 | 25,052, 259,825 um2 | reported |
| Worst clock slew, tt_025C_1v80 | 0.127 ns | 0.147 ns (new `hold_threshold[15]` flop) | 0.150 ns or less: met, 3 ps to spare |
| Port skew, partitions traced, ss_100C_1v60 | 0.322 ns | 0.324 ns | 0.5 ns or less: met |
| Flat timing, smallest margin (maximum, minimum) | 1.045, 0.014 ns | 1.044, 0.035 ns | 0 or more at every budgeted pin: met |
| IR drop, top and partition | 0.517% + 0.005% | 0.517% + 0.005% | 2.0% + 1.0%, 3% together: met |
| Routed wire off the tracks | 2.09% | 2.18% | 10% or less: met |
| Drain and flush latency, final netlists | 6 and 5 at every bank | 6 and 5 at every bank | 6 or less, every bank alike: met |
| Throughput, full drain (bench) | 2.0000, 2,048 | 2.0000, 2,048 | unchanged: met |
| Scan chains | 10, 1,551 and 1,798 flops | 10, 1,551 and 1,816 flops, shifted through | within the plan's balance: met |
| Coverage, mutants (sign-off) | 100%, 99.7%; 100%, 100% | 100%, 99.7%; 100%, 95% | 90%; 85% and 70%: met |
| Equivalence with the patched RTL | .. | EQUIVALENT (equivalence tool), sign-off `equiv` and `rtl` pass | met |

What is open in release 1.4:

- Two release 1.3 targets stay missed on the frozen top, as
  `signoff/pending` lists them unchanged: the mean clock latency of the
  top's flops at ss_100C_1v60 (4.697 ns against 4.5 ns) and the inserted
  repeaters outside the clock tree (12,089 against not above 11,953, and
  the release 1.1 target of 7,000). `make top-analysis`, which measures
  both, was not run on the ECO's top; sign-off's own clock latency figure
  went from 4.473 to 4.498 ns with the ECO.
- The `[frozen]` table's `except` list names the 278 removed cells and the
  36 added flops, and one entry more: the new clock leaf driver
  `eco1_clock_10`, a copy of the settings gate's leaf driver, without which
  the leaf's clock slew was 0.168 ns against 0.150 ns
  (`runs/sabine_corr/eco_1.rst`, Clock slew at the settings gate). With it
  the slew is 0.147 ns, the closest figure to its bar in this release.
- One control mutant survives in the ECO's configuration: the quadrant 3
  hold bit of a tracker queue entry written by every result (ECO mutant
  102). The drain's quadrant order always writes that bit last with its own
  result before the entry is read, so no test through the ports can catch
  it; this is an argument, not a proof, and sign-off's proof left it
  undecided (`tb/README.rst` in the patched copy, Mutants).
- The ECO's review rows 44 to 49 (`doc/design_review.rst`) are medium and
  low. Row 44 is fixed in the interface notes and covered by the `recipe`
  part of the ECO bench's `enable` run; rows 45 to 49 are fixed in the
  ECO's notes, its configuration and its bench.
- Still open from releases 1.2 and 1.3: partition outputs and the lanes
  have no budget bound in the top's flow, so only the flat check holds them
  (review row 34); the SRAM has a typical-only timing view, so setup and
  hold at its pins and its share of power and IR drop are estimates; no
  metal fill is added; and the partition mutant that no port test reaches
  (`tb/README.rst`, Mutants).

### Release 1.3

**Release 1.3 is commit `988b5f6`: both levels give SIGNOFF PASS with
`--release` in its release run; two of the release's targets are missed
after the trials below.** Release 1.3 adds 34 clock gates on the top's enable
registers for the top's power target (`doc/plan.rst`, Clock gates of the top;
review rows 39 to 43). `make signoff` in a fresh clone of `988b5f6` with an
empty build folder rebuilt both levels to GDS and gave `SIGNOFF PASS
corr_quad` (30 checks, `quad_release_4`, every figure equal to release 1.2's:
the partition is unchanged) and `SIGNOFF PASS sabine_corr` (33 checks,
`top_release_4`), with the lock equal; every own check passed (8 of 8), each
failed on its bad input (`make own-checks-cases`, 10 of 10), and the hand-off
views and their consumer check passed (`runs/release_1_3.rst`). Its layouts
and figures are those of the record runs `quad_record_13` and `top_record_13`
at commit `46e50af`, from which the figures below come. Release notes are in
`doc/release.rst`; the trials that got the gated top through global route,
and those on the clock latency and the repeaters, are in
`runs/sabine_corr/release_1_3_trials.rst`.

What is open in release 1.3:

- The mean clock latency of the top's flops at ss_100C_1v60 is 4.697 ns
  (best 4.681 ns on `top_record_12`) against the 4.5 ns bar, and the inserted
  repeaters outside the clock tree are 12,089 against the bar of not above
  11,953. Both stand in `signoff/pending` with their causes and the trials
  made on each, beside the release 1.1 target of 7,000 repeaters. After the
  release, a tree by location on `scan_en` (598 repeaters in one chain on
  the release layout) took the count to 11,701 in the record run
  `top_record_14`, which gave SIGNOFF PASS at both levels, but the own flat
  check then failed: the lanes of `u_quad1` and `u_quad2` came 26 and 37 ps
  under their minimum budget. With the partitions' clocks moved to keep the
  lanes, the repairs after the tree put in some 460 repeaters more (12,333
  by the flow's count on the trial `top_t14i`, against 11,870 on `top_t14e`). Neither layout was kept, the
  commits were reverted, and the flow on `main` builds the release layout again
  (`runs/sabine_corr/release_1_3_trials.rst`, The scan enable tree, with an
  eleventh latency trial in Clock latency).
- One partition mutant on a gate enable survived the top's mutant run of
  `top_record_7` (`tb/README.rst`, Mutants, with the test that would catch
  it); the run of `top_record_13` killed every mutant it drew. The testbench
  is locked for this release, so that test is not added.
- Still open from release 1.2: partition outputs and the lanes have no budget
  bound in the top's flow, so only the flat check holds them (review row 34,
  and its section Row 34 after release 1.3 for the lanes' minimum side),
  and with the partitions' later clocks the lanes' smallest margin against
  their minimum budget is 0.014 ns; the SRAM has a typical-only timing view,
  so setup and hold at its pins and its share of power and IR drop are
  estimates; no metal fill is added.

The figures that release 1.3 moved, 1.2 (`top_record_6`) against 1.3
(`top_record_13`):

| Figure | 1.2 | 1.3 | Release 1.3 bar |
|---|---|---|---|
| Top's own workload power | 16.18 mW | 12.56 mW | 15.0 mW or less, met |
| Block workload power (estimate) | 126.18 mW | 122.56 mW | 125.0 mW or less, met |
| Clock tree with the gates, registers | 6.87, 7.78 mW | 6.37, 4.56 mW | both lower, met; the gates saved 4.96 mW against a plan of 4.66 mW (`runs/sabine_corr/repeaters.rst`) |
| Mean clock latency of the top's flops, ss_100C_1v60 | 4.424 ns | 4.697 ns | 4.5 ns or less, missed |
| Farthest port register from the mean, partitions traced, ss_100C_1v60 | 0.150 ns | 0.322 ns | 0.5 ns or less, met |
| Inserted repeaters outside the clock tree | 11,953 | 12,089 | not above 11,953, missed; 7,000 stays listed |
| Hold buffers among them | 331 | 456 | reported |
| Clock slew at the gates' `CLK` pins, tt_025C_1v80 | 0.265 ns (bank 5) | 0.050 ns | 0.150 ns or less, met |
| Ruled clock nets on met4 and met5 | 34% | 93% | review row 26, met |
| Setup, hold slack of the top | 0.519, 0.129 ns | 0.446, 0.118 ns | 0 or more |
| Global route, tracks over the reduced capacity | 536 | 89 | none short of real tracks |
| Routed wire off the tracks | 2.44% | 2.09% | 10% or less |
| Placed cells, cell area of the top | 24,885, 253,210 um2 | 24,585, 256,245 um2 | reported |

The RTL is frozen (`doc/plan.rst`, RTL freeze) with a 684.94 x 446.08 um
partition and a 3,200 x 1,690 um die, which the locked goals hold. Release
1.3 is commit `988b5f6`, release 1.2 `5378cbf`, release 1.1 `74753ee` and
release 1.0 `14af7da`. After release 1.3, `5378cbf` was rebuilt by `make
signoff` in a fresh clone on an empty build folder and gave SIGNOFF PASS at
both levels with release 1.2's figures (`quad_release_5`, `top_release_5`;
`runs/release_1_2.rst`, Rebuilt after release 1.3).

## Targets and results

The targets of the frozen top and the partition, unchanged by ECO 1 (the
ECO's figures are in the release 1.4 table above). Figures from the record
run of release 1.3, `make signoff --record` at commit `46e50af`
(`quad_record_13`, `top_record_13`), with the own checks and `make
top-analysis` on its folders; the release 1.4 record run
(`quad_record_15`, `top_record_15`) rebuilt both layouts with the same
figures. The release run at `988b5f6`
(`quad_release_4`, `top_release_4`) rebuilt the same layouts and gave the same
figures. Figures marked (estimate) rest on the SRAM's typical-only view.

| Target | Specification | Result | Run |
|---|---|---|---|
| Clock | 12.8 ns (78.125 MHz); shift 40 ns | met in both modes at both levels | sign-off `slack` |
| Setup, ss_100C_1v60, 5% OCV, 380 ps uncertainty | 0 ns or more | top 0.446 ns, partition 0.418 ns | `top_record_13`, `quad_record_13` |
| Hold, ss and ff, 50 ps uncertainty | 0 ns or more | top 0.118 ns, partition 0.098 ns (ff_n40C_1v95) | same |
| Port budgets of the top | lanes 5.1 ns, register 5.8 ns, readout 6.4 ns | in the SDC and met | sign-off `sdc`, `slack` |
| Partition budgets against flat timing, path by path | every budgeted pin, maximum and minimum, both modes | met at every pin; smallest margin 1.045 ns (maximum, `cfg_addr[5]` of `u_quad0`) and 0.014 ns (minimum, `ev_data[44]` of `u_quad2` at ss_100C_1v60) | own check `flat` |
| Partition starting utilization | 50% | 50.06% | own check `floorplan` |
| Channels between partitions | 40 um or less | 39.10 um | own check `floorplan` |
| Static IR drop, 6 mW per SRAM | 3% per rail (top 2.0%, partition 1.0%) | top 0.517% (estimate), partition 0.005%, 0.522% together | own check `ir` |
| Throughput | 2 photons per partition per cycle | 2.0000 | bench `workload` |
| Full drain | 2,048 cycles | 2,048 | bench `backpressure` |
| Drain latency | 6 cycles or less, every bank alike | 6 at every bank, RTL and final netlists (timing at the SRAM edges an estimate) | latency bench, own check |
| Flush latency | 6 cycles or less, every bank alike | 5 at every bank, RTL and final netlists | latency bench, own check |
| Cells as placed, block | about 73,000 | 71,929 (24,585 + 4 x 11,836) | sign-off `placement` |
| Cells as placed, partition | about 11,600 (corrected from 15,000, `doc/plan.rst`) | 11,836 | sign-off `placement` |
| Cells as placed, top's own | about 24,600 (corrected from 13,000, `doc/plan.rst`) | 24,585, of which 11,780 synthesized | sign-off `placement`, `size` |
| Port register skew | within 3% or 500 ps of the mean | 0.322 ns with the partitions' lane registers traced (slow), 0.207 ns (typical), 0.152 ns (fast); partition 0.089 ns | sign-off `clocks`, own check `port skew` |
| Global route | on the track grid, no gcell edge short of real tracks | met, 89 tracks over the reduced capacity on 80 gcell edges, each with free tracks | route stage |
| Routed wire off the tracks | 10% or less | 2.09% | own check `tracks` |
| Mean clock latency of the top's flops, ss_100C_1v60 | 4.5 ns or less | 4.697 ns, missed (`signoff/pending`) | `make top-analysis` |
| Block workload power | 125.0 mW or less (release 1.3) | 122.6 mW (estimate) | sign-off `power` |
| Top's own workload power | 15.0 mW or less | 12.56 mW | `make top-analysis` |
| Inserted repeaters outside the clock tree | 7,000 (release 1.1), not above 11,953 (release 1.3) | 12,089, missed (`signoff/pending`) | `make top-analysis` |
| DRC, LVS, antennas | clean | clean at both levels | sign-off `drc`, `lvs`, `antenna` |
| Outline | partition 684.94 x 446.08 um, die 3,200 x 1,690 um (locked goals) | 305,538 and 5,408,000 um2 | sign-off `goals` |
| Review findings | a fault for each high-severity finding | 11 of 11 caught by their bench runs | sign-off `faults` |
| Hand-off views | load, link and time in both modes at every corner | all 374 ports, 6 of 6 views (two modes, three corners), worst setup 1.755 ns (`ro_`), worst hold 0.107 ns (`reg_`) | own check `views` |
| Metal density | kit's density deck | passes, at most 30.2% (partition met1) | own check `density` |
| Coverage | 90% of lines and branches | 100% and 99.7% (top), 100% and 99.1% (partition; 99.0% before the assertion change) | sign-off `coverage`, `quad_release_7` for the partition |
| Mutants | 85% of 30, 70% of 20 in control | 100% and 100% (top), 96.7% and 100% (partition) | sign-off `mutants` |
| Scan | full scan, 10 chains | 16,004 flops on 10 chains, shifted through | own check `scan` |
| Power (workload) | figure | 122.6 mW (estimate), of which 110.0 mW in partitions and SRAMs and 12.56 mW in the top's own cells | sign-off `power` |

## Building and testing

The tools that the project needs are the `signoff` command, which is the
project's sign-off, and the synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, with OpenROAD, OpenROAD-flow-scripts,
Verilator, KLayout, Magic, Netgen and the sky130A PDK as installed on the
build machine (`$PDK_ROOT`, `$FLOW_HOME`). `build/` holds every result and is
never committed.

| Command | What it does |
|---|---|
| `make test` | CI: the model's tests, also the ECO's patched model; sign-off's lock, design, bench, coverage and mutants at both levels and on the ECO's configuration; the latency bench and the four-state check; the partition's flow to global placement, its equivalence with the RTL and its early sign-off; the floorplan and scan check with its bad input; the top's early sign-off on its synthesized netlist. In a clean clone of `e51146c` with an empty HOME, `.ci/run` took 14.7 minutes, the ECO's function checks 5.1 of them, within CI's 20-minute aim |
| `make signoff` | both levels and ECO 1 rebuilt to GDS, the equivalence of the three routed netlists with their RTL, the ECO's patched model tests, then the whole sign-off of the partition, the frozen top and the ECO's top with the release bars, the project's own checks on both tops (`doc/checks.rst`), the hand-off views of both tops and their consumer checks |
| `make signoff-record` | sign-off of both levels and the ECO's top without the release bars, renewing `runs/signoff.csv` |
| `make eco-final-image` | the picture of the ECO's routed top with the cells it added marked (`doc/images/sabine_corr_eco1.png`) |
| `make own-checks-cases` | every own check on its bad input, after `make signoff` |
| `make top-analysis` | the top's repeaters by the nets they drive, its power split, its power by clock gate and its clock latency by pin group, read from the sign-off run's folders (`runs/sabine_corr/baseline_1_1.rst`). With `GATE_BASELINE_POWER` (a release's power table without the enable gates) and `GATE_DUTY_LOG` (the workload run's DUTY lines), the clock gates' table adds the planned and measured savings |
| `make doc-figures FIGURE_RUNS=...` | the generated figures of `doc/checks.rst` (Figures of release 1.3) and `doc/integration.rst` (Figures of the release 1.3 views), from the own checks' records after a sign-off run (`scripts/release_figures.py`) |
| `make top-tree-latency` | the clock latency by pin group of the top's tree stage (`4_1_cts.odb`) before routing, with wires estimated from the placement, for trials of the tree (`runs/sabine_corr/release_1_3_trials.rst`) |
| `make handoff` | GDS, LEF, Liberty of both modes at three corners, netlists, SPEF, SDC, pin order and partition budgets of the ECO's top in `build/handoff`; `make handoff-frozen` gives release 1.3's in `build/handoff-frozen` (`doc/integration.rst`) |
| `make model` | the protocol models in Murphi (`doc/protocol_model.rst`); needs Debian's `rumur`, outside CI |
| `make bench`, `make latency`, `make xcheck` | the testbench runs, the latency bench and the four-state check in the simulator |

## Documents

| Document | Content |
|---|---|
| `doc/plan.rst` | the specification: function, units, fixed latency, frame sequence, floorplan and clocking, sizes and margins, RTL freeze |
| `doc/eco_1.rst` | ECO 1: the hold threshold as a functional ECO on release 1.3's routed top, its cells, clocks, scan, script, frozen table and targets |
| `doc/interface.rst` | ports, protocols, registers, and the outcome where requests meet |
| `doc/floorplan.rst` | the top's floorplan, pins, power grid, clock tree and routing as built |
| `doc/budgets.rst` | the partition's outline, grid, chains and port budgets |
| `doc/integration.rst` | notes for chip integration and the hand-off views |
| `doc/pin_order.txt` | the north-edge pin order, written by the top's pin script |
| `doc/release.rst` | release notes of releases 1.4, 1.3, 1.2, 1.1 and 1.0 |
| `doc/design_review.rst` | the review findings, their fixes, and the tests and faults (`tests/faults/`) that cover them |
| `doc/protocol_model.rst` | the Murphi models of the zone lifecycle and of one bank |
| `doc/checks.rst` | the project's own checks beside sign-off |
| `tb/README.rst` | the testbench and its runs, with the scan part of the `reset` run (`eco/eco_1_tb.patch` gives ECO 1's) |
| `eco/` | ECO 1's patches to the RTL, model, test case and testbench, and its design file for sign-off |
| `runs/` | the table of runs (`runs/runs.csv`) and a record of each run that decided something |
| `tools/README.rst` | the tools, their versions and which one runs each step |
