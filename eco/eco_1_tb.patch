--- a/tb/README.rst
+++ b/tb/README.rst
@@ -5,9 +5,12 @@
 ports only. It restates the reference model (``model/sabine_corr.py``) in its
 scoreboard: every photon taken on a lane is kept with the lane's own zone
 position, and once all eight lanes have passed a zone its four records are
-computed, queued as readout beats and passed through the peak tracker. Every
-readout beat and ``ro_last`` is compared in stream order, and at the end of a
-run the registers and all 256 zone entries are read back.
+computed and queued as readout beats. Each record's peak is compared with
+``THRESHOLD`` and ``HOLD_THRESHOLD`` there, and its release picks one of the
+two results by the lock that it reads. No port shows a release, so the bench
+applies it once the zone opens again or a read of ``ZONE_DATA`` shows it
+armed. Every readout beat and ``ro_last`` is compared in stream order, and at
+the end of a run the registers and all 256 zone entries are read back.
 
 The bench samples the outputs at the falling edge, and changes the inputs at
 the falling edge or by nonblocking assignment at the rising edge, so a
@@ -19,7 +22,11 @@
 ----
 
 The runs are listed in ``tb/bench_runs.txt``. The clock period comes last on
-the command line as ``+period_ns``.
+the command line as ``+period_ns``. A bench has at most twelve runs, so from
+ECO 1 on three runs have parts, with a reset asserted between edges before
+each later part: ``enable`` then ``recipe``, ``short`` then ``dark``, and
+``hold`` then ``hold_above`` and ``hold_meet``. Each part can also be run
+alone by its own name.
 
 ==============  =================================================================
 Run             What it drives and checks
@@ -41,39 +48,82 @@
                 split on both lanes of quadrant 2, and 37,299 photons on one lane
                 alone in zone 10 of quadrant 3 and zone 11 of quadrant 2. The
                 taps saturate on one phase and come back on another, so the
-                records show where every split fell.
+                records show where every split fell. In frame 1 lane 0 carries
+                2,100 photons in zone 33, so quadrant 0 splits at bank 1 while
+                the drain waits for it and quadrant 1's link still shows the
+                final flag of its last flush: only the final flush may close
+                the zone.
 reset           First two sweeps of short resets, the first in the functional
                 mode and the second with ``test_mode`` high (see below). Then
                 quadrants 0 and 1 in the next frame and 2 and 3 near the end of
-                this one, the readout held until every lane stops and then
-                released. Reset is asserted between edges for three edges as soon
-                as a lane is ready again, with closed slots, flushes and slot
-                copies on their way. Every port is used in the first cycle after
-                the reset ends, and that register access may not complete before
-                the fifth edge after ``rst_n`` rises. No word may be taken before
-                the enable and the bank clear. After the final checks the block
-                is reset again for the scan part (see below).
-registers       Reset values, field widths, every address outside the map,
+                this one with ``HOLD_THRESHOLD`` at 100, the readout held until
+                every lane stops and then released. Reset is asserted between
+                edges for three edges as soon as a lane is ready again, with
+                closed slots, flushes and slot copies on their way. Every port is
+                used in the first cycle after the reset ends, the register port
+                with a read of ``HOLD_THRESHOLD``, which must be 32 again, and
+                that access may not complete before the fifth edge after
+                ``rst_n`` rises. No word may be taken before the enable and the
+                bank clear. After the final checks the block is reset again for
+                the scan part (see below).
+registers       Reset values, field widths (``HOLD_THRESHOLD`` written with
+                ``0xFFFF8123`` reads ``0x8123``), every address outside the map
+                (0x06 is now ``HOLD_THRESHOLD`` and left out),
                 ``LANE_ERR`` write-one-to-clear, a stream of ``ZONE_DATA`` writes
                 across a zone's release, and a write to a zone while it counts.
 enable          ``CTRL.enable`` set for a few cycles after the bank clear, so the
                 lanes pass the zones armed by then and stop at the next until
                 ``STATUS`` shows no armed zone. Later the enable is cleared
                 mid-frame until no zone is armed, then a new code and the enable
-                again.
+                again. Then the ``recipe`` part.
+recipe          Entries written with ``CTRL.enable`` clear and no zone armed:
+                the enable is cleared once zones 0 to 15 of frame 0 have
+                drained, the lanes stop at the first zone of frame 1 that is not
+                released (zone 10), and every entry is written with center
+                1,000 and lock 0. The bench takes the zones from that one on as
+                held, since releases come in zone order. Each zone's release to
+                come must move the written entry, and no zone before the stop
+                may end with it. Then a reset, and thresholds and entries written
+                before ``CTRL.enable`` is first set, which must read back and
+                stand for the zones' first records.
 short           Zones of zero to three photons and loose markers, so the lanes
-                wait on the flush sender.
+                wait on the flush sender. Then the ``dark`` part.
 dark            Lane 3 sends markers only, lane 6 breaks the lane rule with wrong
                 zone fields and lane 2 with one loose marker.
 collide         The readout held for long stretches and released briefly, so
                 drains and clears meet flushes at their banks.
 vectors         The model's vector case (``tests/cases/vectors``). Each beat is
-                compared with the file and with the scoreboard.
+                compared with the file and with the scoreboard. A case made for
+                release 1.3 writes ``THRESHOLD`` only, so the bench follows each
+                ``THRESHOLD`` write of the case with the same value in
+                ``HOLD_THRESHOLD``.
 order           Eight frames in which one quadrant at a time closes a zone last,
                 until every quadrant has closed every zone last. The readout stops
                 inside the drain of zone 7 until every lane has stopped on a
                 flush to bank 7. Once the bank is free the partitions must go on
                 in round-robin order.
