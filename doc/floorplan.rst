Top floorplan
=============

The top ``sabine_corr`` is a wide rectangle with the four partitions in a row
along the north edge and the eight SRAMs in two rows of four below them. Between
the SRAM rows lies the band, which holds most of the top's own logic: link
entries, crossbar, bank pipelines, sequencer, readout FIFO and peak tracker. All
signal pins are on the north edge. The pad ring holds the other three sides and
feeds the power grid from them.

The scripts in ``flow/sabine_corr`` place every macro and pin from the sizes that
they read from the views, so the figures below follow the partition when its
outline changes. The outline itself is a setting of the flow and is fixed at
RTL freeze.

Outline
-------

We start from a die of 3,200 x 1,600 um with a core inset of 2.76 um in x (six
sites) and 2.72 um in y (one row), so the core origin lies on the site, row and
met4 track grids.

From north to south the die holds these strips. The heights are for the
present partition of 678.96 x 446.08 um.

====================  ==========  ==========================================================
Strip                 Height, um  Rule
====================  ==========  ==========================================================
pin strip             22.40       at least 20 um, for the pins and their escapes
partitions            446.08      partition height, bottom edge on the row grid
link strip            66.38       at least 60 um, for the flush link entries and ``cfg_``
SRAM row A            416.54      banks 0 to 3, R0, bottom edge on the 6.9 um grid
band                  151.80      22 steps of 6.9 um, so both band edges lie on the grid
SRAM row B            416.54      banks 4 to 7, MX
south strip           77.54       what is left, for the port 1 read registers of row B
====================  ==========  ==========================================================

The stack is built from the top down, because the pin strip and the link strip
are the margins that timing needs. The south strip takes what remains. Should
it fall under 14 um, row B is put on the core's south edge instead, since a
shorter row gets no tap.

With the present partition the outline has about 55 um to spare in height and
about 140 um on each side of the SRAM rows. We keep the first outline until the
partition size is final, and shrink it at RTL freeze if the band and the strips
have room.

Partitions
----------

The partitions ``u_quad0`` to ``u_quad3`` are placed west to east in R0. The row
is centred in the core, or put against the west core edge where centring would
leave rows of under 14 um beside it. Each origin is on the 0.92 um met4 pitch,
so the partition's pins stay on the top's tracks. The step between partitions is
the partition width plus 40 um, rounded down to that pitch, so the three
channels are between 39.1 and 40 um wide (39.56 um now).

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
register sits (link strip for row A, south strip for row B).

Each band edge is a multiple of 6.9 um from the die origin, and each SRAM is
flush with it. The column pitch is the partition step or the SRAM width plus
60 um, whichever is larger, rounded up to the site width. The middle gap is
centred on the spine. With a partition pitch of at least 743.1 um every column
is centred under its partition and every gap lies under a partition channel.
With the present partition the pitch is 743.36 um, the gaps are 60.26 um wide,
and the two outer gaps sit about 25 um west and east of their channels.

Keep-outs
---------

- Rows are cut 4 um around every macro, and row pieces under 14 um are
  dropped, so every placed cell is within reach of a tap.
- The gaps between SRAM columns carry soft blockages over the height of both
  SRAM rows. Global placement keeps out of them, so their wires between the
  band and the strips have room, and repair may still put buffers there.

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
spread evenly over 3,200 x 1,600 um (1.6e-8 A/um2), the drop at the centre is
J R L^2 / 8 = 1.6e-8 x 0.48 x 3,200^2 / 8 = 10 mV, or 0.55%. The met4 straps fed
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

The top's own logic is about 13,400 cells and 144,000 um2 as synthesized, and
about 26,000 cells and 258,000 um2 once placement has repaired it, which is a
sixth of the free rows. Global placement runs timing-driven at a target
density of 0.5, so the cells stay near the pins and macros that they serve. Most
of the logic lands in the band, the link strip and the channels. Detailed
placement follows, with ``conb_1`` padded by one site on each side.

Scan
----

The top's own flops form chains 8 and 9 (``scan_in[8]`` and ``scan_in[9]`` to
``scan_out[8]`` and ``scan_out[9]``). They are swapped to scan flops after the
floorplan and stitched by location after global placement, with the same
scripts as the partition.

Routability
-----------

This floorplan does not route yet. A global route of the placed top (partition
abstract from its placement, met1 to met5, 20% layer adjustment) leaves these
overflows, all at 12.8 ns with the scan chains stitched.

===========================================  ============  ========  ===============
Trial                                        WNS after DP  Overflow  Die over 100%
===========================================  ============  ========  ===============
as planned (band 151.8 um, density 0.5)      +0.99 ns      45,053    16%
middle SRAM gap 200 um                       +0.70 ns      37,740    13%
link strip 110 um                            -1.17 ns      33,523    11%
band 303.6 um, die 1,760 um high             +0.49 ns      35,241    not read
density 0.3                                  -3.57 ns      19,020    not read
band 303.6 um, middle gap 200 um, 0.35       +0.77 ns      14,118    5.4%
===========================================  ============  ========  ===============

The overflow is horizontal in the band and in the link strip. The four flush
links and the ``cfg_`` ports fan out along the link strip, and the crossbar and
the drain returns run along the band, so both strips carry several hundred
wires past the centre. Taller strips and a lower density help, but no trial
closes, so the strip heights and the outline stay as planned until the
next layout round settles them.
