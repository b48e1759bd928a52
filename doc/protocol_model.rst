Protocol models
===============

The zone lifecycle is the part of Sabine-CORR where most units meet: lanes
and slots in the partition, the flush link with its grant before transfer,
the bank arbiter, the read-add-write pipeline, and the sequencer's drain,
clear and release. We checked it in two small Murphi models, written alongside
the first RTL. Both are in ``formal/`` and run with ``make model`` (rumur, C
compiled with ``-O2 -mcx16``, 4 threads). They are not part of CI.

``make model-faults`` builds each model again with one known fault switched
on and expects a counterexample. The traces are left in ``build/formal/``.

Zone protocol model
-------------------

``formal/zone_protocol.m`` is a message model. Every step is one message or
one decision of a unit, and any message that its receiver does not expect
in its present state fails an assertion.

It contains:

- one partition with two lanes, two slots (zone ``z`` in slot ``z mod 2``),
  the zone table's armed bits and one staging register;
- the TDC side of each lane, which offers one word at a time and holds it
  until it is taken (photon, photon with ``last``, marker with ``last``);
- four zones, two banks (zone ``z`` in bank ``z mod 2``) and one record per
  zone;
- the bank arbiter with grant before transfer, the flush transfer and the
  landing of its writes as separate steps;
- the sequencer: bank clear after reset, arming one zone a step once
  ``CTRL.enable`` is set, the zone-major drain, one clear per bank, and the
  releases, which wait while ``CTRL.enable`` is clear;
- the photon limit, scaled to one photon per slot, so that the second photon
  of a zone makes the non-final copy;
- a readout that can be held during a drain, ``CTRL.enable`` cleared and set
  at any time, and one reset at any point of the traffic.

Counts are abstract. Each photon carries the zone and the frame parity of
the lane that sent it. A slot, the staging register and a record keep a
count and a flag that is set when a photon of another zone or frame was
added. A reference count of the photons sent for each zone is kept beside
the records. The reset puts the lanes at zone 0 of a new frame and keeps
the record contents, as the SRAMs do.

It checks:

- data: each record drained holds exactly the photons sent for that zone in
  that frame, and none of another zone or frame;
- ownership: a word is counted only into the slot of its lane's zone, the
  two slots hold adjacent zones, an open slot still waits for a lane at or
  before its zone, a released zone is not armed already;
- order: zones drain in order once all partitions have closed them, no
  flush of a zone arrives after its final flush, or while the zone is in
  drain or waits for its clear;
- progress: no state is stuck, and from every state a drain can still be
  reached (a liveness property, so a readout held or an enable left clear
  for good does not count as a deadlock).

It leaves out the second to fourth partitions, so arbitration between
partitions is checked in the bank model only. With two partitions the run
did not end within ten minutes (over 300 million states). It also leaves
out photons without ``last`` (one photon a lane a zone), the skid buffers at
the lanes, the cycle timing, the ``cfg_`` arbiter and register writes to the
zone table, and round-robin fairness (the arbiter may grant any requester).
The order in which two waiting slots are copied is left free, which
includes the older-first rule.

Bank pipeline model
-------------------

``formal/bank_pipeline.m`` follows one bank edge by edge. One rule is the
clock edge, and its inputs are the flush each partition raises and whether
the readout FIFO has room for a drain beat.

It contains:

- two partitions, each with its ``fl_`` output register, raising normal,
  final and lone empty flushes of two zones of the bank, and a new flush
  straight after the last transfer of the one before;
- the bank arbiter and the registered grant, high every second cycle, with
  beat ``b`` taken at the grant's edge ``2b``, a flush holding the bank for
  ``TAPS/2`` cycles and the empty beat for one beat;
- the flush path of the specification's fixed latency table: link entry at
  edge 1, bank request at edge 2, port 1 reading the beat's two words at
  edges 3 and 4, the read data register, and port 0 writing each word two
  edges after its read;
