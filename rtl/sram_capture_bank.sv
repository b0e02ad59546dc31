// Capture bank, a fakeregfile_128x64 written on clk_dp and read on hclk.
// Each clock pin has its own clock gate, enabled by that port's own enable,
// so the pins see a clock edge only in a cycle that writes or reads.
module sram_capture_bank (
  input  logic        write_clock,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_clock,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        scan_en
);

  logic write_gated_clock;
  logic read_gated_clock;

  // The macro acts only on an edge with its enable high, and both gates open
  // on exactly those edges, so the bank behaves as with free clocks.
  cell_clock_gate u_write_gate (
    .clock       (write_clock),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clock (write_gated_clock)
  );

  cell_clock_gate u_read_gate (
    .clock       (read_clock),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clock (read_gated_clock)
  );

  // Whole words only, so the mask pins need no hold buffers of their own
  fakeregfile_128x64 u_macro (
    .wclk      (write_gated_clock),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_gated_clock),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
