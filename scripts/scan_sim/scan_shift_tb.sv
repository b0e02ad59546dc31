// Scan shift testbench for the gate-level netlist
`timescale 1ns/1ps

module scan_shift_tb;

  // Chain lengths and polarity
  `include "scan_chains.svh"

  localparam integer EXTRA_SHIFTS = 100;
  localparam integer SHIFTS = LONGEST + EXTRA_SHIFTS;

  reg scan_clk = 1'b0;
  reg scan_mode = 1'b1;
  reg scan_en = 1'b1;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  reg [CHAINS-1:0] applied [1:SHIFTS];
  reg [31:0] lfsr [0:CHAINS-1];
  integer compared [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer unknowns [0:CHAINS-1];
  integer first_shift [0:CHAINS-1];
  reg first_expected [0:CHAINS-1];
  reg first_seen [0:CHAINS-1];
  integer chain;
  integer shift;
  integer failed;
  reg expected;
  reg seen;

  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      lfsr[chain] = 32'h1d872b41 ^ ((chain + 1) * 32'h9e3779b9);
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_shift[chain] = 0;
    end

    // The functional clocks are held low, so the clock muxes run on scan_clk only.
    #20;

    for (shift = 1; shift <= SHIFTS; shift = shift + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        lfsr[chain] = {lfsr[chain][30:0], 1'b0} ^ (lfsr[chain][31] ? 32'h04c11db7 : 32'h0);
        applied[shift][chain] = lfsr[chain][31];
      end
      scan_in = applied[shift];
      #5;
      scan_clk = 1'b1;
      #4;

      // After shift s a chain of length L shows the bit applied at shift s - L + 1.
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (shift >= chain_length(chain)) begin
          expected = applied[shift - chain_length(chain) + 1][chain] ^ chain_inverts(chain);
          seen = scan_out[chain];
          compared[chain] = compared[chain] + 1;
          if (seen !== expected) begin
            if (seen !== 1'b0 && seen !== 1'b1) begin
              unknowns[chain] = unknowns[chain] + 1;
            end
            if (mismatches[chain] == 0) begin
              first_shift[chain] = shift;
              first_expected[chain] = expected;
              first_seen[chain] = seen;
            end
            mismatches[chain] = mismatches[chain] + 1;
          end
        end
      end
      #1;
      scan_clk = 1'b0;
    end

    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (mismatches[chain] == 0 && compared[chain] > 0) begin
        $display("chain %0d length %0d %0s PASS, %0d bits compared", chain, chain_length(chain),
                 chain_inverts(chain) ? "inverting" : "non-inverting", compared[chain]);
      end else begin
        failed = failed + 1;
        $display({"chain %0d length %0d %0s FAIL, %0d of %0d bits wrong (%0d unknown), ",
                  "first after shift %0d: expected %b, got %b"},
                 chain, chain_length(chain), chain_inverts(chain) ? "inverting" : "non-inverting",
                 mismatches[chain], compared[chain], unknowns[chain], first_shift[chain],
                 first_expected[chain], first_seen[chain]);
      end
    end
    if (failed == 0) begin
      $display("SCAN SIM PASS: %0d chains, %0d shifts", CHAINS, SHIFTS);
    end else begin
      $display("SCAN SIM FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
