// Neighbour's output stream carried across the partition, one register slice near each edge
module stream_relay (
  input  logic          clk,
  input  logic          rst_n,

  input  logic [127:0]  relay_in_data,
  input  logic          relay_in_valid,
  input  logic          relay_in_last,
  input  logic [15:0]   relay_in_user,
  output logic          relay_in_ready,

  output logic [127:0]  relay_out_data,
  output logic          relay_out_valid,
  output logic          relay_out_last,
  output logic [15:0]   relay_out_user,
  input  logic          relay_out_ready
);

  logic         middle_valid;
  logic [127:0] middle_data;
  logic [16:0]  middle_tag;
  logic         middle_ready;

  stream_slice u_west_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (relay_in_valid),
    .in_data   (relay_in_data),
    .in_tag    ({relay_in_last, relay_in_user}),
    .in_ready  (relay_in_ready),
    .out_valid (middle_valid),
    .out_data  (middle_data),
    .out_tag   (middle_tag),
    .out_ready (middle_ready)
  );

  stream_slice u_east_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (middle_valid),
    .in_data   (middle_data),
    .in_tag    (middle_tag),
    .in_ready  (middle_ready),
    .out_valid (relay_out_valid),
    .out_data  (relay_out_data),
    .out_tag   ({relay_out_last, relay_out_user}),
    .out_ready (relay_out_ready)
  );

endmodule
