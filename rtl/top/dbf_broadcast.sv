// ============================================================================
// dbf_broadcast.sv : frame counters and broadcast bus to the slices
// ============================================================================

module dbf_broadcast (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Corner-turn halves
  input  logic [1:0]   half_full,
  input  logic [1:0]   half_set,
  input  logic [127:0] half_occupancy [2],
  output logic         free_valid,
  output logic         free_half,

  // Corner-turn read port, one read valid for each layer
  output logic [1:0]   rd_valid,
  output logic         rd_half,
  output logic         rd_slot_high,
  output logic [7:0]   rd_addr,
  input  logic [47:0]  rd_layer0,
  input  logic [47:0]  rd_layer1,

  // Broadcast bus, one copy per slice
  output logic [3:0]   bc_valid,
  output logic [3:0]   bc_first,
  output logic [47:0]  bc_data [4],
  output logic [3:0]   bc_set,

  // Status
  input  logic         live,
  output logic [3:0]   frame,
  output logic         underflow
);

  logic [8:0]  cycle;
  logic        take;
  logic        half;
  logic        block_set;
  logic        boundary;
  logic        next_half;
  logic [5:0]  slot_copy [2];
  logic [1:0]  slot_occupied [2];

  logic        rq_bus_valid;
  logic        rq_first;
  logic        rq_set;
  logic        rq_odd_frame;
  logic        d1_bus_valid;
  logic        d1_first;
  logic        d1_set;
  logic        d1_odd_frame;
  logic [1:0]  d1_occupied;
  logic        d2_bus_valid;
  logic        d2_first;
  logic        d2_set;
  logic        d2_odd_frame;
  logic [1:0]  d2_occupied;
  logic [23:0] sample0;
  logic [23:0] sample1;
  logic        bc1_valid;
  logic        bc1_first;
  logic        bc1_set;
  logic [47:0] bc1_data;

  // Frame and block counters
  assign boundary  = (cycle == 9'd511) && (frame == 4'd15);
  assign next_half = take ? ~half : half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle      <= '0;
      frame      <= '0;
      take       <= 1'b0;
      half       <= 1'b0;
      block_set  <= 1'b0;
      free_valid <= 1'b0;
      free_half  <= 1'b0;
      underflow  <= 1'b0;
    end else begin
      cycle      <= cycle + 9'd1;
      free_valid <= 1'b0;
      underflow  <= 1'b0;
      if (cycle == 9'd511)
        frame <= frame + 4'd1;
      if (boundary) begin
        free_valid <= take;
        free_half  <= half;
        half       <= next_half;
        take       <= half_full[next_half];
        if (half_full[next_half])
          block_set <= half_set[next_half];
        else
          underflow <= live;
      end
    end
  end

  // Occupancy lookup
  // Each half has its own copy of the slot count to split the select fanout,
  // and the half is chosen only after the slot.
  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      if (!rst_n)
        slot_copy[index] <= '0;
      else
        slot_copy[index] <= cycle[5:0] + 6'd1;
    end
  end

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      slot_occupied[index][0] = half_occupancy[index][{1'b0, slot_copy[index]}];
      slot_occupied[index][1] = half_occupancy[index][{1'b1, slot_copy[index]}];
    end
  end

  // Read request
  // A slot and layer whose occupancy bit is clear is not read, because its
  // sample is forced to zero. The read valid then also marks the sample.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid     <= 2'b0;
      rq_bus_valid <= 1'b0;
      rq_first     <= 1'b0;
    end else begin
      rd_valid[0]  <= take && (cycle < 9'd64) && (half ? slot_occupied[1][0] : slot_occupied[0][0]);
      rd_valid[1]  <= take && (cycle < 9'd64) && (half ? slot_occupied[1][1] : slot_occupied[0][1]);
      rq_bus_valid <= cycle < 9'd64;
      rq_first     <= cycle == 9'd0;
    end
  end

  always_ff @(posedge clk) begin
    rq_set       <= block_set;
    rq_odd_frame <= frame[0];
  end

  // Read address, slot cycles only
  logic request_clock;

  dbf_clock_gate u_request_gate (
    .clk     (clk),
    .en      (cycle < 9'd64),
    .test_en (scan_en),
    .gclk    (request_clock)
  );

  always_ff @(posedge request_clock) begin
    rd_half      <= half;
    rd_slot_high <= cycle[5];
    rd_addr      <= {cycle[4:0], frame[3:1]};
  end

  // Align with the captured read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d1_bus_valid <= 1'b0;
      d1_first     <= 1'b0;
      d1_occupied  <= 2'b0;
      d2_bus_valid <= 1'b0;
      d2_first     <= 1'b0;
      d2_occupied  <= 2'b0;
    end else begin
      d1_bus_valid <= rq_bus_valid;
      d1_first     <= rq_first;
      d1_occupied  <= rd_valid;
      d2_bus_valid <= d1_bus_valid;
      d2_first     <= d1_first;
      d2_occupied  <= d1_occupied;
    end
  end

  always_ff @(posedge clk) begin
    d1_set       <= rq_set;
    d1_odd_frame <= rq_odd_frame;
    d2_set       <= d1_set;
    d2_odd_frame <= d1_odd_frame;
  end

  // Sample select
  // An empty slot and layer pair is forced to zero here, so the unknown
  // capture of a bank that was never read cannot reach the bus.
  always_comb begin
    sample0 = d2_odd_frame ? rd_layer0[47:24] : rd_layer0[23:0];
    sample1 = d2_odd_frame ? rd_layer1[47:24] : rd_layer1[23:0];
    if (!d2_occupied[0])
      sample0 = '0;
    if (!d2_occupied[1])
      sample1 = '0;
  end

  // Bus stage 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc1_valid <= 1'b0;
      bc1_first <= 1'b0;
      bc1_set   <= 1'b0;
    end else begin
      bc1_valid <= d2_bus_valid;
      bc1_first <= d2_first;
      bc1_set   <= d2_set;
    end
  end

  // Bus data, loaded only with bus valid
  // Between frames the bus holds its last slot, which the slices ignore
  // while bc_valid is low.
  logic bus_clock;

  dbf_clock_gate u_bus_gate (
    .clk     (clk),
    .en      (d2_bus_valid),
    .test_en (scan_en),
    .gclk    (bus_clock)
  );

  always_ff @(posedge bus_clock) begin
    bc1_data <= {sample1, sample0};
  end

  // Bus stage 2
  // One register set per slice, placed toward its slice to split the
  // 300 um run to the far slice.
  for (genvar slice = 0; slice < 4; slice++) begin : g_stage2
    logic slice_clock;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bc_valid[slice] <= 1'b0;
        bc_first[slice] <= 1'b0;
        bc_set[slice]   <= 1'b0;
      end else begin
        bc_valid[slice] <= bc1_valid;
        bc_first[slice] <= bc1_first;
        bc_set[slice]   <= bc1_set;
      end
    end

    dbf_clock_gate u_slice_gate (
      .clk     (clk),
      .en      (bc1_valid),
      .test_en (scan_en),
      .gclk    (slice_clock)
    );

    always_ff @(posedge slice_clock) begin
      bc_data[slice] <= bc1_data;
    end
  end

endmodule
