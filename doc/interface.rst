Sabine-CORR interfaces
======================

Sabine-CORR has one clock, ``clk`` (78.125 MHz, 12.8 ns), and one reset,
``rst_n``. Every transfer described here happens at a rising edge of ``clk``.
A valid/ready transfer takes place at an edge where both valid and ready are
high. The sender holds valid, data and every side signal until that edge.

``TAPS`` is the number of delay taps per zone (24 to 32, a multiple of 4).
The netlists are built with ``TAPS`` = 32. A record is ``TAPS/2`` words and a
flush is ``TAPS/4`` beats.

Top ports (``sabine_corr``)
---------------------------

=================  =====  ====  ====================================================
Port               Width  Dir   Meaning
=================  =====  ====  ====================================================
``clk``            1      in    clock, 12.8 ns in ``func``, 40 ns in ``shift``
``rst_n``          1      in    asynchronous assert, released through ``reset_sync``
``ev_valid``       8      in    lane ``i`` offers ``ev_data[24i+23:24i]``
``ev_ready``       8      out   lane ``i`` takes its word at this edge
``ev_data``        192    in    event words, lane ``i`` in bits ``24i+23:24i``
``ro_valid``       1      out   readout beat on ``ro_data``
``ro_ready``       1      in    the SoC takes the beat at this edge
``ro_data``        64     out   four tap counts, lowest tap in bits 15:0
``ro_last``        1      out   last beat of a frame (zone 63 of quadrant 3)
``reg_req``        1      in    register access requested
``reg_ack``        1      out   register access completes at this edge
``reg_we``         1      in    write when high, read when low
``reg_addr``       8      in    word address
``reg_wdata``      32     in    write data
``reg_rdata``      32     out   read data, valid while ``reg_ack`` is high
``scan_en``        1      in    scan shift enable
``test_mode``      1      in    test mode (reset bypass)
``scan_in``        10     in    chains 0 to 7 in the partitions, 8 and 9 in the top
``scan_out``       10     out   chain outputs, same numbering
=================  =====  ====  ====================================================

Partition ports (``corr_quad``)
-------------------------------

The partition has ``clk``, ``rst_n``, ``scan_en`` and ``test_mode`` like the
top, ``scan_in[1:0]`` and ``scan_out[1:0]`` for its two chains, two lanes
(``ev_valid[1:0]``, ``ev_ready[1:0]``, ``ev_data[47:0]``, lane ``i`` in bits
``24i+23:24i``), the flush link ``fl_`` and the configuration port ``cfg_``
below. Its ``rst_n`` is the top's synchronized reset.

Lanes ``2q`` and ``2q+1`` feed partition ``u_quad<q>``. Quadrant 0 is the
west one. Zones are numbered 0 to 63 within a quadrant; the global zone is
``g = 64 q + z``.

Event lanes (``ev_``)
---------------------

An event word has three fields.

======  =========  ================================================
Bits    Field      Meaning
======  =========  ================================================
23      last       the lane's final word of this zone in this frame
22:17   zone       zone within the quadrant
16:0    timestamp  photon arrival in quarter chips from the laser shot
======  =========  ================================================

A timestamp of ``0x1FFFF`` marks a word without a photon (a marker). Any
other value is a photon.

Lane rules:

- Each lane presents every zone of its quadrant in ascending order, 0 to 63,
  then 0 of the next frame. It never skips a zone.
- A lane ends each zone with exactly one word that has ``last`` set. Where
  the lane has a photon in the zone, ``last`` rides on its final photon. A
  lane that has no photon in a zone sends one marker with ``last`` set.
- The partition keeps each lane's own zone position and counts every word
  into it. The ``zone`` field is only checked: a word whose zone differs
  from the lane's position sets that lane's sticky error flag (register
  ``LANE_ERR``) and is counted at the lane's position all the same.
- A lane takes at most one word per cycle. ``ev_ready`` is driven from a
  register and may be high while ``ev_valid`` is low.
- ``ev_ready`` is high only while the lane's two-entry skid buffer has room
  and the zone of the lane's next word at the port is armed. That zone is
  the lane's position counted over every word already taken, so a lane whose
  next zone is not armed takes no word of it, not even into the skid buffer.
  Because ``ev_ready`` comes from a register, it rises at the earliest one
  cycle after the edge that arms the zone.
- While a lane waits for a slot (see below) or for the flush sender, its
  ``ev_ready`` falls once the skid buffer is full.
- A marker without ``last`` set adds no photon. Like any word, its zone field
  is checked and it can open its zone.

After a reset every lane is at zone 0 of a new frame, and its ``ev_ready``
stays low until the sequencer arms zone 0 after the bank clear and
``CTRL.enable``. The TDC array must be reset with the block, so that its
first word on each lane is for zone 0. A word left over from before the
reset breaks the lane rule above and is reported through ``LANE_ERR``.

