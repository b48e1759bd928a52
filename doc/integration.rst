Integration notes
=================

Sabine-CORR is delivered as one hard block, ``sabine_corr``, for the lidar
SoC's top level. It holds four instances of the hardened partition
``corr_quad`` and eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros, on a
3,200 x 1,690 um die in sky130 with the sky130_fd_sc_hd cells. The ports,
protocols and registers are specified in the interface notes (Sabine-CORR
interfaces).

Hand-off views
--------------

From release 1.4 the block is release 1.3 with ECO 1 (``doc/eco_1.rst``).
``make handoff`` rebuilds the views from the ECO's routed top and the
partition's routed database and writes them into ``build/handoff/``, and
``make check-views`` then reads them as the SoC will, with the ECO's
configuration (see Consumer check). Release 1.3's views stay buildable by
``make handoff-frozen`` into ``build/handoff-frozen/``, and
``make check-views-frozen`` reads those. ECO 1 keeps every port, pin and
budget, so the tables below hold for both; only the timing figures of the
views can move, and those of release 1.4 are in its release record. Release 1.3's views were written and read
by the ``make handoff`` and ``check-views`` steps of the record runs
``quad_record_13`` and ``top_record_13`` at commit ``46e50af``
(``runs/runs.csv``): the consumer check passed on all 374 ports in both
modes at the three corners. Their insertion delays and each port group's
worst slack are in Figures of the release 1.3 views, near the end, written
from the check's record by ``scripts/release_figures.py``. The other tables
of these notes give release 1.2's views (``quad_record_6`` and
``top_record_6``, commit ``6d9f23c``) where they say so and were not read
again; an SoC must take the release 1.3 views themselves. Release 1.3
changed the top's clock tree, its placement and the partitions' clock
delays, so the block's insertion delay and port timing moved. Both levels
changed in release 1.2: the partition was laid out again on its new budgets,
and the top's clock reaches the partitions through delay cells.

==================================  =================  ======================================
File                                Make step          Content
==================================  =================  ======================================
``sabine_corr.gds``                 ``top-final``      the block, with the partitions' and
                                                       SRAMs' layouts merged
``sabine_corr.lef``                 ``handoff``        abstract for the SoC's floorplan, pins
                                                       on met2 at the north edge,
                                                       obstructions up to met5
``sabine_corr_<corner>.lib``        ``handoff``        timing views of the functional mode at
                                                       ss_100C_1v60, tt_025C_1v80 and
                                                       ff_n40C_1v95 (see Timing views)
``sabine_corr_shift_<corner>.lib``  ``handoff``        timing views of the shift mode at the
                                                       same corners
``sabine_corr_<corner>.spef``       ``handoff``        the top's parasitics at each corner
``sabine_corr.v``                   ``top-final``      final netlist, the partitions
                                                       instantiated as modules
``corr_quad.v``                     ``quad-final``     the partition's final netlist
``corr_quad_<corner>.spef``         ``quad-views``     the partition's parasitics at each
                                                       corner
``sabine_corr.<mode>.sdc``          committed          constraints of the modes ``func`` and
                                                       ``shift`` (``constraints/``)
``pin_order.txt``                   ``top-floorplan``  the north-edge pin order, west to east
                                                       (see Pins)
``corr_quad_budgets.toml``          committed          the partition's sign-off configuration
                                                       with its port budgets
                                                       (``signoff/corr_quad.toml``)
``corr_quad_budgets.rst``           ``handoff``        the partition's budgets table (see
                                                       Partition budgets)
==================================  =================  ======================================

``make handoff`` copies the files that other steps make.

The partition's views (LEF, Liberty at each corner, GDS, netlist and SPEF)
are in ``build/corr_quad/views`` and ``build/corr_quad/results`` and go with
the hand-off for flat timing.

Timing views
~~~~~~~~~~~~

The block has a timing view for each mode at each corner. Each is written
from the routed database with the top's parasitics at that corner and the
partitions' views, in a session of its own, from the mode's constraints
without their input drivers. A view's library is named like its file
(``sabine_corr_shift_ss_100C_1v60``), and both modes' libraries hold the
cell ``sabine_corr``, so the SoC loads the view of the mode that it times:

=========  ==================================  =======  ===========================
Mode       View                                Clock    ``scan_en``, ``test_mode``
=========  ==================================  =======  ===========================
``func``   ``sabine_corr_<corner>.lib``        12.8 ns  0, 0
``shift``  ``sabine_corr_shift_<corner>.lib``  40 ns    1, 1
=========  ==================================  =======  ===========================

A functional view holds:

- the clock insertion delay on ``clk``, as a minimum and a maximum clock
  tree path (table below), and a minimum period of 12.16 ns at
  ss_100C_1v60, 6.41 ns at tt_025C_1v80 and 4.16 ns at ff_n40C_1v95, all
  three estimates (see below);
- a setup and a hold arc against the rising edge of ``clk`` on every input
  but ``rst_n``, ``scan_en`` and ``test_mode``, and a setup arc only on
  ``rst_n``;
- two clock-to-output arcs on every output, the late times and the early
  times (the group with an ``sdf_cond``);
- pin capacitances and the slew and load limits.

Every arc counts from the ``clk`` pin and includes the insertion delay. The
port budgets behind the arcs count from the mean clock arrival at the
block's port registers, a figure that the views do not give. The SoC must
clock its own port registers within the insertion range below, where the
consumer check shows every port closing. The range of the views of
``top_record_6``, with releases 1.0 and 1.1 for comparison:

==============  ============  ============  ===============  ===============
Corner          Earliest, ns  Latest, ns    Release 1.1, ns  Release 1.0, ns
==============  ============  ============  ===============  ===============
ss_100C_1v60    3.71          4.13          2.93 to 4.06     4.43 to 5.28
tt_025C_1v80    2.00          2.28          1.63 to 2.23     2.46 to 2.95
ff_n40C_1v95    1.31          1.52          1.09 to 1.46     1.64 to 1.95
==============  ============  ============  ===============  ===============

The figures are for a rising edge with no slew at the pin. A 0.5 ns slew
adds about 0.24 ns at ss_100C_1v60. In release 1.2 the partitions' clock pins
are reached through a delay cell each, so that their lane registers are
clocked with the block's other port registers, and the top's flops are
reached later at the lower placement density. The range at ss_100C_1v60 is
therefore 0.07 to 0.78 ns later than in release 1.1 and much narrower
(0.43 ns against 1.13 ns), and an SoC that was timed against the views of an
earlier release must be timed again.

The SRAMs are timed inside the views with their typical-only view and a 10%
derate. No port arc passes an SRAM, since every port is registered at its
first or last cell and ``ro_ready`` drives only the readout skid buffer's
load enables. The minimum period covers the paths at the SRAM pins too, so
it is an estimate.

The views of both modes leave out:

- arcs on ``scan_en`` and ``test_mode``, which each mode holds constant,
  and a hold arc on ``rst_n``, whose release the block retimes in function
  and which is static in shift;
- the input drivers of the block's constraints, so that the SoC's own
  drivers count;
- power, since the views hold no leakage or internal power;
- metal fill, which the SPEF does not hold either (see Metal fill).

Shift views
~~~~~~~~~~~

The shift views were first written by ``make handoff`` at commit
``edcf21f`` from the routed databases of release 1.1 (``top_release_2`` and
``quad_release_2``), which were not rebuilt. The functional views and the
LEF of that run are the same, byte for byte, as those of the release.

A shift view holds the same pins and arcs as the functional view of its
corner, and every arc but the setup arc of ``rst_n`` has the same values.
The kit's scan flops check setup and hold at both their data and their scan
inputs whatever the scan enable, so ``scan_in`` has its setup and hold arcs
and ``scan_out`` its clock-to-output arcs in both modes, and the functional
ports keep theirs in shift. The minimum period on ``clk`` is also the
functional view's (12.16 ns at ss_100C_1v60). The 40 ns period and the 20 ns
scan budgets are not part of a view, and the SoC applies them.

