Top floorplan
=============

The top ``sabine_corr`` is a wide rectangle with the four partitions in a row
along the north edge and the eight SRAMs in two rows of four below them. Between
the SRAM rows lies the band, which holds most of the top's own logic: crossbar,
bank pipelines, sequencer, readout FIFO and peak tracker. The link entries sit
in the link strip under their partitions. All signal pins are on the north
edge. The pad ring holds the other three sides and
feeds the power grid from them.

The scripts in ``flow/sabine_corr`` place every macro and pin from the sizes that
they read from the views, so the figures below follow the partition when its
outline changes. The outline itself is a setting of the flow and is fixed at
RTL freeze.

The notes describe the layout of release 1.2, signed off in the record run
``top_record_6`` at commit ``6d9f23c`` and rebuilt unchanged by the release
run ``top_release_3`` at commit ``5378cbf``. Release 1.2 kept the outline,
pins, strips and power grid of releases 1.0 and 1.1 and changed the placement
of two register groups, the layer plan, the density, the partitions' clocks
and the partition budgets (``runs/sabine_corr/release_1_2_trials.rst``).

Outline
-------

The die is 3,200 x 1,690 um with a core inset of 2.76 um in x (six sites) and
2.72 um in y (one row), so the core origin lies on the site, row and met4 track
grids. The first outline was 1,600 um high. It grew by 80 um (5%) because the
link strip needs about 140 um of height for its wires, and the first outline had
only 55 um to spare (see Routability). The last 10 um were added above the core
for the register port's wires: once the partition's clock gates ran in reset,
the rebuilt top left three gcell edges of the pin strip over the east channel
short of real tracks at global route, where the 75 register pins fan in toward
the 40 um channel. The core keeps its height, so the pin strip gained routing
space only. The outline is fixed at RTL freeze.

From north to south the die holds these strips. The heights are for the
present partition of 684.94 x 446.08 um.

====================  ==========  ==========================================================
Strip                 Height, um  Rule
====================  ==========  ==========================================================
pin strip             41.68       at least 40 um from the die edge, for the pins, their
                                  escapes and the readout skid buffer; the top 12.72 um have
                                  no rows
partitions            446.08      partition height, bottom edge on the row grid
link strip            144.00      at least 139.1 um, for the link entries, port 1's read
                                  registers of row A and the buses along the strip
SRAM row A            416.54      banks 0 to 3, R0, bottom edge on the 6.9 um grid
band                  200.10      29 steps of 6.9 um, so both band edges lie on the grid
SRAM row B            416.54      banks 4 to 7, MX
south strip           22.34       what is left, at least 20 um, for port 1's read registers
                                  of row B
====================  ==========  ==========================================================

The stack is built from the top down, and the south strip takes what remains.
A strip of less than about 20 um between a macro and the core edge loses its
rows when they are cut around the macros, so the floorplan stops if the south
strip is narrower than that. The pin strip keeps 27.28 um of rows for the same
reason and because the skid buffer sits in it.

The link strip height follows from its horizontal demand. At its busiest point,
beside the spine, it carries the shared ``cfg_`` bus (45 wires) along the whole
strip, the four ``cfg_rdata`` buses (128) on their way to the OR at the spine,
the 32-bit buses of row A's read registers and the 24-bit flush word buses on
their way to the gaps, and the flush requests to the eight arbiters, about 300
wires. met1, met3 and met5 give 4.7 tracks per micron of height, 3.6 after the
route stage's reserve, and the cells in the strip take about a third of met1.
That leaves about 2.2 wires per micron, or some 140 um.

Partitions
----------

The partitions ``u_quad0`` to ``u_quad3`` are placed west to east in R0. The row
is centred in the core, or put against the west core edge where centring would
leave rows of under 14 um beside it. Each origin is on the 0.92 um met4 pitch,
so the partition's pins stay on the top's tracks. The step between partitions is
the partition width plus 40 um, rounded down to that pitch, so the three
channels are between 39.1 and 40 um wide (39.10 um now).

The middle channel is the spine. It carries the readout north to its pins and
holds the readout skid buffer. The west channel carries the clock, reset and
test pins, and the east channel the register port.

The top routes met1 to met5. The partition's abstract blocks met1 to met4, so
the top crosses a partition on met5 only.

SRAM rows
---------

The SRAM view puts port 0's data pins (``din0``, ``dout0``, ``wmask0``) and two
bits of ``addr0`` on its south edge in met4, and ``dout1`` on its north edge.
The control pins of port 0 are on the west edge and those of port 1 on the east
edge, in met3. Port 0 must face the band, which gives:

- row A, above the band: R0, port 0 on the south edge,
- row B, below the band: MX, port 0 on the north edge.

