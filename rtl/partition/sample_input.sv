// Sample port registers, framing check and subcarrier assembly.
// Beat 0 waits in a holding register, and the DFT takes the subcarrier in the
// cycle when beat 1 sits in the port register. An in_first that breaks a
// symbol sends an abort behind its last subcarrier, but only when the section
// being collected already holds a subcarrier.
module sample_input
  import beam_partition_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [191:0] in_data,
  input  logic         in_valid,
  input  logic         in_first,

  input  logic [6:0]   symbol_number,
  output logic         first_beat,

  output logic         subcarrier_valid,
  output logic         subcarrier_first,
  output logic [6:0]   subcarrier_symbol,
  output logic         subcarrier_abort,
  output logic [383:0] subcarrier_data,

  output logic [15:0]  frame_errors
);

  logic [191:0] in_data_q;
  logic         in_valid_q;
  logic         in_first_q;
  logic [191:0] beat0_q;
  logic         collecting_q;
  logic         beat1_due_q;
  logic         discarding_q;
  logic [4:0]   section_q;
  logic [7:0]   section_fill_q;
  logic         symbol_start_q;
  logic [6:0]   symbol_q;
  logic [15:0]  frame_errors_q;

  logic         start;
  logic         broken;
  logic         stray;
  logic         accept0;
  logic         accept1;
  logic         section_end;
  logic         symbol_end;

  // port registers
  always_ff @(posedge clk) begin
    in_data_q <= in_data;
    in_valid_q <= in_valid;
    in_first_q <= in_first;
  end

  // beat classes
  assign start = in_valid_q & in_first_q;
  assign broken = start & collecting_q;
  assign stray = in_valid_q & ~in_first_q & ~collecting_q;
  assign accept0 = start | (in_valid_q & ~in_first_q & collecting_q & ~beat1_due_q);
  assign accept1 = in_valid_q & ~in_first_q & collecting_q & beat1_due_q;

  assign section_end = (section_fill_q == 8'(PRB_SUBCARRIERS * section_prbs(int'(section_q)) - 1));
  assign symbol_end = section_end & (section_q == 5'(SECTIONS - 1));

  // framing state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collecting_q <= 1'b0;
      beat1_due_q <= 1'b0;
      discarding_q <= 1'b0;
      section_q <= '0;
      section_fill_q <= '0;
      symbol_start_q <= 1'b0;
    end else begin
      if (start) begin
        collecting_q <= 1'b1;
        beat1_due_q <= 1'b1;
        discarding_q <= 1'b0;
        section_q <= '0;
        section_fill_q <= '0;
        symbol_start_q <= 1'b1;
      end else if (accept0) begin
        beat1_due_q <= 1'b1;
      end else if (accept1) begin
        beat1_due_q <= 1'b0;
        symbol_start_q <= 1'b0;
        if (symbol_end) begin
          collecting_q <= 1'b0;
        end
        if (section_end) begin
          section_q <= section_q + 5'd1;
          section_fill_q <= '0;
        end else begin
          section_fill_q <= section_fill_q + 8'd1;
        end
      end else if (stray) begin
        discarding_q <= 1'b1;
      end
    end
  end

  // beat 0 holding register
  always_ff @(posedge clk) begin
    if (accept0) begin
      beat0_q <= in_data_q;
    end
  end

  // The symbol number changes in the cycle after the first beat, so subcarrier
  // 0 takes it directly and the rest of the symbol takes the held copy.
  always_ff @(posedge clk) begin
    if (accept1 && symbol_start_q) begin
      symbol_q <= symbol_number;
    end
  end

  // framing errors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_errors_q <= '0;
    end else if (broken || (stray && !discarding_q)) begin
      frame_errors_q <= frame_errors_q + 16'd1;
    end
  end

  assign first_beat = start;
  assign subcarrier_valid = accept1;
  assign subcarrier_first = symbol_start_q;
  assign subcarrier_symbol = symbol_start_q ? symbol_number : symbol_q;
  assign subcarrier_abort = broken & (section_fill_q != 8'd0);
  assign subcarrier_data = {in_data_q, beat0_q};
  assign frame_errors = frame_errors_q;

endmodule
