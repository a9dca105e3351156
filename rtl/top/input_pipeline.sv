// Port registers of the eight sample streams at the west edge
module input_pipeline #(
  parameter int STREAMS = 8,
  parameter int WIDTH = 192
) (
  input  logic                           clk_core,
  input  logic                           core_reset_n,
  input  logic [STREAMS-1:0][WIDTH-1:0]  rx_data,
  input  logic [STREAMS-1:0]             rx_valid,
  input  logic [STREAMS-1:0]             rx_first,
  output logic [STREAMS-1:0][WIDTH-1:0]  sample_data,
  output logic [STREAMS-1:0]             sample_valid,
  output logic [STREAMS-1:0]             sample_first
);

  logic [STREAMS-1:0][WIDTH-1:0] data_q;
  logic [STREAMS-1:0]            valid_q;
  logic [STREAMS-1:0]            first_q;

  // sample data
  always_ff @(posedge clk_core) begin
    data_q <= rx_data;
  end

  // framing, ignored during core reset
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      valid_q <= '0;
      first_q <= '0;
    end else begin
      valid_q <= rx_valid;
      first_q <= rx_first;
    end
  end

  assign sample_data = data_q;
  assign sample_valid = valid_q;
  assign sample_first = first_q;

endmodule
