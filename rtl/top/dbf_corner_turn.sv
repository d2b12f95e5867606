// ============================================================================
// dbf_corner_turn.sv : corner-turn banks and their request mux
// ============================================================================

module dbf_corner_turn (
  input  logic        clk,
  input  logic        scan_en,
  // Raw reset, read by the assertions alone. A simulation that starts from
  // random register contents has no defined state before it has been low.
  input  logic        rst_raw_n,

  // Write port
  input  logic        wr_valid,
  input  logic [2:0]  wr_bank,
  input  logic [7:0]  wr_addr,
  input  logic [47:0] wr_data,

  // Broadcast read port, one read valid for each layer
  input  logic [1:0]  rd_valid,
  input  logic        rd_half,
  input  logic        rd_slot_high,
  input  logic [7:0]  rd_addr,
  output logic [47:0] rd_layer0,
  output logic [47:0] rd_layer1
);

  logic [7:0]  wr_hit;
  logic [7:0]  rd_hit;
  logic [7:0]  bank_ce;
  logic [7:0]  bank_we;
  logic [7:0]  bank_addr [8];
  logic [63:0] bank_rdata [8];
  logic [7:0][47:0] capture;
  logic [7:0]  capture_en;
  logic [7:0]  capture_clk;
  logic        half_q1;
  logic        half_q2;
  logic        slot_high_q1;
  logic        slot_high_q2;

  // Request mux
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      wr_hit[bank]    = wr_valid && (wr_bank == 3'(bank));
      rd_hit[bank]    = rd_valid[bank[1]] && (rd_half == bank[2]) && (rd_slot_high == bank[0]);
      bank_ce[bank]   = wr_hit[bank] || rd_hit[bank];
      bank_we[bank]   = wr_hit[bank];
      bank_addr[bank] = wr_hit[bank] ? wr_addr : rd_addr;
    end
  end

  // Banks
  dbf_mem_256x64 u_ct_bank0 (.clk(clk), .ce(bank_ce[0]), .we(bank_we[0]), .addr(bank_addr[0]), .wdata({16'b0, wr_data}), .rdata(bank_rdata[0]));
  dbf_mem_256x64 u_ct_bank1 (.clk(clk), .ce(bank_ce[1]), .we(bank_we[1]), .addr(bank_addr[1]), .wdata({16'b0, wr_data}), .rdata(bank_rdata[1]));
  dbf_mem_256x64 u_ct_bank2 (.clk(clk), .ce(bank_ce[2]), .we(bank_we[2]), .addr(bank_addr[2]), .wdata({16'b0, wr_data}), .rdata(bank_rdata[2]));
  dbf_mem_256x64 u_ct_bank3 (.clk(clk), .ce(bank_ce[3]), .we(bank_we[3]), .addr(bank_addr[3]), .wdata({16'b0, wr_data}), .rdata(bank_rdata[3]));
  dbf_mem_256x64 u_ct_bank4 (.clk(clk), .ce(bank_ce[4]), .we(bank_we[4]), .addr(bank_addr[4]), .wdata({16'b0, wr_data}), .rdata(bank_rdata[4]));
  dbf_mem_256x64 u_ct_bank5 (.clk(clk), .ce(bank_ce[5]), .we(bank_we[5]), .addr(bank_addr[5]), .wdata({16'b0, wr_data}), .rdata(bank_rdata[5]));
  dbf_mem_256x64 u_ct_bank6 (.clk(clk), .ce(bank_ce[6]), .we(bank_we[6]), .addr(bank_addr[6]), .wdata({16'b0, wr_data}), .rdata(bank_rdata[6]));
  dbf_mem_256x64 u_ct_bank7 (.clk(clk), .ce(bank_ce[7]), .we(bank_we[7]), .addr(bank_addr[7]), .wdata({16'b0, wr_data}), .rdata(bank_rdata[7]));

  // Read data capture
  // Each bank's capture register is clocked only in the cycle after one of
  // its reads, because the macro output is unknown after any other edge.
  always_ff @(posedge clk) begin
    capture_en   <= rd_hit;
    half_q1      <= rd_half;
    slot_high_q1 <= rd_slot_high;
    half_q2      <= half_q1;
    slot_high_q2 <= slot_high_q1;
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_capture
    dbf_clock_gate u_capture_gate (
      .clk     (clk),
      .en      (capture_en[bank]),
      .test_en (scan_en),
      .gclk    (capture_clk[bank])
    );

    always_ff @(posedge capture_clk[bank]) begin
      capture[bank] <= bank_rdata[bank][47:0];
    end
  end

  // Layer select
  assign rd_layer0 = capture[{half_q2, 1'b0, slot_high_q2}];
  assign rd_layer1 = capture[{half_q2, 1'b1, slot_high_q2}];

  // One requester per bank
  always @(posedge clk) begin
    if (rst_raw_n && wr_valid && (rd_valid != 2'b00))
      assert ((wr_hit & rd_hit) == 8'b0);
  end

endmodule
