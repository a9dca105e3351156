// Core status as the control domain reads it.
// Every register here loads only at the core edge in the middle of a control
// cycle (core_phase high in the cycle before), so it is stable across each
// rising edge of clk_ctrl. Applied pulses are collected in between and shown
// for exactly one control cycle.
module status_capture #(
  parameter int PARTITIONS = 8,
  parameter int CARRIERS = 4
) (
  input  logic                        clk_core,
  input  logic                        core_reset_n,
  input  logic                        core_phase,
  input  logic [PARTITIONS-1:0]       status_bank,
  input  logic [PARTITIONS-1:0][6:0]  status_state,
  input  logic [PARTITIONS-1:0]       status_armed,
  input  logic [PARTITIONS-1:0][15:0] status_drops,
  input  logic [PARTITIONS-1:0][15:0] status_frame_errors,
  input  logic [PARTITIONS-1:0]       cfg_applied,
  input  logic [CARRIERS-1:0][15:0]   join_discards,
  input  logic [6:0]                  symbol_count,
  output logic                        core_in_reset,
  output logic [PARTITIONS-1:0][8:0]  current,
  output logic [PARTITIONS-1:0][31:0] counts,
  output logic [CARRIERS-1:0][15:0]   discards,
  output logic [6:0]                  symbol,
  output logic [PARTITIONS-1:0]       applied
);

  logic                        core_in_reset_q;
  logic [PARTITIONS-1:0][8:0]  current_q;
  logic [PARTITIONS-1:0][31:0] counts_q;
  logic [CARRIERS-1:0][15:0]   discards_q;
  logic [6:0]                  symbol_q;
  logic [PARTITIONS-1:0]       applied_collect_q;
  logic [PARTITIONS-1:0]       applied_q;

  // snapshots
  always_ff @(posedge clk_core) begin
    if (core_phase) begin
      core_in_reset_q <= ~core_reset_n;
      for (int p = 0; p < PARTITIONS; p++) begin
        current_q[p] <= {status_armed[p], status_bank[p], status_state[p]};
        counts_q[p] <= {status_frame_errors[p], status_drops[p]};
      end
      discards_q <= join_discards;
      symbol_q <= symbol_count;
    end
  end

  // applied pulses
  always_ff @(posedge clk_core) begin
    if (core_phase) begin
      applied_q <= applied_collect_q | cfg_applied;
      applied_collect_q <= '0;
    end else begin
      applied_collect_q <= applied_collect_q | cfg_applied;
    end
  end

  assign core_in_reset = core_in_reset_q;
  assign current = current_q;
  assign counts = counts_q;
  assign discards = discards_q;
  assign symbol = symbol_q;
  assign applied = applied_q;

endmodule
