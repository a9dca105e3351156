// Full-rate register slice with registered ready and outputs from flops
module join_register_slice #(
  parameter int WIDTH = 145,
  parameter int CLEARED = 0
) (
  input  logic             clk_core,
  input  logic             core_reset_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  localparam int KEPT = WIDTH - CLEARED;

  logic             main_valid_q;
  logic [KEPT-1:0]  main_kept_q;
  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] main_data_next;
  logic             skid_valid_q;
  logic [WIDTH-1:0] skid_data_q;
  logic             in_ready_q;
  logic             accept;
  logic             main_free;
  logic             skid_valid_next;

  assign accept = in_valid & in_ready_q;
  assign main_free = out_ready | ~main_valid_q;

  // An accepted beat goes to the skid register only when the main register
  // is held, and the skid register drains before the next accept.
  assign skid_valid_next = main_free ? 1'b0 : (skid_valid_q | accept);

  // control
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      main_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      in_ready_q <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid_q <= skid_valid_q | accept;
      end
      skid_valid_q <= skid_valid_next;
      in_ready_q <= ~skid_valid_next;
    end
  end

  // main register
  always_comb begin
    main_data_next = main_data;
    if (main_free) begin
      if (skid_valid_q) begin
        main_data_next = skid_data_q;
      end else if (accept) begin
        main_data_next = in_data;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    main_kept_q <= main_data_next[KEPT-1:0];
  end

  // The top CLEARED bits are cleared in reset, so that sideband outputs are
  // known while valid is low.
  if (CLEARED > 0) begin : g_cleared
    logic [CLEARED-1:0] main_cleared_q;

    always_ff @(posedge clk_core) begin
      if (!core_reset_n) begin
        main_cleared_q <= '0;
      end else begin
        main_cleared_q <= main_data_next[WIDTH-1:KEPT];
      end
    end

    assign main_data = {main_cleared_q, main_kept_q};
  end else begin : g_kept
    assign main_data = main_kept_q;
  end

  // skid register
  always_ff @(posedge clk_core) begin
    if (accept && !main_free) begin
      skid_data_q <= in_data;
    end
  end

  assign in_ready = in_ready_q;
  assign out_valid = main_valid_q;
  assign out_data = main_data;

endmodule