Port 1's read data then leaves each SRAM on its far edge, where its read data
register sits (link strip for row A, south strip for row B). ``dout1`` can drive
only 0.028 pF, so the register must sit within about 100 um of the pin.

Everything between the partitions and the band passes row A through the gaps
between its SRAMs, so the columns are spread over the core width rather than
lined up under the partition channels. The outer columns keep a 24 um side strip
to the core edge for the control pins on their west and east edges. The three
gaps are then (3,194.48 - 2 x 24 - 4 x 683.10) / 3 = 138.0 um wide, starting at
x 709.8, 1,530.9 and 2,351.5 um. The middle gap lies under the spine. The outer
gaps lie under the inner ends of ``u_quad0`` and ``u_quad3``, 6 and 10 um
outside the outer channels.

Each band edge is a multiple of 6.9 um from the die origin, and each SRAM is
flush with it.

Keep-outs
---------

- Rows are cut 4 um around every macro, and row pieces under 14 um are
  dropped, so every placed cell is within reach of a tap.
- Soft blockages keep global placement out of places that carry wires. Repair
  may still put buffers there.

  - The gaps between SRAM columns, over the height of both rows.
  - The middle gap's mouths, over the height of the band and of the link strip,
    100 um wider than the gap on each side. The wires through the gap fan out
    there, and the readout FIFO, the return register and the sequencer crowded
    them before.

- Hard blockages keep every cell, repair buffers included, out of the
  partition channels over their full height, except the upper half of the
  spine, which stays open for the readout skid buffer. Their row pieces and
  taps are removed after the tap cells are placed (``tapcell.tcl``). Release
  1.3 changed these from soft blockages: repair and the ECO had put up to 250
  buffers and link entry cells in the channels, whose pins and wires took the
  met2 tracks that the wires across the partition row need, and the global
  route of the packed netlist then stopped (``top_t13p``). With the channels
  blocked it needed 10 tracks over the reduced capacity, against 536 in
  release 1.2 (``runs/sabine_corr/release_1_3_trials.rst``).
- The 20 um between the register port's box and the partitions are a soft
  blockage, so that the east channel's mouth carries the port's wires alone.
- After global placement, a link entry cell placed above the partitions'
  bottom edge is moved into the link strip 30 um below them
  (``post_global_place.tcl``); nothing of a link entry lies above the
  partitions.

- Port 1's read register of each bank (``gen_bank[k].u_pipe.read1``) is fenced
  in a box 430 x 10 um beside the SRAM's far edge, under ``dout1``. Without the
  fence global placement pulls these registers to the band, where their loads
  are, and ``dout1`` then drives several hundred microns of wire.

Two more register groups are fenced in the link strip since release 1.2: the
shared ``cfg_`` registers of ``u_cfg`` beside the middle gap's blocked mouth,
and the register port's registers under the east channel (see Placement). No
other register group is fenced. Fences for the link entries, bank
pipelines, arbiters and the band's centre logic were tried, and each raised the
wire length by 30 to 45% and moved the overflow into the band (see
Routability). Without them the placer keeps the link entries under their
partitions and the pipelines beside their banks. The arbiters and the
sequencer's zone close flags sit in the link strip near the partitions' flush
pins, and the readout skid buffer in the pin strip at the spine's north end.

Pins
----

All 374 signal pins are on the north edge in met2, in this order from west to
east.

=========  ==================================================  =====
Group      Pins, west to east within the group                 Count
=========  ==================================================  =====
lanes 0-1  ``ev_`` pins of lanes 0 and 1, over ``u_quad0``     52
test       ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,      24
           ``scan_in[0:9]``, ``scan_out[0:9]``
lanes 2-3  ``ev_`` pins of lanes 2 and 3, over ``u_quad1``     52
readout    ``ro_valid``, ``ro_ready``, ``ro_last``,              67
           ``ro_data[0:63]``
lanes 4-5  ``ev_`` pins of lanes 4 and 5, over ``u_quad2``     52
register   ``reg_req``, ``reg_ack``, ``reg_we``,                 75
           ``reg_addr[0:7]``, ``reg_wdata[0:31]``,
           ``reg_rdata[0:31]``
lanes 6-7  ``ev_`` pins of lanes 6 and 7, over ``u_quad3``     52
=========  ==================================================  =====

- A lane pin is put on the met2 track nearest the partition pin that it feeds,
  so it drops straight down the pin strip. The order within a lane group is
  therefore the partition's own.
- The test, readout and register groups are centred on their channel at a
  pitch of 1.84 um (four met2 tracks). Where the lane pins on either side leave
  less room, the pitch closes down to 0.92 um. The flow stops if a group still
  does not fit.

