// Running hash of every output of rangeley_eia, printed every 16,384 samples
module port_trace (
  input logic        clk_g4,
  input logic        clk_g3,
  input logic        hclk,
  input logic        scan_clk,
  input logic [55:0] phy_tx0_data,
  input logic        phy_tx0_valid,
  input logic [55:0] phy_tx1_data,
  input logic        phy_tx1_valid,
  input logic [55:0] phy_tx2_data,
  input logic        phy_tx2_valid,
  input logic [55:0] phy_tx3_data,
  input logic        phy_tx3_valid,
  input logic        ahb_hreadyout,
  input logic [31:0] ahb_hrdata,
  input logic        ahb_hresp,
  input logic        trig_out,
  input logic [15:0] scan_out
);

  logic [319:0] outputs;
  logic [63:0] hash = 64'hcbf29ce484222325;
  longint samples = 0;

  assign outputs = {41'd0, phy_tx0_data, phy_tx0_valid, phy_tx1_data, phy_tx1_valid, phy_tx2_data, phy_tx2_valid,
                    phy_tx3_data, phy_tx3_valid, ahb_hreadyout, ahb_hrdata, ahb_hresp, trig_out, scan_out};

  always @(negedge clk_g4 or negedge clk_g3 or negedge hclk or negedge scan_clk) begin
    logic [63:0] next;
    next = hash;
    for (int i = 0; i < 5; i++) begin
      next = (next ^ outputs[64*i +: 64]) * 64'h100000001b3;
    end
    hash <= next;
    samples <= samples + 1;
    if (samples % 16384 == 16383) begin
      $display("TRACE %0d %0t %h", samples + 1, $time, next);
    end
  end

  final $display("TRACE end %0d %h", samples, hash);

endmodule

bind rangeley_eia port_trace u_port_trace (.*);
