// ============================================================================
// dbf_weight_mac.sv : weight banks and two-layer complex MAC
// ============================================================================

module dbf_weight_mac (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Slot buffer
  input  logic               frame_start,
  input  logic               frame_set,
  output logic [5:0]         slot_lookup,
  input  logic               slot_used,
  output logic               slot_read_enable,
  output logic [5:0]         slot_read_slot,
  input  logic [47:0]        slot_data,

  // Configuration
  input  logic               cfg_weight_req,
  input  logic               cfg_weight_we,
  input  logic               cfg_weight_bank,
  input  logic [7:0]         cfg_weight_addr,
  input  logic [47:0]        cfg_weight_wdata,
  output logic [47:0]        cfg_weight_rdata,

  // To the IFFT
  output logic               mac_valid,
  output logic               mac_first,
  output logic signed [17:0] mac_re,
  output logic signed [17:0] mac_im,
  output logic [1:0]         mac_tag
);

  // --------------------------------------------------------------------------
  // Frame period and set
  // --------------------------------------------------------------------------

  logic       running;
  logic [8:0] cycle;
  logic [8:0] cycle_next;
  logic       mac_set;
  logic       live;

  assign cycle_next = frame_start ? 9'd0 : cycle + 9'(running);

  // A new frame period starts with every broadcast frame. The frame taken
  // here is the one that filled the other half during the last period.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      cycle   <= 9'd0;
      mac_set <= 1'b0;
      live    <= 1'b0;
    end else begin
      cycle <= cycle_next;
      if (frame_start) begin
        running <= 1'b1;
        if (frame_set != mac_set) begin
          mac_set <= frame_set;
          live    <= 1'b1;
        end
      end
    end
  end

  // Element and slot of this cycle
  logic [2:0] element;
  logic [5:0] slot;

  assign element = {cycle[8:7], cycle[0]};
  assign slot    = {cycle[1], cycle[2], cycle[3], cycle[4], cycle[5], cycle[6]};

  // Slot flag of the next cycle
  logic used;

  assign slot_lookup = {cycle_next[1], cycle_next[2], cycle_next[3],
                        cycle_next[4], cycle_next[5], cycle_next[6]};

  always_ff @(posedge clk) begin
    used <= slot_used;
  end

  // Reads
  // A muted sample or a slot that is zero in both layers gives a zero
  // result whatever the weight, so neither its weight nor its slot word is
  // read. One slot-buffer read serves both elements of a pair.
  logic mac_read;

  assign mac_read         = running & live & used;
  assign slot_read_enable = mac_read & ~cycle[0];
  assign slot_read_slot   = slot;

  // --------------------------------------------------------------------------
  // Weight banks
  // --------------------------------------------------------------------------

  logic [1:0]  mac_bank;
  logic [7:0]  mac_addr;
  logic [1:0]  cfg_bank;
  logic [3:0]  mac_hit;
  logic [3:0]  cfg_hit;
  logic [3:0]  bank_ce;
  logic [3:0]  bank_we;
  logic [7:0]  bank_addr [4];
  logic [63:0] bank_rdata [4];

  assign mac_bank = {mac_set, element[2]};
  assign mac_addr = {element[1:0], slot};
  assign cfg_bank = {~mac_set, cfg_weight_bank};

  // Request mux
  // The configuration side always lands on the set that the MAC is not
  // reading in this cycle, so the two never meet on one bank.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      mac_hit[bank]   = mac_read && (mac_bank == 2'(bank));
      cfg_hit[bank]   = cfg_weight_req && (cfg_bank == 2'(bank));
      bank_ce[bank]   = mac_hit[bank] | cfg_hit[bank];
      bank_we[bank]   = cfg_hit[bank] & cfg_weight_we;
      bank_addr[bank] = cfg_hit[bank] ? cfg_weight_addr : mac_addr;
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
      assert ((mac_hit & cfg_hit) == 4'b0000);
  end

  dbf_mem_256x64 u_weight_mem0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata ({16'd0, cfg_weight_wdata}),
    .rdata (bank_rdata[0])
  );

  dbf_mem_256x64 u_weight_mem1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata ({16'd0, cfg_weight_wdata}),
    .rdata (bank_rdata[1])
  );

  dbf_mem_256x64 u_weight_mem2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata ({16'd0, cfg_weight_wdata}),
    .rdata (bank_rdata[2])
  );

  dbf_mem_256x64 u_weight_mem3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata ({16'd0, cfg_weight_wdata}),
    .rdata (bank_rdata[3])
  );

  // Read registers
  // Each loads only after a read of its bank. The active set's two banks
  // are read in half of the cycles each, the shadow set's only by the
  // configuration side.
  logic [3:0]  bank_read_done;
  logic [47:0] bank_word [4];

  always_ff @(posedge clk) begin
    if (!rst_n)
      bank_read_done <= 4'b0000;
    else
      bank_read_done <= bank_ce & ~bank_we;
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic        word_clock;
    logic [47:0] word;

    dbf_clock_gate u_word_gate (
      .clk     (clk),
      .en      (bank_read_done[bank]),
      .test_en (scan_en),
      .gclk    (word_clock)
    );

    always_ff @(posedge word_clock) begin
      word <= bank_rdata[bank][47:0];
    end

    assign bank_word[bank] = word;
  end

  // Configuration read-back
  logic [1:0] cfg_read_bank;

  always_ff @(posedge clk) begin
    if (cfg_weight_req)
      cfg_read_bank <= cfg_bank;
  end

  assign cfg_weight_rdata = bank_word[cfg_read_bank];

  // --------------------------------------------------------------------------
  // Control pipeline
  // --------------------------------------------------------------------------

  // Stage n of these holds the sample that was at the banks n cycles ago.
  // stage_used marks the samples whose weight was read, stage_read the
  // cycles that read the slot buffer.
  localparam int DEPTH = 7;

  logic       stage_valid [1:DEPTH];
  logic       stage_first [1:DEPTH];
  logic [1:0] stage_tag   [1:DEPTH];
  logic [1:0] stage_bank  [1:DEPTH];
  logic       stage_used  [1:DEPTH];
  logic       stage_read  [1:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= DEPTH; stage++) begin
        stage_valid[stage] <= 1'b0;
        stage_first[stage] <= 1'b0;
        stage_tag[stage]   <= 2'b00;
        stage_bank[stage]  <= 2'b00;
        stage_used[stage]  <= 1'b0;
      end
      stage_read[1] <= 1'b0;
      stage_read[2] <= 1'b0;
    end else begin
      stage_valid[1] <= running;
      stage_first[1] <= running && (cycle == 9'd0);
      stage_tag[1]   <= {mac_set, live};
      stage_bank[1]  <= mac_bank;
      stage_used[1]  <= mac_read;
      for (int stage = 2; stage <= DEPTH; stage++) begin
        stage_valid[stage] <= stage_valid[stage-1];
        stage_first[stage] <= stage_first[stage-1];
        stage_tag[stage]   <= stage_tag[stage-1];
        stage_bank[stage]  <= stage_bank[stage-1];
        stage_used[stage]  <= stage_used[stage-1];
      end
      stage_read[1] <= slot_read_enable;
      stage_read[2] <= stage_read[1];
    end
  end

  // --------------------------------------------------------------------------
  // Arithmetic
  // --------------------------------------------------------------------------

  // Each stage loads only with a sample whose weight was read. The others
  // keep stale words, and the result of such a sample is forced to zero.
  logic weight_clock;
  logic sample_clock;
  logic product_clock;
  logic layer_clock;

  dbf_clock_gate u_weight_gate (
    .clk     (clk),
    .en      (stage_used[2]),
    .test_en (scan_en),
    .gclk    (weight_clock)
  );

  // The sample operand loads once for each slot-buffer read and serves both
  // elements of the pair.
  dbf_clock_gate u_sample_gate (
    .clk     (clk),
    .en      (stage_read[2]),
    .test_en (scan_en),
    .gclk    (sample_clock)
  );

  // Both register stages of the multipliers share one gate.
  dbf_clock_gate u_product_gate (
    .clk     (clk),
    .en      (stage_used[3] | stage_used[4]),
    .test_en (scan_en),
    .gclk    (product_clock)
  );

  dbf_clock_gate u_layer_gate (
    .clk     (clk),
    .en      (stage_used[5]),
    .test_en (scan_en),
    .gclk    (layer_clock)
  );

  // Operands
  logic [47:0] weight_op;
  logic [47:0] sample_op;

  always_ff @(posedge weight_clock) begin
    weight_op <= bank_word[stage_bank[2]];
  end

  always_ff @(posedge sample_clock) begin
    sample_op <= slot_data;
  end

  // Products
  // Index: 0 wr*xr, 1 wi*xi, 2 wr*xi, 3 wi*xr; layer 1 adds 4.
  logic signed [11:0] weight_part [8];
  logic signed [11:0] sample_part [8];
  logic signed [23:0] product     [8];

  always_comb begin
    for (int layer = 0; layer < 2; layer++) begin
      weight_part[4*layer+0] = weight_op[24*layer +: 12];
      sample_part[4*layer+0] = sample_op[24*layer +: 12];
      weight_part[4*layer+1] = weight_op[24*layer+12 +: 12];
      sample_part[4*layer+1] = sample_op[24*layer+12 +: 12];
      weight_part[4*layer+2] = weight_op[24*layer +: 12];
      sample_part[4*layer+2] = sample_op[24*layer+12 +: 12];
      weight_part[4*layer+3] = weight_op[24*layer+12 +: 12];
      sample_part[4*layer+3] = sample_op[24*layer +: 12];
    end
  end

  for (genvar index = 0; index < 8; index++) begin : g_product
    dbf_mult #(
      .A_WIDTH (12),
      .B_WIDTH (12),
      .CHUNK   (4)
    ) u_mult (
      .clk     (product_clock),
      .a       (weight_part[index]),
      .b       (sample_part[index]),
      .product (product[index])
    );
  end

  // Layer sums
  logic signed [24:0] layer_re [2];
  logic signed [24:0] layer_im [2];

  always_ff @(posedge layer_clock) begin
    for (int layer = 0; layer < 2; layer++) begin
      layer_re[layer] <= 25'(product[4*layer+0]) - 25'(product[4*layer+1]);
      layer_im[layer] <= 25'(product[4*layer+2]) + 25'(product[4*layer+3]);
    end
  end

  // Round and mute
  // A skipped sample is zero in both layers or muted, and its result would
  // be zero.
  logic signed [25:0] sum_re;
  logic signed [25:0] sum_im;

  assign sum_re = 26'(layer_re[0]) + 26'(layer_re[1]) + 26'sd128;
  assign sum_im = 26'(layer_im[0]) + 26'(layer_im[1]) + 26'sd128;

  always_ff @(posedge clk) begin
    if (stage_used[6]) begin
      mac_re <= sum_re[25:8];
      mac_im <= sum_im[25:8];
    end else begin
      mac_re <= 18'sd0;
      mac_im <= 18'sd0;
    end
  end

  assign mac_valid = stage_valid[DEPTH];
  assign mac_first = stage_first[DEPTH];
  assign mac_tag   = stage_tag[DEPTH];

endmodule