The exact positions are those of the placed DEF. The order above is the one
handed to chip integration.

Power grid
----------

The grid has one supply pair, ``VDD`` and ``VSS``.

=====  ===========  ========  ========  ==============================================
Layer  Direction    Width um  Pitch um  Use
=====  ===========  ========  ========  ==============================================
met1   east-west    0.48      2.72      rails of the standard cell rows
met4   north-south  1.6       27.14     straps outside the macros, fed at the south
met5   east-west    1.6       27.2      straps over the whole die, fed at west and east
=====  ===========  ========  ========  ==============================================

The partitions and SRAMs bring their supply on met4 (``VDD`` and ``VSS`` on the
partition, ``vccd1`` and ``vssd1`` on the SRAM). A macro grid over each of them
places via4 wherever a met5 strap crosses those pins. The met5 straps run
across the partitions and the SRAMs, since neither uses met5.

Drop
~~~~

The top's share of the drop is 2.0% of 1.8 V, or 36 mV on each rail. We size the
grid for 150 mW over the block (83 mA), with the eight SRAMs at 6 mW each
included. This is a planning figure, to be replaced by the workload's power.

Taking the met5 straps alone, fed from the west and east edges, each rail has a
sheet resistance of 0.0285 x 27.2 / 1.6 = 0.48 ohm per square. With the current
spread evenly over 3,200 x 1,690 um (1.5e-8 A/um2), the drop at the centre is
J R L^2 / 8 = 1.5e-8 x 0.48 x 3,200^2 / 8 = 9.5 mV, or 0.53%. The met4 straps fed
from the south lower this figure. The load is heavier under the partitions than
elsewhere, which raises it, and the margin of more than three times is kept for
that. Sign-off's static IR check gives the figure for the real load.

Feed points
~~~~~~~~~~~

We assume one supply pad pair every 200 um along the west, south and east edges:
eight on each side and sixteen on the south. Each pad feeds the strap of each
rail that lies nearest to it, met5 at its west or east end on the die edge and
met4 at its south end. ``flow/sabine_corr/feed_points.py`` reads the floorplan
DEF and writes these points for sign-off's ``power.sources`` (32 points a rail).
The pad ring must give at least this many supply pads on these three sides.

Placement
---------

The top's own logic is 12,529 cells (``TAPS`` = 32) as synthesized, and
24,885 cells and 253,210 um2 once routed (``top_record_6``), which is about
14% of the free rows. 11,953 of these cells are repeaters that repair
inserted, mostly on the wires of a millimetre and more between the partitions,
the banks and the band's centre, and 547 are the clock tree. The repeater
record (``runs/sabine_corr/repeaters.rst``) counts them by the nets that they
drive. Global placement runs timing-driven at a target density of 0.42, so the
cells stay near the pins and macros that they serve. Detailed placement
follows, with ``conb_1`` padded by one site on each side.

- Placement puts a price on power, which lines the registers up along their
  clock.
- Once global placement is done, every signal net that spans more than 400 um
  is held to met2 to met5 (about 1,090 nets), unless all its pins lie in the
  link strip (about 340 nets). Repair, the tree builder and both routers
  follow that range, and buffers that repair puts on a held net take it over.
  In release 1.0 the router had put most long wires on met1, whose resistance
  is nearly six times that of met3. The strip's own buses (the shared ``cfg_``
  bus, the ``cfg_rdata`` buses and the flush words on their way to the gaps)
  stay free, so that met1 carries them beside met3 and met5. met2 stays in the
  range because the channels and gaps have only met2 and met4 for vertical
  wires. Release 1.1 chose its nets before global placement, when every cell
  still sat at the origin, and so held every net that touched a macro or a
  port instead.
- Two register groups are fenced besides the port 1 read registers (see
  Keep-outs). ``u_cfg``'s 45 shared ``cfg_`` registers sit in an 80 x 96 um
  box in the link strip just east of the middle gap's blocked mouth, about
  1.3 mm from the farthest ``cfg_`` pin of either outer partition. Left free,
  placement put them under ``u_quad3``, 2.1 mm from the pins of ``u_quad0``.
  ``u_registers``' 75 register-port registers sit in a 320 x 30 um box in the
  link strip under the east channel, 20 um below the partitions. Left free,
  placement put them in the pin strip, and their fan-out then crossed the
  39 um channel as about 110 nets.

At a density of 0.50 every release 1.2 trial stopped its global route with 12
or more gcell edges short of real tracks, and at 0.45 one of three did
(``runs/sabine_corr/release_1_2_trials.rst``). 0.42 closed on the track grid
in both its trials. A third, on the partition laid out for the final
minimum budgets, ended short in the east channel until met2 and met4 kept
less capacity back (see Routing). Release 1.1 had placed at 0.50, and its route closed
only after the router left the track grid on met3 to met5, with about half
of the routed wire off the tracks. Release 1.0 had also placed at 0.42.