==============  ==============  ============  ===============  ==============
Corner          ``scan_in``     ``scan_in``   ``scan_out``     ``rst_n``
                setup, ns       hold, ns      clock to         setup, ns
                                              output, ns
==============  ==============  ============  ===============  ==============
ss_100C_1v60    -1.78 to -0.39  1.19 to 2.42  5.32 to 7.77     6.09 to 6.13
tt_025C_1v80    -1.06 to -0.34  0.75 to 1.39  2.83 to 4.13     3.26 to 3.43
ff_n40C_1v95    -0.68 to -0.31  0.54 to 0.89  1.85 to 2.64     2.10 to 2.29
==============  ==============  ============  ===============  ==============

The figures span the ten bits and both edges at zero slew, and the
clock-to-output times run from the earliest to the latest at a 15 fF load.
In shift mode ``test_mode`` takes ``rst_n`` past ``reset_sync`` to the reset
of every register through its buffer tree, so its setup arc lies later than
in the functional view, by 9.48 ns at ss_100C_1v60 (-3.39 ns in the
functional view), 5.07 ns at tt_025C_1v80 (-1.81 ns) and 3.27 ns at
ff_n40C_1v95 (-1.16 ns).

``scan_en`` and ``test_mode`` have no arcs in either view, and the SoC must
hold both at 1 when it times with a shift view. The switch of ``scan_en``
between shift and capture is therefore timed by neither view, and neither
mode of the block's sign-off times it.

Pins
----

Every signal pin is on the north edge, in the order of the floorplan notes
(Top floorplan, Pins), which follows the TDC array's columns:
lanes 0 and 1, the clock, reset and test pins, lanes 2 and 3, the readout,
lanes 4 and 5, the register port, lanes 6 and 7. The pad ring and the
laser driver hold the other three sides, which carry only the supply.

The pin order is written by the top's pin script
(``flow/sabine_corr/pins.tcl``) when the floorplan places the pins, into
``build/sabine_corr/results/pin_order.txt``, and ``make handoff`` copies it.
The committed copy is ``doc/pin_order.txt``, which ``make pin-order-doc``
refreshes from the floorplan. The file is plain text. Lines that begin with
``#`` are comments, and the first one names the script. Every other line is
one signal pin, 374 in all, west to east, in five columns:

==============  ==============================================================
Column          Content
==============  ==============================================================
``pin``         port name, with the bit in brackets (``ev_data[0]``)
``direction``   ``input`` or ``output``
``layer``       ``met2``
``x_um``        x of the pin's centre from the die's west edge, in um, to
                0.001 um
``width_um``    width of the pin shape, in um (0.280)
==============  ==============================================================

Every pin shape reaches 2.0 um into the die from its north edge at
y = 1,690 um.

Partition budgets
-----------------

The partition's port budgets go out beside its sign-off configuration.
``corr_quad_budgets.toml`` is that configuration, and its ``timing.port``
entries are the budgets that sign-off reads. ``corr_quad_budgets.rst`` is
the section Budgets of the partition notes (Partition budgets and
floorplan), table and notes, written by ``scripts/doc_section.py`` during
``make handoff``, so it always matches the committed notes. It gives each
budget with its derivation, the top's and the partition's need. The SoC
needs the budgets only to time the block flat across its levels.

Clock and timing
----------------

- ``clk`` is 78.125 MHz (12.8 ns), the TDC reference divided by eight. In
  shift mode it runs at 25 MHz (40 ns).
- Every port budget counts from the mean clock arrival at the block's port
  registers: event lanes 5.1 ns, register port 5.8 ns, readout 6.4 ns, input
  and output, with a driver of ``sky130_fd_sc_hd__buf_2`` and a 15 fF load.
  Scan ports have 6.4 ns in ``func`` and 20 ns in ``shift``.
- The SoC sees the block's clock insertion delay in the Liberty views and
  must clock its port registers within that range (see Timing views).
- ``ro_ready`` reaches the readout skid buffer's load enables directly, so
  the SoC may drop it in any cycle without losing a beat.

