// ============================================================================
// dbf_slot_buffer.sv : two-half frame store for the MAC
// ============================================================================

module dbf_slot_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        bc_valid,
  input  logic        bc_first,
  input  logic [47:0] bc_data,
  input  logic        bc_set,

  output logic        frame_start,
  output logic        frame_set,

  input  logic [5:0]  lookup_slot,
  output logic        lookup_used,

  input  logic        read_enable,
  input  logic [5:0]  read_slot,
  output logic [47:0] read_data
);

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  logic       write_half;
  logic [5:0] write_slot;
  logic       next_half;
  logic [5:0] next_slot;
  logic       read_half;
  logic       word_used;

  assign frame_start = bc_valid & bc_first;
  assign next_half   = frame_start ? ~write_half : write_half;
  assign next_slot   = frame_start ? 6'd0 : write_slot;
  assign word_used   = |bc_data;

  // Everything on the write side loads only with bc_valid, so the gate is its
  // enable. It stays open during reset so that the pointers and tags clear.
  logic write_clock;
  logic write_enable;

  assign write_enable = bc_valid | ~rst_n;

  dbf_clock_gate u_write_gate (
    .clk     (clk),
    .en      (write_enable),
    .test_en (scan_en),
    .gclk    (write_clock)
  );

  // Pointers and set tags
  // Each half keeps the set of the frame last written into it.
  logic [1:0] half_set;

  always_ff @(posedge write_clock) begin
    if (!rst_n) begin
      write_half <= 1'b0;
      write_slot <= 6'd0;
      read_half  <= 1'b0;
      half_set   <= 2'b00;
    end else begin
      write_half <= next_half;
      write_slot <= next_slot + 6'd1;
      if (frame_start) begin
        read_half           <= write_half;
        half_set[next_half] <= bc_set;
      end
    end
  end

  // Slot flags
  // A slot whose word is zero in both layers is neither written nor read,
  // and its flag tells the MAC to skip the weight reads as well. A flag is
  // read only after its half has taken a whole frame since reset, so the
  // flags need no reset, and the writes that reset lets through do no harm.
  logic [63:0] slot_used [2];

  always_ff @(posedge write_clock) begin
    slot_used[next_half][next_slot] <= word_used;
  end

  // The half written in the frame that just ended becomes the read half.
  assign frame_set = half_set[write_half];

  // The MAC asks for the slot of its next cycle, which lies in the new read
  // half when a frame starts.
  logic lookup_half;

  assign lookup_half = frame_start ? write_half : read_half;
  assign lookup_used = slot_used[lookup_half][lookup_slot];

  // --------------------------------------------------------------------------
  // Frame memory
  // --------------------------------------------------------------------------

  logic [63:0] memory_rdata;

  dbf_mem_rf_128x64 u_slot_buf_mem (
    .clk   (clk),
    .wen   (bc_valid & word_used),
    .waddr ({next_half, next_slot}),
    .wdata ({16'd0, bc_data}),
    .ren   (read_enable),
    .raddr ({read_half, read_slot}),
    .rdata (memory_rdata)
  );

  // Read register
  logic read_pending;
  logic read_clock;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_pending <= 1'b0;
    else
      read_pending <= read_enable;
  end

  dbf_clock_gate u_read_gate (
    .clk     (clk),
    .en      (read_pending),
    .test_en (scan_en),
    .gclk    (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= memory_rdata[47:0];
  end

endmodule
