// Output stream of the partition: a beat register slice and a port register slice
module stream_output (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          beat_valid,
  input  logic [127:0]  beat_data,
  input  logic          beat_last,
  input  logic [15:0]   beat_user,
  output logic          beat_ready,

  output logic          out_valid,
  output logic [127:0]  out_data,
  output logic          out_last,
  output logic [15:0]   out_user,
  input  logic          out_ready
);

  logic         stage_valid;
  logic [127:0] stage_data;
  logic [16:0]  stage_tag;
  logic         stage_ready;

  stream_slice u_beat_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (beat_valid),
    .in_data   (beat_data),
    .in_tag    ({beat_last, beat_user}),
    .in_ready  (beat_ready),
    .out_valid (stage_valid),
    .out_data  (stage_data),
    .out_tag   (stage_tag),
    .out_ready (stage_ready)
  );

  stream_slice u_port_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (stage_valid),
    .in_data   (stage_data),
    .in_tag    (stage_tag),
    .in_ready  (stage_ready),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_tag   ({out_last, out_user}),
    .out_ready (out_ready)
  );

endmodule
