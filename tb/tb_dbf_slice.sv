// ============================================================================
// tb_dbf_slice.sv : port-level sign-off testbench of dbf_slice
// ============================================================================

`timescale 1ns/1ps

module tb_dbf_slice;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int FRAME_CYCLES = dbf_pkg::FRAME_CYCLES;
  localparam int SLOTS        = dbf_pkg::SLOTS;
  localparam int ELEMENTS     = dbf_pkg::ELEMENTS;
  localparam int ACCESS_BOUND = 16;

  localparam real INPUT_DELAY_NS = 0.1;

  // Case file capacities
  localparam int MAX_EVENTS   = 4096;
  localparam int MAX_ACCESSES = 8192;
  localparam int MAX_FRAMES   = 256;
  localparam int MAX_LIVE     = 128;

  // Script kinds
  localparam logic [3:0] KIND_MODE   = 4'd0;
  localparam logic [3:0] KIND_RESET  = 4'd1;
  localparam logic [3:0] KIND_FRAME  = 4'd2;
  localparam logic [3:0] KIND_OUTPUT = 4'd3;
  localparam logic [3:0] KIND_QUIET  = 4'd4;
  localparam logic [3:0] KIND_END    = 4'd5;

  // Access flags
  localparam int ACCESS_WRITE   = 0;
  localparam int ACCESS_CHAINED = 1;
  localparam int ACCESS_CUT     = 2;
  localparam int ACCESS_LAST    = 3;

  // ==========================================================================
  // Clock
  // ==========================================================================
  real period_ns = 1.0;

  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic        rst_n     = 1'b0;
  logic        bc_valid  = 1'b0;
  logic        bc_first  = 1'b0;
  logic [47:0] bc_data   = '0;
  logic        bc_set    = 1'b0;
  logic        cfg_valid = 1'b0;
  logic        cfg_write = 1'b0;
  logic [10:0] cfg_addr  = '0;
  logic [23:0] cfg_wdata = '0;
  logic        cfg_rvalid;
  logic [23:0] cfg_rdata;
  logic [31:0] out_data;
  logic        out_first;
  logic        out_set;
  logic        out_live;
  logic        scan_en   = 1'b0;
  logic [1:0]  scan_in   = '0;
  logic [1:0]  scan_out;

  dbf_slice dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .bc_valid   (bc_valid),
    .bc_first   (bc_first),
    .bc_data    (bc_data),
    .bc_set     (bc_set),
    .cfg_valid  (cfg_valid),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rvalid (cfg_rvalid),
    .cfg_rdata  (cfg_rdata),
    .out_data   (out_data),
    .out_first  (out_first),
    .out_set    (out_set),
    .out_live   (out_live),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Case files
  // ==========================================================================
  logic [79:0]  script      [MAX_EVENTS];
  logic [123:0] access_list [MAX_ACCESSES];
  logic [47:0]  frame_words [MAX_FRAMES*SLOTS];
  logic [31:0]  expect_words[MAX_LIVE*FRAME_CYCLES];

  string test_name = "workload";
  string case_dir;

  task automatic load_case();
    string path;
    for (int index = 0; index < MAX_EVENTS; index++)
      script[index] = {32'hFFFF_FFFF, KIND_END, 44'd0};
    for (int index = 0; index < MAX_ACCESSES; index++)
      access_list[index] = '0;
    path = {case_dir, "/script.hex"};
    $readmemh(path, script);
    path = {case_dir, "/access.hex"};
    $readmemh(path, access_list);
    path = {case_dir, "/frames.hex"};
    $readmemh(path, frame_words);
    path = {case_dir, "/expect.hex"};
    $readmemh(path, expect_words);
  endtask

  function automatic logic [31:0] event_cycle(input int index);
    return script[index][79:48];
  endfunction

  function automatic logic [3:0] event_kind(input int index);
    return script[index][47:44];
  endfunction

  // ==========================================================================
  // Errors
  // ==========================================================================
  int unsigned errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0t ns: %s", $realtime, message);
  endtask

  // ==========================================================================
  // Stimulus state
  // ==========================================================================
  int unsigned edge_count = 0;

  bit          random_bc  = 1'b0;
  bit          random_cfg = 1'b0;

  int          drive_index = 0;
  int unsigned reset_at    = 0;
  int unsigned reset_until = 0;
  int          frame_number = -1;
  int unsigned frame_start  = 0;
  logic        frame_set    = 1'b0;

  // Access sequencer
  int          access_index   = 0;
  int unsigned access_due     = 0;
  bit          access_waiting = 1'b0;
  bit          outstanding    = 1'b0;
  int unsigned issued_at      = 0;
  int unsigned answered_at    = 0;
  logic [123:0] current_access;
  int unsigned accesses_done  = 0;
  int unsigned accesses_cut   = 0;
  int unsigned longest_wait   = 0;

  // ==========================================================================
  // Output expectation
  // ==========================================================================
  int          check_index   = 0;
  bit          checking      = 1'b0;
  bit          in_frame      = 1'b0;
  int unsigned position      = 0;
  logic        expect_set    = 1'b0;
  logic        expect_live   = 1'b0;
  int unsigned expect_base   = 0;
  int unsigned end_cycle     = 32'hFFFF_FFFF;
  int unsigned frames_seen   = 0;
  int unsigned live_frames   = 0;
  int unsigned live_words_ok = 0;
  int unsigned element_ok [ELEMENTS];
  int unsigned output_errors = 0;

  task automatic apply_expectations();
    while (event_cycle(check_index) <= edge_count) begin
      case (event_kind(check_index))
        KIND_OUTPUT: begin
          if (in_frame && position != FRAME_CYCLES)
            fail($sformatf("output frame restarts after %0d words", position));
          in_frame    = 1'b1;
          checking    = 1'b1;
          position    = 0;
          expect_set  = script[check_index][40];
          expect_live = script[check_index][41];
          expect_base = script[check_index][23:0] * FRAME_CYCLES;
          frames_seen++;
          if (expect_live)
            live_frames++;
        end
        KIND_QUIET: begin
          in_frame = 1'b0;
          checking = 1'b1;
        end
        KIND_END: begin
          end_cycle = edge_count;
        end
        default: ;
      endcase
      check_index++;
    end
  endtask

  task automatic check_outputs();
    logic [31:0] want_data;
    logic        want_first;
    logic        want_set;
    logic        want_live;
    if (!checking)
      return;

    if (in_frame && position >= FRAME_CYCLES) begin
      fail("output frame longer than 512 cycles");
      in_frame = 1'b0;
    end

    if (in_frame) begin
      want_first = position == 0;
      want_set   = expect_set;
      want_live  = expect_live;
      want_data  = expect_live ? expect_words[expect_base + position] : 32'd0;
    end else begin
      want_first = 1'b0;
      want_set   = 1'b0;
      want_live  = 1'b0;
      want_data  = 32'd0;
    end

    if ({out_first, out_set, out_live} !== {want_first, want_set, want_live}) begin
      output_errors++;
      fail($sformatf("cycle %0d: first/set/live %b%b%b, expected %b%b%b (frame word %0d)",
                     edge_count, out_first, out_set, out_live, want_first, want_set, want_live,
                     position));
    end
    if (out_data !== want_data) begin
      output_errors++;
      if (output_errors <= 10)
        fail($sformatf("cycle %0d: out_data %08x, expected %08x (frame word %0d, live %b)",
                       edge_count, out_data, want_data, position, want_live));
    end else if (in_frame && expect_live) begin
      live_words_ok++;
      element_ok[2 * (position / 128) + position % 2]++;
    end

    if (in_frame)
      position++;
  endtask

  // ==========================================================================
  // Configuration responses
  // ==========================================================================
  task automatic check_response();
    logic [23:0] expected;
    logic [23:0] alternative;
    if (!checking)
      return;

    if (!cfg_rvalid) begin
      if (cfg_rdata !== 24'd0)
        fail($sformatf("cycle %0d: cfg_rdata %06x without cfg_rvalid", edge_count, cfg_rdata));
      if (outstanding && edge_count - issued_at >= ACCESS_BOUND) begin
        fail($sformatf("cycle %0d: no cfg_rvalid %0d cycles after the request at %0d",
                       edge_count, edge_count - issued_at, issued_at));
        outstanding = 1'b0;
      end
      return;
    end

    if (!outstanding) begin
      fail($sformatf("cycle %0d: cfg_rvalid without a request", edge_count));
      return;
    end

    expected    = current_access[47:24];
    alternative = current_access[23:0];
    if (cfg_rdata !== expected && cfg_rdata !== alternative)
      fail($sformatf("cycle %0d: %s of %03x answered %06x, expected %06x%s",
                     edge_count, current_access[88] ? "write" : "read", current_access[82:72],
                     cfg_rdata, expected,
                     expected == alternative ? "" : $sformatf(" or %06x", alternative)));
    outstanding = 1'b0;
    answered_at = edge_count;
    accesses_done++;
    if (edge_count - issued_at > longest_wait)
      longest_wait = edge_count - issued_at;
  endtask

  // ==========================================================================
  // Drive
  // ==========================================================================
  // Events of cycle c are driven after edge c-1, so that edge c samples them.
  task automatic apply_drive_events(input int unsigned next_edge);
    while (event_cycle(drive_index) <= next_edge && event_kind(drive_index) != KIND_END) begin
      if (event_cycle(drive_index) == next_edge || event_kind(drive_index) == KIND_MODE) begin
        case (event_kind(drive_index))
          KIND_MODE: begin
            random_bc  = script[drive_index][40];
            random_cfg = script[drive_index][41];
          end
          KIND_RESET: begin
            reset_at     = next_edge;
            reset_until  = next_edge + 32'(script[drive_index][39:24]);
            frame_number = -1;
          end
          KIND_FRAME: begin
            frame_number = int'(script[drive_index][39:24]);
            frame_start  = next_edge;
            frame_set    = script[drive_index][40];
          end
          default: ;
        endcase
      end
      drive_index++;
    end
  endtask

  task automatic schedule_access();
    if (access_waiting || outstanding)
      return;
    if (access_list[access_index][91])
      return;
    current_access = access_list[access_index];
    if (current_access[89])
      access_due = answered_at + 1 + current_access[123:92];
    else
      access_due = current_access[123:92];
    access_waiting = 1'b1;
  endtask

  task automatic drive(input int unsigned next_edge);
    int unsigned slot;
    bit          in_reset;
    bit          ignored;

    // Inputs are ignored up to the first edge that samples rst_n high again
    in_reset = next_edge < reset_until;
    ignored  = next_edge <= reset_until;
    rst_n <= !in_reset;

    // Broadcast
    slot = next_edge - frame_start;
    if (!ignored && frame_number >= 0 && slot < SLOTS) begin
      bc_valid <= 1'b1;
      bc_first <= slot == 0;
      bc_set   <= frame_set;
      bc_data  <= frame_words[frame_number * SLOTS + int'(slot)];
    end else if (random_bc) begin
      bc_valid <= ignored ? 1'($urandom) : 1'b0;
      bc_first <= 1'($urandom);
      bc_set   <= 1'($urandom);
      bc_data  <= {16'($urandom), $urandom};
    end else begin
      bc_valid <= 1'b0;
      bc_first <= 1'b0;
      bc_data  <= '0;
    end

    // Configuration
    schedule_access();
    if (!ignored && access_waiting && access_due == next_edge) begin
      cfg_valid      <= 1'b1;
      cfg_write      <= current_access[88];
      cfg_addr       <= current_access[82:72];
      cfg_wdata      <= current_access[71:48];
      access_waiting = 1'b0;
      outstanding    = 1'b1;
      issued_at      = next_edge;
      access_index++;
    end else begin
      if (access_waiting && access_due < next_edge)
        fail($sformatf("access %0d due at %0d is late", access_index, access_due));
      cfg_valid <= ignored && random_cfg ? 1'($urandom) : 1'b0;
      if (random_cfg) begin
        cfg_write <= 1'($urandom);
        cfg_addr  <= 11'($urandom);
        cfg_wdata <= 24'($urandom);
      end
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  longint unsigned watchdog_cycles = 400_000;

  task automatic finish_run();
    int unsigned lowest;
    real         msps;
    lowest = element_ok[0];
    for (int element = 1; element < ELEMENTS; element++)
      if (element_ok[element] < lowest)
        lowest = element_ok[element];
    if (live_frames > 0) begin
      msps = 1000.0 * real'(lowest) / (real'(live_frames) * FRAME_CYCLES * period_ns);
      if (test_name == "workload")
        $display("FIGURE element_msps %0.1f", msps);
    end
    $display("FIGURE cycles %0d", edge_count);
    if (access_waiting || !access_list[access_index][91])
      fail($sformatf("access %0d never issued", access_index));
    $display("SUMMARY %s: %0d errors; %0d output frames (%0d live), %0d live words, %0d accesses answered (longest wait %0d), %0d cut by reset",
             test_name, errors, frames_seen, live_frames, live_words_ok, accesses_done, longest_wait,
             accesses_cut);
    if (errors == 0 && frames_seen > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    case_dir = {"tests/cases/slice_", test_name};
    load_case();
    for (int element = 0; element < ELEMENTS; element++)
      element_ok[element] = 0;
    apply_drive_events(1);
    drive(1);

    forever begin
      @(posedge clk);
      #(INPUT_DELAY_NS);
      edge_count++;

      apply_expectations();
      if (edge_count >= end_cycle)
        break;
      check_outputs();
      check_response();

      // The reset acts one edge after the edge that first samples it, and
      // an access without cfg_rvalid by then is dropped.
      if (outstanding && reset_at != 0 && edge_count == reset_at + 1) begin
        if (!current_access[90])
          fail($sformatf("reset at %0d meets the access of cycle %0d", reset_at, issued_at));
        outstanding = 1'b0;
        accesses_cut++;
      end

      apply_drive_events(edge_count + 1);
      drive(edge_count + 1);
    end
    finish_run();
  end

  initial begin
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    repeat (watchdog_cycles) @(posedge clk);
    fail($sformatf("watchdog: %s still running after %0d cycles", test_name, watchdog_cycles));
    $display("BENCH FAIL %s: watchdog", test_name);
    $finish;
  end

endmodule