Reset and modes
---------------

- ``rst_n`` asserts asynchronously and is released inside the block two
  edges after the pin rises. The TDC array must be reset together with the
  block, so that every lane starts at zone 0 of a new frame.
- Software loads the code (``CODE``), the centers (``ZONE_SEL`` and
  ``ZONE_DATA``) and ``THRESHOLD``, then sets ``CTRL.enable``. The block
  clears its banks for 512 cycles after reset and arms no zone before both
  are done.
- ``scan_en`` and ``test_mode`` are both 0 in function. In shift both are 1,
  and ``test_mode`` takes the reset straight from the pin. With
  ``test_mode`` at 1 and ``scan_en`` at 0 (capture) the block works as in
  function, and ``rst_n`` resets every register directly. Ten chains:
  ``scan_in[i]`` to ``scan_out[i]``, chains 0 to 7 in the partitions
  (``u_quad(i/2)``) and chains 8 and 9 in the top.

Power
-----

- One supply pair, ``VDD`` and ``VSS``, at 1.8 V. The block's grid is met4
  and met5 and is fed from the pad ring at the west, south and east edges,
  at the points listed in ``build/sabine_corr/power_sources.toml``.
- The static IR-drop budget of 3% per rail is shared: 2.0% for the top's
  grid and 1.0% inside a partition.
- In ``top_record_6`` and ``quad_record_6`` the static drop is 0.530% in the
  top's grid and 0.005% in a partition, 0.535% together (0.537% in release
  1.1). The top's figure and the sum are estimates, because each SRAM is
  taken at 6 mW.
- Sign-off of ``top_record_6`` puts the block at 126.2 mW under the
  workload, of which 110.0 mW is in the partitions and SRAMs and 16.2 mW in
  the top's own cells (126.6 and 16.0 mW in release 1.1, 127.7 and 17.1 mW
  in release 1.0). About 83 mW is
  the eight SRAMs' share, an estimate from their typical Liberty power with
  the 6 mW per macro that the limits add. The Liberty views hold no power.

Metal fill
----------

The block's GDS holds no metal fill. In ``top_record_6`` its metal density
over the whole die is at most 24.4% on met1 and 14.8% on met2 to met5, the
highest on met5, within the kit's density deck. The partition's is at most
30.2% (Own sign-off checks, Figures of release 1.2). Fill is left
to the chip's finishing. Fill adds coupling capacitance that the block's views
and SPEF do not hold, so the block's timing should be checked again on the
filled layout.

Consumer check
--------------

``make check-views`` reads the hand-off's views into OpenROAD as the SoC
will, one view a session, each mode's at every corner. It fails when a view
is missing, does not load or links only with a warning, and when a port is
missing from the LEF or the Liberty view, lacks its arcs, is unconstrained or
has a negative slack. The session is
``scripts/check_views.tcl``. ``scripts/check_views.py`` writes the SoC
netlist, runs the sessions, judges them and records the figures in
``build/checks/views.json``.

- The SoC netlist is written at run time from the port list of
  ``sabine_corr.v``. It holds the block as a black box, each port wired
  straight to a port of the SoC.
- The session reads the technology and cell LEFs, ``sabine_corr.lef``, the
  cells' Liberty for the corner and the mode's view, and links.
- The clock, its uncertainties and the port budgets of each mode are read
  from the block's sign-off configuration (``signoff/sabine_corr.toml`` with
  its limits), and the held inputs and the bound on ``rst_n`` from the
  mode's SDC. ``clk`` has 12.8 ns in ``func`` and 40 ns in ``shift``, with
  0.38 ns of setup and 0.05 ns of hold uncertainty in both.
- The SoC's port registers are clocked at the block's insertion delay.
  Because the view gives only its range, setup launches at the latest and
  captures at the earliest insertion, and hold the other way round.
- Each port's budget is the SoC's input or output delay from those
  registers, with a minimum of 0 ns. The block's arcs must fit the rest of
  the period. ``rst_n`` gets what the block's bound on it leaves of the
  period (6.4 ns in ``func``, 20 ns in ``shift``), with no hold check.
