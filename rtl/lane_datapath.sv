// Lane datapath. The transmit stream is the receive stream on an 11-register
// delay line, with symbol corrections XORed in at stage 6 and trit events at
// stage 9. Beside it, the analysis path packs the decoded bits into aligned
// words for the syndrome check and capture, and the correction path works out
// each word's changes from its codeword position, ahead of the merge stages.
module lane_datapath
  import rangeley_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [55:0] rx_data,
  input  logic        rx_valid,
  output logic [55:0] tx_data,
  output logic        tx_valid,
  input  logic        gen3,
  input  logic        rx_enable,
  input  logic        flush,
  input  logic        align_restart,
  input  logic [10:0] align_start,
  input  logic [3:0]  lock_count,
  input  logic [3:0]  unlock_count,
  input  logic        inj_start,
  input  logic        inj_stop,
  output logic        table_read,
  output logic [7:0]  table_addr,
  input  logic [63:0] table_data,
  output logic [63:0] capture_word,
  output logic        capture_valid,
  output logic        locked,
  output logic [10:0] offset,
  output logic        inj_busy,
  output logic        inj_done,
  output logic        inj_aborted,
  output logic        inj_overflow,
  output logic [15:0] inj_codeword,
  output logic        count_codeword,
  output logic        count_bad,
  output logic        count_event,
  output logic [2:0]  count_violations
);

  // Restart of the stream count
  // align_restart acts three cycles late, once the start position derived
  // from align_start has caught up with a value written with it. gen3 changes
  // one cycle after flush, so a flush waits one cycle more, until the start
  // position has been formed with the new codeword length.
  logic flush_late;
  logic [2:0] restart_delay;
  logic restart;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_late <= 1'b0;
      restart_delay <= 3'd0;
    end else begin
      flush_late <= flush;
      restart_delay <= {restart_delay[1:0], flush_late | align_restart};
    end
  end

  assign restart = restart_delay[2];

  // The word at stage 0 in the restart cycle keeps its old-stream position
  // and reaches stage 1 in the next cycle, after the analysis path has been
  // cleared. It is kept out of the gearbox, so that no aligned word of the
  // new hunt holds its bits and no aligned word of the old hunt is completed
  // with bits that were not received there.
  logic restart_passed;
  logic gearbox_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      restart_passed <= 1'b0;
    end else begin
      restart_passed <= restart;
    end
  end

  // Stage 0
  logic [55:0] raw0;
  logic valid0;

  rx_port u_rx_port (
    .clk       (clk),
    .rst       (rst),
    .rx_data   (rx_data),
    .rx_valid  (rx_valid),
    .rx_enable (rx_enable),
    .data      (raw0),
    .valid     (valid0)
  );

  // Stage 1: decode, raw trits kept
  logic [43:0] decoded;
  logic [3:0] decode_violation;

  for (genvar g = 0; g < 4; g++) begin : gen_decoder
    trit_decoder u_trit_decoder (
      .trits     (raw0[14*g +: 14]),
      .value     (decoded[11*g +: 11]),
      .violation (decode_violation[g])
    );
  end

  // Delay line, stages 1 to 5
  logic [55:0] raw [1:5];
  logic [43:0] bits [1:5];
  logic [3:0] violation1;
  logic valid [1:9];

  always_ff @(posedge clk) begin
    raw[1] <= raw0;
    bits[1] <= gen3 ? {4'd0, raw0[39:0]} : decoded;
    violation1 <= gen3 ? 4'd0 : decode_violation;
    for (int s = 2; s <= 5; s++) begin
      raw[s] <= raw[s-1];
      bits[s] <= bits[s-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 1; s <= 9; s++) begin
        valid[s] <= 1'b0;
      end
    end else begin
      valid[1] <= valid0;
      for (int s = 2; s <= 9; s++) begin
        valid[s] <= valid[s-1];
      end
    end
  end

  assign count_violations = valid[1] ? 3'(violation1[0]) + 3'(violation1[1]) + 3'(violation1[2]) + 3'(violation1[3]) : 3'd0;

  // Codeword position and alignment
  logic syndrome_done;
  logic syndrome_nonzero;
  logic result_dirty;
  logic result_valid;
  logic begin_zero;
  logic [10:0] position1;
  logic [5:0] position_word1;
  logic [5:0] position_bit1;
  logic [10:0] trit_base1;
  logic crossing1;
  logic [1:0] boundary_group1;
  logic [1:0] last_group1;
  logic dirty1;

  assign result_valid = syndrome_done & ~result_dirty;

  codeword_aligner u_codeword_aligner (
    .clk            (clk),
    .rst            (rst),
    .gen3           (gen3),
    .restart        (restart),
    .align_start    (align_start),
    .lock_count     (lock_count),
    .unlock_count   (unlock_count),
    .word_valid     (valid0),
    .result_valid   (result_valid),
    .result_bad     (syndrome_nonzero),
    .locked         (locked),
    .offset         (offset),
    .begin_zero     (begin_zero),
    .position       (position1),
    .position_word  (position_word1),
    .position_bit   (position_bit1),
    .trit_base      (trit_base1),
    .crossing       (crossing1),
    .boundary_group (boundary_group1),
    .last_group     (last_group1),
    .dirty          (dirty1)
  );

  assign count_codeword = result_valid;
  assign count_bad = result_valid & syndrome_nonzero;

  // Analysis path
  logic aligned_valid;
  logic [47:0] aligned_data;
  logic [5:0] aligned_index;
  logic aligned_first;
  logic aligned_last;
  logic aligned_violation;
  logic aligned_dirty;
  logic [5:0] aligned_sequence;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] syndrome [4];
  /* verilator lint_on UNUSEDSIGNAL */

  assign gearbox_valid = valid[1] & ~restart_passed;

  rx_gearbox u_rx_gearbox (
    .clk               (clk),
    .rst               (rst),
    .clear             (restart),
    .gen3              (gen3),
    .word_valid        (gearbox_valid),
    .word_bits         (bits[1]),
    .word_violation    (|violation1),
    .position_word     (position_word1),
    .position_bit      (position_bit1),
    .word_dirty        (dirty1),
    .aligned_valid     (aligned_valid),
    .aligned_data      (aligned_data),
    .aligned_index     (aligned_index),
    .aligned_first     (aligned_first),
    .aligned_last      (aligned_last),
    .aligned_violation (aligned_violation),
    .aligned_dirty     (aligned_dirty),
    .aligned_sequence  (aligned_sequence)
  );

  rs_syndrome u_rs_syndrome (
    .clk        (clk),
    .rst        (rst),
    .clear      (restart),
    .gen3       (gen3),
    .word_valid (aligned_valid),
    .word_data  (aligned_data),
    .word_first (aligned_first),
    .word_last  (aligned_last),
    .syndrome   (syndrome),
    .done       (syndrome_done),
    .nonzero    (syndrome_nonzero)
  );

  // Capture word, one cycle after the aligned word so that the last word
  // carries its codeword's syndrome result
  logic [47:0] capture_data;
  logic [5:0] capture_index;
  logic capture_locked;
  logic capture_violation;
  logic capture_running;
  logic [5:0] capture_sequence;

  always_ff @(posedge clk) begin
    capture_data <= aligned_data;
    capture_index <= aligned_index;
    capture_locked <= locked;
    capture_violation <= aligned_violation;
    capture_running <= inj_busy;
    capture_sequence <= aligned_sequence;
    result_dirty <= aligned_dirty;
  end

  always_ff @(posedge clk) begin
    if (rst | restart) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= aligned_valid;
    end
  end

  assign capture_word = {capture_sequence, capture_running, syndrome_done & syndrome_nonzero, capture_violation, capture_locked, capture_index, capture_data};

  // Correction path
  logic encoder_valid;
  logic [47:0] encoder_data;
  logic encoder_first;
  logic encoder_last;
  logic [7:0] encoder_parity [4];
  logic [4:0] event_start [4];
  logic [4:0] event_end [4];
  logic [1:0] event_kind [4];
  logic [7:0] event_value [4];
  logic [3:0] parity_index;
  logic [7:0] parity [4];
  logic [4:0] trit_current_end;
  logic boundary2;
  logic [2:0] boundary_symbol2;
  logic [1:0] boundary_group2;
  logic [47:0] head_symbols;
  logic [55:0] head_trits;
  logic [2:0] symbol_bit2;
  logic [43:0] correction5;

  injector u_injector (
    .clk                 (clk),
    .rst                 (rst),
    .gen3                (gen3),
    .restart             (restart),
    .locked              (locked),
    .inj_start           (inj_start),
    .inj_stop            (inj_stop),
    .table_read          (table_read),
    .table_addr          (table_addr),
    .table_data          (table_data),
    .begin_zero          (begin_zero),
    .word_valid          (valid[1]),
    .word_crossing       (crossing1),
    .word_symbol         (position1[10:3]),
    .word_trit_base      (trit_base1),
    .word_boundary_group (boundary_group1),
    .word_last_group     (last_group1),
    .encoder_valid       (encoder_valid),
    .encoder_data        (encoder_data),
    .encoder_first       (encoder_first),
    .encoder_last        (encoder_last),
    .encoder_parity      (encoder_parity),
    .event_start         (event_start),
    .event_end           (event_end),
    .event_kind          (event_kind),
    .event_value         (event_value),
    .parity_index        (parity_index),
    .parity              (parity),
    .trit_current_end    (trit_current_end),
    .boundary            (boundary2),
    .boundary_symbol     (boundary_symbol2),
    .boundary_group      (boundary_group2),
    .head_symbols        (head_symbols),
    .head_trits          (head_trits),
    .busy                (inj_busy),
    .done                (inj_done),
    .aborted             (inj_aborted),
    .overflow            (inj_overflow),
    .codeword            (inj_codeword),
    .count_event         (count_event)
  );

  rs_encoder u_rs_encoder (
    .clk        (clk),
    .rst        (rst),
    .gen3       (gen3),
    .word_valid (encoder_valid),
    .word_data  (encoder_data),
    .word_first (encoder_first),
    .word_last  (encoder_last),
    .parity     (encoder_parity)
  );

  always_ff @(posedge clk) begin
    symbol_bit2 <= position1[2:0];
  end

  tx_gearbox u_tx_gearbox (
    .clk          (clk),
    .gen3         (gen3),
    .event_start  (event_start),
    .event_end    (event_end),
    .event_kind   (event_kind),
    .event_value  (event_value),
    .parity_index (parity_index),
    .parity          (parity),
    .boundary        (boundary2),
    .boundary_symbol (boundary_symbol2),
    .head_symbols    (head_symbols),
    .symbol_bit      (symbol_bit2),
    .correction   (correction5)
  );

  // Stage 6: symbol correction
  logic [55:0] raw6;
  logic [43:0] bits6;
  logic [3:0] changed6;
  logic [43:0] merged;

  assign merged = bits[5] ^ correction5;

  always_ff @(posedge clk) begin
    raw6 <= gen3 ? {raw[5][55:40], merged[39:0]} : raw[5];
    bits6 <= merged;
    for (int g = 0; g < 4; g++) begin
      changed6[g] <= ~gen3 & (|correction5[11*g +: 11]);
    end
  end

  // Stages 7 and 8: encode the groups that stage 6 changed
  logic [55:0] raw7;
  logic [3:0] changed7;
  logic [13:0] encoded [4];
  logic [55:0] trits8;

  for (genvar g = 0; g < 4; g++) begin : gen_encoder
    trit_encoder u_trit_encoder (
      .clk   (clk),
      .value (bits6[11*g +: 11]),
      .trits (encoded[g])
    );
  end

  always_ff @(posedge clk) begin
    raw7 <= raw6;
    changed7 <= changed6;
    for (int g = 0; g < 4; g++) begin
      trits8[14*g +: 14] <= changed7[g] ? encoded[g] : raw7[14*g +: 14];
    end
  end

  // Stage 9: trit events
  logic [55:0] trits9;

  trit_corrector u_trit_corrector (
    .clk              (clk),
    .event_start      (event_start),
    .event_end        (event_end),
    .event_kind       (event_kind),
    .event_value      (event_value),
    .trit_current_end (trit_current_end),
    .boundary         (boundary2),
    .boundary_group   (boundary_group2),
    .head_trits       (head_trits),
    .trits            (trits8),
    .corrected        (trits9)
  );

  // Stage 10
  tx_port u_tx_port (
    .clk      (clk),
    .rst      (rst),
    .gen3     (gen3),
    .data     (trits9),
    .valid    (valid[9]),
    .tx_data  (tx_data),
    .tx_valid (tx_valid)
  );

endmodule
