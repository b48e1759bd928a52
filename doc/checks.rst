Own sign-off checks
===================

Sign-off judges each level on its own. It times the top with the partitions
as Liberty views, counts only the top's own registers in its clock skew, and
neither traces scan chains nor reads the floorplan targets. The checks here
cover what it leaves out. Each one reads what the flow and sign-off have left
in ``build/`` and builds nothing. A check that cannot run fails: a missing
file, an unread line, a session that stops or times out (30 minutes) is never
a pass. Each prints a PASS or FAIL line with its figures and adds them, with
the time and the commit, to ``build/checks/<check>.json`` under the level's
name.

Release 1.3: every check passed on the record runs ``quad_record_13`` and
``top_record_13`` (commit ``46e50af``), and each failed on its bad input
(``make own-checks-cases``, 10 of 10). Their figures are in Figures of
release 1.3 at the end, written from the checks' records by
``scripts/release_figures.py``; the sections in between describe each check,
with the figures of the release that first ran it where they say so, and
Figures of release 1.2 keeps that release's results. The record of the
release 1.3 attempts that failed these checks is in
``runs/sabine_corr/release_1_3_trials.rst``.

The make rules are in ``tools/checks.mk``::

    make own-checks          # every check at both levels
    make own-checks-cases    # every check on its bad input

====================  ============================================  ===========================
Target                Checks                                        Record
====================  ============================================  ===========================
check-scan            scan shift through every chain                ``scan.json``
check-flat            flat timing against the levels' own timing    ``flat.json``
check-floorplan-top   partition utilization, channels at the top    ``floorplan-top.json``
check-ir              IR drop of each level and of both together    ``ir.json``
check-port-skew       clock arrival at the port registers           ``port-skew.json``
latency-netlist       latency bench on the routed netlists          ``latency-netlist.json``
check-density         metal density of both GDS files               ``density.json``
check-views           hand-off LEF and Liberty read as the SoC      ``views.json``
                      reads them
check-tracks-top      share of the top's routed wire off its        ``tracks.json``
                      layer's tracks
====================  ============================================  ===========================

Each target has a ``-quad`` and a ``-top`` part where the levels are run
apart. The top's parts fail until the top is routed
(``build/sabine_corr/results/6_final.v`` and ``6_final.def``).

