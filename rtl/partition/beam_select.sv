// Beam selector: when a subcarrier that opens a PRB enters the DFT, the
// selector reads that PRB's steering entries from the current bank and has
// the bins in place when the subcarrier leaves the DFT. The L entries of a PRB
// start at entry r L and may straddle two words, and each lane takes its
// nibble from whichever word holds it. Both reads of a PRB go to the bank of
// its first, and the alias fields of all 16 bins are taken for every PRB from
// the alias word register two cycles after that read, when it holds the word
// of the same configuration.
module beam_select
  import beam_partition_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  subcarrier_valid,
  input  logic                  subcarrier_first,

  output logic                  steer_read,
  output logic                  steer_second,
  output logic [7:0]            steer_address,
  input  logic [63:0]           steer_rdata,
  input  logic [63:0]           alias_word,

  output logic [BEAMS*4-1:0]    select_bin,
  output logic [47:0]           alias_fields
);

  // PRB start to first use of its selects, matching the DFT's phase 0 delay
  localparam int STAGES = 5;

  // PRB entries start at multiples of L, so the low offset bits that L
  // divides out are always zero.
  localparam int OFFSET_ZEROS = (BEAMS % 8 == 0) ? 3 : (BEAMS % 4 == 0) ? 2 : (BEAMS % 2 == 0) ? 1 : 0;
  localparam int OFFSET_BITS = 4 - OFFSET_ZEROS;

  logic [3:0]        prb_position_q;
  logic [11:0]       entry_q;
  logic              prb_start;
  logic [11:0]       start_entry;

  logic              launch_q;
  logic [7:0]        launch_address_q;
  logic              launch_second_q;
  logic              read_q;
  logic [7:0]        address_q;
  logic              second_due_q;
  logic              second_q;
  logic [STAGES:1]   stage_q;
  logic [OFFSET_BITS-1:0] start_offset_q;
  logic [OFFSET_BITS-1:0] offset_q;
  logic [3:0]        offset;

  logic [3:0]        next_bin_q [BEAMS];
  logic [3:0]        bin_q [BEAMS];
  logic [47:0]       next_alias_q;
  logic [47:0]       alias_fields_q;

  // PRB tracking at the DFT input
  assign prb_start = subcarrier_valid & (subcarrier_first | (prb_position_q == 4'd0));
  assign start_entry = subcarrier_first ? 12'd0 : entry_q + 12'(BEAMS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prb_position_q <= '0;
      entry_q <= '0;
    end else if (subcarrier_valid) begin
      if (subcarrier_first || prb_position_q == 4'd11) begin
        prb_position_q <= subcarrier_first ? 4'd1 : 4'd0;
      end else begin
        prb_position_q <= prb_position_q + 4'd1;
      end
      if (prb_start) begin
        entry_q <= start_entry;
      end
    end
  end

  // Steering reads start one cycle after the PRB start, so that the next
  // selects are only written once the previous ones have moved on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_q <= 1'b0;
    end else begin
      launch_q <= prb_start;
    end
  end

  always_ff @(posedge clk) begin
    if (prb_start) begin
      launch_address_q <= start_entry[11:4];
      launch_second_q <= (5'(start_entry[3:0]) + 5'(BEAMS)) > 5'd16;
    end
  end

  // steering reads, the second only when the entries run past the first word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      address_q <= '0;
      second_due_q <= 1'b0;
      second_q <= 1'b0;
      stage_q <= '0;
    end else begin
      stage_q <= {stage_q[STAGES-1:1], prb_start};
      if (launch_q) begin
        read_q <= 1'b1;
        address_q <= launch_address_q;
        second_due_q <= launch_second_q;
        second_q <= 1'b0;
      end else if (second_due_q) begin
        read_q <= 1'b1;
        address_q <= address_q + 8'd1;
        second_due_q <= 1'b0;
        second_q <= 1'b1;
      end else begin
        read_q <= 1'b0;
        second_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prb_start) begin
      start_offset_q <= start_entry[3:OFFSET_ZEROS];
    end
    if (stage_q[2]) begin
      offset_q <= start_offset_q;
    end
  end

  assign offset = 4'({offset_q, 3'b000} >> (3 - OFFSET_ZEROS));

  // Lane b reads nibble (offset + b) mod 16, from the first word or, past its
  // end, from the second word one cycle later.
  for (genvar beam = 0; beam < BEAMS; beam++) begin : g_lane
    logic [4:0] position;
    assign position = 5'(offset) + 5'(beam);

    always_ff @(posedge clk) begin
      if ((stage_q[3] && !position[4]) || (stage_q[4] && position[4])) begin
        next_bin_q[beam] <= steer_rdata[4*position[3:0] +: 4];
      end
    end
  end

  // selects, in place for the first phase of the PRB
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int beam = 0; beam < BEAMS; beam++) begin
        bin_q[beam] <= '0;
      end
    end else if (stage_q[STAGES]) begin
      for (int beam = 0; beam < BEAMS; beam++) begin
        bin_q[beam] <= next_bin_q[beam];
      end
    end
  end

  // alias fields of the PRB's configuration, the spare bits left out
  // An application lands in the alias word register two cycles after the
  // bank switch that the first read sees, so the word taken at stage 4
  // belongs to the same configuration as the entries.
  always_ff @(posedge clk) begin
    if (stage_q[4]) begin
      for (int bin = 0; bin < 16; bin++) begin
        next_alias_q[3*bin +: 3] <= alias_word[4*bin +: 3];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alias_fields_q <= '0;
    end else if (stage_q[STAGES]) begin
      alias_fields_q <= next_alias_q;
    end
  end

  assign alias_fields = alias_fields_q;
  assign steer_read = read_q;
  assign steer_second = second_q;
  assign steer_address = address_q;

  for (genvar beam = 0; beam < BEAMS; beam++) begin : g_out
    assign select_bin[4*beam +: 4] = bin_q[beam];
  end

endmodule
