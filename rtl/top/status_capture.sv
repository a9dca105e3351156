// Core reset state and applied pulses as the control domain reads them.
// The reset copy loads only at the core edge in the middle of a control cycle
// (core_phase high in the cycle before), so it is stable across each rising
// edge of clk_ctrl. Applied pulses are collected in between and shown for
// exactly one control cycle. The other status sources are copied by the
// control registers at the same edge.
module status_capture #(
  parameter int PARTITIONS = 8
) (
  input  logic                  clk_core,
  input  logic                  core_reset_n,
  input  logic                  core_phase,
  input  logic [PARTITIONS-1:0] cfg_applied,
  output logic                  core_in_reset,
  output logic [PARTITIONS-1:0] applied
);

  logic                  core_in_reset_q;
  logic [PARTITIONS-1:0] applied_collect_q;
  logic [PARTITIONS-1:0] applied_q;

  // core reset copy
  always_ff @(posedge clk_core) begin
    if (core_phase) begin
      core_in_reset_q <= ~core_reset_n;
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
  assign applied = applied_q;

endmodule
