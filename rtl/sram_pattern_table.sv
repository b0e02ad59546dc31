// Pattern table of one lane, a fakeram_256x64, on clk_dp behind a clock gate
// that its chip enable opens, so its clock pin sees an edge only in a cycle
// that reads or writes the table.
module sram_pattern_table (
  input  logic        clock,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  input  logic        scan_en
);

  logic gated_clock;

  cell_clock_gate u_gate (
    .clock       (clock),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clock (gated_clock)
  );

  fakeram_256x64 u_macro (
    .clk     (gated_clock),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
