// Self-checking testbench of sabine_corr at its top ports.
module sabine_corr_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import corr_score_pkg::*;

  localparam int TAPS = corr_pkg::TAPS;
  localparam int BEATS = TAPS / 4;
  localparam int LANES = 8;
  localparam int FRAME_BEATS = 256 * BEATS;
  localparam int CLEAR_CYCLES = 512;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic [7:0]   ev_valid = '0;
  logic [7:0]   ev_ready;
  logic [191:0] ev_data = '0;
  logic         ro_valid;
  logic         ro_ready = 1'b0;
  logic         ro_last;
  logic [63:0]  ro_data;
  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_we = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [9:0]   scan_in = '0;
  logic [9:0]   scan_out;

  sabine_corr dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .ev_valid  (ev_valid),
    .ev_ready  (ev_ready),
    .ev_data   (ev_data),
    .ro_valid  (ro_valid),
    .ro_ready  (ro_ready),
    .ro_last   (ro_last),
    .ro_data   (ro_data),
    .reg_req   (reg_req),
    .reg_ack   (reg_ack),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // SAMPLED OUTPUTS
  // Outputs are taken at the falling edge, where they are steady also in a netlist whose flops change
  // at the rising edge without delay.
  logic [7:0]  ev_ready_s = '0;
  logic        ro_valid_s = 1'b0;
  logic        ro_last_s = 1'b0;
  logic [63:0] ro_data_s = '0;
  logic        reg_ack_s = 1'b0;
  logic [31:0] reg_rdata_s = '0;

  always @(negedge clk) begin
    ev_ready_s <= ev_ready;
    ro_valid_s <= ro_valid;
    ro_last_s <= ro_last;
    ro_data_s <= ro_data;
    reg_ack_s <= reg_ack;
    reg_rdata_s <= reg_rdata;
  end

  // RUN SETTINGS
  string test_name = "";
  int    seed = 1;
  real   period_ns = 12.8;
  int    errors = 0;
  int    cycle = 0;
  int    cycle_limit = 400000;
  int    last_progress = 0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
  end

  // A falling rst_n before the first clock edge resets every asynchronous flop
  // at once, whatever state a gate-level run starts from.
  initial begin
    #0.5;
    rst_n = 1'b0;
    #0.5;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // failures are printed and counted, and the run ends with one $error
  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == 20)
      finish_bench();
  endtask

  // RANDOM NUMBERS
  // xorshift, so that every simulator draws the same stimulus for a seed
  logic [31:0] random_state = 32'h1234_5678;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // SCOREBOARD STATE
  logic [511:0] code_chips = '0;
  int           entry_center [256];
  int           entry_lock [256];
  int           threshold = 32;
  logic [7:0]   lane_errors = '0;
  int           zone_select = 0;
  bit           enable_set = 1'b0;

  int           lane_zone [LANES];
  int           lane_frame [LANES];
  int           phases [4][256][$];
  int           open_center [4][256];
  bit           opened [4][256];
  int           frame0_zones = 64;         // zones of the first frame armed so far
  int           drain_frame = 0;
  int           drain_zone = 0;
  logic [64:0]  expected_beats [$];
  logic [64:0]  file_beats [$];
  bit           use_file_beats = 1'b0;
  int           beats_checked = 0;
  int           stream_beats = 0;          // beats since the last reset
  int           frames_out = 0;
  int           photons_taken = 0;
  int           first_photon_cycle = -1;
  int           last_photon_cycle = -1;
  int           true_phase [256];
  bit           wrap_apart_seen = 1'b0;
  bit           overflow_apart_seen = 1'b0;
  int           last_take_cycle = -1;
  bit           resume_watch = 1'b0;
  int           partition_resume [4];      // first word taken after a stall, by partition
  int           watched_zone = -1;         // zone whose last words are timed
  int           zone_end_cycle [LANES];
  realtime      zone_end_time [LANES];

  task automatic clear_scoreboard();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_zone[lane] = 0;
      lane_frame[lane] = 0;
    end
    for (int f = 0; f < 4; f++)
      for (int g = 0; g < 256; g++) begin
        phases[f][g].delete();
        opened[f][g] = 1'b0;
      end
    expected_beats.delete();
    stream_beats = 0;
    file_beats.delete();
    drain_frame = 0;
    drain_zone = 0;
    frames_out = 0;
    code_chips = '0;
    threshold = 32;
    lane_errors = '0;
    zone_select = 0;
    enable_set = 1'b0;
    frame0_zones = 64;
    for (int g = 0; g < 256; g++) begin
      entry_center[g] = 0;
      entry_lock[g] = 0;
    end
    watch_zone(-1);
  endtask

  function automatic void watch_zone(int zone);
    watched_zone = zone;
    for (int lane = 0; lane < LANES; lane++)
      zone_end_cycle[lane] = -1;
  endfunction

  function automatic int drained_to();
    return 64 * drain_frame + drain_zone;
  endfunction

  function automatic int lane_position(int lane);
    return 64 * lane_frame[lane] + lane_zone[lane];
  endfunction

  // one record: photons in the order taken, cut into slot copies of 2,047
  task automatic record_counts(int frame, int zone_global, output int counts[32]);
    int sums [32];
    int in_slot;
    int center;
    center = open_center[frame % 4][zone_global];
    for (int k = 0; k < 32; k++) begin
      counts[k] = 0;
      sums[k] = 0;
    end
    in_slot = 0;
    for (int i = 0; i < phases[frame % 4][zone_global].size(); i++) begin
      if (in_slot == PHOTON_LIMIT) begin
        for (int k = 0; k < TAPS; k++) begin
          counts[k] = saturate(counts[k] + sums[k]);
          sums[k] = 0;
        end
        in_slot = 0;
      end
      for (int k = 0; k < TAPS; k++)
        sums[k] += code_chips[tap_chip(phases[frame % 4][zone_global][i], center, k, TAPS)] ? 1 : -1;
      in_slot++;
    end
    for (int k = 0; k < TAPS; k++)
      counts[k] = saturate(counts[k] + sums[k]);
    phases[frame % 4][zone_global].delete();
    opened[frame % 4][zone_global] = 1'b0;
  endtask

  // drain every zone that all eight lanes have passed, zone-major
  task automatic drain_closed_zones();
    int lowest;
    int counts [32];
    logic [63:0] data;
    lowest = lane_position(0);
    for (int lane = 1; lane < LANES; lane++)
      if (lane_position(lane) < lowest)
        lowest = lane_position(lane);
    while (64 * drain_frame + drain_zone < lowest) begin
      for (int quadrant = 0; quadrant < 4; quadrant++) begin
        int zone_global;
        zone_global = 64 * quadrant + drain_zone;
        record_counts(drain_frame, zone_global, counts);
        for (int beat = 0; beat < BEATS; beat++) begin
          for (int i = 0; i < 4; i++)
            data[16 * i +: 16] = 16'(counts[4 * beat + i]);
          expected_beats.push_back({drain_zone == 63 && quadrant == 3 && beat == BEATS - 1, data});
        end
        track(counts, TAPS, threshold, entry_center[zone_global], entry_lock[zone_global]);
      end
      drain_zone++;
      if (drain_zone == 64) begin
        drain_zone = 0;
        drain_frame++;
      end
    end
  endtask

  // A zone opens with the center in the table. No word of it may be taken before it is armed,
  // which in a later frame is after every lane has passed it in the frame before.
  task automatic open_zone(int frame, int zone_global);
    int zone;
    if (opened[frame % 4][zone_global])
      return;
    opened[frame % 4][zone_global] = 1'b1;
    zone = zone_global % 64;
    if (frame == 0 && zone >= frame0_zones)
      fail($sformatf("quadrant %0d took a word of zone %0d, which is not armed", zone_global / 64, zone));
    if (frame > 0 && drained_to() <= 64 * (frame - 1) + zone)
      fail($sformatf("quadrant %0d took a word of zone %0d in frame %0d before its release, %s",
                     zone_global / 64, zone, frame, lane_state()));
    open_center[frame % 4][zone_global] = entry_center[zone_global];
  endtask

  task automatic take_word(int lane, logic [23:0] word);
    bit last;
    int zone;
    int timestamp;
    last = word[23];
    zone = word[22:17];
    timestamp = word[16:0];
    last_take_cycle = cycle;
    if (resume_watch && partition_resume[lane / 2] < 0)
      partition_resume[lane / 2] = cycle;
    if (zone != lane_zone[lane])
      lane_errors[lane] = 1'b1;
    open_zone(lane_frame[lane], 64 * (lane / 2) + lane_zone[lane]);
    if (timestamp == MARKER && !last)
      return;
    if (lane_zone[lane] == 0 && lane_position(lane ^ 1) == lane_position(lane) - 1)
      wrap_apart_seen = 1'b1;
    if (lane == 2 && lane_zone[2] == 6 && lane_position(3) == lane_position(2) - 1)
      overflow_apart_seen = 1'b1;
    if (timestamp != MARKER) begin
      phases[lane_frame[lane] % 4][64 * (lane / 2) + lane_zone[lane]].push_back(phase_of(timestamp));
      photons_taken++;
      if (first_photon_cycle < 0)
        first_photon_cycle = cycle;
      last_photon_cycle = cycle;
    end
    if (last && lane_frame[lane] == 0 && lane_zone[lane] == watched_zone) begin
      zone_end_cycle[lane] = cycle;
      zone_end_time[lane] = $realtime;
    end
    if (last) begin
      lane_zone[lane]++;
      if (lane_zone[lane] == 64) begin
        lane_zone[lane] = 0;
        lane_frame[lane]++;
      end
    end
  endtask

  // LANE DRIVERS
  logic [23:0] lane_words [LANES][$];
  int          lane_allow [LANES];
  int          lane_offered [LANES];
  int          gap_percent = 0;
  bit          lanes_stopped = 1'b1;
  bit          scan_active = 1'b0;       // the scan part drives the lanes and ro_ready

  initial
    for (int lane = 0; lane < LANES; lane++) begin
      lane_allow[lane] = 0;
      lane_offered[lane] = 0;
    end

  always @(posedge clk) begin
    logic [7:0] valid_next;
    valid_next = ev_valid;
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst_n && !scan_active && ev_valid[lane] && ev_ready_s[lane] === 1'b1) begin
        take_word(lane, ev_data[24 * lane +: 24]);
        valid_next[lane] = 1'b0;
        last_progress = cycle;
      end
      if (lanes_stopped) begin
        valid_next[lane] = 1'b0;
      end else if (!valid_next[lane] && lane_words[lane].size() > 0 && lane_offered[lane] < lane_allow[lane]
                   && random_range(0, 99) >= gap_percent) begin
        valid_next[lane] = 1'b1;
        ev_data[24 * lane +: 24] <= lane_words[lane].pop_front();
        lane_offered[lane]++;
      end
    end
    if (!scan_active)
      ev_valid <= valid_next;
    drain_closed_zones();
  end

  function automatic bit lanes_idle();
    for (int lane = 0; lane < LANES; lane++)
      if (ev_valid[lane] || (lane_words[lane].size() > 0 && lane_offered[lane] < lane_allow[lane]))
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic allow_all();
    for (int lane = 0; lane < LANES; lane++)
      lane_allow[lane] = lane_offered[lane] + lane_words[lane].size();
  endtask

  // STIMULUS
  function automatic int photon_time(int zone_global, int peak_percent);
    if (random_range(0, 99) < peak_percent)
      return modulo(true_phase[zone_global] + random_range(-2, 2), PERIOD) + PERIOD * random_range(0, 63);
    return random_range(0, MARKER - 1);
  endfunction

  // one lane's zone: its photons, the last on the final one, or a lone marker
  task automatic add_zone(int lane, int zone, int photons, int loose_markers = 0, int fixed_time = -1);
    int zone_global;
    zone_global = 64 * (lane / 2) + zone;
    for (int i = 0; i < photons; i++) begin
      int timestamp;
      timestamp = fixed_time >= 0 ? fixed_time : photon_time(zone_global, 50);
      if (loose_markers > 0 && random_range(0, photons) == 0) begin
        lane_words[lane].push_back(event_word(1'b0, zone, MARKER));
        loose_markers--;
      end
      lane_words[lane].push_back(event_word(i == photons - 1, zone, timestamp));
    end
    if (photons == 0)
      lane_words[lane].push_back(event_word(1'b1, zone, MARKER));
  endtask

  task automatic add_random_frame(int low, int high, int zone_from = 0, int zone_to = 63);
    for (int zone = zone_from; zone <= zone_to; zone++)
      for (int lane = 0; lane < LANES; lane++)
        add_zone(lane, zone, random_range(low, high), random_range(0, 9) == 0 ? 1 : 0);
  endtask

  // READOUT
  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM} ready_mode_t;
  ready_mode_t ready_mode = READY_HIGH;
  int          ready_percent = 50;
  logic        ro_valid_held = 1'b0;
  logic [64:0] ro_held = '0;
  int          first_beat_cycle = -1;
  int          last_beat_cycle = -1;

  always @(posedge clk) begin
    if (!scan_active)
      case (ready_mode)
        READY_HIGH: ro_ready <= 1'b1;
        READY_LOW: ro_ready <= 1'b0;
        default: ro_ready <= random_range(0, 99) < ready_percent;
      endcase
  end

  // PORT CHECKS
  bit judge = 1'b0;
  int reset_edges = 0;
  int since_reset = 0;
  bit reg_busy = 1'b0;
  int resets_asserted = 0;
  int resets_seen = 0;
  bit reset_bypassed = 1'b0;

  // A pulse between two edges is seen by no edge, so every fall of rst_n is counted.
  always @(negedge rst_n) begin
    resets_asserted++;
    reset_bypassed = test_mode;
  end

  always @(posedge clk) begin
    bit pulsed;
    pulsed = rst_n && resets_asserted != resets_seen;
    resets_seen <= resets_asserted;
    if (!rst_n) begin
      reset_edges <= reset_edges + 1;
      since_reset <= 0;
      if (reset_edges >= 1)
        judge <= 1'b1;
    end else begin
      reset_edges <= 0;
      since_reset <= pulsed ? 1 : since_reset + 1;
    end

    // after a pulse the first edge is both the first in reset and the first after rst_n rose
    if (judge && (!rst_n || pulsed)) begin
      if (ev_ready_s !== 8'h00)
        fail($sformatf("ev_ready %b in reset", ev_ready_s));
      if (ro_valid_s !== 1'b0)
        fail("ro_valid high in reset");
      if (reg_ack_s !== 1'b0)
        fail("reg_ack high in reset");
    end

    if (judge && rst_n && !pulsed) begin
      if ($isunknown({ev_ready_s, ro_valid_s, reg_ack_s}))
        fail("control output unknown");
      if ((ev_ready_s & ev_valid) !== 8'h00 && (!enable_set || since_reset < CLEAR_CYCLES))
        fail($sformatf("lanes %b took a word before the bank clear and the enable", ev_ready_s & ev_valid));
      if (reg_ack_s && !reg_req)
        fail("reg_ack without a request");
      // The block leaves reset at the second edge after rst_n rises, so the third is the first to see a
      // request and the fifth the first that can complete it. With test_mode high the block leaves reset
      // as rst_n rises, so the first edge sees the request and the third can complete it.
      if (reg_ack_s && since_reset < (reset_bypassed ? 2 : 4))
        fail($sformatf("reg_ack at edge %0d after rst_n rose, before the block could see the request",
                       since_reset + 1));
      if (!reg_ack_s && reg_rdata_s !== 32'h0)
        fail($sformatf("reg_rdata %h while reg_ack is low", reg_rdata_s));

      if (ro_valid_held && (ro_valid_s !== 1'b1 || {ro_last_s, ro_data_s} !== ro_held))
        fail("readout beat changed or withdrawn before it was taken");
      ro_valid_held <= ro_valid_s && !ro_ready;
      ro_held <= {ro_last_s, ro_data_s};

      if (ro_valid_s && ro_ready)
        check_beat();
    end else begin
      ro_valid_held <= 1'b0;
    end
  end

  task automatic check_beat();
    logic [64:0] expected;
    last_progress = cycle;
    if ($isunknown({ro_last_s, ro_data_s})) begin
      fail("readout beat has unknown bits");
      return;
    end
    if (first_beat_cycle < 0)
      first_beat_cycle = cycle;
    last_beat_cycle = cycle;
    if (ro_last_s)
      frames_out++;
    if (expected_beats.size() == 0) begin
      fail($sformatf("unexpected readout beat %h last %b", ro_data_s, ro_last_s));
      return;
    end
    expected = expected_beats.pop_front();
    if ({ro_last_s, ro_data_s} !== expected)
      fail($sformatf("beat %0d (frame %0d zone %0d quadrant %0d beat %0d): got %h last %b, expected %h last %b",
                     beats_checked, stream_beats / FRAME_BEATS, (stream_beats % FRAME_BEATS) / (4 * BEATS),
                     (stream_beats % (4 * BEATS)) / BEATS, stream_beats % BEATS,
                     ro_data_s, ro_last_s, expected[63:0], expected[64]));
    if (use_file_beats) begin
      if (file_beats.size() == 0)
        fail("readout beat past the end of the vector file");
      else begin
        expected = file_beats.pop_front();
        if ({ro_last_s, ro_data_s} !== expected)
          fail($sformatf("beat %0d differs from the vector file: got %h last %b, file %h last %b",
                         beats_checked, ro_data_s, ro_last_s, expected[63:0], expected[64]));
      end
    end
    beats_checked++;
    stream_beats++;
  endtask

  // WATCHDOG
  function automatic string lane_state();
    string text;
    text = $sformatf("drained to frame %0d zone %0d, lanes at", drain_frame, drain_zone);
    for (int lane = 0; lane < LANES; lane++)
      text = {text, $sformatf(" %0d:%0d", lane_frame[lane], lane_zone[lane])};
    return text;
  endfunction

  always @(posedge clk) begin
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run %s passed %0d cycles", test_name, cycle_limit));
      finish_bench();
    end
    if (cycle - last_progress > 40000) begin
      fail($sformatf("watchdog: no transfer for %0d cycles, %0d beats expected, %s",
                     cycle - last_progress, expected_beats.size(), lane_state()));
      finish_bench();
    end
  end

  // REGISTER PORT
  // requests change at the falling edge, away from the sampling edge
  task automatic reg_access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] rdata);
    int edges;
    reg_busy = 1'b1;
    @(negedge clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : 32'h0;
    edges = 0;
    forever begin
      @(posedge clk);
      if (rst_n && reg_ack_s === 1'b1)
        break;
      edges++;
      if (edges > 20000) begin
        fail($sformatf("register access %h never acknowledged", address));
        finish_bench();
      end
    end
    if (edges < 2)
      fail($sformatf("register access %h acknowledged %0d cycles after the request", address, edges));
    rdata = reg_rdata_s;
    reg_busy = 1'b0;
    last_progress = cycle;
    if (write)
      note_write(address, data);
    fork
      begin
        @(negedge clk);
        if (!reg_busy)
          reg_req = 1'b0;
      end
    join_none
  endtask

  task automatic note_write(logic [7:0] address, logic [31:0] data);
    case (address)
      CTRL: if (data[0]) enable_set = 1'b1;
      THRESHOLD: threshold = data[15:0];
      LANE_ERR: lane_errors &= ~data[7:0];
      ZONE_SEL: zone_select = data[7:0];
      ZONE_DATA: begin
        entry_center[zone_select] = modulo(int'(data[10:0]), PERIOD);
        entry_lock[zone_select] = data[12:11];
      end
      default:
        if (address >= CODE_BASE && address < CODE_BASE + 16)
          for (int j = 0; j < 32; j++)
            if (32 * (address - CODE_BASE) + j < CHIPS)
              code_chips[32 * (address - CODE_BASE) + j] = data[j];
    endcase
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic reg_expect(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  function automatic logic [31:0] code_word(int w);
    logic [31:0] word;
    for (int j = 0; j < 32; j++)
      word[j] = (32 * w + j < CHIPS) ? code_chips[32 * w + j] : 1'b0;
    return word;
  endfunction

  function automatic logic [31:0] entry_word(int zone_global, bit armed);
    return {18'h0, armed, 2'(entry_lock[zone_global]), 11'(entry_center[zone_global])};
  endfunction

  // SEQUENCES
  task automatic discard_traffic();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_words[lane].delete();
      lane_allow[lane] = 0;
      lane_offered[lane] = 0;
    end
    clear_scoreboard();
  endtask

  task automatic reset_block(int cycles = 4);
    lanes_stopped = 1'b1;
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    discard_traffic();
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // rst_n low for a quarter cycle between two edges, with a register access raised as it rises
  task automatic pulse_reset();
    lanes_stopped = 1'b1;
    rst_n = 1'b0;
    discard_traffic();
    fork
      begin
        @(negedge clk);
        rst_n = 1'b1;
      end
    join_none
    reg_expect(THRESHOLD, 32, "THRESHOLD after a short reset");
  endtask

  task automatic write_code(logic [511:0] chips);
    for (int w = 0; w < 16; w++)
      reg_write(CODE_BASE + w, chips[32 * w +: 32]);
  endtask

  task automatic write_entries(int lock_low = 0, int lock_high = 3);
    for (int g = 0; g < 256; g++) begin
      reg_write(ZONE_SEL, g);
      reg_write(ZONE_DATA, {19'h0, 2'(random_range(lock_low, lock_high)), 11'(random_range(0, PERIOD - 1))});
    end
  endtask

  task automatic wait_armed(int count);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(STATUS, status);
      polls++;
      if (polls > 2000) begin
        fail($sformatf("STATUS %h never showed %0d armed zones, %s", status, count, lane_state()));
        return;
      end
    end while (status[8:1] != count);
  endtask

  // set-up after a reset: code, threshold, zone entries, enable
  task automatic configure(int threshold_value = 32, bit enable = 1'b1);
    for (int g = 0; g < 256; g++)
      true_phase[g] = random_range(0, PERIOD - 1);
    write_code(m_sequence());
    if (threshold_value != 32)
      reg_write(THRESHOLD, threshold_value);
    write_entries();
    if (enable)
      reg_write(CTRL, 1);
  endtask

  // until no lane has taken a word for this many cycles, with words still offered
  task automatic wait_stalled(int quiet_cycles);
    int start;
    start = cycle;
    while (cycle - last_take_cycle < quiet_cycles) begin
      @(posedge clk);
      if (cycle - start > 30000) begin
        fail($sformatf("lanes never stopped, %s", lane_state()));
        return;
      end
    end
    if (lanes_idle())
      fail("lanes ran out of words before they stopped");
  endtask

  // all lanes sent, every beat out, then time for the releases
  task automatic wait_quiet(int settle = 400);
    while (!lanes_idle() || expected_beats.size() > 0)
      @(posedge clk);
    repeat (settle) @(posedge clk);
  endtask

  task automatic final_checks(bit all_released = 1'b1);
    logic [31:0] status;
    wait_quiet();
    reg_expect(LANE_ERR, {24'h0, lane_errors}, "lane errors");
    reg_read(STATUS, status);
    if (status[0] !== 1'b1 || status[14:9] != drain_zone || status[31:16] != 16'(frames_out)
        || (all_released && status[8:1] != 255))
      fail($sformatf("STATUS %h, expected clear done, next zone %0d, %0d frames%s", status, drain_zone,
                     frames_out, all_released ? ", 255 armed" : ""));
    if (use_file_beats && file_beats.size() > 0)
      fail($sformatf("%0d beats of the vector file never came", file_beats.size()));

    // every zone entry against the tracker's results
    for (int g = 0; g < 256; g++) begin
      reg_write(ZONE_SEL, g);
      reg_expect(ZONE_DATA, entry_word(g, all_released), $sformatf("zone %0d entry", g));
    end
  endtask

  task automatic finish_bench();
    $display("%0d readout beats checked, %0d photons taken, %0d cycles", beats_checked, photons_taken, cycle);
    if (errors == 0 && beats_checked > 0)
      $display("BENCH PASS");
    else
      $error("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // RUNS
  task automatic run_workload();
    int sizes [2][64];
    real per_cycle;
    for (int frame = 0; frame < 2; frame++)
      for (int zone = 0; zone < 64; zone++)
        sizes[frame][zone] = random_range(0, 3) == 0 ? 72 : random_range(72, 400);
    sizes[0][random_range(0, 63)] = random_range(1030, 1100);
    sizes[1][random_range(0, 63)] = 1100;
    for (int frame = 0; frame < 2; frame++)
      for (int zone = 0; zone < 64; zone++)
        for (int lane = 0; lane < LANES; lane++)
          add_zone(lane, zone, sizes[frame][zone]);
    configure();
    wait_armed(255);
    allow_all();
    lanes_stopped = 1'b0;
    final_checks();
    per_cycle = real'(photons_taken) / 4.0 / real'(last_photon_cycle - first_photon_cycle + 1);
    $display("FIGURE photons_per_cycle %0.4f", per_cycle);
    if (per_cycle < 2.0)
      fail($sformatf("workload took %0.4f photons per partition per cycle, below 2.0", per_cycle));
  endtask

  task automatic run_backpressure();
    int frame_start;
    gap_percent = 20;
    ready_mode = READY_RANDOM;
    ready_percent = 40;
    for (int frame = 0; frame < 2; frame++)
      add_random_frame(0, 40);
    configure();
    allow_all();
    lanes_stopped = 1'b0;
    wait_quiet(200);

    // readout held until the lanes stall on it, then a whole frame of short zones drains at one beat a cycle
    ready_mode = READY_LOW;
    add_random_frame(0, 2);
    allow_all();
    repeat (2000) @(posedge clk);
    first_beat_cycle = -1;
    ready_mode = READY_HIGH;
    while (frames_out < 3)
      @(posedge clk);
    $display("FIGURE drain_cycles %0d", last_beat_cycle - first_beat_cycle + 1);
    if (last_beat_cycle - first_beat_cycle + 1 != FRAME_BEATS)
      fail($sformatf("held frame drained in %0d cycles, expected %0d", last_beat_cycle - first_beat_cycle + 1,
                     FRAME_BEATS));
    ready_mode = READY_RANDOM;
    final_checks();
  endtask

  // lanes of a partition one zone apart across the wrap, the leader changing sides
  task automatic run_wrap();
    gap_percent = 10;
    for (int frame = 0; frame < 3; frame++)
      for (int zone = 0; zone < 64; zone++)
        for (int lane = 0; lane < LANES; lane++) begin
          bit slow;
          slow = ((lane + frame + lane / 2) % 2) == 1;
          if (frame == 2 && zone > 3)
            continue;
          if (zone == 63)
            add_zone(lane, zone, slow ? 600 : 2);
          else if (zone <= 1)
            add_zone(lane, zone, slow ? 1 : random_range(20, 60));
          else
            add_zone(lane, zone, random_range(0, 20));
        end
    configure(16);

    // Frame 0 runs with the enable cleared once every zone is armed, so no zone is released before
    // the lanes reach the wrap. Each leading lane comes to zone 0 of frame 1 while its partner still
    // has 600 photons of zone 63, and must stop there, since zone 0 is closed and not yet released.
    wait_armed(255);
    reg_write(CTRL, 0);
    allow_all();
    lanes_stopped = 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      while (lane_position(lane) < 63)
        @(posedge clk);
    wait_stalled(300);
    for (int lane = 0; lane < LANES; lane++)
      if (lane_position(lane) != 64)
        fail($sformatf("lane %0d stopped at frame %0d zone %0d with the enable clear, expected frame 1 zone 0",
                       lane, lane_frame[lane], lane_zone[lane]));
    $display("wrap: lanes stopped at the wrap with the enable clear, %s", lane_state());
    reg_write(CTRL, 1);
    final_checks();
    if (!wrap_apart_seen)
      fail("no lane took zone 0 while its partner was still in zone 63");
  endtask

  task automatic run_overflow();
    gap_percent = 5;
    for (int zone = 0; zone < 64; zone++)
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane == 3 && zone == 5)
          add_zone(lane, zone, 2100);
        else if ((lane == 4 || lane == 5) && zone == 8)
          add_zone(lane, zone, random_range(1030, 1100));
        else if ((lane == 6 && zone == 10) || (lane == 5 && zone == 11)) begin
          // One lane alone splits exactly every 2,047 photons. Its taps saturate on the first phase
          // and come back on the second, so the record shows where the splits fell, in both slots.
          add_zone(lane, zone, 35799, 0, 777);
          lane_words[lane][$][23] = 1'b0;
          add_zone(lane, zone, 1500, 0, 1799);
        end else if ((lane == 7 && zone == 10) || (lane == 4 && zone == 11))
          add_zone(lane, zone, 0);
        else
          add_zone(lane, zone, random_range(0, 30));
      end
    add_random_frame(0, 30);
    configure();
    allow_all();
    lanes_stopped = 1'b0;
    final_checks();
    if (!overflow_apart_seen)
      fail("lane 2 never ran ahead into zone 6 while lane 3 was in zone 5");
  endtask

  // edge at which the last of these lanes took its last word of the watched zone, seen just after it
  task automatic wait_zone_end(logic [LANES-1:0] lanes, output int end_cycle, output realtime end_time);
    bit ended;
    do begin
      @(posedge clk);
      #(period_ns * 0.1);
      ended = 1'b1;
      end_cycle = -1;
      for (int lane = 0; lane < LANES; lane++)
        if (!lanes[lane])
          continue;
        else if (zone_end_cycle[lane] < 0)
          ended = 1'b0;
        else if (zone_end_cycle[lane] > end_cycle) begin
          end_cycle = zone_end_cycle[lane];
          end_time = zone_end_time[lane];
        end
    end while (!ended);
  endtask

  int sweep_pulses = 1;
  int sweep_last_zone = 0;

  // One short reset in each cycle in which the copy that closes a zone can be in flight, from the
  // lanes' last words of the zone to TAPS/2 + 6 cycles before the zone's first beat. Each step reads
  // out the zones that the pulse before it cut off, so the zones go on rising from one sweep to the next.
  task automatic sweep_short_resets(bit bypass);
    int first_zone;
    int stride;
    string mode;
    int readout_delay;
    int end_cycle;
    int enabled_at;
    realtime end_time;
    realtime wait_time;

    gap_percent = 0;
    ready_mode = READY_HIGH;
    test_mode = bypass;
    for (int g = 0; g < 256; g++)
      true_phase[g] = random_range(0, PERIOD - 1);
    first_zone = sweep_last_zone + 1;

    // A pulse with test_mode high leaves no edge in reset, so the closed slot of the next zone can
    // reach the banks with its sums. The zones go up by two, and each step reads out both.
    stride = bypass ? 2 : 1;
    for (int offset = 0; offset < sweep_pulses; offset++) begin
      int zone;
      bit timed;
      zone = first_zone + stride * offset;
      timed = zone == 1;

      // Every lane has the same number of words in a zone, so that all lanes end the pulse's zone at
      // one edge and the pulse meets every partition's copy at the same offset.
      for (int z = 0; z < zone + 4; z++) begin
        int photons;
        photons = random_range(1, 5);
        for (int lane = 0; lane < LANES; lane++)
          add_zone(lane, z, photons);
      end
      for (int lane = 0; lane < LANES; lane++)
        lane_allow[lane] = (timed && lane < 2) ? 0 : words_before(lane, 0, zone);
      write_code(m_sequence());
      reg_write(CTRL, 1);
      enabled_at = cycle;
      lanes_stopped = 1'b0;

      // Zone 0 of quadrant 0 closes after the other quadrants' flushes of that zone are written, so
      // its flush finds the bank free and its first beat comes at the earliest.
      if (timed) begin
        for (int lane = 2; lane < LANES; lane++)
          while (lane_position(lane) < 1)
            @(posedge clk);
        repeat (200) @(posedge clk);
        watch_zone(0);
        first_beat_cycle = -1;
        for (int lane = 0; lane < 2; lane++)
          lane_allow[lane] = words_before(lane, 0, zone);
        wait_zone_end(8'h03, end_cycle, end_time);
        while (first_beat_cycle < 0)
          @(posedge clk);
        readout_delay = first_beat_cycle - end_cycle;
        sweep_pulses = readout_delay - TAPS / 2 - 6;
        $display("reset: zone 0 read out %0d cycles after the last words of quadrant 0", readout_delay);
        if (sweep_pulses < 1 || sweep_pulses > 60) begin
          fail($sformatf("zone 0 read out %0d cycles after its last words, outside the sweep's range",
                         readout_delay));
          sweep_pulses = 1;
        end
      end

      // A zone needs at most 160 cycles of its bank after the clear, so a later readout has lost a flush.
      while (drained_to() < zone || expected_beats.size() > 0) begin
        @(posedge clk);
        if (cycle - enabled_at > CLEAR_CYCLES + 400 + 160 * zone) begin
          fail($sformatf("zones 0 to %0d not read out %0d cycles after the enable, %0d beats missing, %s",
                         zone - 1, cycle - enabled_at, expected_beats.size(), lane_state()));
          finish_bench();
        end
      end
      reg_expect(LANE_ERR, 0, "lane errors after a short reset");
      watch_zone(zone);
      allow_all();
      wait_zone_end('1, end_cycle, end_time);
      wait_time = end_time + (offset + 0.25) * period_ns - $realtime;
      if (wait_time <= 0.0)
        fail($sformatf("pulse %0d cycles after the last words of zone %0d came too late", offset, zone));
      else
        #(wait_time);
      pulse_reset();
    end
    sweep_last_zone = first_zone + stride * (sweep_pulses - 1);

    // The access after the last pulse took three edges, so the synchronizer is out of reset and
    // test_mode can fall without a reset.
    test_mode = 1'b0;
    mode = bypass ? "with test_mode high" : "in the functional mode";
    $display("reset: %0d short pulses %s at zones %0d to %0d, done at cycle %0d", sweep_pulses, mode,
             first_zone, sweep_last_zone, cycle);
  endtask

  // short resets, then a reset with quadrants 0 and 1 in the next frame and 2 and 3 near the end of this one
  task automatic run_reset();
    int released;
    sweep_short_resets(1'b0);
    sweep_short_resets(1'b1);
    gap_percent = 0;
    for (int zone = 0; zone < 64; zone++)
      for (int lane = 0; lane < LANES; lane++)
        add_zone(lane, zone, (lane >= 4 && zone >= 50) ? 300 : random_range(2, 8));
    add_random_frame(2, 8);
    configure();
    allow_all();
    lanes_stopped = 1'b0;
    while (!(lane_frame[0] == 1 && lane_zone[0] >= 4 && lane_zone[4] >= 56))
      @(posedge clk);
    if (lane_frame[4] != 0 || lane_frame[2] != 1)
      fail("reset run did not reach its mixed state");
    $display("reset: lanes 0 to 3 at frame 1 zone %0d, lanes 4 to 7 at frame 0 zone %0d, %0d beats out",
             lane_zone[0], lane_zone[4], beats_checked);

    // The readout is held until every lane stops, so that each partition has closed slots behind a
    // waiting flush. The reset comes as soon as a lane is ready again once the readout is released,
    // with flushes and slot copies on their way.
    ready_mode = READY_LOW;
    wait_stalled(300);
    ready_mode = READY_HIGH;
    released = cycle;
    do
      @(negedge clk);
    while ((ev_ready & ev_valid) === 8'h00);
    $display("reset: lanes %b ready %0d cycles after the readout was released", ev_ready, cycle - released);

    // asserted between edges, with every port busy, for three edges
    @(posedge clk);
    #(period_ns * 0.3);
    lanes_stopped = 1'b1;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_words[lane].delete();
      lane_offered[lane] = 0;
      add_zone(lane, 0, 0);
      lane_allow[lane] = 1;
    end
    clear_scoreboard();
    for (int zone = 1; zone < 64; zone++)
      for (int lane = 0; lane < LANES; lane++)
        add_zone(lane, zone, random_range(1, 10));
    add_random_frame(1, 10, 0, 20);
    for (int g = 0; g < 256; g++)
      true_phase[g] = random_range(0, PERIOD - 1);
    @(negedge clk);
    lanes_stopped = 1'b0;

    // the zone table may hold anything, so zone 0 goes first with markers only
    fork
      begin
        @(negedge clk);
        rst_n = 1'b1;
      end
    join_none
    reg_expect(THRESHOLD, 32, "THRESHOLD after reset");
    write_code(m_sequence());
    reg_write(CTRL, 1);
    for (int g = 0; g < 256; g++)
      if (g % 64 != 0) begin
        reg_write(ZONE_SEL, g);
        reg_write(ZONE_DATA, {19'h0, 2'(random_range(0, 3)), 11'(random_range(0, PERIOD - 1))});
      end
    while (stream_beats < 4 * BEATS)
      @(posedge clk);
    repeat (300) @(posedge clk);
    for (int g = 0; g < 256; g += 64) begin
      reg_write(ZONE_SEL, g);
      reg_write(ZONE_DATA, {19'h0, 2'(random_range(0, 3)), 11'(random_range(0, PERIOD - 1))});
    end
    allow_all();
    final_checks();
  endtask

  // random inputs from this falling edge to the next
  task automatic scan_cycle(bit shift);
    logic [31:0] word;
    word = random_word();
    scan_en = shift;
    scan_in = word[9:0];
    ev_valid = word[17:10];
    ro_ready = word[18];
    for (int i = 0; i < 6; i++)
      ev_data[32 * i +: 32] = random_word();
    @(negedge clk);
  endtask

  // a light frame stopped by scan shift and capture, then a reset and a checked frame
  task automatic run_scan();
    real run_period_ns;
    realtime shift_start;
    int shifts;
    int captures;
    gap_percent = 0;
    ready_mode = READY_HIGH;
    add_random_frame(0, 5);
    configure();
    allow_all();
    lanes_stopped = 1'b0;
    repeat (1500) @(posedge clk);

    // The outputs mean nothing from the first shift edge on, so the port checks stop here and
    // start again with the next reset.
    @(negedge clk);
    judge = 1'b0;
    lanes_stopped = 1'b1;
    scan_active = 1'b1;
    test_mode = 1'b1;
    run_period_ns = period_ns;
    period_ns = 40.0;
    shift_start = $realtime;

    // plain shift
    shifts = 200;
    captures = 0;
    repeat (200)
      scan_cycle(1'b1);

    // capture edges between shifts
    repeat (10) begin
      int count;
      count = random_range(20, 60);
      shifts += count;
      repeat (count)
        scan_cycle(1'b1);
      count = random_range(1, 2);
      captures += count;
      repeat (count)
        scan_cycle(1'b0);
    end
    repeat (random_range(20, 60)) begin
      scan_cycle(1'b1);
      shifts++;
    end
    $display("scan: %0d shift and %0d capture edges from %0.1f ns to %0.1f ns, done at cycle %0d", shifts,
             captures, shift_start, $realtime, cycle);

    // functional mode after a reset
    scan_en = 1'b0;
    test_mode = 1'b0;
    period_ns = run_period_ns;
    scan_active = 1'b0;
    reset_block();
    add_random_frame(0, 5);
    configure();
    allow_all();
    lanes_stopped = 1'b0;
    final_checks();
  endtask

  // how many of a lane's queued words come before zone `zone` of frame `frame`
  function automatic int words_before(int lane, int frame, int zone);
    int at_frame;
    int at_zone;
    at_frame = lane_frame[lane];
    at_zone = lane_zone[lane];
    for (int index = 0; index < lane_words[lane].size(); index++) begin
      if (at_frame == frame && at_zone == zone)
        return index;
      if (lane_words[lane][index][23]) begin
        at_zone++;
        if (at_zone == 64) begin
          at_zone = 0;
          at_frame++;
        end
      end
    end
    return lane_words[lane].size();
  endfunction

  task automatic run_registers();
    logic [31:0] data;
    logic [7:0] address;
    logic [31:0] held_entry;
    int zone_met;

    // reset values and the map
    reg_expect(CTRL, 0, "CTRL reset");
    reg_read(STATUS, data);
    if (data !== 32'h0)
      fail($sformatf("STATUS %h right after reset, expected 0", data));
    reg_expect(THRESHOLD, 32, "THRESHOLD reset");
    reg_expect(LANE_ERR, 0, "LANE_ERR reset");
    reg_expect(ZONE_SEL, 0, "ZONE_SEL reset");
    reg_expect(CODE_BASE, 0, "CODE reset");
    reg_expect(CODE_BASE + 15, 0, "CODE reset");
    reg_write(THRESHOLD, 32'h0001_0005);
    reg_expect(THRESHOLD, 5, "THRESHOLD width");
    reg_write(ZONE_SEL, 32'h0000_01FF);
    reg_expect(ZONE_SEL, 32'hFF, "ZONE_SEL width");
    reg_write(CODE_BASE + 15, 32'hFFFF_FFFF);
    reg_expect(CODE_BASE + 15, 32'h7FFF_FFFF, "chip 511");
    reg_write(CODE_BASE + 3, 32'hA5C3_0F96);
    reg_expect(CODE_BASE + 3, 32'hA5C3_0F96, "code word 3");
    reg_write(STATUS, 32'hFFFF_FFFF);
    reg_write(ZONE_SEL, 77);
    reg_write(ZONE_DATA, 32'hFFFF_FFFE);
    reg_expect(ZONE_DATA, entry_word(77, 1'b0), "ZONE_DATA center modulo 2,044, armed read only");

    // every address outside the map, with a zone entry and code words that an alias would show
    for (int a = 0; a < 256; a++) begin
      address = 8'(a);
      if (address <= ZONE_DATA || (address >= CODE_BASE && address < CODE_BASE + 16))
        continue;
      reg_write(address, 32'hFFFF_FFFF);
      reg_expect(address, 0, "unused address");
    end
    reg_expect(ZONE_SEL, 77, "ZONE_SEL after the unused addresses");
    reg_expect(ZONE_DATA, entry_word(77, 1'b0), "zone entry after the unused addresses");
    reg_expect(THRESHOLD, 5, "THRESHOLD after the unused addresses");
    reg_expect(CODE_BASE + 3, 32'hA5C3_0F96, "code word 3 after the unused addresses");
    reg_expect(CODE_BASE + 4, 0, "code word 4 after the unused addresses");
    reg_write(CTRL, 32'hFFFF_FFFE);
    reg_expect(CTRL, 0, "CTRL bit 0 only");
    do
      reg_read(STATUS, data);
    while (data[0] !== 1'b1 && since_reset < 4 * CLEAR_CYCLES);
    if (data !== 32'h1)
      fail($sformatf("STATUS %h after the bank clear, expected 1", data));

    // three frames, lane 5 breaking the lane rule in zone 0, a long zone 50 in quadrant 1 of frame 1
    zone_met = 40;
    add_random_frame(0, 16);
    add_random_frame(0, 16, 0, 49);
    for (int lane = 0; lane < LANES; lane++)
      add_zone(lane, 50, lane / 2 == 1 ? 400 : random_range(0, 16));
    add_random_frame(0, 16, 51, 63);
    add_random_frame(0, 16);
    lane_words[5][0] = {lane_words[5][0][23], lane_words[5][0][22:17] + 6'd1, lane_words[5][0][16:0]};
    configure(8);
    for (int lane = 0; lane < LANES; lane++)
      lane_allow[lane] = words_before(lane, 1, zone_met);
    lanes_stopped = 1'b0;
    while (drained_to() <= zone_met)
      @(posedge clk);
    reg_expect(LANE_ERR, 32'h20, "lane 5 broke the lane rule");
    reg_write(LANE_ERR, 32'h0F);
    reg_expect(LANE_ERR, 32'h20, "LANE_ERR write of other bits");

    // zone 40 of quadrant 2: its frame 0 release meets a stream of ZONE_DATA writes
    held_entry = {19'h0, 2'd2, 11'd1500};
    reg_write(ZONE_SEL, 128 + zone_met);
    while (beats_checked < 4 * BEATS * (zone_met + 1))
      reg_write(ZONE_DATA, held_entry);
    repeat (300)
      reg_write(ZONE_DATA, held_entry);
    reg_expect(ZONE_DATA, entry_word(128 + zone_met, 1'b1), "register write met by the release");
    reg_write(LANE_ERR, 32'h20);
    reg_expect(LANE_ERR, 0, "LANE_ERR cleared");

    // a write to a counting zone: the zone keeps its center, the release starts from the written entry
    allow_all();
    while (phases[1][64 + 50].size() < 200)
      @(posedge clk);
    reg_write(ZONE_SEL, 64 + 50);
    reg_write(ZONE_DATA, {19'h0, 2'd3, 11'd100});
    final_checks();
    reg_write(ZONE_SEL, 64 + 50);
    reg_expect(ZONE_DATA, entry_word(64 + 50, 1'b1), "release after a write to a counting zone");
  endtask

  // enable set for a few cycles after the bank clear: the lanes pass the zones armed by then and stop
  // at the next; later the enable cleared mid-frame, then a new code
  task automatic run_enable();
    logic [31:0] status;
    add_random_frame(0, 16);
    for (int frame = 1; frame < 3; frame++)
      add_random_frame(3, 16);
    configure(8, 1'b0);
    do
      reg_read(STATUS, status);
    while (status[0] !== 1'b1 && since_reset < 4 * CLEAR_CYCLES);
    reg_write(CTRL, 1);
    reg_write(CTRL, 0);
    reg_read(STATUS, status);
    frame0_zones = status[8:1] / 4;
    $display("enable: %0d zones armed in each quadrant", frame0_zones);
    if (status[8:1] % 4 != 0 || frame0_zones == 0 || frame0_zones > 8)
      fail($sformatf("STATUS %h after a short enable, expected a few zones armed in every quadrant", status));
    allow_all();
    lanes_stopped = 1'b0;
    wait_armed(0);
    repeat (300) @(posedge clk);
    for (int lane = 0; lane < LANES; lane++)
      if (lane_position(lane) != frame0_zones)
        fail($sformatf("lane %0d stopped at zone %0d, expected %0d", lane, lane_position(lane), frame0_zones));
    frame0_zones = 64;
    reg_write(CTRL, 1);
    while (drained_to() < 64 + 20)
      @(posedge clk);
    reg_write(CTRL, 0);
    wait_armed(0);
    $display("enable cleared: %s", lane_state());
    reg_expect(CTRL, 0, "enable cleared");
    for (int w = 0; w < 16; w++)
      reg_write(CODE_BASE + w, random_word());
    reg_expect(CODE_BASE + 5, code_word(5), "code word read back");
    reg_write(CTRL, 1);
    final_checks();
  endtask

  task automatic run_short();
    gap_percent = 30;
    for (int frame = 0; frame < 2; frame++)
      for (int zone = 0; zone < 64; zone++)
        for (int lane = 0; lane < LANES; lane++)
          add_zone(lane, zone, random_range(0, 3) == 0 ? 0 : random_range(1, 3), random_range(0, 3) == 0 ? 1 : 0);
    configure(2);
    allow_all();
    lanes_stopped = 1'b0;
    final_checks();
  endtask

  task automatic run_dark();
    gap_percent = 10;
    for (int frame = 0; frame < 2; frame++)
      for (int zone = 0; zone < 64; zone++)
        for (int lane = 0; lane < LANES; lane++) begin
          int start;
          start = lane_words[lane].size();
          if (lane == 2 && frame == 0 && zone == 30)
            lane_words[lane].push_back(event_word(1'b0, zone + 1, MARKER));
          if (lane == 3 || (lane < 2 && zone >= 10 && zone <= 12))
            add_zone(lane, zone, 0);
          else
            add_zone(lane, zone, random_range(0, 25));
          if (lane == 6 && random_range(0, 3) == 0) begin
            int pick;
            pick = random_range(start, lane_words[lane].size() - 1);
            lane_words[lane][pick][22:17] = 6'(random_range(0, 63));
          end
        end
    configure(12);
    allow_all();
    lanes_stopped = 1'b0;
    final_checks();
    if (lane_errors != 8'h44)
      fail($sformatf("lane errors %b, expected lanes 2 and 6", lane_errors));
  endtask

  // readout held for long stretches while flushes reach the banks of waiting zones
  task automatic run_collide();
    gap_percent = 0;
    for (int frame = 0; frame < 2; frame++)
      add_random_frame(5, 40);
    configure(20);
    allow_all();
    lanes_stopped = 1'b0;
    ready_mode = READY_LOW;
    while (!lanes_idle() || expected_beats.size() > 0) begin
      ready_mode = READY_LOW;
      repeat (random_range(100, 700)) @(posedge clk);
      ready_mode = READY_HIGH;
      repeat (random_range(3, 60)) @(posedge clk);
    end
    ready_mode = READY_HIGH;
    final_checks();
  endtask

  // every quadrant closes every zone last once in eight frames, and four flushes meet at bank 7
  task automatic run_order();
    int first;
    int previous;
    int late;
    int late_before;

    // In every second zone one quadrant has long zones and closes last. In the next zone the other
    // three have long zones, so the quadrants meet again before the next zone that one closes last.
    late_before = -1;
    for (int frame = 0; frame < 8; frame++)
      for (int zone = 0; zone < 64; zone++) begin
        late = zone % 2 == frame / 4 ? ((zone >> 1) + frame) % 4 : -1;
        for (int lane = 0; lane < LANES; lane++)
          add_zone(lane, zone, lane / 2 == late || (late_before >= 0 && lane / 2 != late_before)
                               ? random_range(100, 120) : random_range(0, 3));
        late_before = late;
      end
    configure(16);
    allow_all();
    lanes_stopped = 1'b0;

    // The readout stops inside the drain of zone 7, which holds bank 7, so every partition stops on
    // its next flush to that bank. Once it is free the partitions go on in the order of its grants.
    while (beats_checked < 7 * 4 * BEATS)
      @(posedge clk);
    ready_mode = READY_LOW;
    wait_stalled(300);
    for (int q = 0; q < 4; q++)
      partition_resume[q] = -1;
    resume_watch = 1'b1;
    ready_mode = READY_HIGH;
    repeat (2000) @(posedge clk);
    resume_watch = 1'b0;
    $display("order: partitions went on at cycles %0d %0d %0d %0d", partition_resume[0], partition_resume[1],
             partition_resume[2], partition_resume[3]);

    // after partition p the grants go to p + 1, p + 2 and p + 3 in turn
    first = 0;
    for (int q = 1; q < 4; q++)
      if (partition_resume[q] < partition_resume[first])
        first = q;
    previous = first;
    for (int step = 1; step < 4; step++) begin
      int next;
      next = (first + step) % 4;
      if (partition_resume[previous] < 0 || partition_resume[next] <= partition_resume[previous])
        fail($sformatf("bank 7 served the waiting partitions out of round-robin order (cycles %0d %0d %0d %0d)",
                       partition_resume[0], partition_resume[1], partition_resume[2], partition_resume[3]));
      previous = next;
    end
    final_checks();
  endtask

  // replay of the model's vector case
  logic [43:0] vector_setup [0:2047];
  logic [43:0] vector_final [0:255];
  logic [27:0] vector_lanes [0:131071];
  logic [64:0] vector_expect [0:65535];

  task automatic vector_command(logic [43:0] command, output bit stop);
    stop = 1'b0;
    case (command[43:40])
      4'h1: reg_write(command[39:32], command[31:0]);
      4'h2: reg_expect(command[39:32], command[31:0], "vector case register");
      4'h3: if (command[31:0] != TAPS) fail($sformatf("vector case made for %0d taps", command[31:0]));
      default: stop = 1'b1;
    endcase
  endtask

  task automatic run_vectors();
    bit stop;
    for (int i = 0; i < 2048; i++)
      vector_setup[i] = '1;
    for (int i = 0; i < 256; i++)
      vector_final[i] = '1;
    for (int i = 0; i < 131072; i++)
      vector_lanes[i] = '1;
    for (int i = 0; i < 65536; i++)
      vector_expect[i] = '1;
    $readmemh("tests/cases/vectors/setup.hex", vector_setup);
    $readmemh("tests/cases/vectors/final.hex", vector_final);
    $readmemh("tests/cases/vectors/lanes.hex", vector_lanes);
    $readmemh("tests/cases/vectors/expect.hex", vector_expect);
    for (int i = 0; i < 131072 && vector_lanes[i][27:24] < LANES; i++)
      lane_words[vector_lanes[i][27:24]].push_back(vector_lanes[i][23:0]);
    for (int i = 0; i < 65536 && vector_expect[i] !== '1; i++)
      file_beats.push_back(vector_expect[i]);
    if (file_beats.size() == 0)
      fail("vector case not found");
    use_file_beats = 1'b1;
    gap_percent = 25;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    for (int i = 0; i < 2048; i++) begin
      vector_command(vector_setup[i], stop);
      if (stop)
        break;
    end
    allow_all();
    lanes_stopped = 1'b0;
    wait_quiet();
    for (int i = 0; i < 256; i++) begin
      vector_command(vector_final[i], stop);
      if (stop)
        break;
    end
    final_checks();
  endtask

  // MAIN
  initial begin
    @(posedge clk);
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    void'(random_word());
    reset_block();
    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "wrap": run_wrap();
      "overflow": run_overflow();
      "reset": begin
        run_reset();

        // rst_n falls between edges, so that the outputs sampled before the first edge in reset
        // have seen it
        @(posedge clk);
        #(period_ns * 0.3);
        reset_block();
        run_scan();
      end
      "registers": run_registers();
      "enable": run_enable();
      "short": run_short();
      "dark": run_dark();
      "collide": run_collide();
      "order": run_order();
      "vectors": run_vectors();
      "scan": run_scan();
      default: fail($sformatf("unknown run '%s'", test_name));
    endcase
    finish_bench();
  end

endmodule