Slots and zones inside a partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Zone ``z`` is counted in slot ``z mod 2``. A slot opens on the first
  word of its zone from either lane, which is only taken while the zone is
  armed. Opening latches the zone's center from the zone table and clears
  the slot's sums.
- A slot closes for the frame once both lanes have ended its zone. Closing
  clears the zone's armed bit and copies the sums into the staging register
  of the flush sender, with the final flag set. The slot is then free.
- If the staging register is busy, a closed slot keeps its sums and waits.
  A lane whose next zone needs that slot waits too; the other slot goes on.
- Before a slot's photon count could pass 2,047, its sums are copied to the
  staging register without the final flag and cleared, and the zone goes on
  in the same slot. No 12-bit sum can then overflow. Words for that zone
  wait until the copy has been made. Where the two lanes' photons of one
  cycle together would pass the limit, both wait, so a split flush holds
  2,046 or 2,047 photons, and exactly 2,047 where one lane alone carries
  the zone.
- When both slots wait for the staging register, the older zone is copied
  first.
- So the two lanes of a partition are at most one zone apart, and neither
  can wait on a word that stands behind the other's blocked word.

Flush link (``fl_``, partition to top)
--------------------------------------

=============  =====  ===============  ============================================
Port           Width  Dir (partition)  Meaning
=============  =====  ===============  ============================================
``fl_valid``   1      out              a beat is offered
``fl_ready``   1      in               the top takes the beat at this edge
``fl_data``    48     out              four 12-bit signed sums, lowest tap in 11:0
``fl_zone``    6      out              zone within the quadrant
``fl_beat``    3      out              beat number within the flush
``fl_final``   1      out              this flush closes the zone for the frame
=============  =====  ===============  ============================================

- A flush is ``TAPS/4`` beats, beat ``b`` carrying taps ``4b`` to ``4b+3``.
  ``fl_valid``, ``fl_zone`` and ``fl_final`` are the same on every beat.
- A zone in which no lane had a photon is closed by one beat with
  ``fl_final`` = 1 and ``fl_beat`` = 7. It writes nothing. A normal flush
  always begins with beat 0, so this lone beat is told apart at its request.
- Every ``fl_`` output comes from a register. The partition raises
  ``fl_valid`` with beat 0 already in its output register.
- ``fl_ready`` is the registered grant of the bank ``z mod 8``. For a granted
  flush it rises at the grant's edge 0 and is high for one cycle at every
  second cycle, so that beat ``b`` is taken at edge ``2b + 1``. At the
  transfer edge itself the partition's output register loads the next beat,
  or the next flush's beat 0, or drops ``fl_valid``.
- A bank takes no new request from a link in the cycle after a transfer on
  that link, because the link's output may still show the old beat then.
- Flushes leave a partition in the order in which their slots were copied,
  so every flush of a zone comes before that zone's final flush.
- ``fl_valid`` may stay high from a flush's last transfer straight into the
  next flush's beat 0 (or its lone empty beat). The arbiter takes that beat
  as a new request.
- While ``rst_n`` is low ``fl_ready`` is low.

Configuration port (``cfg_``, top to partition)
-----------------------------------------------

=============  =====  ===============  ============================================
Port           Width  Dir (partition)  Meaning
=============  =====  ===============  ============================================
``cfg_valid``  1      in               an access in this cycle
``cfg_write``  1      in               write center and lock, or a code word
``cfg_arm``    1      in               set the zone's armed bit
``cfg_addr``   7      in               target, see below
``cfg_wdata``  32     in               write data
``cfg_rdata``  32     out              read data, the cycle after a read
=============  =====  ===============  ============================================

The partition takes an access in every cycle in which ``cfg_valid`` is high.
``cfg_rdata`` is zero in every cycle that does not follow a read. A read is
``cfg_write`` = 0 and ``cfg_arm`` = 0, at any address. ``cfg_arm`` on a code
or lane-error address is ignored.
Besides these, ``cfg_lane_error[1:0]`` (out) gives the two lanes' sticky
error flags from a register.

In the top one set of registers drives ``cfg_write``, ``cfg_arm``,
``cfg_addr`` and ``cfg_wdata`` of all four partitions, and each partition
has its own ``cfg_valid``. Arming and ``CODE`` writes go to all four
partitions in one cycle. A release and a ``LANE_ERR`` clear carry different
data for each partition, so they go out one partition a cycle. A read goes
to exactly one partition, and the top takes the OR of the four
``cfg_rdata`` as its read data.

