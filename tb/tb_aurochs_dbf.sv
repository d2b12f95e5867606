// ============================================================================
// tb_aurochs_dbf.sv : self-checking testbench of aurochs_dbf
// ============================================================================

`timescale 1ns/1ps

module tb_aurochs_dbf;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int FRAME_CYCLES = dbf_pkg::FRAME_CYCLES;
  localparam int BLOCK_CYCLES = dbf_pkg::FRAME_CYCLES * dbf_pkg::BLOCK_FRAMES;
  localparam int TAPS         = dbf_pkg::TAPS_DEFAULT;
  localparam int ELEMENTS     = 32;

  localparam logic [15:0] ADDR_ID       = 16'h0000;
  localparam logic [15:0] ADDR_SCRATCH  = 16'h0004;
  localparam logic [15:0] ADDR_CTRL     = 16'h0008;
  localparam logic [15:0] ADDR_STATUS   = 16'h000C;
  localparam logic [15:0] ADDR_FLAGS    = 16'h0010;
  localparam logic [15:0] ADDR_COUNTS   = 16'h0014;
  localparam logic [15:0] ADDR_SLOTMAP  = 16'h0200;
  localparam logic [15:0] ADDR_COEF_ALL = 16'hB000;

  localparam int STATUS_PENDING = 0;
  localparam int STATUS_SET     = 1;
  localparam int STATUS_LIVE    = 2;
  localparam int STATUS_LOCK    = 3;
  localparam int STATUS_RESYNC  = 4;

  localparam logic [31:0] FLAG_UNDERFLOW = 32'h1;
  localparam logic [31:0] FLAG_DROPPED   = 32'h2;
  localparam logic [31:0] FLAG_LOCK_LOST = 32'h4;

  localparam logic [2:0] SIZE_BYTE = 3'b000;
  localparam logic [2:0] SIZE_HALF = 3'b001;
  localparam logic [2:0] SIZE_WORD = 3'b010;

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_BUSY   = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;

  localparam logic [127:0] MARK_DATA = {16{8'h78}};

  // Longest wait on the crossing, in hclk cycles
  localparam int CROSSING_WAITS = 16;

  // Case file capacities
  localparam int MAX_WRITES   = 8192;
  localparam int MAX_BEATS    = 8192;
  localparam int MAX_BLOCKS   = 16;
  localparam int MAX_FRAMES   = 128;
  localparam int MAX_SEGMENTS = 4;
  localparam int MAX_TAKES    = 64;

  // Frame descriptor fields
  localparam logic [7:0] ZERO_BLOCK = 8'hFF;

  function automatic logic [15:0] weight_addr(input int slice, input int element, input int slot, input int layer);
    return 16'(32'h2000 * (slice + 1) + 4 * ((element << 7) | (slot << 1) | layer));
  endfunction

  function automatic logic [15:0] coef_addr(input int slice, input int branch, input int tap);
    return 16'(32'h2000 * (slice + 1) + 32'h1000 + 4 * ((branch << 3) | tap));
  endfunction

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  real period_ns = 1.0;

  // hclk runs at 4.02 ns so that its phase against clk drifts through the
  // run and the crossings see every alignment.
  localparam real HCLK_HALF_NS  = 2.01;
  localparam real HCLK_PHASE_NS = 0.37;

  logic clk     = 1'b0;
  logic hclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic hresetn = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  initial begin
    #(HCLK_PHASE_NS);
    forever begin
      #(HCLK_HALF_NS) hclk = ~hclk;
    end
  end

  // Index of the current clk edge, read in the edge's own time step
  longint unsigned cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic        cin_valid;
  logic        cin_ready;
  logic [47:0] cin_data;
  logic [6:0]  cin_carrier;
  logic [3:0]  cin_subch;
  logic [2:0]  cin_pair;
  logic        cin_last;

  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic        scan_en = 1'b0;
  logic [10:0] scan_in = '0;
  logic [10:0] scan_out;

  // Single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  aurochs_dbf dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .cin_valid     (cin_valid),
    .cin_ready     (cin_ready),
    .cin_data      (cin_data),
    .cin_carrier   (cin_carrier),
    .cin_subch     (cin_subch),
    .cin_pair      (cin_pair),
    .cin_last      (cin_last),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  ahb_master master (
    .hclk    (hclk),
    .hresetn (hresetn),
    .hsel    (ahb_hsel),
    .haddr   (ahb_haddr),
    .htrans  (ahb_htrans),
    .hwrite  (ahb_hwrite),
    .hsize   (ahb_hsize),
    .hburst  (ahb_hburst),
    .hprot   (ahb_hprot),
    .hwdata  (ahb_hwdata),
    .hready  (ahb_hready),
    .hresp   (ahb_hresp),
    .hrdata  (ahb_hrdata)
  );

  carrier_feeder feeder (
    .clk         (clk),
    .cycle       (cycle),
    .cin_ready   (cin_ready),
    .cin_valid   (cin_valid),
    .cin_data    (cin_data),
    .cin_carrier (cin_carrier),
    .cin_subch   (cin_subch),
    .cin_pair    (cin_pair),
    .cin_last    (cin_last)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================
  // Edges are counted from the first clk edge. E0 is the first edge that
  // samples rst_n high, and block boundary m follows edge
  // E0 + RESET_RELEASE_CYCLES + 8192m.
  int              segment          = 0;
  longint unsigned segment_e0       [MAX_SEGMENTS];
  longint unsigned segment_boundary [MAX_SEGMENTS];
  longint unsigned switch_edge      = 0;
  longint unsigned slot0_edge       = 0;
  int              switches         = 0;

  // Blocks the input has completed, with the boundary that takes them
  bit              resync_open      = 1'b1;
  longint unsigned last_take        = 0;
  int              take_count       = 0;
  longint unsigned take_edge        [MAX_TAKES];
  int              take_block       [MAX_TAKES];
  int              take_segment     [MAX_TAKES];
  longint unsigned first_take       [MAX_SEGMENTS];
  int              beats_fed        = 0;

  // Output checker
  typedef enum int {OUT_OFF, OUT_PRE_MARK, OUT_MUTED, OUT_LIVE} output_state_t;

  output_state_t   out_state            = OUT_OFF;
  longint unsigned watch_from           = 0;
  longint unsigned watch_until          = '1;
  longint unsigned last_mark_edge       = 0;
  longint unsigned live_edge            = 0;
  longint unsigned measured_latency     = 0;
  int              segment_first_frame  [MAX_SEGMENTS];
  int              segment_frames       [MAX_SEGMENTS];
  int              segment_compared     [MAX_SEGMENTS];
  int              frames_compared_total = 0;
  int unsigned     word_mismatches      = 0;
  int unsigned     pattern_errors       = 0;
  int unsigned     correct_samples      [ELEMENTS];

  initial begin
    foreach (correct_samples[e]) begin
      correct_samples[e] = 0;
    end
    foreach (segment_compared[s]) begin
      segment_compared[s] = 0;
      first_take[s]       = 0;
    end
  end

  // Zero weights that no configuration file writes
  bit              fill_weights  = 1'b0;

  // Last register access, in clk edges
  longint unsigned access_start = 0;
  longint unsigned access_end   = 0;
  int unsigned     clk_resets   = 0;
  int unsigned     longest_wait = 0;

  always @(negedge rst_n) begin
    clk_resets++;
  end

  // Register test values
  logic [31:0] scratch_patterns [4] = '{32'hFFFF_FFFF, 32'hA5A5_5A5A, 32'h0000_0001, 32'h0};
  logic [15:0] unmapped [9] = '{16'h0018, 16'h0100, 16'h01FC, 16'h0400, 16'h1000, 16'h3800, 16'hA000, 16'hB800, 16'hFFFC};

  // ==========================================================================
  // Error reporting
  // ==========================================================================
  int unsigned bench_errors = 0;
  string       test_name    = "workload";
  string       case_name    = "";

  function automatic void fail(input string text);
    bench_errors++;
    if (bench_errors <= 40) begin
      $display("ERROR tb: edge %0d: %s", cycle, text);
    end
  endfunction

  task automatic finish_run();
    int unsigned total;
    total = bench_errors + element_phy_pkg::mark_errors + master.protocol_errors;
    $display("SUMMARY %s: %0d bench, %0d PHY, %0d AHB errors; %0d frames compared, %0d word mismatches, %0d AHB transfers, %0d beats",
             test_name, bench_errors, element_phy_pkg::mark_errors, master.protocol_errors,
             frames_compared_total, word_mismatches, master.transfers, feeder.accepted);
    $display("NOTE longest crossing wait %0d hclk cycles", longest_wait);
    if (total != 0) begin
      $display("BENCH FAIL %s: %0d errors", test_name, total);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================
  string case_dir;

  logic [47:0]  config_words [MAX_WRITES];
  int           config_count = 0;
  logic [63:0]  beat_words   [MAX_BEATS];
  logic [31:0]  block_sizes  [MAX_BLOCKS];
  int           block_first  [MAX_BLOCKS];
  int           block_count  = 0;
  logic [127:0] expect_words [MAX_FRAMES * FRAME_CYCLES];
  logic [31:0]  frame_info   [MAX_FRAMES];
  int           frame_count  = 0;
  int           manifest [string];

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic int manifest_value(input string key, input int fallback);
    if (manifest.exists(key)) begin
      return manifest[key];
    end
    return fallback;
  endfunction

  task automatic load_manifest();
    int    handle;
    string line;
    string key;
    int    value;
    handle = $fopen({case_dir, "/case.txt"}, "r");
    if (handle == 0) begin
      fail({"cannot open ", case_dir, "/case.txt"});
      return;
    end
    while ($fgets(line, handle) != 0) begin
      if (line.len() > 0 && line[0] != "#" && $sscanf(line, "%s %d", key, value) == 2) begin
        manifest[key] = value;
      end
    end
    $fclose(handle);
  endtask

  // Files are padded with all ones first, a value that no entry can take
  task automatic load_config(input string name);
    string path;
    path = {case_dir, "/", name};
    config_count = 0;
    if (!file_exists(path)) begin
      fail({"missing ", path});
      return;
    end
    foreach (config_words[i]) begin
      config_words[i] = '1;
    end
    $readmemh(path, config_words);
    while (config_count < MAX_WRITES && config_words[config_count] !== '1) begin
      config_count++;
    end
  endtask

  task automatic load_case();
    string path;
    int    first;

    case_dir = {"tests/cases/", case_name};
    load_manifest();

    // Blocks and beats
    foreach (block_sizes[i]) begin
      block_sizes[i] = '1;
    end
    path = {case_dir, "/blocks.hex"};
    if (file_exists(path)) begin
      $readmemh(path, block_sizes);
    end else begin
      fail({"missing ", path});
    end
    first = 0;
    block_count = 0;
    while (block_count < MAX_BLOCKS && block_sizes[block_count] !== '1) begin
      block_first[block_count] = first;
      first += int'(block_sizes[block_count]);
      block_count++;
    end
    if (first > MAX_BEATS) begin
      fail($sformatf("%0d beats exceed the bench's %0d", first, MAX_BEATS));
    end
    path = {case_dir, "/beats.hex"};
    if (file_exists(path)) begin
      $readmemh(path, beat_words);
    end else begin
      fail({"missing ", path});
    end

    // Expected frames
    foreach (frame_info[i]) begin
      frame_info[i] = '1;
    end
    path = {case_dir, "/frames.hex"};
    if (file_exists(path)) begin
      $readmemh(path, frame_info);
    end else begin
      fail({"missing ", path});
    end
    frame_count = 0;
    while (frame_count < MAX_FRAMES && frame_info[frame_count] !== '1) begin
      frame_count++;
    end
    path = {case_dir, "/expect.hex"};
    if (file_exists(path)) begin
      $readmemh(path, expect_words);
    end else begin
      fail({"missing ", path});
    end
    if (manifest_value("frames", frame_count) != frame_count) begin
      fail($sformatf("frames.hex holds %0d frames, case.txt says %0d", frame_count, manifest_value("frames", -1)));
    end
    if (manifest_value("blocks", block_count) != block_count) begin
      fail($sformatf("blocks.hex holds %0d blocks, case.txt says %0d", block_count, manifest_value("blocks", -1)));
    end

    // Segments of the output
    foreach (segment_first_frame[s]) begin
      segment_first_frame[s] = 0;
      segment_frames[s]      = 0;
    end
    for (int frame = 0; frame < frame_count; frame++) begin
      int segment;
      segment = int'(frame_info[frame][31:16]);
      if (segment >= MAX_SEGMENTS) begin
        fail($sformatf("frame %0d names segment %0d", frame, segment));
      end else begin
        if (segment_frames[segment] == 0) begin
          segment_first_frame[segment] = frame;
        end
        segment_frames[segment]++;
      end
    end
    $display("CASE %s: %0d blocks, %0d beats, %0d expected frames", case_name, block_count, first, frame_count);
  endtask

  // ==========================================================================
  // Block boundaries and the broadcast schedule
  // ==========================================================================
  function automatic longint unsigned boundary_after(input longint unsigned edge_index);
    longint unsigned base;
    base = segment_boundary[segment];
    if (edge_index < base) begin
      return base;
    end
    return base + BLOCK_CYCLES * ((edge_index - base) / BLOCK_CYCLES + 1);
  endfunction

  function automatic longint unsigned slot_edge(input int slot);
    return slot0_edge + longint'(BLOCK_CYCLES) * slot;
  endfunction

  function automatic int frame_number(input longint unsigned edge_index);
    return int'(((edge_index - segment_boundary[segment]) / FRAME_CYCLES) % dbf_pkg::BLOCK_FRAMES);
  endfunction

  // A block whose cin_last is accepted at edge T is taken at the first
  // boundary B with T <= B - CIN_COMPLETE_CYCLES, and never before the
  // boundary after the previous block.
  function automatic void block_completed(input int block, input longint unsigned accept_edge);
    longint unsigned take;
    if (resync_open) begin
      resync_open = 1'b0;
      return;
    end
    take = boundary_after(accept_edge + dbf_pkg::CIN_COMPLETE_CYCLES - 1);
    if (last_take != 0 && take < last_take + BLOCK_CYCLES) begin
      take = last_take + BLOCK_CYCLES;
    end
    last_take = take;
    if (take_count < MAX_TAKES) begin
      take_edge[take_count]    = take;
      take_block[take_count]   = block;
      take_segment[take_count] = segment;
      take_count++;
    end
    if (block >= 0 && first_take[segment] == 0) begin
      first_take[segment] = take;
    end
  endfunction

  task automatic wait_edge(input longint unsigned edge_index);
    while (cycle < edge_index) begin
      @(posedge clk);
    end
  endtask

  // Feed block b from edge start_edge on, one beat a cycle. A nonzero
  // last_at holds the cin_last beat back until that edge.
  task automatic feed_block(input int block, input longint unsigned start_edge, input longint unsigned last_at = 0);
    longint unsigned accept_edge;
    int              size;
    if (block >= block_count) begin
      fail($sformatf("B%0d is not in blocks.hex", block));
      return;
    end
    size = int'(block_sizes[block]);
    if (start_edge > 0) begin
      wait_edge(start_edge - 1);
    end
    for (int index = 0; index < size; index++) begin
      if (index == size - 1 && last_at != 0) begin
        feeder.pause();
        if (cycle >= last_at - 1) begin
          fail($sformatf("B%0d reached its last beat after edge %0d", block, last_at));
        end
        wait_edge(last_at - 1);
      end
      send_beat(beat_words[block_first[block] + index], accept_edge);
    end
    feeder.pause();
    if (last_at != 0 && accept_edge != last_at) begin
      fail($sformatf("cin_last of B%0d accepted at edge %0d, not %0d", block, accept_edge, last_at));
    end
    block_completed(block, accept_edge);
  endtask

  task automatic send_beat(input logic [63:0] beat, output longint unsigned accept_edge);
    feeder.send(beat, accept_edge);
    beats_fed++;
  endtask

  task automatic feed_in_slot(input int block, input int slot);
    feed_block(block, slot_edge(slot) + 16);
  endtask

  task automatic send_resync_beat();
    longint unsigned accept_edge;
    send_beat({1'b0, 1'b1, 62'h0}, accept_edge);
    feeder.pause();
    block_completed(-1, accept_edge);
  endtask

  // ==========================================================================
  // Output checker
  // ==========================================================================
  function automatic void watch_segment(input longint unsigned from_edge);
    out_state   = OUT_PRE_MARK;
    watch_from  = from_edge;
    watch_until = '1;
    element_phy_pkg::start_watch();
  endfunction

  function automatic void stop_watching(input longint unsigned until_edge);
    watch_until = until_edge;
    element_phy_pkg::stop_watch();
  endfunction

  function automatic void pattern_error(input element_phy_pkg::capture_t word, input string what);
    pattern_errors++;
    if (pattern_errors <= 10) begin
      fail($sformatf("PHY edge %0d: %s (tx_ctrl %h, tx_data %h)", word.edge_index, what, word.ctrl, word.data));
    end else begin
      bench_errors++;
    end
  endfunction

  function automatic void start_live(input longint unsigned edge_index);
    out_state = OUT_LIVE;
    live_edge = edge_index;
    if (segment_frames[segment] == 0) begin
      fail($sformatf("output went live at edge %0d, but segment %0d lists no frames", edge_index, segment));
    end else if (frame_info[segment_first_frame[segment]][14] !== 1'b1) begin
      fail($sformatf("first frame of segment %0d is not marked first in frames.hex", segment));
    end
    if (first_take[segment] == 0) begin
      fail($sformatf("output went live at edge %0d before any block was taken", edge_index));
      return;
    end
    measured_latency = edge_index - first_take[segment];
    if (dbf_pkg::BOUNDARY_TO_PHY_CYCLES == 0) begin
      $display("NOTE measured BOUNDARY_TO_PHY_CYCLES = %0d (first block taken at boundary edge %0d, first live word at PHY edge %0d)",
               measured_latency, first_take[segment], edge_index);
    end else if (measured_latency != dbf_pkg::BOUNDARY_TO_PHY_CYCLES) begin
      fail($sformatf("first live word at PHY edge %0d, %0d cycles after boundary edge %0d; BOUNDARY_TO_PHY_CYCLES is %0d",
                     edge_index, measured_latency, first_take[segment], dbf_pkg::BOUNDARY_TO_PHY_CYCLES));
    end
  endfunction

  function automatic void check_live(input element_phy_pkg::capture_t word);
    longint unsigned offset;
    int              frame;
    int              cycle_in_frame;
    int              index;
    logic [127:0]    expected;
    if (word.ctrl !== 16'h0000) begin
      pattern_error(word, "tx_ctrl set in a live cycle");
    end
    offset         = word.edge_index - live_edge;
    frame          = int'(offset / FRAME_CYCLES);
    cycle_in_frame = int'(offset % FRAME_CYCLES);
    if (frame >= segment_frames[segment]) begin
      return;
    end
    index    = segment_first_frame[segment] + frame;
    expected = expect_words[index * FRAME_CYCLES + cycle_in_frame];
    for (int slice = 0; slice < 4; slice++) begin
      int element;
      element = 8 * slice + 2 * (cycle_in_frame / 128) + cycle_in_frame % 2;
      if (word.data[32 * slice +: 32] === expected[32 * slice +: 32]) begin
        correct_samples[element]++;
      end else begin
        word_mismatches++;
        if (word_mismatches <= 12) begin
          fail($sformatf("segment %0d frame %0d (B%0d frame %0d) cycle %0d element %0d sample %0d: tx_data[%0d:%0d] %h, expected %h",
                         segment, frame, frame_info[index][11:4], frame_info[index][3:0], cycle_in_frame, element,
                         (cycle_in_frame % 128) / 2, 32 * slice + 31, 32 * slice, word.data[32 * slice +: 32],
                         expected[32 * slice +: 32]));
        end else begin
          bench_errors++;
        end
      end
    end
    if (cycle_in_frame == FRAME_CYCLES - 1) begin
      segment_compared[segment]++;
      frames_compared_total++;
    end
  endfunction

  function automatic void check_word(input element_phy_pkg::capture_t word);
    bit is_mark;
    bit is_zero;
    if (out_state == OUT_OFF || word.edge_index < watch_from || word.edge_index >= watch_until) begin
      return;
    end
    is_mark = word.ctrl === 16'hFFFF && word.data === MARK_DATA;
    is_zero = word.ctrl === 16'h0000 && word.data === 128'h0;
    case (out_state)
      OUT_PRE_MARK: begin
        if (is_mark) begin
          out_state      = OUT_MUTED;
          last_mark_edge = word.edge_index;
        end else if (!is_zero) begin
          pattern_error(word, "muted cycle before the first frame mark is not zero");
        end
      end
      OUT_MUTED: begin
        if (word.edge_index == last_mark_edge + FRAME_CYCLES) begin
          if (is_mark) begin
            last_mark_edge = word.edge_index;
          end else begin
            start_live(word.edge_index);
            check_live(word);
          end
        end else if (!is_zero) begin
          pattern_error(word, is_mark ? "frame mark off the frame cadence" : "muted cycle is not zero");
        end
      end
      OUT_LIVE: begin
        check_live(word);
      end
      default: begin
      end
    endcase
  endfunction

  // Words are taken over half a cycle after their capture edge
  always @(negedge clk) begin
    while (element_phy_pkg::captures.size() > 0) begin
      check_word(element_phy_pkg::captures.pop_front());
    end
  end

  // The broadcast schedule that the model assumed must match the boundaries
  // at which the bench saw its blocks taken.
  function automatic void check_schedule(input int segment_index);
    for (int frame = 0; frame < segment_frames[segment_index]; frame++) begin
      int              index;
      longint unsigned boundary;
      int              block;
      index    = segment_first_frame[segment_index] + frame;
      boundary = first_take[segment_index] + longint'(BLOCK_CYCLES) * (frame / 16);
      block    = ZERO_BLOCK;
      for (int take = 0; take < take_count; take++) begin
        if (take_segment[take] == segment_index && take_edge[take] == boundary) begin
          block = take_block[take] < 0 ? ZERO_BLOCK : take_block[take];
        end
      end
      if (frame_info[index][11:4] != 8'(block) || frame_info[index][3:0] != 4'(frame % 16)) begin
        fail($sformatf("segment %0d frame %0d: model expects B%0d frame %0d, the bench broadcast %s frame %0d",
                       segment_index, frame, frame_info[index][11:4], frame_info[index][3:0],
                       block == ZERO_BLOCK ? "Z" : $sformatf("B%0d", block), frame % 16));
        return;
      end
    end
  endfunction

  // ==========================================================================
  // Reset monitor
  // ==========================================================================
  int unsigned reset_low_edges  = 0;
  int unsigned reset_high_edges = 0;
  int unsigned last_low_run     = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_low_edges++;
      reset_high_edges = 0;
      if (reset_low_edges > 3 && cin_ready !== 1'b0) begin
        fail($sformatf("cin_ready is %b after %0d edges of reset", cin_ready, reset_low_edges));
      end
    end else begin
      if (reset_low_edges > 0) begin
        last_low_run = reset_low_edges;
      end
      reset_low_edges = 0;
      reset_high_edges++;
      if (last_low_run > 3 && reset_high_edges <= 2 && cin_ready !== 1'b0) begin
        fail($sformatf("cin_ready is %b at edge E0+%0d, before the clk domain leaves reset", cin_ready, reset_high_edges - 1));
      end
    end
  end

  // Assert rst_n so that edge R is the first to sample it low
  task automatic assert_clk_reset(output longint unsigned reset_edge);
    @(negedge clk);
    rst_n      <= 1'b0;
    reset_edge = cycle;
  endtask

  task automatic release_clk_reset();
    @(negedge clk);
    rst_n <= 1'b1;
    segment_e0[segment]       = cycle;
    segment_boundary[segment] = cycle + dbf_pkg::RESET_RELEASE_CYCLES;
    resync_open = 1'b1;
    last_take   = 0;
    switches    = 0;
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================
  task automatic ahb_access(input  logic [15:0] address,
                            input  bit          write,
                            input  logic [31:0] wdata,
                            output logic [31:0] rdata,
                            output bit          error);
    bit          aborted;
    int unsigned waits;
    int unsigned resets_before;
    access_start  = cycle;
    resets_before = clk_resets;
    master.transfer(address, write, wdata, SIZE_WORD, TRANS_NONSEQ, rdata, error, aborted, waits);
    access_end = cycle;
    if (aborted) begin
      fail($sformatf("%s of %h was cut short", write ? "write" : "read", address));
      error = 1'b1;
    end

    // A clk reset during the access may hold the crossing longer.
    if (clk_resets == resets_before) begin
      if (waits > longest_wait) begin
        longest_wait = waits;
      end
      if (waits > CROSSING_WAITS + int'(error)) begin
        fail($sformatf("%s of %h took %0d wait states", write ? "write" : "read", address, waits));
      end
    end
  endtask

  task automatic write_ok(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit          error;
    ahb_access(address, 1'b1, data, rdata, error);
    if (error) begin
      fail($sformatf("write of %h to %h answered ERROR", data, address));
    end
  endtask

  task automatic write_error(input logic [15:0] address, input logic [31:0] data, input string why);
    logic [31:0] rdata;
    bit          error;
    ahb_access(address, 1'b1, data, rdata, error);
    if (!error) begin
      fail($sformatf("write of %h to %h (%s) answered OKAY, expected ERROR", data, address, why));
    end
  endtask

  task automatic read_error(input logic [15:0] address, input string why);
    logic [31:0] rdata;
    bit          error;
    ahb_access(address, 1'b0, 32'h0, rdata, error);
    if (!error) begin
      fail($sformatf("read of %h (%s) answered OKAY, expected ERROR", address, why));
    end
  endtask

  task automatic read_ok(input logic [15:0] address, output logic [31:0] data);
    bit error;
    ahb_access(address, 1'b0, 32'h0, data, error);
    if (error) begin
      fail($sformatf("read of %h answered ERROR", address));
    end
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    bit          error;
    ahb_access(address, 1'b0, 32'h0, data, error);
    if (error) begin
      fail($sformatf("read of %s (%h) answered ERROR", name, address));
    end else if (data !== expected) begin
      fail($sformatf("%s (%h) reads %h, expected %h", name, address, data, expected));
    end
  endtask

  // Zero-wait OKAY for registers of the hclk domain
  task automatic read_fast(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    bit          error;
    bit          aborted;
    int unsigned waits;
    master.transfer(address, 1'b0, 32'h0, SIZE_WORD, TRANS_NONSEQ, data, error, aborted, waits);
    if (aborted || error) begin
      fail($sformatf("read of %s answered %s", name, aborted ? "nothing" : "ERROR"));
    end else if (data !== expected) begin
      fail($sformatf("%s reads %h, expected %h", name, data, expected));
    end else if (waits != 0) begin
      fail($sformatf("read of %s took %0d wait states", name, waits));
    end
  endtask

  // STATUS with its frame number held against the bench's boundary count
  task automatic read_status(output logic [31:0] status);
    bit found;
    read_ok(ADDR_STATUS, status);
    if (status[31:12] !== '0 || status[7:5] !== '0) begin
      fail($sformatf("STATUS %h has unused bits set", status));
    end
    found = 1'b0;
    for (longint unsigned edge_index = access_start - 4; edge_index <= access_end; edge_index++) begin
      if (edge_index >= segment_boundary[segment] && frame_number(edge_index) == int'(status[11:8])) begin
        found = 1'b1;
      end
    end
    if (!found) begin
      fail($sformatf("STATUS frame number %0d, bench counts %0d..%0d between edges %0d and %0d",
                     status[11:8], frame_number(access_start), frame_number(access_end), access_start, access_end));
    end
  endtask

  task automatic expect_status(input bit pending, input bit set, input bit live, input bit lock, input bit resync, input string when);
    logic [31:0] status;
    logic [4:0]  expected;
    read_status(status);
    expected = {resync, lock, live, set, pending};
    if (status[4:0] !== expected) begin
      fail($sformatf("STATUS[4:0] %b %s, expected %b (RESYNC LOCK LIVE SET PENDING)", status[4:0], when, expected));
    end
  endtask

  // Accesses to the clk domain answer ERROR until the hclk side sees its reset end
  task automatic wait_clk_domain_ready(input logic [15:0] address = ADDR_STATUS);
    logic [31:0] data;
    bit          error;
    for (int attempt = 0; attempt < 100; attempt++) begin
      ahb_access(address, 1'b0, 32'h0, data, error);
      if (!error) begin
        $display("NOTE read of %h after reset answered OKAY at edge E0+%0d", address, access_end - segment_e0[segment]);
        return;
      end
    end
    fail($sformatf("read of %h still answers ERROR 100 reads after reset", address));
  endtask

  task automatic write_config(input string name);
    load_config(name);
    if (fill_weights) begin
      zero_unwritten_weights();
    end
    for (int index = 0; index < config_count; index++) begin
      write_ok(config_words[index][47:32], config_words[index][31:0]);
    end
    $display("CONFIG %s: %0d writes done at edge %0d", name, config_count, cycle);
  endtask

  // Four-state runs only. A weight that the file leaves unwritten meets
  // zero data, and X times zero is X, so such weights are written as zero.
  task automatic zero_unwritten_weights();
    bit written [4 * 1024];
    int count;
    foreach (written[i]) begin
      written[i] = 1'b0;
    end
    for (int index = 0; index < config_count; index++) begin
      logic [15:0] address;
      address = config_words[index][47:32];
      if (address >= 16'h2000 && address < 16'hA000 && !address[12]) begin
        written[1024 * (int'(address >> 13) - 1) + int'(address[11:2])] = 1'b1;
      end
    end
    count = 0;
    for (int slice = 0; slice < 4; slice++) begin
      for (int index = 0; index < 1024; index++) begin
        if (!written[slice * 1024 + index]) begin
          write_ok(16'(32'h2000 * (slice + 1) + 4 * index), 32'h0);
          count++;
        end
      end
    end
    $display("CONFIG %0d unwritten weights set to zero", count);
  endtask

  task automatic request_switch();
    write_ok(ADDR_CTRL, 32'h1);
    switch_edge = access_end;
    slot0_edge  = boundary_after(switch_edge);
    switches++;
    $display("SWITCH requested at edge %0d, slot 0 boundary at edge %0d", switch_edge, slot0_edge);
  endtask

  task automatic wait_pending_clear(input string when);
    logic [31:0] status;
    longint unsigned deadline;
    deadline = cycle + 3 * BLOCK_CYCLES;
    do begin
      read_status(status);
      if (cycle > deadline) begin
        fail({"PENDING never cleared ", when});
        return;
      end
      if (status[STATUS_PENDING] === 1'b1 && out_state == OUT_LIVE && switches == 1 && access_start > live_edge + 16) begin
        fail($sformatf("PENDING still set %0d cycles after the first live frame reached the PHY", access_start - live_edge));
      end
    end while (status[STATUS_PENDING] !== 1'b0);
    $display("PENDING clear %s at edge %0d", when, access_end);
    if (switches == 1) begin
      wait_edge(access_end + 8);
      if (out_state != OUT_LIVE) begin
        fail("PENDING cleared before the first live frame reached the PHY");
      end
    end
  endtask

  // ==========================================================================
  // Common procedure
  // ==========================================================================
  task automatic power_up(input bit early = 1'b0);
    logic [31:0] status;
    rst_n   = 1'b0;
    hresetn = 1'b0;
    segment = 0;
    repeat (32) @(posedge clk);
    @(negedge hclk);
    hresetn <= 1'b1;
    release_clk_reset();
    watch_segment(segment_e0[segment]);
    $display("RESET released, E0 = edge %0d", segment_e0[segment]);

    // PHY lock comes up on its own time
    fork
      begin
        wait_edge(segment_e0[0] + 100);
        #(period_ns * 0.3);
        element_phy_pkg::lock_level = 1'b1;
      end
    join_none

    if (early) begin
      first_traffic(coef_addr(0, 3, 1), 32'h5A3);
      read_fast(ADDR_ID, dbf_pkg::ID_VALUE, "ID");
      read_fast(ADDR_SCRATCH, 32'h0, "SCRATCH");
      read_expect(ADDR_CTRL, 32'h0, "CTRL");
      read_expect(ADDR_FLAGS, 32'h0, "FLAGS");
      read_expect(ADDR_COUNTS, 32'h0, "COUNTS");
      wait_edge(segment_e0[0] + 110);
      expect_status(1'b0, 1'b0, 1'b0, 1'b1, 1'b0, "after the resync beat and PHY lock");
      return;
    end

    // Registers after reset
    // Probe with a COEF read of slice 0. It reaches the slice before the
    // filter's first transform and must still be answered in time.
    wait_clk_domain_ready(coef_addr(0, 3, 1));
    expect_status(1'b0, 1'b0, 1'b0, 1'b0, 1'b1, "after reset");
    read_fast(ADDR_ID, dbf_pkg::ID_VALUE, "ID");
    read_fast(ADDR_SCRATCH, 32'h0, "SCRATCH");
    read_expect(ADDR_CTRL, 32'h0, "CTRL");
    read_expect(ADDR_FLAGS, 32'h0, "FLAGS");
    read_expect(ADDR_COUNTS, 32'h0, "COUNTS");

    send_resync_beat();
    wait_edge(segment_e0[0] + 110);
    expect_status(1'b0, 1'b0, 1'b0, 1'b1, 1'b0, "after the resync beat and PHY lock");
  endtask

  task automatic configure_and_switch();
    write_config("cfg.hex");
    request_switch();
  endtask

  // Flags and counts are read half a block after the last block is taken,
  // before the boundary after it starts the first underflow of the tail.
  task automatic check_counters(input logic [31:0] flags_expected, input int dropped, input int underflow);
    wait_edge(last_take + BLOCK_CYCLES / 2);
    read_expect(ADDR_FLAGS, flags_expected, "FLAGS");
    read_expect(ADDR_COUNTS, {16'(underflow), 16'(dropped)}, "COUNTS");
    expect_status(1'b0, 1'(switches % 2), 1'b1, 1'b1, 1'b0, "after the last block");
  endtask

  task automatic expected_counters();
    logic [31:0] flags;
    flags = '0;
    if (manifest_value("flag_underflow", 0) != 0) begin
      flags |= FLAG_UNDERFLOW;
    end
    if (manifest_value("flag_dropped", 0) != 0) begin
      flags |= FLAG_DROPPED;
    end
    check_counters(flags, manifest_value("dropped_count", 0), manifest_value("underflow_count", 0));
  endtask

  task automatic wait_segment_done(input int segment_index);
    longint unsigned deadline;
    deadline = cycle + longint'(segment_frames[segment_index] + 40) * FRAME_CYCLES;
    while (segment_compared[segment_index] < segment_frames[segment_index]) begin
      @(posedge clk);
      if (cycle > deadline) begin
        fail($sformatf("segment %0d: %0d of %0d frames compared by edge %0d", segment_index,
                       segment_compared[segment_index], segment_frames[segment_index], cycle));
        return;
      end
    end
  endtask

  // Every boundary after the last block finds no block while live
  task automatic check_tail(input int underflow);
    logic [31:0]     counts;
    longint unsigned tail;
    longint unsigned position;
    position = (cycle - segment_boundary[segment]) % BLOCK_CYCLES;
    if (position < 32 || position > BLOCK_CYCLES - 512) begin
      wait_edge(boundary_after(cycle) + 32);
    end
    read_ok(ADDR_COUNTS, counts);
    tail = (access_start - last_take) / BLOCK_CYCLES;
    if (counts[31:16] !== 16'(underflow + tail)) begin
      fail($sformatf("COUNTS underflow %0d with %0d boundaries past the last block, expected %0d",
                     counts[31:16], tail, underflow + tail));
    end
  endtask

  task automatic finish_case();
    wait_segment_done(segment);
    check_tail(manifest_value("underflow_count", 0));
    for (int s = 0; s <= segment; s++) begin
      check_schedule(s);
    end
    if (feeder.accepted != beats_fed) begin
      fail($sformatf("feeder counts %0d accepted beats, %0d sent", feeder.accepted, beats_fed));
    end
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================
  task automatic run_slots(input int first_block, input int count, input int first_slot);
    for (int index = 0; index < count; index++) begin
      feed_in_slot(first_block + index, first_slot + index);
    end
  endtask

  task automatic case_workload();
    real rate;
    real lowest;
    configure_and_switch();
    for (int block = 0; block < 3; block++) begin
      feed_block(block, 0);
    end
    if (feeder.stall_cycles == 0) begin
      fail("no back-pressure while B2 waited for a free half");
    end
    $display("FEED %0d beats with %0d stall cycles", beats_fed, feeder.stall_cycles);
    expected_counters();
    finish_case();

    lowest = 1.0e9;
    foreach (correct_samples[e]) begin
      rate = 1000.0 * real'(correct_samples[e]) / (real'(frames_compared_total) * FRAME_CYCLES * period_ns);
      if (rate < lowest) begin
        lowest = rate;
      end
    end
    if (frames_compared_total == 0) begin
      lowest = 0.0;
    end
    $display("FIGURE element_msps %0.3f", lowest);
  endtask

  task automatic case_switch();
    configure_and_switch();
    fork
      run_slots(0, 6, 0);
      begin
        wait_pending_clear("after the first switch");
        write_config("cfg1.hex");
        if (cycle >= slot_edge(4)) begin
          fail("cfg1.hex not written before slot 4");
        end
        request_switch_again();
        wait_pending_clear("after the second switch");
        write_config("garbage.hex");
      end
    join
    expected_counters();
    finish_case();
  endtask

  // The second request keeps the slot numbering of the first
  task automatic request_switch_again();
    longint unsigned slot0;
    slot0 = slot0_edge;
    request_switch();
    slot0_edge = slot0;
  endtask

  task automatic case_double();
    logic [31:0] data;
    configure_and_switch();
    fork
      run_slots(0, 2, 0);
      begin
        write_error(ADDR_CTRL, 32'h1, "second switch while pending");
        write_error(ADDR_SLOTMAP + 4 * 7, 32'h0, "slot map while pending");
        write_error(weight_addr(2, 3, 17, 1), 32'h0, "weight while pending");
        write_error(coef_addr(1, 5, 2), 32'h0, "coefficient while pending");
        write_error(ADDR_COEF_ALL + 4 * 9, 32'h0, "COEF_ALL while pending");
        write_ok(ADDR_CTRL, 32'h0);
        write_ok(ADDR_SCRATCH, 32'h600D_CAFE);
        read_ok(ADDR_SLOTMAP + 4 * 5, data);
        read_ok(weight_addr(0, 1, 3, 0), data);
        read_ok(coef_addr(3, 63, 0), data);
        read_status(data);
        if (data[STATUS_PENDING] !== 1'b1 || data[STATUS_LIVE] !== 1'b0) begin
          fail($sformatf("STATUS %h while pending, before the output is live", data));
        end
        if (access_end < slot_edge(0) + 16 && data[STATUS_SET] !== 1'b0) begin
          fail($sformatf("STATUS %h: SET flipped before B0 started", data));
        end
        wait_edge(slot_edge(0) + 64);
        expect_status(1'b1, 1'b1, 1'b0, 1'b1, 1'b0, "while pending, after B0 starts");
        wait_pending_clear("after the switch");
        write_ok(ADDR_SLOTMAP + 4 * 127, 32'h0);
        read_expect(ADDR_SLOTMAP + 4 * 127, 32'h0, "SLOTMAP[127]");
        read_fast(ADDR_SCRATCH, 32'h600D_CAFE, "SCRATCH");
      end
    join
    expected_counters();
    finish_case();
  endtask

  task automatic case_rst_clk(input bit early = 1'b0);
    longint unsigned reset_edge;
    logic [31:0]     data;
    bit              error;
    int              kept;
    configure_and_switch();
    write_ok(ADDR_SCRATCH, 32'h2468_ACE0);

    // B0 B1 before the reset, B2 cut by it
    kept = segment_frames[0] > 24 ? 24 : segment_frames[0];
    if (early) begin
      feed_block(0, 0);
      feed_block(1, 0);
    end else begin
      run_slots(0, 2, 0);
    end
    while (out_state != OUT_LIVE) begin
      @(posedge clk);
    end
    reset_edge = live_edge + longint'(kept) * FRAME_CYCLES + FRAME_CYCLES / 2;
    fork
      begin
        longint unsigned start;
        start = reset_edge - int'(block_sizes[2]) / 2;
        if (!early && start < slot_edge(2) + 16) begin
          start = slot_edge(2) + 16;
        end
        feed_block(2, start);
        send_resync_beat();
      end
      begin
        wait_edge(reset_edge - 6);
        ahb_access(coef_addr(0, 1, 1), 1'b0, 32'h0, data, error);
        if (!error) begin
          $display("NOTE read in flight at the clk reset answered OKAY");
        end
      end
      begin
        longint unsigned fall_edge;
        wait_edge(reset_edge - 1);
        assert_clk_reset(fall_edge);
        stop_watching(fall_edge);
        if (segment_compared[0] != kept) begin
          fail($sformatf("%0d frames compared before the reset, %0d planned", segment_compared[0], kept));
        end
        repeat (20) @(posedge clk);
        segment++;
        release_clk_reset();
        watch_segment(segment_e0[segment]);
        $display("RESET of clk at edge %0d, released at E0 = edge %0d", fall_edge, segment_e0[segment]);
      end
      begin
        ahb_master_pkg::ahb_request request;
        realtime                    rise_time;
        realtime                    edge_time [8];
        int                         taken;
        wait (rst_n === 1'b0);
        wait (rst_n === 1'b1);
        rise_time       = $realtime;
        request         = new();
        request.address = early ? coef_addr(0, 3, 1) : ADDR_STATUS;
        request.write   = early;
        request.wdata   = 32'h3A5;
        request.size    = SIZE_WORD;
        request.trans   = TRANS_NONSEQ;
        fork
          master.run(request);
          foreach (edge_time[n]) begin
            @(posedge hclk);
            edge_time[n] = $realtime;
          end
        join
        taken = 0;
        foreach (edge_time[n]) begin
          if (edge_time[n] == request.accepted) begin
            taken = n + 1;
          end
        end
        if (request.aborted) begin
          fail($sformatf("%s after the clk reset was cut short", early ? "COEF write" : "STATUS read"));
        end else if (taken == 1 && !request.error) begin
          fail($sformatf("%s taken at the first hclk edge after rst_n rose answered OKAY", early ? "COEF write" : "STATUS read"));
        end else if ((taken == 0 || taken >= 6) && request.error) begin
          fail($sformatf("%s taken %0.1f ns after rst_n rose answered ERROR", early ? "COEF write" : "STATUS read",
                         request.accepted - rise_time));
        end
        $display("NOTE %s after the clk reset taken at hclk edge %0d after rst_n rose, answered %s",
                 early ? "COEF write" : "STATUS read", taken, request.error ? "ERROR" : "OKAY");
      end
    join

    // Second segment
    if (early) begin
      first_traffic(coef_addr(0, 3, 1), 32'h3A5);
      configure_and_switch();
      feed_block(3, 0);
      feed_block(4, 0);
      hclk_reset_access();
    end else begin
      wait_clk_domain_ready(coef_addr(0, 3, 1));
      expect_status(1'b0, 1'b0, 1'b0, 1'b1, 1'b0, "after the clk reset");
      read_expect(ADDR_FLAGS, 32'h0, "FLAGS after the clk reset");
      read_expect(ADDR_COUNTS, 32'h0, "COUNTS after the clk reset");
      read_fast(ADDR_ID, dbf_pkg::ID_VALUE, "ID");
      read_fast(ADDR_SCRATCH, 32'h2468_ACE0, "SCRATCH after the clk reset");
      read_back_slot_map();
      configure_and_switch();
      run_slots(3, 2, 0);
    end
    expected_counters();
    finish_case();
    if (segment_compared[0] != kept) begin
      fail($sformatf("segment 0: %0d frames compared, %0d before the reset", segment_compared[0], kept));
    end
  endtask

  // Set 1 is the shadow again after rst_n, and the SRAMs keep their contents
  task automatic read_back_slot_map();
    for (int index = 0; index < config_count; index++) begin
      logic [15:0] address;
      address = config_words[index][47:32];
      if (address >= ADDR_SLOTMAP && address < ADDR_SLOTMAP + 16'h200) begin
        read_expect(address, config_words[index][31:0] & 32'hFFF, "SLOTMAP after the clk reset");
      end
    end
  endtask

  // Earliest traffic after a clk reset
  // A COEF write of slice 0 is repeated until it is served, while the resync
  // beat waits for cin_ready. The configuration file written next rewrites
  // every coefficient, so the value never reaches the output.
  task automatic first_traffic(input logic [15:0] address, input logic [31:0] value);
    longint unsigned accept_edge;
    logic [31:0]     rdata;
    bit              error;
    fork
      begin
        if (resync_open) begin
          send_beat({1'b0, 1'b1, 62'h0}, accept_edge);
          feeder.pause();
          block_completed(-1, accept_edge);
          $display("NOTE resync beat taken at edge E0+%0d", accept_edge - segment_e0[segment]);
        end
      end
      begin
        for (int attempt = 1; attempt <= 100; attempt++) begin
          ahb_access(address, 1'b1, value, rdata, error);
          if (!error) begin
            $display("NOTE write of %h answered OKAY at edge E0+%0d, attempt %0d", address,
                     access_end - segment_e0[segment], attempt);
            break;
          end
          if (attempt == 100) begin
            fail($sformatf("write of %h still answers ERROR 100 attempts after reset", address));
          end
        end
        read_expect(address, value & 32'hFFF, "COEF written first after reset");
      end
    join
  endtask

  // hresetn during live output, then a COEF write of slice 0 presented in the
  // first hclk cycle after the release. It lands in the shadow set, which
  // no later switch-over uses.
  task automatic hclk_reset_access();
    ahb_master_pkg::ahb_request request;
    realtime                    edge_time [3];
    wait_pending_clear("after the switch");
    @(negedge hclk);
    hresetn <= 1'b0;
    repeat (10) @(posedge hclk);
    @(negedge hclk);
    hresetn <= 1'b1;
    request         = new();
    request.address = coef_addr(0, 9, 2);
    request.write   = 1'b1;
    request.wdata   = 32'h6C9;
    request.size    = SIZE_WORD;
    request.trans   = TRANS_NONSEQ;
    fork
      master.run(request);
      foreach (edge_time[n]) begin
        @(posedge hclk);
        edge_time[n] = $realtime;
      end
    join
    if (request.aborted || request.error) begin
      fail($sformatf("COEF write in the first cycle after hresetn answered %s", request.aborted ? "nothing" : "ERROR"));
    end
    if (request.accepted != edge_time[2]) begin
      fail($sformatf("COEF write in the first cycle after hresetn taken at %t, edge H0+2 is at %t", request.accepted, edge_time[2]));
    end
    $display("NOTE COEF write in the first cycle after hresetn answered after %0d wait states", request.waits);
    read_expect(coef_addr(0, 9, 2), 32'h6C9, "COEF after hresetn");
    read_expect(ADDR_SCRATCH, 32'h0, "SCRATCH after hresetn");
  endtask

  task automatic case_rst_hclk();
    logic [31:0] data;
    bit          error;
    bit          aborted;
    int unsigned waits;
    configure_and_switch();
    fork
      run_slots(0, 3, 0);
      begin
        wait_pending_clear("after the switch");
        write_ok(coef_addr(1, 5, 1), 32'h123);
        write_ok(coef_addr(2, 9, 2), 32'hABC);
        write_ok(ADDR_SCRATCH, 32'h5A5A_1234);

        // COEF read cut by hresetn during B1's output
        wait_edge(first_take[0] + measured_latency + BLOCK_CYCLES + BLOCK_CYCLES / 3);
        fork
          master.transfer(coef_addr(1, 5, 1), 1'b0, 32'h0, SIZE_WORD, TRANS_NONSEQ, data, error, aborted, waits);
          begin
            repeat (3) @(posedge hclk);
            @(negedge hclk);
            hresetn <= 1'b0;
          end
        join
        if (!aborted) begin
          fail("the COEF read ended before hresetn was asserted");
        end
        repeat (10) @(posedge hclk);
        @(negedge hclk);
        hresetn <= 1'b1;

        // First cycle after the release, taken at edge H0+2
        first_after_hresetn();
        read_expect(ADDR_SCRATCH, 32'h0, "SCRATCH after hresetn");
        read_expect(coef_addr(1, 5, 1), 32'h123, "COEF after hresetn");
        read_expect(coef_addr(2, 9, 2), 32'hABC, "second COEF after hresetn");
        expect_status(1'b0, 1'b1, 1'b1, 1'b1, 1'b0, "after hresetn");
      end
    join
    expected_counters();
    finish_case();
  endtask

  task automatic first_after_hresetn();
    ahb_master_pkg::ahb_request request;
    realtime                    edge_time [3];
    request         = new();
    request.address = ADDR_ID;
    request.size    = SIZE_WORD;
    request.trans   = TRANS_NONSEQ;
    fork
      master.run(request);
      foreach (edge_time[n]) begin
        @(posedge hclk);
        edge_time[n] = $realtime;
      end
    join
    if (request.aborted || request.error || request.rdata !== dbf_pkg::ID_VALUE || request.waits != 0) begin
      fail($sformatf("ID read in the first cycle after hresetn: %s, data %h, %0d wait states",
                     request.aborted ? "cut short" : request.error ? "ERROR" : "OKAY", request.rdata, request.waits));
    end
    if (request.accepted != edge_time[2]) begin
      fail($sformatf("ID read in the first cycle after hresetn taken at %t, edge H0+2 is at %t", request.accepted, edge_time[2]));
    end
  endtask

  task automatic case_underflow();
    configure_and_switch();
    feed_in_slot(0, 0);
    feed_in_slot(1, 2);
    expected_counters();
    write_ok(ADDR_FLAGS, FLAG_UNDERFLOW);
    read_expect(ADDR_FLAGS, 32'h0, "FLAGS after clearing UNDERFLOW");
    finish_case();
  endtask

  task automatic case_malformed();
    int dropped;
    configure_and_switch();
    run_slots(0, 3, 0);
    dropped = manifest_value("dropped_count", -1);
    expected_counters();
    write_ok(ADDR_FLAGS, FLAG_DROPPED | FLAG_LOCK_LOST);
    read_expect(ADDR_FLAGS, 32'h0, "FLAGS after clearing DROPPED");
    read_expect(ADDR_COUNTS, {16'(manifest_value("underflow_count", 0)), 16'(dropped)}, "COUNTS after clearing DROPPED");
    finish_case();
  endtask

  task automatic case_last_edge();
    configure_and_switch();
    feed_block(0, slot_edge(0) + 16, slot_edge(1) - dbf_pkg::CIN_COMPLETE_CYCLES);
    feed_block(1, slot_edge(1) + 16, slot_edge(2) - dbf_pkg::CIN_COMPLETE_CYCLES + 1);
    expected_counters();
    finish_case();
  endtask

  task automatic case_ahb();
    logic [31:0] data;
    bit          error;
    bit          aborted;
    int unsigned waits;

    // Defaults and SCRATCH
    read_fast(ADDR_ID, dbf_pkg::ID_VALUE, "ID");
    read_fast(ADDR_SCRATCH, 32'h0, "SCRATCH");
    foreach (scratch_patterns[i]) begin
      write_ok(ADDR_SCRATCH, scratch_patterns[i]);
      read_fast(ADDR_SCRATCH, scratch_patterns[i], "SCRATCH");
    end
    read_expect(ADDR_CTRL, 32'h0, "CTRL");

    // IDLE and BUSY, and ignored burst and protection
    master.transfer(ADDR_SCRATCH, 1'b1, 32'hDEAD_0001, SIZE_WORD, TRANS_IDLE, data, error, aborted, waits);
    if (error || aborted || waits != 0) begin
      fail("IDLE transfer is not a zero-wait OKAY");
    end
    master.transfer(ADDR_STATUS, 1'b0, 32'h0, SIZE_WORD, TRANS_BUSY, data, error, aborted, waits);
    if (error || aborted || waits != 0) begin
      fail("BUSY transfer is not a zero-wait OKAY");
    end
    read_fast(ADDR_SCRATCH, 32'h0, "SCRATCH after IDLE");
    master.set_attributes(3'b011, 4'b1110);
    write_ok(ADDR_SCRATCH, 32'h1357_9BDF);
    read_fast(ADDR_SCRATCH, 32'h1357_9BDF, "SCRATCH with INCR4");
    read_expect(ADDR_FLAGS, 32'h0, "FLAGS with INCR4");
    master.set_attributes(3'b000, 4'b0011);

    // Error responses
    size_error(ADDR_SCRATCH, 1'b0, SIZE_BYTE);
    size_error(ADDR_SCRATCH, 1'b1, SIZE_HALF);
    size_error(ADDR_STATUS, 1'b0, SIZE_HALF);
    size_error(ADDR_SLOTMAP, 1'b1, SIZE_BYTE);
    read_error(16'h0006, "unaligned");
    write_error(16'h0005, 32'h0, "unaligned");
    read_error(16'h0201, "unaligned window");
    write_error(coef_addr(0, 0, 0) + 2, 32'h0, "unaligned window");
    foreach (unmapped[i]) begin
      read_error(unmapped[i], "unmapped");
      write_error(unmapped[i], 32'h0, "unmapped");
    end
    write_error(ADDR_ID, 32'h0, "ID is read-only");
    write_error(ADDR_STATUS, 32'h0, "STATUS is read-only");
    write_error(ADDR_COUNTS, 32'h0, "COUNTS is read-only");
    read_error(ADDR_COEF_ALL, "COEF_ALL is write-only");
    read_error(ADDR_COEF_ALL + 4 * 100, "COEF_ALL is write-only");
    read_fast(ADDR_SCRATCH, 32'h1357_9BDF, "SCRATCH after errors");

    // Lock loss
    element_phy_pkg::lock_level = 1'b0;
    repeat (8) @(posedge clk);
    expect_status(1'b0, 1'b0, 1'b0, 1'b0, 1'b0, "while the PHY is out of lock");
    read_expect(ADDR_FLAGS, FLAG_LOCK_LOST, "FLAGS after lock loss");
    element_phy_pkg::lock_level = 1'b1;
    write_ok(ADDR_FLAGS, FLAG_UNDERFLOW | FLAG_DROPPED);
    read_expect(ADDR_FLAGS, FLAG_LOCK_LOST, "FLAGS after clearing other bits");
    write_ok(ADDR_FLAGS, FLAG_LOCK_LOST);
    read_expect(ADDR_FLAGS, 32'h0, "FLAGS after clearing LOCK_LOST");
    expect_status(1'b0, 1'b0, 1'b0, 1'b1, 1'b0, "after lock returns");

    // Windows read back the shadow set
    write_config("cfg.hex");
    read_back_config();
    for (int tap = TAPS; tap < 8; tap++) begin
      write_ok(coef_addr(2, 7, tap), 32'h5A5);
      read_expect(coef_addr(2, 7, tap), 32'h0, $sformatf("COEF tap %0d", tap));
    end
    write_ok(ADDR_COEF_ALL + 4 * ((11 << 3) | 7), 32'h3C3);
    read_expect(coef_addr(0, 11, 7), 32'h0, "COEF tap 7 after COEF_ALL");

    request_switch();
    read_expect(ADDR_CTRL, 32'h0, "CTRL while pending");
    feed_in_slot(0, 0);
    expected_counters();
    finish_case();
  endtask

  task automatic size_error(input logic [15:0] address, input bit write, input logic [2:0] size);
    logic [31:0] data;
    bit          error;
    bit          aborted;
    int unsigned waits;
    master.transfer(address, write, 32'h0, size, TRANS_NONSEQ, data, error, aborted, waits);
    if (!error) begin
      fail($sformatf("%s of %h with hsize %b answered OKAY, expected ERROR", write ? "write" : "read", address, size));
    end
  endtask

  // Entries are read back where no later entry of the file writes the same word
  task automatic read_back_config();
    int checked;
    checked = 0;
    for (int index = 0; index < config_count; index += (index < 256 ? 1 : 7)) begin
      logic [15:0] address;
      logic [15:0] target;
      logic [31:0] mask;
      bit          overwritten;
      address = config_words[index][47:32];
      target  = address;
      mask    = 32'h0000_0FFF;
      if (address >= ADDR_COEF_ALL) begin
        target = coef_addr(index % 4, 0, 0) + (address - ADDR_COEF_ALL);
      end else if (address >= 16'h2000 && !address[12]) begin
        mask = 32'h00FF_FFFF;
      end
      overwritten = 1'b0;
      for (int later = index + 1; later < config_count; later++) begin
        if (config_words[later][47:32] == address || config_words[later][47:32] == target) begin
          overwritten = 1'b1;
        end
      end
      if (!overwritten) begin
        read_expect(target, config_words[index][31:0] & mask, $sformatf("window %h", target));
        checked++;
      end
    end
    $display("READBACK %0d window entries", checked);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  longint unsigned watchdog_cycles = 1_500_000;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    case_name = test_name;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    fill_weights = $test$plusargs("fill_weights");
    $display("TEST %s, clk period %0.3f ns", test_name, period_ns);
    load_case();
    power_up(test_name == "early");
    case (test_name)
      "workload":    case_workload();
      "switch":      case_switch();
      "double":      case_double();
      "rst_clk":     case_rst_clk();
      "early":       case_rst_clk(1'b1);
      "rst_hclk":    case_rst_hclk();
      "underflow":   case_underflow();
      "malformed":   case_malformed();
      "carriers128": begin configure_and_switch(); run_slots(0, 2, 0); expected_counters(); finish_case(); end
      "wide":        begin configure_and_switch(); run_slots(0, 2, 0); expected_counters(); finish_case(); end
      "last_edge":   case_last_edge();
      "ahb":         case_ahb();
      default:       fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

  // Watchdog
  initial begin
    wait_edge(watchdog_cycles);
    fail($sformatf("watchdog: %s still running after %0d cycles", test_name, watchdog_cycles));
    finish_run();
  end

endmodule