From release 1.4 the top's checks also run on ECO 1's top
(``doc/eco_1.rst``), which ``make own-checks-eco`` judges with its own
configuration (``signoff/sabine_corr_eco1.toml``) and sign-off run. Its
records go to ``build/checks/sabine_corr_eco1/`` under the level name
``sabine_corr_eco1``, so the frozen top's records stay as they are:
``check-scan-eco``, ``check-flat-eco``, ``check-port-skew-eco``,
``check-ir-eco`` (with the partition's run), ``check-density-eco``,
``check-tracks-eco``, and the latency bench and four-state check
(``latency-netlist-eco``, ``xcheck-eco``) in the patched copy, whose
testbench they read. ``make check-views`` reads the ECO's hand-off views and
``make check-views-frozen`` release 1.3's. ``make own-checks-cases`` also
runs ``eco-cases``, in which the patch script and the sources step must
stop on bad input. The figures of release 1.4 are in its release record.

Inputs
------

- The routed partition from ``make quad-final quad-views``. The scan and
  latency checks fail when the final stage's stamp for the current sources is
  missing, since the netlist is then older than the RTL and scripts.
- The flat, port skew and IR checks read a sign-off run of each level. They
  take the newest ``report.json`` under ``build/signoff/<name>*`` whose
  recorded hash of the layout (``[files]`` of ``signoff/<name>.toml``) equals
  the layout that exists now, and that holds the files and figures they need.
  Runs on an older layout are passed over. ``signoff run ... --only
  timing,power,ir`` is enough for them. ``CHECK_SIGNOFF_RUNS`` names other
  folders of runs.
- The floorplan check reads ``2_floorplan.odb`` of both levels.

Scan shift
----------

The chains are traced in the routed netlists, not taken from a report. From
``scan_in[i]`` the trace follows buffers, inverters, assignments and the
partition's ports to the scan input of the next flop, and from its output on,
until it reaches ``scan_out[i]``. A net that leads to two scan inputs, a loop
or an end at another port stops the trace with a fault. Every flop must be on
a chain.

The bench holds ``scan_en``, ``test_mode`` and ``rst_n`` at 1 and every other
input at 0, clocks at the shift period of 40 ns and drives a random pattern
into all chains at once. Four-state simulation with the kit's cell models
(``-DFUNCTIONAL -DUNIT_DELAY=``) starts every flop unknown. After its traced
length each ``scan_out[i]`` must repeat its ``scan_in[i]`` bit for bit, with
the inversions counted on the way, for 200 cycles, with no unknown bit.

At the top the chains are ``scan_in[0]`` to ``[9]``: 0 to 7 pass through
``u_quad(i/2)``, whose routed netlist is read beside the top's.

It was seen to fail on ``tests/cases/check_scan``, two chains of three flops
in which one flop has its scan enable tied low. The trace finds that chain
whole, and the simulation finds about half of its bits wrong.

Flat timing
-----------

The top's final netlist from its sign-off run is linked with the partition's
final netlist, and the parasitics of each level are read from the same runs,
the partition's by ``read_spef -path u_quad<q>``. Each mode of the level's
sign-off configuration is timed with its committed SDC at the slow corner
with maximum RC and the fast corner with minimum RC, with propagated clocks,
one corner a session.

The levels' own figure for a mode and corner is the smaller of the top's
sign-off slack (partitions by their views) and the partition's own. The check
fails on:

- a negative flat setup or hold slack,
- a flat setup slack more than 0.10 ns below the levels' figure, or a flat
  hold slack more than 0.05 ns (the hold uncertainty) below it,
- a driver with loads whose net got no parasitics, which is what a SPEF that
  misses its instance path gives.

A flat slack above the levels' figure passes, because a partition's port
budgets are meant to be pessimistic. Where the levels claim more slack than
the flat design has, a budget or a view is optimistic, and that fails. A
driver with no net (an unused carry or tie output) has nothing to annotate
and is not counted.

Until the top is routed the partition is run alone. The flat figures are then
its own netlist and SPEF against its own sign-off, which tests the script.

Port budgets
~~~~~~~~~~~~

The worst slacks alone can hide a budget that the top overruns wherever the
partition has slack to spare behind the port. At ss_100C_1v60, in both modes,
the check therefore also compares every budgeted pin of every partition
instance. A pin is budgeted where the partition's SDC of the mode sets a
maximum input or output delay on its port. ``clk``, ``scan_en`` and
``test_mode`` have none. Neither has ``rst_n`` in shift mode, where the
partition bounds it with ``set_max_delay``, so there only the worst-slack
comparison covers it.

For each budgeted pin we take two setup slacks:

- the flat slack of the worst path through ``u_quad<q>/<port>``,
- the partition's own slack of the worst path through the port, with the
  partition timed alone from the netlist and SPEF of its sign-off run and its
  SDC of the mode, as sign-off times it.

The top's side of the path is the budget plus the partition's slack less the
flat slack. The partition's side is the period less the setup uncertainty, the
budget and the partition's slack (12.42 ns in the functional mode, 39.62 ns in
shift mode), so that both sides and the flat slack add up to that time. The
margin is the budget less the top's side. The check fails on a negative
margin at any pin, and on a budgeted pin through which either timing finds no
path.

No tolerance is allowed. Both timings read the same SPEF file, libraries and
derates, so the partition's own delays are the same in both, and all that
differs lies at its ports or beyond them: the driver and load, the top's
wires and the clock arrival at the partition's registers. The budget has to
cover exactly that.

The top's SDC places its port budgets against the mean clock arrival of the
registers it finds. Flat, that mean takes in the partitions' registers as
well (3.52 ns on release 1.1), while the top's sign-off, with the partitions
as views, counts from the top's own registers (3.90 ns). Before the pins are
compared, every port delay of the top is therefore moved to the top register
nearest its own mean, which is the register that the top's sign-off uses. The
worst-slack comparison keeps the SDC as read.

The minimum budgets are compared the same way with hold slacks, at every
corner and in both modes. The top's earliest side is the minimum budget plus
the flat hold slack less the partition's own, which for an input is the
earliest arrival at the pin after the partition's mean clock, and for an
output the hold that the top's side gives beyond the partition's. The check
fails where it lies below the minimum budget.

For every mode, instance and port group the check records the pin with the
smallest margin, with its budget, both sides and the number of pins over, in
``flat.json`` under ``budgets`` and ``minimum_budgets``, and as tables in
``build/checks/flat/sabine_corr/budgets.txt`` and
``minimum_budgets_<corner>.txt``.

It was seen to fail on ``tests/cases/check_flat``, a report that claims 0.6 ns
more setup slack than the flat design has at the slow corner, with an input
whose hold fails at the fast corner and a slow-corner SPEF that lacks one
loaded net. The case also holds a tie cell with nothing connected, which must
not be counted, and a partition ``u_part`` that gives the top 1.0 ns on
``part_in``, where the top's two delay cells take 2.13 ns. Its 3.0 ns on
``part_out`` passes, but its minimum of 1.0 ns there, a hold that the top's
side must give, fails at both corners, because the top's path from the pin
to its register gives 0.03 ns at ff_n40C_1v95.

Release 1.1
~~~~~~~~~~~

