// ============================================================================
// dbf_config.sv : clk-domain registers and configuration accesses
// ============================================================================

module dbf_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hclk_ready,

  // Requests from the crossing
  input  logic        cmd_valid,
  input  logic [13:0] cmd_addr,
  input  logic        cmd_write,
  input  logic [31:0] cmd_wdata,
  output logic        cmd_take,
  output logic        ans_valid,
  output logic [31:0] ans_rdata,
  output logic        ans_err,

  // Slot map shadow
  output logic        map_valid,
  output logic        map_write,
  output logic [6:0]  map_carrier,
  output logic [11:0] map_record,
  input  logic        map_done,
  input  logic [11:0] map_rdata,

  // Slice configuration ports
  output logic [3:0]  cfg_valid,
  output logic [3:0]  cfg_write,
  output logic [10:0] cfg_addr [4],
  output logic [23:0] cfg_wdata [4],
  input  logic [3:0]  cfg_rvalid,
  input  logic [23:0] cfg_rdata [4],

  // Switch-over
  output logic        switch_request,
  input  logic        switch_done,
  input  logic        input_set,
  input  logic [3:0]  out_first,
  input  logic [3:0]  out_set,

  // Status
  input  logic [3:0]  frame,
  input  logic        live,
  input  logic        lock,
  input  logic        resync,
  input  logic [2:0]  flags,
  input  logic [15:0] drop_count,
  input  logic [15:0] underflow_count,
  output logic [2:0]  flags_clear
);

  typedef enum logic [1:0] {
    IDLE,
    MAP,
    SLICE
  } state_t;

  state_t      state;
  logic        pending;
  logic        aborted;
  logic        flipped;

  logic [13:0] word;
  logic        is_ctrl;
  logic        is_status;
  logic        is_flags;
  logic        is_counts;
  logic        is_slot_map;
  logic [2:0]  window;
  logic        is_slice;
  logic        is_coef;
  logic        is_coef_all;
  logic        tap_unused;
  logic        shadow_write;
  logic [3:0]  targets;
  logic [10:0] slice_addr;
  logic [23:0] slice_wdata;

  logic [3:0]  rvalid_q;
  logic [3:0][23:0] rdata_q;
  logic [3:0]  waiting;
  logic [3:0]  issue;
  logic [10:0] held_addr;
  logic [23:0] held_wdata;
  logic [1:0]  answer_slice;
  logic        answer_coef;
  logic        answer_write;
  logic [23:0] slice_answer;
  logic        answer_allowed;
  logic        slices_done;
  logic        refused;
  logic        switch_accepted;
  logic        window_access;
  logic        immediate;
  logic        immediate_err;
  logic [31:0] immediate_rdata;

  // Request decode
  assign word         = cmd_addr;
  assign is_ctrl      = (word == 14'd2);
  assign is_status    = (word == 14'd3);
  assign is_flags     = (word == 14'd4);
  assign is_counts    = (word == 14'd5);
  assign is_slot_map  = (word[13:7] == 7'd1);
  assign window       = word[13:11];
  assign is_slice     = (window >= 3'd1) && (window <= 3'd4) && !(word[10] && word[9]);
  assign is_coef      = word[10];
  assign is_coef_all  = (window == 3'd5) && (word[10:9] == 2'b10);
  assign tap_unused   = is_coef && (32'(word[2:0]) >= dbf_pkg::TAPS_DEFAULT);
  assign shadow_write = cmd_write && (is_slot_map || is_slice || is_coef_all);

  always_comb begin
    targets = 4'b0000;
    if (is_coef_all)
      targets = 4'b1111;
    else if (is_slice)
      targets[2'(window - 3'd1)] = 1'b1;
  end

  assign slice_addr  = is_coef ? {2'b10, word[8:0]} : {1'b0, word[9:0]};
  assign slice_wdata = is_coef ? {12'b0, cmd_wdata[11:0]} : cmd_wdata[23:0];

  assign cmd_take       = (state == IDLE) && cmd_valid;
  assign answer_allowed = hclk_ready && !aborted;
  assign slices_done    = (waiting & ~rvalid_q) == 4'b0;

  // Answers without a memory access
  assign refused         = shadow_write && pending;
  assign switch_accepted = is_ctrl && cmd_write && cmd_wdata[0] && !pending;
  assign window_access   = is_slice || (is_coef_all && cmd_write);
  assign immediate       = refused || !(is_slot_map || (window_access && !tap_unused));

  always_comb begin
    immediate_err   = 1'b0;
    immediate_rdata = '0;
    if (refused)
      immediate_err = 1'b1;
    else if (is_ctrl)
      immediate_err = cmd_write && cmd_wdata[0] && pending;
    else if (is_status)
      immediate_rdata = {20'b0, frame, 3'b0, resync, lock, live, input_set, pending};
    else if (is_flags)
      immediate_rdata = {29'b0, flags};
    else if (is_counts)
      immediate_rdata = {underflow_count, drop_count};
    else if (!(window_access && tap_unused))
      immediate_err = 1'b1;
  end

  // Slice returns
  always_ff @(posedge clk) begin
    if (!rst_n)
      rvalid_q <= 4'b0;
    else
      rvalid_q <= cfg_rvalid;
  end

  // Return data, only while the slice has an access outstanding
  for (genvar slice = 0; slice < 4; slice++) begin : g_return
    logic return_clock;

    dbf_clock_gate u_return_gate (
      .clk     (clk),
      .en      (waiting[slice]),
      .test_en (scan_en),
      .gclk    (return_clock)
    );

    always_ff @(posedge return_clock) begin
      rdata_q[slice] <= cfg_rdata[slice];
    end
  end

  assign slice_answer = rdata_q[answer_slice];

  // Access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= IDLE;
      aborted        <= 1'b0;
      ans_valid      <= 1'b0;
      map_valid      <= 1'b0;
      cfg_valid      <= 4'b0;
      issue          <= 4'b0;
      flags_clear    <= 3'b0;
      waiting        <= 4'b0;
      pending        <= 1'b0;
      switch_request <= 1'b0;
      flipped        <= 1'b0;
    end else begin
      ans_valid   <= 1'b0;
      map_valid   <= 1'b0;
      issue       <= 4'b0;
      cfg_valid   <= issue;
      flags_clear <= 3'b0;

      if (!hclk_ready && state != IDLE)
        aborted <= 1'b1;

      case (state)
        IDLE: begin
          aborted <= 1'b0;
          if (cmd_take) begin
            if (immediate) begin
              ans_valid <= 1'b1;
            end else if (is_slot_map) begin
              state     <= MAP;
              map_valid <= 1'b1;
            end else begin
              state   <= SLICE;
              issue   <= targets;
              waiting <= targets;
            end
            if (switch_accepted) begin
              pending        <= 1'b1;
              switch_request <= 1'b1;
            end
            if (is_flags && cmd_write)
              flags_clear <= cmd_wdata[2:0];
          end
        end

        MAP: begin
          if (map_done) begin
            state     <= IDLE;
            ans_valid <= answer_allowed;
          end
        end

        SLICE: begin
          waiting <= waiting & ~rvalid_q;
          if (slices_done) begin
            state     <= IDLE;
            ans_valid <= answer_allowed;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // Switch-over
      if (switch_done) begin
        switch_request <= 1'b0;
        flipped        <= 1'b1;
      end
      if (flipped && (out_first == 4'b1111) && (out_set == {4{input_set}})) begin
        pending <= 1'b0;
        flipped <= 1'b0;
      end
    end
  end

  // Answer data
  // The crossing takes the answer only with ans_valid, which rises at the
  // same edge as the value it carries. The answer therefore loads only while
  // a request waits or an access runs.
  logic answer_clock;

  dbf_clock_gate u_answer_gate (
    .clk     (clk),
    .en      (cmd_valid || state != IDLE),
    .test_en (scan_en),
    .gclk    (answer_clock)
  );

  always_ff @(posedge answer_clock) begin
    if (state == IDLE) begin
      ans_err   <= immediate_err;
      ans_rdata <= immediate_rdata;
    end else if (state == MAP) begin
      ans_err   <= 1'b0;
      ans_rdata <= {20'b0, map_rdata};
    end else begin
      ans_err   <= 1'b0;
      ans_rdata <= '0;
      if (answer_coef)
        ans_rdata <= {20'b0, slice_answer[11:0]};
      else
        ans_rdata <= {8'b0, slice_answer};
      if (answer_write)
        ans_rdata <= '0;
    end
  end

  // Held request fields
  logic held_clock;

  dbf_clock_gate u_held_gate (
    .clk     (clk),
    .en      (cmd_take),
    .test_en (scan_en),
    .gclk    (held_clock)
  );

  always_ff @(posedge held_clock) begin
    map_write    <= cmd_write;
    map_carrier  <= word[6:0];
    map_record   <= cmd_wdata[11:0];
    answer_slice <= 2'(window - 3'd1);
    answer_coef  <= is_coef;
    answer_write <= cmd_write;
    held_addr    <= slice_addr;
    held_wdata   <= slice_wdata;
  end

  // Slice request copies
  // Every slice gets its own copy of the request, one cycle behind the held
  // fields, so the long runs to the slices start at plain registers. A copy
  // loads only with the issue that raises its cfg_valid.
  for (genvar slice = 0; slice < 4; slice++) begin : g_request
    logic request_clock;

    dbf_clock_gate u_request_gate (
      .clk     (clk),
      .en      (issue[slice]),
      .test_en (scan_en),
      .gclk    (request_clock)
    );

    always_ff @(posedge request_clock) begin
      cfg_write[slice] <= answer_write;
      cfg_addr[slice]  <= held_addr;
      cfg_wdata[slice] <= held_wdata;
    end
  end

endmodule
