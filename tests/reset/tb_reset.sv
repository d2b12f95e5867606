// ============================================================================
// tb_reset.sv : unknowns after reset and first switch-over
// ============================================================================

`timescale 1ns/1ps

module tb_reset;

  localparam int LIVE_FRAMES   = 6;
  localparam int TIMEOUT_CYCLES = 600_000;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;

  logic        cin_valid = 1'b0;
  logic        cin_ready;
  logic [47:0] cin_data = '0;
  logic [6:0]  cin_carrier = '0;
  logic [3:0]  cin_subch = '0;
  logic [2:0]  cin_pair = '0;
  logic        cin_last = 1'b0;

  logic        hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic [10:0] scan_out;

  always #0.5 clk = ~clk;
  initial begin
    #0.3;
    forever #2 hclk = ~hclk;
  end

  aurochs_dbf u_dut (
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
    .ahb_hsel      (hsel),
    .ahb_haddr     (haddr),
    .ahb_htrans    (htrans),
    .ahb_hwrite    (hwrite),
    .ahb_hsize     (3'b010),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (hwdata),
    .ahb_hready    (hreadyout),
    .ahb_hreadyout (hreadyout),
    .ahb_hresp     (hresp),
    .ahb_hrdata    (hrdata),
    .scan_en       (1'b0),
    .scan_in       (11'b0),
    .scan_out      (scan_out)
  );

  wire [127:0] tx_data = u_dut.u_phy.tx_data;
  wire [15:0]  tx_ctrl = u_dut.u_phy.tx_ctrl;

  // ==========================================================================
  // Monitors
  // ==========================================================================

  int  cycle = 0;
  bit  out_of_reset = 1'b0;
  bit  switched = 1'b0;
  int  last_marker = -1;
  int  live_cycles = 0;
  int  control_unknown = 0;
  int  data_unknown = 0;
  int  first_unknown = -1;
  int  scan_unknown = 0;
  bit  stitched = 1'b0;

  // In a stitched netlist scan_out carries the last flop of each chain, a
  // data register that no reset clears, so it is judged in live cycles with
  // tx_data there instead of with the control outputs.
  wire [10:0] control_scan_out = stitched ? 11'b0 : scan_out;

  initial stitched = $test$plusargs("stitched");

  always @(posedge clk) begin
    cycle++;
    if (out_of_reset && $isunknown({cin_ready, hreadyout, hresp, tx_ctrl, control_scan_out})) begin
      if (control_unknown < 5)
        $display("unknown control output at cycle %0d: cin_ready %b hreadyout %b hresp %b tx_ctrl %h scan_out %b",
                 cycle, cin_ready, hreadyout, hresp, tx_ctrl, scan_out);
      control_unknown++;
    end

    // A muted frame starts with the alignment word, so the first frame start
    // without one is the first live cycle.
    if (switched && tx_ctrl === 16'hFFFF)
      last_marker = cycle;
    if (switched && last_marker >= 0 && cycle >= last_marker + 512) begin
      live_cycles++;
      if ($isunknown(tx_data)) begin
        if (first_unknown < 0) begin
          first_unknown = cycle;
          $display("unknown tx_data at cycle %0d, live cycle %0d: %h", cycle, live_cycles, tx_data);
        end
        data_unknown++;
      end
      if (stitched && $isunknown(scan_out)) begin
        if (scan_unknown == 0)
          $display("unknown scan_out at cycle %0d, live cycle %0d: %b", cycle, live_cycles, scan_out);
        scan_unknown++;
      end
    end
  end

  // ==========================================================================
  // Bus and stream
  // ==========================================================================

  int bus_errors = 0;

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    @(posedge hclk);
    #0.2;
    hsel   = 1'b1;
    haddr  = address;
    htrans = 2'b10;
    hwrite = 1'b1;
    do @(posedge hclk); while (!hreadyout);
    #0.2;
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    do @(posedge hclk); while (!hreadyout);
    if (hresp !== 1'b0) begin
      bus_errors++;
      $display("write %h answered %b", address, hresp);
    end
  endtask

  task automatic send_beat(input logic [6:0] carrier, input logic [3:0] subch, input logic [2:0] pair,
                           input logic last);
    #0.1;
    cin_valid   = 1'b1;
    cin_carrier = carrier;
    cin_subch   = subch;
    cin_pair    = pair;
    cin_last    = last;
    cin_data    = {$urandom, $urandom};
    do @(posedge clk); while (!cin_ready);
    #0.1;
    cin_valid = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Set 1 uses carrier 2 on layer 0 (slots 0 to 3) and carrier 3 on layer 1
  // (slots 8 and 9). Nothing else is written, so every other word of every
  // memory stays unknown.
  localparam logic [11:0] RECORD [2] = '{{1'b1, 1'b0, 6'd0, 4'd3}, {1'b1, 1'b1, 6'd8, 4'd1}};
  localparam int USED_SLOTS [6] = '{0, 1, 2, 3, 8, 9};

  string check_name = "reset_sim";

  initial begin
    void'($value$plusargs("check=%s", check_name));
    $assertoff;
    repeat (20) @(posedge clk);
    #0.2;
    rst_n   = 1'b1;
    hresetn = 1'b1;
    repeat (4) @(posedge clk);
    out_of_reset = 1'b1;
    $asserton;

    send_beat(7'd0, 4'd0, 3'd0, 1'b1);

    // Complete set 1, as software must load it after a reset
    for (int carrier = 0; carrier < 128; carrier++)
      write(16'h0200 + 16'(4 * carrier), (carrier == 2 || carrier == 3) ? 32'(RECORD[carrier - 2]) : 32'h0);
    for (int slice = 0; slice < 4; slice++)
      for (int element = 0; element < 8; element++)
        for (int slot = 0; slot < 64; slot++)
          for (int layer = 0; layer < 2; layer++)
            write(16'(16'h2000 * (slice + 1)) + 16'(4 * {element[2:0], slot[5:0], layer[0]}),
                  {8'b0, 12'($urandom_range(0, 2047)), 12'($urandom_range(0, 2047))});
    for (int branch = 0; branch < 64; branch++)
      for (int tap = 0; tap < dbf_pkg::TAPS_DEFAULT; tap++)
        write(16'hB000 + 16'(4 * {branch[5:0], tap[2:0]}), 32'($urandom_range(0, 4095)));

    write(16'h0008, 32'h1);
    switched = 1'b1;

    // One block of both carriers, then the output runs on zero blocks
    for (int pair = 0; pair < 8; pair++) begin
      for (int subch = 0; subch < 4; subch++)
        send_beat(7'd2, 4'(subch), 3'(pair), 1'b0);
      for (int subch = 0; subch < 2; subch++)
        send_beat(7'd3, 4'(subch), 3'(pair), 1'(pair == 7 && subch == 1));
    end

    while (live_cycles < LIVE_FRAMES * 512 && cycle < TIMEOUT_CYCLES)
      @(posedge clk);

    if (live_cycles < LIVE_FRAMES * 512)
      $display("CHECK %s FAIL never-live 0X (%0d live cycles by cycle %0d)", check_name, live_cycles, cycle);
    else if (control_unknown + data_unknown + scan_unknown + bus_errors > 0)
      $display("CHECK %s FAIL %0dX 0X (control %0d, tx_data %0d from cycle %0d, %sbus errors %0d)",
               check_name, control_unknown + data_unknown + scan_unknown, control_unknown, data_unknown,
               first_unknown, stitched ? $sformatf("live scan_out %0d, ", scan_unknown) : "", bus_errors);
    else
      $display("CHECK %s PASS 0X 0X (%0d live cycles from cycle %0d%s)", check_name, live_cycles, last_marker + 512,
               stitched ? ", scan_out judged in live cycles" : "");
    $finish;
  end

endmodule