- ``scan_en`` and ``test_mode`` are held at 0 in ``func`` and at 1 in
  ``shift``. Inputs are driven by ``sky130_fd_sc_hd__buf_2`` and outputs
  carry 15 fF.

On the views of release 1.2 (the ``check-views`` step of the record run at
commit ``6d9f23c``, after ``top_record_6``) every view of both modes loaded
and linked without a warning, all 374 ports are in each, every port but
``scan_en`` and ``test_mode`` has its arcs, and no path is unconstrained. The
worst slack of each port group in the functional mode, in ns:

===========  ========  ========  ========  ========  ========  ========
Group        ss setup  ss hold   tt setup  tt hold   ff setup  ff hold
===========  ========  ========  ========  ========  ========  ========
``ev_``      2.393     1.684     4.781     0.780     5.665     0.455
``reg_``     3.078     0.949     4.745     0.406     5.391     0.228
``ro_``      1.492     0.760     3.552     0.341     4.406     0.178
``scan_``    2.123     0.825     3.961     0.365     4.701     0.195
``rst_n``    5.662     \-        5.768     \-        5.809     \-
===========  ========  ========  ========  ========  ========  ========

``test_mode`` and ``scan_en`` (in ``scan_``) are held at 0 and have no
slack. ``rst_n`` has no hold check. The ss, tt and ff columns are
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95. No figure in the table rests
on the SRAM's typical-only view, since no port path passes an SRAM.

The smallest setup margin is at ``ro_`` at ss_100C_1v60, and the smallest
hold margin at ``ro_`` at ff_n40C_1v95. Against release 1.1 (0.387 ns of
setup at ``ro_`` and 0.038 ns of hold at ``ev_``) both grew, because the
narrower insertion range leaves less between the SoC's earliest and latest
register. Against the views of release 1.0 (``top_release_1``) the worst
setup was 1.227 ns (``ro_``) and the worst hold 0.077 ns (``ev_``).

With the SoC's registers on the ``clk`` pin's own edge instead, a trial of the
same session on the views of release 1.0 at ss_100C_1v60 missed hold by up to
3.93 ns at the inputs and setup by up to 1.43 ns at the outputs, so the
insertion delay must not be left out of the SoC's timing. The trial was not
repeated on the views of release 1.1.

The shift views were first checked at commit ``edcf21f``, on the views of
release 1.1 (see Shift views). On the views of ``top_record_6`` the worst
slack of each port group in shift mode, in ns:

===========  ========  ========  ========  ========  ========  ========
Group        ss setup  ss hold   tt setup  tt hold   ff setup  ff hold
===========  ========  ========  ========  ========  ========  ========
``ev_``      29.593    1.684     31.981    0.780     32.865    0.455
``reg_``     30.278    0.949     31.945    0.406     32.591    0.228
``ro_``      28.692    0.760     30.752    0.341     31.606    0.178
``scan_``    15.723    0.825     17.561    0.365     18.301    0.195
``rst_n``    10.499    \-        14.743    \-        16.442    \-
===========  ========  ========  ========  ========  ========  ========

``test_mode`` and ``scan_en`` are held at 1 here. The hold figures equal the
functional ones, because the arcs and the minimum budgets are the same. The
smallest setup margin is at ``rst_n``, whose arc carries the reset tree, and
the scan ports keep 15.723 ns at ss_100C_1v60 against their 20 ns budgets.

``make check-views-cases`` runs the check on a bad input made at run time
from the hand-off, at tt_025C_1v80 and ff_n40C_1v95:

- the LEF without ``reg_we``;
- the typical functional view without ``ro_ready``;
- the typical shift view without ``scan_en`` and without the setup arc of
  ``scan_in[3]``;
- no fast shift view.

OpenROAD links the broken views with warnings only. The check fails on
them, reporting the missing pins and arcs, the warnings and the missing view,
as ``tests/cases/check_views/expected.txt`` lists. It did so at commit
``edcf21f``.

