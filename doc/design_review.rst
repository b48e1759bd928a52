Design review
=============

The plan was reviewed against the requirements alone, by reviewers who had
no part in it, once for normal operation, once for limits, errors and mode
changes, and once for budgets. Each row below was shown with a worked case.
A second reading of the plan gave rows 10 to 13. The fixes are in the
specification (``doc/plan.rst``) and the interface notes
(``doc/interface.rst``). The bus and floorplan changes that routing asked for
(shared ``cfg_`` bus, drain return as OR chains, flush words of 24 bits, the
taller outline, the ``ev_ready`` rule) were reviewed the same way and gave
rows 14 to 20. The release 1.1 layout change (clock trunk layers, long-net
layers, register line-up) was reviewed the same way on its trial layout and
gave rows 21 to 27, and the later density and ECO change gave rows 28 to 31 on
the layout ``top_trial_final``. The release 1.2 change (partition clocks,
budgets split again and bounded in the top's flow, the layer plan, the
density and two register fences) was reviewed once more, on the trial layout
``top_t12m``, and gave rows 32 to 38. These rows name checks and runs rather
than faults because the RTL is unchanged. The release 1.3 change (43 clock
gates on the top's enable registers, section Clock gates of the top of the
plan) was reviewed by a fresh reader on its RTL and its first routed layout,
and gave rows 39 to 43. The reader ran the bench, the latency and four-state
runs and a probe that compares each gated group with a free-clock copy under
the release 1.2 enables, and found no lost or repeated value. None of these
rows is high. ECO 1 (``doc/eco_1.rst``) was reviewed by a fresh reader given
only the requirements, the plan, the interface notes and the ECO's notes,
who worked the lock table across frames, register writes meeting compares
and releases, resets in mid-traffic, scan through the new flops and the
clock at the new flops, and gave rows 44 to 49. None is high. The reader
also asked whether the settings gate opens for writes to 0x06: its enable
is any local write, and the patch script compares clock gate enables too,
so an unplanned change there would have stopped it.