We ran the check (commit ``10749ad``) on the databases and sign-off runs of
release 1.1, ``quad_release_2`` and ``top_release_2`` at commit ``74753ee``.
The worst slacks agree with the release's own record, but 20 of the 36 port
groups overrun their budgets. Setup at ss_100C_1v60 in the functional mode,
in ns:

=================================  ========  =================  ======  ========  ==============  ======  ==================
Group                              Instance  Worst pin          Budget  Top side  Partition side  Margin  Overrun
=================================  ========  =================  ======  ========  ==============  ======  ==================
``ev_valid``, ``ev_data``          u_quad0   ``ev_data[25]``    5.80    6.13      1.87            -0.33   yes, 50 of 50 pins
                                   u_quad1   ``ev_data[25]``    5.80    6.16      1.87            -0.36   yes, 50 of 50 pins
                                   u_quad2   ``ev_data[8]``     5.80    5.97      1.94            -0.17   yes, 49 of 50 pins
                                   u_quad3   ``ev_data[3]``     5.80    5.93      2.07            -0.13   yes, 49 of 50 pins
``ev_ready``                       u_quad0   ``ev_ready[0]``    5.80    6.22      1.53            -0.42   yes, 2 of 2 pins
                                   u_quad1   ``ev_ready[1]``    5.80    6.18      1.54            -0.38   yes, 2 of 2 pins
                                   u_quad2   ``ev_ready[1]``    5.80    5.31      1.54            0.49    no
                                   u_quad3   ``ev_ready[0]``    5.80    5.37      1.53            0.43    no
``fl_ready``                       u_quad0   ``fl_ready``       5.20    2.43      5.49            2.77    no
                                   u_quad1   ``fl_ready``       5.20    2.22      5.49            2.98    no
                                   u_quad2   ``fl_ready``       5.20    2.41      5.49            2.79    no
                                   u_quad3   ``fl_ready``       5.20    2.74      5.49            2.46    no
``fl_`` outputs                    u_quad0   ``fl_zone[1]``     7.40    7.43      1.75            -0.03   yes, 1 of 59 pins
                                   u_quad1   ``fl_valid``       7.40    7.63      1.58            -0.23   yes, 1 of 59 pins
                                   u_quad2   ``fl_valid``       7.40    8.59      1.58            -1.19   yes, 4 of 59 pins
                                   u_quad3   ``fl_zone[1]``     7.40    8.79      1.75            -1.39   yes, 4 of 59 pins
``cfg_`` inputs                    u_quad0   ``cfg_wdata[28]``  3.70    7.34      1.50            -3.64   yes, 41 of 42 pins
                                   u_quad1   ``cfg_wdata[31]``  3.70    5.57      1.47            -1.87   yes, 34 of 42 pins
                                   u_quad2   ``cfg_wdata[17]``  3.70    3.30      1.57            0.40    no
                                   u_quad3   ``cfg_wdata[1]``   3.70    2.53      3.07            1.17    no
``cfg_rdata``, ``cfg_lane_error``  u_quad0   ``cfg_rdata[29]``  7.00    5.80      1.25            1.20    no
                                   u_quad1   ``cfg_rdata[29]``  7.00    4.37      1.25            2.63    no
                                   u_quad2   ``cfg_rdata[27]``  7.00    3.10      1.28            3.90    no
                                   u_quad3   ``cfg_rdata[27]``  7.00    3.81      1.28            3.19    no
``rst_n``                          u_quad0   ``rst_n``          6.80    6.21      3.90            0.59    no
                                   u_quad1   ``rst_n``          6.80    5.74      3.90            1.06    no
                                   u_quad2   ``rst_n``          6.80    5.01      3.90            1.79    no
                                   u_quad3   ``rst_n``          6.80    5.06      3.90            1.74    no
``scan_in``                        u_quad0   ``scan_in[0]``     7.10    7.79      1.13            -0.69   yes, 2 of 2 pins
                                   u_quad1   ``scan_in[0]``     7.10    7.85      1.13            -0.75   yes, 2 of 2 pins
                                   u_quad2   ``scan_in[1]``     7.10    8.61      1.39            -1.51   yes, 2 of 2 pins
                                   u_quad3   ``scan_in[0]``     7.10    8.67      1.13            -1.57   yes, 2 of 2 pins
``scan_out``                       u_quad0   ``scan_out[1]``    7.10    7.77      1.34            -0.67   yes, 2 of 2 pins
                                   u_quad1   ``scan_out[1]``    7.10    7.76      1.34            -0.66   yes, 2 of 2 pins
                                   u_quad2   ``scan_out[1]``    7.10    7.51      1.34            -0.41   yes, 2 of 2 pins
                                   u_quad3   ``scan_out[1]``    7.10    7.60      1.34            -0.50   yes, 2 of 2 pins
=================================  ========  =================  ======  ========  ==============  ======  ==================