.. image:: images/sabine_corr_placed.png
   :alt: The placed top, partitions along the north edge and two SRAM rows around the band

Scan
----

The top's own flops form chains 8 and 9 (``scan_in[8]`` and ``scan_in[9]`` to
``scan_out[8]`` and ``scan_out[9]``). They are swapped to scan flops after the
floorplan and stitched by location after global placement, with the same
scripts as the partition.

Clock tree
----------

The tree is built on the placed design, with skew bounded to 0.2 ns. It
reaches the 3,596 flops of the top, the eight bank clock gates, the four
partitions' ``clk`` pins and the SRAMs. Its upper levels, which drive no
register or macro clock pin, are priced and routed on met4 and met5 (the
clock layer range, which applies to those nets only), and the leaves route on
the signal layers. The tree builder picks the upper half of the levels for a
non-default rule; once the tree is built, ``post_cts.tcl`` gives those nets
the trunk's own rule ``CLK_TRUNK`` in place of the builder's ``CTS_NDR_0``.

The builder's rule asks twice the on-track spacing on every layer, 3.6 um on
met5. The met5 straps (``pdn.tcl``) are 1.6 um wide at y = 16.32 + 13.6k um,
VDD and VSS in turn, so each gap is 12.0 um. The met5 tracks (technology LEF:
pitch 3.4 um, offset 1.7 um, width and spacing 1.6 um) lie 2.38, 5.78, 9.18
and 12.58 um above a strap's center. The first and last are within 1.6 um of
a strap, so a gap holds two usable tracks, 4.18 um from the strap below and
2.82 um from the one above, and 1.8 um apart edge to edge (3.4 - 1.6). A rule
wire with 3.6 um of spacing fits only on the lower track, and only where the
other track of that gap is empty; the held signal nets take most of met5 in
the strips, so the 43 nets under ``CTS_NDR_0`` ran 6.71 mm on met3 and
0.21 mm on met5. ``CLK_TRUNK`` keeps the LEF's width on every layer and asks:

======  ==========  =========  =================  ============================
Layer   Pitch, um   Width, um  Spacing, um (LEF)  CLK_TRUNK spacing, um
======  ==========  =========  =================  ============================
met1    0.34        0.14       0.14               0.28 (twice)
met2    0.46        0.14       0.14               0.28 (twice)
met3    0.68        0.30       0.30               0.60 (twice)
met4    0.92        0.30       0.30               0.60 (twice)
met5    3.40        1.60       1.60               1.60 (least)
======  ==========  =========  =================  ============================

On met5 any spacing up to 1.8 um lets a rule wire sit on either track of a
gap beside one other wire; the least spacing is taken, and on the tracks the
neighbour is 1.8 um away in any case. On met2 and met4 twice the spacing is
still below the on-track gap (0.32 and 0.62 um), so there the rule costs no
track; on met1 and met3 it keeps the next track free. A rule with one free
track on each side on met1 to met4 as well (0.40, 0.64, 0.76, 1.24 um) left
248 gcell edges short of tracks at global route, against 128 with the rule
above, through the met4 tracks it took in the partition channels.

The release's global route closed on the track grid only because the router,
once its passes stalled, dropped ``CTS_NDR_0`` from the four root nets and
routed on. Under ``CLK_TRUNK`` no net has a rule to drop, and the route
stopped with the same stall (GRT-0116); with met3 keeping 5% instead of 10%
back (``pre_global_route.tcl``, as GRT-0704 advised) it closes, with 444 gcell
edges over the reduced capacity by 557 tracks and all within their real
tracks (release 1.2: 418 edges, 536 tracks).

