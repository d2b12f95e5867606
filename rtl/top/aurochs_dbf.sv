// ============================================================================
// aurochs_dbf.sv : Aurochs-DBF top level
// ============================================================================

module aurochs_dbf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  // Carrier stream
  input  logic        cin_valid,
  output logic        cin_ready,
  input  logic [47:0] cin_data,
  input  logic [6:0]  cin_carrier,
  input  logic [3:0]  cin_subch,
  input  logic [2:0]  cin_pair,
  input  logic        cin_last,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // Scan
  input  logic        scan_en,
  input  logic [10:0] scan_in,
  output logic [10:0] scan_out
);

  // Resets
  logic         rst_sync_n;
  logic         hrst_sync_n;
  logic         slice_rst_n;

  // Carrier input and corner-turn
  logic         set;
  logic         lookup_valid;
  logic [5:0]   lookup_word;
  logic [23:0]  lookup_pair;
  logic         wr_valid;
  logic [2:0]   wr_bank;
  logic [7:0]   wr_addr;
  logic [47:0]  wr_data;
  logic [1:0]   half_full;
  logic [1:0]   half_set;
  logic [127:0] half_occupancy [2];
  logic         free_valid;
  logic         free_half;
  logic         switch_request;
  logic         switch_done;
  logic         resync;
  logic         dropped;

  // Broadcast
  logic [1:0]   rd_valid;
  logic         rd_half;
  logic         rd_slot_high;
  logic [7:0]   rd_addr;
  logic [47:0]  rd_layer0;
  logic [47:0]  rd_layer1;
  logic [3:0]   bc_valid;
  logic [3:0]   bc_first;
  logic [47:0]  bc_data [4];
  logic [3:0]   bc_set;
  logic [3:0]   frame;
  logic         underflow;

  // Configuration
  logic         launch;
  logic [13:0]  launch_addr;
  logic         launch_write;
  logic [31:0]  launch_wdata;
  logic         reply_valid;
  logic [31:0]  reply_rdata;
  logic         reply_err;
  logic         clk_ready;
  logic         hclk_ready;
  logic         cmd_valid;
  logic [13:0]  cmd_addr;
  logic         cmd_write;
  logic [31:0]  cmd_wdata;
  logic         cmd_take;
  logic         ans_valid;
  logic [31:0]  ans_rdata;
  logic         ans_err;
  logic         map_valid;
  logic         map_write;
  logic [6:0]   map_carrier;
  logic [11:0]  map_record;
  logic         map_done;
  logic [11:0]  map_rdata;
  logic [3:0]   cfg_valid;
  logic [3:0]   cfg_write;
  logic [10:0]  cfg_addr [4];
  logic [23:0]  cfg_wdata [4];
  logic [3:0]   cfg_rvalid;
  logic [23:0]  cfg_rdata [4];

  // Status
  logic         lock;
  logic         phy_lock;
  logic [2:0]   flags;
  logic [2:0]   flags_clear;
  logic [15:0]  drop_count;
  logic [15:0]  underflow_count;

  // Output
  logic [31:0]  out_data [4];
  logic [3:0]   out_first;
  logic [3:0]   out_set;
  logic [3:0]   out_live;
  logic [3:0]   first_q;
  logic [3:0]   set_q;
  logic [3:0]   live_q;
  logic [127:0] tx_data;
  logic [15:0]  tx_ctrl;
  logic [1:0]   slice_scan_out [4];

  // ==========================================================================
  // Resets
  // ==========================================================================

  dbf_reset_sync u_rst_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (rst_sync_n)
  );

  dbf_reset_sync u_hrst_sync (
    .clk        (hclk),
    .rst_n      (hresetn),
    .rst_sync_n (hrst_sync_n)
  );

  always_ff @(posedge clk) begin
    slice_rst_n <= rst_sync_n;
  end

  // ==========================================================================
  // Carrier input, slot map and corner-turn
  // ==========================================================================

  dbf_carrier_in u_carrier_in (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .cin_valid      (cin_valid),
    .cin_ready      (cin_ready),
    .cin_data       (cin_data),
    .cin_carrier    (cin_carrier),
    .cin_subch      (cin_subch),
    .cin_pair       (cin_pair),
    .cin_last       (cin_last),
    .set            (set),
    .lookup_valid   (lookup_valid),
    .lookup_word    (lookup_word),
    .lookup_pair    (lookup_pair),
    .wr_valid       (wr_valid),
    .wr_bank        (wr_bank),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .half_full      (half_full),
    .half_set       (half_set),
    .half_occupancy (half_occupancy),
    .free_valid     (free_valid),
    .free_half      (free_half),
    .switch_request (switch_request),
    .switch_done    (switch_done),
    .resync         (resync),
    .dropped        (dropped)
  );

  dbf_slot_map u_slot_map (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .rst_raw_n    (rst_n),
    .scan_en      (scan_en),
    .set          (set),
    .lookup_valid (lookup_valid),
    .lookup_word  (lookup_word),
    .lookup_pair  (lookup_pair),
    .cfg_valid    (map_valid),
    .cfg_write    (map_write),
    .cfg_carrier  (map_carrier),
    .cfg_record   (map_record),
    .cfg_done     (map_done),
    .cfg_rdata    (map_rdata)
  );

  dbf_corner_turn u_corner_turn (
    .clk          (clk),
    .scan_en      (scan_en),
    .rst_raw_n    (rst_n),
    .wr_valid     (wr_valid),
    .wr_bank      (wr_bank),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .rd_valid     (rd_valid),
    .rd_half      (rd_half),
    .rd_slot_high (rd_slot_high),
    .rd_addr      (rd_addr),
    .rd_layer0    (rd_layer0),
    .rd_layer1    (rd_layer1)
  );

  // ==========================================================================
  // Broadcast
  // ==========================================================================

  dbf_broadcast u_broadcast (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .half_full      (half_full),
    .half_set       (half_set),
    .half_occupancy (half_occupancy),
    .free_valid     (free_valid),
    .free_half      (free_half),
    .rd_valid       (rd_valid),
    .rd_half        (rd_half),
    .rd_slot_high   (rd_slot_high),
    .rd_addr        (rd_addr),
    .rd_layer0      (rd_layer0),
    .rd_layer1      (rd_layer1),
    .bc_valid       (bc_valid),
    .bc_first       (bc_first),
    .bc_data        (bc_data),
    .bc_set         (bc_set),
    .live           (live_q[0]),
    .frame          (frame),
    .underflow      (underflow)
  );

  // ==========================================================================
  // AHB-Lite slave, crossing and configuration
  // ==========================================================================

  dbf_ahb_slave u_ahb_slave (
    .hclk          (hclk),
    .hrst_n        (hrst_sync_n),
    .scan_en       (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .launch        (launch),
    .launch_addr   (launch_addr),
    .launch_write  (launch_write),
    .launch_wdata  (launch_wdata),
    .reply_valid   (reply_valid),
    .reply_rdata   (reply_rdata),
    .reply_err     (reply_err),
    .clk_ready     (clk_ready)
  );

  dbf_crossing u_crossing (
    .scan_en      (scan_en),
    .hclk         (hclk),
    .hrst_n       (hrst_sync_n),
    .launch       (launch),
    .launch_addr  (launch_addr),
    .launch_write (launch_write),
    .launch_wdata (launch_wdata),
    .reply_valid  (reply_valid),
    .reply_rdata  (reply_rdata),
    .reply_err    (reply_err),
    .clk_ready    (clk_ready),
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .cmd_valid    (cmd_valid),
    .cmd_addr     (cmd_addr),
    .cmd_write    (cmd_write),
    .cmd_wdata    (cmd_wdata),
    .cmd_take     (cmd_take),
    .ans_valid    (ans_valid),
    .ans_rdata    (ans_rdata),
    .ans_err      (ans_err),
    .hclk_ready   (hclk_ready)
  );

  dbf_config u_config (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .scan_en         (scan_en),
    .hclk_ready      (hclk_ready),
    .cmd_valid       (cmd_valid),
    .cmd_addr        (cmd_addr),
    .cmd_write       (cmd_write),
    .cmd_wdata       (cmd_wdata),
    .cmd_take        (cmd_take),
    .ans_valid       (ans_valid),
    .ans_rdata       (ans_rdata),
    .ans_err         (ans_err),
    .map_valid       (map_valid),
    .map_write       (map_write),
    .map_carrier     (map_carrier),
    .map_record      (map_record),
    .map_done        (map_done),
    .map_rdata       (map_rdata),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rdata       (cfg_rdata),
    .switch_request  (switch_request),
    .switch_done     (switch_done),
    .input_set       (set),
    .out_first       (first_q),
    .out_set         (set_q),
    .frame           (frame),
    .live            (live_q[0]),
    .lock            (lock),
    .resync          (resync),
    .flags           (flags),
    .drop_count      (drop_count),
    .underflow_count (underflow_count),
    .flags_clear     (flags_clear)
  );

  dbf_status u_status (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .scan_en         (scan_en),
    .phy_lock        (phy_lock),
    .underflow       (underflow),
    .dropped         (dropped),
    .flags_clear     (flags_clear),
    .lock            (lock),
    .flags           (flags),
    .drop_count      (drop_count),
    .underflow_count (underflow_count)
  );

  // ==========================================================================
  // Slices
  // ==========================================================================

  dbf_slice u_slice0 (
    .clk        (clk),
    .rst_n      (slice_rst_n),
    .bc_valid   (bc_valid[0]),
    .bc_first   (bc_first[0]),
    .bc_data    (bc_data[0]),
    .bc_set     (bc_set[0]),
    .cfg_valid  (cfg_valid[0]),
    .cfg_write  (cfg_write[0]),
    .cfg_addr   (cfg_addr[0]),
    .cfg_wdata  (cfg_wdata[0]),
    .cfg_rvalid (cfg_rvalid[0]),
    .cfg_rdata  (cfg_rdata[0]),
    .out_data   (out_data[0]),
    .out_first  (out_first[0]),
    .out_set    (out_set[0]),
    .out_live   (out_live[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1:0]),
    .scan_out   (slice_scan_out[0])
  );

  dbf_slice u_slice1 (
    .clk        (clk),
    .rst_n      (slice_rst_n),
    .bc_valid   (bc_valid[1]),
    .bc_first   (bc_first[1]),
    .bc_data    (bc_data[1]),
    .bc_set     (bc_set[1]),
    .cfg_valid  (cfg_valid[1]),
    .cfg_write  (cfg_write[1]),
    .cfg_addr   (cfg_addr[1]),
    .cfg_wdata  (cfg_wdata[1]),
    .cfg_rvalid (cfg_rvalid[1]),
    .cfg_rdata  (cfg_rdata[1]),
    .out_data   (out_data[1]),
    .out_first  (out_first[1]),
    .out_set    (out_set[1]),
    .out_live   (out_live[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:2]),
    .scan_out   (slice_scan_out[1])
  );

  dbf_slice u_slice2 (
    .clk        (clk),
    .rst_n      (slice_rst_n),
    .bc_valid   (bc_valid[2]),
    .bc_first   (bc_first[2]),
    .bc_data    (bc_data[2]),
    .bc_set     (bc_set[2]),
    .cfg_valid  (cfg_valid[2]),
    .cfg_write  (cfg_write[2]),
    .cfg_addr   (cfg_addr[2]),
    .cfg_wdata  (cfg_wdata[2]),
    .cfg_rvalid (cfg_rvalid[2]),
    .cfg_rdata  (cfg_rdata[2]),
    .out_data   (out_data[2]),
    .out_first  (out_first[2]),
    .out_set    (out_set[2]),
    .out_live   (out_live[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:4]),
    .scan_out   (slice_scan_out[2])
  );

  dbf_slice u_slice3 (
    .clk        (clk),
    .rst_n      (slice_rst_n),
    .bc_valid   (bc_valid[3]),
    .bc_first   (bc_first[3]),
    .bc_data    (bc_data[3]),
    .bc_set     (bc_set[3]),
    .cfg_valid  (cfg_valid[3]),
    .cfg_write  (cfg_write[3]),
    .cfg_addr   (cfg_addr[3]),
    .cfg_wdata  (cfg_wdata[3]),
    .cfg_rvalid (cfg_rvalid[3]),
    .cfg_rdata  (cfg_rdata[3]),
    .out_data   (out_data[3]),
    .out_first  (out_first[3]),
    .out_set    (out_set[3]),
    .out_live   (out_live[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:6]),
    .scan_out   (slice_scan_out[3])
  );

  // ==========================================================================
  // Output and PHY
  // ==========================================================================

  dbf_output_pack u_output_pack (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .rst_raw_n (rst_n),
    .out_data  (out_data),
    .out_first (out_first),
    .out_set   (out_set),
    .out_live  (out_live),
    .first_q   (first_q),
    .set_q     (set_q),
    .live_q    (live_q),
    .tx_data   (tx_data),
    .tx_ctrl   (tx_ctrl)
  );

  element_phy u_phy (
    .clk     (clk),
    .tx_data (tx_data),
    .tx_ctrl (tx_ctrl),
    .lock    (phy_lock)
  );

  // Chains are stitched in the layout flow
  assign scan_out = '0;

endmodule
