// ============================================================================
// dbf_carrier_in.sv : carrier stream input and corner-turn writes
// ============================================================================

module dbf_carrier_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Carrier stream
  input  logic         cin_valid,
  output logic         cin_ready,
  input  logic [47:0]  cin_data,
  input  logic [6:0]   cin_carrier,
  input  logic [3:0]   cin_subch,
  input  logic [2:0]   cin_pair,
  input  logic         cin_last,

  // Slot map lookup
  output logic         set,
  output logic         lookup_valid,
  output logic [5:0]   lookup_word,
  input  logic [23:0]  lookup_pair,

  // Corner-turn write port
  output logic         wr_valid,
  output logic [2:0]   wr_bank,
  output logic [7:0]   wr_addr,
  output logic [47:0]  wr_data,

  // Corner-turn halves
  output logic [1:0]   half_full,
  output logic [1:0]   half_set,
  output logic [127:0] half_occupancy [2],
  input  logic         free_valid,
  input  logic         free_half,

  // Switch-over and status
  input  logic         switch_request,
  output logic         switch_done,
  output logic         resync,
  output logic         dropped
);

  localparam int DEPTH = 4;

  typedef struct packed {
    logic        last;
    logic [2:0]  pair;
    logic [3:0]  subch;
    logic [6:0]  carrier;
    logic [47:0] data;
  } beat_t;

  beat_t       port_beat;
  logic        port_valid;
  beat_t [DEPTH-1:0] fifo;
  logic [1:0]  fifo_write;
  logic [1:0]  fifo_read;
  logic [2:0]  fifo_count;
  beat_t       head;
  logic        head_valid;
  logic        pop;
  logic        start;
  logic        pipeline_empty;

  logic        block_open;
  logic        map_enabled;
  logic        half;

  logic        lk_valid;
  beat_t       lk_beat;
  logic        rd_valid;
  beat_t       rd_beat;
  logic        mr_valid;
  beat_t       mr_beat;
  logic        half_clear;

  logic [11:0] record;
  logic        record_valid;
  logic        record_layer;
  logic [5:0]  record_first;
  logic [3:0]  record_width_m1;
  logic [6:0]  slot_sum;
  logic        malformed;

  logic        vd_valid;
  logic        vd_write;
  logic        vd_last;
  logic        vd_drop;
  logic [6:0]  vd_position;

  // Port registers
  // The beat register reloads in every cycle. A gate here would take its
  // enable straight from cin_valid, and the skid buffer takes the beat only
  // with port_valid anyway.
  always_ff @(posedge clk) begin
    if (!rst_n)
      port_valid <= 1'b0;
    else
      port_valid <= cin_valid && cin_ready;
  end

  always_ff @(posedge clk) begin
    port_beat <= '{last: cin_last, pair: cin_pair, subch: cin_subch, carrier: cin_carrier, data: cin_data};
  end

  // Skid buffer
  // Ready looks at the fill before this edge's pop, which leaves room for
  // the beat in the port register and one more accepted before ready falls.
  assign head_valid = (fifo_count != 3'd0);
  assign head       = fifo[fifo_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read  <= '0;
      fifo_count <= '0;
      cin_ready  <= 1'b0;
    end else begin
      if (port_valid)
        fifo_write <= fifo_write + 2'd1;
      if (pop)
        fifo_read <= fifo_read + 2'd1;
      fifo_count <= fifo_count + 3'(port_valid) - 3'(pop);
      cin_ready  <= (fifo_count + 3'(port_valid)) <= 3'(DEPTH - 2);
    end
  end

  // Skid buffer entries
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clock;

    dbf_clock_gate u_entry_gate (
      .clk     (clk),
      .en      (port_valid && (fifo_write == 2'(entry))),
      .test_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      fifo[entry] <= port_beat;
    end
  end

  // Block start and pop
  assign pipeline_empty = !lk_valid && !rd_valid && !mr_valid && !vd_valid;
  assign start          = head_valid && !resync && !block_open && pipeline_empty && !half_full[half];
  assign pop            = head_valid && (resync || block_open || start);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resync      <= 1'b1;
      block_open  <= 1'b0;
      set         <= 1'b0;
      map_enabled <= 1'b0;
      switch_done <= 1'b0;
    end else begin
      switch_done <= 1'b0;
      if (pop && resync && head.last)
        resync <= 1'b0;
      if (pop && !resync)
        block_open <= !head.last;
      if (start && switch_request) begin
        set         <= ~set;
        map_enabled <= 1'b1;
        switch_done <= 1'b1;
      end
    end
  end

  // Tag and occupancy of the half being filled
  // Neither is read before the half is full, so they carry no reset.
  always_ff @(posedge clk) begin
    if (start)
      half_set[half] <= set ^ switch_request;
  end

  // The occupancy clears one cycle after the start, so that a register
  // drives its gate enable. The first write of the block comes three cycles
  // after the clear.
  always_ff @(posedge clk) begin
    if (!rst_n)
      half_clear <= 1'b0;
    else
      half_clear <= start;
  end

  for (genvar index = 0; index < 2; index++) begin : g_occupancy
    logic occupancy_clock;

    dbf_clock_gate u_occupancy_gate (
      .clk     (clk),
      .en      ((half_clear || vd_write) && (half == 1'(index))),
      .test_en (scan_en),
      .gclk    (occupancy_clock)
    );

    always_ff @(posedge occupancy_clock) begin
      if (half_clear)
        half_occupancy[index] <= '0;
      else
        half_occupancy[index][vd_position] <= 1'b1;
    end
  end

  // Lookup pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_valid <= 1'b0;
      rd_valid <= 1'b0;
      mr_valid <= 1'b0;
    end else begin
      lk_valid <= pop && !resync;
      rd_valid <= lk_valid;
      mr_valid <= rd_valid;
    end
  end

  // Beat stages, each clocked with the valid of the stage before
  // The lookup enable is the pop without the drain term of the start, which
  // keeps it two gates deep. It is low while a new block waits for its half
  // to be freed, and may be high in the few cycles of a drain.
  logic lookup_load;
  logic lookup_clock;
  logic read_clock;
  logic merge_clock;

  assign lookup_load = head_valid && !resync && (block_open || !half_full[half]);

  dbf_clock_gate u_lookup_gate (
    .clk     (clk),
    .en      (lookup_load),
    .test_en (scan_en),
    .gclk    (lookup_clock)
  );

  dbf_clock_gate u_read_gate (
    .clk     (clk),
    .en      (lk_valid),
    .test_en (scan_en),
    .gclk    (read_clock)
  );

  dbf_clock_gate u_merge_gate (
    .clk     (clk),
    .en      (rd_valid),
    .test_en (scan_en),
    .gclk    (merge_clock)
  );

  always_ff @(posedge lookup_clock) begin
    lk_beat <= head;
  end

  always_ff @(posedge read_clock) begin
    rd_beat <= lk_beat;
  end

  always_ff @(posedge merge_clock) begin
    mr_beat <= rd_beat;
  end

  // The map is read only once a switch-over has made its records valid,
  // because every beat before that is discarded whatever its record.
  assign lookup_valid = lk_valid && map_enabled;
  assign lookup_word  = lk_beat.carrier[6:1];

  // Validation
  assign record          = mr_beat.carrier[0] ? lookup_pair[23:12] : lookup_pair[11:0];
  assign record_valid    = record[11];
  assign record_layer    = record[10];
  assign record_first    = record[9:4];
  assign record_width_m1 = record[3:0];
  assign slot_sum        = {1'b0, record_first} + {3'b0, mr_beat.subch};
  assign malformed       = !record_valid || (mr_beat.subch > record_width_m1) || slot_sum[6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vd_valid <= 1'b0;
      vd_write <= 1'b0;
      vd_last  <= 1'b0;
      vd_drop  <= 1'b0;
    end else begin
      vd_valid <= mr_valid;
      vd_write <= mr_valid && map_enabled && !malformed;
      vd_last  <= mr_valid && mr_beat.last;
      vd_drop  <= mr_valid && map_enabled && malformed;
    end
  end

  // Write stage
  logic write_clock;

  dbf_clock_gate u_write_gate (
    .clk     (clk),
    .en      (mr_valid),
    .test_en (scan_en),
    .gclk    (write_clock)
  );

  always_ff @(posedge write_clock) begin
    wr_bank     <= {half, record_layer, slot_sum[5]};
    wr_addr     <= {slot_sum[4:0], mr_beat.pair};
    wr_data     <= mr_beat.data;
    vd_position <= {record_layer, slot_sum[5:0]};
  end

  assign wr_valid = vd_write;
  assign dropped  = vd_drop;

  // Completion and release
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half      <= 1'b0;
      half_full <= 2'b0;
    end else begin
      if (free_valid)
        half_full[free_half] <= 1'b0;
      if (vd_last) begin
        half_full[half] <= 1'b1;
        half            <= ~half;
      end
    end
  end

endmodule