- the sequencer's drain, two words a cycle on both ports at edge 2 after its
  address register, stalled by a full readout FIFO, then the clear of the
  same zone, one word a cycle on port 0, then the release;
- the bank's order: a requested or running drain or clear keeps the arbiter
  from granting, and the first drain or clear address waits until the bank
  holds no word of a flush.

``TAPS`` is scaled to 8 (four words, two beats a record). The hazards
depend on the record being longer than the two-cycle read-to-write
distance, which holds at 8 as it does at 24 to 32.

Every word of the SRAM holds the number of flushes added to it. A flush
word takes its value at its read and writes the value plus one. It checks:

- no port is used twice at one edge;
- no word is read while a flush write to it is pending or in the edge in
  which it is written, and no word is cleared while a flush write to it is
  pending;
- no word changes between a flush's read of it and the write (no lost
  update);
- every word drained equals the number of flushes of its record in that
  frame, so every flush beat was written exactly once;
- no grant goes to a partition without a flush, and no two link entries or
  beats meet at the bank request register;
- from every state a drain can still be reached.

It leaves out the readout FIFO's depth (any cycle may be full), the return
path after the read data registers, the other seven banks, and reset.

Results
-------

================================  ===========  ==========  =================
Run                               States       Time (s)    Result
================================  ===========  ==========  =================
zone protocol                     10,059,264   106 to 121  pass
bank pipeline                     353,360      76 to 83    pass
zone protocol, ``SKIP_ZONE``      13,878       under 1     fails as expected
zone protocol, ``EARLY_DRAIN``    1,404        under 1     fails as expected
bank pipeline, ``EARLY_DRAIN``    5,891        under 1     fails as expected
================================  ===========  ==========  =================

For the faults, the states are those explored before the first error. With
four threads they change from run to run, and so does the trace.

Rules we had to fix
-------------------

The specification did not settle the following. The models use these rules
and pass with them, and the specification should state them.

#. The two lanes' positions can differ by two zones. A lane that has ended
   the zone after the other lane's present zone waits at the next one,
   because its slot still holds the other lane's zone. The zones in which
   the lanes are counting differ by at most one. The sentence "the two
   lanes of a partition are at most one zone apart" should say that.
#. The partition clears a zone's armed bit when its slot closes (both lanes
   have ended the zone), not when ``fl_final`` is taken. The frame sequence
   of the plan says the latter.
#. The top counts a zone as closed by a partition at the transfer of the
   final flush's last beat, or of the lone empty beat. The drain still
   waits for the writes of that flush (rule 6).
#. The clear of a drained zone follows its drain at that bank with no flush
   in between. A bank keeps one clear at a time, and a drain at a bank waits
   until that bank's clear has been issued. In steady operation the next
   drain at a bank comes seven zones later, so this wait never happens, but
   the sequencer must hold it.
#. A clear word uses the drain's path: address register at edge 0, bank
   request at edge 1, and port 0 writes zero at edge 2.
#. The first drain or clear address for a bank is issued only when the bank
   holds no word of a flush (link entry, bank request register, read stage
   and read data register all empty) and no grant is open. One stage less
   would still be safe, because the drain reaches the SRAM two edges after
   its address, but we kept the rule as the specification words it.
#. While a drain is requested at a bank (all partitions have closed the
   zone) or a drain or clear of that bank is running, the arbiter grants no
   flush. It may grant in the cycle after the last clear address. The model
   shows that a flush granted at once after a release cannot meet the
   clear's writes.
#. The lone empty beat is granted like a flush, holds the bank for two
   cycles and uses no SRAM port. A flush may be granted straight after it.
#. The photon-limit copy is made only when a photon would pass the limit,
   so the final flush after a split holds at least one photon, and the lone
   empty beat stands only for a zone in which no lane had a photon.
#. A release for a zone that is armed never happens in the protocol. The
   model treats it as an error rather than relying on "arming an armed zone
   changes nothing".

Counterexamples
---------------