+hold            Four frames with ``THRESHOLD`` 160 and ``HOLD_THRESHOLD`` 48,
+                then the ``hold_above`` and ``hold_meet`` parts.
+                Zones in lock 2 or 3 with peaks of 80 to 120 must end in lock 3,
+                and zones that start in lock 1 with the same peaks in lock 0.
+                Tracked zones with peaks below 30 drop, and peaks of exactly 48
+                and 47 stay and drop.
+hold_above      ``HOLD_THRESHOLD`` above ``THRESHOLD``: three frames at 48 and
+                160, in which tracked zones with peaks near 100 fall from lock 3
+                to 1 and climb back to 2, zones in acquire swing between locks 1
+                and 2, and zones in search climb to lock 2 and fall back to 1,
+                while peaks near 200 stay in lock 3. Then a reset and two frames
+                at 20 and 32,768, at which no zone in lock 2 or 3 is detected.
+hold_meet       Threshold and lock writes against compares and releases, with
+                peaks near 80 and thresholds of 20 or 300. With ``CTRL.enable``
+                clear, zones 0 to 3 are read out in every lock, both thresholds
+                are swapped and zones 1 and 3 get a lock of the other threshold
+                before their releases, which must apply the stored results by the
+                written lock. In zones 4 to 63 one record each meets a write of
+                the threshold that its lock reads, acknowledged from one edge
+                before to four edges after its last beat first shows on
+                ``ro_data``. The run fails unless writes 2 and 3 edges after that
+                beat met a record that they would have changed.
 ==============  =================================================================
 
 Short resets
@@ -172,7 +222,8 @@
 - Apart from the short resets of the reset run, every run writes all 256
   zone entries before it sets the enable, so only those short resets depend
   on the entries' reset values. After its long reset the reset run sends
-  markers only in zone 0 and writes zone 0's entries after its release.
+  markers only in zone 0 and writes zone 0's entries once ``ZONE_DATA``
+  shows them armed after their release.
 - A zone's center is the entry in the table when the zone opens. The peak
   tracker moves the entry as it stands at the release, so a register write to
   a counting zone is the base of that zone's next center.
@@ -189,6 +240,25 @@
   serves first after a reset is free.
 - ``STATUS`` is checked only when the lanes, the readout and the releases are
   quiet.
+- A record's compare has only a latest cycle, the one after its last beat
+  first shows on ``ro_data``, so that a write acknowledged two or more edges
+  after that beat does not apply. The bench counts a beat at the first edge at
+  which it could be taken (the edge after the readout register loads it), as
+  an access counts at the edge at which ``reg_ack`` is high. A write
+  acknowledged up to one edge after the beat may apply, and a later one must
+  not. The earliest compare is taken as the edge at which the last lane took
+  its last word of the zone, and a register holds a written value at the
+  latest from the edge that acknowledges the write. The record meets both
+  thresholds as they stood at one edge between the two.
+- A ``ZONE_DATA`` write between a record's compare and its release can land
+  before the release's first read, which then moves the written entry with
+  the written lock, or after the release. Where ``CTRL.enable`` has been clear
+  since before the zone's last words the release has not started, and the
+  write lands first. Otherwise the bench keeps both entries until a read tells
+  them apart, and a zone that opens while they differ in center fails the run.
+- Runs that set ``THRESHOLD`` to a value other than 32 write the same value
+  to ``HOLD_THRESHOLD``, so that they keep the function of release 1.3. Only
+  the reset run and the hold runs set the two apart.
 - A record is the saturating sum of its flushes. The bench cuts a zone's
   photons into flushes of 2,047 in the order taken. Where two lanes carry
   photons the split can hold 2,046, so taps of both signs are saturated only
@@ -288,6 +358,26 @@
   enable in the bench); the bench is locked for this release, so that test
   comes in the next one.
 
+In the ECO 1 configuration (``signoff/sabine_corr_eco1.toml``, run
+``eco1_function_2``) the check caught 30 of 30 mutants and 19 of 20 in
+control logic, with lines at 100% and branches at 99.70%. One survived:
+
+- ``top_peak_tracker.sv`` line 282, the write condition
+  ``result_quadrant == 3`` of one queue entry's ``queue_hold_detected`` stuck
+  at 1 (ECO mutant 102). That entry's quadrant 3 bit then also loads the
+  results of quadrants 0 to 2. The drain reads a zone's four records in
+  quadrant order, so the results reach the entry in that order, the fill
+  pointer moves on only with quadrant 3's result, and the release reads the
+  entry only once all four are in. Quadrant 3's own result is therefore the
+  last one written before any read, and no output changes in the functional
+  mode. This is an argument from the design, not a proof: sign-off's proof
+  left the mutant undecided, so it counts as a survivor. No test through the
+  ports can catch it.
+
+The select of ``fl_final[winner]`` at bank 1 stuck on the odd partition (ECO
+mutant 106) survived the first run of that configuration; the split of zone
+33 in frame 1 of the overflow run now catches it.
+
 Two mutants that lose a reset are caught only by the short resets of the reset
 run.
 
--- a/tb/bench_runs.txt
+++ b/tb/bench_runs.txt
@@ -6,7 +6,7 @@
 +test=registers +seed=6
 +test=enable +seed=11
 +test=short +seed=7
-+test=dark +seed=8
 +test=collide +seed=9
 +test=vectors +seed=10
 +test=order +seed=12
++test=hold +seed=13
--- a/tb/corr_score_pkg.sv
+++ b/tb/corr_score_pkg.sv
@@ -13,6 +13,7 @@
   localparam logic [7:0] LANE_ERR = 8'h03;
   localparam logic [7:0] ZONE_SEL = 8'h04;
   localparam logic [7:0] ZONE_DATA = 8'h05;
+  localparam logic [7:0] HOLD_THRESHOLD = 8'h06;
   localparam logic [7:0] CODE_BASE = 8'h10;
 
   function automatic int phase_of(int timestamp);
@@ -49,17 +50,19 @@
   endfunction
 
   // PEAK TRACKER
-  function automatic void track(input int counts[32], input int taps, input int threshold,
-                                inout int center, inout int lock);
+  // lowest tap that holds the largest count
+  function automatic void find_peak(input int counts[32], input int taps, output int peak, output int offset);
     int best;
-    int offset;
-    bit detected;
     best = 0;
     for (int k = 1; k < taps; k++)
       if (counts[k] > counts[best])
         best = k;
+    peak = counts[best];
     offset = best - taps / 2;
-    detected = counts[best] >= threshold;
+  endfunction
+
+  function automatic void move_zone(input bit detected, input int offset, input int taps,
+                                    inout int center, inout int lock);
     case (lock)
       0: begin
         if (detected) begin
@@ -80,6 +83,215 @@
     endcase
   endfunction
 
