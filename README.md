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

## Status

FIGURES_STATUS

## Targets and results

FIGURES_TABLE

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
| `make signoff` | both levels rebuilt to GDS, then the whole sign-off of the partition and of the top, the project's own checks (`doc/checks.rst`) and the hand-off views |
| `make handoff` | GDS, LEF, Liberty at three corners, netlists, SPEF, SDC, pin order and partition budgets in `build/handoff` |
| `make model` | the protocol models in Murphi (`doc/protocol_model.rst`); needs Debian's `rumur`, outside CI |
| `make bench`, `make latency`, `make xcheck` | the testbench runs, the latency bench and the four-state check in the simulator |

## Documents

| Document | Content |
|---|---|
| `doc/plan.rst` | the specification: function, units, fixed latency, frame sequence, floorplan and clocking, sizes and margins, RTL freeze |
| `doc/interface.rst` | ports, protocols, registers, and the outcome where requests meet |
| `doc/floorplan.rst` | the top's floorplan, pins, power grid, clock tree and routing as built |
| `doc/budgets.rst` | the partition's outline, grid, chains and port budgets |
| `doc/integration.rst` | notes for chip integration and the hand-off |
| `doc/design_review.rst` | the review findings, their fixes and the tests that cover them |
| `doc/protocol_model.rst` | the Murphi models of the zone lifecycle and of one bank |
| `doc/checks.rst` | the project's own checks beside sign-off |
| `tb/README.rst` | the testbench and its runs |
| `runs/` | the table of runs (`runs/runs.csv`) and a record of each run that decided something |
| `tools/README.rst` | the tools, their versions and which one runs each step |