Figures of the release 1.3 views
--------------------------------

.. figures: begin integration

Figures of the hand-off views of the sign-off runs ``quad_record_13`` and ``top_record_13`` at commit ``46e50af``, as the
consumer check read them, written by ``scripts/release_figures.py`` from its record.

Clock insertion delay on ``clk`` in the functional views (rising edge, no slew at the pin):

============  ============  ==========
Corner        Earliest, ns  Latest, ns
============  ============  ==========
ss_100C_1v60  3.88          4.68
tt_025C_1v80  2.14          2.58
ff_n40C_1v95  1.43          1.72
============  ============  ==========

Worst slack of each port group in the consumer check, every port timed, in ns:

=====  ============  =========  =====  ======  ======
Mode   Corner        Group      Ports  Setup   Hold
=====  ============  =========  =====  ======  ======
func   ss_100C_1v60  ``ev_``    208    2.037   1.325
func   ss_100C_1v60  ``reg_``   75     3.697   0.456
func   ss_100C_1v60  ``ro_``    67     1.755   0.830
func   ss_100C_1v60  ``rst_n``  1      5.512   no arc
func   ss_100C_1v60  ``scan_``  21     2.069   0.595
func   tt_025C_1v80  ``ev_``    208    4.592   0.628
func   tt_025C_1v80  ``reg_``   75     5.088   0.216
func   tt_025C_1v80  ``ro_``    67     3.790   0.378
func   tt_025C_1v80  ``rst_n``  1      5.710   no arc
func   tt_025C_1v80  ``scan_``  21     3.896   0.269
func   ff_n40C_1v95  ``ev_``    208    5.567   0.372
func   ff_n40C_1v95  ``reg_``   75     5.642   0.107
func   ff_n40C_1v95  ``ro_``    67     4.634   0.229
func   ff_n40C_1v95  ``rst_n``  1      5.800   no arc
func   ff_n40C_1v95  ``scan_``  21     4.668   0.136
shift  ss_100C_1v60  ``ev_``    208    29.237  1.325
shift  ss_100C_1v60  ``reg_``   75     30.897  0.456
shift  ss_100C_1v60  ``ro_``    67     28.955  0.830
shift  ss_100C_1v60  ``rst_n``  1      9.441   no arc
shift  ss_100C_1v60  ``scan_``  21     15.669  0.595
shift  tt_025C_1v80  ``ev_``    208    31.792  0.628
shift  tt_025C_1v80  ``reg_``   75     32.288  0.216
shift  tt_025C_1v80  ``ro_``    67     30.990  0.378
shift  tt_025C_1v80  ``rst_n``  1      14.121  no arc
shift  tt_025C_1v80  ``scan_``  21     17.496  0.269
shift  ff_n40C_1v95  ``ev_``    208    32.767  0.372
shift  ff_n40C_1v95  ``reg_``   75     32.842  0.107
shift  ff_n40C_1v95  ``ro_``    67     31.834  0.229
shift  ff_n40C_1v95  ``rst_n``  1      16.039  no arc
shift  ff_n40C_1v95  ``scan_``  21     18.268  0.136
=====  ============  =========  =====  ======  ======

.. figures: end integration

Figures that rest on typical-only SRAM models
---------------------------------------------

The SRAM macro ships only a typical Liberty view (tt, 1.8 V, 25 C). Sign-off
times it at the slow and fast corners with that view and a 10% derate, so
these figures are estimates:

- setup and hold slack on every path into or out of an SRAM: the bank
  request registers to the address, mask and data pins, port 1's read data
  to its read register, and the one-cycle add from the read register to
  ``din0``;
- the fixed latency's timing closure at edges 2 to 6 of the drain and the
  flush (the cycle counts themselves are exact);
- the SRAMs' share of power and IR drop, which is taken as 6 mW for each
  macro at full activity.

Where these notes give such a figure, it is marked as an estimate where it
stands: the views' minimum period (Timing views) and the IR drop and power
(Power). The notes give no slack at an SRAM pin and no timing of the fixed
latency.
