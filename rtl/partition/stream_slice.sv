// Full-rate register slice with a skid register, so that in_ready comes from a flop
module stream_slice #(
  parameter int DATA_WIDTH = 128,
  parameter int TAG_WIDTH = 17
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  in_valid,
  input  logic [DATA_WIDTH-1:0] in_data,
  input  logic [TAG_WIDTH-1:0]  in_tag,
  output logic                  in_ready,

  output logic                  out_valid,
  output logic [DATA_WIDTH-1:0] out_data,
  output logic [TAG_WIDTH-1:0]  out_tag,
  input  logic                  out_ready
);

  logic                  skid_valid;
  logic [DATA_WIDTH-1:0] skid_data;
  logic [TAG_WIDTH-1:0]  skid_tag;
  logic                  output_load;
  logic                  input_take;

  assign output_load = out_ready | ~out_valid;
  assign input_take = in_valid & in_ready;

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_load) begin
      out_valid <= skid_valid | input_take;
      skid_valid <= 1'b0;
    end else if (input_take) begin
      skid_valid <= 1'b1;
    end
  end

  // in_ready is a register that stays low in reset and in the cycle after it.
  // The partition registers rst_n at its boundary, so the port leaves reset one
  // cycle before this logic does, and nothing may enter in that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= output_load | ~(skid_valid | input_take);
    end
  end

  // output register
  // The ready input reaches only the load enable. The data select uses the
  // skid flag alone, so the port does not fan out to every data pin. A beat
  // loaded while nothing is taken is never marked valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_tag <= '0;
    end else if (output_load) begin
      out_tag <= skid_valid ? skid_tag : in_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

  // skid register
  always_ff @(posedge clk) begin
    if (!output_load && input_take) begin
      skid_data <= in_data;
      skid_tag <= in_tag;
    end
  end

endmodule
