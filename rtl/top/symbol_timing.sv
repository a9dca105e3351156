// Symbol strobe detection, configuration broadcast and symbol numbers.
// A strobe is a cycle with sym_strobe at 1 after a cycle at 0, and in the next
// cycle every partition gets a one-cycle cfg_strobe with its NEXT_CFG bank and
// state. Each carrier's first beats are numbered at the input pipeline's
// registers: a first beat takes the next number and waits up to 127 cycles for
// the other polarization's, which takes the same number, so both halves of a
// symbol carry one number and a number never stands for two symbols.
module symbol_timing #(
  parameter int PARTITIONS = 8,
  parameter int COLUMNS = 2
) (
  input  logic                       clk_core,
  input  logic                       core_reset_n,
  input  logic                       sym_strobe,
  input  logic [PARTITIONS-1:0]      next_bank,
  input  logic [PARTITIONS-1:0][6:0] next_state,
  input  logic [PARTITIONS-1:0]      first_beat,
  output logic [PARTITIONS-1:0]      cfg_strobe,
  output logic [PARTITIONS-1:0]      cfg_bank,
  output logic [PARTITIONS-1:0][6:0] cfg_state,
  output logic [PARTITIONS-1:0][6:0] cfg_symbol,
  output logic [PARTITIONS/2-1:0][6:0] next_symbol
);

  localparam int ROWS = PARTITIONS / COLUMNS;
  localparam int CARRIERS = PARTITIONS / 2;

  logic                       strobe_port_q;
  logic                       strobe_previous_q;
  logic                       strobe_edge;
  logic [PARTITIONS-1:0]      cfg_bank_q;
  logic [PARTITIONS-1:0][6:0] cfg_state_q;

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
    if (strobe_edge) begin
      cfg_bank_q <= next_bank;
      cfg_state_q <= next_state;
    end
  end

  // The strobe would otherwise leave one register for all eight partitions.
  // Every column gets its own copy, run north-south over its four
  // partitions, and the keep attribute stops synthesis from merging them.
  for (genvar k = 0; k < COLUMNS; k++) begin : g_column
    (* keep *)
    logic strobe_q;

    (* keep *)
    always_ff @(posedge clk_core) begin
      if (!core_reset_n) begin
        strobe_q <= 1'b0;
      end else begin
        strobe_q <= strobe_edge;
      end
    end

    for (genvar r = 0; r < ROWS; r++) begin : g_row
      assign cfg_strobe[COLUMNS * r + k] = strobe_q;
    end
  end

  // symbol numbers of each carrier
  for (genvar c = 0; c < CARRIERS; c++) begin : g_carrier
    logic       first0;
    logic       first1;
    logic       match0;
    logic       match1;
    logic       advance;
    logic [6:0] number0;
    logic [6:0] number1;
    logic [6:0] next_q;
    logic       waiting_q;
    logic       waiting_polarization_q;
    logic [6:0] wait_age_q;
    logic [1:0][6:0] symbol_q;
    logic [1:0][6:0] east_delay_q;

    assign first0 = first_beat[2 * c];
    assign first1 = first_beat[2 * c + 1];

    // A first beat alone takes the number of the other polarization's
    // waiting one, else the next number. Both in one cycle share a new one.
    assign match0 = first0 & ~first1 & waiting_q & waiting_polarization_q;
    assign match1 = first1 & ~first0 & waiting_q & ~waiting_polarization_q;
    assign number0 = match0 ? next_q - 7'd1 : next_q;
    assign number1 = match1 ? next_q - 7'd1 : next_q;
    assign advance = (first0 & ~match0) | (first1 & ~match1);

    always_ff @(posedge clk_core) begin
      if (!core_reset_n) begin
        next_q <= '0;
        waiting_q <= 1'b0;
        waiting_polarization_q <= 1'b0;
        wait_age_q <= '0;
      end else begin
        if (advance) begin
          next_q <= next_q + 7'd1;
        end
        if ((first0 && first1) || match0 || match1) begin
          waiting_q <= 1'b0;
        end else if (first0 || first1) begin
          waiting_q <= 1'b1;
          waiting_polarization_q <= first1;
          wait_age_q <= '0;
        end else if (waiting_q) begin
          if (wait_age_q == 7'd126) begin
            waiting_q <= 1'b0;
          end
          wait_age_q <= wait_age_q + 7'd1;
        end
      end
    end

    // The west partition's first beat is at its sample port in the cycle that
    // the input pipeline shows it, and the east partition's two cycles later
    // behind the pass path, so its number waits two more registers.
    always_ff @(posedge clk_core) begin
      if (first0) begin
        symbol_q[0] <= number0;
      end
      if (first1) begin
        east_delay_q[0] <= number1;
      end
      east_delay_q[1] <= east_delay_q[0];
      symbol_q[1] <= east_delay_q[1];
    end

    assign cfg_symbol[2 * c] = symbol_q[0];
    assign cfg_symbol[2 * c + 1] = symbol_q[1];
    assign next_symbol[c] = next_q;
  end

  assign cfg_bank = cfg_bank_q;
  assign cfg_state = cfg_state_q;

endmodule
