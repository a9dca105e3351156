// Symbol strobe detection and configuration broadcast.
// A strobe is a cycle with sym_strobe at 1 after a cycle at 0. In the next
// cycle every partition gets a one-cycle cfg_strobe with its NEXT_CFG bank and
// state and the symbol counter, which then advances. NEXT_CFG is held in the
// control domain and read here as an ordinary synchronous path.
module symbol_timing #(
  parameter int PARTITIONS = 8
) (
  input  logic                       clk_core,
  input  logic                       core_reset_n,
  input  logic                       sym_strobe,
  input  logic [PARTITIONS-1:0]      next_bank,
  input  logic [PARTITIONS-1:0][6:0] next_state,
  output logic                       cfg_strobe,
  output logic [PARTITIONS-1:0]      cfg_bank,
  output logic [PARTITIONS-1:0][6:0] cfg_state,
  output logic [6:0]                 cfg_symbol,
  output logic [6:0]                 symbol_count
);

  logic                       strobe_port_q;
  logic                       strobe_previous_q;
  logic                       strobe_edge;
  logic                       cfg_strobe_q;
  logic [PARTITIONS-1:0]      cfg_bank_q;
  logic [PARTITIONS-1:0][6:0] cfg_state_q;
  logic [6:0]                 cfg_symbol_q;
  logic [6:0]                 symbol_count_q;

  // port register
  always_ff @(posedge clk_core) begin
    strobe_port_q <= sym_strobe;
  end

  // rising edge
  // The previous value reads as 1 during reset, so a strobe held high across
  // the end of a reset is not taken as a new edge.
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      strobe_previous_q <= 1'b1;
    end else begin
      strobe_previous_q <= strobe_port_q;
    end
  end

  assign strobe_edge = strobe_port_q & ~strobe_previous_q;

  // configuration broadcast
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      cfg_strobe_q <= 1'b0;
      symbol_count_q <= '0;
    end else begin
      cfg_strobe_q <= strobe_edge;
      if (strobe_edge) begin
        symbol_count_q <= symbol_count_q + 7'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (strobe_edge) begin
      cfg_bank_q <= next_bank;
      cfg_state_q <= next_state;
      cfg_symbol_q <= symbol_count_q;
    end
  end

  assign cfg_strobe = cfg_strobe_q;
  assign cfg_bank = cfg_bank_q;
  assign cfg_state = cfg_state_q;
  assign cfg_symbol = cfg_symbol_q;
  assign symbol_count = symbol_count_q;

endmodule
