// ============================================================================
// slice_invariants.sv : slice invariant checkers and their binds
// ============================================================================

`timescale 1ns/1ps

// A failed check is counted as a testbench error, so the run ends in BENCH
// FAIL like any other. Every checker waits until it has seen a reset,
// because a run may start from random register contents.

// ----------------------------------------------------------------------------
// Slice ports
// ----------------------------------------------------------------------------

module slice_port_invariants (
  input logic        clk,
  input logic        rst_n,
  input logic        cfg_valid,
  input logic        cfg_write,
  input logic        cfg_rvalid,
  input logic [23:0] cfg_rdata,
  input logic [31:0] out_data,
  input logic        out_live
);

  localparam int RESPONSE_CYCLES = 16;

  bit          armed       = 1'b0;
  bit          settled     = 1'b0;
  bit          outstanding = 1'b0;
  bit          pending_write;
  int unsigned age;

  function automatic void report(input string text);
    $root.tb_aurochs_dbf.fail($sformatf("%m: %s", text));
  endfunction

  // The slice registers its reset once more, so a port is judged only from
  // the second edge that samples rst_n high.
  always @(posedge clk) begin
    if (!rst_n) begin
      armed       <= 1'b1;
      settled     <= 1'b0;
      outstanding <= 1'b0;
    end else begin
      settled <= 1'b1;
    end
  end

  // Muted output
  always @(posedge clk) begin
    if (armed && rst_n && settled && !out_live && out_data != '0)
      report($sformatf("out_data %h while out_live is low", out_data));
  end

  // One response for every request
  always @(posedge clk) begin
    if (armed && rst_n && settled) begin
      if (cfg_rvalid) begin
        if (!outstanding)
          report("cfg_rvalid without a request");
        else if (pending_write && cfg_rdata != '0)
          report($sformatf("write answered with cfg_rdata %h", cfg_rdata));
        outstanding <= 1'b0;
      end else if (outstanding) begin
        age <= age + 1;
        if (age + 1 == RESPONSE_CYCLES + 1)
          report($sformatf("no cfg_rvalid %0d cycles after the request", age + 1));
      end

      if (cfg_valid) begin
        if (outstanding && !cfg_rvalid)
          report("second request while one is outstanding");
        outstanding   <= 1'b1;
        pending_write <= cfg_write;
        age           <= 0;
      end
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Slot buffer
// ----------------------------------------------------------------------------

module slot_buffer_invariants (
  input logic       clk,
  input logic       rst_n,
  input logic       bc_valid,
  input logic       bc_set,
  input logic       frame_start,
  input logic       frame_set,
  input logic       write_half,
  input logic       next_half,
  input logic [5:0] next_slot,
  input logic       read_half,
  input logic       read_enable,
  input logic [5:0] read_slot,
  input logic [1:0] half_set
);

  bit         armed = 1'b0;
  bit         was_reset;
  bit         was_frame_start;
  logic [1:0] was_half_set;
  logic [1:0] written_set;

  function automatic void report(input string text);
    $root.tb_aurochs_dbf.fail($sformatf("%m: %s", text));
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      armed       <= 1'b1;
      written_set <= 2'b00;
    end else if (armed) begin
      if (was_reset && half_set != 2'b00)
        report($sformatf("set tags %b after reset", half_set));

      if (!was_reset && !was_frame_start && half_set != was_half_set)
        report($sformatf("set tags %b -> %b away from a frame start", was_half_set, half_set));

      // The tag read at a frame start is the set of the frame just written
      if (frame_start && frame_set != written_set[write_half])
        report($sformatf("frame_set %b at a frame start, half %b was written with set %b",
                         frame_set, write_half, written_set[write_half]));

      if (read_enable && bc_valid && {read_half, read_slot} == {next_half, next_slot})
        report($sformatf("read of word %h meets its write", {read_half, read_slot}));

      if (frame_start)
        written_set[next_half] <= bc_set;
    end
    was_reset       <= !rst_n;
    was_frame_start <= frame_start;
    was_half_set    <= half_set;
  end

endmodule

// ----------------------------------------------------------------------------
// Weight MAC
// ----------------------------------------------------------------------------

module weight_mac_invariants #(
  parameter int DEPTH = 7
) (
  input logic               clk,
  input logic               rst_n,
  input logic               stage_valid [1:DEPTH],
  input logic               stage_first [1:DEPTH],
  input logic [1:0]         stage_tag   [1:DEPTH],
  input logic signed [17:0] mac_re,
  input logic signed [17:0] mac_im,
  input logic [1:0]         mac_tag
);

  bit armed = 1'b0;

  function automatic void report(input string text);
    $root.tb_aurochs_dbf.fail($sformatf("%m: %s", text));
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end else if (armed) begin
      for (int stage = 1; stage <= DEPTH; stage++) begin
        if (stage_first[stage] && !stage_valid[stage])
          report($sformatf("frame mark without valid at stage %0d", stage));
        if (!stage_valid[stage] && stage_tag[stage] != 2'b00)
          report($sformatf("tag %b without valid at stage %0d", stage_tag[stage], stage));
      end

      if (!mac_tag[0] && (mac_re != '0 || mac_im != '0))
        report($sformatf("muted result %h %h", mac_re, mac_im));
    end
  end

endmodule

// ----------------------------------------------------------------------------
// IFFT
// ----------------------------------------------------------------------------

module ifft_invariants (
  input logic       clk,
  input logic       rst_n,
  input logic       in_valid,
  input logic       in_first,
  input logic       synced,
  input logic [8:0] count,
  input logic       out_valid,
  input logic [1:0] out_tag,
  input logic [1:0] tag_new  [2],
  input logic [1:0] tag_old  [2],
  input logic [1:0] tag_hold [2]
);

  bit         armed = 1'b0;
  bit         restarted;
  logic [8:0] expected_count;

  function automatic void report(input string text);
    $root.tb_aurochs_dbf.fail($sformatf("%m: %s", text));
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      armed          <= 1'b1;
      restarted      <= 1'b0;
      expected_count <= 9'd0;
    end else if (armed) begin
      // Frame counter: cycles since reset or since the last restart
      if (count != expected_count)
        report($sformatf("frame counter %0d, expected %0d", count, expected_count));

      // State before the first restart
      if (!restarted) begin
        if (synced || out_valid)
          report("synced or out_valid before the first restart");
        if (out_tag != 2'd0 || tag_new[0] != 2'd0 || tag_new[1] != 2'd0 || tag_old[0] != 2'd0 ||
            tag_old[1] != 2'd0 || tag_hold[0] != 2'd0 || tag_hold[1] != 2'd0)
          report("element tags not clear before the first restart");
        if (in_valid && !in_first)
          report("input valid before its first frame mark");
      end else if (!in_valid) begin
        report("input valid fell after the first restart");
      end

      expected_count <= (in_valid && in_first) ? 9'd0 : expected_count + 9'd1;
      if (in_valid && in_first)
        restarted <= 1'b1;
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Synthesis filter
// ----------------------------------------------------------------------------

module synth_filter_invariants #(
  parameter int DEPTH         = 6,
  parameter int WRITE_STAGE   = 3,
  parameter int HISTORY_WIDTH = 64,
  parameter int COEF_WIDTH    = 36
) (
  input logic                     clk,
  input logic                     rst_n,
  input logic                     in_valid,
  input logic                     in_first,
  input logic                     read_valid,
  input logic                     stage_valid [1:DEPTH],
  input logic [1:0]               history_write_hit,
  input logic [1:0]               history_read_done,
  input logic [HISTORY_WIDTH-1:0] history_word [2],
  input logic                     cfg_coef_req,
  input logic                     cfg_coef_we,
  input logic                     cfg_read_done,
  input logic [COEF_WIDTH-1:0]    cfg_coef_rdata
);

  bit                    armed   = 1'b0;
  bit                    running = 1'b0;
  logic                  valid_model [1:DEPTH];
  logic                  seen_frame;
  logic                  history_zero;
  logic                  zero_stage;
  logic                  read_model;
  logic [1:0]            was_read_done;
  logic                  was_zero_stage;
  logic                  was_read_model;
  logic [COEF_WIDTH-1:0] was_copy;

  function automatic void report(input string text);
    $root.tb_aurochs_dbf.fail($sformatf("%m: %s", text));
  endfunction

  // Models of the control pipeline, the first-frame flag and the
  // configuration read
  always @(posedge clk) begin
    if (!rst_n) begin
      armed        <= 1'b1;
      seen_frame   <= 1'b0;
      history_zero <= 1'b1;
      zero_stage   <= 1'b1;
      read_model   <= 1'b0;
      for (int stage = 1; stage <= DEPTH; stage++)
        valid_model[stage] <= 1'b0;
    end else begin
      valid_model[1] <= read_valid;
      for (int stage = 2; stage <= DEPTH; stage++)
        valid_model[stage] <= valid_model[stage-1];
      if (in_valid && in_first) begin
        seen_frame <= 1'b1;
        if (seen_frame)
          history_zero <= 1'b0;
      end
      zero_stage <= history_zero;
      read_model <= cfg_coef_req & ~cfg_coef_we;
    end
    running        <= armed;
    was_read_done  <= history_read_done;
    was_zero_stage <= zero_stage;
    was_read_model <= read_model;
    was_copy       <= cfg_coef_rdata;
  end

  always @(posedge clk) begin
    if (armed && rst_n) begin
      for (int stage = 1; stage <= DEPTH; stage++) begin
        if (stage_valid[stage] != valid_model[stage])
          report($sformatf("stage %0d valid %b, input gives %b", stage, stage_valid[stage], valid_model[stage]));
      end

      if (history_write_hit != 2'b00 && !valid_model[WRITE_STAGE])
        report($sformatf("history write %b with no sample at stage %0d", history_write_hit, WRITE_STAGE));

      // Until the first frame has rewritten the history, words read as zero
      for (int bank = 0; bank < 2; bank++) begin
        if (was_read_done[bank] && was_zero_stage && history_word[bank] != '0)
          report($sformatf("history word of bank %0d is not zero in the first frame", bank));
      end

      if (cfg_read_done != read_model)
        report($sformatf("cfg_read_done %b, the request gives %b", cfg_read_done, read_model));
    end

    // The configuration copy loads only after a configuration read, in reset too
    if (running && cfg_coef_rdata != was_copy && !was_read_model)
      report("coefficient copy loaded without a configuration read");
  end

endmodule

// ----------------------------------------------------------------------------
// Binds
// ----------------------------------------------------------------------------

bind dbf_slice slice_port_invariants u_port_invariants (
  .clk        (clk),
  .rst_n      (rst_n),
  .cfg_valid  (cfg_valid),
  .cfg_write  (cfg_write),
  .cfg_rvalid (cfg_rvalid),
  .cfg_rdata  (cfg_rdata),
  .out_data   (out_data),
  .out_live   (out_live)
);

bind dbf_slot_buffer slot_buffer_invariants u_invariants (
  .clk         (clk),
  .rst_n       (rst_n),
  .bc_valid    (bc_valid),
  .bc_set      (bc_set),
  .frame_start (frame_start),
  .frame_set   (frame_set),
  .write_half  (write_half),
  .next_half   (next_half),
  .next_slot   (next_slot),
  .read_half   (read_half),
  .read_enable (read_enable),
  .read_slot   (read_slot),
  .half_set    (half_set)
);

bind dbf_weight_mac weight_mac_invariants #(.DEPTH (DEPTH)) u_invariants (
  .clk         (clk),
  .rst_n       (rst_n),
  .stage_valid (stage_valid),
  .stage_first (stage_first),
  .stage_tag   (stage_tag),
  .mac_re      (mac_re),
  .mac_im      (mac_im),
  .mac_tag     (mac_tag)
);

bind dbf_ifft ifft_invariants u_invariants (
  .clk       (clk),
  .rst_n     (rst_n),
  .in_valid  (in_valid),
  .in_first  (in_first),
  .synced    (synced),
  .count     (count),
  .out_valid (out_valid),
  .out_tag   (out_tag),
  .tag_new   (tag_new),
  .tag_old   (tag_old),
  .tag_hold  (tag_hold)
);

bind dbf_synth_filter synth_filter_invariants #(
  .DEPTH         (DEPTH),
  .WRITE_STAGE   (WRITE_STAGE),
  .HISTORY_WIDTH (HISTORY_WIDTH),
  .COEF_WIDTH    (COEF_WIDTH)
) u_invariants (
  .clk               (clk),
  .rst_n             (rst_n),
  .in_valid          (in_valid),
  .in_first          (in_first),
  .read_valid        (read_valid),
  .stage_valid       (stage_valid),
  .history_write_hit (history_write_hit),
  .history_read_done (history_read_done),
  .history_word      (history_word),
  .cfg_coef_req      (cfg_coef_req),
  .cfg_coef_we       (cfg_coef_we),
  .cfg_read_done     (cfg_read_done),
  .cfg_coef_rdata    (cfg_coef_rdata)
);
