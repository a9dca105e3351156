// Symbol strobe detection and configuration broadcast.
// A strobe is a cycle with sym_strobe at 1 after a cycle at 0. In the next
// cycle every partition gets a one-cycle cfg_strobe with its NEXT_CFG bank and
// state and the symbol counter, which then advances. NEXT_CFG is held in the
// control domain and read here as an ordinary synchronous path. Each
// partition's bank and state come from registers of its own, and each column
// of partitions shares one strobe and symbol register set.
module symbol_timing #(
  parameter int PARTITIONS = 8,
  parameter int COLUMNS = 2
) (
  input  logic                       clk_core,
  input  logic                       core_reset_n,
  input  logic                       sym_strobe,
  input  logic [PARTITIONS-1:0]      next_bank,
  input  logic [PARTITIONS-1:0][6:0] next_state,
  output logic [PARTITIONS-1:0]      cfg_strobe,
  output logic [PARTITIONS-1:0]      cfg_bank,
  output logic [PARTITIONS-1:0][6:0] cfg_state,
  output logic [PARTITIONS-1:0][6:0] cfg_symbol,
  output logic [6:0]                 symbol_count,
  output logic                       strobe_seen
);

  localparam int ROWS = PARTITIONS / COLUMNS;

  logic                       strobe_port_q;
  logic                       strobe_previous_q;
  logic                       strobe_edge;
  logic [PARTITIONS-1:0]      cfg_bank_q;
  logic [PARTITIONS-1:0][6:0] cfg_state_q;
  logic [6:0]                 symbol_count_q;
  logic                       strobe_seen_q;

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

  // symbol counter
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      symbol_count_q <= '0;
    end else if (strobe_edge) begin
      symbol_count_q <= symbol_count_q + 7'd1;
    end
  end

  // configuration broadcast
  always_ff @(posedge clk_core) begin
    if (strobe_edge) begin
      cfg_bank_q <= next_bank;
      cfg_state_q <= next_state;
    end
  end

  // The strobe and the symbol number would otherwise leave one register each
  // for all eight partitions. Every column gets its own copy, run north-south
  // over its four partitions, and the keep attributes stop synthesis from
  // merging the copies. A partition reads cfg_symbol only with cfg_strobe, so
  // the symbol copy loads on every edge.
  for (genvar k = 0; k < COLUMNS; k++) begin : g_column
    (* keep *)
    logic       strobe_q;
    (* keep *)
    logic [6:0] symbol_q;

    (* keep *)
    always_ff @(posedge clk_core) begin
      if (!core_reset_n) begin
        strobe_q <= 1'b0;
      end else begin
        strobe_q <= strobe_edge;
      end
    end

    (* keep *)
    always_ff @(posedge clk_core) begin
      symbol_q <= symbol_count_q;
    end

    for (genvar r = 0; r < ROWS; r++) begin : g_row
      assign cfg_strobe[COLUMNS * r + k] = strobe_q;
      assign cfg_symbol[COLUMNS * r + k] = symbol_q;
    end
  end

  // configuration sent since the core reset
  // A partition registers both cfg_strobe and its sample ports, so a first
  // beat at its port in a cycle with this flag low finds nothing armed there.
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      strobe_seen_q <= 1'b0;
    end else if (cfg_strobe[0]) begin
      strobe_seen_q <= 1'b1;
    end
  end

  assign cfg_bank = cfg_bank_q;
  assign cfg_state = cfg_state_q;
  assign symbol_count = symbol_count_q;
  assign strobe_seen = strobe_seen_q;

endmodule
