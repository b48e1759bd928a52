Release 1.3 trials of the top
=============================

Release 1.3 puts clock gates on the top's enable registers (plan, Clock gates
of the top) and gives the tree's upper levels a rule that fits the met5 strap
gaps (floorplan notes, Clock tree). The partition is unchanged. Each trial
below is the top's flow from synthesis to the ECO on the partition views of
``quad_record_6``, run at 4 to 8 threads in a build folder of its own. Figures
come from the flow's reports unless a sign-off run is named. Setup and hold
from the ECO are its own extraction with the budget bounds of the flow, which
sign-off does not read.

First gated layout
------------------

``top_t13a`` (commit ``bf93bd9``) gated 1,551 registers behind 43 gates, with
no other change. Power fell as planned, but every clock came later:

::

   [WARNING CTS-0927] clk reaches a clock gate or divider 1446.8 ps before its last register.
   [INFO CTS-0018]     Created 988 clock buffers.
   [INFO CTS-0901]  Latency 2422.4 - 4348.4 ps, skew 1926.0 ps, largest slew at a register 162.0 ps

A sign-off run of the power check alone gave the block 119.42 mW and the top
9.42 mW of its own (clock tree 5.01 mW, registers 2.87 mW). The routed layout
had 12,627 repeaters, 1,047 of them hold buffers (331 in release 1.2).

The gates that set the latest sinks were those of the FIFO entries and of the
drain walk. Each FIFO entry's 65 registers follow the readout's bit slices
from the band to the pins, over 1.3 x 0.6 mm, and the drain address reaches
the eight banks. Their subtrees took 1.45 ns below the gate, and the tree
builder delayed every other sink to match. Sizing every gate up to
``sdlclkp_4`` before the tree (``top_t13b``) gave 2.32 to 4.18 ns, so the
drive of the gates was not the cause.

Fences for the FIFO
-------------------

We then tried to hold the FIFO entries and the drain walk registers (554
flops) together, in a box of their own:

=============  ===================================  ==================================================
Trial          Box                                  Result
=============  ===================================  ==================================================
``top_t13c``   340 x 110 um in the band, east of    Tree latency 1.73 to 3.63 ns, as in release 1.2.
               the middle gap's mouth               Detailed routing stopped at 5,937 violations
                                                    (5,309 shorts), 2,480 of them inside the box.
``top_t13d``   580 x 190 um, the band's height      Global route stopped (GRT-0116): 1,367 nets must
                                                    cross the box's edge, against 1,060 tracks.
``top_t13e``   440 x 96 um in the link strip, east  Global route stopped: 950 nets against 850
               of the ``cfg_`` registers            tracks, 187% of capacity in the middle channel.
``top_t13f``   the middle gap of row A, its soft    Global route stopped: 679% of capacity at the
               blockage removed                     gap's south mouth, 2,980 gcell edges short.
``top_t13g``   450 x 180 um where release 1.2       Global route stopped after repair (GRT-0232,
               placed the FIFO, with the trunk      179 gcell edges short).
               rule
=============  ===================================  ==================================================

The band and the link strip carry the flush words, the drain return and the
``cfg_`` buses, and a dense block of 554 registers with their 65-bit buses in
and 520 wires out left no room for them. The FIFO entries and the drain walk
registers went back to the free clock (commit ``a02cc92``), with the reason in
the plan. 34 gates over 997 registers remain.

Gates on compact groups
-----------------------

``top_t13h`` (commit ``a02cc92`` with the trunk rule) built the tree with
1.54 to 3.51 ns of latency and 795 buffers, and global route closed with 213
gcell edges over the reduced capacity, all within their tracks. A sign-off
run of ``slack``, ``clocks``, ``electrical``, ``power`` and ``parasitics``
gave 0.313 ns of setup, 0.109 ns of hold and 121.46 mW, and failed one item:

::

   FAIL  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 2 pins over; worst clkbuf_leaf_0__00925_/A 0.5029 ns (at most 0.5)

Four zone-close registers of ``gen_close[7]`` had been placed in the band, on a
timing path to the banks, while the other 28 of their gate sat in the link
strip. The subtree's root net then ran around SRAM bank 1, 1,380 um of wire
for 450 um of distance. The ECO sized its driver to the largest inverter and
could do no more. A split of the net halfway (``top_t13i``) put the new
buffer over the SRAM, where it could not stay. The mean clock latency of the
top's flops was 4.342 ns, and seven gates had more than 150 ps of clock slew
at tt_025C_1v80 (233 ps at the gates of banks 2 and 5):

::

   gen_bank[2].u_pipe.u_clock_gate.u_cell/CLK          0.233
   gen_bank[5].u_pipe.u_clock_gate.u_cell/CLK          0.233
   gen_bank[1].u_pipe.u_clock_gate.u_cell/CLK          0.170
   gen_bank[4].u_pipe.u_clock_gate.u_cell/CLK          0.170
   gen_bank[0].u_pipe.u_clock_gate.u_cell/CLK          0.160
   u_sequencer.gen_close[4].u_gate.u_cell/CLK          0.158
   u_cfg.u_wdata_gate.u_cell/CLK                       0.158

Two fixes followed:

- After global placement, a gated register that lies more than 300 um in y
  from its group's median is moved to that row, before legalising
  (``post_global_place.tcl``). The bank pipelines' gates are left alone,
  since their registers sit at both SRAM edges on purpose.
- Once the tree is built, each gate's ``CLK`` pin gets a ``clkbuf_2`` beside
  it (``post_cts.tcl``), so no gate hangs directly on an upper-level wire.

A first try put the gates' slew into the ECO instead, as a 0.20 ns mark at
ss_100C_1v60 next to the 85% mark on clock nets. Its first round sized or
split 1,050 nets and left setup at -0.034 ns, so it was stopped.

With both (``top_t13j``) the ECO went wrong: 50 registers had moved, most of
them link entries pulled into the link strip, global route ended with 1,052
gcell edges over the reduced capacity, and the ECO's repair left the ``cfg_``
bound on ``u_quad0`` at -0.41 ns and then -1.17 ns. Held to groups of up to 32
registers, the move touched 21 registers (``top_t13k``), but the beat stage's
gate stayed in the link strip while its registers went to the band, and the
tree's latency rose to 2.27 to 4.14 ns. Moving the gate with its group
(``top_t13l``) brought it back to 1.54 to 3.42 ns, with 22 registers and gates
moved. Global route then stopped with no gcell edge short of real tracks, and
with met3 keeping nothing back it closed (140 edges over the reduced capacity,
all within their tracks). The ECO ended with 0.308 ns of setup and 0.117 ns of
hold and no misses.

Record run and its fixes
------------------------

``make signoff --record`` on ``top_t13l`` (commit ``7032f9a``) passed 30 of the
top's checks and failed two, and the own flat check failed:

::

   ERROR rtl          0 of 1 items passed, 35 s
         error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; ...
   ERROR faults       3 of 4 items passed, 130 s
         error top_ready_registered: patch exited with 1: 1 out of 2 hunks FAILED
   ss_100C_1v60 func u_quad3 ev_ready: earliest top side -0.288 ns against a minimum budget of -0.250 ns
   ss_100C_1v60 func u_quad3 fl_ outputs: earliest top side -0.143 ns against a minimum budget of -0.100 ns

- The tracker's result arrays, each written from four gated clocks at a
  variable index, were read by sign-off's RTL reader as a memory that it
  cannot map. They are now written at constant indices (commit ``8abf6ac``).
- The fault of review row 7 no longer applied to the gated skid buffer. Its
  patch was made again against the new RTL.
- The port-skew check put the port registers of ``u_quad2`` and ``u_quad3``
  0.28 and 0.32 ns before the mean. Their clock delays went up by 0.15 ns
  (commit ``27f750a``).

The RTL change moved the placement, and on the new tree (``top_t13m``) the ECO
stopped with one clock net at 0.533 ns, its driver at the largest
``clkbuf_16``:

::

   clknet_9_6_0_clk at 0.533 ns, driver clkbuf_9_6_0_clk (sky130_fd_sc_hd__clkbuf_16) not sized: at its largest size

Its four pins lie 538 um apart across SRAM row A, and the router took it
1,563 um round the SRAMs, because only met5 crosses an SRAM and the straps and
held nets leave little of it. The tree builder prices such a net as a straight
wire. Once the tree is built, a clock net whose way round through the nearest
column gap exceeds 1,000 um now gets a ``clkbuf_8`` in that gap to drive its
loads on the far side (``post_cts.tcl``). Three nets took one on ``top_t13n``.

On ``top_t13n`` the ECO then stopped on the ``cfg_`` bound of ``u_quad0``, 53 ps
over, with 0.59 ns to the budget itself. Under the trunk rule the ``cfg_`` bus
shares the link strip's met5, and the review of row 26 had seen this margin
fall from 0.92 to 0.42 ns. The bounds now keep 0.4 ns back instead of 0.5 ns,
and the flat check holds the rest. With that (``top_t13o``) the gap buffer on
the subtree of bank 0's gate delayed the port 1 read registers at the SRAM's
far edge by 0.46 ns, and their path into ``din0`` missed by up to 58 ps. The
gap buffers are now kept to the free tree, and one net took one. The ECO then
ended after one round with 0.149 ns of setup against the bounds, 0.090 ns of
hold and no misses. That layout went to the record run ``top_record_7``.

The record run ``top_record_7`` (commit ``4698919``) gave ``SIGNOFF FAIL
sabine_corr`` with 31 checks passed and ``rtl`` failed: sign-off's RTL reader
still inferred a two-port memory (``$mem_v2``) from the tracker's result
queue, which each entry's gated process writes in a loop over the quadrants.
The partition's run ``quad_record_7`` gave ``SIGNOFF PASS corr_quad`` with
every figure equal to ``quad_record_6``. Excerpt of the top's report::

   ERROR rtl          0 of 1 items passed, 540 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
   note: survivor 102 (control): rtl/quad_accumulator.sv:45: '|use_lane' stuck at 1 in
         '(|use_lane) | add_restart[slot]', in the logic of u_quad1.u_accumulator.g_slot[0].u_gate.enable
   figures: power_mw=121.87 setup_slack_ns=0.40734 hold_slack_ns=0.12366 cell_area_um2=2.6464e+05
   SIGNOFF FAIL sabine_corr (not signed off): 31 passed; failed: rtl; not applicable: frozen, record

