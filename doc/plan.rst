Sabine-CORR specification
=========================

Sabine-CORR correlates SPAD photon timestamps against the laser's 511-chip
on-off-keyed m-sequence for a flash-lidar SoC. It serves 256 zones in four
quadrants of 64. Each zone has ``TAPS`` delay taps (32 in the netlists) spaced
a quarter chip apart around its window center. For every photon each tap
counts up if the code chip at its delay is on and down if it is off, so
ambient light cancels and the true return builds a peak. Counts are kept as
signed 16-bit numbers in eight SRAM banks, read out once a frame, and each
zone's center is moved toward its peak for the next frame.

The ports, protocols and registers are in the interface notes
(``doc/interface.rst``). This document gives the function, the units, the
timing and the floorplan.

Function
--------

Phase
  A timestamp ``t`` counts quarter chips from the laser shot. The code
  repeats every 2,044 quarter chips, so a photon's phase is
  ``p = t mod 2044``. Because 2,044 = 4 x 511 this is
  ``p = 4 ((t >> 2) mod 511) + (t & 3)``. The 15-bit chip count is folded
  as ``(t >> 11) + ((t >> 2) & 511)``, at most 574, and 511 is subtracted
  once when the sum is 511 or more.

Taps
  Tap ``k`` (0 to ``TAPS-1``) of a zone with center ``c`` sits at a delay of
  ``c + k - TAPS/2`` quarter chips. For a photon at phase ``p`` its lag is
  ``L = (p - c - k + TAPS/2) mod 2044`` and its chip is ``L >> 2``. The tap
  adds 1 if that chip of the code is 1 and subtracts 1 if it is 0.

Window
  With ``d = (p - c + TAPS/2) mod 2044``, ``D = d >> 2`` and ``r = d & 3``,
  tap ``k`` uses chip ``(D + floor((r - k) / 4)) mod 511``. Over 32 taps
  these are the nine chips ``D - 8`` to ``D``. A window extractor takes the
  nine code bits from ``(D - 8) mod 511`` upward, wrapping at 511. It first
  selects a 32-bit stretch out of the code extended by its first eight chips
  (16-bit blocks ``s >> 4`` and the next), then shifts by ``s & 15``. Nine
  511-to-1 multiplexers per lane would not fit the partition.

Marker
  A word with timestamp ``0x1FFFF`` has no photon and adds nothing.

The code has 256 ones and 255 zeros, so uniform ambient light adds about
zero to every tap.

Peak tracker
~~~~~~~~~~~~

For each drained record the tracker takes the lowest tap index ``k*`` that
holds the largest count, and ``o = k* - TAPS/2``. The record is detected
when that count, as a signed number, is at least ``THRESHOLD``. The new
center is taken modulo 2,044.

==========  ===================================  ===========================
Lock        Detected                             Not detected
==========  ===================================  ===========================
0 search    center += 4 floor(o / 4), lock 1     center += ``TAPS``, lock 0
1 acquire   center += o, lock 2                  lock 0
2 track     center += o, lock 3                  lock 1
3 locked    center += o, lock 3                  lock 2
==========  ===================================  ===========================

So a zone in search steps its window by its own width in whole chips until a
peak shows, jumps to it in whole chips, and then follows it in quarter chips.
The release that carries the new center and lock also arms the zone for the
next frame.

Hold threshold (from ECO 1)
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.3 detects every record against ``THRESHOLD``, so a zone that
follows a weak return drops from lock 3 to 2 on one frame whose peak falls
just short, and from lock 1 back into search on the next. From ECO 1
(release 1.4) on, the lock table reads detected as follows, and its moves
are unchanged:

=========  ====================================================
Lock       Detected when the largest count, signed, is at least
=========  ====================================================
0, 1       ``THRESHOLD``
2, 3       ``HOLD_THRESHOLD``
=========  ====================================================

The lock is the zone's lock as its release reads it over ``cfg_``, which
is after the compare. The tracker therefore compares each record's peak with
both registers in one cycle and keeps both results in the record's queue
entry, and the release picks one by the lock that it reads. The track move
is kept as the offset ``o`` and added only when the picked result is
detected, since the two results can differ. This adds 36 flops:

=========================  =====  ===========================================
Register                   Flops  Clocked as
=========================  =====  ===========================================
``hold_threshold``         16     ``threshold``, behind the settings gate
``queue_hold_detected``    16     ``queue_detected``, one gate per entry
``head_hold_found``        4      ``head_found``, behind the move gate
=========================  =====  ===========================================

``HOLD_THRESHOLD`` resets to 32, as ``THRESHOLD`` does. With both at their
reset values, or at any one value, the two results are equal, so the
function is exactly that of release 1.3. ``HOLD_THRESHOLD`` may be set
above ``THRESHOLD``, and a value of 32,768 or more never detects.

Partition (``corr_quad``)
-------------------------

One partition serves a quadrant of 64 zones and two lanes. It contains:

- Event ingress, one per lane: a two-entry skid buffer at the port, the zone
  position and sequence check, and the phase reduction.
- The zone table, 64 entries in flops of an 11-bit center, a 2-bit lock
  state and an armed bit, behind one clock gate per row.
- The code store of 511 flops, written over ``cfg_``, and two window
  extractors, one per lane.
- The issue stage, which decides every cycle which lane words enter the
  accumulator pipeline, from the slot states, the armed bits and the
  photon counts. All stalls happen here. Behind it the pipeline has a
  fixed depth and never stops.
- A dual-issue tap accumulator with two slots of ``TAPS`` 12-bit signed
  sums. Each tap of a slot adds -2 to +2 a cycle, one term from each lane.
- The flush sender with one staging register of ``TAPS`` 12-bit sums and
  the ``fl_`` output registers.

The slot and lane rules are in the interface notes. Two consequences matter
for the design. The lanes of a partition never count more than one zone
apart, since a lane that would need a third open zone waits. Their positions
at the issue stage can differ by two: a lane that has ended the next zone
waits at the one after, because its slot still holds the other lane's zone.
At the ports they can differ by four, since the skid buffer can hold two
single-word zones more. And since every lane
ends every zone with its own ``last`` word, neither lane can wait on a word
that the other lane holds back.

The photon limit is enforced at issue. A slot's photon count, including
photons in flight, may not pass 2,047. A word that would pass it waits; the
issue stage sends a copy request down the pipeline, and the zone's words
resume once the slot has been copied and cleared.

Top (``sabine_corr``)
---------------------

The top holds the four partitions and these units of its own:

- Four flush link entry registers, south of their partitions. Each holds
  a whole beat and sends it toward the banks as two 24-bit words, one a
  cycle.
- A 4-to-8 crossbar with a round-robin arbiter per bank. A bank grants one
  whole flush at a time, and its registered grant is the partition's
  ``fl_ready``. The arbiter counts the word address from the granted
  partition and zone, so only the sums travel from the link entries.
- Eight bank pipelines, each beside its SRAM: request register, read data
  registers for both ports, and the saturating add.
- Eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` behind ``sram_bank``.
- The frame sequencer: bank clear after reset, arming, the zone-major drain,
  the clear of drained records and the release.
- The return register and the readout FIFO at the band's center, and the
  two-entry skid buffer at the north pins.
- The peak tracker, the register block and the ``cfg_`` arbiter, in which
  the tracker's releases go first. One set of ``cfg_`` registers drives all
  four partitions.
- ``reset_sync`` and the clock gates of the bank pipelines.

Records and banks
~~~~~~~~~~~~~~~~~

Global zone ``g = 64 q + z`` lives in bank ``g mod 8`` = ``z mod 8``, at
words ``(g >> 3) TAPS/2 + w`` for ``w`` = 0 to ``TAPS/2 - 1``. Word ``w`` holds
tap ``2w`` in bits 15:0 and tap ``2w+1`` in bits 31:16. At 32 taps the
eight banks are full (32 records of 16 words each).

A partial sum that is split at the photon limit reaches the record in two
adds, and each add saturates on its own. Where one frame's photons push a
tap to its limit and back, the record can therefore depend on where the split
fell. Only a tap count beyond 32,767 in one frame is affected.

A flush beat carries two words. Port 1 reads each word, the read data
register beside the bank catches it after the falling edge, and in the next
cycle the saturating add (16-bit count plus 12-bit sum, clamped to -32,768
and 32,767) reaches port 0, which writes it. A word is never read in the
cycle in which it is written, since a flush walks consecutive words and
flushes of one zone are serialized.

The drain reads two words a cycle, one on each port, which is one 64-bit
beat. A zone's four records take ``TAPS`` cycles, and a frame
``256 TAPS/4`` cycles (2,048 at 32 taps). After its drain a zone's four
records are cleared by port 0, one word a cycle (``2 TAPS`` cycles).

Each bank schedules its own work: the drain first, then the clear, then the
next flush. A flush holds its bank for ``TAPS/2`` cycles. A drain or a clear
that follows a flush waits until that flush's last write is done, because
the flush's port 0 writes run two cycles behind its port 1 reads.

Wide buses
~~~~~~~~~~

Everything between the partitions and the band must pass row A through the
gaps between its SRAMs, and the band carries the crossbar and the return.
The wide buses are therefore kept narrow where they cross:

- Flush sums. The link entry keeps the 48-bit beat and drives one 24-bit
  word bus toward the banks, word 0 (taps ``4b`` and ``4b+1``) in the cycle
  after the transfer and word 1 in the next. A link transfers at most every
  second cycle, so the words of one beat never meet the next beat. The
  bank's request register takes the bus of the partition that it granted.
- Drain return. Each bank pipeline forces its 64 bits of drain read data to
  zero, by its registered drain flag, except in the cycle after its own
  drain read. The banks are ORed in two chains along the band, west (banks
  0, 4, 1, 5) and east (banks 3, 7, 2, 6), each column's two banks first,
  and the two chains meet at the return register.
- Port 1 read data. Port 1's pins are on the SRAM's far edge from the band.
  Its read data register sits beside that edge, and its 32-bit output is the
  only copy of port 1's data that goes round the SRAM to the band, where the
  add and the drain return both use it.
- ``cfg_``. The partitions share ``cfg_write``, ``cfg_arm``, ``cfg_addr``
  and ``cfg_wdata``, and each has its own ``cfg_valid``. A read goes to one
  partition at a time, so the top takes the OR of the four ``cfg_rdata``
  as one 32-bit bus.

The register groups are found by their instance names, so that the
floorplan can give each group its place.

The table gives the intended place of each group. Only the port-1 read
registers are fenced, because ``dout1`` can drive only 0.028 pF; fencing the
other groups lengthened the wires by 30 to 45% in the placer, so the placer
puts them, and the floorplan notes give where they land.

=============================================  ==========================================
Instances                                      Intended place
=============================================  ==========================================
``gen_link[p].u_link`` (``entry_sums``)        strip south of partition ``p``
``gen_bank[k].u_pipe.read1``                   beside port 1's edge of ``u_bank<k>``
``gen_bank[k].u_pipe.read0``                   beside port 0's edge, in the band
other registers of ``gen_bank[k].u_pipe``      band, beside ``u_bank<k>``
``gen_bank[k].u_arbiter``                      band, beside ``u_bank<k>``
``u_return``                                   band's center
``u_cfg.read_data``                            strip at the spine, so that the OR of the
                                               four ``cfg_rdata`` is made north of row A
other registers of ``u_cfg``                   band
=============================================  ==========================================

Fixed latency
~~~~~~~~~~~~~

The pipeline has the same depth for every bank. A drain read counts from
the edge at which the sequencer loads its address. A flush beat counts from
the edge at which the bank's registered grant raises ``fl_ready``, and it
leaves the partition's output register at edge 1.

====  =====================================  ===============================================
Edge  Drain read                             Flush beat
====  =====================================  ===============================================
0     sequencer address register             registered grant raises ``fl_ready``
1     bank request, beside the bank          transfer into the link entry, south of the
                                             partition
2     SRAM samples both addresses            bank request takes word 0
3     read data registers, beside the bank   port 1 samples word 0, bank request takes word 1
4     return register, at the band's center  read data of word 0, port 1 samples word 1
5     readout FIFO                           port 0 writes word 0
6     readout output register, north pins    port 0 writes word 1
====  =====================================  ===============================================

So a drain read reaches the readout register 6 cycles after its address,
and a flush beat is written 5 cycles after it leaves its partition. Both
counts are held by assertions in the top's RTL. Because a flush beat leaves
its partition only at its bank's grant, the flush bound holds under
contention too. The cycle counts are exact. The timing of edges 2 to 6 at
the slow and fast corners is an estimate, because the SRAM has only a
typical timing view, which sign-off derates by 10%.

The drain issues a beat only against a free FIFO entry, counting beats in
flight, so ``ro_ready`` never stops an SRAM read. The skid buffer at the
pins takes ``ro_ready`` straight into its load enables. Its registered space
flag returns to the FIFO.

A drain waits for a flush that its bank has already granted. So where zone
``z+1``'s bank grants a flush of the next frame just before zone ``z``'s
drain ends, the readout pauses for up to ``TAPS/2 + 4`` cycles (20 at 32
taps) before zone ``z+1`` drains. A full drain takes 2,048 cycles when its
banks are free, as with the readout held and released.

Frame sequence
~~~~~~~~~~~~~~

After reset the sequencer clears all eight banks in parallel (512 cycles).
Once the clear is done and ``CTRL.enable`` is set, it arms the 64 zones of
all four partitions, one zone a cycle. From then on each zone goes through
the same cycle, with no frame-wide stop:

1. Count. Both lanes of each partition pass the zone. When its slot closes
   for the frame the partition clears the zone's armed bit. Its flushes are
   written, the last with ``fl_final``. The top counts the zone as closed by
   that partition at the transfer of the final flush's last beat, or of the
   lone empty beat.
2. Drain. Once all four partitions have closed zone ``z`` and the drain of
   zone ``z - 1`` has been issued, the sequencer drains zone ``z`` of
   quadrants 0 to 3.
3. Clear and release. Port 0 clears the four records, straight after the
   drain with no flush between. A bank keeps one clear at a time, and a
   later drain at that bank waits for it. The peak tracker's results for the
   four records then go out as releases over ``cfg_``, which set the new
   center and lock and arm the zone. A release reads the zone's entry over
   ``cfg_`` and then writes it, so register accesses to the zone table wait
   between the two. It takes eight cycles of ``cfg_``: the four entries are
   read one partition a cycle, and each is then written back to its own
   partition, one a cycle. While ``CTRL.enable`` is clear, releases wait. The
   tracker holds results for four zones, so with ``CTRL.enable`` clear at
   most four zones drain ahead of their releases.

A zone that is already armed is never released again. The lone empty beat is
granted like a flush, holds its bank for two cycles and uses no SRAM port. A
photon-limit copy is made only when a photon would pass the limit, so a final
flush after a split always holds at least one photon.

A zone is released about 170 cycles after its last partition closes it, and
a lane comes back to it a whole frame later, so in steady state no lane
waits. The lanes wait when the readout is held, or when they reach a zone
whose release has not come back yet.

Throughput
~~~~~~~~~~

In the worst case all four partitions close the same zone together, and the
bank serves four flushes in ``4 TAPS/2`` cycles (64). A zone with at least
72 photons per lane then keeps two photons per partition per cycle, since
the staging register lets the lanes go on while the flush waits. A bank's
own work per zone, four flushes, the drain and the clear (64 + 32 + 64 =
160 cycles at 32 taps), fits in the eight zone times before the bank is
needed again.

Clocks, resets and modes
------------------------

- One clock ``clk``, 12.8 ns, at both levels. It is the TDC reference
  divided by eight outside the block.
- ``rst_n`` asserts asynchronously. ``reset_sync`` in the top releases it
  two edges after the pin rises, and the partitions take that reset. In
  shift mode ``test_mode`` passes the pin straight through.
- A reset clears the sequencer, the zone closes, every count in flight and
  every lane position. The SRAM contents survive, so the sequencer clears
  the banks before it arms any zone. The TDC array is reset with the block.
- In reset ``ev_ready``, ``fl_ready``, ``reg_ack`` and ``ro_valid`` are low.
- Modes: ``func`` (``scan_en`` = 0, ``test_mode`` = 0, 12.8 ns) and
  ``shift`` (``scan_en`` = 1, ``test_mode`` = 1, 40 ns).
- With ``test_mode`` = 1 and ``scan_en`` = 0 (scan capture) the block works
  as in ``func``, but ``rst_n`` reaches every register directly. A reset then
  clears every register that has a reset value even if no clock edge sees
  it, and the block leaves reset as the pin rises.
- Full scan. Every flop is a scan flop. Each partition has two chains and
  the top two of its own: ``scan_in[i]`` and ``scan_out[i]`` serve chain
  ``i`` in ``u_quad(i/2)`` for ``i`` below 8, and chains 8 and 9 in the top.
- Clock gates (``clock_gate`` on ``sky130_fd_sc_hd__sdlclkp``) gate the
  accumulator slots, the staging register, the zone table rows, the code
  store (one gate for each 32-bit word) and each bank pipeline. From
  release 1.3 they also gate the top's registers that load on an enable
  (next section). ``scan_en`` drives their test enable.

Clock gates of the top
~~~~~~~~~~~~~~~~~~~~~~

Most of the top's registers load on an enable that is low in most cycles.
In release 1.2 they were clocked every cycle, and their clock pins and the
tree that drives them drew 7.78 and 6.87 mW of the top's 16.18 mW
(``top_record_6``). Release 1.3 puts each group of registers that share an
enable behind a ``clock_gate`` instance in the unit that owns them, and
takes the enable out of the registers' data path. Groups whose registers
have a reset value also open their gate while ``rst_n`` is low.

The table gives the 34 gates, 997 registers in all. The enable's share
of cycles is read from the workload run (``test=workload``, seed 1, 31,128
cycles after reset) by ``scripts/enable_duty.sv``, and the savings are
estimated by ``scripts/gating_estimate.py`` from each register's power in
sign-off's power table of ``top_record_6``. The script takes a gated
register to keep a tenth of its power, each gate to draw 3.4 uW, and each
sink to cost the tree 1.9 uW (6.87 mW over 3,624 sinks), so the tree
column is rough. For a unit with one gate a row (the link entries, the
zone closes, the flush words and the tracker's results), the share is that
of entry 0 or bank 0. The power actually saved, group by group, is in the
run records (``runs/sabine_corr/repeaters.rst``, Power by clock gate).

====================  ========================================  ==================================================  ====  =====  ===========  ============  ==================  ==============
Unit                  Registers                                 Enable                                              Bits  Gates  Enable high  1.2 power mW  Register saving mW  Tree saving mW
====================  ========================================  ==================================================  ====  =====  ===========  ============  ==================  ==============
``top_link_entry``    entry_sums                                ``fl_valid`` and ``fl_ready``                       192   4      3.3%         0.609         0.516               0.353
``top_sequencer``     closed                                    the bank's close event, or the clear after a drain  256   8      0.3%         0.944         0.820               0.485
``top_bank_arbiter``  word_addr, word_index, word_valid, owner  ``count`` = 0 or ``word_valid``                     128   8      3.3%         0.435         0.351               0.235
``top_peak_tracker``  pair stage                                ``return_valid``                                    44    1      13.2%        0.150         0.114               0.073
``top_peak_tracker``  beat stage                                ``pair_valid``                                      25    1      13.2%        0.083         0.062               0.041
``top_peak_tracker``  best_value, best_index                    a new maximum                                       21    1      4.8%         0.067         0.054               0.038
``top_peak_tracker``  queue_index, queue_detected               ``result_valid`` and the entry's fill pointer       96    4      0.4%         0.298         0.254               0.182
``top_peak_tracker``  queue_zone                                ``drain_start``                                     24    1      0.4%         0.075         0.063               0.045
``top_peak_tracker``  head_found, search_move, track_move       release step 0 or ``move``                          60    1      2.1%         0.188         0.162               0.112
``top_peak_tracker``  release_entry                             ``move``                                            13    1      1.6%         0.041         0.033               0.024
``top_readout_skid``  spare_data, spare_last                    ``spare_load``                                      65    1      0.0%         0.202         0.178               0.123
``top_cfg_arbiter``   cfg_wdata                                 a release or register access                        32    1      5.0%         0.100         0.082               0.058
``top_registers``     enable, threshold, zone_select            a register write                                    25    1      1.6%         0.092         0.078               0.047
``top_registers``     frames                                    ``frame_taken``                                     16    1      0.0%         0.059         0.050               0.030
All                                                                                                                 997   34                  3.341         2.816               1.846
====================  ========================================  ==================================================  ====  =====  ===========  ============  ==================  ==============

These enable groups stay on the free clock:

====================  ============================================  =====  ===========  =============================================
Unit                  Registers                                     Bits   Enable high  Reason
====================  ============================================  =====  ===========  =============================================
``top_readout_fifo``  ``entries``                                   520    1.6%         Each entry's 65 bits follow the readout's bit
                                                                                        slices, so one entry spreads over 1.3 x 0.6 mm.
                                                                                        Behind gates their subtrees set the tree's
                                                                                        latest sinks and delayed every clock by
                                                                                        0.5 ns, and fences that held the FIFO together
                                                                                        overflowed the routing of the band and the
                                                                                        link strip (``runs/sabine_corr/
                                                                                        release_1_3_trials.rst``).
``top_sequencer``     ``zone``, ``quadrant``, ``beat``,             34     13.2%        The same spread: the drain address reaches the
                      ``last_bank``, ``issue_*``                                        eight banks, and its gate's subtree was the
                                                                                        deepest after the FIFO's.
``top_bank_arbiter``  ``grant_owner``, ``last_winner``,             96     0.2%         The enable ``grant`` comes from the
                      ``final_zone``, ``final_quadrant``                                partitions' ``fl_valid`` and ``fl_zone``, whose
                                                                                        top side keeps 1.48 ns over its budget. A gate
                                                                                        clocked ahead of its registers would take most
                                                                                        of that.
``top_bank_arbiter``  ``count``                                     40     3.4%         The same enable, ``grant``.
``top_readout_skid``  ``ro_data``, ``ro_last``                      65     13.2%        Port registers of the readout. Their enable
                                                                                        comes from the ``ro_ready`` pin, and the port
                                                                                        budgets count from the free tree's mean.
``top_cfg_arbiter``   ``cfg_addr``                                  7      5.2%         Narrow, and the ``cfg_`` control inputs have
                                                                                        the smallest margin of the partition budgets.
``top_readout_fifo``  ``write_pointer``, ``read_pointer``           6      13.6%        Narrow.
``top_sequencer``     ``phase``, ``banks_cleared``,                 20     start-up     Narrow, and they load only after reset.
                      ``bank_clear_done``, ``arm_zone``,
                      ``clear_zone_high``
``top_peak_tracker``  ``queue_done``, ``queue_cleared``,            28     low          Four bits or fewer an enable.
                      ``result_quadrant``, the three pointers
``top_registers``     ``state``, ``clear_quadrant``                 5      low          Narrow.
``top_bank_pipe``     ``clear_busy``                                8      low          One bit a bank.
``top_bank_pipe``     ``clear_addr``, ``clear_word``,               128    low          Already behind the bank pipeline's gate, which
                      ``clear_record``, ``clear_all``                                   opens for the clear.
====================  ============================================  =====  ===========  =============================================

With the eight bank pipeline gates, 42 gates drive 2,429 of the top's 3,596
flops. The 1,954 enable registers that the release 1.1 power split counted
are the 997 gated here, the 128 behind the bank gates and the 829 above.

- Tree. The tree builder takes each gate's ``CLK`` pin as a sink of the
  free tree and builds a tree of its own below the gate. It balances the
  two, so a gate is clocked earlier than the free registers by its own
  delay and the depth of its subtree (0.6 to 1.3 ns), and the registers
  behind it are clocked with the free ones. A gate whose registers are
  spread far needs a deep subtree and sets the tree's latest sinks. On the
  first layout the FIFO entries and the drain walk registers spread over
  1.3 x 0.6 mm and raised every clock latency by about 0.5 ns, so they
  stay on the free clock. The deepest gated subtrees are then the bank
  pipelines' (about 1.3 ns), as in release 1.2.
- Enable timing. The gate's latch closes at the rising edge of its
  ``CLK`` pin, so the enable must arrive a latch setup time (about 0.45 ns
  at ss_100C_1v60) before the gate's own clock, which comes earlier than the
  registers' clock. Sign-off times this as a clock-gating check at
  ss_100C_1v60 with OCV, like any other path. Most enables come from
  registers of the same unit through a few gates. The others come from the
  ``ro_ready`` pin (the skid's spare gate), from the partitions' ``fl_valid``,
  which reaches the partition pin about 6.4 ns into the cycle (the link
  entries), and from the synchronized reset through its buffer tree (the 20
  gates that open in reset). The worst setup at each group's gate on the
  release layout is in ``runs/worst_paths.rst``.
- Test. ``scan_en`` drives every gate's test enable. In ``shift`` it is 1,
  so every gate is open and every register shifts at each edge. In ``func``
  and in scan capture it is 0, and the gates follow their enables.
- Reset. While ``rst_n`` is low, a gate whose registers have a reset value
  is open, so the registers also see a clock edge in reset. A simulation
  that starts with the reset already low, without an edge on ``rst_n``,
  then still clears them. Data registers without a reset value that share
  such a gate load at every edge in reset (the tracker's pair and beat
  stages and each bank's ``word_addr``, 134 bits), and a
  gate of data registers alone stays closed. Either way these registers are
  undefined after reset until their valid loads them. In the first cycle
  after reset every enable is low,
  because each is built from valids, pointers, counters and requests that
  the reset cleared. A reset in mid-traffic clears the valids at once, so the
  gates close, and the data registers keep their contents until they are
  written again. Their contents are never read before then, because the
  valids guard them as in release 1.2.
- With ``test_mode`` high, ``rst_n`` comes straight from the pin, and it
  reaches the gates' enables through the same bypass as the registers'
  resets.

Floorplan and clocking
----------------------

The floorplan follows the data flow from north to south: pins, partitions,
link entries, SRAM row A, the band, SRAM row B. The top's notes
(``doc/floorplan.rst``) derive every strip, the SRAM orientations, the pin
order and the power grid. The partition's notes (``doc/budgets.rst``) derive
its outline, pins, grid and port budgets.

- Partitions ``u_quad0`` to ``u_quad3`` sit west to east along the north
  edge with 40 um channels between them. The middle channel is the spine,
  which carries the readout north to the skid buffer at its pins.
- All 374 signal pins are on the north edge, each lane's pins over its
  partition's own lane pins, in the TDC array's column order: lanes 0 and 1,
  clock, reset and test, lanes 2 and 3, readout, lanes 4 and 5, register
  port, lanes 6 and 7.
- Row A (banks 0 to 3, R0) and row B (banks 4 to 7, MX) face the band with
  port 0. Port 1's read data leave each SRAM on its far edge, where the
  port-1 read register sits.
- Partitions route met1 to met4 with their supply straps and pins on met4.
  The top routes met1 to met5 and crosses the partitions on met5 only. Its
  grid is met4 and met5, joined to the partitions and SRAMs at their met4
  pins and fed from the west, south and east edges.
- One clock tree at each level. The SRAM clock pins hang on the top's
  register tree, and the top's tree allows for the partitions' insertion
  delay as their views give it, so that flat timing across both levels
  holds.

Sizes and margins
-----------------

========================  ====================================================
Figure                    Derivation
========================  ====================================================
Stage budget              12.8 ns less 0.38 ns of setup uncertainty, 5% OCV on
                          cells and nets and 10% on the typical-only SRAM
                          views leaves about 11.6 ns a stage. Synthesis is
                          planned at about 8 ns of logic a stage, so that
                          wires, scan multiplexers (0.2 ns) and placement fit.
Top port budgets          Event lanes 5.1 ns, register port 5.8 ns, readout
                          6.4 ns, input and output, against the mean clock
                          arrival at the port registers. Every top port is
                          registered at its first or last cell, except
                          ``ro_ready``, which drives the skid buffer's load
                          enables (about 6.0 ns inside). From release 1.3
                          it also reaches the spare register's clock gate,
                          whose clock comes about 1.1 ns before the output
                          register's, so that endpoint has about 4.9 ns.
Partition port budgets    Derived from the top's paths in the partition's
                          notes and its sign-off configuration.
Partition outline         50% starting utilization of 146,616 um2 of cells
                          with scan flops gives a 673.90 x 435.20 um core and
                          a 684.94 x 446.08 um die.
Partition size            About 11,800 cells as placed (11,836 in run
                          ``quad_record_6``, 10,591 synthesized). The
                          requirements estimated about 15,000. The partition
                          is set by its flops (3,102 at ``TAPS`` = 32, the top
                          of its range), so the plan is corrected to the
                          measured size rather than padded. Release 1.2's
                          minimum budgets add hold delay on its inputs and
                          outputs (11,627 cells in release 1.1).
Top size                  About 24,900 cells of its own as placed (24,885 and
                          253,210 um2 in run ``top_record_6``). 12,529 are
                          synthesized logic, near the requirements' 13,000.
                          The rest are added by the flow, mostly repair
                          buffers on the millimetre wires between the
                          partitions, the banks and the pins (see the
                          floorplan notes). Releases 1.0 and 1.1 had 23,919
                          and 24,646 cells (``runs/sabine_corr/repeaters.rst``).
Block size                About 72,200 cells as placed (72,229: the top and
                          four partitions), against the requirements' 73,000.
Die                       3,200 x 1,690 um: four partitions with three 40 um
                          channels across, and the strip heights of the
                          top's notes down.
IR drop                   3% per rail, shared as 2.0% for the top and 1.0%
                          inside a partition, since the drops add. Each SRAM
                          is taken at 6 mW, an estimate from its typical-only
                          view, so the top's drop is an estimate too.
========================  ====================================================

RTL freeze
----------

The RTL is frozen at commit ``6bdf60b`` with ``TAPS`` = 32, a partition
outline of 684.94 x 446.08 um and a die of 3,200 x 1,690 um. The outline
holds the partition at 50% starting utilization and the top's strips at the
heights that global routing needs. A later RTL change needs a reason from a
report, a review or a failing test, named in its commit. Three have come
since: the partition's clock gates of the code store and zone table run in
reset (commit ``7e5c9ff``, for a failing gate-level run of sign-off), the
top's latency assertions look at every edge of their window (commit
``797dbfa``, for a bench run with a short reset), and those assertions count
edges on the asynchronous reset (commit ``aca4944``, for the reset run's
pulses with ``test_mode`` high). The last two touch assertions only, and
synthesis gives the same netlist. Release 1.3 changes the top's RTL for the
power target that release 1.2 missed (``signoff/pending``): 34 clock gates on
the top's enable registers (commits ``bf93bd9`` and ``a02cc92``, section Clock
gates of the top), and the tracker's result arrays written at constant
indices (commit ``8abf6ac``, for sign-off's RTL check). The partition's RTL is
unchanged in release 1.3. The die grew from 1,680 to 1,690 um
after the first change, because the rebuilt top's global route was short of
tracks in the pin strip (see the floorplan notes). After release 1.4 the
assertions of both levels are off from a scan shift until the next reset
(commit ``67ef62f``, for the bench's scan part), and synthesis gives the same
netlists.
