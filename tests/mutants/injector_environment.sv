// The proof's assumptions on the injector's inputs, checked in every cycle of
// a bench run after the first reset
module injector_environment (
  input logic clk,
  input logic rst,
  input logic restart,
  input logic locked,
  input logic begin_zero,
  input logic word_valid,
  input logic word_crossing
);

  logic shift;
  logic started = 1'b0;
  logic armed = 1'b0;
  logic loaded = 1'b1;
  logic locked_before = 1'b0;
  logic reset_before = 1'b0;
  logic [5:0] since_shift = 6'd0;
  int crossings = 0;
  int lock_rises = 0;
  int violations = 0;
  int closest = 63;
  int spacing;

  // +environment_spacing raises the bound, to see the check fail
  initial begin
    if (!$value$plusargs("environment_spacing=%d", spacing)) begin
      spacing = 32;
    end
  end

  assign shift = begin_zero | (word_valid & word_crossing);

  always @(posedge clk) begin
    started <= started | rst;
    locked_before <= locked;
    reset_before <= rst | restart;
    since_shift <= shift ? 6'd0 : ((since_shift == 6'd63) ? 6'd63 : since_shift + 6'd1);
    armed <= (rst | restart) ? 1'b0 : (locked ? 1'b0 : (armed | shift));
    loaded <= (rst | restart) ? 1'b1 : (shift ? 1'b0 : loaded);

    if (started) begin
      if (word_valid && word_crossing && !loaded) begin
        crossings <= crossings + 1;
        if (int'(since_shift) < closest) begin
          closest <= int'(since_shift);
        end
        if (int'(since_shift) < spacing) begin
          violations <= violations + 1;
          if (violations < 5) begin
            $display("ENVIRONMENT %m: crossing %0d cycles after a boundary at %0t", since_shift, $time);
          end
        end
      end
      if (reset_before && locked) begin
        violations <= violations + 1;
        if (violations < 5) begin
          $display("ENVIRONMENT %m: locked in the cycle after a reset or restart at %0t", $time);
        end
      end
      if (locked && !locked_before && !reset_before) begin
        lock_rises <= lock_rises + 1;
        if (!armed) begin
          violations <= violations + 1;
          if (violations < 5) begin
            $display("ENVIRONMENT %m: lock with no boundary since the reset or restart at %0t", $time);
          end
        end
      end
    end
  end

  final $display("ENVIRONMENT %m: %0d crossings, %0d lock rises, %0d violations, closest crossing %0d cycles",
                 crossings, lock_rises, violations, closest);

endmodule

bind injector injector_environment u_environment (.*);
