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
rows 14 to 20.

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
