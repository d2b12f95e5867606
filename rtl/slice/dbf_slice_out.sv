// ============================================================================
// dbf_slice_out.sv : slice output port registers and mute
// ============================================================================

module dbf_slice_out (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               sample_valid,
  input  logic               sample_first,
  input  logic [1:0]         sample_tag,
  input  logic signed [15:0] sample_re,
  input  logic signed [15:0] sample_im,

  input  logic               response_valid,
  input  logic [23:0]        response_data,

  output logic [31:0]        out_data,
  output logic               out_first,
  output logic               out_set,
  output logic               out_live,

  output logic               cfg_rvalid,
  output logic [23:0]        cfg_rdata
);

  logic live;

  assign live = sample_valid & sample_tag[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_data   <= 32'd0;
      out_first  <= 1'b0;
      out_set    <= 1'b0;
      out_live   <= 1'b0;
      cfg_rvalid <= 1'b0;
    end else begin
      out_data   <= live ? {sample_im, sample_re} : 32'd0;
      out_first  <= sample_valid & sample_first;
      out_set    <= sample_valid & sample_tag[1];
      out_live   <= live;
      cfg_rvalid <= response_valid;
    end
  end

  // Read data
  // Loads with a response and clears in the cycle after it, so it holds zero
  // between accesses. The gate stays open during reset so that it clears.
  logic rdata_clock;
  logic rdata_load;

  assign rdata_load = response_valid | cfg_rvalid | ~rst_n;

  dbf_clock_gate u_rdata_gate (
    .clk     (clk),
    .en      (rdata_load),
    .test_en (scan_en),
    .gclk    (rdata_clock)
  );

  always_ff @(posedge rdata_clock) begin
    if (!rst_n)
      cfg_rdata <= 24'd0;
    else
      cfg_rdata <= response_valid ? response_data : 24'd0;
  end

endmodule