Shift mode gives the same margins at the same pins. The functional ports keep
their budgets and paths, so both slacks grow with the period alike, and the
scan budgets grow by 13.6 ns in both levels' SDC.

The worst paths show four causes:

- Flat, the partitions' 12,408 registers are clocked at 3.41 ns on average,
  0.49 ns before the top's mean of 3.90 ns. Every input into a partition
  loses that time, so the lanes and the scan inputs, whose top side is the
  top's own pin budget plus the strip, overrun at every instance.
- Outputs that leave the top at its pins pass delay cells there: 1.33 ns (``dlygate4sd3_1``) on ``ev_ready[0]`` of
  ``u_quad0``, and 1.76 ns in two ``clkdlybuf4`` cells on ``scan_out[1]``.
- The configuration write data to ``u_quad0`` and ``u_quad1`` passes up to 17
  repeaters after the ``u_cfg`` register. ``cfg_wdata[28]`` reaches
  ``u_quad0`` 5.84 ns after that register's output. The top's sign-off sees
  only the view's short arc behind the pin, and passes. The address and
  control inputs of ``u_quad0`` take 4.4 to 4.7 ns (``cfg_arm``,
  ``cfg_addr[0]``).
- The flush outputs of ``u_quad2`` and ``u_quad3`` reach the ``fl_ready``
  registers of the link entries through the bank arbitration, in up to
  8.79 ns.

Floorplan
---------

The floorplan databases are read by query. The partition's starting
utilization is the area of its logic cells (LEF class CORE, so taps and other
physical cells are left out) over its core, and must be 50% within one
point. At the top every channel between neighbouring partitions must be at
most 40 um wide, and each partition instance must have the size of the
partition's own die, since a top floorplanned with an older abstract gives
channels that the layout will not have.

It was seen to fail on ``tests/cases/check_floorplan_top``, a partition filled
to 3.7% and a top whose third channel is 60 um wide.

IR drop
-------

The figure ``ir_drop_pct`` is read from each level's sign-off report. The
top's must be at most 2.0% and the partition's at most 1.0%. The partitions
sit side by side under the top grid, so the drops that add up are the top's
and one partition's, and their sum must be at most 3%. A missing figure or a
report on an older layout fails.

The partition's figure is small because of where sign-off feeds it. In
``quad_record_2`` (commit ``e147c87``, the same figures as release 1.0's
``quad_release_1``) the sources of its static analysis are the partition's own
supply pins (``build/signoff/corr_quad/ir/VDD.tcl``), the 16 ``VDD`` and 17
``VSS`` straps on met4, 1.6 um wide and the full core height (y 5.2 to
440.9 um), with a ``VDD`` strap every 40.8 um from x 35.3 to 647.3 um. The
straps are ideal over their whole length, so only the met1 rail and the via
stack between a cell and the nearest strap are left. No cell is more than
20.4 um of rail from a strap, and each of the 160 rows meets a ``VDD`` strap
16 times. The partition draws 6.99 mW on the workload at tt_025C_1v80 (the
``power`` check of the same run), which is 3.9 mA at 1.8 V, or about 1.5 uA
for each 40.8 um rail segment. At the kit's 0.125 ohm/sq such a segment of
0.48 um rail has 10.6 ohm, and an even load drops I R / 8 = 2 uV at its middle.
The run reports a mean drop of 9 uV and a worst of 0.118 mV (0.0066%) on
``VDD`` and 0.094 mV on ``VSS`` (``ir/VDD.log``, ``ir/VSS.log``). The worst
node lies about 16 um along its rail from the nearest strap, beside the clock
buffer ``clkbuf_1_0__f_clk``, which alone draws 54 uW (30 uA).

These ideal sources are close to what the top gives. In the database of
``top_record_2`` (commit ``e147c87``) 16 ``VDD`` and 17 ``VSS`` straps on met5
cross every partition and drop a via4 onto each partition strap of their rail,
256 on ``VDD`` and 272 on ``VSS`` for each partition, so every partition strap
is fed every 27.2 um along its length. The drop from the pads to these vias is
part of the top's figure, in which each partition loads the top grid with the
6.99 mW of its own run. That figure is 0.531% (9.56 mV on ``VDD`` and 9.05 mV
on ``VSS``, ``ir/VDD.log`` and ``ir/VSS.log`` of the run), against 0.530% in
release 1.0, for a block that draws 126.6 mW instead of 127.7 mW. The grid and
the feed points did not change.

It was seen to fail on ``tests/cases/check_ir``, a top at 2.4% and a partition
at 0.8%.

Port register skew
------------------

The port registers are those that a data input feeds or that feed an output.
The clock, ``rst_n``, ``scan_en`` and ``test_mode`` reach nearly every
register and are left out. The check runs in the functional mode at the slow,
typical and fast corners, from the sign-off runs' netlists and parasitics as
for flat timing. Each register's clock arrives midway between its early and late rise.

