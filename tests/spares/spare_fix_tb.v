// Bench for tests/spares/spare_fix.v on the cells' Liberty models: random
// enable, reset and data for 4,000 cycles against a reference model. The flops
// start unknown; from the first reset on, each output must equal the model's
// at every cycle. Prints one line a result and "spare fix PASS" or
// "spare fix FAIL".
`timescale 1ns/1ps
module spare_fix_tb;
    reg clk = 1'b0, rst = 1'b1, en = 1'b0, d = 1'b0, d2 = 1'b0, a = 1'b0, b = 1'b0;
    wire value_q, stage_q, xor_y, and_y;
    reg  value_m, stage_m;
    integer cycle, errors, seed, loads, holds;

    spare_fix dut (.clk(clk), .rst(rst), .en(en), .d(d), .d2(d2), .a(a), .b(b),
                   .value_q(value_q), .stage_q(stage_q), .xor_y(xor_y), .and_y(and_y));

    always #0.5 clk = ~clk;

    task check(input [8*8-1:0] name, input got, input want);
        if (got !== want) begin
            errors = errors + 1;
            if (errors <= 10)
                $display("mismatch at cycle %0d: %0s is %b, model %b", cycle, name, got, want);
        end
    endtask

    initial begin
        errors = 0; seed = 1; loads = 0; holds = 0;
        value_m = 1'bx; stage_m = 1'bx;
        for (cycle = 0; cycle < 4000; cycle = cycle + 1) begin
            // inputs change away from the rising edge
            @(negedge clk);
            rst = (cycle < 2) ? 1'b1 : (($random(seed) & 63) == 0);
            en  = $random(seed); d = $random(seed); d2 = $random(seed);
            a   = $random(seed); b = $random(seed);
            #0.1;
            check("xor_y", xor_y, a ^ b);
            check("and_y", and_y, a & b);
            @(posedge clk);
            value_m = rst ? 1'b0 : (en ? d : value_m);
            stage_m = rst ? 1'b0 : d2;
            if (!rst && en) loads = loads + 1;
            if (!rst && !en) holds = holds + 1;
            #0.1;
            check("value_q", value_q, value_m);
            check("stage_q", stage_q, stage_m);
        end
        $display("cycles 4000, loads %0d, holds %0d, mismatches %0d", loads, holds, errors);
        if (errors == 0) $display("spare fix PASS");
        else             $display("spare fix FAIL");
        $finish;
    end
endmodule
