// Both head builders of injector_pair, under the inputs that the lane gives
module injector_pair_miter
  import rangeley_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        gen3,
  input  logic        restart,
  input  logic        locked,
  input  logic        inj_start,
  input  logic        inj_stop,
  input  logic [63:0] table_data,
  input  logic        begin_zero,
  input  logic        word_valid,
  input  logic        word_crossing,
  input  logic [7:0]  word_symbol,
  input  logic [10:0] word_trit_base,
  input  logic [1:0]  word_boundary_group,
  input  logic [1:0]  word_last_group,
  input  logic [7:0]  encoder_parity [4]
);

  logic table_read;
  logic [7:0] table_addr;
  logic encoder_valid;
  logic [47:0] encoder_data;
  logic encoder_first;
  logic encoder_last;
  logic [4:0] event_start [4];
  logic [4:0] event_end [4];
  logic [1:0] event_kind [4];
  logic [7:0] event_value [4];
  logic [3:0] parity_index;
  logic [7:0] parity [4];
  logic [4:0] trit_current_end;
  logic boundary;
  logic [2:0] boundary_symbol;
  logic [1:0] boundary_group;
  logic [47:0] head_symbols;
  logic [55:0] head_trits;
  logic [47:0] mutant_head_symbols;
  logic [55:0] mutant_head_trits;
  logic busy;
  logic done;
  logic aborted;
  logic overflow;
  logic [15:0] codeword;
  logic count_event;
  logic head_building;
  logic mutant_head_building;
  logic [3:0] head_step;
  logic [3:0] mutant_head_step;
  logic abort_now;

  injector_pair u_pair (
    .*,
    .head_building_out        (head_building),
    .mutant_head_building_out (mutant_head_building),
    .head_step_out            (head_step),
    .mutant_head_step_out     (mutant_head_step),
    .abort_out                (abort_now)
  );

  // Lane history
  // armed is set by a boundary while unlocked, and loaded stays set from a
  // reset or restart until the next boundary.
  logic shift;
  logic first;
  logic second;
  logic armed;
  logic loaded;
  logic shifted;
  logic locked_before;
  logic rst_before;
  logic restart_before;
  logic [5:0] since_shift;

  assign shift = begin_zero | (word_valid & word_crossing);

  initial first = 1'b1;
  initial second = 1'b0;
  initial armed = 1'b0;
  initial loaded = 1'b1;
  initial shifted = 1'b0;
  initial since_shift = 6'd0;
  initial locked_before = 1'b0;
  initial rst_before = 1'b0;
  initial restart_before = 1'b0;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    second <= first;
    locked_before <= locked;
    rst_before <= rst;
    restart_before <= restart;
    since_shift <= shift ? 6'd0 : ((since_shift == 6'd63) ? 6'd63 : since_shift + 6'd1);
    armed <= (rst | restart) ? 1'b0 : (locked ? 1'b0 : (armed | shift));
    loaded <= (rst | restart) ? 1'b1 : (shift ? 1'b0 : loaded);
    shifted <= rst ? 1'b0 : (shift ? 1'b1 : (abort_now ? 1'b0 : shifted));
  end

  // Assumptions on the lane
  // A codeword spans at least 39.6 receive words (1,584 bits in Gen 3), so a
  // crossing comes 32 cycles or more after the previous boundary unless a
  // reset or restart moved the stream in between. The aligner is unlocked
  // after a reset or restart, and locks only on a syndrome result, which
  // needs a boundary first.
  always_comb begin
    if (first || second) begin
      assume (rst);
    end
    if (!first && (rst_before || restart_before)) begin
      assume (!locked);
    end
`ifndef WITHOUT_LOCK
    if (!first && locked && !locked_before) begin
      assume (armed);
    end
`endif
`ifndef WITHOUT_SPACING
    if (word_valid && word_crossing && !loaded) begin
      assume (since_shift >= 6'd32);
    end
`endif
  end

  // Step of the second builder while both build
  // Mutant 106 takes the four groups of each item in the order 2, 1, 0, 3.
  logic [3:0] expected_step;

`ifdef MUTANT_106
  assign expected_step = {head_step[3:2], 2'(2'd2 - head_step[1:0])};
`else
  assign expected_step = head_step;
`endif

  // Lemmas for the induction, then the goal: a boundary word reads the same
  // head from both
  // Both builders are at step k when the last boundary was k cycles ago, and
  // both heads are equal once each item's four steps are done.
  always_comb begin
    if (!first && !second) begin
`ifndef WITHOUT_LEMMAS
      assert (!armed || shifted);
      assert (!armed || !loaded);
      assert (!locked || locked_before || armed);
      assert (!(locked && locked_before && !rst_before && !restart_before) || (shifted && !loaded));
      assert (!busy || (shifted && !loaded));
      if (shifted && since_shift <= 6'd15) begin
        assert (head_building && head_step == since_shift[3:0]);
        assert (mutant_head_building && mutant_head_step == expected_step);
      end
      if (shifted && since_shift >= 6'd16) begin
        assert (!head_building && !mutant_head_building);
      end
      if (shifted && since_shift != 6'd0 && (since_shift[1:0] == 2'd0 || since_shift >= 6'd16)) begin
        assert (head_symbols == mutant_head_symbols && head_trits == mutant_head_trits);
      end
`endif
      if (boundary) begin
        assert (head_symbols == mutant_head_symbols);
        assert (head_trits == mutant_head_trits);
      end
    end
  end

endmodule
