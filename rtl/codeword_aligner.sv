// Codeword position of every receive word, and the hunt and lock of the
// codeword offset. We keep the position p of the next valid word (its first
// bit, counted in its codeword) as p itself, as an aligned word and bit, and as
// the trit index of its first group. A restart loads p = -ALIGN.start mod n,
// and a slip moves p back by one bit, so every later boundary falls one bit
// later. A codeword that a restart or a slip cut into is marked dirty and is
// not judged; a codeword that begins in or after the first word of a hunt is
// whole and is judged.
module codeword_aligner
  import rangeley_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        gen3,
  input  logic        restart,
  input  logic [10:0] align_start,
  input  logic [3:0]  lock_count,
  input  logic [3:0]  unlock_count,
  input  logic        word_valid,
  input  logic        result_valid,
  input  logic        result_bad,
  output logic        locked,
  output logic [10:0] offset,
  output logic        begin_zero,
  output logic [10:0] position,
  output logic [5:0]  position_word,
  output logic [5:0]  position_bit,
  output logic [10:0] trit_base,
  output logic        crossing,
  output logic [1:0]  boundary_group,
  output logic [1:0]  last_group,
  output logic        dirty
);

  logic [10:0] codeword_bits;
  logic [5:0] last_word;
  logic [5:0] word_bits;

  assign codeword_bits = gen3 ? 11'(GEN3_CODEWORD_BITS) : 11'(GEN4_CODEWORD_BITS);
  assign last_word = gen3 ? 6'(GEN3_WORDS - 1) : 6'(GEN4_WORDS - 1);
  assign word_bits = gen3 ? 6'(GEN3_WORD_BITS) : 6'(GEN4_WORD_BITS);

  // Start position from ALIGN.start
  // ALIGN.start is static, so we take three cycles to turn it into the
  // position of the first word, p = -start mod n. The restart that uses it is
  // delayed to match outside this module.
  logic [10:0] start_reduced;
  logic [10:0] start_position;
  logic [10:0] start_p;
  logic [6:0] start_sixteens;
  logic [5:0] start_word;
  logic [5:0] start_bit;

  assign start_sixteens = start_position[10:4];

  always_ff @(posedge clk) begin
    start_reduced <= (align_start >= codeword_bits) ? align_start - codeword_bits : align_start;
    start_position <= (start_reduced == 11'd0) ? 11'd0 : codeword_bits - start_reduced;
    start_p <= start_position;
    start_word <= 6'(start_sixteens / 7'd3);
    start_bit <= {2'(start_sixteens % 7'd3), start_position[3:0]};
  end

  // Position of the word at stage 0
  // The registers hold the position of the next valid word. A restart loads
  // them from the start position, so a word in the restart cycle still counts
  // in the old stream and the first word after it is bit 0 of the new one.
  logic slip_request;
  logic slip_mark;
  logic codeword_dirty;
  logic [10:0] next_p;
  logic [5:0] next_word;
  logic [5:0] next_bit;
  logic [10:0] next_trit_base;

  logic word_zero;
  logic [10:0] word_trit_base;
  logic word_crossing;
  logic [1:0] word_boundary_group;
  logic [1:0] word_last_group;
  logic word_dirty;
  logic first_dirty;

  assign word_zero = next_p == 11'd0;
  assign word_trit_base = word_zero ? 11'd0 : next_trit_base;
  assign word_crossing = (next_word == last_word) && (next_bit > (6'd48 - word_bits));
  assign begin_zero = word_valid & word_zero;

  // Groups of a crossing word that hold the next codeword's first bit and
  // this codeword's last bit (Gen 4 only)
  assign word_boundary_group = (next_bit >= 6'd38) ? 2'd0 : (next_bit >= 6'd27) ? 2'd1 : (next_bit >= 6'd16) ? 2'd2 : 2'd3;
  assign word_last_group = (next_bit >= 6'd37) ? 2'd0 : (next_bit >= 6'd26) ? 2'd1 : (next_bit >= 6'd15) ? 2'd2 : 2'd3;

  // Dirty codewords
  // The codeword that the first word of a hunt cuts into is dirty through
  // codeword_dirty, which a restart sets; one that begins in it is whole.
  assign word_dirty = slip_mark;
  assign first_dirty = word_zero ? word_dirty : (codeword_dirty | word_dirty);

  always_ff @(posedge clk) begin
    position <= next_p;
    position_word <= next_word;
    position_bit <= next_bit;
    trit_base <= word_trit_base;
    crossing <= word_crossing;
    boundary_group <= word_boundary_group;
    last_group <= word_last_group;
    dirty <= first_dirty;
  end

  // Advance by one word and back by a slip
  // Both candidates for p, with and without the wrap at n, are formed side by
  // side. A slip from p = 0 without a word is the only step below zero.
  logic [6:0] step;
  logic [11:0] step_wrapped;
  logic [10:0] p_plain;
  logic [11:0] p_wrapped;
  logic [10:0] p_new;
  logic [7:0] bit_sum;
  logic [5:0] bit_new;
  logic [5:0] word_new;

  assign step = (word_valid ? {1'b0, word_bits} : 7'd0) - {6'd0, slip_request};
  assign step_wrapped = {{5{step[6]}}, step} - {1'b0, codeword_bits};
  assign p_plain = next_p + {{4{step[6]}}, step};
  assign p_wrapped = {1'b0, next_p} + step_wrapped;

  always_comb begin
    if (word_zero && step[6]) begin
      p_new = codeword_bits - 11'd1;
    end else if (!p_wrapped[11]) begin
      p_new = p_wrapped[10:0];
    end else begin
      p_new = p_plain;
    end
  end

  assign bit_sum = {2'b00, next_bit} + {step[6], step};

  always_comb begin
    if (bit_sum[7]) begin
      bit_new = 6'd47;
      word_new = (next_word == 6'd0) ? last_word : next_word - 6'd1;
    end else if (bit_sum >= 8'd48) begin
      bit_new = 6'(bit_sum - 8'd48);
      word_new = (next_word == last_word) ? 6'd0 : next_word + 6'd1;
    end else begin
      bit_new = bit_sum[5:0];
      word_new = next_word;
    end
  end

  // The start registers settle within three cycles of reset, well inside the
  // reset length.
  always_ff @(posedge clk) begin
    if (rst | restart) begin
      next_p <= start_p;
      next_word <= start_word;
      next_bit <= start_bit;
      next_trit_base <= 11'd0;
    end else begin
      if (word_valid | slip_request) begin
        next_p <= p_new;
        next_word <= word_new;
        next_bit <= bit_new;
      end
      if (word_valid) begin
        next_trit_base <= word_crossing ? 11'd28 - 11'd7 * {9'd0, word_boundary_group} : word_trit_base + 11'd28;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | restart) begin
      slip_mark <= 1'b0;
      codeword_dirty <= 1'b1;
    end else begin
      if (slip_request) begin
        slip_mark <= 1'b1;
      end else if (word_valid) begin
        slip_mark <= 1'b0;
      end
      if (word_valid) begin
        codeword_dirty <= word_crossing ? word_dirty : first_dirty;
      end
    end
  end

  // Hunt and lock
  logic [4:0] run;
  logic [4:0] run_next;
  logic [4:0] lock_target;
  logic [4:0] unlock_target;

  assign run_next = run + 5'd1;
  assign lock_target = (lock_count == 4'd0) ? 5'd1 : {1'b0, lock_count};
  assign unlock_target = (unlock_count == 4'd0) ? 5'd1 : {1'b0, unlock_count};

  always_ff @(posedge clk) begin
    if (rst | restart) begin
      locked <= 1'b0;
      run <= 5'd0;
      slip_request <= 1'b0;
      offset <= start_reduced;
    end else begin
      slip_request <= 1'b0;
      if (result_valid) begin
        if (!locked) begin
          if (result_bad) begin
            slip_request <= 1'b1;
            run <= 5'd0;
            offset <= (offset == codeword_bits - 11'd1) ? 11'd0 : offset + 11'd1;
          end else if (run_next >= lock_target) begin
            locked <= 1'b1;
            run <= 5'd0;
          end else begin
            run <= run_next;
          end
        end else begin
          if (!result_bad) begin
            run <= 5'd0;
          end else if (run_next >= unlock_target) begin
            locked <= 1'b0;
            run <= 5'd0;
          end else begin
            run <= run_next;
          end
        end
      end
    end
  end

endmodule
