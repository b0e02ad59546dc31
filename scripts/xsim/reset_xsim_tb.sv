// Four-state reset testbench: every control output known once the resets have acted
`timescale 1ns/1ps

module reset_xsim_tb;

  // Reset lengths are the specification's minimum. By the end of the dp_resetn
  // pulse both resets have passed their synchronizers, so outputs are checked
  // from there on.
  localparam realtime HRESET_LOW = 16.0;
  localparam realtime DP_RESET_LOW = 32.0;
  localparam realtime CHECK_FROM = 32.0;
  localparam realtime RUN_END = 632.0;
  localparam integer CONTROLS = 8;

  reg clk_g4 = 1'b0;
  reg clk_g3 = 1'b0;
  reg hclk = 1'b0;
  reg hresetn = 1'b0;
  reg dp_resetn = 1'b0;

  always #0.444 clk_g4 = !clk_g4;
  always #0.8 clk_g3 = !clk_g3;
  always #2.0 hclk = !hclk;

  initial begin
    #(HRESET_LOW);
    hresetn = 1'b1;
  end

  initial begin
    #(DP_RESET_LOW);
    dp_resetn = 1'b1;
  end

  // Receive ports
  // Words arrive with valid high in about three cycles of four, as on a link
  // that carries idle gaps, and change away from the sampling edge.
  reg [55:0] rx_data [0:3];
  reg [3:0] rx_valid = 4'b0000;
  integer seed = 7;
  integer lane;

  always @(negedge clk_g4) begin
    for (lane = 0; lane < 4; lane = lane + 1) begin
      rx_data[lane] = {$random(seed), $random(seed)};
      rx_valid[lane] = ($random(seed) & 3) != 0;
    end
  end

  wire [55:0] tx_data [0:3];
  wire [3:0] tx_valid;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire trig_out;
  wire [15:0] scan_out;

  rangeley_eia dut (
    .phy_rx0_data  (rx_data[0]),
    .phy_rx0_valid (rx_valid[0]),
    .phy_tx0_data  (tx_data[0]),
    .phy_tx0_valid (tx_valid[0]),
    .phy_rx1_data  (rx_data[1]),
    .phy_rx1_valid (rx_valid[1]),
    .phy_tx1_data  (tx_data[1]),
    .phy_tx1_valid (tx_valid[1]),
    .phy_rx2_data  (rx_data[2]),
    .phy_rx2_valid (rx_valid[2]),
    .phy_tx2_data  (tx_data[2]),
    .phy_tx2_valid (tx_valid[2]),
    .phy_rx3_data  (rx_data[3]),
    .phy_rx3_valid (rx_valid[3]),
    .phy_tx3_data  (tx_data[3]),
    .phy_tx3_valid (tx_valid[3]),
    .clk_g4        (clk_g4),
    .clk_g3        (clk_g3),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .dp_resetn     (dp_resetn),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'h0000),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (32'h0000_0000),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .trig_out      (trig_out),
    .scan_clk      (1'b0),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // Control outputs
  // They are sampled at every rising edge of the three functional clocks,
  // where the netlist's flops have settled from the edge before.
  function [8*16-1:0] control_name(input integer index);
    case (index)
      0: control_name = "ahb_hreadyout";
      1: control_name = "ahb_hresp";
      2: control_name = "trig_out";
      3: control_name = "phy_tx0_valid";
      4: control_name = "phy_tx1_valid";
      5: control_name = "phy_tx2_valid";
      6: control_name = "phy_tx3_valid";
      default: control_name = "scan_out";
    endcase
  endfunction

  function control_unknown(input integer index);
    case (index)
      0: control_unknown = ^ahb_hreadyout === 1'bx;
      1: control_unknown = ^ahb_hresp === 1'bx;
      2: control_unknown = ^trig_out === 1'bx;
      3: control_unknown = ^tx_valid[0] === 1'bx;
      4: control_unknown = ^tx_valid[1] === 1'bx;
      5: control_unknown = ^tx_valid[2] === 1'bx;
      6: control_unknown = ^tx_valid[3] === 1'bx;
      default: control_unknown = ^scan_out === 1'bx;
    endcase
  endfunction

  integer samples = 0;
  integer unknown_samples [0:CONTROLS-1];
  realtime first_unknown [0:CONTROLS-1];
  realtime last_unknown [0:CONTROLS-1];
  integer index;

  initial begin
    for (index = 0; index < CONTROLS; index = index + 1) begin
      unknown_samples[index] = 0;
      last_unknown[index] = -1.0;
    end
  end

  always @(posedge clk_g4 or posedge clk_g3 or posedge hclk) begin
    if ($realtime >= CHECK_FROM) begin
      samples = samples + 1;
    end
    for (index = 0; index < CONTROLS; index = index + 1) begin
      if (control_unknown(index)) begin
        last_unknown[index] = $realtime;
        if ($realtime >= CHECK_FROM) begin
          if (unknown_samples[index] == 0) begin
            first_unknown[index] = $realtime;
          end
          unknown_samples[index] = unknown_samples[index] + 1;
        end
      end
    end
  end

  integer failed;

  initial begin
    #(RUN_END);
    failed = 0;
    for (index = 0; index < CONTROLS; index = index + 1) begin
      if (unknown_samples[index] == 0) begin
        if (last_unknown[index] < 0.0) begin
          $display("%0s PASS, known at every sample", control_name(index));
        end else begin
          $display("%0s PASS, last unknown at %0.3f ns", control_name(index), last_unknown[index]);
        end
      end else begin
        failed = failed + 1;
        $display("%0s FAIL, unknown in %0d of %0d samples from %0.3f ns to %0.3f ns",
                 control_name(index), unknown_samples[index], samples,
                 first_unknown[index], last_unknown[index]);
      end
    end
    if (failed == 0) begin
      $display("XSIM PASS: %0d control outputs known in %0d samples from %0.1f to %0.1f ns",
               CONTROLS, samples, CHECK_FROM, RUN_END);
    end else begin
      $display("XSIM FAIL: %0d of %0d control outputs unknown after %0.1f ns", failed, CONTROLS, CHECK_FROM);
    end
    $finish;
  end

endmodule
