// ============================================================================
// tb_scan_shift_die.sv : shift a pattern through every die chain
// ============================================================================

`timescale 1ns/1ps

module tb_scan_shift_die;

  localparam int CHAINS  = 11;
  localparam int CLOCKS  = 2;
  localparam int PATTERN = 256;

  logic              clk  = 1'b0;
  logic              hclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // The two periods differ, so a chain clocked by the wrong clock shifts a
  // different number of times and fails.
  always #5 clk  = ~clk;
  always #7 hclk = ~hclk;

  aurochs_dbf u_dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .hclk          (hclk),
    .hresetn       (1'b1),
    .cin_valid     (1'b0),
    .cin_ready     (),
    .cin_data      (48'b0),
    .cin_carrier   (7'b0),
    .cin_subch     (4'b0),
    .cin_pair      (3'b0),
    .cin_last      (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'b0),
    .ahb_htrans    (2'b0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b0),
    .ahb_hburst    (3'b0),
    .ahb_hprot     (4'b0),
    .ahb_hwdata    (32'b0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Chains
  // ==========================================================================

  int    length [CHAINS];
  int    domain [CHAINS];
  int    longest [CLOCKS];
  int    edges [CLOCKS];
  bit    pattern [CHAINS][$];
  int    wrong [CHAINS];
  int    unknown [CHAINS];
  int    failures = 0;
  string clock_name [CLOCKS] = '{"clk", "hclk"};
  string check_name = "scan_shift_die";
  string summary = "";

  function automatic string read_chains();
    int    listed;
    string clock;

    if (!$value$plusargs("chains=%d", listed))
      return "no chain count";
    if (listed != CHAINS)
      return $sformatf("%0d chains listed for %0d scan ports", listed, CHAINS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1)
        return $sformatf("no length for chain %0d", chain);
      if (!$value$plusargs($sformatf("clock%0d=%%s", chain), clock))
        return $sformatf("no clock for chain %0d", chain);
      domain[chain] = -1;
      foreach (clock_name[index])
        if (clock == clock_name[index])
          domain[chain] = index;
      if (domain[chain] < 0)
        return $sformatf("chain %0d on unknown clock %s", chain, clock);
      if (length[chain] > longest[domain[chain]])
        longest[domain[chain]] = length[chain];
    end
    foreach (longest[index])
      if (longest[index] == 0)
        return $sformatf("no chain on %s", clock_name[index]);
    return "";
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Each clock shifts its own chains.  A chain starts unknown, so the first
  // bits out of a chain of length L are compared only from cycle L on.
  task automatic shift(int clock);
    for (int cycle = 0; cycle < longest[clock] + PATTERN; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (domain[chain] == clock) begin
          pattern[chain].push_back($urandom_range(0, 1));
          scan_in[chain] = pattern[chain][cycle];
        end
      end
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (domain[chain] == clock && cycle >= length[chain] && cycle < length[chain] + PATTERN) begin
          if ($isunknown(scan_out[chain]))
            unknown[chain]++;
          else if (scan_out[chain] !== pattern[chain][cycle - length[chain]])
            wrong[chain]++;
        end
      end
      if (clock == 0)
        @(posedge clk);
      else
        @(posedge hclk);
      edges[clock]++;
      #1;
    end
  endtask

  initial begin
    string problem;

    void'($value$plusargs("check=%s", check_name));
    problem = read_chains();
    if (problem != "") begin
      $display("CHECK %s FAIL - 0 (%s)", check_name, problem);
      $finish;
    end

    fork
      shift(0);
      shift(1);
    join

    for (int chain = 0; chain < CHAINS; chain++) begin
      failures += wrong[chain] + unknown[chain];
      summary = {summary, $sformatf("chain %0d: %0d flops on %s, %0d wrong, %0d unknown; ", chain,
                                    length[chain], clock_name[domain[chain]], wrong[chain], unknown[chain])};
    end
    $display("CHECK %s %s %0d 0 (%s%0d bits each, %0d clk and %0d hclk edges)", check_name,
             failures ? "FAIL" : "PASS", failures, summary, PATTERN, edges[0], edges[1]);
    $finish;
  end

endmodule
