// Correlator rules restated for the testbench scoreboard.
package corr_score_pkg;

  localparam int PERIOD = 2044;
  localparam int CHIPS = 511;
  localparam int PHOTON_LIMIT = 2047;
  localparam int MARKER = 'h1FFFF;

  // REGISTER MAP
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h01;
  localparam logic [7:0] THRESHOLD = 8'h02;
  localparam logic [7:0] LANE_ERR = 8'h03;
  localparam logic [7:0] ZONE_SEL = 8'h04;
  localparam logic [7:0] ZONE_DATA = 8'h05;
  localparam logic [7:0] CODE_BASE = 8'h10;

  function automatic int phase_of(int timestamp);
    int chip;
    chip = (timestamp >> 11) + ((timestamp >> 2) & 511);
    if (chip >= CHIPS)
      chip -= CHIPS;
    return 4 * chip + (timestamp & 3);
  endfunction

  function automatic int modulo(int value, int base);
    int result;
    result = value % base;
    if (result < 0)
      result += base;
    return result;
  endfunction

  function automatic int saturate(int value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  function automatic logic [23:0] event_word(bit last, int zone, int timestamp);
    return {last, 6'(zone), 17'(timestamp)};
  endfunction

  // lag to chip for tap k of a zone with this center
  function automatic int tap_chip(int photon_phase, int center, int k, int taps);
    return modulo(photon_phase - center - k + taps / 2, PERIOD) >> 2;
  endfunction

  // PEAK TRACKER
  function automatic void track(input int counts[32], input int taps, input int threshold,
                                inout int center, inout int lock);
    int best;
    int offset;
    bit detected;
    best = 0;
    for (int k = 1; k < taps; k++)
      if (counts[k] > counts[best])
        best = k;
    offset = best - taps / 2;
    detected = counts[best] >= threshold;
    case (lock)
      0: begin
        if (detected) begin
          center = modulo(center + 4 * ((offset - modulo(offset, 4)) / 4), PERIOD);
          lock = 1;
        end else begin
          center = modulo(center + taps, PERIOD);
        end
      end
      default: begin
        if (detected) begin
          center = modulo(center + offset, PERIOD);
          lock = (lock == 3) ? 3 : lock + 1;
        end else begin
          lock = lock - 1;
        end
      end
    endcase
  endfunction

  // m-sequence of x^9 + x^5 + 1, chip i in bit i
  function automatic logic [511:0] m_sequence();
    logic [8:0] state;
    logic [511:0] chips;
    state = 9'h1FF;
    chips = '0;
    for (int i = 0; i < CHIPS; i++) begin
      chips[i] = state[0];
      state = {state[0] ^ state[4], state[8:1]};
    end
    return chips;
  endfunction

endpackage
