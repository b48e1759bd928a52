// Counts the cycles in which each register group's load enable is high, for the gating plan.
module enable_duty;

  localparam int GROUPS = 32;

  longint unsigned cycles;
  longint unsigned high [GROUPS];
  string           names [GROUPS];
  logic [GROUPS-1:0] enables;

  // GATED GROUPS, AND THE FIFO ENTRIES AND DRAIN WALK, WHICH STAY FREE
  for (genvar e = 0; e < 8; e++) begin : gen_fifo_probe
    assign enables[e] = sabine_corr_tb.dut.u_fifo.push && (sabine_corr_tb.dut.u_fifo.write_pointer == 3'(e));
  end
  for (genvar p = 0; p < 4; p++) begin : gen_link_probe
    assign enables[8 + p] = sabine_corr_tb.dut.gen_link[p].u_link.u_gate.enable;
  end
  assign enables[12] = sabine_corr_tb.dut.u_sequencer.gen_close[0].u_gate.enable;
  assign enables[13] = sabine_corr_tb.dut.u_sequencer.issue;
  assign enables[14] = sabine_corr_tb.dut.gen_bank[0].u_arbiter.u_word_gate.enable;
  assign enables[15] = sabine_corr_tb.dut.u_tracker.u_pair_gate.enable;
  assign enables[16] = sabine_corr_tb.dut.u_tracker.u_stage_gate.enable;
  assign enables[17] = sabine_corr_tb.dut.u_tracker.u_best_gate.enable;
  assign enables[18] = sabine_corr_tb.dut.u_tracker.gen_result[0].u_gate.enable;
  assign enables[19] = sabine_corr_tb.dut.u_tracker.u_zone_gate.enable;
  assign enables[20] = sabine_corr_tb.dut.u_tracker.u_move_gate.enable;
  assign enables[21] = sabine_corr_tb.dut.u_tracker.u_entry_gate.enable;
  assign enables[22] = sabine_corr_tb.dut.u_skid.u_spare_gate.enable;
  assign enables[23] = sabine_corr_tb.dut.u_cfg.u_wdata_gate.enable;
  assign enables[24] = sabine_corr_tb.dut.u_registers.u_settings_gate.enable;
  assign enables[25] = sabine_corr_tb.dut.u_registers.u_frames_gate.enable;
  assign enables[26] = sabine_corr_tb.dut.gen_bank[0].u_pipe.u_clock_gate.enable;

  // GROUPS LEFT ON THE FREE CLOCK
  assign enables[27] = sabine_corr_tb.dut.gen_bank[0].u_arbiter.grant;
  assign enables[28] = sabine_corr_tb.dut.gen_bank[0].u_arbiter.grant || !sabine_corr_tb.dut.gen_bank[0].u_arbiter.quiet;
  assign enables[29] = sabine_corr_tb.dut.u_cfg.release_access || sabine_corr_tb.dut.u_cfg.arm_grant || sabine_corr_tb.dut.u_cfg.register_grant;
  assign enables[30] = sabine_corr_tb.dut.u_skid.output_load;
  assign enables[31] = sabine_corr_tb.dut.u_fifo.push || sabine_corr_tb.dut.u_fifo.pop;

  initial begin
    names = '{"fifo entry 0", "fifo entry 1", "fifo entry 2", "fifo entry 3", "fifo entry 4",
              "fifo entry 5", "fifo entry 6", "fifo entry 7", "link entry 0", "link entry 1",
              "link entry 2", "link entry 3", "zone closes of bank 0", "drain walk and address",
              "flush word count of bank 0", "tracker pair stage", "tracker beat stage",
              "tracker record maximum", "tracker results of entry 0", "tracker queue zones",
              "tracker moves", "tracker new entry", "skid spare register", "cfg write data",
              "register settings", "frame counter", "bank 0 pipeline (gated before)",
              "bank 0 grant registers (free)", "bank 0 grant count (free)", "cfg address (free)",
              "skid output register (free)", "fifo pointers (free)"};
    cycles = 0;
    for (int g = 0; g < GROUPS; g++) begin
      high[g] = 0;
    end
  end

  // COUNT AFTER RESET
  always @(posedge sabine_corr_tb.dut.clk) begin
    if (sabine_corr_tb.dut.rst_sync_n && !sabine_corr_tb.dut.scan_en) begin
      cycles <= cycles + 1;
      for (int g = 0; g < GROUPS; g++) begin
        high[g] <= high[g] + longint'(enables[g]);
      end
    end
  end

  final begin
    for (int g = 0; g < GROUPS; g++) begin
      $display("DUTY %-34s %8d of %8d cycles %7.3f%%", names[g], high[g], cycles, 100.0 * real'(high[g]) / real'(cycles));
    end
  end

endmodule

bind sabine_corr_tb enable_duty u_enable_duty ();
