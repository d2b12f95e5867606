// ============================================================================
// dbf_slot_map.sv : active and shadow slot maps
// ============================================================================

module dbf_slot_map (
  input  logic        clk,
  input  logic        rst_n,
  // Raw reset, read by the assertions alone. A simulation that starts from
  // random register contents has no defined state before it has been low.
  input  logic        rst_raw_n,
  input  logic        scan_en,
  input  logic        set,

  // Lookup in the active map
  input  logic        lookup_valid,
  input  logic [5:0]  lookup_word,
  output logic [23:0] lookup_pair,

  // Configuration access to the shadow map
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [6:0]  cfg_carrier,
  input  logic [11:0] cfg_record,
  output logic        cfg_done,
  output logic [11:0] cfg_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    READ,
    WAIT,
    MERGE
  } state_t;

  state_t      state;
  logic        access_write;
  logic [6:0]  access_carrier;
  logic [11:0] access_record;
  logic        access_bank;
  logic        lookup_bank;
  logic        lookup_bank_q;
  logic        access_bank_q;
  logic        cfg_read_cycle;
  logic        cfg_write_cycle;
  logic [1:0]  lookup_hit;
  logic [1:0]  cfg_hit;
  logic [1:0]  map_ce;
  logic [1:0]  map_we;
  logic [5:0]  map_addr [2];
  logic [27:0] map_wdata;
  logic [27:0] map_rdata [2];
  logic [1:0]  capture_en;
  logic [1:0][23:0] capture;
  logic [23:0] shadow_pair;

  // Request mux
  // Both requesters take their map from the current set in the same cycle,
  // so a flip can never point them at one macro.
  assign cfg_read_cycle  = (state == READ);
  assign cfg_write_cycle = (state == MERGE) && access_write;

  always_comb begin
    for (int map = 0; map < 2; map++) begin
      lookup_hit[map] = lookup_valid && (set == map[0]);
      cfg_hit[map]    = (cfg_read_cycle || cfg_write_cycle) && (set != map[0]);
      map_ce[map]     = lookup_hit[map] || cfg_hit[map];
      map_we[map]     = cfg_hit[map] && cfg_write_cycle;
      map_addr[map]   = lookup_hit[map] ? lookup_word : access_carrier[6:1];
    end
  end

  assign shadow_pair = capture[access_bank_q];
  assign map_wdata   = access_carrier[0] ? {4'b0, access_record, shadow_pair[11:0]}
                                         : {4'b0, shadow_pair[23:12], access_record};

  // Maps
  dbf_mem_64x28 u_slot_map0 (
    .clk   (clk),
    .ce    (map_ce[0]),
    .we    (map_we[0]),
    .addr  (map_addr[0]),
    .wdata (map_wdata),
    .rdata (map_rdata[0])
  );

  dbf_mem_64x28 u_slot_map1 (
    .clk   (clk),
    .ce    (map_ce[1]),
    .we    (map_we[1]),
    .addr  (map_addr[1]),
    .wdata (map_wdata),
    .rdata (map_rdata[1])
  );

  // Read data capture
  // Each map's capture register is clocked only in the cycle after an
  // access of its macro, the only cycle in which its output is taken.
  always_ff @(posedge clk) begin
    capture_en    <= map_ce;
    lookup_bank   <= set;
    lookup_bank_q <= lookup_bank;
  end

  for (genvar map = 0; map < 2; map++) begin : g_capture
    logic capture_clock;

    dbf_clock_gate u_capture_gate (
      .clk     (clk),
      .en      (capture_en[map]),
      .test_en (scan_en),
      .gclk    (capture_clock)
    );

    always_ff @(posedge capture_clock) begin
      capture[map] <= map_rdata[map][23:0];
    end
  end

  assign lookup_pair = capture[lookup_bank_q];

  // Configuration sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state    <= IDLE;
      cfg_done <= 1'b0;
    end else begin
      cfg_done <= 1'b0;
      case (state)
        IDLE: begin
          if (cfg_valid)
            state <= READ;
        end
        READ: begin
          state <= WAIT;
        end
        WAIT: begin
          state <= MERGE;
        end
        MERGE: begin
          state    <= IDLE;
          cfg_done <= 1'b1;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Held access
  logic access_clock;
  logic answer_clock;

  dbf_clock_gate u_access_gate (
    .clk     (clk),
    .en      (state == IDLE && cfg_valid),
    .test_en (scan_en),
    .gclk    (access_clock)
  );

  dbf_clock_gate u_answer_gate (
    .clk     (clk),
    .en      (state == MERGE),
    .test_en (scan_en),
    .gclk    (answer_clock)
  );

  always_ff @(posedge access_clock) begin
    access_write   <= cfg_write;
    access_carrier <= cfg_carrier;
    access_record  <= cfg_record;
  end

  always_ff @(posedge clk) begin
    if (state == READ)
      access_bank <= ~set;
    access_bank_q <= access_bank;
  end

  always_ff @(posedge answer_clock) begin
    cfg_rdata <= access_carrier[0] ? shadow_pair[23:12] : shadow_pair[11:0];
  end

  // One requester per map
  always @(posedge clk) begin
    if (rst_raw_n && lookup_valid && (cfg_read_cycle || cfg_write_cycle))
      assert ((lookup_hit & cfg_hit) == 2'b0);
  end

endmodule
