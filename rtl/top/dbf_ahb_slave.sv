// ============================================================================
// dbf_ahb_slave.sv : AHB-Lite slave and hclk-domain registers
// ============================================================================

module dbf_ahb_slave (
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        scan_en,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // Crossing
  output logic        launch,
  output logic [13:0] launch_addr,
  output logic        launch_write,
  output logic [31:0] launch_wdata,
  input  logic        reply_valid,
  input  logic [31:0] reply_rdata,
  input  logic        reply_err,
  input  logic        clk_ready
);

  typedef enum logic [2:0] {
    IDLE,
    LOCAL,
    LAUNCH,
    WAIT,
    ERROR1,
    ERROR2
  } state_t;

  state_t      state;
  logic        transfer;
  logic [15:0] addr;
  logic        is_id;
  logic        is_scratch;
  logic        is_ro_reg;
  logic        is_clk_reg;
  logic        is_slot_map;
  logic        is_slice;
  logic        is_coef_all;
  logic        mapped;
  logic        clk_domain;
  logic        bad;
  logic        scratch_write;
  logic [31:0] scratch;
  logic        ready_q;

  // Address decode
  assign addr        = ahb_haddr;
  assign is_id       = (addr == 16'h0000);
  assign is_scratch  = (addr == 16'h0004);
  assign is_ro_reg   = (addr == 16'h000C) || (addr == 16'h0014);
  assign is_clk_reg  = (addr == 16'h0008) || (addr == 16'h000C) || (addr == 16'h0010) || (addr == 16'h0014);
  assign is_slot_map = (addr[15:9] == 7'b0000001);
  assign is_slice    = (addr[15:13] >= 3'd1) && (addr[15:13] <= 3'd4) && !(addr[12] && addr[11]);
  assign is_coef_all = (addr[15:13] == 3'd5) && (addr[12:11] == 2'b10);
  assign mapped      = is_id || is_scratch || is_clk_reg || is_slot_map || is_slice || is_coef_all;
  assign clk_domain  = is_clk_reg || is_slot_map || is_slice || is_coef_all;

  assign bad = (ahb_hsize != 3'b010)
            || (addr[1:0] != 2'b00)
            || !mapped
            || (ahb_hwrite && (is_id || is_ro_reg))
            || (!ahb_hwrite && is_coef_all)
            || (clk_domain && !clk_ready);

  // Transfer sequence
  // hreadyout is held low while the slave is in reset, so a transfer in the
  // first cycles after hresetn rises waits instead of being lost.
  assign ahb_hreadyout = ready_q && hrst_n;
  assign transfer      = ahb_hsel && ahb_htrans[1] && ahb_hready && ahb_hreadyout;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      state         <= IDLE;
      ready_q       <= 1'b1;
      ahb_hresp     <= 1'b0;
      ahb_hrdata    <= '0;
      scratch_write <= 1'b0;
      launch        <= 1'b0;
    end else begin
      launch        <= 1'b0;
      scratch_write <= 1'b0;
      case (state)
        ERROR1: begin
          state         <= ERROR2;
          ready_q       <= 1'b1;
          ahb_hresp     <= 1'b1;
        end
        LAUNCH: begin
          state  <= WAIT;
          launch <= 1'b1;
        end
        WAIT: begin
          if (!clk_ready || (reply_valid && reply_err)) begin
            state         <= ERROR1;
            ready_q       <= 1'b0;
            ahb_hresp     <= 1'b1;
          end else if (reply_valid) begin
            state         <= IDLE;
            ready_q       <= 1'b1;
            ahb_hrdata    <= reply_rdata;
          end
        end
        default: begin
          ahb_hresp  <= 1'b0;
          ahb_hrdata <= '0;
          state      <= IDLE;
          if (transfer) begin
            if (bad) begin
              state         <= ERROR1;
              ready_q       <= 1'b0;
              ahb_hresp     <= 1'b1;
            end else if (clk_domain) begin
              state         <= LAUNCH;
              ready_q       <= 1'b0;
            end else if (ahb_hwrite) begin
              state         <= LOCAL;
              scratch_write <= 1'b1;
            end else begin
              state      <= LOCAL;
              ahb_hrdata <= is_id ? dbf_pkg::ID_VALUE : (scratch_write ? ahb_hwdata : scratch);
            end
          end
        end
      endcase
    end
  end

  // SCRATCH
  // The gate is open during reset to clear the register.
  logic scratch_clock;

  dbf_clock_gate u_scratch_gate (
    .clk     (hclk),
    .en      (scratch_write || !hrst_n),
    .test_en (scan_en),
    .gclk    (scratch_clock)
  );

  always_ff @(posedge scratch_clock) begin
    if (!hrst_n)
      scratch <= '0;
    else
      scratch <= ahb_hwdata;
  end

  // Request held for the crossing
  logic address_clock;
  logic wdata_clock;

  dbf_clock_gate u_address_gate (
    .clk     (hclk),
    .en      (transfer),
    .test_en (scan_en),
    .gclk    (address_clock)
  );

  dbf_clock_gate u_wdata_gate (
    .clk     (hclk),
    .en      (state == LAUNCH),
    .test_en (scan_en),
    .gclk    (wdata_clock)
  );

  always_ff @(posedge address_clock) begin
    launch_addr  <= addr[15:2];
    launch_write <= ahb_hwrite;
  end

  always_ff @(posedge wdata_clock) begin
    launch_wdata <= launch_write ? ahb_hwdata : 32'b0;
  end

endmodule