At the top the trace goes on through the partitions' pins to the first
registers inside, so that the ingress registers behind ``ev_valid`` and
``ev_data``, the registers that drive ``ev_ready`` and the chain ends behind
``scan_in`` and ``scan_out`` count as port registers of the top. Sign-off sees
the partitions as views and counts none of them.

The mean is taken over the level's own edge-triggered registers, SRAMs left
out, which is the mean that its port budgets count from in its own sign-off
run. At the top the partitions' port registers are added to it, and their
other registers stay out. Every port register must lie within the
specification's bar of that mean, the larger of 2% of the period and 300 ps,
or of 3% and 500 ps at the top, which holds macros. At the partition the
check gives the same figures as sign-off's own clock check.

The record gives, for the level's own port registers and for those of each
partition, the count, the earliest, latest and mean arrival and the farthest
distance from the mean, with the ten farthest registers by name. For each
bus of partition pins that the trace crosses it gives the worst setup and hold
slack through it. The same figures are written as a table to
``build/checks/port-skew/<level>/groups.txt``.

For each partition the check also gives the offset, the time by which its
``clk`` pin must be reached later to bring the mean of its port registers onto
the mean. The partition's clock moves all its registers alike. Once every
partition is moved, the mean settles on that of the top's own registers, so
each offset is that mean less the partition's. ``make check-port-skew-top``
prints the offsets.

It was seen to fail on two cases in ``tests/cases/check_port_skew``. In the
first, one register of the top is clocked through two delay buffers. In the
second (``partition/``), the register behind the input ``lane_in`` sits in
the partition ``u_lane`` and is clocked through two delay buffers there, and
only that partition's group fails.

Release 1.1
~~~~~~~~~~~

The check was run on the sign-off runs ``top_release_2`` and
``quad_release_2`` of commit ``74753ee``. The partition passes, with 1,645 of
3,102 registers at its ports, a mean of 1.769 ns and the farthest at 0.068 ns
(slow) and 0.029 ns (fast). The top fails at the slow corner, where 104 port
registers of ``u_quad0`` and all 118 of ``u_quad1`` lie more than 0.5 ns
before the mean:

.. code-block:: text

   ss_100C_1v60: 104 port registers of u_quad0 beyond 0.500 ns of the mean 3.839 ns,
     worst u_quad0/g_lane[0].u_ingress.head_word[3]$_DFFE_PP_ at 3.270 ns
   ss_100C_1v60: 118 port registers of u_quad1 beyond 0.500 ns of the mean 3.839 ns,
     worst u_quad1/g_lane[0].u_ingress.head_word[3]$_DFFE_PP_ at 3.224 ns

Each partition has 118 port registers, 116 in its two lanes and two others at
the ends of its scan chains. The mean is taken over the top's 3,596 registers
and these 472.

===============  ==========  ===========  =========  =======  =======  ========  ========
Corner           Group       Registers    Earliest   Latest   Mean     Farthest  Offset
                                          (ns)       (ns)     (ns)     (ns)      (ns)
===============  ==========  ===========  =========  =======  =======  ========  ========
ss_100C_1v60     top         211          3.698      4.285    4.107    +0.446
(mean 3.839 ns)  u_quad0     118          3.270      3.379    3.306    -0.569    0.592
                 u_quad1     118          3.224      3.333    3.260    -0.616    0.638
                 u_quad2     118          3.437      3.547    3.474    -0.402    0.424
                 u_quad3     118          3.474      3.584    3.511    -0.365    0.387
ff_n40C_1v95     top         211          1.317      1.543    1.496    +0.144
(mean 1.399 ns)  u_quad0     118          1.222      1.258    1.241    -0.177    0.174
                 u_quad1     118          1.209      1.245    1.227    -0.191    0.188
                 u_quad2     118          1.310      1.346    1.328    -0.089    0.086
                 u_quad3     118          1.313      1.349    1.331    -0.087    0.084
===============  ==========  ===========  =========  =======  =======  ========  ========

The worst flat hold slack through the ``ev_`` pins at ff_n40C_1v95 is 0.175,
0.190, 0.083 and 0.080 ns for ``u_quad0`` to ``u_quad3``, all on
``ev_data``. That is about the fast-corner offset of each partition, so a
later partition clock must come with hold repair on the lanes' inputs.

Latency on netlists
-------------------

The latency bench (``tb/latency_tb.sv``) runs on the top's RTL around the
routed partition, and on the routed top around the routed partition. The
RTL's latency assertions are not in a netlist, so the bench's own counts
decide. Its probes name the top's RTL signals, so the top's netlist gets a
copy with those names bound to their nets:

- ``fl_valid``, ``fl_ready``, ``fl_zone`` and ``fl_beat`` at the pins of
  ``u_quad0`` to ``u_quad3``,