===============  ========================  =============================================
``cfg_addr``     Target                    Data
===============  ========================  =============================================
0x00 to 0x3F     zone entry ``addr``       [10:0] center, [12:11] lock, [13] armed (read)
0x40 to 0x4F     code word ``addr-0x40``   chips ``32 w`` to ``32 w + 31``, bit ``j`` is chip ``32 w + j``
0x50             lane errors               read: [1:0] lane error flags; write: a 1 in bit ``i`` clears lane ``i``'s flag
===============  ========================  =============================================

Operations on a zone entry:

=============  ===========  ===============================================
``cfg_write``  ``cfg_arm``  Effect
=============  ===========  ===============================================
0              0            read the entry
1              0            center and lock from ``cfg_wdata``
1              1            release: center and lock, and armed set
0              1            arm only: armed set, center and lock kept
=============  ===========  ===============================================

- A slot latches the center when it opens, so a center written while the
  zone is counting acts from the zone's next opening. A write acts on every
  opening after the edge that takes it.
- After reset every entry holds center 0 and lock 0 and is unarmed.
- Arming a zone that is already armed changes nothing.
- A code write takes effect at once. Photons already in the pipeline may
  see the old or the new word. The code must be written while no zone is
  armed (after reset, or after clearing ``CTRL.enable`` and waiting, with
  the readout taken, for ``STATUS.armed_zones`` to reach zero).
- Chip 511 does not exist: bit 31 of code word 15 reads 0 and is not stored.

Readout stream (``ro_``)
------------------------

- One beat is four signed 16-bit tap counts of one record, tap ``4b`` in
  bits 15:0 up to tap ``4b+3`` in bits 63:48.
- Order: zone 0 of quadrants 0, 1, 2, 3, then zone 1, and so on to zone 63.
  Each record is ``TAPS/4`` beats, beat 0 first. A frame is ``256 TAPS/4``
  beats (2,048 at 32 taps). ``ro_last`` is high on the frame's last beat.
- Zone ``z`` is read out once all four quadrants have closed it for the
  frame. Frames follow each other without a gap in the stream's order.
- ``ro_data`` and ``ro_valid`` come from a register at the pins. With
  ``ro_ready`` held high the readout gives one beat a cycle while zones
  close ahead of the drain, so a frame leaves in ``256 TAPS/4`` cycles
  (2,048 at 32 taps). A zone has closed at most 272 cycles (at 32 taps)
  after every lane has taken its last word of it, while ``ro_ready`` is
  held high and ``CTRL.enable`` stays set. With ``ro_ready`` low until that
  last word the bound is 323 cycles.
- ``ro_ready`` may fall at any cycle. No beat is lost or repeated.
- While ``rst_n`` is low ``ro_valid`` is low.

Register port (``reg_``)
------------------------

- The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
  ``reg_wdata`` and holds them until the edge at which ``reg_ack`` is high.
  That edge completes the access. ``reg_ack`` is high for one cycle for
  each access.
- For a read, ``reg_rdata`` is valid while ``reg_ack`` is high. It is zero
  at other times.
- An access takes at least two cycles: the earliest ``reg_ack`` is at the
  second edge after the one that first sees ``reg_req`` high.
  ``ZONE_DATA`` and ``CODE`` accesses and ``LANE_ERR`` writes go over
  ``cfg_``, so they take longer: they wait while the sequencer arms zones
  after ``CTRL.enable`` is set and while the peak tracker writes a release.
- The first edge that sees ``reg_req`` after a reset is the third edge after
  ``rst_n`` rises, so the earliest ``reg_ack`` is at the fifth. In scan
  capture these are the first and the third edge.
- ``reg_req`` may stay high after ``reg_ack`` to start the next access in
  the following cycle.
- While ``rst_n`` is low ``reg_ack`` is low, from the first edge after
  ``rst_n`` falls, like ``ev_ready`` and ``ro_valid``.

Register map
~~~~~~~~~~~~

========  ==============  ======  ===============  =============================================
Address   Name            Access  Reset            Fields
========  ==============  ======  ===============  =============================================
0x00      CTRL            RW      0                [0] enable
0x01      STATUS          RO      0                [0] bank clear after reset done, [8:1] armed zones, [14:9] zone that the drain is reading or reads next, [31:16] frames read out, counted at the edge after the frame's last beat is taken
0x02      THRESHOLD       RW      32               [15:0] peak threshold, unsigned
0x03      LANE_ERR        RW1C    0                [7:0] lane ``i`` broke the lane rule
0x04      ZONE_SEL        RW      0                [7:0] global zone ``g``
0x05      ZONE_DATA       RW      0                [10:0] center, [12:11] lock, [13] armed (read only)
0x06      HOLD_THRESHOLD  RW      32               [15:0] peak threshold for locks 2 and 3, unsigned (from ECO 1)
0x10-1F   CODE            RW      0                code word ``addr-0x10``, as the ``cfg_`` code words
========  ==============  ======  ===============  =============================================

