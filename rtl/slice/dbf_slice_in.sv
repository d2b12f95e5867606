// ============================================================================
// dbf_slice_in.sv : slice input port registers
// ============================================================================

module dbf_slice_in (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        bc_valid,
  input  logic        bc_first,
  input  logic [47:0] bc_data,
  input  logic        bc_set,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [10:0] cfg_addr,
  input  logic [23:0] cfg_wdata,

  output logic        rst_slice_n,

  output logic        bc_valid_q,
  output logic        bc_first_q,
  output logic [47:0] bc_data_q,
  output logic        bc_set_q,

  output logic        cfg_valid_q,
  output logic        cfg_write_q,
  output logic [10:0] cfg_addr_q,
  output logic [23:0] cfg_wdata_q
);

  // Local reset
  // The port reset is already a register output at the top, so one more
  // stage here is enough to take it off the boundary.
  always_ff @(posedge clk) begin
    rst_slice_n <= rst_n;
  end

  // Control
  always_ff @(posedge clk) begin
    if (!rst_slice_n) begin
      bc_valid_q  <= 1'b0;
      bc_first_q  <= 1'b0;
      cfg_valid_q <= 1'b0;
    end else begin
      bc_valid_q  <= bc_valid;
      bc_first_q  <= bc_first;
      cfg_valid_q <= cfg_valid;
    end
  end

  // Data
  // The port registers reload in every cycle. A gate here would take its
  // enable straight from bc_valid or cfg_valid, and sit about 90 ps ahead of
  // its registers in the tree, which left 8.9 ps of enable setup at SS in a
  // trial layout.
  always_ff @(posedge clk) begin
    bc_data_q   <= bc_data;
    bc_set_q    <= bc_set;
    cfg_write_q <= cfg_write;
    cfg_addr_q  <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
  end

endmodule