Clock wire by layer on the final layout (``make top-clock-wire``, also part
of ``make top-analysis``; ``CLOCK_WIRE_DEF`` reads a trial's DEF), release 1.2
rebuilt unchanged against the trunk rule:

========================================  ==========  =====  =====  =====  =====  =====  =========
Nets                                      Wire, mm    met1   met2   met3   met4   met5   met4+met5
========================================  ==========  =====  =====  =====  =====  =====  =========
all clock nets (554), release 1.2         86.96       14.52  16.99  13.29  19.24  22.92  48%
all clock nets (554), ``CLK_TRUNK``       86.97       14.67  16.29   6.88  19.95  29.18  56%
upper levels, release 1.2 (235)           51.27        1.18   1.79   8.16  18.73  21.43  78%
upper levels, ``CLK_TRUNK`` (234)         49.78        1.26   1.02   1.81  19.25  26.45  92%
under ``CTS_NDR_0``, release 1.2 (43)     11.48        0.17   0.73   6.71   3.66   0.21  34%
under ``CLK_TRUNK`` (43)                  11.43        0.09   0.14   0.04   4.20   6.96  98%
========================================  ==========  =====  =====  =====  =====  =====  =========

The trunk on met4 and met5 is slower than it was on met3: the wide met5 wire
and its neighbours on the adjacent met4 tracks add capacitance, and the
root's level-6 buffers switch 30 to 120 ps later at ss_100C_1v60. The mean
clock arrival at the top's flops rose from 4.424 to 4.502 ns (below).

- The trunk layers are the main change of release 1.1. In release 1.0 the
  tree builder priced its trunk as met3 and below. It then reached the
  partitions' pins only after 12 stages (3.3 ns), and balanced the top's flops
  to the partitions' flops with up to 21 stages and 5.6 ns. On met4 and met5
  the same builder reaches the partitions' pins in 6 stages, and the top's
  flops in 11 to 15.
- SRAM clock pins hang on the register tree, not on a macro tree. Before the
  tree is built, each of the 16 pins gets a ``clkbuf_4`` of its own, 8 um
  outside the SRAM edge beside the pin, and the tree builder then takes the
  buffer's input as one more register sink. Hanging the pins on the nearest
  ungated leaf after the tree left wires of up to 1,150 um and slews of
  1.26 ns, because the registers next to the SRAMs sit behind the bank
  clock gates.
- The partitions' ``clk`` pins carry the latency of the partition's own tree
  in its views, which the tree builder allows for. That figure (about 1.75 ns
  at ss_100C_1v60) is the latency of the partition's latest registers. The
  lane registers, which are the block's port registers for the event lanes,
  lie about 1.4 ns behind the pin, so in release 1.1 they were clocked 0.39
  to 0.64 ns before the mean of the block's registers, against the
  specification's 0.5 ns. Once the tree is built, each ``clk`` pin therefore
  gets a delay cell of its own in the pin strip, 8 um north of the pin, picked
  from ``clkbuf`` and ``clkdlybuf4s`` cells for the added delay that
  ``QUAD_CLOCK_DELAY`` gives its instance (0.55, 0.60, 0.40 and 0.35 ns for
  ``u_quad0`` to ``u_quad3``). The cells added 0.51, 0.51, 0.38 and 0.35 ns in
  ``top_record_6`` (``reports/4_cts_partition_clock.txt``). The delays are a
  little under the measured offsets, because every tenth of a nanosecond moves
  the lanes' hold at ff_n40C_1v95 by about 30 ps and costs hold buffers.
  Release 1.3 aims at 0.85, 0.75, 0.70 and 0.65 ns: behind the gated link
  entries the flush data of the partitions needed hold buffers (256 on
  ``top_record_12``), and with the later aims 14 remain (``top_record_13``). The cells add 0.95,
  0.91, 0.91 and 0.51 ns at the tree stage (``u_quad3``'s
  ``clkdlybuf4s25_2`` lies within 0.15 ns of its aim, so it takes no second
  cell). The lanes' hold then needs more delay on the top's side, and the
  flat check's smallest margin is 0.014 ns on ``ev_data[44]`` of ``u_quad2``
  against its minimum budget (``top_record_13``).
- The SDC is read again once the tree is built, with ``::clock_tree_built``
  set, so the port budgets count from the mean clock arrival on the tree.
  Repair then runs at ss_100C_1v60 for setup and at both corners for hold,
  with 0.05 ns and 0.1 ns of margin; since release 1.3 hold keeps 0.05 ns
  here (``TREE_HOLD_SLACK_MARGIN``) and 0.1 ns at global route.
- Before that repair, each budgeted partition input that a top register
  drives (``cfg_``, ``fl_ready``, ``rst_n``) gets a path delay bound equal to
  its budget from the partition's SDC less 0.3 ns (``budgets.tcl``). Without
  it the top sees only the view's setup time, which is the partition's own
  need, and repair spends the partition's margin. The view's setup time stays
  in a bound on a view's input, so it is read back from the required time and
  added to the bound. The lanes and ``scan_in`` come from the top's pins and
  get no bound. Sign-off never reads these bounds.

Release 1.3 adds 34 clock gates on the top's enable registers (plan, Clock
gates of the top), so 42 gates drive 2,429 of the top's flops. The tree
builder takes each gate's ``CLK`` pin as a sink and builds a subtree below
it, and it clocks the gate earlier by the depth of that subtree. Three steps
keep the gated tree as shallow and as clean as the release 1.2 tree:

