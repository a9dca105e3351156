// Block-floating-point compressor. Read words of eight subcarriers are joined
// into blocks of one PRB (three words give two blocks), the block exponent is
// found from failure flags of each candidate exponent, the mantissas are rounded
// to nearest even, and a packer cuts the 28-byte blocks of each beam into
// 16-byte beats, padding the last one. Every stage holds when the next is full.
// A drop marker (beam 15) travels as a block of its own and leaves as one zero beat.
module bfp_compressor
  import beam_partition_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  input  logic          read_valid,
  input  logic [255:0]  read_data,
  input  logic [1:0]    read_phase,
  input  logic          read_last,
  input  logic [3:0]    read_beam,
  input  logic [4:0]    read_section,
  input  logic [6:0]    read_symbol,
  output logic          read_ready,

  output logic          beat_valid,
  output logic [127:0]  beat_data,
  output logic          beat_last,
  output logic [15:0]   beat_user,
  input  logic          beat_ready
);

  // Exponent e fails when the value rounds outside -256..255. With m = v or
  // -v - 1, a value v >= 0 fails when m >> (e - 1) reaches 511 (v / 2^e rounds
  // to 256), and a negative one when it reaches 513 (-256.5 still rounds to -256).
  function automatic logic [7:0] exponent_fails(logic [15:0] value);
    logic [14:0] magnitude;
    logic [14:0] shifted;
    logic [7:0]  fails;
    magnitude = value[14:0] ^ {15{value[15]}};
    fails[0] = magnitude >= 15'd256;
    for (int exponent = 1; exponent < 8; exponent++) begin
      shifted = magnitude >> (exponent - 1);
      fails[exponent] = value[15] ? (shifted >= 15'd513) : (shifted >= 15'd511);
    end
    return fails;
  endfunction

  function automatic logic [8:0] round_mantissa(logic [15:0] value, logic [3:0] exponent);
    logic [9:0]  shifted;
    logic [15:0] sticky_mask;
    logic        sticky;
    logic        round_up;
    shifted = 10'(signed'({value, 1'b0}) >>> exponent);
    sticky_mask = ((16'd1 << exponent) - 16'd1) >> 1;
    sticky = |(value & sticky_mask);
    round_up = shifted[0] & (sticky | shifted[1]);
    return shifted[9:1] + 9'(round_up);
  endfunction

  // block assembly

  logic [7:0][31:0]  read_samples;
  logic [7:0][31:0]  held;
  logic [11:0][31:0] block_samples;
  logic              read_accept;
  logic              block_load;
  logic              second_word;

  assign read_samples = read_data;
  assign read_accept = read_valid & read_ready;
  assign block_load = read_accept & (read_phase != 2'd0);
  assign second_word = read_phase == 2'd1;

  always_comb begin
    for (int sample = 0; sample < 4; sample++) begin
      block_samples[sample] = held[sample];
      block_samples[sample + 4] = second_word ? held[sample + 4] : read_samples[sample];
      block_samples[sample + 8] = second_word ? read_samples[sample] : read_samples[sample + 4];
    end
  end

  always_ff @(posedge clk) begin
    if (read_accept && read_phase == 2'd0) begin
      held <= read_samples;
    end else if (read_accept && second_word) begin
      held[3:0] <= read_samples[7:4];
    end
  end

  // exponent from fail flags of each half word, the held ones kept from the earlier word

  logic [15:0][15:0] read_values;
  logic [7:0]        read_fails_low;
  logic [7:0]        read_fails_high;
  logic [7:0]        held_fails_low;
  logic [7:0]        held_fails_high;
  logic [7:0]        block_fails;
  logic [3:0]        block_exponent;

  assign read_values = read_data;

  logic [15:0][7:0] value_fails;

  for (genvar value = 0; value < 16; value++) begin : gen_value_fails
    assign value_fails[value] = exponent_fails(read_values[value]);
  end

  always_comb begin
    read_fails_low = '0;
    read_fails_high = '0;
    for (int value = 0; value < 8; value++) begin
      read_fails_low = read_fails_low | value_fails[value];
      read_fails_high = read_fails_high | value_fails[value + 8];
    end
  end

  always_ff @(posedge clk) begin
    if (read_accept && read_phase == 2'd0) begin
      held_fails_low <= read_fails_low;
      held_fails_high <= read_fails_high;
    end else if (read_accept && second_word) begin
      held_fails_low <= read_fails_high;
    end
  end

  assign block_fails = held_fails_low | read_fails_low | (second_word ? held_fails_high : read_fails_high);

  // the fail flags form a thermometer, so the exponent is its length
  assign block_exponent[3] = block_fails[7];
  assign block_exponent[2] = block_fails[3] & ~block_fails[7];
  assign block_exponent[1] = (block_fails[1] & ~block_fails[3]) | (block_fails[5] & ~block_fails[7]);
  assign block_exponent[0] = (block_fails[0] & ~block_fails[1]) | (block_fails[2] & ~block_fails[3])
                           | (block_fails[4] & ~block_fails[5]) | (block_fails[6] & ~block_fails[7]);

  logic              exponent_valid;
  logic [23:0][15:0] exponent_values;
  logic [3:0]        exponent_value;
  logic              exponent_last;
  logic [15:0]       exponent_user;
  logic              exponent_move;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exponent_valid <= 1'b0;
    end else if (block_load) begin
      exponent_valid <= 1'b1;
    end else if (exponent_move) begin
      exponent_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (block_load) begin
      exponent_values <= block_samples;
      exponent_value <= block_exponent;
      exponent_last <= read_last;
      exponent_user <= {read_symbol, read_section, read_beam};
    end
  end

  // mantissas

  logic [219:0] rounded_block;

  assign rounded_block[3:0] = exponent_value;

  for (genvar value = 0; value < 24; value++) begin : gen_round
    assign rounded_block[4 + 9 * value +: 9] = round_mantissa(exponent_values[value], exponent_value);
  end

  logic         mantissa_valid;
  logic [219:0] mantissa_block;
  logic         mantissa_last;
  logic [15:0]  mantissa_user;
  logic         mantissa_ready;
  logic         mantissa_take;

  assign exponent_move = exponent_valid & mantissa_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mantissa_valid <= 1'b0;
    end else if (exponent_move) begin
      mantissa_valid <= 1'b1;
    end else if (mantissa_take) begin
      mantissa_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (exponent_move) begin
      mantissa_block <= rounded_block;
      mantissa_last <= exponent_last;
      mantissa_user <= exponent_user;
    end
  end

  // packer

  logic         current_valid;
  logic [219:0] current_block;
  logic         current_last;
  logic [15:0]  current_user;
  logic [2:0]   offset;

  logic [6:0][31:0] current_words;
  logic [6:0][31:0] next_words;
  logic [3:0][31:0] packed_words;
  logic             beat_load;
  logic             beat_available;
  logic             current_done;
  logic             beat_fire;
  logic             mantissa_marker;

  assign current_words = {4'd0, current_block};
  assign next_words = {4'd0, mantissa_block};
  assign beat_load = ~beat_valid | beat_ready;
  assign current_done = offset >= 3'd3;
  assign beat_available = current_valid & (offset <= 3'd3 | current_last | mantissa_valid);
  assign beat_fire = beat_load & beat_available;
  assign mantissa_take = mantissa_valid & (~current_valid | (beat_fire & current_done));
  assign mantissa_ready = ~mantissa_valid | ~current_valid | (beat_fire & current_done);
  assign mantissa_marker = mantissa_user[3:0] == 4'd15;

  // A block word is taken only while some block register is free, so read_ready
  // comes from flops alone and stays off the macro address path of the buffer.
  assign read_ready = (read_phase == 2'd0) | ~exponent_valid | ~mantissa_valid | ~current_valid;

  always_comb begin
    for (int word = 0; word < 4; word++) begin
      packed_words[word] = '0;
      for (int start = 0; start < 7; start++) begin
        if (offset == 3'(start)) begin
          if (start + word < 7) begin
            packed_words[word] = current_words[(start + word) % 7];
          end else if (!current_last) begin
            packed_words[word] = next_words[(start + word) % 7];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      offset <= '0;
    end else begin
      if (mantissa_take) begin
        current_valid <= 1'b1;
      end else if (beat_fire && current_done) begin
        current_valid <= 1'b0;
      end
      // A marker starts at offset 7, where it is done at once and no word of
      // the packer matches, so its single beat is zero without a data gate.
      if (mantissa_take && mantissa_marker) begin
        offset <= 3'd7;
      end else if (beat_fire) begin
        if (!current_done) begin
          offset <= offset + 3'd4;
        end else if (current_last) begin
          offset <= '0;
        end else begin
          offset <= offset - 3'd3;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mantissa_take) begin
      current_block <= mantissa_block;
      current_last <= mantissa_last;
      current_user <= mantissa_user;
    end
  end

  // beat register

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= beat_fire | (beat_valid & ~beat_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (beat_fire) begin
      beat_data <= packed_words;
      beat_last <= current_last & current_done;
      beat_user <= current_user;
    end
  end

endmodule