The queue is now a packed array (commit ``74284c0``), and the reader's script
run by hand on the RTL then found no memory. The own checks, the hand-off
views and the analysis were not reached on that layout.

The new netlist's global route stopped (``top_t13p``, GRT-0116): 795 gcell
edges of met2 over the capacity less its 15% reserve, at the mouth between
``u_bank2`` and ``u_quad2`` (tightest gcell 197% near x = 1,615 um,
y = 1,228 um), and none short of real tracks. With met2 keeping nothing back
(``top_t13q``) 4 edges stayed over and 3 of them were short of real tracks,
at the same mouth.

The global route of the packed netlist
--------------------------------------

The trials below start from commit ``0b80973`` (the packed queue) and change
only the top's placement scripts and the ECO; the partition is that of
``quad_record_6``. ``top_t13p`` was rebuilt first and stopped as before. For
every net with pins both below and above the partition row we counted the
channel that it has to use, and listed the cells placed in the channels
(the counts are from our own scripts on the clock tree database):

=================================  =======  =====  =======  =====================
Layout                             west     spine  east     cells in the channels
=================================  =======  =====  =======  =====================
release 1.2 (rebuilt)              28       48     96       46, 249, 51
``top_t13p``                       5        67     102      8, 246, 37
``top_t13h1`` (chosen)             5        77     103      0, 134, 0
=================================  =======  =====  =======  =====================

The east channel is the register port's: its 75 wires need it. On
``top_t13p`` the readout FIFO lay along the link strip above bank 2 (in release
1.2 it lay in the band), its read multiplexer sat in the east channel's mouth,
and 17 of the multiplexer's outputs went up that channel to the skid buffer.
In the spine, link entries of ``u_quad2`` had been placed in its open upper
half, 270 um above the flush pins that feed them, and their wires went down
and back up through the spine's mouth. Over 100 repair buffers sat in the
spine.

