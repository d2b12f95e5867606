// ============================================================================
// dbf_synth_filter.sv : polyphase synthesis filter with history banks
// ============================================================================

module dbf_synth_filter #(
  parameter int TAPS = dbf_pkg::TAPS_DEFAULT
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // From the IFFT
  input  logic                   in_valid,
  input  logic                   in_first,
  input  logic signed [17:0]     in_re,
  input  logic signed [17:0]     in_im,
  input  logic [1:0]             in_tag,

  // Configuration
  output logic                   cfg_coef_free,
  input  logic                   cfg_coef_req,
  input  logic                   cfg_coef_we,
  input  logic [5:0]             cfg_coef_branch,
  input  logic [12*TAPS-1:0]     cfg_coef_wdata,
  output logic [12*TAPS-1:0]     cfg_coef_rdata,

  // To the output
  output logic                   out_valid,
  output logic                   out_first,
  output logic [1:0]             out_tag,
  output logic signed [15:0]     out_re,
  output logic signed [15:0]     out_im
);

  localparam int HISTORY_WIDTH = 32 * (TAPS - 1);
  localparam int COEF_WIDTH    = 12 * TAPS;

  // --------------------------------------------------------------------------
  // Input register and frame position
  // --------------------------------------------------------------------------

  logic               read_valid;
  logic               read_first;
  logic [1:0]         read_tag;
  logic [8:0]         read_index;
  logic signed [17:0] read_re;
  logic signed [17:0] read_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_first <= 1'b0;
      read_tag   <= 2'b00;
      read_index <= 9'd0;
    end else begin
      read_valid <= in_valid;
      read_first <= in_valid & in_first;
      if (in_valid) begin
        read_tag   <= in_tag;
        read_index <= in_first ? 9'd0 : read_index + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_re <= in_re;
    read_im <= in_im;
  end

  // First frame after reset
  // History words hold whatever the RAM powered up with, so they are read as
  // zero until the first filter frame has rewritten every one of them.
  logic seen_frame;
  logic history_zero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_frame   <= 1'b0;
      history_zero <= 1'b1;
    end else if (in_valid && in_first) begin
      seen_frame <= 1'b1;
      if (seen_frame)
        history_zero <= 1'b0;
    end
  end

  logic       filter_set;
  logic       read_bank;
  logic [7:0] read_addr;
  logic [5:0] branch;

  assign filter_set = read_tag[1];
  assign branch     = read_index[6:1];
  assign read_bank  = read_index[0];
  assign read_addr  = {read_index[8:7], branch};

  // --------------------------------------------------------------------------
  // Control pipeline
  // --------------------------------------------------------------------------

  localparam int DEPTH = 6;

  logic       stage_valid [1:DEPTH];
  logic       stage_first [1:DEPTH];
  logic [1:0] stage_tag   [1:DEPTH];
  logic       stage_zero  [1:DEPTH];
  logic       stage_bank  [1:DEPTH];
  logic [7:0] stage_addr  [1:DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= DEPTH; stage++) begin
        stage_valid[stage] <= 1'b0;
        stage_first[stage] <= 1'b0;
        stage_tag[stage]   <= 2'b00;
        stage_zero[stage]  <= 1'b1;
        stage_bank[stage]  <= 1'b0;
        stage_addr[stage]  <= 8'd0;
      end
    end else begin
      stage_valid[1] <= read_valid;
      stage_first[1] <= read_first;
      stage_tag[1]   <= read_tag;
      stage_zero[1]  <= history_zero;
      stage_bank[1]  <= read_bank;
      stage_addr[1]  <= read_addr;
      for (int stage = 2; stage <= DEPTH; stage++) begin
        stage_valid[stage] <= stage_valid[stage-1];
        stage_first[stage] <= stage_first[stage-1];
        stage_tag[stage]   <= stage_tag[stage-1];
        stage_zero[stage]  <= stage_zero[stage-1];
        stage_bank[stage]  <= stage_bank[stage-1];
        stage_addr[stage]  <= stage_addr[stage-1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Filter input
  // --------------------------------------------------------------------------

  logic signed [18:0] rounded_re;
  logic signed [18:0] rounded_im;
  logic signed [15:0] input_re [2];
  logic signed [15:0] input_im [2];

  assign rounded_re = 19'(read_re) + 19'sd2;
  assign rounded_im = 19'(read_im) + 19'sd2;

  always_ff @(posedge clk) begin
    input_re[0] <= rounded_re[17:2];
    input_im[0] <= rounded_im[17:2];
    input_re[1] <= input_re[0];
    input_im[1] <= input_im[0];
  end

  // --------------------------------------------------------------------------
  // History banks
  // --------------------------------------------------------------------------

  // Read at stage 0 in bank read_bank; the write-back goes to the same bank
  // at stage 3. The bank alternates every cycle, so the odd distance keeps
  // the read and the write in different banks.
  localparam int WRITE_STAGE = 3;

  logic               write_valid;
  logic               write_bank;
  logic [7:0]         write_addr;
  logic [HISTORY_WIDTH-1:0] write_word;

  assign write_valid = stage_valid[WRITE_STAGE];
  assign write_bank  = stage_bank[WRITE_STAGE];
  assign write_addr  = stage_addr[WRITE_STAGE];

  logic [1:0]   history_read_hit;
  logic [1:0]   history_write_hit;
  logic [1:0]   history_ce;
  logic [7:0]   history_addr  [2];
  logic [127:0] history_rdata [2];
  logic [127:0] history_wdata;

  assign history_wdata = 128'(write_word);

  // Request mux
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      history_read_hit[bank]  = read_valid && (read_bank == 1'(bank));
      history_write_hit[bank] = write_valid && (write_bank == 1'(bank));
      history_ce[bank]        = history_read_hit[bank] | history_write_hit[bank];
      history_addr[bank]      = history_write_hit[bank] ? write_addr : read_addr;
    end
  end

  // The assertions wait until a reset has been seen, because a simulation may
  // start from random register contents. Only assertions read this variable,
  // so synthesis drops it.
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      checks_armed <= 1'b1;
  end

  always @(posedge clk) begin
    if (checks_armed && rst_n)
      assert ((history_read_hit & history_write_hit) == 2'b00);
  end

  dbf_mem_256x128 u_history_mem0 (
    .clk   (clk),
    .ce    (history_ce[0]),
    .we    (history_write_hit[0]),
    .addr  (history_addr[0]),
    .wdata (history_wdata),
    .rdata (history_rdata[0])
  );

  dbf_mem_256x128 u_history_mem1 (
    .clk   (clk),
    .ce    (history_ce[1]),
    .we    (history_write_hit[1]),
    .addr  (history_addr[1]),
    .wdata (history_wdata),
    .rdata (history_rdata[1])
  );

  // Read registers
  // The banks alternate, so each word register loads in every other cycle.
  logic [1:0]               history_read_done;
  logic [HISTORY_WIDTH-1:0] history_word [2];

  always_ff @(posedge clk) begin
    if (!rst_n)
      history_read_done <= 2'b00;
    else
      history_read_done <= history_read_hit;
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic                     word_clock;
    logic [HISTORY_WIDTH-1:0] word;

    dbf_clock_gate u_word_gate (
      .clk     (clk),
      .en      (history_read_done[bank]),
      .test_en (scan_en),
      .gclk    (word_clock)
    );

    always_ff @(posedge word_clock) begin
      if (stage_zero[1])
        word <= '0;
      else
        word <= history_rdata[bank][HISTORY_WIDTH-1:0];
    end

    assign history_word[bank] = word;
  end

  // Write-back
  // The new sample enters as age 1 and the oldest one drops out.
  logic [HISTORY_WIDTH-1:0] history_old;
  logic [HISTORY_WIDTH-1:0] history_new;

  assign history_old = history_word[stage_bank[2]];

  assign history_new = {history_old[HISTORY_WIDTH-33:0], input_im[1], input_re[1]};

  always_ff @(posedge clk) begin
    write_word <= history_new;
  end

  // --------------------------------------------------------------------------
  // Coefficients
  // --------------------------------------------------------------------------

  logic        coef_read_hit;
  logic        coef_read;
  logic        coef_ce;
  logic        coef_we;
  logic [6:0]  coef_addr;
  logic [63:0] coef_rdata;

  // One read serves both elements of a pair, which leaves the odd cycles of
  // the pair to the configuration side.
  assign coef_read_hit = read_valid & ~read_index[0];
  assign cfg_coef_free = ~coef_read_hit;

  // A muted pair is read from the history only, because its output is zero
  // whatever the coefficients. The configuration side still waits for the
  // odd cycle, so its timing does not depend on the mute.
  assign coef_read = coef_read_hit & read_tag[0];

  // Request mux
  assign coef_ce   = coef_read | cfg_coef_req;
  assign coef_we   = cfg_coef_req & cfg_coef_we;
  assign coef_addr = cfg_coef_req ? {~filter_set, cfg_coef_branch} : {filter_set, branch};

  always @(posedge clk) begin
    if (checks_armed && rst_n)
      assert (!(coef_read_hit && cfg_coef_req));
  end

  dbf_mem_128x64 u_coef_mem (
    .clk   (clk),
    .ce    (coef_ce),
    .we    (coef_we),
    .addr  (coef_addr),
    .wdata (64'(cfg_coef_wdata)),
    .rdata (coef_rdata)
  );

  // Read registers
  logic                  coef_read_done;
  logic                  cfg_read_done;
  logic [COEF_WIDTH-1:0] coef_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_read_done <= 1'b0;
      cfg_read_done  <= 1'b0;
    end else begin
      coef_read_done <= coef_read;
      cfg_read_done  <= cfg_coef_req & ~cfg_coef_we;
    end
  end

  // Loads once for each pair, in every other cycle
  logic coef_clock;

  dbf_clock_gate u_coef_gate (
    .clk     (clk),
    .en      (coef_read_done),
    .test_en (scan_en),
    .gclk    (coef_clock)
  );

  always_ff @(posedge coef_clock) begin
    coef_word <= coef_rdata[COEF_WIDTH-1:0];
  end

  // The configuration copy loads only on its own reads.
  logic cfg_clock;

  dbf_clock_gate u_cfg_gate (
    .clk     (clk),
    .en      (cfg_read_done),
    .test_en (scan_en),
    .gclk    (cfg_clock)
  );

  always_ff @(posedge cfg_clock) begin
    cfg_coef_rdata <= coef_rdata[COEF_WIDTH-1:0];
  end

  // --------------------------------------------------------------------------
  // Taps
  // --------------------------------------------------------------------------

  logic signed [11:0] tap_coef [TAPS];
  logic signed [15:0] tap_re   [TAPS];
  logic signed [15:0] tap_im   [TAPS];
  logic signed [27:0] product_re [TAPS];
  logic signed [27:0] product_im [TAPS];

  always_comb begin
    tap_re[0] = input_re[1];
    tap_im[0] = input_im[1];
    for (int tap = 1; tap < TAPS; tap++) begin
      tap_re[tap] = history_old[32*(tap-1) +: 16];
      tap_im[tap] = history_old[32*(tap-1)+16 +: 16];
    end
    for (int tap = 0; tap < TAPS; tap++)
      tap_coef[tap] = coef_word[12*tap +: 12];
  end

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    dbf_mult #(
      .A_WIDTH (12),
      .B_WIDTH (16),
      .CHUNK   (4)
    ) u_mult_re (
      .clk     (clk),
      .a       (tap_coef[tap]),
      .b       (tap_re[tap]),
      .product (product_re[tap])
    );

    dbf_mult #(
      .A_WIDTH (12),
      .B_WIDTH (16),
      .CHUNK   (4)
    ) u_mult_im (
      .clk     (clk),
      .a       (tap_coef[tap]),
      .b       (tap_im[tap]),
      .product (product_im[tap])
    );
  end

  // Accumulate
  logic signed [30:0] sum_re;
  logic signed [30:0] sum_im;
  logic signed [30:0] accumulator_re;
  logic signed [30:0] accumulator_im;

  always_comb begin
    sum_re = 31'sd1024;
    sum_im = 31'sd1024;
    for (int tap = 0; tap < TAPS; tap++) begin
      sum_re = sum_re + 31'(product_re[tap]);
      sum_im = sum_im + 31'(product_im[tap]);
    end
  end

  always_ff @(posedge clk) begin
    accumulator_re <= sum_re;
    accumulator_im <= sum_im;
  end

  // Scale and saturate
  function automatic logic signed [15:0] saturate(input logic signed [30:0] value);
    logic signed [19:0] scaled;
    scaled = value[30:11];
    if (scaled > 20'sd32767)
      return 16'sh7fff;
    else if (scaled < -20'sd32768)
      return 16'sh8000;
    else
      return scaled[15:0];
  endfunction

  always_ff @(posedge clk) begin
    out_re <= saturate(accumulator_re);
    out_im <= saturate(accumulator_im);
  end

  assign out_valid = stage_valid[DEPTH];
  assign out_first = stage_first[DEPTH];
  assign out_tag   = stage_tag[DEPTH];

endmodule