- ``bank_port0_enable`` and ``bank_port0_write`` as the inverted ``csb0`` and
  ``web0`` of each bank's SRAM, and ``bank_port0_addr`` as its ``addr0``,
- ``issue_valid`` and ``issue_bank`` at the outputs of the sequencer's
  registers of those names.

The bench must print ``LATENCY PASS``, and every bank must show flush beats
and drain reads within 6 cycles.

It was seen to fail with ``tests/cases/latency_netlist/return_stage.patch``,
which adds a second return register to a copy of the top's RTL, so that every
drain read takes 7 cycles.

Metal density
-------------

No metal fill is added at either level. The kit's density deck
(``met_min_ca_density.lydrc`` in its KLayout rules) runs on each level's
final GDS, the top's with the partitions merged, and sets a ceiling on the
metal density of each layer over the whole cell (60% on li1 to met4, 76% on
met5). The check fails on any item of the deck's report, and on a missing
density figure for any layer in its log. The kit's rules set no floor that
this deck checks, so fill is left to the chip's own finishing.

It was seen to fail on ``tests/cases/check_density``, whose generator writes
a 100 um cell with met1 over 70% of it.

Routed wire on the tracks
-------------------------

The top's global route must close on the track grid, and the route stage
fails when it does not (``doc/floorplan.rst``, Routing). The detailed router
may still step off a track to reach a pin or to pass a blockage. The check
reads the routed DEF, takes each signal and clock wire by its centre line,
and counts its length as off the tracks where that line does not lie on one
of its layer's tracks across its direction. Vias and pin patches are not
counted. It fails when more than 10% of the wire is off the tracks, the
target of release 1.2, and gives the share for each layer. Release 1.1 had
50.1%, with met3 to met5 almost wholly off the grid.

It was seen to fail on ``tests/cases/check_tracks``, a DEF with two nets of
the same shape, one of whose met1 wires lies 10 nm off its track, so that a
third of the wire is off the tracks.

Hand-off views
--------------

``check-views`` runs after ``make handoff`` and reads ``build/handoff`` only,
so it is the last step of ``make signoff``. OpenROAD reads the technology and
cell LEFs with the block's LEF, and the kit's Liberty with the block's view,
one view a session, around a black-box instance of ``sabine_corr`` made
from the final netlist's port list. Each mode's views (``func`` and
``shift``) are read at every corner and timed against that mode's clock and
port budgets from the sign-off configuration, with the inputs that its SDC
holds. The SoC side's port delays are the block's budgets, and its port
registers are clocked at the ends of the insertion range that the view
gives. A missing view fails the check. Every port must be in both views, every
input but the held ones must have setup and hold arcs, nothing may be
unconstrained and no slack may be negative. The figures of each port group
are given in the Integration notes (Consumer check).

It was seen to fail on a copy of the views made at run time
(``tests/cases/check_views``), with ``reg_we`` taken out of the LEF,
``ro_ready`` out of the typical functional view, ``scan_en`` and the setup
arc of ``scan_in[3]`` out of the typical shift view, and the fast shift view
left out. OpenROAD linked that copy with warnings only, and the check
reported the pins and the arc missing and the view absent.

Figures of release 1.3
----------------------

.. figures: begin checks

Figures of the own checks on the sign-off runs ``quad_record_13`` and ``top_record_13`` at commit ``46e50af``, written by
``scripts/release_figures.py`` from the records in ``build/checks``.

Scan shift, chains traced in the routed netlists:

===========  ======  =============  ======  ==============  ==========
Level        Chains  Flops a chain  Flops   Off the chains  Bits wrong
===========  ======  =============  ======  ==============  ==========
corr_quad    2       1551           3,102   0               0
sabine_corr  10      1551 to 1798   16,004  0               0
===========  ======  =============  ======  ==============  ==========

Flat timing of the top with the partitions' netlists against the levels' own timing,
worst slacks in ns:

=====  ============  ==========  =============  =========  ============
Mode   Corner        Flat setup  Levels' setup  Flat hold  Levels' hold
=====  ============  ==========  =============  =========  ============
func   ff_n40C_1v95  4.661       1.931          0.118      0.098
func   ss_100C_1v60  0.447       0.417          0.447      0.447
shift  ff_n40C_1v95  16.795      8.808          0.118      0.098
shift  ss_100C_1v60  10.881      7.668          0.447      0.447
=====  ============  ==========  =============  =========  ============

Partition budgets path by path in the functional mode, the smallest margin of each
port group over the four partitions (maximum budgets at ss_100C_1v60, minimum budgets at
each corner), in ns:

=============================  =======  ============  ========  =====================  ==========  ========  ======
Group                          Budget   Corner        Instance  Pin                    Budget, ns  Top side  Margin
=============================  =======  ============  ========  =====================  ==========  ========  ======
``cfg_ inputs``                maximum  ss_100C_1v60  u_quad0   ``cfg_addr[5]``        3.70        2.655     1.045
``cfg_ inputs``                minimum  ff_n40C_1v95  u_quad2   ``cfg_wdata[19]``      0.00        0.166     0.166
``cfg_ inputs``                minimum  ss_100C_1v60  u_quad2   ``cfg_wdata[19]``      0.00        0.602     0.602
``cfg_rdata, cfg_lane_error``  maximum  ss_100C_1v60  u_quad0   ``cfg_rdata[4]``       7.00        4.150     2.850
``cfg_rdata, cfg_lane_error``  minimum  ff_n40C_1v95  u_quad2   ``cfg_rdata[5]``       -0.30       0.173     0.473
``cfg_rdata, cfg_lane_error``  minimum  ss_100C_1v60  u_quad3   ``cfg_lane_error[1]``  -0.45       0.295     0.745
``ev_ready``                   maximum  ss_100C_1v60  u_quad2   ``ev_ready[1]``        7.50        5.904     1.596
``ev_ready``                   minimum  ff_n40C_1v95  u_quad3   ``ev_ready[0]``        -0.25       -0.026    0.224
``ev_ready``                   minimum  ss_100C_1v60  u_quad0   ``ev_ready[1]``        -0.25       -0.029    0.221
``ev_valid, ev_data``          maximum  ss_100C_1v60  u_quad0   ``ev_data[45]``        7.50        5.699     1.801
``ev_valid, ev_data``          minimum  ff_n40C_1v95  u_quad2   ``ev_data[44]``        -0.50       -0.214    0.286
``ev_valid, ev_data``          minimum  ss_100C_1v60  u_quad2   ``ev_data[44]``        -0.50       -0.486    0.014
``fl_ outputs``                maximum  ss_100C_1v60  u_quad1   ``fl_valid``           10.00       8.512     1.488
``fl_ outputs``                minimum  ff_n40C_1v95  u_quad3   ``fl_data[36]``        -0.10       -0.011    0.089
``fl_ outputs``                minimum  ss_100C_1v60  u_quad0   ``fl_data[16]``        -0.10       -0.001    0.099
``fl_ready``                   maximum  ss_100C_1v60  u_quad3   ``fl_ready``           5.20        2.979     2.221
``fl_ready``                   minimum  ff_n40C_1v95  u_quad1   ``fl_ready``           0.00        0.137     0.137
``fl_ready``                   minimum  ss_100C_1v60  u_quad1   ``fl_ready``           0.00        0.668     0.668
``rst_n``                      maximum  ss_100C_1v60  u_quad3   ``rst_n``              6.80        4.253     2.547
``rst_n``                      minimum  ff_n40C_1v95  u_quad0   ``rst_n``              0.00        0.404     0.404
``rst_n``                      minimum  ss_100C_1v60  u_quad0   ``rst_n``              0.00        1.320     1.320
``scan_in``                    maximum  ss_100C_1v60  u_quad3   ``scan_in[1]``         9.90        8.454     1.446
``scan_in``                    minimum  ff_n40C_1v95  u_quad1   ``scan_in[1]``         -0.10       -0.054    0.046
``scan_in``                    minimum  ss_100C_1v60  u_quad1   ``scan_in[1]``         -0.10       -0.034    0.066
``scan_out``                   maximum  ss_100C_1v60  u_quad2   ``scan_out[1]``        9.60        8.420     1.180
``scan_out``                   minimum  ff_n40C_1v95  u_quad0   ``scan_out[0]``        -0.10       0.065     0.165
``scan_out``                   minimum  ss_100C_1v60  u_quad0   ``scan_out[0]``        -0.10       0.124     0.224
=============================  =======  ============  ========  =====================  ==========  ========  ======

Port registers' clock arrival against the mean of the level's own registers, partitions
traced, in ns (the bar is 0.5 ns at ss_100C_1v60 for the top):

===========  ============  ==============  =====  ========  ======  ========  ====
Level        Corner        Port registers  Mean   Earliest  Latest  Farthest  Bar
===========  ============  ==============  =====  ========  ======  ========  ====
corr_quad    ss_100C_1v60  1,645           1.762  1.704     1.851   0.089     0.30
corr_quad    tt_025C_1v80  1,645           0.972  0.949     1.018   0.046     0.30
corr_quad    ff_n40C_1v95  1,645           0.652  0.638     0.688   0.036     0.30
sabine_corr  ss_100C_1v60  624             4.473  4.184     4.808   0.322     0.50
sabine_corr  tt_025C_1v80  624             2.456  2.321     2.675   0.207     0.50
sabine_corr  ff_n40C_1v95  624             1.639  1.564     1.800   0.152     0.50
===========  ============  ==============  =====  ========  ======  ========  ====