===============  ==========================================  =====================================================
Trial            Change                                      Result
===============  ==========================================  =====================================================
``top_t13r``     spine open only in its top 80 um; the       Global route closed (409 tracks over the reduced
                 20 um between the register port's box and   capacity), detailed route clean. The ECO stopped
                 the partitions kept clear                   after three rounds with 4 slew misses: the skid had
                                                             spread 650 um east along the pin strip, and two
                                                             ECO nets to its east end in the east channel, 177
                                                             and 218 um apart, were routed 2,645 and 1,716 um.
``top_t13s``     the FIFO's 2,317 cells moved into the       Global route stopped: 970 nets across the band's
                 band after global placement                 edge above bank 6 against 1,174 tracks.
``top_t13t``     skid fenced in the spine's top 200 um and   Global route stopped, 529% in the spine; with the
                 the pin strip; ``top_t13u`` also moved the  multiplexer moved, 537%.
                 FIFO's read multiplexer west
``top_t13w``     skid fenced in the pin strip only,          Global route stopped, 317% and 332% at the spine's
                 spine blocked; ``top_t13v`` also moved the  top: the ``ro_`` port buffers outside the fence went
                 multiplexer                                 down the spine. A fence 250 um either side of the
                                                             spine on ``top_t13x`` (``top_t13x3``), meant to
                                                             take the port buffers too, found none at the
                                                             floorplan and gave 847%.
``top_t13x``     as ``top_t13r``, spine half open, link      Global route closed (453 tracks over). The ECO
                 entries moved out of the channels after     stopped after three rounds with 8 slew misses and
                 global placement                            one setup miss: again ECO buffers in the spine and
                                                             east channel, nets of 150 um routed 1.8 to 2.6 mm.
``top_t13y``     ``top_t13x`` with the multiplexer moved     Global route stopped, 811 nets across the link
                                                             strip above bank 2 against 848 tracks.
``top_t13x4``    ``top_t13x``; the ECO moves its new cells   The ECO stopped in round 2 with 28 misses: pieces
                 out of the channels                         across the whole spine were routed 2.1 to 2.3 mm.
``top_t13x5``    link entries moved also from the pin strip  Global route stopped, 233% in the east channel.
``top_t13h1``    ``top_t13x5`` with the channels blocked     Global route closed with 10 tracks over the reduced
                 for every cell (hard blockages; their row   capacity on 8 gcell edges, detailed route clean,
                 pieces and taps removed), the spine's       and the ECO ended after two rounds with no miss:
                 upper half still open for the skid          setup 0.423 ns, hold 0.086 ns.
``top_t13h2``    ``top_t13h1`` with the spine open only in   Stopped at detailed placement.
                 its top 120 um
===============  ==========================================  =====================================================

The count of nets across the partition row hardly changed; what decided the
route was what stood in the channels. Soft blockages kept global placement
out of them, but the placement's timing repair and the ECO put buffers there,
and the link entries' logic followed the flush pins into the spine. Those
cells' pins and wires took the channels' met2 tracks, and the router then
took the nets that remained round the partitions. Blocked for every cell, the
channels carry wires only, and the global route of ``top_t13h1`` needed 10
tracks over the reduced capacity against 536 on the release 1.2 layout. That
layout went to the record run (commit ``e5f3476``).

Record run ``top_record_8`` and its fixes
-----------------------------------------

``make signoff --record`` at commit ``e5f3476`` gave ``SIGNOFF PASS
corr_quad`` (``quad_record_8``, every figure equal to ``quad_record_6``) and
``SIGNOFF FAIL sabine_corr`` with 31 checks passed and one failed; the own
checks then failed the port skew and the flat check:

::

   FAIL  placement    3 of 4 items passed, 83 s
         fail taps: 27.6 um (at most 15), from rebuffer18056 at (2306.44, 1648.32) to a tap; 11 cells are too far
   ss_100C_1v60: 119 port registers of u_quad0 beyond 0.500 ns of the mean 4.774 ns, worst u_quad0/g_lane[1].u_ingress.head_word[9]$_DFFE_PP_ at 4.097 ns
   ss_100C_1v60 func u_quad0 ev_ready: earliest top side -0.739 ns against a minimum budget of -0.250 ns at ev_ready[1] (1 of 2 pins under)

- Taps alternate between neighbouring rows, so the row pieces left beside a
  removed channel row lost the taps of that row. Moving the blockages' ends
  two rows in (``top_t13z``) moved the placement: the tree came 0.3 ns later,
  global route ended 459 tracks over the reduced capacity and the ECO
  stopped. Instead, a stage after the ECO (``taps.tcl``) puts taps in place of
  filler at both ends and the middle of each row piece between two partitions
  within two rows of a blockage's edge, so the placement and routing stay as
  they were.
- The clock paths at ss_100C_1v60 showed why ``u_quad0`` came early: the other
  three partitions, and half of the top's flops, were clocked through gap
  buffers that ``post_cts.tcl`` had put on a level 2 and a level 4 trunk net,
  0.34 ns and 0.28 ns each. Trunk nets carry ``CLK_TRUNK``, run on met4 and
  met5 and cross an SRAM on met5, so they no longer take one; no net took one
  on this layout. The gap buffers' names also had a number added by the
  buffer command, so they had not been held; each is now held by the
  command's own return value, and a held load is freed for the insertion.
- With the tree changed, the ECO's third round cleared the last three slew
  misses and its reroute left ``u_bank2.u_sram/dout0[0]`` 1 fF over its
  0.03 pF limit (``top_t13h3``). The ECO now takes up to four rounds; the
  fourth ended with no miss.

``make signoff --record`` at commit ``bf09adb`` (``quad_record_9``,
``top_record_9``) passed the partition and 31 of the top's checks, with setup
0.522 ns, hold 0.101 ns and 122.61 mW, and failed one:

::

   FAIL  antenna      0 of 1 items passed, 85 s
         fail nets: 1 nets break an antenna rule: net1359 on met3 at u_quad3/scan_in[0] (ratio 618.63, at most 400.00)

The partition's abstract gives most of its input pins their gate area on met4
alone. The layout tool's antenna check then skipped the top's met2 and met3
wire into those pins, while sign-off charged it to the pin's gates. The ECO
now adds each such pin's least gate area on met2 and met3 to the pin model in
its session, so its antenna repair sees those wires as sign-off does; under
that model the routed top of ``top_record_9`` had two violating nets, and the
ECO's rounds left none. The next record run is ``top_record_10`` at commit
``3d7d106``.

``top_record_10`` at commit ``3d7d106`` gave ``SIGNOFF PASS sabine_corr``
(32 checks) beside ``SIGNOFF PASS corr_quad`` (``quad_record_10``). Without
the gap buffers on the trunk the mean clock latency of the top's flops fell to
4.382 ns and the port skew to 0.295 ns, and every own check passed but the
flat check:

::

   ss_100C_1v60 func u_quad0 ev_ready: earliest top side -0.299 ns against a minimum budget of -0.250 ns at ev_ready[1] (1 of 2 pins under)
   ss_100C_1v60 func u_quad0 fl_ outputs: earliest top side -0.141 ns against a minimum budget of -0.100 ns at fl_data[46] (6 of 59 pins under)

``u_quad0``'s port registers were still the earliest, 0.29 ns before the mean.
Its clock pin now aims at 0.15 ns more delay. No single delay cell adds
between 0.56 and 0.91 ns there, so ``post_cts.tcl`` puts a second cell in
front where the best single cell falls short by more than 0.15 ns; at
``u_quad0`` a ``clkbuf_2`` brings the added delay from 0.523 to 0.687 ns at
the tree stage. The placement and the other partitions' clocks are unchanged,
and the ECO then ended after two rounds with no miss (setup 0.395 ns, hold
0.121 ns by its own extraction).

``top_record_11`` at commit ``64bf148`` failed only the tap distance again:

::

   FAIL  placement    3 of 4 items passed, 87 s
         fail taps: 20.7 um (at most 15), from rebuffer6040 at (1582.4, 1425.28) to a tap; 2 cells are too far

That row piece, just above the spine's blockage, had no filler within 20
sites of its west end. A tap put in the row above instead left the cell
27.6 um from a tap by sign-off's count, which takes a tap in the cell's own
row only. The tap stage now puts a tap at such a place all the same, lets
detailed placement make room and routes the nets of the moved cells again:
two taps moved three cells and eight nets, and a run of sign-off's
``placement`` check alone then passed.

``make signoff --record`` at commit ``ab33f2d`` then gave, on the layout that
the release keeps (``quad_record_12``, ``top_record_12``):

::

   SIGNOFF PASS corr_quad: 29 passed; not applicable: frozen, macros, rebuilt, levels, record
   SIGNOFF PASS sabine_corr: 32 passed; not applicable: frozen, record
   figures: ... cell_area_um2=2.5746e+05 wire_length_um=2.6818e+06 power_mw=122.58 period_ns=12.8 setup_slack_ns=0.44671 hold_slack_ns=0.10408 ...

Every own check passed on it (``make own-checks``, 8 of 8), each own check
failed on its bad input (``make own-checks-cases``, 10 of 10), and the
hand-off views and their consumer check passed. ``make top-analysis`` gave
the figures of the README's release 1.3 table.

Repeaters and clock latency
---------------------------

``top_record_12`` met the top's power bar but missed two others of release
1.3: 12,463 inserted repeaters against at most 11,953, and a mean clock
latency of the top's flops of 4.681 ns at ss_100C_1v60 against 4.5 ns. The
trials below start from its placement (commit ``114ba8e``) in build folders of
their own, at 8 threads where a repeater count is compared and 4 where only
the tree is.

Clock latency
~~~~~~~~~~~~~

The tree pads its branches to one level. Traced at ss_100C_1v60 on the
routed top, the last five stages of a FIFO entry's clock path take 1.57 ns
over 130 um, a sequencer register's path has two ``clkbuf_16`` 3 um apart
(0.36 ns), and the paths to the SRAM clock pins and to the bank gates have
such pairs too. The level is the tree builder's, so the trials changed what
the builder is given. Each trial's tree stage (``4_1_cts.odb``) was read
by ``scripts/clock_latency.tcl`` in the layout tool with the wires estimated
from the placement, the reading that ``make top-tree-latency`` now makes; on
the record layout it gives 4.047 ns for the mean, against 4.681 ns after
routing:

=================  =======================================================  ============  ======
Trial              Change                                                   Mean, ns      Stages
=================  =======================================================  ============  ======
record layout      none                                                     4.047         13-18
``top_t13la``      each gate's ``clkbuf_2`` put in before the tree, so      4.498         15-19
                   that the builder balances the gated branches with it
``top_t13lb``      the builder's estimates from the kit's RC rules of the   4.671         17-21
                   maximum corner, which extraction uses, in place of the
                   platform's wire values (the tree stage reads the record
                   layout's tree 0.63 ns early)
``top_t13lc``      ``-max_skew 0.44``, which the builder's own message      4.162         12-17
                   (CTS-0911) names as leaving room for skew on purpose
``top_t13ld``      ``-max_skew 0.1``                                        4.047         13-18
``top_t13le``      ``-no_timing``                                           4.623         16-21
``top_t13lf``      ``-max_slew 0.12``                                       4.778         19-23
``top_t13lg``      ``-load_ratio 0.4``                                      7.206         24-25
``top_t13lh``      ``-sink_clustering_size 32``                             4.711         12-14
``top_t13li``      partition views whose clock tree paths are 0.6 ns        4.224         15-19
                   shorter (run-time copies), so that the builder balances
                   against the lanes, not the latest registers
``top_t13lj``      partition clock pins off the tree while it is built      6.988         15-18
``top_t14la``      the builder allowed to copy the clock gates beside       4.696         17-22
                   their registers (21 copies), so that no gated
                   subtree spans its whole group (commit ``1a5b061``,
                   whose own tree reads 4.039)
=================  =======================================================  ============  ======

None came earlier than the record layout. ``top_t14la``, made after the
release on the layout of ``top_t14d`` (below), tested the one cause not tried
before, the depth of the gated subtrees (the tree builder reported that the
clock reaches a gate 1.25 ns before its last register): with 63 gates the clock still reached
a gate 1.48 ns before its last register, the gates' mean came 0.80 ns later
and the flops' 0.66 ns later, with four more stages. The builder times the data paths
as it builds: without that (``-no_timing``) the tree came 0.58 ns later, and
with the partitions off the tree, which leaves the paths to them unclocked,
2.9 ns later. The level follows from the timing of the whole block, not from
one latest branch, and the three trials that each addressed a cause seen on
the record layout (``top_t13la`` to ``top_t13lc``) all raised it. The bar
stays missed: 4.697 ns on the layout that the release keeps
(``top_record_13``, below) and 4.681 ns on ``top_record_12``
(``signoff/pending``, ``targets:latency``).

Repeaters
~~~~~~~~~

Of the 12,463 repeaters of ``top_record_12``, 9,506 are the buffers and
inverters that global placement puts in as it places by timing (``rebuffer``,
``GPL-0107 Timing-driven: repair_design delta area +44%``), and 774 are hold
buffers (331 in release 1.2), 256 of them on the partitions' flush data into
the gated link entries. The trials ran from the placement to the final stage;
the counts below were read from the flow's final netlist by instance name
against the synthesized netlist, a count made outside the repository's
scripts that gives 12,468 on the record layout, where
``repeater_breakdown.py`` gives 12,463:

=================  ==================================================  ==================================================
Trial              Change                                              Result: repeaters (hold buffers), flow's final
                                                                       setup and hold; or where it stopped
=================  ==================================================  ==================================================
record layout      none                                                12,468 (774); 0.476 and 0.116 ns
``top_t13ra``      hold repair margin 0.05 ns after the tree           12,413 (716); 0.480 and 0.124 ns
``top_t13rb``      partition clock aims 0.15 ns later                  12,190 (556); 0.202 and 0.084 ns
``top_t13rc``      both                                                12,094 (456); 0.469 and 0.120 ns
``top_t13rd``      both, with no hold margin after the tree            12,411 (466); 0.375 and 0.089 ns
``top_t13re``      placement and setup repair spend slack on area      ECO stopped: setup -1.263 ns after round 2;
                   (``-spend_slack 1``)                                placement repair unchanged (10,104)
``top_t13rf``      global placement not driven by timing (the same     5,678 after placement; global route 92 gcell
                   with routability-driven placement)                  edges over, detailed route stopped at over
                                                                       10,368 violations
``top_t13rg``      as ``top_t13rf``, density 0.36                      5,825 after placement; global route 112
                                                                       edges over
``top_t13rh``      placement driven by timing, keeping none of its     6,410 after placement; global route 2,403
                   repair buffers                                      edges over, 201% in the middle channel
``top_t13ri``      keeping only its last repair pass                   11,330 after placement; tree latency mean
                                                                       5.4 ns at the ECO, which stopped on setup
=================  ==================================================  ==================================================

``top_t13rc`` took all but 14 hold buffers off the partitions' flush data
(256 on the record layout), and a
sign-off run of ``slack``, ``clocks``, ``electrical``, ``parasitics`` and
``corners`` on it passed with 0.446 ns of setup and 0.118 ns of hold, as did
the own port-skew (0.322 ns) and flat checks. A first commit of both changes
(``2513bdf``, ``top_t13r2``) put the 0.05 ns margin on global route's repair
too, and the flow then put in 12,223 repeaters with 590 hold buffers. The
flow now keeps 0.05 ns after the tree only (``TREE_HOLD_SLACK_MARGIN``,
commit ``46e50af``), which rebuilds the layout of ``top_t13rc`` exactly.
Placement's repair buffers are what keeps the count above the bar: without
them the placement did not route in this floorplan, and spending slack on
area left setup missed.

Record run ``top_record_13``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff --record`` at commit ``46e50af`` rebuilt both levels and gave:

::

   SIGNOFF PASS corr_quad: 29 passed; not applicable: frozen, macros, rebuilt, levels, record
   SIGNOFF PASS sabine_corr: 32 passed; not applicable: frozen, record
   figures: ... cell_area_um2=2.5624e+05 wire_length_um=2.6698e+06 power_mw=122.56 period_ns=12.8 setup_slack_ns=0.44614 hold_slack_ns=0.11806 ...

Every own check passed (8 of 8), each failed on its bad input (``make
own-checks-cases``, 10 of 10), and the hand-off views and their consumer
check passed. ``make top-analysis`` counted 12,089 inserted repeaters (456
hold buffers, 14 of them on the partitions' flush data) against 12,463 on
``top_record_12``, still 136 over the bar, and a mean clock latency of the
top's flops of 4.697 ns (4.681 ns on ``top_record_12``): the tree is the same
up to the partitions' delay cells, and the ECO sized it a little
differently. The partitions' port registers now lie 0.322 ns from the mean
at most (0.258 ns), and the flat check's smallest margin moved from a
partition output to an input: 0.014 ns on ``ev_data[44]`` of ``u_quad2``
against its minimum budget at ss_100C_1v60 (0.026 ns on ``fl_data[47]`` of
``u_quad0`` before). Global route ended 89 tracks over the reduced capacity
on 80 gcell edges, all with free tracks (10 on ``top_record_12``). This is
the layout that release 1.3 keeps.

The scan enable tree
--------------------

After the release, we tried once more for the repeater bar, on its largest
single source. ``top_record_13`` kept 12,089 inserted repeaters, 136 over the
bar, and read by the nets that they drive (``runs/sabine_corr/repeaters.rst``)
598 of them, with 81.6 mm of wire, hang on the port ``scan_en``. Traced from
the port on the flow's netlists, the net was one chain along its Steiner
tree, up to 35 cells deep, mostly ``buf_4`` and ``inv_2`` to ``inv_8``.
Timing-driven global placement had put in 448 of them (``rebuffer``, up to 32
deep in ``3_place.v``) and the repairs after the tree the rest. ``scan_en``
is held constant in both modes, so it is buffered for slew alone. Its 3,642
pins (the scan enables of 3,600 flops and 42 clock gates) lie spread over the
core, some 90 mm of wire and 28 pF at ss_100C_1v60, and a ``buf_16`` drives
0.18 pF there at a slew of about 0.3 ns (Liberty), so about 200 cells should
suffice at the leaves.

A script of ours, ``scan_enable_tree.tcl``, takes the chain out, splits the
pins in halves along the longer side until a part's load (its pins, and its
wire estimated from its box as the larger of the half-perimeter and the
square root of the pin count times the box's area) is at most a limit, drives
each part with a ``buf_16`` at the pin nearest its centre, and splits the
buffers' inputs the same way, level by level, while a level takes the count
down by a third; a ``buf_16`` beside the port drives what is left. The limit
and the estimate were chosen on the record layout's placement, whose chain
the script replaced in a session of its own with the wires estimated from
the placement. With 0.75 times that square root, the usual length of a
Steiner tree over many points, 64 leaf pins were over 0.425 ns of slew (85%
of the limit, the ECO's mark) at 0.22 pF, 30 at 0.16 pF and 3 at 0.13 pF
with 310 leaves; small parts need more wire than that, and with the whole
square root 44 were over at 0.20 pF and 5 at 0.18 pF, with 199 leaves.

The trials started from the record layout's placement (commit ``ddeac73``),
ran to the end of the flow at 6 to 8 threads, each in a build folder of its
own, and are kept on the branches ``trial-scan-enable`` and ``trial-aims``.
Repeaters are counted here from the flow's final netlist by instance name against the synthesized
netlist, a count made outside the repository's scripts that gives 12,156 on
the record layout (``repeater_breakdown.py``: 12,089):

=================  ===================================================  =====================================================
Trial              Change                                               Result
=================  ===================================================  =====================================================
``top_t14a``       tree after global placement, parts of at most 24     3,642 pins under 454 leaf and 92 branch buffers. The
                   pins within 160 um                                   placement moved: tree latency 2.59 to 4.51 ns (1.89 to
                                                                        3.81 on the record layout), 638 hold buffers at the
                                                                        tree and global route, and the ECO stopped on setup
                                                                        (-0.087 ns after round 3).
``top_t14b``       tree after the clock tree, before repair, parts of   Levels of 199, 48, 20, 13 and 8 buffers and a root.
                   at most 0.18 pF                                      Setup repair took out 160 of the 289 as buffers on no
                                                                        timed path, and the later repairs put 304 back for
                                                                        slew: 434 cells on the net at the end, 12,172
                                                                        repeaters.
``top_t14c``       as ``top_t14b``, the tree's cells held               The ECO stopped after four rounds with one gated
                   (``dont_touch``)                                     subtree net at 0.565 ns, its driver sized one step
                                                                        (``inv_6`` to ``inv_8``) and then no more; its hold
                                                                        repair padded 109 buffers on ends that met its
                                                                        0.03 ns margin, against crosstalk.
``top_t14d``       as ``top_t14c``; the ECO sizes a tree driver again   The ECO ended after two rounds with no miss (setup
                   while its net is over the 0.5 ns limit, and its      0.394 ns against the bounds, hold 0.096 ns) and added
                   hold repair pads no end that meets its margin        no hold buffer: 350 cells on ``scan_en``, 11,768
                   (commits ``b1e5dcc``, ``13083fc``, ``1a5b061``)      repeaters (409 hold buffers). Record run below.
``top_t14e``       as ``top_t14d`` with the ECO's padding back          ECO clean after two rounds, 11,870 repeaters (513 hold
                   (branch commit ``89e2e33``)                          buffers). Sign-off's ``slack`` and ``parasitics``
                                                                        alone: setup 0.456 ns, hold 0.113 ns. The own flat
                                                                        check still failed on the lanes of ``u_quad1`` and
                                                                        ``u_quad2`` (-0.524 and -0.535 ns against -0.500 ns at
                                                                        ss_100C_1v60, 3 and 6 pins); ``scan_in`` and flat hold
                                                                        passed.
``top_t14f``       the tree built in the ECO's first round instead, on  The layout up to routing is the record's. The round
                   the routed layout, with the padding                  took out 546 repeaters and 2 diodes, and its repair
                                                                        put 201 slew buffers on the tree's routed nets (478
                                                                        cells on ``scan_en``); 120 hold buffers padded, 12,137
                                                                        repeaters: nothing saved.
``top_t14g``       as ``top_t14e``, and the tree stage, global route    The tree stage read the lanes up to 0.340 ns short
                   and the ECO repair on copies of the partition's      (``u_quad0/ev_data[44]``), where the flat check of
                   views whose inputs ask for their minimum budgets     ``top_t14e`` left that partition's lanes 0.176 ns to
                   (``quad_port_holds.tcl``, ``quad_budget_views.py``,  spare; 724 hold buffers and 12,149 repeaters.
                   branch commit ``eeb4010``)
``top_t14h``       as ``top_t14e``; the partitions' clock cells in      ``u_quad1`` and ``u_quad2`` got 0.836 and 0.807 ns
                   pairs where the best single cell misses its aim by   (0.908 and 0.907 before). The ECO stopped after four
                   more than 0.05 ns, ``u_quad1`` and ``u_quad2``       rounds with two slew misses on the tree's root net,
                   aiming at 0.83 and 0.82 ns                           which repair had buffered along the pin strip and
                                                                        which dropped 466 um across a partition's edge
                                                                        (0.75 ns at ``load_slew20885/A``).
``top_t14i``       as ``top_t14h``, the tree's nets over 400 um held    ECO clean after two rounds; on a partial sign-off
                   to met2 to met5 as the long nets of global           (``slack``, ``parasitics``: setup 0.456 ns, hold
                   placement are (branch ``trial-aims``, commit         0.109 ns) the own flat check passed, the lanes of
                   ``6b0a3f2``)                                         ``u_quad1`` and ``u_quad2`` 0.048 and 0.058 ns over
                                                                        their minimum budget at ss_100C_1v60 and their
                                                                        ``fl_`` outputs 0.115 and 0.112 ns over theirs at
                                                                        ff_n40C_1v95. But setup repair after the tree put in
                                                                        493 more ``rebuffer`` cells than on ``top_t14e``:
                                                                        12,333 repeaters (587 hold buffers).
=================  ===================================================  =====================================================

Record run ``top_record_14``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` with ``--record`` at commit ``1a5b061`` (``top_t14d``)
rebuilt the top, whose final DEF equalled that of ``top_t14d``:

::

   SIGNOFF PASS corr_quad: 29 passed; not applicable: frozen, macros, rebuilt, levels, record
   SIGNOFF PASS sabine_corr: 32 passed; not applicable: frozen, record
   figures: ... cell_area_um2=2.5983e+05 wire_length_um=2.7243e+06 power_mw=122.57 period_ns=12.8 setup_slack_ns=0.44987 hold_slack_ns=0.10491 ...
   FAIL check-flat-top
     func_ss_100C_1v60: flat hold 0.268 ns against 0.427 by the levels, worse by more than 0.05 ns
     ss_100C_1v60 func u_quad1 ev_valid, ev_data: earliest top side -0.526 ns against a minimum budget of -0.500 ns at ev_data[44] (5 of 50 pins under)
     ss_100C_1v60 func u_quad1 scan_in: earliest top side -0.196 ns against a minimum budget of -0.100 ns at scan_in[0] (1 of 2 pins under)
     ss_100C_1v60 func u_quad2 ev_valid, ev_data: earliest top side -0.537 ns against a minimum budget of -0.500 ns at ev_data[44] (6 of 50 pins under)
     func_ff_n40C_1v95: flat hold 0.038 ns against 0.098 by the levels, worse by more than 0.05 ns
     ff_n40C_1v95 func u_quad1 scan_in: earliest top side -0.112 ns against a minimum budget of -0.100 ns at scan_in[0] (1 of 2 pins under)

The other twelve own checks, the hand-off views and their consumer check
passed. ``repeater_breakdown.py`` on the run's database counted 11,701
inserted repeaters (409 hold buffers; 350 cells and 107.5 mm of wire on
``scan_en``), under the bar. The layout was not kept: the flat check holds
the partition budgets that the release keeps.

What failed is the margin of review row 34. The flow bounds no partition
input that comes from a top pin, and on ``top_record_13`` the lanes of
``u_quad2`` kept only 0.014 ns over their minimum budget. The tree moved
every repair after the clock tree, and we did not trace the lanes' loss of
about 0.05 ns to one cause. What we read: the ECO's sizing report put the
mean of the 542 sinks under ``clknet_4_1_0_clk`` 0.09 ns earlier than on the
record layout (4.586 against 4.676 ns), the ports' delays count from the
mean clock of the top's flops, and the two partitions whose lanes failed are
those whose clock cells overshoot their aims (0.91 ns for 0.75 and 0.70 ns,
``reports/4_cts_partition_clock.txt``). Without the ECO's padding,
``scan_in`` of ``u_quad1`` and the flat hold failed too; ``top_t14e`` has
the padding back. A bound made from the partition's own hold slack through
each input (``top_t14g``) read the lanes at the tree stage about 0.5 ns worse
than the flat check of ``top_t14e`` found them, so it asked for hold delay
that the budget does not; we did not find where the view's reading and the
flat one part, and the bound was not kept.

``top_t14h`` and ``top_t14i`` then moved the clocks of ``u_quad1`` and
``u_quad2`` about 0.08 ns earlier, with pairs of delay cells that reach
aims between the single cells' 0.51 and 0.91 ns; the lanes and the outputs
of both partitions then all kept margin in the flat check. But the move
changed what setup repair did after the tree, and the count went from
11,870 (``top_t14e``) to 12,333: from one layout to the next the repairs
after the tree put in some 400 repeaters more or fewer, as much as the tree
takes off ``scan_en``, so no layout of these trials was both within the bar
and clean in the flat check.

Commits ``b1e5dcc``, ``13083fc`` and ``1a5b061`` were reverted on ``main``;
the flow equals that of release 1.3 again and builds the layout of
``top_record_13``. The bar stays missed (``signoff/pending``,
``targets:repeaters``). What the trials leave for the next release, on the
branches ``trial-scan-enable`` and ``trial-aims``: the tree by location, the
paired clock cells, and the finding that the count of repeaters after the
tree's repair varies by about as much as the tree saves, so that a bar this
close needs the repair after the tree held steady first.
