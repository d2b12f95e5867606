// ============================================================================
// dbf_slice.sv : beamformer slice partition, eight elements
// ============================================================================

module dbf_slice #(
  parameter int TAPS = dbf_pkg::TAPS_DEFAULT
) (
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
  output logic        cfg_rvalid,
  output logic [23:0] cfg_rdata,

  output logic [31:0] out_data,
  output logic        out_first,
  output logic        out_set,
  output logic        out_live,

  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  // Cycles from bc_first at the input port to out_first of the same frame
  // at the output port: one frame period in the slot buffer (512), input
  // register and period start (2), MAC (7), IFFT (137), filter and output
  // register (8). It must follow the LATENCY of dbf_ifft by hand.
  localparam int LATENCY = 666;

  // Macros: u_slot_buffer.u_slot_buf_mem, u_mac.u_weight_mem0 to 3,
  // u_filter.u_history_mem0 and 1, u_filter.u_coef_mem.

  assign scan_out = 2'b00;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  logic        rst_slice_n;
  logic        bc_valid_q;
  logic        bc_first_q;
  logic [47:0] bc_data_q;
  logic        bc_set_q;
  logic        cfg_valid_q;
  logic        cfg_write_q;
  logic [10:0] cfg_addr_q;
  logic [23:0] cfg_wdata_q;

  dbf_slice_in u_in (
    .clk         (clk),
    .rst_n       (rst_n),
    .bc_valid    (bc_valid),
    .bc_first    (bc_first),
    .bc_data     (bc_data),
    .bc_set      (bc_set),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .rst_slice_n (rst_slice_n),
    .bc_valid_q  (bc_valid_q),
    .bc_first_q  (bc_first_q),
    .bc_data_q   (bc_data_q),
    .bc_set_q    (bc_set_q),
    .cfg_valid_q (cfg_valid_q),
    .cfg_write_q (cfg_write_q),
    .cfg_addr_q  (cfg_addr_q),
    .cfg_wdata_q (cfg_wdata_q)
  );

  // --------------------------------------------------------------------------
  // Slot buffer and MAC
  // --------------------------------------------------------------------------

  logic        frame_start;
  logic        frame_set;
  logic [5:0]  slot_lookup;
  logic        slot_used;
  logic        slot_read_enable;
  logic [5:0]  slot_read_slot;
  logic [47:0] slot_data;

  dbf_slot_buffer u_slot_buffer (
    .clk         (clk),
    .rst_n       (rst_slice_n),
    .scan_en     (scan_en),
    .bc_valid    (bc_valid_q),
    .bc_first    (bc_first_q),
    .bc_data     (bc_data_q),
    .bc_set      (bc_set_q),
    .frame_start (frame_start),
    .frame_set   (frame_set),
    .lookup_slot (slot_lookup),
    .lookup_used (slot_used),
    .read_enable (slot_read_enable),
    .read_slot   (slot_read_slot),
    .read_data   (slot_data)
  );

  logic               cfg_weight_req;
  logic               cfg_weight_we;
  logic               cfg_weight_bank;
  logic [7:0]         cfg_weight_addr;
  logic [47:0]        cfg_weight_wdata;
  logic [47:0]        cfg_weight_rdata;
  logic               mac_valid;
  logic               mac_first;
  logic signed [17:0] mac_re;
  logic signed [17:0] mac_im;
  logic [1:0]         mac_tag;

  dbf_weight_mac u_mac (
    .clk              (clk),
    .rst_n            (rst_slice_n),
    .scan_en          (scan_en),
    .frame_start      (frame_start),
    .frame_set        (frame_set),
    .slot_lookup      (slot_lookup),
    .slot_used        (slot_used),
    .slot_read_enable (slot_read_enable),
    .slot_read_slot   (slot_read_slot),
    .slot_data        (slot_data),
    .cfg_weight_req   (cfg_weight_req),
    .cfg_weight_we    (cfg_weight_we),
    .cfg_weight_bank  (cfg_weight_bank),
    .cfg_weight_addr  (cfg_weight_addr),
    .cfg_weight_wdata (cfg_weight_wdata),
    .cfg_weight_rdata (cfg_weight_rdata),
    .mac_valid        (mac_valid),
    .mac_first        (mac_first),
    .mac_re           (mac_re),
    .mac_im           (mac_im),
    .mac_tag          (mac_tag)
  );

  // --------------------------------------------------------------------------
  // IFFT
  // --------------------------------------------------------------------------

  logic        ifft_valid;
  logic        ifft_first;
  logic [17:0] ifft_re;
  logic [17:0] ifft_im;
  logic [1:0]  ifft_tag;

  dbf_ifft u_ifft (
    .clk       (clk),
    .rst_n     (rst_slice_n),
    .in_valid  (mac_valid),
    .in_first  (mac_first),
    .in_re     (mac_re),
    .in_im     (mac_im),
    .in_tag    (mac_tag),
    .out_valid (ifft_valid),
    .out_first (ifft_first),
    .out_re    (ifft_re),
    .out_im    (ifft_im),
    .out_tag   (ifft_tag)
  );

  // --------------------------------------------------------------------------
  // Synthesis filter
  // --------------------------------------------------------------------------

  logic               cfg_coef_free;
  logic               cfg_coef_req;
  logic               cfg_coef_we;
  logic [5:0]         cfg_coef_branch;
  logic [12*TAPS-1:0] cfg_coef_wdata;
  logic [12*TAPS-1:0] cfg_coef_rdata;
  logic               sample_valid;
  logic               sample_first;
  logic [1:0]         sample_tag;
  logic signed [15:0] sample_re;
  logic signed [15:0] sample_im;

  dbf_synth_filter #(
    .TAPS (TAPS)
  ) u_filter (
    .clk             (clk),
    .rst_n           (rst_slice_n),
    .scan_en         (scan_en),
    .in_valid        (ifft_valid),
    .in_first        (ifft_first),
    .in_re           (ifft_re),
    .in_im           (ifft_im),
    .in_tag          (ifft_tag),
    .cfg_coef_free   (cfg_coef_free),
    .cfg_coef_req    (cfg_coef_req),
    .cfg_coef_we     (cfg_coef_we),
    .cfg_coef_branch (cfg_coef_branch),
    .cfg_coef_wdata  (cfg_coef_wdata),
    .cfg_coef_rdata  (cfg_coef_rdata),
    .out_valid       (sample_valid),
    .out_first       (sample_first),
    .out_tag         (sample_tag),
    .out_re          (sample_re),
    .out_im          (sample_im)
  );

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  logic        response_valid;
  logic [23:0] response_data;

  dbf_slice_cfg #(
    .TAPS (TAPS)
  ) u_cfg (
    .clk              (clk),
    .rst_n            (rst_slice_n),
    .scan_en          (scan_en),
    .request_valid    (cfg_valid_q),
    .request_write    (cfg_write_q),
    .request_addr     (cfg_addr_q),
    .request_wdata    (cfg_wdata_q),
    .cfg_weight_req   (cfg_weight_req),
    .cfg_weight_we    (cfg_weight_we),
    .cfg_weight_bank  (cfg_weight_bank),
    .cfg_weight_addr  (cfg_weight_addr),
    .cfg_weight_wdata (cfg_weight_wdata),
    .cfg_weight_rdata (cfg_weight_rdata),
    .cfg_coef_free    (cfg_coef_free),
    .cfg_coef_req     (cfg_coef_req),
    .cfg_coef_we      (cfg_coef_we),
    .cfg_coef_branch  (cfg_coef_branch),
    .cfg_coef_wdata   (cfg_coef_wdata),
    .cfg_coef_rdata   (cfg_coef_rdata),
    .response_valid   (response_valid),
    .response_data    (response_data)
  );

  // --------------------------------------------------------------------------
  // Output port registers
  // --------------------------------------------------------------------------

  dbf_slice_out u_out (
    .clk            (clk),
    .rst_n          (rst_slice_n),
    .scan_en        (scan_en),
    .sample_valid   (sample_valid),
    .sample_first   (sample_first),
    .sample_tag     (sample_tag),
    .sample_re      (sample_re),
    .sample_im      (sample_im),
    .response_valid (response_valid),
    .response_data  (response_data),
    .out_data       (out_data),
    .out_first      (out_first),
    .out_set        (out_set),
    .out_live       (out_live),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rdata      (cfg_rdata)
  );

endmodule