- After global placement, a gated register or gate that lies more than
  300 um in y from the median row of its group moves to that row
  (``post_global_place.tcl``, groups of up to 32 registers). Global placement
  had put four zone-close registers of one bank across SRAM row A from the
  other 28, and the subtree's root net then ran 1,380 um round the SRAM. The
  link entries and the bank pipelines keep registers on both sides on
  purpose and are left alone.
- Once the tree is built, each gate's ``CLK`` pin gets a ``clkbuf_2`` of its
  own beside it (``post_cts.tcl``). A gate hangs on an upper level of the
  tree, whose long wires gave the bank gates up to 233 ps of clock slew at
  tt_025C_1v80, against the 150 ps of review row 27.
- A clock net with pins on both sides of row A is routed round the SRAMs
  through a column gap, because only met5 crosses an SRAM and the straps and
  held nets leave little of it. Where that way exceeds 1,000 um, a
  ``clkbuf_8`` in the gap drives the far pins (``post_cts.tcl``,
  ``reports/4_cts_gap_buffers.txt``). Only nets below the trunk and outside
  the gates' subtrees take one: the trunk's nets carry ``CLK_TRUNK`` and
  cross an SRAM on met5. On ``top_record_8`` gap buffers on a level 2 and a
  level 4 trunk net delayed three partitions and half of the top's flops by
  0.34 to 0.62 ns, and the partition port registers of ``u_quad0`` came
  0.68 ns before the mean.

The FIFO entries and the drain walk registers stay on the free clock. Their
registers follow the readout's bit slices over 1.3 x 0.6 mm, their subtrees
took 1.45 ns, and the tree builder delayed every sink by about 0.5 ns to
match. Fences that held them together overflowed the band's or the link
strip's routing (``runs/sabine_corr/release_1_3_trials.rst``).

Late clock arrival at ss_100C_1v60, derates included, on the final layout
(``scripts/clock_latency.tcl`` on ``top_record_6``, ``make top-analysis``),
against releases 1.0 (``runs/sabine_corr/baseline_1_1.rst``) and 1.1:

====================================  ========================  ========================  ========================
Clock pins                            Release 1.0, ns (stages)  Release 1.1, ns (stages)  Release 1.2, ns (stages)
====================================  ========================  ========================  ========================
top flops (3,596)                     5.30 to 5.90, mean 5.61   3.73 to 4.56, mean 4.09   4.24 to 4.61, mean 4.42
                                      (18 to 21)                (11 to 15)                (14 to 17)
bank clock gates (8)                  4.03 to 4.47 (14 to 16)   2.46 to 2.89 (8)          3.05 to 3.25 (10 to 12)
SRAM ``clk0`` and ``clk1`` (16)       5.35 to 5.78 (18 to 21)   3.86 to 4.25 (11 to 12)   4.18 to 4.59 (14 to 15)
partition ``clk`` pins (4)            3.31 to 3.54 (12 to 13)   1.65 to 1.91 (6)          2.65 to 2.74 (8 to 9)
====================================  ========================  ========================  ========================

The flops are reached 0.33 ns later than in release 1.1, mostly because the
lower density spreads the registers that the tree must reach. The partitions'
``clk`` pins are given after their delay cells. The bank clock gates are
reached about 1.3 ns before the mean flop, because the branches behind them
are balanced against the rest of the tree. Skew reports that leave out the
partitions' own latency show a skew of about 1.7 ns between a partition pin
and the top's flops. Only the partition's flops count for timing, and flat
timing of the boundary paths and the port-skew check through the partitions
check them (``doc/checks.rst``).

Under ``CLK_TRUNK`` (the same script on a partial sign-off run of that
layout, parasitics from sign-off) the top's flops are reached at 4.27 to
4.68 ns, mean 4.50 (14 to 17 stages), the bank clock gates at 3.11 to 3.35,
the SRAM clock pins at 4.32 to 4.65 and the partitions' ``clk`` pins at 2.71
to 2.84 ns: about 0.06 to 0.08 ns later than release 1.2 throughout, and the
mean of the flops is 2 ps over the 4.5 ns bar.

