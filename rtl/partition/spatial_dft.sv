// 16-point spatial DFT, split 4 x 4 and exact to the specification's fixed
// point. After the first butterfly level every stage is shared by two phases,
// phase 0 forming the bins with k1 = 0 and 1 and phase 1 those with k1 = 2 and
// 3. We run the twiddle products on four units (m = 1 or 3, m = 3 or 9, m = 2,
// m = 6), and A[2][3] takes the m = 6 unit in phase 0 so that every unit is
// busy in both phases. Each output carries the eight bins of one phase, bin k
// in slot {k[0], k[3:2]}.
module spatial_dft (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         subcarrier_valid,
  input  logic         subcarrier_first,
  input  logic [6:0]   subcarrier_symbol,
  input  logic         subcarrier_abort,
  input  logic [383:0] subcarrier_data,

  output logic         bins_valid,
  output logic         bins_phase,
  output logic         bins_first,
  output logic [6:0]   bins_symbol,
  output logic         bins_abort,
  output logic [255:0] bins_data
);

  // Abort runs beside the data with the delay of phase 1.
  localparam int ABORT_DELAY = 7;

  // samples
  logic signed [11:0] sample_real [16];
  logic signed [11:0] sample_imag [16];

  // first level
  logic signed [12:0] sum02_real_q [4];
  logic signed [12:0] sum02_imag_q [4];
  logic signed [12:0] difference02_real_q [4];
  logic signed [12:0] difference02_imag_q [4];
  logic signed [12:0] sum13_real_q [4];
  logic signed [12:0] sum13_imag_q [4];
  logic signed [12:0] difference13_real_q [4];
  logic signed [12:0] difference13_imag_q [4];
  logic               level1_valid_q;
  logic               level1_first_q;
  logic [6:0]         level1_symbol_q;

  // second level
  logic               level2_valid;
  logic               level2_phase;
  logic signed [13:0] even_real [4];
  logic signed [13:0] even_imag [4];
  logic signed [13:0] odd_real [4];
  logic signed [13:0] odd_imag [4];
  logic signed [15:0] unit2_sum;
  logic signed [15:0] unit2_difference;
  logic signed [15:0] unit6_difference;
  logic signed [15:0] unit6_negated_sum;

  logic               level2_valid_q;
  logic               level2_phase_q;
  logic               level2_first_q;
  logic [6:0]         level2_symbol_q;
  logic signed [13:0] even_real_q [4];
  logic signed [13:0] even_imag_q [4];
  logic signed [13:0] odd0_real_q;
  logic signed [13:0] odd0_imag_q;
  logic signed [13:0] odd1_real_q;
  logic signed [13:0] odd1_imag_q;
  logic signed [13:0] odd3_real_q;
  logic signed [13:0] odd3_imag_q;
  logic signed [15:0] unit2_sum_q;
  logic signed [15:0] unit2_difference_q;
  logic signed [15:0] unit6_difference_q;
  logic signed [15:0] unit6_negated_sum_q;

  // twiddle partial sums
  logic signed [13:0] unit1_p1;
  logic signed [13:0] unit1_p2;
  logic signed [13:0] unit1_q1;
  logic signed [13:0] unit1_q2;
  logic signed [21:0] unit1_real_constant;
  logic signed [21:0] unit1_imag_constant;
  logic signed [13:0] unit3_p1;
  logic signed [13:0] unit3_p2;
  logic signed [13:0] unit3_q1;
  logic signed [13:0] unit3_q2;
  logic signed [21:0] unit3_real_constant;
  logic signed [21:0] unit3_imag_constant;

  logic               partial_valid_q;
  logic               partial_phase_q;
  logic               partial_first_q;
  logic [6:0]         partial_symbol_q;
  logic signed [20:0] unit1_real_high_q;
  logic signed [13:0] unit1_real_low_q;
  logic signed [20:0] unit1_imag_high_q;
  logic signed [13:0] unit1_imag_low_q;
  logic signed [20:0] unit3_real_high_q;
  logic signed [13:0] unit3_real_low_q;
  logic signed [20:0] unit3_imag_high_q;
  logic signed [13:0] unit3_imag_low_q;
  logic signed [18:0] unit2_real_high_q;
  logic signed [13:0] unit2_real_low_q;
  logic signed [18:0] unit2_imag_high_q;
  logic signed [13:0] unit2_imag_low_q;
  logic signed [18:0] unit6_real_high_q;
  logic signed [13:0] unit6_real_low_q;
  logic signed [18:0] unit6_imag_high_q;
  logic signed [13:0] unit6_imag_low_q;
  logic signed [13:0] plain0_real_q;
  logic signed [13:0] plain0_imag_q;
  logic signed [13:0] plain1_real_q;
  logic signed [13:0] plain1_imag_q;
  logic signed [13:0] plain2_real_q;
  logic signed [13:0] plain2_imag_q;
  logic signed [13:0] plain3_real_q;
  logic signed [13:0] plain3_imag_q;
  logic signed [13:0] plain_odd_real_q;
  logic signed [13:0] plain_odd_imag_q;

  // twiddle results by group, group 0 for k1 = 0 or 2, group 1 for k1 = 1 or 3
  logic signed [16:0] unit1_real;
  logic signed [16:0] unit1_imag;
  logic signed [16:0] unit3_real;
  logic signed [16:0] unit3_imag;
  logic signed [16:0] unit2_real;
  logic signed [16:0] unit2_imag;
  logic signed [16:0] unit6_real;
  logic signed [16:0] unit6_imag;
  logic signed [16:0] unit6_held_real_q;
  logic signed [16:0] unit6_held_imag_q;
  logic               group_valid_q;
  logic               group_phase_q;
  logic               group_first_q;
  logic [6:0]         group_symbol_q;
  logic signed [16:0] group_real_q [2][4];
  logic signed [16:0] group_imag_q [2][4];

  // second stage
  logic               butterfly_valid_q;
  logic               butterfly_phase_q;
  logic               butterfly_first_q;
  logic [6:0]         butterfly_symbol_q;
  logic signed [17:0] butterfly_real_q [2][4];
  logic signed [17:0] butterfly_imag_q [2][4];
  logic signed [15:0] bin_real [2][4];
  logic signed [15:0] bin_imag [2][4];
  logic               bins_valid_q;
  logic               bins_phase_q;
  logic               bins_first_q;
  logic [6:0]         bins_symbol_q;
  logic [255:0]       bins_data_q;
  logic [ABORT_DELAY-1:0] abort_chain_q;

  // Adds or subtracts b. The subtraction inverts b and carries in one.
  function automatic logic signed [13:0] add_subtract(
    logic signed [12:0] a,
    logic signed [12:0] b,
    logic               subtract
  );
    logic signed [12:0] b_selected;
    b_selected = b ^ {13{subtract}};
    return 14'(a) + 14'(b_selected) + 14'(subtract);
  endfunction

  // Sum of four first-level values, each added or subtracted.
  function automatic logic signed [15:0] signed_sum4(
    logic signed [12:0] a,
    logic               negate_a,
    logic signed [12:0] b,
    logic               negate_b,
    logic signed [12:0] c,
    logic               negate_c,
    logic signed [12:0] d,
    logic               negate_d
  );
    logic signed [12:0] a_selected;
    logic signed [12:0] b_selected;
    logic signed [12:0] c_selected;
    logic signed [12:0] d_selected;
    logic [2:0]         carries;
    a_selected = a ^ {13{negate_a}};
    b_selected = b ^ {13{negate_b}};
    c_selected = c ^ {13{negate_c}};
    d_selected = d ^ {13{negate_d}};
    carries = 3'(negate_a) + 3'(negate_b) + 3'(negate_c) + 3'(negate_d);
    return 16'(a_selected) + 16'(b_selected) + 16'(c_selected) + 16'(d_selected) + 16'(carries);
  endfunction

  // 15137 p1 + 6270 p2 + constant, split as 2^8 high + low. The high part
  // has no bits below 8, so the low part's bits below 8 cannot reach bit 12
  // of the sum and are dropped before the register.
  function automatic logic signed [20:0] unit_high(
    logic signed [13:0] p1,
    logic signed [13:0] p2
  );
    return (21'(p1) <<< 6) - (21'(p1) <<< 2) - 21'(p1) + (21'(p2) <<< 4) + (21'(p2) <<< 3);
  endfunction

  function automatic logic signed [21:0] unit_low(
    logic signed [13:0] p1,
    logic signed [13:0] p2,
    logic signed [21:0] constant
  );
    return (22'(p1) <<< 5) + 22'(p1) + (22'(p2) <<< 7) - (22'(p2) <<< 1) + constant;
  endfunction

  // 11585 y + 2048, split as 2^10 high + low in the same way
  function automatic logic signed [18:0] fixed_high(
    logic signed [15:0] y
  );
    return (19'(y) <<< 3) + (19'(y) <<< 1) + 19'(y);
  endfunction

  function automatic logic signed [23:0] fixed_low(
    logic signed [15:0] y
  );
    return (24'(y) <<< 8) + (24'(y) <<< 6) + 24'(y) + 24'sd2048;
  endfunction

  // samples of both beats
  for (genvar n = 0; n < 16; n++) begin : g_sample
    assign sample_real[n] = subcarrier_data[24*n +: 12];
    assign sample_imag[n] = subcarrier_data[24*n+12 +: 12];
  end

  // first level, x[n2] and x[n2+8] against x[n2+4] and x[n2+12]
  always_ff @(posedge clk) begin
    if (subcarrier_valid) begin
      for (int n2 = 0; n2 < 4; n2++) begin
        sum02_real_q[n2] <= 13'(sample_real[n2]) + 13'(sample_real[n2+8]);
        sum02_imag_q[n2] <= 13'(sample_imag[n2]) + 13'(sample_imag[n2+8]);
        difference02_real_q[n2] <= 13'(sample_real[n2]) - 13'(sample_real[n2+8]);
        difference02_imag_q[n2] <= 13'(sample_imag[n2]) - 13'(sample_imag[n2+8]);
        sum13_real_q[n2] <= 13'(sample_real[n2+4]) + 13'(sample_real[n2+12]);
        sum13_imag_q[n2] <= 13'(sample_imag[n2+4]) + 13'(sample_imag[n2+12]);
        difference13_real_q[n2] <= 13'(sample_real[n2+4]) - 13'(sample_real[n2+12]);
        difference13_imag_q[n2] <= 13'(sample_imag[n2+4]) - 13'(sample_imag[n2+12]);
      end
      level1_first_q <= subcarrier_first;
      level1_symbol_q <= subcarrier_symbol;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level1_valid_q <= 1'b0;
    end else begin
      level1_valid_q <= subcarrier_valid;
    end
  end

  // second level, phase 0 in the cycle after the first level and phase 1 next
  assign level2_phase = ~level1_valid_q;
  assign level2_valid = level1_valid_q | (level2_valid_q & ~level2_phase_q);

  // A[n2][0] or A[n2][2], and A[n2][1] or A[n2][3]
  for (genvar n2 = 0; n2 < 4; n2++) begin : g_level2
    assign even_real[n2] = add_subtract(sum02_real_q[n2], sum13_real_q[n2], level2_phase);
    assign even_imag[n2] = add_subtract(sum02_imag_q[n2], sum13_imag_q[n2], level2_phase);
    assign odd_real[n2] = add_subtract(difference02_real_q[n2], difference13_imag_q[n2], level2_phase);
    assign odd_imag[n2] = add_subtract(difference02_imag_q[n2], difference13_real_q[n2], ~level2_phase);
  end

  // Unit 2 takes A[2][1] then A[1][2] at m = 2, as Ar + Ai and Ai - Ar. Unit 6
  // takes A[2][3] then A[3][2] at m = 6, as Ai - Ar and -(Ar + Ai).
  assign unit2_sum = level2_phase ?
    signed_sum4(sum02_real_q[1], 1'b0, sum13_real_q[1], 1'b1, sum02_imag_q[1], 1'b0, sum13_imag_q[1], 1'b1) :
    signed_sum4(difference02_real_q[2], 1'b0, difference13_imag_q[2], 1'b0, difference02_imag_q[2], 1'b0, difference13_real_q[2], 1'b1);
  assign unit2_difference = level2_phase ?
    signed_sum4(sum02_imag_q[1], 1'b0, sum13_imag_q[1], 1'b1, sum02_real_q[1], 1'b1, sum13_real_q[1], 1'b0) :
    signed_sum4(difference02_imag_q[2], 1'b0, difference13_real_q[2], 1'b1, difference02_real_q[2], 1'b1, difference13_imag_q[2], 1'b1);
  assign unit6_difference = level2_phase ?
    signed_sum4(sum02_imag_q[3], 1'b0, sum13_imag_q[3], 1'b1, sum02_real_q[3], 1'b1, sum13_real_q[3], 1'b0) :
    signed_sum4(difference02_imag_q[2], 1'b0, difference13_real_q[2], 1'b0, difference02_real_q[2], 1'b1, difference13_imag_q[2], 1'b0);
  assign unit6_negated_sum = level2_phase ?
    signed_sum4(sum02_real_q[3], 1'b1, sum13_real_q[3], 1'b0, sum02_imag_q[3], 1'b1, sum13_imag_q[3], 1'b0) :
    signed_sum4(difference02_real_q[2], 1'b1, difference13_imag_q[2], 1'b0, difference02_imag_q[2], 1'b1, difference13_real_q[2], 1'b1);

  always_ff @(posedge clk) begin
    if (level2_valid) begin
      for (int n2 = 0; n2 < 4; n2++) begin
        even_real_q[n2] <= even_real[n2];
        even_imag_q[n2] <= even_imag[n2];
      end
      odd0_real_q <= odd_real[0];
      odd0_imag_q <= odd_imag[0];
      odd1_real_q <= odd_real[1];
      odd1_imag_q <= odd_imag[1];
      odd3_real_q <= odd_real[3];
      odd3_imag_q <= odd_imag[3];
      unit2_sum_q <= unit2_sum;
      unit2_difference_q <= unit2_difference;
      unit6_difference_q <= unit6_difference;
      unit6_negated_sum_q <= unit6_negated_sum;
      level2_first_q <= level1_first_q;
      level2_symbol_q <= level1_symbol_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level2_valid_q <= 1'b0;
      level2_phase_q <= 1'b0;
    end else begin
      level2_valid_q <= level2_valid;
      level2_phase_q <= level2_phase;
    end
  end

  // Unit 1 takes A[1][1] at m = 1 and A[1][3] at m = 3. Unit 3 takes A[3][1]
  // at m = 3 and A[3][3] at m = 9. An inverted operand stands for its
  // negation, and its coefficient is added back through the constant.
  assign unit1_p1 = level2_phase_q ? odd1_imag_q : odd1_real_q;
  assign unit1_p2 = level2_phase_q ? odd1_real_q : odd1_imag_q;
  assign unit1_q1 = level2_phase_q ? ~odd1_real_q : odd1_imag_q;
  assign unit1_q2 = level2_phase_q ? odd1_imag_q : ~odd1_real_q;
  assign unit1_real_constant = 22'sd2048;
  assign unit1_imag_constant = level2_phase_q ? 22'sd17185 : 22'sd8318;

  assign unit3_p1 = level2_phase_q ? ~odd3_real_q : odd3_imag_q;
  assign unit3_p2 = level2_phase_q ? ~odd3_imag_q : odd3_real_q;
  assign unit3_q1 = level2_phase_q ? ~odd3_imag_q : ~odd3_real_q;
  assign unit3_q2 = level2_phase_q ? odd3_real_q : odd3_imag_q;
  assign unit3_real_constant = level2_phase_q ? 22'sd23455 : 22'sd2048;
  assign unit3_imag_constant = 22'sd17185;

  always_ff @(posedge clk) begin
    if (level2_valid_q) begin
      unit1_real_high_q <= unit_high(unit1_p1, unit1_p2);
      unit1_real_low_q <= 14'(unit_low(unit1_p1, unit1_p2, unit1_real_constant) >>> 8);
      unit1_imag_high_q <= unit_high(unit1_q1, unit1_q2);
      unit1_imag_low_q <= 14'(unit_low(unit1_q1, unit1_q2, unit1_imag_constant) >>> 8);
      unit3_real_high_q <= unit_high(unit3_p1, unit3_p2);
      unit3_real_low_q <= 14'(unit_low(unit3_p1, unit3_p2, unit3_real_constant) >>> 8);
      unit3_imag_high_q <= unit_high(unit3_q1, unit3_q2);
      unit3_imag_low_q <= 14'(unit_low(unit3_q1, unit3_q2, unit3_imag_constant) >>> 8);
      unit2_real_high_q <= fixed_high(unit2_sum_q);
      unit2_real_low_q <= 14'(fixed_low(unit2_sum_q) >>> 10);
      unit2_imag_high_q <= fixed_high(unit2_difference_q);
      unit2_imag_low_q <= 14'(fixed_low(unit2_difference_q) >>> 10);
      unit6_real_high_q <= fixed_high(unit6_difference_q);
      unit6_real_low_q <= 14'(fixed_low(unit6_difference_q) >>> 10);
      unit6_imag_high_q <= fixed_high(unit6_negated_sum_q);
      unit6_imag_low_q <= 14'(fixed_low(unit6_negated_sum_q) >>> 10);
      plain0_real_q <= even_real_q[0];
      plain0_imag_q <= even_imag_q[0];
      plain1_real_q <= even_real_q[1];
      plain1_imag_q <= even_imag_q[1];
      plain3_real_q <= even_real_q[3];
      plain3_imag_q <= even_imag_q[3];
      plain_odd_real_q <= odd0_real_q;
      plain_odd_imag_q <= odd0_imag_q;
      // A[2][2] takes m = 4, a product by -4j
      if (level2_phase_q) begin
        plain2_real_q <= even_imag_q[2];
        plain2_imag_q <= -even_real_q[2];
      end else begin
        plain2_real_q <= even_real_q[2];
        plain2_imag_q <= even_imag_q[2];
      end
      partial_first_q <= level2_first_q;
      partial_symbol_q <= level2_symbol_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid_q <= 1'b0;
      partial_phase_q <= 1'b0;
    end else begin
      partial_valid_q <= level2_valid_q;
      partial_phase_q <= level2_phase_q;
    end
  end

  // twiddle rounding, B = (P + 2^11) >> 12
  assign unit1_real = 17'((21'(unit1_real_high_q) + 21'(unit1_real_low_q)) >>> 4);
  assign unit1_imag = 17'((21'(unit1_imag_high_q) + 21'(unit1_imag_low_q)) >>> 4);
  assign unit3_real = 17'((21'(unit3_real_high_q) + 21'(unit3_real_low_q)) >>> 4);
  assign unit3_imag = 17'((21'(unit3_imag_high_q) + 21'(unit3_imag_low_q)) >>> 4);
  assign unit2_real = 17'((19'(unit2_real_high_q) + 19'(unit2_real_low_q)) >>> 2);
  assign unit2_imag = 17'((19'(unit2_imag_high_q) + 19'(unit2_imag_low_q)) >>> 2);
  assign unit6_real = 17'((19'(unit6_real_high_q) + 19'(unit6_real_low_q)) >>> 2);
  assign unit6_imag = 17'((19'(unit6_imag_high_q) + 19'(unit6_imag_low_q)) >>> 2);

  // B[2][3] of phase 0 waits for the k1 = 3 bins of phase 1
  always_ff @(posedge clk) begin
    if (partial_valid_q && !partial_phase_q) begin
      unit6_held_real_q <= unit6_real;
      unit6_held_imag_q <= unit6_imag;
    end
  end

  // m = 0 products are exact, B = 4 A. B[0] of both groups carries the
  // rounding term of the scaling, 4 (A + 1) in place of 4 A.
  always_ff @(posedge clk) begin
    if (partial_valid_q) begin
      group_real_q[0][0] <= 17'(plain0_real_q + 14'sd1) <<< 2;
      group_imag_q[0][0] <= 17'(plain0_imag_q + 14'sd1) <<< 2;
      group_real_q[0][2] <= 17'(plain2_real_q) <<< 2;
      group_imag_q[0][2] <= 17'(plain2_imag_q) <<< 2;
      group_real_q[1][0] <= 17'(plain_odd_real_q + 14'sd1) <<< 2;
      group_imag_q[1][0] <= 17'(plain_odd_imag_q + 14'sd1) <<< 2;
      group_real_q[1][1] <= unit1_real;
      group_imag_q[1][1] <= unit1_imag;
      group_real_q[1][3] <= unit3_real;
      group_imag_q[1][3] <= unit3_imag;
      if (partial_phase_q) begin
        group_real_q[0][1] <= unit2_real;
        group_imag_q[0][1] <= unit2_imag;
        group_real_q[0][3] <= unit6_real;
        group_imag_q[0][3] <= unit6_imag;
        group_real_q[1][2] <= unit6_held_real_q;
        group_imag_q[1][2] <= unit6_held_imag_q;
      end else begin
        group_real_q[0][1] <= 17'(plain1_real_q) <<< 2;
        group_imag_q[0][1] <= 17'(plain1_imag_q) <<< 2;
        group_real_q[0][3] <= 17'(plain3_real_q) <<< 2;
        group_imag_q[0][3] <= 17'(plain3_imag_q) <<< 2;
        group_real_q[1][2] <= unit2_real;
        group_imag_q[1][2] <= unit2_imag;
      end
      group_first_q <= partial_first_q;
      group_symbol_q <= partial_symbol_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid_q <= 1'b0;
      group_phase_q <= 1'b0;
    end else begin
      group_valid_q <= partial_valid_q;
      group_phase_q <= partial_phase_q;
    end
  end

  // second stage, first level
  always_ff @(posedge clk) begin
    if (group_valid_q) begin
      for (int g = 0; g < 2; g++) begin
        butterfly_real_q[g][0] <= 18'(group_real_q[g][0]) + 18'(group_real_q[g][2]);
        butterfly_imag_q[g][0] <= 18'(group_imag_q[g][0]) + 18'(group_imag_q[g][2]);
        butterfly_real_q[g][1] <= 18'(group_real_q[g][0]) - 18'(group_real_q[g][2]);
        butterfly_imag_q[g][1] <= 18'(group_imag_q[g][0]) - 18'(group_imag_q[g][2]);
        butterfly_real_q[g][2] <= 18'(group_real_q[g][1]) + 18'(group_real_q[g][3]);
        butterfly_imag_q[g][2] <= 18'(group_imag_q[g][1]) + 18'(group_imag_q[g][3]);
        butterfly_real_q[g][3] <= 18'(group_real_q[g][1]) - 18'(group_real_q[g][3]);
        butterfly_imag_q[g][3] <= 18'(group_imag_q[g][1]) - 18'(group_imag_q[g][3]);
      end
      butterfly_first_q <= group_first_q;
      butterfly_symbol_q <= group_symbol_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      butterfly_valid_q <= 1'b0;
      butterfly_phase_q <= 1'b0;
    end else begin
      butterfly_valid_q <= group_valid_q;
      butterfly_phase_q <= group_phase_q;
    end
  end

  // second level with scaling, Y = (X + 4) >> 3, the 4 already in B[0]
  for (genvar g = 0; g < 2; g++) begin : g_bins
    assign bin_real[g][0] = 16'((19'(butterfly_real_q[g][0]) + 19'(butterfly_real_q[g][2])) >>> 3);
    assign bin_imag[g][0] = 16'((19'(butterfly_imag_q[g][0]) + 19'(butterfly_imag_q[g][2])) >>> 3);
    assign bin_real[g][1] = 16'((19'(butterfly_real_q[g][1]) + 19'(butterfly_imag_q[g][3])) >>> 3);
    assign bin_imag[g][1] = 16'((19'(butterfly_imag_q[g][1]) - 19'(butterfly_real_q[g][3])) >>> 3);
    assign bin_real[g][2] = 16'((19'(butterfly_real_q[g][0]) - 19'(butterfly_real_q[g][2])) >>> 3);
    assign bin_imag[g][2] = 16'((19'(butterfly_imag_q[g][0]) - 19'(butterfly_imag_q[g][2])) >>> 3);
    assign bin_real[g][3] = 16'((19'(butterfly_real_q[g][1]) - 19'(butterfly_imag_q[g][3])) >>> 3);
    assign bin_imag[g][3] = 16'((19'(butterfly_imag_q[g][1]) + 19'(butterfly_real_q[g][3])) >>> 3);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bins_data_q <= '0;
      bins_first_q <= 1'b0;
      bins_symbol_q <= '0;
    end else if (butterfly_valid_q) begin
      for (int g = 0; g < 2; g++) begin
        for (int k2 = 0; k2 < 4; k2++) begin
          bins_data_q[32*(4*g+k2) +: 16] <= bin_real[g][k2];
          bins_data_q[32*(4*g+k2)+16 +: 16] <= bin_imag[g][k2];
        end
      end
      bins_first_q <= butterfly_first_q;
      bins_symbol_q <= butterfly_symbol_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bins_valid_q <= 1'b0;
      bins_phase_q <= 1'b0;
      abort_chain_q <= '0;
    end else begin
      bins_valid_q <= butterfly_valid_q;
      bins_phase_q <= butterfly_phase_q;
      abort_chain_q <= {abort_chain_q[ABORT_DELAY-2:0], subcarrier_abort};
    end
  end

  assign bins_valid = bins_valid_q;
  assign bins_phase = bins_phase_q;
  assign bins_first = bins_first_q;
  assign bins_symbol = bins_symbol_q;
  assign bins_abort = abort_chain_q[ABORT_DELAY-1];
  assign bins_data = bins_data_q;

endmodule
