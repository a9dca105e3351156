// Neighbour's samples, one register near each edge
module sample_pass (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [191:0] pass_in_data,
  input  logic         pass_in_valid,
  input  logic         pass_in_first,

  output logic [191:0] pass_out_data,
  output logic         pass_out_valid,
  output logic         pass_out_first
);

  logic [191:0] west_data_q;
  logic         west_valid_q;
  logic         west_first_q;
  logic [191:0] east_data_q;
  logic         east_valid_q;
  logic         east_first_q;

  // West port register, which takes no reset so that nothing sits between
  // the pin and the flop
  always_ff @(posedge clk) begin
    west_data_q <= pass_in_data;
    west_valid_q <= pass_in_valid;
    west_first_q <= pass_in_first;
  end

  // east edge
  always_ff @(posedge clk) begin
    east_data_q <= west_data_q;
    east_first_q <= west_first_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_valid_q <= 1'b0;
    end else begin
      east_valid_q <= west_valid_q;
    end
  end

  assign pass_out_data = east_data_q;
  assign pass_out_valid = east_valid_q;
  assign pass_out_first = east_first_q;

endmodule