Lane skips a zone (``SKIP_ZONE``)
  With a lane allowed to skip a zone in which it has no photon, as the
  plan once allowed, zone 0's readout holds a photon of a later zone. Key
  steps of one trace: after the bank clear and ``CTRL.enable``, lane 1
  sends no word for zones 0 to 2 and offers its photon of zone 3 with
  ``last``; lane 0 sends a marker with ``last`` for zone 0; the partition
  counts lane 1's photon at its position, zone 0, closes zone 0 and flushes
  it; the drain of zone 0 reads one photon with the wrong zone. The partition behaves as the lane
  rules say, so this confirms that the rule "a lane never skips a zone" is
  needed and that ``LANE_ERR`` is the only sign of the fault.

Drain straight after a flush's reads (``EARLY_DRAIN``, both models)
  If a drain or clear may reach the SRAM right after a flush's last read,
  without waiting for its last writes, the bank model finds port 0 used
  twice. Key steps: partition 1 raises a final flush of zone 0 and is
  granted; partition 0 raises the lone empty beat for zone 0 and is granted
  right behind it; the empty beat's transfer closes zone 0 for both
  partitions; the drain's address is loaded while the bank request register
  holds the empty beat; two edges later the drain reads both ports at the
  edge at which port 0 writes the last word of partition 1's flush. In the
  message model the same fault drains a record before the flush's write
  lands, so the readout misses that flush (count 0 where one photon was
  sent).

Lanes two positions apart
  Found while writing the ownership properties, this is a fault of the
  wording in rule 1, not of the design: lane 0 ends zones 0 and 1 while
  lane 1 is still in zone 0.

Tests for the testbench
-----------------------

Each counterexample above is a test of the top-level testbench. The
expected outcome is the reference model's result, checked record by record
on the readout.

Skipped zone
  Stimulus: after reset, the bank clear and ``CTRL.enable``, lane 0
  (quadrant 0) sends a marker with ``last`` for zone 0, and lane 1 sends as
  its first word a photon with ``last`` whose zone field is 3. Both lanes
  then go on correctly from their positions (lane 1 from zone 1), and all
  other lanes send markers for a whole frame. Expected: ``LANE_ERR`` bit 1
  set and held until a write of 1 to bit 1 clears it; the photon is counted
  in zone 0 of quadrant 0, so zone 0's readout record holds its taps (plus
  or minus one each) and zone 3's holds nothing of it; the frame is read out
  complete, with no lane waiting for good.

Final flush followed by an empty final beat at one bank
  Stimulus: in quadrants 0 to 2 all lanes send only markers for zone 5, and
  lane 6 (quadrant 3) sends 100 photons in zone 5 before its ``last``.
  Time quadrant 2's lanes so that its lone empty beat for zone 5 reaches
  bank 5 while quadrant 3's final flush holds it, which makes the empty beat
  the last close of zone 5. Repeat with quadrant 3's flush granted last.
  Expected: zone 5 of quadrant 3 reads out equal to the model in all 32
  taps, in particular taps 28 to 31, which the flush writes last; the RTL
  assertions for one access per SRAM port per cycle and for no read of a
  word with a write pending stay silent; every flush beat is written within
  6 cycles of leaving its partition.

Single photon drained at once
  Stimulus: after reset and ``CTRL.enable``, one photon with ``last`` for
  zone 0 on lane 0 and markers with ``last`` for zone 0 on every other lane,
  then markers for the rest of the frame. Expected: the readout of zone 0,
  quadrant 0, equals that photon's taps exactly, and every other record is
  zero.

Lanes two positions apart
  Stimulus: lane 0 sends markers with ``last`` for zones 0 and 1 and then
  offers words of zone 2, while lane 1 sends photons of zone 0 without
  ``last`` for 50 more cycles before its ``last``. Expected: ``ev_ready`` of
  lane 0 falls (after at most two words into its skid buffer), no word of
  zone 2 is counted before zone 0 closes, and the records of zones 0 to 2
  equal the model.
