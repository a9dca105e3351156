// Join of one carrier's two polarization streams into its fronthaul stream.
// A beat moves when both halves are valid with the same user field, neither
// is a drop marker and the output register is empty or being taken. With both
// halves valid and different keys, the older head is discarded one beat a
// cycle whatever the framer's ready is, two equal markers leave together, and
// a head with nothing opposite waits, a data beat for 160 cycles at most and
// a marker for 640. Each half enters through a register slice of its own, so
// the readies back to the east partition leave from flops and the key compare
// starts from the slices' registers.
module stream_join (
  input  logic         clk_core,
  input  logic         core_reset_n,
  input  logic [127:0] polarization0_data,
  input  logic         polarization0_valid,
  input  logic         polarization0_last,
  input  logic [15:0]  polarization0_user,
  output logic         polarization0_ready,
  input  logic [127:0] polarization1_data,
  input  logic         polarization1_valid,
  input  logic         polarization1_last,
  input  logic [15:0]  polarization1_user,
  output logic         polarization1_ready,
  output logic [255:0] fh_data,
  output logic         fh_valid,
  output logic         fh_last,
  output logic [15:0]  fh_user,
  input  logic         fh_ready,
  output logic [15:0]  discard_count
);

  localparam int IN_WIDTH = 145;

  logic [IN_WIDTH-1:0]   half0_in;
  logic [IN_WIDTH-1:0]   half1_in;
  logic [IN_WIDTH-1:0]   half0_word;
  logic [IN_WIDTH-1:0]   half1_word;
  logic                  half0_valid;
  logic                  half1_valid;
  logic                  half0_ready;
  logic                  half1_ready;
  logic [127:0]          half0_data;
  logic [127:0]          half1_data;
  logic                  half0_last;
  logic [15:0]           key0;
  logic [15:0]           key1;
  logic [6:0]            symbol_difference;
  logic                  half0_older;
  logic                  both_valid;
  logic                  one_valid;
  logic [7:0]            head_section;
  logic [7:0]            lone_section_q;
  logic [9:0]            lone_limit;
  logic [9:0]            lone_age_q;
  logic                  lone;
  logic                  keys_equal;
  logic                  marker0;
  logic                  marker1;
  logic                  markers_equal;
  logic                  match;
  logic                  push;
  logic                  discard0;
  logic                  discard1;
  logic                  join_ready;
  logic                  fh_valid_q;
  logic                  fh_last_q;
  logic [15:0]           fh_user_q;
  logic [255:0]          fh_data_q;
  logic                  data_discard;
  logic                  discarding_q;
  logic [15:0]           discard_count_q;
  logic                  unused_last;

  // input slices
  // The user and last fields are cleared in reset, so that the key compare
  // sees known values before the first beat.
  assign half0_in = {polarization0_user, polarization0_last, polarization0_data};
  assign half1_in = {polarization1_user, polarization1_last, polarization1_data};

  join_register_slice #(
    .WIDTH   (IN_WIDTH),
    .CLEARED (17)
  ) u_slice_in0 (
    .clk_core     (clk_core),
    .core_reset_n (core_reset_n),
    .in_valid     (polarization0_valid),
    .in_data      (half0_in),
    .in_ready     (polarization0_ready),
    .out_valid    (half0_valid),
    .out_data     (half0_word),
    .out_ready    (half0_ready)
  );

  join_register_slice #(
    .WIDTH   (IN_WIDTH),
    .CLEARED (17)
  ) u_slice_in1 (
    .clk_core     (clk_core),
    .core_reset_n (core_reset_n),
    .in_valid     (polarization1_valid),
    .in_data      (half1_in),
    .in_ready     (polarization1_ready),
    .out_valid    (half1_valid),
    .out_data     (half1_word),
    .out_ready    (half1_ready)
  );

  assign half0_data = half0_word[127:0];
  assign half0_last = half0_word[128];
  assign key0 = half0_word[144:129];
  assign half1_data = half1_word[127:0];
  assign unused_last = half1_word[128];
  assign key1 = half1_word[144:129];

  // key comparison
  assign keys_equal = key0 == key1;
  assign marker0 = key0[3:0] == 4'd15;
  assign marker1 = key1[3:0] == 4'd15;
  assign symbol_difference = key0[15:9] - key1[15:9];

  // Symbols compare modulo 128. Half 0 is older when its symbol trails by a
  // difference of 64 or more, and within a symbol the lower section and beam
  // is older. A marker carries beam 15, so it comes after every beat of its
  // own section. At a symbol difference of exactly 64 each half trails the
  // other, and the tie discards half 0.
  always_comb begin
    if (symbol_difference == 7'd0) begin
      half0_older = key0[8:0] < key1[8:0];
    end else begin
      half0_older = symbol_difference[6];
    end
  end

  // decision
  // Equal keys with a marker on one side mean a marker on both, so the marker
  // test of half 0 alone separates joins from discards of two markers.
  assign both_valid = half0_valid & half1_valid;
  assign one_valid = half0_valid ^ half1_valid;
  assign markers_equal = keys_equal & marker0;
  assign match = both_valid & keys_equal & ~marker0;
  assign push = match & join_ready;
  assign discard0 = (both_valid & (markers_equal | (~keys_equal & half0_older))) | (lone & half0_valid);
  assign discard1 = (both_valid & (markers_equal | (~keys_equal & ~half0_older))) | (lone & half1_valid);
  assign half0_ready = push | discard0;
  assign half1_ready = push | discard1;

  // lone head
  // A data head waits for its partner no longer than the skew between the
  // polarizations, so one that has had nothing opposite for 160 cycles is
  // discarded, with the rest of its section while the other half stays
  // empty. A marker waits for the other half's copies of its dropped
  // sections, which can still be arriving a section and the skew later, so
  // its limit is 640 cycles. A head kept longer could meet a number of the
  // other half 128 symbols later. The wait restarts at each section, known
  // by its half, marker flag, section and symbol bit 0; without the flag, a
  // marker of section 0 that went lone made the data of section 0 two
  // symbols later lone at once.
  assign head_section = half0_valid ? {1'b0, marker0, key0[8:4], key0[9]} : {1'b1, marker1, key1[8:4], key1[9]};
  assign lone_limit = head_section[6] ? 10'd640 : 10'd160;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      lone_age_q <= '0;
      lone_section_q <= '0;
    end else if (!one_valid) begin
      lone_age_q <= '0;
    end else if (lone_age_q == 10'd0 || head_section != lone_section_q) begin
      lone_age_q <= 10'd1;
      lone_section_q <= head_section;
    end else if (lone_age_q != lone_limit) begin
      lone_age_q <= lone_age_q + 10'd1;
    end
  end

  assign lone = one_valid & (lone_age_q == lone_limit) & (head_section == lone_section_q);

  // output register
  // One register with a load enable, so fh_ready reaches the input slices'
  // load enables in the same cycle. The joins sit next to the fh ports and
  // their registers take no clock gate, whose early clock and setup would
  // leave the enables about 150 ps, so the path has about 450 ps after the
  // port's outside delay. Both halves
  // end a beam's section on the same beat, so the last flag is taken from
  // polarization 0 alone. User and last are cleared in reset, so that they
  // are known while valid is low.
  assign join_ready = fh_ready | ~fh_valid_q;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      fh_valid_q <= 1'b0;
      fh_last_q <= 1'b0;
      fh_user_q <= '0;
    end else begin
      if (join_ready) begin
        fh_valid_q <= match;
      end
      if (push) begin
        fh_last_q <= half0_last;
        fh_user_q <= key0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (push) begin
      fh_data_q <= {half1_data, half0_data};
    end
  end

  assign fh_valid = fh_valid_q;
  assign fh_last = fh_last_q;
  assign fh_user = fh_user_q;
  assign fh_data = fh_data_q;

  // discard runs
  // A run of discarded data beats ends at the next joined beat. Markers are
  // not counted and leave a run open.
  assign data_discard = (discard0 & ~marker0) | (discard1 & ~marker1);

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      discarding_q <= 1'b0;
      discard_count_q <= '0;
    end else begin
      // A matched pair ends the run even while the output is held, since
      // the heads stay until they are pushed and nothing is discarded in
      // between. The framer's ready then reaches only the join's own loads.
      if (data_discard) begin
        discarding_q <= 1'b1;
      end else if (match) begin
        discarding_q <= 1'b0;
      end
      if (data_discard && !discarding_q) begin
        discard_count_q <= discard_count_q + 16'd1;
      end
    end
  end

  assign discard_count = discard_count_q;

endmodule