+  typedef struct packed {
+    logic [10:0] center;
+    logic [1:0]  lock;
+    logic        pending;                  // compared, release not yet applied
+  } entry_state_t;
+
+  typedef struct packed {
+    int threshold;
+    int hold_threshold;
+    int acknowledged;
+  } threshold_state_t;
+
+  // ZONE ENTRIES
+  // The release reads the lock after the compare, so each record's peak and offset are kept until the
+  // release is known to have read the entry. Where the order of a register write and a compare or a
+  // release is free, every entry that the block can hold is kept, and a read of ZONE_DATA keeps those
+  // that match. Edges are counted by the caller.
+  class zone_entries;
+    int               taps;
+    entry_state_t     states [256][$];
+    int               peak [256];
+    int               offset [256];
+    int               compare_from [256];   // edge of the zone's last words
+    int               compare_until [256];  // edge after its last beat shows, or -1
+    bit               release_held [256];
+    threshold_state_t thresholds [$];
+    bit               enabled;
+    int               disabled_at;
+
+    function new(int taps);
+      this.taps = taps;
+      reset(0);
+    endfunction
+
+    function void reset(int now);
+      for (int g = 0; g < 256; g++) begin
+        states[g].delete();
+        states[g].push_back('{center: 11'd0, lock: 2'd0, pending: 1'b0});
+        release_held[g] = 1'b0;
+      end
+      thresholds.delete();
+      thresholds.push_back('{threshold: 32, hold_threshold: 32, acknowledged: now});
+      enabled = 1'b0;
+      disabled_at = now;
+    endfunction
+
+    function void add_state(int g, entry_state_t state);
+      foreach (states[g][i])
+        if (states[g][i] == state)
+          return;
+      states[g].push_back(state);
+    endfunction
+
+    function bit pending(int g);
+      foreach (states[g][i])
+        if (states[g][i].pending)
+          return 1'b1;
+      return 1'b0;
+    endfunction
+
+    // REGISTER WRITES
+    function void threshold_written(bit hold, int value, int now);
+      threshold_state_t state;
+      state = thresholds[$];
+      if (hold)
+        state.hold_threshold = value;
+      else
+        state.threshold = value;
+      state.acknowledged = now;
+      thresholds.push_back(state);
+    endfunction
+
+    function void enable_written(bit enable, int now);
+      if (enable)
+        for (int g = 0; g < 256; g++)
+          release_held[g] = 1'b0;
+      else if (enabled)
+        disabled_at = now;
+      enabled = enable;
+    endfunction
+
+    // A write meets a release that has not started while CTRL.enable holds it back. Otherwise it can
+    // land before the release's first read, which then moves the written entry, or after its writes.
+    function void write(int g, int center, int lock);
+      bit was_pending;
+      bit settled;
+      was_pending = pending(g);
+      settled = !was_pending || !release_held[g];
+      foreach (states[g][i])
+        if (!states[g][i].pending)
+          settled = 1'b1;
+      states[g].delete();
+      if (was_pending)
+        add_state(g, '{center: 11'(center), lock: 2'(lock), pending: 1'b1});
+      if (settled)
+        add_state(g, '{center: 11'(center), lock: 2'(lock), pending: 1'b0});
+    endfunction
+
+    // COMPARE AND RELEASE
+    function void compare(int g, int counts [32], int now);
+      find_peak(counts, taps, peak[g], offset[g]);
+      compare_from[g] = now;
+      compare_until[g] = -1;
+      release_held[g] = !enabled && disabled_at < now;
+      foreach (states[g][i])
+        states[g][i].pending = 1'b1;
+    endfunction
+
+    function void last_beat_shown(int g, int now);
+      if (compare_until[g] < 0)
+        compare_until[g] = now + 1;
+    endfunction
+
+    // bit 0 is THRESHOLD's result and bit 1 HOLD_THRESHOLD's
+    function int result_pair(int g, threshold_state_t state);
+      return 2 * int'(peak[g] >= state.hold_threshold) + int'(peak[g] >= state.threshold);
+    endfunction
+
+    // Both registers as they stood at the zone's last words, or after any write acknowledged up to the
+    // edge after the record's last beat showed on ro_data, and no later than now.
+    function void result_pairs(int g, int now, output int pairs [$]);
+      int latest;
+      threshold_state_t state;
+      latest = compare_until[g] >= 0 && compare_until[g] < now ? compare_until[g] : now;
+      state = thresholds[0];
+      foreach (thresholds[i])
+        if (thresholds[i].acknowledged <= compare_from[g])
+          state = thresholds[i];
+      pairs.delete();
+      pairs.push_back(result_pair(g, state));
+      foreach (thresholds[i])
+        if (thresholds[i].acknowledged > compare_from[g] && thresholds[i].acknowledged <= latest) begin
+          bit known;
+          known = 1'b0;
+          foreach (pairs[j])
+            if (pairs[j] == result_pair(g, thresholds[i]))
+              known = 1'b1;
+          if (!known)
+            pairs.push_back(result_pair(g, thresholds[i]));
+        end
+    endfunction
+
+    // the release picks THRESHOLD's result for locks 0 and 1 and HOLD_THRESHOLD's for 2 and 3
+    function void release_zone(int g, int now);
+      entry_state_t earlier [$];
+      int pairs [$];
+      if (!pending(g))
+        return;
+      result_pairs(g, now, pairs);
+      earlier = states[g];
+      states[g].delete();
+      foreach (earlier[i]) begin
+        if (!earlier[i].pending) begin
+          add_state(g, earlier[i]);
+          continue;
+        end
+        foreach (pairs[j]) begin
+          int center;
+          int lock;
+          center = earlier[i].center;
+          lock = earlier[i].lock;
+          move_zone(lock >= 2 ? pairs[j][1] : pairs[j][0], offset[g], taps, center, lock);
+          add_state(g, '{center: 11'(center), lock: 2'(lock), pending: 1'b0});
+        end
+      end
+    endfunction
+
+    // READ-BACK
+    function logic [31:0] word(int g, int i, bit armed);
+      return {18'h0, armed, states[g][i].lock, states[g][i].center};
+    endfunction
+
+    function bit read(int g, bit armed, logic [31:0] data, int now);
+      entry_state_t matching [$];
+      if (armed)
+        release_zone(g, now);
+      foreach (states[g][i])
+        if (word(g, i, armed) === data)
+          matching.push_back(states[g][i]);
+      if (matching.size() == 0)
+        return 1'b0;
+      states[g] = matching;
+      return 1'b1;
+    endfunction
+
+    function string words(int g, bit armed);
+      string text;
+      text = "";
+      foreach (states[g][i])
+        text = {text, i == 0 ? "" : " or ", $sformatf("%h", word(g, i, armed))};
+      return text;
+    endfunction
+
+    function bit center_known(int g);
+      foreach (states[g][i])
+        if (states[g][i].center != states[g][0].center)
+          return 1'b0;
+      return 1'b1;
+    endfunction
+
+    function int center(int g);
+      return states[g][0].center;
+    endfunction
+
+    function int lock(int g);
+      return states[g][0].lock;
+    endfunction
+  endclass
+
   // m-sequence of x^9 + x^5 + 1, chip i in bit i
   function automatic logic [511:0] m_sequence();
     logic [8:0] state;
--- a/tb/sabine_corr_tb.sv
+++ b/tb/sabine_corr_tb.sv
@@ -126,9 +126,7 @@
 
   // SCOREBOARD STATE
   logic [511:0] code_chips = '0;
-  int           entry_center [256];
-  int           entry_lock [256];
-  int           threshold = 32;
+  zone_entries  entries = new(TAPS);
   logic [7:0]   lane_errors = '0;
   int           zone_select = 0;
   bit           enable_set = 1'b0;
@@ -142,6 +140,8 @@
   int           drain_frame = 0;
   int           drain_zone = 0;
   logic [64:0]  expected_beats [$];
+  int           expected_zones [$];        // zone of a record's last beat, else -1
+  int           shown_edges [$];           // first edge at which each beat could be taken
   logic [64:0]  file_beats [$];
   bit           use_file_beats = 1'b0;
   int           beats_checked = 0;
@@ -171,21 +171,19 @@
         opened[f][g] = 1'b0;
       end
     expected_beats.delete();
+    expected_zones.delete();
+    shown_edges.delete();
     stream_beats = 0;
     file_beats.delete();
     drain_frame = 0;
     drain_zone = 0;
     frames_out = 0;
     code_chips = '0;
-    threshold = 32;
+    entries.reset(cycle);
     lane_errors = '0;
     zone_select = 0;
     enable_set = 1'b0;
     frame0_zones = 64;
-    for (int g = 0; g < 256; g++) begin
-      entry_center[g] = 0;
-      entry_lock[g] = 0;
-    end
     watch_zone(-1);
   endtask
 
@@ -250,8 +248,9 @@
           for (int i = 0; i < 4; i++)
             data[16 * i +: 16] = 16'(counts[4 * beat + i]);
           expected_beats.push_back({drain_zone == 63 && quadrant == 3 && beat == BEATS - 1, data});
+          expected_zones.push_back(beat == BEATS - 1 ? zone_global : -1);
         end
-        track(counts, TAPS, threshold, entry_center[zone_global], entry_lock[zone_global]);
+        entries.compare(zone_global, counts, cycle);
       end
       drain_zone++;
       if (drain_zone == 64) begin
@@ -267,6 +266,10 @@
     int zone;
     if (opened[frame % 4][zone_global])
       return;
+    entries.release_zone(zone_global, cycle);
+    if (!entries.center_known(zone_global))
+      fail($sformatf("zone %0d opened in frame %0d while its entry could be %s, so the bench must read it first",
+                     zone_global, frame, entries.words(zone_global, 1'b1)));
     opened[frame % 4][zone_global] = 1'b1;
     zone = zone_global % 64;
     if (frame == 0 && zone >= frame0_zones)
@@ -274,7 +277,7 @@
     if (frame > 0 && drained_to() <= 64 * (frame - 1) + zone)
       fail($sformatf("quadrant %0d took a word of zone %0d in frame %0d before its release, %s",
                      zone_global / 64, zone, frame, lane_state()));
-    open_center[frame % 4][zone_global] = entry_center[zone_global];
+    open_center[frame % 4][zone_global] = entries.center(zone_global);
   endtask
 
   task automatic take_word(int lane, logic [23:0] word);
@@ -473,6 +476,8 @@
       ro_valid_held <= ro_valid_s && !ro_ready;
       ro_held <= {ro_last_s, ro_data_s};
 
+      if (ro_valid_s && !ro_valid_held)
+        beat_shown();
       if (ro_valid_s && ro_ready)
         check_beat();
     end else begin
@@ -480,6 +485,14 @@
     end
   end
 
+  // A beat counts at the first edge at which it could be taken, the one after the readout register
+  // loads it, as an access counts at the edge at which reg_ack is high.
+  function automatic void beat_shown();
+    shown_edges.push_back(cycle);
+    if (expected_zones.size() > 0 && expected_zones[0] >= 0)
+      entries.last_beat_shown(expected_zones[0], cycle);
+  endfunction
+
   task automatic check_beat();
     logic [64:0] expected;
     last_progress = cycle;
@@ -497,6 +510,7 @@
       return;
     end
     expected = expected_beats.pop_front();
+    void'(expected_zones.pop_front());
     if ({ro_last_s, ro_data_s} !== expected)
       fail($sformatf("beat %0d (frame %0d zone %0d quadrant %0d beat %0d): got %h last %b, expected %h last %b",
                      beats_checked, stream_beats / FRAME_BEATS, (stream_beats % FRAME_BEATS) / (4 * BEATS),
@@ -539,6 +553,8 @@
 
   // REGISTER PORT
   // requests change at the falling edge, away from the sampling edge
+  int last_ack_cycle = -1;
+
   task automatic reg_access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] rdata);
     int edges;
     reg_busy = 1'b1;
@@ -563,6 +579,7 @@
     rdata = reg_rdata_s;
     reg_busy = 1'b0;
     last_progress = cycle;
+    last_ack_cycle = cycle;
     if (write)
       note_write(address, data);
     fork
@@ -576,19 +593,21 @@
 
   task automatic note_write(logic [7:0] address, logic [31:0] data);
     case (address)
-      CTRL: if (data[0]) enable_set = 1'b1;
-      THRESHOLD: threshold = data[15:0];
+      CTRL: begin
+        if (data[0])
+          enable_set = 1'b1;
+        entries.enable_written(data[0], cycle);
+      end
+      THRESHOLD: entries.threshold_written(1'b0, data[15:0], cycle);
+      HOLD_THRESHOLD: entries.threshold_written(1'b1, data[15:0], cycle);
       LANE_ERR: lane_errors &= ~data[7:0];
       ZONE_SEL: zone_select = data[7:0];
-      ZONE_DATA: begin
-        entry_center[zone_select] = modulo(int'(data[10:0]), PERIOD);
-        entry_lock[zone_select] = data[12:11];
-      end
+      ZONE_DATA: entries.write(zone_select, modulo(int'(data[10:0]), PERIOD), data[12:11]);
       default:
-        if (address >= CODE_BASE && address < CODE_BASE + 16)
-          for (int j = 0; j < 32; j++)
-            if (32 * (address - CODE_BASE) + j < CHIPS)
-              code_chips[32 * (address - CODE_BASE) + j] = data[j];
+        if (address >= CODE_BASE && address < CODE_BASE + 16) begin
+          code_chips[32 * (address - CODE_BASE) +: 32] = data;
+          code_chips[CHIPS] = 1'b0;
+        end
     endcase
   endtask
 
@@ -615,9 +634,23 @@
     return word;
   endfunction
 
-  function automatic logic [31:0] entry_word(int zone_global, bit armed);
-    return {18'h0, armed, 2'(entry_lock[zone_global]), 11'(entry_center[zone_global])};
-  endfunction
+  // The selected zone must show its armed bit, so its release has read and written the entry.
+  task automatic expect_released(string what);
+    logic [31:0] data;
+    reg_read(ZONE_DATA, data);
+    if (data[13] !== 1'b1)
+      fail($sformatf("%s: zone %0d reads %h, not released", what, zone_select, data));
+    entries.release_zone(zone_select, cycle);
+  endtask
+
+  // ZONE_DATA of the selected zone, which must match one of the entries that the block can hold
+  task automatic zone_expect(bit armed, string what);
+    logic [31:0] data;
+    reg_read(ZONE_DATA, data);
+    if (!entries.read(zone_select, armed, data, cycle))
+      fail($sformatf("%s: register %h reads %h, expected %s", what, ZONE_DATA, data,
+                     entries.words(zone_select, armed)));
+  endtask
 
   // SEQUENCES
   task automatic discard_traffic();
@@ -678,13 +711,17 @@
     end while (status[8:1] != count);
   endtask
 
-  // set-up after a reset: code, threshold, zone entries, enable
-  task automatic configure(int threshold_value = 32, bit enable = 1'b1);
+  // set-up after a reset: code, thresholds, zone entries, enable
+  task automatic configure(int threshold_value = 32, bit enable = 1'b1, int hold_value = -1);
     for (int g = 0; g < 256; g++)
       true_phase[g] = random_range(0, PERIOD - 1);
     write_code(m_sequence());
     if (threshold_value != 32)
       reg_write(THRESHOLD, threshold_value);
+    if (hold_value < 0)
+      hold_value = threshold_value;
+    if (hold_value != 32)
+      reg_write(HOLD_THRESHOLD, hold_value);
     write_entries();
     if (enable)
       reg_write(CTRL, 1);
@@ -727,7 +764,7 @@
     // every zone entry against the tracker's results
     for (int g = 0; g < 256; g++) begin
       reg_write(ZONE_SEL, g);
-      reg_expect(ZONE_DATA, entry_word(g, all_released), $sformatf("zone %0d entry", g));
+      zone_expect(all_released, $sformatf("zone %0d entry", g));
     end
   endtask
 
@@ -853,7 +890,15 @@
         else
           add_zone(lane, zone, random_range(0, 30));
       end
-    add_random_frame(0, 30);
+    // In frame 1 quadrant 0 splits zone 33 at bank 1 once the drain waits for it, while the link of
+    // quadrant 1 still shows the final flag of its last flush. Only the final flush may close the zone,
+    // or the drain would read the record without the photons after the split.
+    for (int zone = 0; zone < 64; zone++)
+      for (int lane = 0; lane < LANES; lane++)
+        if (lane == 0 && zone == 33)
+          add_zone(lane, zone, 2100);
+        else
+          add_zone(lane, zone, random_range(0, 30), random_range(0, 9) == 0 ? 1 : 0);
     configure();
     allow_all();
     lanes_stopped = 1'b0;
@@ -993,7 +1038,7 @@
       for (int lane = 0; lane < LANES; lane++)
         add_zone(lane, zone, (lane >= 4 && zone >= 50) ? 300 : random_range(2, 8));
     add_random_frame(2, 8);
-    configure();
+    configure(32, 1'b1, 100);
     allow_all();
     lanes_stopped = 1'b0;
     while (!(lane_frame[0] == 1 && lane_zone[0] >= 4 && lane_zone[4] >= 56))
@@ -1044,6 +1089,7 @@
         rst_n = 1'b1;
       end
     join_none
+    reg_expect(HOLD_THRESHOLD, 32, "HOLD_THRESHOLD after reset");
     reg_expect(THRESHOLD, 32, "THRESHOLD after reset");
     write_code(m_sequence());
     reg_write(CTRL, 1);
@@ -1057,6 +1103,7 @@
     repeat (300) @(posedge clk);
     for (int g = 0; g < 256; g += 64) begin
       reg_write(ZONE_SEL, g);
+      expect_released("zone 0 after the reset");
       reg_write(ZONE_DATA, {19'h0, 2'(random_range(0, 3)), 11'(random_range(0, PERIOD - 1))});
     end
     allow_all();
@@ -1171,12 +1218,17 @@
     if (data !== 32'h0)
       fail($sformatf("STATUS %h right after reset, expected 0", data));
     reg_expect(THRESHOLD, 32, "THRESHOLD reset");
+    reg_expect(HOLD_THRESHOLD, 32, "HOLD_THRESHOLD reset");
     reg_expect(LANE_ERR, 0, "LANE_ERR reset");
     reg_expect(ZONE_SEL, 0, "ZONE_SEL reset");
     reg_expect(CODE_BASE, 0, "CODE reset");
     reg_expect(CODE_BASE + 15, 0, "CODE reset");
     reg_write(THRESHOLD, 32'h0001_0005);
     reg_expect(THRESHOLD, 5, "THRESHOLD width");
+    reg_expect(HOLD_THRESHOLD, 32, "HOLD_THRESHOLD after a THRESHOLD write");
+    reg_write(HOLD_THRESHOLD, 32'hFFFF_8123);
+    reg_expect(HOLD_THRESHOLD, 32'h8123, "HOLD_THRESHOLD width");
+    reg_expect(THRESHOLD, 5, "THRESHOLD after a HOLD_THRESHOLD write");
     reg_write(ZONE_SEL, 32'h0000_01FF);
     reg_expect(ZONE_SEL, 32'hFF, "ZONE_SEL width");
     reg_write(CODE_BASE + 15, 32'hFFFF_FFFF);
@@ -1186,19 +1238,20 @@
     reg_write(STATUS, 32'hFFFF_FFFF);
     reg_write(ZONE_SEL, 77);
     reg_write(ZONE_DATA, 32'hFFFF_FFFE);
-    reg_expect(ZONE_DATA, entry_word(77, 1'b0), "ZONE_DATA center modulo 2,044, armed read only");
+    zone_expect(1'b0, "ZONE_DATA center modulo 2,044, armed read only");
 
     // every address outside the map, with a zone entry and code words that an alias would show
     for (int a = 0; a < 256; a++) begin
       address = 8'(a);
-      if (address <= ZONE_DATA || (address >= CODE_BASE && address < CODE_BASE + 16))
+      if (address <= HOLD_THRESHOLD || (address >= CODE_BASE && address < CODE_BASE + 16))
         continue;
       reg_write(address, 32'hFFFF_FFFF);
       reg_expect(address, 0, "unused address");
     end
     reg_expect(ZONE_SEL, 77, "ZONE_SEL after the unused addresses");
-    reg_expect(ZONE_DATA, entry_word(77, 1'b0), "zone entry after the unused addresses");
+    zone_expect(1'b0, "zone entry after the unused addresses");
     reg_expect(THRESHOLD, 5, "THRESHOLD after the unused addresses");
+    reg_expect(HOLD_THRESHOLD, 32'h8123, "HOLD_THRESHOLD after the unused addresses");
     reg_expect(CODE_BASE + 3, 32'hA5C3_0F96, "code word 3 after the unused addresses");
     reg_expect(CODE_BASE + 4, 0, "code word 4 after the unused addresses");
     reg_write(CTRL, 32'hFFFF_FFFE);
@@ -1235,7 +1288,7 @@
       reg_write(ZONE_DATA, held_entry);
     repeat (300)
       reg_write(ZONE_DATA, held_entry);
-    reg_expect(ZONE_DATA, entry_word(128 + zone_met, 1'b1), "register write met by the release");
+    zone_expect(1'b1, "register write met by the release");
     reg_write(LANE_ERR, 32'h20);
     reg_expect(LANE_ERR, 0, "LANE_ERR cleared");
 
@@ -1247,7 +1300,7 @@
     reg_write(ZONE_DATA, {19'h0, 2'd3, 11'd100});
     final_checks();
     reg_write(ZONE_SEL, 64 + 50);
-    reg_expect(ZONE_DATA, entry_word(64 + 50, 1'b1), "release after a write to a counting zone");
+    zone_expect(1'b1, "release after a write to a counting zone");
   endtask
 
   // enable set for a few cycles after the bank clear: the lanes pass the zones armed by then and stop
@@ -1290,6 +1343,87 @@
     final_checks();
   endtask
 
+  // A reset between two parts of one run, asserted between edges
+  task automatic next_part();
+    @(posedge clk);
+    #(period_ns * 0.3);
+    reset_block();
+  endtask
+
+  // Entries written while CTRL.enable is clear and no zone is armed. The enable is cleared once zones 0
+  // to 15 of frame 0 have drained, so the first of them are released for frame 1 and the lanes stop in
+  // frame 1 at the first zone that is not, with every zone's record of frame 0 or 1 still to be released. An entry written now
+  // (center 1,000, lock 0) is moved by that release, so it never stands. After a reset, entries and
+  // thresholds written before CTRL.enable is first set stand, and each zone's first record is counted
+  // at the written center and released by the written lock and thresholds.
+  task automatic run_recipe();
+    int stop_zone;
+    int moved_search;
+    int moved_acquire;
+    gap_percent = 0;
+    for (int frame = 0; frame < 2; frame++)
+      add_random_frame(10, 40);
+    configure(16, 1'b1, 24);
+    allow_all();
+    lanes_stopped = 1'b0;
+    while (drained_to() < 16)
+      @(posedge clk);
+    reg_write(CTRL, 0);
+    wait_armed(0);
+    repeat (300) @(posedge clk);
+    // Releases come in zone order and a lane stops only at a zone that is not released, so no zone from
+    // the first one at which a lane stopped has been released, and none will be while the enable is clear.
+    stop_zone = 128;
+    for (int lane = 0; lane < LANES; lane++)
+      if (lane_position(lane) < stop_zone)
+        stop_zone = lane_position(lane);
+    if (stop_zone < 64)
+      fail($sformatf("recipe: a lane stopped in frame 0, %s", lane_state()));
+    for (int g = 0; g < 256; g++)
+      if (g % 64 >= stop_zone - 64 && entries.pending(g))
+        entries.release_held[g] = 1'b1;
+    $display("recipe: enable cleared at zone %0d drained, lanes stopped from zone %0d of frame 1, %s",
+             drained_to(), stop_zone - 64, lane_state());
+    for (int g = 0; g < 256; g++) begin
+      reg_write(ZONE_SEL, g);
+      reg_write(ZONE_DATA, {19'h0, 2'd0, 11'd1000});
+      zone_expect(1'b0, $sformatf("zone %0d written with CTRL.enable clear", g));
+    end
+    reg_write(CTRL, 1);
+    final_checks();
+    // Zones before the stop have had one release since the write, that of frame 1's record.
+    moved_search = 0;
+    moved_acquire = 0;
+    for (int g = 0; g < 256; g++)
+      if (g % 64 < stop_zone - 64) begin
+        if (entries.lock(g) == 0 && entries.center(g) == 1000)
+          fail($sformatf("recipe: zone %0d still holds the entry written with no zone armed", g));
+        else if (entries.lock(g) == 0)
+          moved_search++;
+        else
+          moved_acquire++;
+      end
+    $display("recipe: of the %0d zones written after their last release, %0d moved on in search and %0d went to lock 1",
+             4 * (stop_zone - 64), moved_search, moved_acquire);
+    if (stop_zone - 64 < 4)
+      fail($sformatf("recipe: lanes stopped at zone %0d of frame 1, too early for the case", stop_zone - 64));
+
+    // the recipe: after a reset, before the first enable
+    next_part();
+    add_random_frame(10, 40);
+    configure(60, 1'b0, 30);
+    reg_expect(THRESHOLD, 60, "THRESHOLD written before the first enable");
+    reg_expect(HOLD_THRESHOLD, 30, "HOLD_THRESHOLD written before the first enable");
+    for (int g = 0; g < 256; g++) begin
+      reg_write(ZONE_SEL, g);
+      zone_expect(1'b0, $sformatf("zone %0d written before the first enable", g));
+    end
+    reg_write(CTRL, 1);
+    allow_all();
+    lanes_stopped = 1'b0;
+    final_checks();
+  endtask
+
   task automatic run_short();
     gap_percent = 30;
     for (int frame = 0; frame < 2; frame++)
@@ -1402,6 +1536,221 @@
     final_checks();
   endtask
 
+  // HOLD THRESHOLD
+  // Peak photons come on the zone's own phase, so the largest count is the number of them on both lanes,
+  // give or take one for each ambient photon. Any nine chips of the code hold a one, and eight chips
+  // fall short only where the window lies on the code's one run of eight zeros.
+  task automatic add_peak_zone(int lane, int zone, int peak_photons, int ambient);
+    int zone_global;
+    int total;
+    int peak_left;
+    zone_global = 64 * (lane / 2) + zone;
+    total = peak_photons + ambient;
+    peak_left = peak_photons;
+    for (int i = 0; i < total; i++) begin
+      int timestamp;
+      if (random_range(1, total - i) <= peak_left) begin
+        timestamp = true_phase[zone_global] + PERIOD * random_range(0, 63);
+        peak_left--;
+      end else begin
+        timestamp = random_range(0, MARKER - 1);
+      end
+      lane_words[lane].push_back(event_word(i == total - 1, zone, timestamp));
+    end
+    if (total == 0)
+      lane_words[lane].push_back(event_word(1'b1, zone, MARKER));
+  endtask
+
+  // One loop over zones and lanes, since Verilator unrolls nested loops of constant bounds and the
+  // body would be copied 512 times.
+  task automatic add_kind_frame(int kind [256], int peak [5], int ambient [5]);
+    for (int index = 0; index < 64 * LANES; index++) begin
+      int zone;
+      int lane;
+      int g;
+      zone = index / LANES;
+      lane = index % LANES;
+      g = 64 * (lane / 2) + zone;
+      add_peak_zone(lane, zone, (peak[kind[g]] + (lane % 2 == 0 ? 1 : 0)) / 2, ambient[kind[g]]);
+    end
+  endtask
+
+  // Zone kinds take turns along each quadrant. A kind starts in its own lock (4 for lock 2 or 3) and
+  // has the same peak in every frame, and each zone must end in its kind's lock.
+  task automatic run_lock_kinds(string what, int frames, int threshold_value, int hold_value, int kinds,
+                                int start_lock [5], int peak [5], int ambient [5], int end_lock [5]);
+    int kind [256];
+    configure(threshold_value, 1'b0, hold_value);
+    for (int g = 0; g < 256; g++) begin
+      int lock;
+      kind[g] = (g % 64 + g / 64) % kinds;
+      lock = start_lock[kind[g]] < 4 ? start_lock[kind[g]] : random_range(2, 3);
+      reg_write(ZONE_SEL, g);
+      reg_write(ZONE_DATA, {19'h0, 2'(lock), 11'(random_range(0, PERIOD - 1))});
+    end
+    for (int frame = 0; frame < frames; frame++)
+      add_kind_frame(kind, peak, ambient);
+    reg_write(CTRL, 1);
+    allow_all();
+    lanes_stopped = 1'b0;
+    final_checks();
+    for (int g = 0; g < 256; g++)
+      if (entries.lock(g) != end_lock[kind[g]])
+        fail($sformatf("%s: zone %0d of kind %0d ended in lock %0d with a last peak of %0d, expected lock %0d",
+                       what, g, kind[g], entries.lock(g), entries.peak[g], end_lock[kind[g]]));
+  endtask
+
+  // Peaks of about 100 between HOLD_THRESHOLD 48 and THRESHOLD 160: tracked zones stay in lock 3 and
+  // acquiring ones drop to search. Weak tracked zones drop, and peaks of exactly 48 and 47 sit on the
+  // hold threshold.
+  task automatic run_hold();
+    run_lock_kinds("hold", 4, 160, 48, 5, '{4, 1, 3, 4, 4}, '{100, 100, 20, 48, 47}, '{10, 10, 4, 0, 0},
+                   '{3, 0, 0, 3, 0});
+  endtask
+
+  // HOLD_THRESHOLD above THRESHOLD: tracked zones fall back and acquiring ones swing between locks 1
+  // and 2. After a reset HOLD_THRESHOLD is 32,768, which detects nothing although the counts are signed.
+  task automatic run_hold_above();
+    run_lock_kinds("hold_above", 3, 48, 160, 4, '{3, 1, 0, 4, 0}, '{100, 100, 100, 200, 0},
+                   '{10, 10, 10, 10, 0}, '{2, 2, 1, 3, 0});
+    next_part();
+    run_lock_kinds("hold_above", 2, 20, 32'h8000, 4, '{3, 2, 1, 0, 0}, '{200, 200, 100, 100, 0},
+                   '{10, 10, 10, 10, 0}, '{1, 2, 1, 2, 0});
+  endtask
+
+  // Threshold and lock writes that meet a compare or a release. Every zone of frame 0 peaks at about 80,
+  // between the two values that the thresholds take.
+  task automatic run_hold_meet();
+    int low;
+    int high;
+    logic [7:0] address [2];
+    int latency [2];
+    int value [2];
+    int start;
+    int targets [$];
+    int target_acks [$];
+    int offsets [6];
+    int covered [6];
+
+    low = 20;
+    high = 300;
+    address = '{THRESHOLD, HOLD_THRESHOLD};
+    gap_percent = 0;
+    configure(low, 1'b0, high);
+
+    // write latency of each threshold on an idle port
+    for (int r = 0; r < 2; r++) begin
+      @(posedge clk);
+      start = cycle;
+      reg_write(address[r], r == 0 ? low : high);
+      latency[r] = last_ack_cycle - start - 1;
+    end
+    $display("hold_meet: THRESHOLD acknowledged %0d edges and HOLD_THRESHOLD %0d edges after the request",
+             latency[0], latency[1]);
+
+    // Zones 0 to 3 take every lock. In each later zone the record of quadrant (zone / 2) mod 4 has a lock
+    // that reads THRESHOLD in even zones and HOLD_THRESHOLD in odd ones.
+    for (int zone = 0; zone < 64; zone++)
+      for (int quadrant = 0; quadrant < 4; quadrant++) begin
+        int lock;
+        if (zone < 4)
+          lock = (quadrant + zone) % 4;
+        else if (quadrant == (zone / 2) % 4)
+          lock = zone % 2 == 0 ? random_range(0, 1) : random_range(2, 3);
+        else
+          lock = random_range(0, 3);
+        reg_write(ZONE_SEL, 64 * quadrant + zone);
+        reg_write(ZONE_DATA, {19'h0, 2'(lock), 11'(random_range(0, PERIOD - 1))});
+      end
+    add_kind_frame('{256{0}}, '{80, 0, 0, 0, 0}, '{120, 0, 0, 0, 0});
+    add_random_frame(0, 16);
+
+    // zones 0 to 3 drain and are compared while CTRL.enable holds their releases back
+    reg_write(CTRL, 1);
+    wait_armed(255);
+    reg_write(CTRL, 0);
+    for (int lane = 0; lane < LANES; lane++)
+      lane_allow[lane] = words_before(lane, 0, 4);
+    lanes_stopped = 1'b0;
+    start = cycle;
+    while (stream_beats < 16 * BEATS) begin
+      @(posedge clk);
+      if (cycle - start > 20000) begin
+        fail($sformatf("zones 0 to 3 not read out with CTRL.enable clear, %s", lane_state()));
+        finish_bench();
+      end
+    end
+    for (int zone = 0; zone < 4; zone++)
+      for (int quadrant = 0; quadrant < 4; quadrant++) begin
+        reg_write(ZONE_SEL, 64 * quadrant + zone);
+        zone_expect(1'b0, $sformatf("zone %0d held back by CTRL.enable", 64 * quadrant + zone));
+      end
+
+    // Both thresholds change after the compare, which the releases must not see. Zones 1 and 3 get a
+    // lock of the other threshold and a new center before their releases read them.
+    reg_write(THRESHOLD, high);
+    reg_write(HOLD_THRESHOLD, low);
+    for (int zone = 1; zone < 4; zone += 2)
+      for (int quadrant = 0; quadrant < 4; quadrant++) begin
+        int g;
+        g = 64 * quadrant + zone;
+        reg_write(ZONE_SEL, g);
+        reg_write(ZONE_DATA, {19'h0, 2'((entries.lock(g) + 2) % 4), 11'(random_range(0, PERIOD - 1))});
+      end
+    reg_write(CTRL, 1);
+
+    // From zone 4 on, each zone's write is acknowledged between one edge before and four edges after its
+    // timed record's last beat first shows, and flips the threshold that the record's lock reads. The
+    // zones are long enough that the next zone's last words come after the write.
+    value = '{high, low};
+    for (int lane = 0; lane < LANES; lane++)
+      lane_allow[lane] = lane_offered[lane] + words_before(lane, 1, 0);
+    for (int zone = 4; zone < 64; zone++) begin
+      int r;
+      int quadrant;
+      int offset;
+      int call;
+      r = zone % 2;
+      quadrant = (zone / 2) % 4;
+      offset = (zone / 2 - 2) % 6 - 1;
+      while (shown_edges.size() <= 4 * BEATS * zone)
+        @(posedge clk);
+      call = shown_edges[4 * BEATS * zone] + BEATS * quadrant + BEATS - 1 + offset - 1 - latency[r];
+      while (cycle < call)
+        @(posedge clk);
+      value[r] = value[r] == high ? low : high;
+      reg_write(address[r], value[r]);
+      targets.push_back(64 * quadrant + zone);
+      target_acks.push_back(last_ack_cycle);
+    end
+    wait_quiet();
+    for (int g = 0; g < 256; g++) begin
+      reg_write(ZONE_SEL, g);
+      zone_expect(1'b1, $sformatf("zone %0d entry after frame 0", g));
+    end
+
+    // A timed record whose peak lies between the two values shows which one it met.
+    for (int i = 0; i < 6; i++) begin
+      offsets[i] = 0;
+      covered[i] = 0;
+    end
+    foreach (targets[i]) begin
+      int offset;
+      offset = target_acks[i] - (entries.compare_until[targets[i]] - 1);
+      if (offset >= -1 && offset <= 4) begin
+        offsets[offset + 1]++;
+        if (entries.peak[targets[i]] >= low && entries.peak[targets[i]] < high)
+          covered[offset + 1]++;
+      end
+    end
+    $display("hold_meet: writes acknowledged -1 to 4 edges after the timed record's last beat showed: %0d %0d %0d %0d %0d %0d",
+             offsets[0], offsets[1], offsets[2], offsets[3], offsets[4], offsets[5]);
+    if (covered[3] == 0 || covered[4] == 0)
+      fail("no timed record between the thresholds met a write 2 or 3 edges after its last beat showed");
+    allow_all();
+    final_checks();
+  endtask
+
   // replay of the model's vector case
   logic [43:0] vector_setup [0:2047];
   logic [43:0] vector_final [0:255];
@@ -1411,7 +1760,12 @@
   task automatic vector_command(logic [43:0] command, output bit stop);
     stop = 1'b0;
     case (command[43:40])
-      4'h1: reg_write(command[39:32], command[31:0]);
+      4'h1: begin
+        reg_write(command[39:32], command[31:0]);
+        // A case made for release 1.3 writes THRESHOLD only, and its lock rule needs HOLD_THRESHOLD equal.
+        if (command[39:32] == THRESHOLD)
+          reg_write(HOLD_THRESHOLD, command[31:0]);
+      end
       4'h2: reg_expect(command[39:32], command[31:0], "vector case register");
       4'h3: if (command[31:0] != TAPS) fail($sformatf("vector case made for %0d taps", command[31:0]));
       default: stop = 1'b1;
@@ -1480,11 +1834,30 @@
         run_scan();
       end
       "registers": run_registers();
-      "enable": run_enable();
-      "short": run_short();
+      // Runs of two or three parts with a reset between them, since a bench has at most twelve runs
+      "enable": begin
+        run_enable();
+        next_part();
+        run_recipe();
+      end
+      "short": begin
+        run_short();
+        next_part();
+        run_dark();
+      end
       "dark": run_dark();
+      "recipe": run_recipe();
       "collide": run_collide();
       "order": run_order();
+      "hold": begin
+        run_hold();
+        next_part();
+        run_hold_above();
+        next_part();
+        run_hold_meet();
+      end
+      "hold_above": run_hold_above();
+      "hold_meet": run_hold_meet();
       "vectors": run_vectors();
       "scan": run_scan();
       default: fail($sformatf("unknown run '%s'", test_name));
