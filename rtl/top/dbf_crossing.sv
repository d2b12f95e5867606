// ============================================================================
// dbf_crossing.sv : request and response crossing between hclk and clk
// ============================================================================

module dbf_crossing (
  input  logic        scan_en,

  // hclk side
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        launch,
  input  logic [13:0] launch_addr,
  input  logic        launch_write,
  input  logic [31:0] launch_wdata,
  output logic        reply_valid,
  output logic [31:0] reply_rdata,
  output logic        reply_err,
  output logic        clk_ready,

  // clk side
  input  logic        clk,
  input  logic        rst_n,
  output logic        cmd_valid,
  output logic [13:0] cmd_addr,
  output logic        cmd_write,
  output logic [31:0] cmd_wdata,
  input  logic        cmd_take,
  input  logic        ans_valid,
  input  logic [31:0] ans_rdata,
  input  logic        ans_err,
  output logic        hclk_ready
);

  logic        hclk_side_rst_n;
  logic        clk_side_rst_n;

  logic        req_toggle;
  logic        req_seq;
  logic [13:0] req_addr;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        outstanding;
  logic        ans_toggle_sync;
  logic        ans_toggle_seen;

  logic        req_toggle_sync;
  logic        req_toggle_seen;
  logic        cmd_seq;
  logic        ans_toggle;
  logic        ans_seq;
  logic [31:0] ans_rdata_held;
  logic        ans_err_held;

  // Reset of each side
  // Each side is held in reset by either domain's reset, seen through a
  // synchronizer, so both toggles restart from zero together.
  dbf_sync u_clk_ready_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (clk_ready)
  );

  dbf_sync u_hclk_ready_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (hrst_n),
    .q     (hclk_ready)
  );

  assign hclk_side_rst_n = hrst_n && clk_ready;
  assign clk_side_rst_n  = rst_n && hclk_ready;

  // hclk side request
  always_ff @(posedge hclk) begin
    if (!hclk_side_rst_n) begin
      req_toggle  <= 1'b0;
      req_seq     <= 1'b0;
      outstanding <= 1'b0;
    end else begin
      if (launch) begin
        req_toggle  <= ~req_toggle;
        req_seq     <= ~req_seq;
        outstanding <= 1'b1;
      end else if (reply_valid) begin
        outstanding <= 1'b0;
      end
    end
  end

  logic request_clock;

  dbf_clock_gate u_request_gate (
    .clk     (hclk),
    .en      (launch),
    .test_en (scan_en),
    .gclk    (request_clock)
  );

  always_ff @(posedge request_clock) begin
    req_addr  <= launch_addr;
    req_write <= launch_write;
    req_wdata <= launch_wdata;
  end

  // hclk side response
  dbf_sync u_ans_sync (
    .clk   (hclk),
    .rst_n (hclk_side_rst_n),
    .d     (ans_toggle),
    .q     (ans_toggle_sync)
  );

  always_ff @(posedge hclk) begin
    if (!hclk_side_rst_n) begin
      ans_toggle_seen <= 1'b0;
      reply_valid     <= 1'b0;
    end else begin
      ans_toggle_seen <= ans_toggle_sync;
      reply_valid     <= (ans_toggle_sync != ans_toggle_seen) && outstanding && (ans_seq == req_seq);
    end
  end

  logic reply_clock;

  dbf_clock_gate u_reply_gate (
    .clk     (hclk),
    .en      (ans_toggle_sync != ans_toggle_seen),
    .test_en (scan_en),
    .gclk    (reply_clock)
  );

  always_ff @(posedge reply_clock) begin
    reply_rdata <= ans_rdata_held;
    reply_err   <= ans_err_held;
  end

  // clk side request
  dbf_sync u_req_sync (
    .clk   (clk),
    .rst_n (clk_side_rst_n),
    .d     (req_toggle),
    .q     (req_toggle_sync)
  );

  always_ff @(posedge clk) begin
    if (!clk_side_rst_n) begin
      req_toggle_seen <= 1'b0;
      cmd_valid       <= 1'b0;
    end else begin
      req_toggle_seen <= req_toggle_sync;
      if (req_toggle_sync != req_toggle_seen)
        cmd_valid <= 1'b1;
      else if (cmd_take)
        cmd_valid <= 1'b0;
    end
  end

  logic command_clock;

  dbf_clock_gate u_command_gate (
    .clk     (clk),
    .en      (req_toggle_sync != req_toggle_seen),
    .test_en (scan_en),
    .gclk    (command_clock)
  );

  always_ff @(posedge command_clock) begin
    cmd_addr  <= req_addr;
    cmd_write <= req_write;
    cmd_wdata <= req_wdata;
    cmd_seq   <= req_seq;
  end

  // clk side response
  always_ff @(posedge clk) begin
    if (!clk_side_rst_n)
      ans_toggle <= 1'b0;
    else if (ans_valid)
      ans_toggle <= ~ans_toggle;
  end

  logic answer_clock;

  dbf_clock_gate u_answer_gate (
    .clk     (clk),
    .en      (ans_valid),
    .test_en (scan_en),
    .gclk    (answer_clock)
  );

  always_ff @(posedge answer_clock) begin
    ans_rdata_held <= ans_rdata;
    ans_err_held   <= ans_err;
    ans_seq        <= cmd_seq;
  end

endmodule
