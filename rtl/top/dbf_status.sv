// ============================================================================
// dbf_status.sv : lock synchronizer, event flags and counters
// ============================================================================

module dbf_status (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        phy_lock,
  input  logic        underflow,
  input  logic        dropped,
  input  logic [2:0]  flags_clear,
  output logic        lock,
  output logic [2:0]  flags,
  output logic [15:0] drop_count,
  output logic [15:0] underflow_count
);

  logic lock_q;
  logic lock_lost;
  logic drop_full;
  logic underflow_full;

  // PHY lock
  dbf_sync u_lock_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (phy_lock),
    .q     (lock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      lock_q <= 1'b0;
    else
      lock_q <= lock;
  end

  assign lock_lost = lock_q && !lock;

  // Flags, set wins over clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags <= 3'b0;
    end else begin
      flags[0] <= underflow || (flags[0] && !flags_clear[0]);
      flags[1] <= dropped || (flags[1] && !flags_clear[1]);
      flags[2] <= lock_lost || (flags[2] && !flags_clear[2]);
    end
  end

  // Saturating counters
  // The full flags are set on the step to 16'hFFFF, which keeps the
  // comparison off the increment path. Each counter is clocked only with its
  // event, and its gate is open during reset to clear it.
  logic drop_clock;
  logic underflow_clock;

  dbf_clock_gate u_drop_gate (
    .clk     (clk),
    .en      (dropped || !rst_n),
    .test_en (scan_en),
    .gclk    (drop_clock)
  );

  dbf_clock_gate u_underflow_gate (
    .clk     (clk),
    .en      (underflow || !rst_n),
    .test_en (scan_en),
    .gclk    (underflow_clock)
  );

  always_ff @(posedge drop_clock) begin
    if (!rst_n) begin
      drop_count <= '0;
      drop_full  <= 1'b0;
    end else begin
      if (!drop_full)
        drop_count <= drop_count + 16'd1;
      if (drop_count == 16'hFFFE)
        drop_full <= 1'b1;
    end
  end

  always_ff @(posedge underflow_clock) begin
    if (!rst_n) begin
      underflow_count <= '0;
      underflow_full  <= 1'b0;
    end else begin
      if (!underflow_full)
        underflow_count <= underflow_count + 16'd1;
      if (underflow_count == 16'hFFFE)
        underflow_full <= 1'b1;
    end
  end

endmodule