Each high-severity row names a fault in ``tests/faults/``, a patch that puts
the finding back into the RTL. Sign-off's faults check plants it in a copy of
the project and needs the named bench run to fail: the partition's faults in
``signoff/corr_quad.toml``, the top's in ``signoff/sabine_corr.toml``. The
testbench notes (``tb/README.rst``) say how each run fails.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Lockstep traffic sends zone 5 of all four quadrants to bank 5. With
       beats queued in the top's link entries, the first beats are written
       6, 22, 38 and 54 cycles after they leave their partitions, against a
       bound of 6.
     - high
     - Grant before transfer. The partition holds beat 0 with ``fl_valid``
       and ``fl_zone`` raised, and ``fl_ready`` is the bank's registered
       grant.
     - Latency bench, all four partitions on one bank, every bank; RTL
       assertion on every flush beat. Fault
       ``top_flush_before_grant.patch`` (run ``workload``).
   * - 2
     - A marker word after every zone costs a lane cycle. At 128 events a
       zone a lane reaches 2 x 127/128 = 1.984 photons a cycle, and the
       figure counted markers as photons.
     - high
     - ``last`` rides on the lane's final photon of the zone. The figure
       counts photons only (``photons_per_cycle``).
     - Bench run ``workload``, ``FIGURE photons_per_cycle`` held to 2.0 by
       the locked goal. Fault ``quad_marker_cycle.patch`` (run
       ``workload``).
   * - 3
     - A frame-wide stop for drain and clear (about 2,100 cycles) after 64
       zones of 128 events gives 1.58 photons a cycle over whole frames.
     - high
     - No frame-wide stop. Zone-major drain, and each zone is released for
       the next frame on its own.
     - Bench run ``workload`` over two whole frames, counted from the first
       photon taken to the last. Fault ``top_frame_stop.patch`` (run
       ``workload``).
   * - 4
     - Lane 0 ends zone 63 and sends zone 0 of the next frame while lane 1
       still has 20 photons of zone 63. Zone 0 is counted with the old
       center, or into a record that is not yet drained.
     - high
     - A zone opens only while armed. It is armed by its release, after its
       records are drained, cleared and re-centered.
     - Bench run ``wrap``, records compared with the model, and frame 0 run
       with ``CTRL.enable`` clear so that every lane stops at the wrap. Fault
       ``quad_armed_after_close.patch`` (run ``wrap``).
   * - 5
     - Lane 1 has 2,100 photons in zone 5 while lane 0 is through zone 6.
       The overflow close freed slot A, zone 7 took it, and zone 5 had no
       slot left.
     - high
     - A photon-limit copy moves the sums to the staging register and the
       zone goes on in the same slot. A slot is never handed to another
       zone while its own is open.
     - Bench run ``overflow``; protocol model of the zone lifecycle. Fault
       ``quad_overflow_frees_slot.patch`` (run ``overflow``).
   * - 6
     - Lockstep at 1,030 photons per lane: eight flushes meet at one bank
       and the lanes wait up to 55 cycles (1.90 photons a cycle).
     - medium
     - One staging register of ``TAPS`` sums in the flush sender.
     - Bench run ``workload`` includes a zone just past a split.
   * - 7
     - ``ro_ready`` sampled into a flop at the pin: the SoC takes beat W at
       edge e, the block learns of it after e and shows W again at e+1.
     - high
     - Two-entry skid buffer at the pins, ``ro_ready`` driving its load
       enables directly.
     - Bench run ``backpressure`` (random ``ro_ready``, each beat checked
       once; a full drain in 2,048 cycles with ``ro_ready`` high). Fault
       ``top_ready_registered.patch`` (run ``backpressure``).
   * - 8
     - The bank clear after reset held flushes only, so about 190 photons a
       partition were counted against an unloaded code store.
     - medium
     - Partitions leave reset with every zone unarmed. Zones are armed once
       the clear is done and ``CTRL.enable`` is set.
     - Bench run ``reset`` (reset in mid-traffic, an access in the first
       cycle after it).
   * - 9
     - Nine 511-to-1 multiplexers a lane for the window would take about
       80,000 um2 of the 110,000 um2 left for logic in 760 x 490 um at 50%.
     - medium
     - The extractor selects 16-bit blocks of the code and then shifts.
     - First synthesis, area by unit (runs/).
   * - 10
     - Lane 0 has no photon in zone 5 and skips to zones 6 and 7, which
       open both slots. Lane 1's word for zone 5 would need a third slot
       and waits, and slots 6 and 7 wait for lane 1. Nothing moves until
       reset. A dark lane hangs the same way.
     - high
     - No lane skips a zone. A lane with no photon in a zone sends one
       marker with ``last`` set. The partition keeps each lane's zone
       position and only checks the zone field (``LANE_ERR``).
     - Bench runs ``dark`` and ``short``; protocol model of the zone
       lifecycle. Fault ``quad_lane_skips_zone.patch`` (run ``dark``).
   * - 11
     - Quadrant 0 has finished frame n and presents zone 20 of frame n+1,
       which implicitly ended zones 0 to 19. Empty final beats for zones 10
       to 19 reach the top while it still holds quadrant 0's frame n closes
       for them, and the drain mixes frames from then on.
     - high
     - The same rule. A zone is closed only by both lanes' ``last`` words,
       and those are taken only while the zone is armed.
     - Bench run ``wrap``; protocol model of the zone lifecycle. Fault
       ``quad_take_unarmed.patch`` (run ``wrap``).
   * - 12
     - The block alone is reset while quadrant 0 is in zone 60 of frame n
       and quadrant 3 in zone 3 of frame n+1. Frame parity restarts equal,
       so the quadrants stay a frame apart in every later readout.
     - high
     - The TDC array is reset with the block, and every lane restarts at
       zone 0 of a new frame. A leftover word breaks the lane rule and is
       reported in ``LANE_ERR``.
     - Bench run ``reset`` with quadrants on both sides of the wrap. Fault
       ``quad_position_not_reset.patch`` (run ``reset``).
   * - 13
     - A 32-tap flush reads port 1 at edges 3 to 18 and writes port 0 at
       edges 5 to 20. A drain or clear that takes the bank at edge 19 meets
       the flush's last two writes on port 0.
     - high
     - A drain or clear reaches the SRAM only after the last write of the
       flush before it. Flushes still follow each other every ``TAPS/2``
       cycles.
     - Bench run ``collide``; pipeline model of one bank. Fault
       ``top_drain_after_read.patch`` (run ``collide``).
   * - 14
     - The host writes ZONE_DATA center 200 while zone 5 of quadrant 0
       counts at center 1,000. The release then adds the offset measured
       around 1,000 to 200, so the zone never counts at 200.
     - medium
     - None in the design. The outcome is defined in the interface notes:
       a release moves the entry as it stands at its first read. Centers are
       set while no zone counts, which the enable and ``STATUS`` allow.
     - Bench run ``registers`` (a write to a zone while it counts, checked
       against the model).
   * - 15
     - ``CTRL.enable`` is cleared between a release's reads and writes. If
       the writes waited, a following ZONE_DATA access would never be
       acknowledged and the host could not set the enable again.
     - medium
     - A release that has started always finishes its writes. The
       interface notes say so.
     - Bench run ``enable`` clears the enable in mid-frame with releases
       under way. No run aims at each of the eight release cycles.
   * - 16
     - The flush handshake read literally: after a lone empty beat is taken
       at edge 1, the bank grants the same stale request again at edge 2 and
       takes the next zone's beat 0 as if it were the lone beat.
     - medium
     - The interface notes now fix the edges (beat ``b`` at ``2b + 1``) and
       say that the output register loads the next beat at the transfer
       edge, and that a bank takes no request from a link in the cycle after
       a transfer on it.
     - Bench run ``short`` (zones without photons, so lone beats follow
       flushes) and the latency bench.
   * - 17
     - Bank ``(z+1) mod 8`` grants a flush of the next frame just before
       zone ``z``'s drain ends, so zone ``z+1``'s drain waits for it and the
       readout pauses for up to 20 cycles.
     - low
     - None. The bound is stated in the specification. A frame drains in
       2,048 cycles when its banks are free.
     - Bench run ``backpressure`` measures 2,048 cycles with the banks free.
       The pause itself is not measured.
   * - 18
     - A ``LANE_ERR`` clear goes to the partitions one a cycle. An early
       acknowledge would let a read straight after it return stale flags.
     - low
     - The write is acknowledged once every partition's flag is cleared,
       and a new error wins over a clear in the same cycle.
     - Bench runs ``registers`` and ``dark`` (write-one-to-clear and read
       back).
   * - 19
     - The plan places the return register and the FIFO at the band's
       center, but the floorplan blocks the middle gap's mouth, so one drain
       chain is about 340 um longer than the other.
     - low
     - The placement table is the intended place. Only the port-1 read
       registers are fenced, and the floorplan notes give the places as
       built. Both chains meet timing at placement.
     - Top placement run records (``runs/sabine_corr``).
   * - 20
     - The strip heights are measured from the die edge, and a partition
       two rows taller would leave the south strip under 20 um with the
       outline frozen.
     - low
     - The partition outline is fixed with the top's at RTL freeze, so the
       strips no longer move.
     - The project's floorplan checks (starting utilization and channel
       widths).
   * - 21
     - The link strip east of the middle gap (x 1,960 um). A net held to met3
       to met5 can run along the 144 um strip only on met3 (211 tracks) and
       met5, where the straps (one in 13.6 um) block two tracks of four, which
       leaves 21. The trial layout runs 177 met3 and 28 met5
       wires there, 151 of them held, against 135 and 12 in release 1.0, which
       put 208 more on met1. On the track grid the global route stopped 1,227
       tracks over the reduced capacity with 120 gcell edges short of real
       tracks, and 122 of the 141 congested gcells of its twentieth pass were
       horizontal in the link strip. It reached 91 only after the router left
       the track grid on met3 to met5 (their capacity up 13%, 50% and 48%),
       and 48% of the routed wire lies off the tracks (7.8% in release 1.0).
       The route stage's check reads only the last figure, so it passes. On
       ``top_trial_final`` the strip carries 188 met3 and 22 met5 wires at x
       1,960 um, the global route left the track grid after eight extra passes
       with 4,352 tracks over and 2,073 edges short of real tracks, and 48.8%
       of the wire lies off the tracks (row 28).
     - high
     - Keep the buses that run along the link strip (the shared ``cfg_`` bus,
       the four ``cfg_rdata`` buses and the flush words on their way to the
       gaps) free of the layer range, so that met1 carries them again, and
       hold only nets that cross the partitions, the gaps or the band. The
       route stage must fail when the router leaves the track grid.
     - ``make top-grt`` on the placed top, which must close on the track grid
       with no edge short of tracks. Sign-off's ``routing`` and ``drc`` checks
       of ``top_record_2``.
   * - 22
     - Vertical demand across SRAM row A. The SRAM view blocks met1 to met3
       and all but 12.9 um of met4, so held nets cross the row on met4 in the
       three 138 um gaps and the side strips only. Each gap has 150 met4
       tracks, 121 to 125 of them clear of its 9 or 10 straps. At mid-height
       of the row the trial layout crosses the gaps with 76, 73 and 68 met4
       wires and 79, 62 and 55 met2 wires (release 1.0: 73, 59 and 70 on
       met4). Only 14 of them are held, because 49 of the 52 nets through the
       west gap that span more than 400 um are buffer nets of repair that did
       not take the range over. Over the whole layout, 715 of the 863 routed
       nets that span more than 400 um are free. The east channel carries 35
       met4 wires in 36 clear tracks, as in release 1.0 (34). On
       ``top_trial_final`` the gaps carry 66, 87 and 58 met4 wires and 64, 116
       and 48 met2 wires, and the east channel 32 met4 wires.
     - none
     - None for the gaps. The floorplan notes (Placement) must say that most
       buffer nets of repair stay free of the range.
     - ``make top-grt`` (overflow by strip) and the run record of
       ``top_record_2``.
   * - 23
     - The event lanes have no register in the top, so their port registers
       are the partitions' ingress registers. At ss_100C_1v60, with each clock
       midway between its early and late arrival, the trial layout clocks
       those of ``u_quad0`` from 3.75 ns, 0.59 ns before the mean of the top's
       own registers (4.34 ns), against a bar of 0.5 ns. Release 1.0
       (``top_release_1``) had 0.58 ns. The port skew check counts none of
       them, because its trace from the ports stops at the partitions' pins,
       and sign-off's ``clocks`` check sees the partitions as views. In flat
       timing the partitions' registers average 4.00 to 4.18 ns (late
       arrival) against 4.56 ns for the top's own. On ``top_trial_final`` the
       lane registers of ``u_quad1`` and ``u_quad0`` are clocked 0.65 and 0.61
       ns before the top's mean of 3.91 ns and those of ``u_quad2`` and
       ``u_quad3`` 0.44 and 0.40 ns, with flat hold at ff_n40C_1v95 of 0.19,
       0.18, 0.083 and 0.080 ns on their lanes, so only the two west partitions
       need the later clock.
     - high
     - The check must trace the port paths into the partitions. The tree must
       then reach the partitions' ``clk`` pins about 0.25 ns later, which
       brings the ``u_quad0`` lanes to about 0.35 ns from the mean. Their hold
       at ff_n40C_1v95 (0.072 ns flat now) must be repaired with that move.
     - ``check-port-skew-top``, with a case in ``tests/cases`` whose port
       register sits inside a partition. ``check-flat`` for the hold at
       ff_n40C_1v95.
   * - 24
     - ``cfg_`` into the farthest partition. The worst flat setup path of the
       trial layout runs from ``u_cfg.cfg_addr[3]``, in the link strip under
       ``u_quad3``, to ``u_quad0/u_config.cfg_rdata[11]``, 2.1 mm west, with
       0.75 ns at ss_100C_1v60. The partition's own timing gives the same path
       1.96 ns against its 3.7 ns budget, so the top's side takes 4.9 ns. The
       held route alone takes 4.5 ns from the register's clock pin to the
       partition's input buffer, through 17 repeaters on met3 to met5, where
       release 1.0 took 3.7 ns through 11 on mostly met1 (its worst ``cfg_``
       path used 4.4 ns of the budget). Flat slack stays positive, and
       ``check-flat`` passes because it compares only the worst slack of each
       mode and corner. On ``top_trial_final`` the worst such path
       (``u_cfg.cfg_arm`` to ``u_quad0/u_config.cfg_rdata[8]``) has 0.93 ns of
       flat slack and 1.65 ns in the partition's own timing, so the top's side
       takes 4.4 ns, and its route from the register's clock pin to the
       partition's input buffer takes 3.56 ns through 11 repeaters.
     - medium
     - Keep the ``cfg_`` bus free of the layer range (row 21) and place the
       ``cfg_`` output registers of ``u_cfg`` at the spine, about half as far
       from either outer partition, so that the top's side fits in 3.7 ns.
       Otherwise the budget must be split again from the routed needs.
     - ``check-flat``, extended to compare each port group's flat slack with
       the partition's own slack on the same paths.
   * - 25
     - Two clock nets of the trial layout miss the SDC's slew limit of 0.5 ns
       at ss_100C_1v60 with sign-off's extraction. ``clknet_leaf_47_clk``
       (857 um, 830 um of it on met5 along the south strip) feeds the clock
       buffers of ``clk1`` of ``u_bank6`` and ``u_bank7``, and
       ``clknet_8_5_0_clk`` (630 um, 553 um on met5 in the link strip under
       ``u_quad3``) feeds three tree buffers. Both reach 0.52 ns, at 9 pins.
       The ECO stage reports the same nets at 0.55 ns and leaves them. Release
       1.0 had no such pin. On ``top_trial_final`` the ECO made
       ``clkbuf_leaf_17_clk``, the leaf to the ``clk1`` buffers of ``u_bank6``
       and ``u_bank7``, a ``buf_12``, which took that net from 0.57 to 0.41 ns
       with sign-off's extraction, so no clock net passes 0.42 ns and
       sign-off's ``electrical`` check passes.
     - high
     - The ECO stage must repair slew on clock nets as well, by a larger
       driver or a split net, with the same margin of 15% as on signal nets.
     - Sign-off's ``electrical`` check at ss_100C_1v60.
   * - 26
     - The rule ``CTS_NDR_0`` asks 3.6 um of spacing on met5. The met5 straps
       are 1.6 um wide every 13.6 um, so a rule wire needs 8.8 um of the
       12.0 um between two straps and fits only where that gap is otherwise
       empty. The 27 nets under the rule (9.6 mm) run 4.5 mm on met3 (2.8 mm
       of it in the link strip), 3.2 mm on met4, 2.0 mm on met1 and met2 and
       none on met5, so the trunk is not on met4 and met5 as planned. The
       24.1 mm of clock wire on met5 lies on lower nets without the rule,
       beside 97 mm of held signal wire on met5 (27 mm of met5 wire in all in
       release 1.0). No sign-off limit covers crosstalk, so the spacing that
       the plan relies on is not checked. On ``top_trial_final`` the 41 nets
       under the rule (11.4 mm) run 4.0 mm on met3, 4.6 mm on met4, 2.8 mm on
       met1 and met2 and none on met5, beside 22.4 mm of met5 clock wire on
       nets without the rule and 115 mm of signal wire on met5.
     - medium
     - Drop met5 from the rule, or give it a met5 spacing that fits a strap
       gap beside one other wire (1.6 um), so that the trunk stays on met4
       and met5. The floorplan notes (Clock tree) must describe the tree as
       built.
     - The repeater breakdown of ``top_record_2`` (``make top-analysis``),
       whose clock-tree row gives the wire by layer. Sign-off's ``routing``
       and ``drc`` checks.
   * - 27
     - Clock slew at tt_025C_1v80 on the trial layout holds at the flops
       (worst 105 ps, 123 ps in release 1.0), the SRAM clock pins (124 ps)
       and the partitions' ``clk`` pins (88 ps), against 150 ps. The bank
       clock gates see more. The gate of ``gen_bank[7]`` gets 194 ps (301 ps
       at ss_100C_1v60) through a leaf net of 985 um, and those of banks 2
       and 6 get about 137 ps. Release 1.0 had at most 80 ps there. Sign-off's
       ``clocks`` check counts flop and macro clock pins only. On
       ``top_trial_final`` no bank gate gets more than 99 ps at tt_025C_1v80
       (``gen_bank[0]``, and 72 ps at ``gen_bank[7]``), beside 110 ps at the
       flops, 91 ps at the SRAMs and 96 ps at the partitions' ``clk`` pins.
     - low
     - A buffer of its own beside each bank gate, placed before the tree is
       built as for the SRAM pins.
     - The run record of ``top_record_2``, which must give the gates' clock
       slew at tt_025C_1v80 beside sign-off's ``clocks`` figure.
   * - 28
     - Density 0.50 in the link strip. On the track grid the global route of
       ``top_trial_final`` stood after eight extra passes at 4,352 tracks over
       the reduced capacity on 4,035 gcell edges, 2,073 of them short of real
       tracks (row 21 gives 1,227 and 120 at 0.42). The router then left the
       track grid with the capacity of met3 to met5 raised as in row 21, still
       had 60 edges short of real tracks at its twentieth pass off the grid,
       and ended at 639 tracks on 603 edges. Of these, 455 tracks are
       horizontal in the link strip, 401 of them between x 1,620 and 2,120 um
       and 127 in the 50 um just east of the middle gap's blocked mouth, and
       101 are vertical in the east partition channel. The 639 tracks with no
       edge short that the floorplan notes (Placement) give for density 0.50
       are therefore a figure off the grid. Sign-off of ``top_trial_final``
       fails on its ``drc`` check alone, with one marker of rule m4.7 (met4
       hole under 0.2 um2) at (1,809.5, 1,168.0) in the link strip, while its
       ``routing`` check passes. At that spot two met4 wires of ``net17796``
       run 0.615 um apart, closer than the 0.92 um track pitch, and with a
       wrong-way met4 jog and a via to an off-track met5 wire they close a hole
       of 0.32 x 0.37 um.
     - high
     - Density 0.50 stays only if the route then closes on the track grid with
       no edge short of real tracks, once the buses along the link strip are
       free of the layer range (row 21). Otherwise release 1.1 goes back to
       0.42, where the grid was short by 120 edges rather than 2,073. The route
       stage must fail when the router leaves the track grid. A reroute of
       ``net17796`` clears this marker but not its cause.
     - Sign-off's ``drc`` check, which reports the hole, and ``make top-grt``
       on the track grid. Sign-off's ``routing`` check does not report it.
   * - 29
     - The ECO loop. The ECO of ``top_trial_final`` began with 1,291 limit
       misses in its own extraction, and its three rounds left 8, 12 and then
       none. The loop does not compare a round with the one before, and after
       the third round it writes the database whatever remains. Each round
       writes over the reports of the last, so the 8 and 12 survive only as log
       lines. The rounds also reroute nets that repair did not touch.
       ``net17796`` (``load_slew18108`` to ``rebuffer16832``, 230 um along the
       link strip) kept both cells in place and size, was routed anew in the
       ECO, and came out with the hole of row 28, while each of the ECO's
       detailed routes reported no violation.
     - medium
     - The ECO must stop with an error when misses remain after its last round
       or when a round leaves more than the round before, and it must keep the
       reports of every round. A layout that the ECO has rerouted is taken for
       release only after sign-off's ``drc`` check.
     - Sign-off's ``electrical`` and ``drc`` checks. The run record of each ECO
       gives the misses and the rerouted nets of every round.
   * - 30
     - Tree cells sized by the ECO. The ECO sized up three tree cells of
       ``top_trial_final`` by the slew of their nets alone. At ss_100C_1v60
       with sign-off's extraction, ``clkbuf_8_8_0_clk`` (``buf_1`` to
       ``buf_2``) moved the late arrival at 77 clock pins of ``gen_bank[1]``
       from 4.30 to 4.08 ns, ``clkbuf_leaf_17_clk`` (``buf_8`` to ``buf_12``)
       moved the ``clk1`` pins of ``u_bank6`` and ``u_bank7`` from 4.43 to 4.25
       ns, and ``clkbuf_2_1_0__00890_`` (``inv_8`` to ``inv_12``) moved 32
       ``read1`` registers of bank 2 by 0.05 ns. All three moved toward the
       flops' mean of 4.10 ns and the flops still span 3.73 to 4.58 ns, so the
       tree is not unbalanced here. The sizing knows only the ``buf``, ``inv``,
       ``clkbuf`` and ``clkinv`` families. It would pass over the 18 tree cells
       of other families (``bufbuf``, ``bufinv`` and ``clkinvlp``) and the
       eight bank clock gates without a message, although none of their nets
       passes 0.21 ns on this layout.
     - low
     - The ECO must log every clock net over 85% of the limit whose driver it
       cannot size, size a tree cell at most once, and report the latency of
       the sinks beneath each sized cell before and after.
     - The run record of each ECO, with those latencies at ss_100C_1v60.
       Sign-off's ``electrical`` check for the slew itself.
   * - 31
     - Scan chain 8 on ``top_trial_final``. The stitching moved
       ``u_reset_sync.first_stage`` one place up the chain, where it feeds
       ``u_reset_sync.second_stage`` alone (its D and SCD pins), and the second
       stage ends the chain through ``scan_out_buffer_8``. Sign-off's
       ``crossings`` check passes with its two crossings. Had the flop before
       the first stage been any other, the first stage would also drive that
       flop's SCD pin and break the same rule, so the move cannot hide a fault.
       The partitions contain no synchronizer, and their chains do not change.
     - none
     - None.
     - Sign-off's ``crossings`` check, and ``check-scan-top``, which traces
       chain 8 in the netlist and shifts through it.

   * - 32
     - Budget bounds in the top's flow. ``budgets.tcl`` bounds each top path
       into a partition input to its budget less 0.3 ns with clock latency
       ignored, while the flat check counts the top's side from the
       partition's mean clock under the 5% derate. On ``top_t12m`` that
       difference is 0.429 ns at ``u_quad0/cfg_write`` and over 0.3 ns at four
       more pins, so a ``cfg_`` control path that repair brings to its 3.4 ns
       bound would read 3.83 ns against the 3.7 ns budget.
     - medium
     - Raise ``BUDGET_MARGIN`` to 0.5 ns.
     - ``check-flat`` (port budgets) on the release layout.
   * - 33
     - Minimum budgets. Every partition budget had a minimum of 0 ns, and the
       flat check compared only the maximum. On ``top_t12m`` at ff_n40C_1v95
       ``u_quad3/ev_data[42]`` arrives 0.032 ns before the partition's mean
       clock, which the delay cell now puts 0.076 ns after the top's mean, and
       ``cfg_lane_error`` of ``u_quad2`` is held 0.137 ns short of it, while
       flat hold passes (0.193 ns on the lanes). The budgets are then not
       consistent with flat timing, and no check said so.
     - high
     - ``check-flat`` compares the flat hold slack through every budgeted pin
       with the partition's own at every corner, and fails where the top's
       side brings data earlier than the minimum budget allows. The minimum
       budgets are split from the routed needs as the maximum ones were. On
       ``top_record_3`` the lanes fell short by up to 0.157 ns, and with the
       lanes at -0.2 ns ``top_record_4`` found them 0.29 ns early and three
       output groups up to 0.24 ns short. Each minimum now lies about 0.2 ns
       below the worst that the routed top gave, and the partition's hold
       repair covers it (``doc/budgets.rst``).
     - ``check-flat`` (minimum port budgets) on the release layout, and its
       case ``tests/cases/check_flat`` (``part_out``).
   * - 34
     - Outputs and lanes without a bound. ``budgets.tcl`` bounds only inputs
       that a top register drives. The top's repair times a flush output
       through the view's clock to output (about 1.3 ns), so it would accept a
       top side up to about 11.1 ns against the 10.0 ns budget without a
       miss, and the same holds for ``cfg_rdata``, ``ev_ready``, ``scan_out``
       and the lanes. Only the flat check after sign-off would see it.
     - medium
     - None in the flow. The flat check after sign-off compares every pin, and
       the split leaves the outputs 0.4 ns or more above their routed needs.
       A bound through a view's output would need the view's clock to output
       read back for each pin.
     - ``check-flat`` on the release layout.
   * - 35
     - The budget table did not follow its stated rule. The split would give
       4.7 ns on ``fl_ready``, 6.6 ns on ``rst_n``, 7.6 ns on ``cfg_rdata`` and
       6.4 ns on ``cfg_wdata`` with the fence in place, and the lanes,
       ``ev_ready`` and the scan pins are passed from the top's pins, where the
       rule is the pin budget plus the top's own path.
     - low
     - The notes state which rows were split again and by which rule, and
       which kept their first budget because both sides fit.
     - The partition notes (Port budgets).
   * - 36
     - Figures of the changed plan. The plan gave all port registers within
       0.05 ns of the mean at ff_n40C_1v95, where ``top_t12m`` has 0.10 ns,
       and 1,090 held and 340 free nets, where its log has 1,117 and 252.
     - low
     - The notes give the figures of the release layout.
     - ``check-port-skew-top`` and the run record of the release.
   * - 37
     - Partition clock delays. ``QUAD_CLOCK_DELAY`` is a set of constants from
       release 1.1's offsets, picked before routing. On ``top_t12m`` the cells
       added 0.545, 0.551, 0.429 and 0.405 ns once routed, against 0.531,
       0.525, 0.394 and 0.354 ns in the tree stage's estimate, and the ECO's
       sizing of a tree cell moved ``u_quad3``'s pin by 0.23 ns. The
       partitions' means then lie -0.06 to +0.09 ns from the block's mean at
       ss_100C_1v60, -0.08 to +0.11 ns at tt_025C_1v80 and -0.06 to +0.08 ns at
       ff_n40C_1v95, all inside 0.5 ns. The constants do not follow a rebuilt
       partition.
     - low
     - ``check-port-skew-top`` runs at the typical corner too and prints the
       offsets from which the constants are set again when the partition
       changes.
     - ``check-port-skew-top`` on the release layout.
   * - 38
     - The east channel. The plan gave about 110 nets crossing it in release
       1.1; its routed DEF has 85 at mid-height (53 on met2, 32 on met4), and
       ``top_t12m`` has 90 (75 of the register port and 15 others) against
       about 100 tracks after the reserves, so the channel runs on its
       reserve. The fence keeps the port's fan-out from crossing it as it did
       in ``top_t12h`` (109 nets).
     - low
     - The notes give these figures.
     - ``make top-grt`` (overflow by strip) on the release layout.
   * - 39
     - Enable timing. The plan reads the ``fl_`` output budget of 10.0 ns as
       the time at which ``fl_valid`` leaves the partition. That budget is
       the top's share, and ``fl_valid`` reaches the pin at 6.41 ns
       (``u_quad1``, clock pin at 3.19 ns plus 3.22 ns in the slow view). The
       link entry gates keep 8.1 to 9.0 ns of slack. On that reading, the plan's
       claim that this enable "has the least time" is wrong, and so is its claim
       that every other enable comes from registers of its own unit. The
       tightest gates are ``u_skid.u_spare_gate``, driven from the ``ro_ready``
       pin (2.16 ns), ``gen_bank[6].u_arbiter.u_word_gate``, driven from
       ``rst_sync_n`` through 7.5 ns of reset buffering (2.76 ns), and
       ``u_sequencer.u_issue_gate``, driven from
       ``gen_bank[2].u_pipe.clear_busy`` (3.26 ns). On the five gates sampled,
       ``CLK`` arrives at 2.96 to 4.09 ns, 0.65 to 1.85 ns (midpoints) before
       their registers at 4.32 to 5.21 ns, and ``sdlclkp`` needs 0.42 to
       0.46 ns of setup. The
       plan points to ``runs/worst_paths.rst`` for the worst enable, but that
       record covers release 1.2 and holds no gate path.
     - medium
     - Give each group's enable source in the plan (own registers, the
       ``ro_ready`` pin, the reset, the bank pipes, the arbiters), with the
       gate's lead and latch setup, and correct the reading of the ``fl_``
       budget. Record the worst gating slack of each group on the release
       layout. Count the reset net to the 21 gates that open in reset as a
       timed path in its repair.
     - Sign-off's gating slack at ss_100C_1v60 (``report_checks -to */GATE``)
       on the release layout, and a new section of ``runs/worst_paths.rst``.
   * - 40
     - Power estimate. ``gating_estimate.py`` credits the tree with 1.9 uW
       for each sink and gives 2.874 mW of tree saving. In ``top_record_6`` the
       leaf buffers drew 4.04 mW of the 6.87 mW and the 214 trunk buffers
       2.67 mW, which a gate cannot stop. On the first layout the tree (trunk,
       leaves, gates and delay cells) draws 5.02 mW, a saving of 1.85 mW. The
       trunk grew from 214 to 391 buffers (2.79 mW) and the leaves from 311
       to 597, and the 51 gates draw 0.13 mW (2.5 uW each, against the 3.4 uW
       assumed). The flops went from 7.78 to 2.87 mW, a saving of 4.90 mW
       against the estimated 4.32 mW, because the assumed tenth kept is high.
       The top's own power goes from 16.18 to 9.42 mW, which saves 6.76 mW
       against the plan's 7.19 mW. The split is off by -36% on the tree and
       +13% on the flops.
     - medium
     - Estimate the tree saving from the leaf share under each gate, and count
       the buffers that the tree adds. Quote the measured split from sign-off's
       power table on the release layout, and mark the table as an estimate
       until then.
     - Sign-off power (``clock_power_mw``, ``sequential_power_mw``) on the
       release layout, against 6.87 and 7.78 mW of ``top_record_6``.
   * - 41
     - Tree and placement of the gated groups. The plan says the gated groups
       are kept compact "(``doc/floorplan.rst``, Clock tree)". That section
       is unchanged since release 1.2 and says nothing about them. On the
       first layout ``u_fifo.entries[6]`` is clocked at 4.71 to 5.21 ns, the
       latest sink, and ``u_skid.ro_data`` at 4.35 to 4.81 ns. The midpoints
       lie 0.38 ns apart, against the 0.2 ns that the plan gives for registers
       behind a gate. The mean latency is about 0.5 ns over release 1.2's
       4.21 ns, and the tree has 988 buffers against 525. The partition clock
       delays (``QUAD_CLOCK_DELAY``) were set from release 1.2's offsets.
     - medium
     - Write the placement rule for the gated groups (FIFO entries,
       drain walk, link entries) into the floorplan notes, with its query and
       the region of each group. Measure the latency, the skew and the
       partition pin offsets again on the fenced layout.
     - ``reports/4_cts_latency.txt`` and ``check-port-skew-top`` at all three
       corners on the fenced layout.
   * - 42
     - Reset. The plan says that a gate of data registers without a reset
       value stays closed in reset and that those registers keep their
       contents. The pair, stage, issue and word gates open on ``!rst_n``, so
       154 registers without a reset value load at every edge in reset.
       These are ``low_pair``, ``high_pair``, ``low_index``, ``high_index``,
       ``pair_beat`` and ``pair_quadrant`` (39 bits), ``stage_value``,
       ``stage_index`` and ``stage_quadrant`` (23), ``issue_bank``,
       ``issue_addr``, ``issue_quadrant`` and ``issue_zone`` (20), and
       ``word_addr`` in eight banks (72). In the ``reset`` run (seed 5) the
       copy with release 1.2 enables differs from them in 87,423
       register-cycles (words 63,590, ``issue_addr`` 8,294, pair 8,364,
       stage 7,175), always while their valid is low, and the bench passes.
     - low
     - Correct the Reset bullet and the reset behaviour in
       ``doc/interface.rst``. These registers are undefined after reset until
       their valid loads them.
     - Bench run ``reset`` with the free-clock copy probe. ``make xcheck``.
   * - 43
     - Port path into a gate. No top port register is behind a gate.
       ``ro_data``, ``ro_last``, ``ro_valid``, ``reg_ack``, ``reg_rdata`` and
       the register port's input registers stay on the free clock. The
       ``ro_ready`` path now also ends at ``u_skid.u_spare_gate``, which is
       clocked at 3.30 to 3.64 ns, about 1.1 ns before ``ro_data``. Port
       skew is not checked at this endpoint. ``check-port-skew-top`` takes
       edge-triggered registers only, and sign-off lists setup checks only as
       port registers. The 6.4 ns input budget, counted from the mean, keeps
       2.16 ns there. Hold is safe, because the gate is clocked early.
     - low
     - Give this endpoint, its lead and its slack in the plan's "Top port
       budgets" row, next to the ``ro_ready`` exception.
     - Gating slack at ``u_skid.u_spare_gate`` at ss_100C_1v60 on the
       release layout.
   * - 44
     - Written entries after ``CTRL.enable`` is cleared. The enable is
       cleared while the lanes count zone 10, with zones 0 to 9 already
       released for the next frame. The lanes stop at zone 10 of the next
       frame, zones 10 to 13 drain and wait in the tracker, and
       ``STATUS.armed_zones`` reads 0. Every zone still has one release to
       come. An entry written now (center 1,000, lock 0) is moved by that
       release, whose record was counted at the old center, so it counts at
       1,032 or at 1,004 in lock 1. From ECO 1 the written lock also picks
       the stored result. The interface notes' recipe (write while the
       enable is clear and no zone is armed) never lets an entry stand.
     - medium
     - The interface notes (Where requests meet) now say that every zone
       keeps one release, and that entries and thresholds that must stand
       are written after a reset and before ``CTRL.enable`` is first set.
       No RTL change; the behaviour is release 1.3's.
     - The ``recipe`` part of ECO bench run ``enable`` (patched
       testbench), against the scoreboard: the lanes stop at zone 10 of
       frame 1, and each of the 40 entries written before the stop is
       moved by its zone's release. Its second part writes thresholds and
       entries after a reset and before the first enable.
   * - 45
     - The ECO's power bar, 0.30 mW over release 1.3, is not derived. The
       36 gated flops draw about 0.012 mW and the new logic at most
       0.026 mW, so the change should cost about 0.04 mW.
     - medium
     - The derivation is in ``doc/eco_1.rst`` (Targets). The bar stays the
       specification's 12.86 mW, and the measured increase is in the
       release record.
     - ``goals`` of ``signoff/sabine_corr_eco1.toml`` (top's own power).
   * - 46
     - The row for a threshold write meeting a compare bounded one side
       only. A design that applies the write a frame late, or never,
       would pass a bench written from it.
     - low
     - The row now also says that a write acknowledged before a lane takes
       the zone's first word of the frame applies to the record.
     - The ``hold_meet`` part of ECO bench run ``hold``, writes at
       several distances from a zone's drain.
   * - 47
     - The ``nets_rerouted`` bar read 7,400 in the text and 7,600 in the
       table, and 1,564 times 4.75 is 7,429.
     - low
     - One bar of 7,430 in ``doc/eco_1.rst`` and in the configuration.
     - ``goals`` (``nets_rerouted``).
   * - 48
     - The cell estimate of 391 is said to come from synthesis, yet one of
       its cells is the clock leaf driver that the patch script adds.
     - low
     - ``doc/eco_1.rst`` now counts 390 cells from synthesis and the leaf
       driver apart; the bar stays twice 391.
     - ``goals`` (``cells_added``), and the added cells by origin in the
       release record.
   * - 49
     - Software written for release 1.3 sets ``THRESHOLD`` to 200 and never
       writes 0x06. A zone in lock 3 with peaks of 100 dropped to search in
       release 1.3 and stays locked from ECO 1 on, and 0x06 reads 32, not 0.
     - low
     - The register map now tells software to write ``HOLD_THRESHOLD`` with
       ``THRESHOLD`` to keep release 1.3's lock rule.
     - ECO bench runs ``registers`` (0x06 reads 32 after reset) and
       ``hold`` (a tracked zone with ``THRESHOLD`` above its peaks).

Status of rows 21 to 31 in release 1.1
--------------------------------------

The release 1.1 layout is the layout of ``top_trial_final`` routed with the
kit's hole rules, signed off in ``top_record_2``
(``runs/sabine_corr/recovery_1_1.rst``). Rows 25 and 31 were closed, 27 held
no longer, 28 was fixed for its hole only, 29 in part, and rows 21, 22, 24, 26
and 30 were accepted as they stood. Row 23 was open.

Status of rows 21 to 31 in release 1.2
--------------------------------------

The release 1.2 layout was signed off in ``top_record_6`` and rebuilt unchanged
by ``top_release_3`` (``runs/release_1_2.rst``).

- Row 21 is fixed. Nets are chosen for the layer range after global
  placement, the link strip's own buses stay free, and the range is met2 to
  met5. The global router keeps to the track grid, and the route stage fails
  when a route leaves it or ends with an edge short of real tracks. At x
  1,960 um the strip now carries 198 met1, 104 met3 and 14 met5 nets
  (release 1.1: 195, 180 and 24), and 2.44% of the routed wire lies off
  the tracks (``check-tracks-top``).
- Row 22 holds in part. The nets are now chosen on placed cells, and repair's
  buffers on a held net take its range over. Buffer nets that repair makes on
  free nets stay free.
- Row 23 is fixed. ``check-port-skew-top`` traces the lanes into the
  partitions, and each partition ``clk`` pin gets a delay cell after the tree.
  The farthest port register lies 0.150 ns from the mean at ss_100C_1v60,
  against 0.5 ns, and flat hold at ff_n40C_1v95 is 0.109 ns.
- Row 24 is fixed. ``check-flat`` compares every budgeted pin path by path,
  the ``cfg_`` registers are fenced beside the middle gap, the partition
  inputs driven by top registers are bounded to their budgets in the top's
  repair, and the budgets that no layout can meet were split again
  (``doc/budgets.rst``). Every group fits on both sides; the smallest margin is
  0.92 ns on the ``cfg_`` control inputs of ``u_quad0`` (top side 2.78 ns against 3.7) and 0.11 ns above a minimum budget (``scan_in`` at ff_n40C_1v95).
- Row 25 stays fixed.
- Row 26 stands as accepted in release 1.1. The trunk's rule still keeps its
  upper levels off met5.
- Row 28 is fixed. At density 0.42 the route closes on the track grid with no
  edge short of real tracks, after repair's incremental routes too.
- Row 29 is fixed. The ECO keeps every round's reports and a summary, stops
  with an error when a round leaves more misses than the one before or misses
  remain after the last, and sign-off's ``drc`` check ran on the ECO's
  database in both runs above.
- Row 30 is fixed. The ECO sizes a tree cell at most once, logs every clock
  net over 85% of the limit whose driver it cannot size, and reports the
  latency of the sinks under each sized cell before and after
  (``runs/release_1_2.rst``).
- Rows 27 and 31 are unchanged.

Status of rows 32 to 38 in release 1.2
--------------------------------------

- Row 32 is fixed: the bounds keep 0.5 ns back, and on ``top_record_6`` the
  smallest margin of a ``cfg_`` control input is 0.92 ns.
- Row 33 is fixed: ``check-flat`` compares the minimum budgets at every
  corner, its case fails on ``part_out``, and on ``top_record_6`` every pin
  lies above its minimum budget, the closest by 0.11 ns (``scan_in`` at
  ff_n40C_1v95).
- Row 34 stands as accepted. The outputs and the lanes keep 1.0 ns or more
  below their budgets on ``top_record_6``, and only the flat check holds them.
- Rows 35 to 38 are fixed in the notes named there.

Status of rows 26, 27, 32 and 39 to 43 in release 1.3
------------------------------------------------------

The release 1.3 layout was signed off in ``top_record_13`` (commit
``46e50af``), with every own check passing on it.

- Row 26 is fixed on the gated tree. The ruled nets carry ``CLK_TRUNK`` and
  run 93% on met4 and met5 (12.41 of 13.34 mm), against 34% in release 1.2,
  and the upper levels 90% (``doc/floorplan.rst``, Clock tree, with the
  wire by layer).
- Row 27 is fixed. Every clock gate's ``CLK`` pin has a ``clkbuf_2`` of its
  own, and ``make top-analysis`` reads the 42 gates' slew at tt_025C_1v80:
  at most 0.050 ns against 150 ps.
- Row 32 changes: the bounds keep 0.4 ns back instead of 0.5 ns, because the
  trunk rule shares the link strip's met5 with the ``cfg_`` bus. The flat
  check holds the budgets themselves.
- Row 39 is fixed in the plan (enable sources) and by the new section of
  ``runs/worst_paths.rst``, which gives the worst setup at each gate group's
  enable.
- Row 40 is fixed: the plan marks its tree figures as rough, and the run
  records give the measured split by gate (``runs/sabine_corr/repeaters.rst``,
  Power by clock gate).
- Row 41 is fixed by keeping the spread groups (FIFO entries, drain walk) on
  the free clock, moving stray gated registers to their group's row, and the
  port-skew check on the release layout (0.322 ns from the mean at
  ss_100C_1v60, ``top_record_13``; the partitions' clocks came 0.15 ns later
  than on ``top_record_12``, which had 0.258 ns).
- Row 42 is fixed in the plan's Reset bullet. ``doc/interface.rst`` says
  nothing of these internal registers, so it is unchanged.
- Row 43 stands as a low finding. No port register is behind a gate, and
  the ``ro_ready`` endpoint at the spare gate is timed by sign-off like any
  other path and named in the plan's Top port budgets row.

Row 26 on the trunk-rule trial before the gates
-----------------------------------------------

This is the record of the trial that first gave the trunk its own rule, on
the release 1.2 netlist without clock gates; release 1.3 took the rule over
(section above). Once the tree is built, the nets that the tree builder ruled
take ``CLK_TRUNK``: twice the least spacing on met1 to met4 and the least on
met5, so a rule wire fits on either met5 track of a strap gap beside one
other wire (``doc/floorplan.rst``, Clock tree, with the derivation). The
43 ruled nets (11.4 mm) now run 4.20 mm on met4 and 6.96 mm on met5 (98%),
against 3.66 and 0.21 mm (34%, 6.71 mm on met3) on the release layout; the
upper levels run 92% on met4 and met5 (78%). The global route closes on the
track grid with met3 keeping 5% back instead of 10%, since it no longer drops
the rule of the root nets to close. A partial sign-off (``slack``,
``clocks``, ``electrical``, ``parasitics``) passes with 0.605 ns of setup and
0.129 ns of hold, ``check-port-skew-top`` and ``check-tracks-top`` pass
(0.165 ns, 2.31% off the tracks). The trunk is slower on met5: the mean clock
arrival at the top's flops is 4.502 ns, 2 ps over the 4.5 ns bar. The gate of
``gen_bank[5]`` gets 243 ps of clock slew at tt_025C_1v80 through a 480 um
leaf net (265 ps on the release layout), over the 150 ps of row 27.
``check-flat-top`` passes, but the smallest margin of a ``cfg_`` control
input fell from 0.92 to 0.42 ns (``cfg_addr[3]`` of ``u_quad0``, top side
3.28 ns against 3.7), and the ECO's worst bound on those inputs from 0.269 to
0.065 ns. The trunk now takes met5 tracks in the link strip, which the
``cfg_`` bus shares; that cause is likely but not yet shown net by net.

Row 34 after release 1.3
------------------------

Row 34 named the maximum side. The record run ``top_record_14`` showed the
minimum side of the same gap. Its layout rebuilt ``scan_en`` as a tree by
location after the clock tree (``runs/sabine_corr/release_1_3_trials.rst``,
The scan enable tree), which moved every later repair, and the flat check
then found the lanes of ``u_quad1`` and ``u_quad2`` 26 and 37 ps under
their minimum budget at ss_100C_1v60, where ``top_record_13`` had kept
0.014 ns over it. The flow holds no lane to a minimum budget, so such a
layout change shows only after sign-off. A bound tried on the trial
``top_t14g`` (partition view copies whose inputs add the partition's own
hold slack to their hold constraints) read the lanes about 0.5 ns worse at
the tree stage than the flat check did, and was not kept. The layout was
not kept either, and release 1.3's layout stands. Row 34 stays open, now for
the lanes' minimum side too: a bound that matches the flat check is the
work it asks for.