- Other addresses, and bits that the map does not name, read 0 and ignore
  writes. Every access is acknowledged.
- ``THRESHOLD`` and ``HOLD_THRESHOLD`` are unsigned and the peak count
  signed, so a threshold of 32,768 or more never detects a peak.
- From ECO 1 (release 1.4) on, a record of a zone in lock 0 or 1 is
  detected against ``THRESHOLD`` and one of a zone in lock 2 or 3 against
  ``HOLD_THRESHOLD`` (the plan's Peak tracker section). The lock is the one
  that the zone's release reads. ``HOLD_THRESHOLD`` may be above
  ``THRESHOLD``. In release 1.3 address 0x06 reads 0 and ignores writes.
  Software written for release 1.3 that sets ``THRESHOLD`` must also write
  ``HOLD_THRESHOLD`` with the same value to keep release 1.3's lock rule.
- ``CTRL.enable`` set lets the sequencer arm zones. While it is clear, no
  zone is armed or released, so every lane stops at the first zone that has
  not been released yet. Drains and clears go on, so that
  ``STATUS.armed_zones`` falls to zero once the lanes have stopped, while
  the readout is taken. Clearing it never discards a count. A clear during
  the arming after reset holds the arming, which goes on from the next zone
  when the bit is set again.
- ``STATUS.armed_zones`` counts armed zones over the four quadrants, held at
  255 when all 256 are armed.
- A ``CODE`` write goes to all four partitions. A ``CODE`` read comes from
  quadrant 0.
- A ``ZONE_DATA`` write takes the center modulo 2,044 and the lock state.
  It does not change the armed bit.

Where requests meet
-------------------

============================================  ========================================================
Case                                          Outcome
============================================  ========================================================
Release and register write, same zone,        The release is applied first and the register write in
same cycle                                    a later cycle, so the register's center and lock stand
                                              and the zone is armed. A release that has started (its
                                              first read) always finishes its writes, also when
                                              ``CTRL.enable`` is cleared meanwhile.
Register write between a zone's opening and   The release moves the entry as it stands at the
its release                                   release's first read, so the written center is the
                                              base that the release's offset is added to. Clearing
                                              ``CTRL.enable`` does not avoid this: every zone still
                                              has one release to come, which moves the written entry
                                              once. Entries that must stand as written are written
                                              after a reset and before ``CTRL.enable`` is first set,
                                              since the arming after reset keeps center and lock.
Lane error and its clear on one lane, one     The new error wins and the flag stays set.
cycle
``LANE_ERR`` write and a read straight after  The write is acknowledged once the clear has reached
                                              every partition's flag, so the read sees it.
``THRESHOLD`` or ``HOLD_THRESHOLD`` write     From ECO 1 on. Each record is compared with both
and a record's compare                        registers in one cycle, after every lane has left the
                                              zone in that frame and no later than the cycle after the
                                              record's last beat first shows on ``ro_data``. A write
                                              acknowledged before either lane of the record's quadrant
                                              takes its first word of the zone in that frame applies
                                              to the record, and one acknowledged two or more edges
                                              after the first edge at which that beat can be taken
                                              does not. Between the two the order is free. The same
                                              holds for ``THRESHOLD`` in release 1.3. Software that
                                              needs every record on one value writes both registers
                                              after a reset and before ``CTRL.enable`` is first set.
``THRESHOLD`` or ``HOLD_THRESHOLD`` write     From ECO 1 on. The release applies the two results
and the record's release                      that the compare stored, so a write between a record's
                                              compare and its release does not change that release.
``ZONE_DATA`` lock write and a release        From ECO 1 on. The lock that picks ``THRESHOLD`` or
                                              ``HOLD_THRESHOLD`` is the one that the release reads.
                                              A lock written before the release's first read
                                              therefore decides which result applies, although the
                                              compare came earlier. A write that meets the release
                                              lands after it, as in the first row.
Register write to a zone that is counting     Acts from the zone's next opening; the counting zone
                                              keeps the center it latched.
Register access during a drain                Independent. The drain does not use the ``cfg_`` port.
Four partitions request one bank              Round-robin per bank: after partition ``p`` the bank
                                              serves the first waiting partition of ``p+1``, ``p+2``
                                              and ``p+3`` (modulo 4). Only the first grant after a
                                              reset is free. A granted flush keeps the bank for all
                                              its beats. The sums are added, so the record does not
                                              depend on the order.
Drain, clear and flush at one bank            Drain first, then clear, then flushes. A drain or clear
                                              reaches the SRAM only after the last write of the flush
                                              before it, so no tap of that flush loses its update.
Two flushes of one zone from one partition    Serialized by the partition and by the arbiter, in
                                              the order in which the slots were copied.
Both lanes open the same zone in one cycle    One opening; both photons are counted.
============================================  ========================================================