At the top, ss_100C_1v60, by group:

===========  =========  ========  ======  ======================  ======================================================
Group        Registers  Earliest  Latest  Farthest from the mean  Register
===========  =========  ========  ======  ======================  ======================================================
sabine_corr  148        4.184     4.531   -0.303                  ``u_skid.ro_data[5]$_DFFE_PP_``
u_quad0      119        4.489     4.592   0.106                   ``u_quad0/u_zone_table.g_row[54].stored[0]$_DFF_PN0_``
u_quad1      119        4.696     4.799   0.313                   ``u_quad1/u_zone_table.g_row[54].stored[0]$_DFF_PN0_``
u_quad2      119        4.705     4.808   0.322                   ``u_quad2/u_zone_table.g_row[54].stored[0]$_DFF_PN0_``
u_quad3      119        4.357     4.460   -0.130                  ``u_quad3/g_lane[1].u_ingress.head_word[9]$_DFFE_PP_``
===========  =========  ========  ======  ======================  ======================================================

Static IR drop at the workload's power: 0.005% in the partition (limit 1.0%), 0.517% at
the top (limit 2.0%), 0.522% together (limit 3.0%).

Metal density of the GDS files, in percent:

===========  =====  =====  =====  =====  =====  =====
Level        li1    met1   met2   met3   met4   met5
===========  =====  =====  =====  =====  =====  =====
corr_quad    28.54  30.24  10.68  12.13  13.17  0.00
sabine_corr  18.48  24.35  13.72  9.55   9.14   14.92
===========  =====  =====  =====  =====  =====  =====

The top's routed wire off its layer's tracks (limit 10%):

=====  ========  ==================  ========
Layer  Wire, mm  Off the tracks, mm  Share, %
=====  ========  ==================  ========
met1   911.5     10.1                1.11
met2   629.1     20.4                3.24
met3   779.6     8.5                 1.09
met4   244.5     16.6                6.79
met5   105.1     0.3                 0.26
all    2669.8    55.9                2.09
=====  ========  ==================  ========

.. figures: end checks

Figures of release 1.2
----------------------

Run by the own-checks step of ``make signoff`` with ``--record`` at commit
``6d9f23c`` (release 1.2), on the sign-off runs ``quad_record_6`` and
``top_record_6``, which passed at both levels. The views check ran at the end
of the same run, after its ``make handoff`` step.

===============  ===========  ========================================================================
Check            Level        Result
===============  ===========  ========================================================================
scan             corr_quad    PASS, chains of 1,551 and 1,551 flops (3,102, none off a chain)
scan             sabine_corr  PASS, ten chains: 8 x 1,551 through the partitions, 1,798 and 1,798 in
                              the top (16,004 flops, none off a chain), 1,998 cycles at 40 ns
flat             corr_quad    PASS, setup 0.415 ns flat against 0.417, hold 0.098 against 0.098 (fast)
flat             sabine_corr  PASS, func setup 0.471 ns flat against 0.418 (slow), func hold 0.109
                              against 0.098 (fast), shift setup 11.603 against 7.668 (slow); every
                              budgeted pin within its budget, smallest margins 0.92 ns (maximum,
                              ``cfg_addr[5]`` of ``u_quad0``) and 0.11 ns (minimum, ``scan_in[0]`` of
                              ``u_quad0`` at the fast corner)
floorplan        both         PASS, 50.06% of the partition's core, channels 39.10, 39.10, 39.10 um
ir               both         PASS, top 0.530% (estimate, SRAMs at 6 mW), partition 0.005%, together
                              0.535% against 3.0%
port skew        corr_quad    PASS, 1,645 of 3,102 registers, 0.089 ns (slow) against 0.300
port skew        sabine_corr  PASS, 686 port registers with the partitions' traced, 0.150 ns (slow),
                              0.090 ns (typical), 0.076 ns (fast) against 0.500
latency-netlist  both         PASS, flush 5 and drain 6 cycles at every bank
density          corr_quad    PASS, li1 28.5%, met1 30.2%, met2 10.7%, met3 12.1%, met4 13.2%
density          sabine_corr  PASS, li1 18.5%, met1 24.4%, met2 13.8%, met3 9.4%, met4 9.2%, met5
                              14.8%
tracks           sabine_corr  PASS, 2.44% of 2,659 mm off the tracks, at most 9.59% on met4
views            sabine_corr  PASS, 374 ports in the LEF and all six Liberty views, worst setup
                              1.492 ns (``ro_``, slow), worst hold 0.178 ns (``ro_``, fast)
===============  ===========  ========================================================================

Every bad input in ``tests/cases`` failed as expected in ``make
own-checks-cases`` at commit ``6d9f23c``, the new cases of the flat
check's budgets, the port-skew trace into a partition and the track share
among them.
