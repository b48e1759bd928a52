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
at the same mouth. The layout of release 1.3 is therefore open at global
route; the next step is the placement at that mouth, not another reserve.
