// Sizes shared by the partition and the top.
package corr_pkg;

  localparam int TAPS = 32;                    // delay taps per zone, 24 to 32, a multiple of 4
  localparam int WORDS = TAPS / 2;             // SRAM words per record
  localparam int BEATS = TAPS / 4;             // flush beats, and readout beats per record
  localparam int SUM_BITS = 12;                // partition tap sum
  localparam int COUNT_BITS = 16;              // tap count in the banks
  localparam int CODE_CHIPS = 511;
  localparam int PERIOD_QUARTERS = 2044;       // code period in quarter chips
  localparam int PHOTON_LIMIT = 2047;          // most photons in one slot before a copy
  localparam logic [16:0] MARKER_TIME = 17'h1FFFF;
  localparam logic [2:0] EMPTY_BEAT = 3'd7;    // lone final beat of a zone without photons

endpackage