Release 1.3 (``top_record_13``, commit ``46e50af``, the same script): the
top's flops are reached at 4.39 to 5.21 ns, mean 4.70 (13 to 18 stages), the
42 clock gates at 3.34 to 4.50 ns (11 to 15), the SRAM clock pins at 4.36 to
4.88 ns and the partitions' ``clk`` pins at 2.85 to 3.21 ns. The mean of the
flops is 0.27 ns later than release 1.2 and 0.20 ns over the 4.5 ns bar
(``signoff/pending``; 4.68 ns on ``top_record_12``, whose tree is the same up
to the partitions' delay cells). The tree pads every branch to one level:
traced at ss_100C_1v60, the last five stages of a FIFO entry's clock path
take 1.57 ns over 130 um. Ten trials of what the tree builder is given,
among them each gate's buffer placed before the tree, estimates from the
extraction rules and more room for skew, all came later
(``runs/sabine_corr/release_1_3_trials.rst``, Clock latency). The gated
subtrees and the trunk rule's upper levels on met4 and met5 lengthened the
tree from 87 to 103 mm of wire. The port-skew check puts the farthest port
register 0.322 ns from the mean at ss_100C_1v60.

Clock wire by layer, from ``make top-clock-wire`` (``scripts/clock_wire.py``)
on the routed release 1.2 top (commit ``5378cbf`` rebuilt) and on
``top_record_13``:

===============================================  ====================  ====================
Nets                                             Release 1.2           Release 1.3
===============================================  ====================  ====================
all clock nets: count, wire, met4 and met5       554, 86.96 mm, 48%    864, 102.84 mm, 63%
upper levels (no register, gate or macro pin)    235, 51.27 mm, 78%    305, 61.36 mm, 90%
leaves                                           319, 35.69 mm, 6%     559, 41.48 mm, 23%
ruled nets (``CTS_NDR_0``, ``CLK_TRUNK``)        43, 11.48 mm, 34%     33, 13.34 mm, 93%
===============================================  ====================  ====================

Under ``CLK_TRUNK`` the ruled nets now run 6.09 mm on met4 and 6.32 mm on
met5, against 3.66 and 0.21 mm (6.71 mm on met3) in release 1.2 (review row
26). Every clock gate's ``CLK`` pin sees at most 0.050 ns of slew at
tt_025C_1v80 (``scripts/gate_slew.tcl``), against 150 ps (review row 27).

Routing
-------

Signals route on met1 to met5, and the long nets of the placement on met2 to
met5. The tree's upper levels route on met4 and met5 and its leaves on the
signal layers. The partition's view blocks met1 to met4 over its whole
outline, so the top crosses a partition on met5 only. The SRAM views block the
lower layers over the arrays in the same way.

- Global route keeps back a fifth of met1, 15% of met2, a tenth of met3 and
  nothing of met4 and met5 (``flow/sabine_corr/pre_global_route.tcl``). met3
  carries most of the east-west wires of the strips. With a fifth kept back,
  125 of its gcell edges ended over the reduced capacity, with a tenth 2.
  met2 and met4 carry every vertical wire through the partition channels. The
  east channel holds about 120 tracks on the two layers and takes the
  register port's 75 wires and, on some layouts, part of the readout skid's
  traffic when the spine is full. With a fifth of met2 and a tenth of met4
  kept back, one of three layouts at density 0.42 ended with gcell edges in
  that channel short of real tracks (``top_record_5``).
- The global router keeps to the track grid. The route stage fails when a
  route leaves the grid, or ends with a gcell edge that carries more wires
  than it has free tracks, after repair's incremental routes too. The ECO's
  routes are held to the grid in the same way. Edges over the reduced
  capacity with free tracks beside them are left to detailed routing.
- Antennas are repaired after global route with a margin of 30% below the
  rule, and the router repairs what is left after detailed route.
- The router takes a run-time copy of the platform's technology LEF
  (``flow/sabine_corr/views.py``) that adds the kit's smallest enclosed areas
  on met3, met4 and met5. Without them it closed a met4 loop of one net around
  a hole of 0.12 um2, which sign-off's drc check failed (m4.7).
- Filler cells close the rows. We add no metal fill.
- An ECO stage times the routed database on an OpenROAD extraction of its
  DEF, made as sign-off makes it, with the kit's maximum RC rules for setup
  and minimum for hold. The layout tool's own extraction read up to a fifth
  less wire capacitance on long nets in the band. The ECO repairs only what
  misses, slew 15% under the limit since the repaired nets are routed anew,
  with the budget bounds of the tree stage read again. Its repairs of slew take
  ``scan_en`` and ``test_mode`` free of their case analysis, since sign-off
  holds their nets to the slew limit too. Repair leaves the tree's nets alone,
  so the ECO makes a tree cell one size larger where its net passes 85% of the
  slew limit, at most once for each cell, and reports the latency of the
  sinks beneath it before and after. Clock nets over 85% whose driver it
  cannot size are logged by name. Rerouted nets can come out longer in crowded
  gcells, so the ECO repeats while misses remain, up to three rounds, keeps
  each round's reports and a summary (``reports/5_4_eco_rounds.txt``), and
  stops with an error when a round leaves more misses than the one before or
  misses remain after the last.
- The stream merges the partitions' GDS, with their pin shapes copied from
  datatype 16 to 20 so that the top's wires meet drawn metal, and the SRAMs'
  GDS.

The final route has no router violation and 2.66 m of signal wire: met1
900 mm, met2 659 mm, met3 746 mm, met4 251 mm and met5 102 mm
(``top_record_6``), and 2.44% of it lies off the tracks
(``check-tracks-top``), against 50.1% in release 1.1.

=====  =========  ========  ==========================
Layer  Capacity   Demand    Gcell edges over capacity
=====  =========  ========  ==========================
met1   455,820    134,848   50
met2   412,765    108,101   401
met3   287,236    114,072   85
met4   241,105    24,972    0
met5   115,539    7,848     0
=====  =========  ========  ==========================

The global route ends 536 tracks over the reduced capacity, on
418 gcell edges, each with free tracks beside it, on the track grid.

At x 1,960 um, east of the middle gap, where release 1.1's route was tightest,
the link strip carries these nets (``scripts/strip_demand.py`` on the routed
DEF):

=======  ==============  ==============  ==============
Layer    Release 1.1     Release 1.2     Tracks in the
         (held buses)    (buses free)    144 um strip
=======  ==============  ==============  ==============
met1     195             198             423
met2     5               0               \-
met3     180             104             211
met4     3               0               \-
met5     24              14              21 clear
=======  ==============  ==============  ==============

.. image:: images/sabine_corr.png
   :alt: The routed top, partitions along the north edge and two SRAM rows around the band

Routability
-----------

``make top-grt`` routes the placed top globally with the route stage's layer
settings (``flow/sabine_corr/pre_global_route.tcl``), and writes the overflow
by layer and by strip and a map of it.

met5 keeps no reserve, because a 6.9 um gcell holds two met5 tracks and any
reserve rounds one of them away.
With the same placement, met5 capacity rose from 106,722 to 160,942 tracks and
its overflow fell from 2,016 to 82.

With the partition's earlier views (678.96 um wide), a density of 0.5 and a
fifth of met3 kept back, the placed top routed with 93 tracks over the
adjusted capacity, on 79 gcell edges, each with free tracks beside it. No
layer was used above 36%.

=====  =========  ========  ========
Layer  Capacity   Demand    Overflow
=====  =========  ========  ========
met1   448,878    116,819   12
met2   396,734    89,285    55
met3   245,086    86,455    19
met4   200,779    18,700    7
met5   114,153    3,105     0
=====  =========  ========  ========

The overflow was vertical in the spine just under the pin strip and
horizontal in the link strip at the west gap's north mouth. With other seeds of
global placement the same floorplan gives 100 to 700 tracks, in one or two such
spots, always with free tracks beside them.

The floorplan was reached in these steps. Overflow is the router's final count
in tracks, and WNS is the setup slack after detailed placement at 12.8 ns with
ideal clocks. The wide buses are the RTL before the ``cfg_``, flush word and
drain return buses were narrowed. Some of the middle trials reached their
figure only because the router took the upper layers off their tracks as a last
resort. The floorplan as built does not need that.

===========================================================  ======  ========  ========
Step                                                         Buses   Overflow  WNS, ns
===========================================================  ======  ========  ========
first floorplan (60 um gaps, 66 um link strip, 152 um band)  wide    31,729    +0.54
SRAM columns spread, 138 um gaps                             wide    31,526    +0.66
link strip 80 um, band 193 um                                wide    17,782    +1.15
same placement, met4 and met5 reserve cut                    wide    14,002    +1.15
fences for every register group                              wide    166,358   -5.34
first floorplan                                              narrow  68,156    -3.47
strips, gaps and reserve as above                            narrow  16,822    -1.82
partition channels and pin strip blocked                     narrow  10,009    +0.99
register fences as planned, channels open                    narrow  11,003    +0.31
register fences as planned, channels blocked                 narrow  19,090    -0.75
outline 1,640 um, link strip 114 um                          narrow  5,412     -0.10
outline 1,680 um, link strip 154 um                          narrow  812       +0.81
pin strip with rows, middle gap mouths blocked, spine half   narrow  172       +0.89
south strip with rows, read registers fenced (as built)      narrow  93        +0.26
===========================================================  ======  ========  ========

Spreading the columns cleared the vertical overflow in the gaps but left the
total as it was, because the demand then met the horizontal capacity of the
strips. Taller strips halved it. With the wide buses, pipelines fenced beside
their banks doubled the wire length, since the crossbar carried 228 wires to
every bank, more than an SRAM's own pins. The narrow buses removed that reason,
but the placer still finds shorter wires without fences.

The figures in this note rest on the partition's routed timing views and on
the SRAM's typical-only view (with 10% derate), so they are estimates.
