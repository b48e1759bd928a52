Sign-off of the routed top
==========================

The layout of ``route_1.rst`` went through three whole sign-off runs, each
with ``-j 8`` on a scratch copy of ``signoff/sabine_corr.toml``. The copy adds
what the committed configuration lacks for this layout:

- the SRAM's run-time LEF, with antenna gate area on every input pin, under
  its ``[[macro]]``,
- ``power.sources``: 32 feed points a rail on the west, south and east edges,
  one pad pair every 200 um (``build/sabine_corr/power_sources.toml``),
- ``[[timing.macro_pin]]`` for the SRAMs' ``addr0``, ``addr1`` and ``wmask0``
  pins, whose view limits their slew to 0.04 ns,
- ``[[timing.port]]`` budgets for ``scan_in`` and ``scan_out`` in both modes,
  as the SDC sets them (6.4 ns in ``func``, 20 ns in ``shift``),
- a ``[[crossing]]`` of scheme ``reset`` from ``rst_n`` into ``reset_sync``,
  in ``func`` mode.

Without the macro pins the committed configuration fails electrical on 150
SRAM pins at the slow corner (worst ``u_bank1.u_sram/addr0[0]`` 0.357 ns
against 0.04 ns). Without the crossing, crossings fails:

::

   fail unlisted/func: 2 crossings with no [[crossing]] entry: rst_n (asynchronous) to
        u_reset_sync.second_stage (clk)

Runs
----

=====  ========================================  ======  ====================================
Run    Layout                                    Passed  Failed
=====  ========================================  ======  ====================================
1      ECO on the layout tool's extraction       24      bench, coverage, gatesim, crossings,
                                                         electrical, levels, record
2      ECO aiming 5% under the slew limit        27      gatesim, electrical, levels, record
3      ECO on OpenROAD's extraction, 15% under   28      gatesim, levels, record
=====  ========================================  ======  ====================================

- electrical. Run 1 found 11 pins up to 14 ps over the 0.5 ns slew limit and
  run 2 found 6, on nets where sign-off's extraction read a fifth more wire
  capacitance than the ECO's. Run 3 passes (see ``route_1.rst``).
- crossings. Run 1 had no entry for the reset. Runs 2 and 3 pass with it.
- bench and coverage. Run 1 failed ``test=reset,seed=5`` on the RTL, on the
  top's own assertion
  ``gen_flush_check[7].flush_writes_at_edges_5_and_6``. Runs 2 and 3 pass with
  the bench as it stood then.
- gatesim. Run 1 failed ``test=reset,seed=5`` on the synthesized netlist
  (``ev_ready`` high in reset). Runs 2 and 3 fail ``test=registers,seed=6`` on
  the final netlist from the third random start: ``CODE`` words read random
  values after reset and after the unused addresses.

  ::

     ERROR cycle 28: CODE reset: register 10 reads fec938d1, expected 00000000
     ERROR cycle 1517: code word 4 after the unused addresses: register 14 reads ead6e80e, expected 00000000

  This is a fault of the logic, not of the layout, and is left to the RTL.
- levels. The partition's own whole run in ``build/signoff/corr_quad`` says
  FAIL, so the top cannot pass this item.
- record. ``runs/signoff.csv`` has no row for the top yet. It is recorded
  once every other check passes.

Figures
-------

Run 3, with the partition timed by its Liberty views and the SRAMs by their
typical-only view with a 10% derate, so the timing figures are estimates.

================================  ==========  =========================
Figure                            Value       Limit
================================  ==========  =========================
setup slack, worst mode, corner   +0.711 ns   0
hold slack, worst mode, corner    +0.131 ns   0
clock latency                     5.54 ns
clock skew                        0.504 ns
port register skew                0.244 ns    the clocks check's, passes
clock slew at typical             125 ps      150 ps
power of the workload             128.0 mW
static IR drop                    0.52%       2.0%
DRC markers                       0           0
LVS                               pass
================================  ==========  =========================

Of the power, 110.5 mW is in the macros: 27.8 mW in the four partitions, at
the 6.95 mW of the partition's own run, and the rest in the eight SRAMs, each
at its Liberty power and the 6 mW that the limits add. The IR drop is 9.4 mV
on each rail.

Not checked: metal density (no fill is added), and the inside of the
partitions and SRAMs, which drc and lvs take as black boxes.

A whole run took 16 to 19 minutes, of which drc is the last 10.
