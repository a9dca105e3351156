// Control clock divider, scan bypass, phase outputs and the core reset's
// boundary register at the southwest corner.
// divider_q toggles on every core edge and never stops. In the first core
// cycle in which both resets are seen asserted, a one-cycle pulse forces it
// low, which can stretch one low phase of clk_ctrl by one core cycle and
// never shortens it. Either reset alone leaves the divider running as it was.
// The phase registers copy the divider's next value, so they are 1 in every
// core cycle that starts with a rising edge of clk_ctrl.
module clock_control (
  input  logic clk_core,
  input  logic rst_n,
  input  logic control_reset_n,
  input  logic test_mode,
  output logic clk_ctrl,
  output logic ctrl_phase,
  output logic core_phase,
  output logic core_reset_n
);

  // The keep attribute holds this register's name in the flat netlist, so
  // that the flow finds it with the other clocking cells and places it at the
  // corner.
  (* keep *)
  logic core_reset_n_q;
  logic control_reset_seen_n_q;
  logic both_in_reset;
  logic both_in_reset_previous_q;
  logic rephase;
  logic divider_next;
  logic divider_q;
  logic ctrl_phase_q;
  logic core_phase_q;

  // core reset boundary register
  always_ff @(posedge clk_core) begin
    core_reset_n_q <= rst_n;
  end

  assign core_reset_n = core_reset_n_q;

  // re-phase pulse
  // The control reset arrives from its own register on clk_ctrl, and this
  // copy takes it into the core domain as an ordinary one-cycle path.
  // Both flags below are written as if statements on purpose. A four-state
  // simulator takes the else branch for an unknown condition, so an unknown
  // control reset counts as asserted and an unknown previous cycle as not in
  // reset. A reset held from time zero then re-phases the divider before
  // clk_ctrl has ever toggled, which it could not do otherwise because the
  // control reset register needs clk_ctrl. Synthesis and two-valued
  // simulation see plain registers.
  always_ff @(posedge clk_core) begin
    if (control_reset_n) begin
      control_reset_seen_n_q <= 1'b1;
    end else begin
      control_reset_seen_n_q <= 1'b0;
    end
  end

  assign both_in_reset = ~core_reset_n_q & ~control_reset_seen_n_q;

  always_ff @(posedge clk_core) begin
    if (both_in_reset) begin
      both_in_reset_previous_q <= 1'b1;
    end else begin
      both_in_reset_previous_q <= 1'b0;
    end
  end

  assign rephase = both_in_reset & ~both_in_reset_previous_q;

  // divide by two
  assign divider_next = ~divider_q & ~rephase;

  always_ff @(posedge clk_core) begin
    divider_q <= divider_next;
  end

  // phase registers
  // In shift every core cycle is also a control cycle. The transfer phase
  // stays low there, which also keeps its register distinct from divider_q.
  always_ff @(posedge clk_core) begin
    ctrl_phase_q <= divider_next | test_mode;
    core_phase_q <= divider_next & ~test_mode;
  end

  assign ctrl_phase = ctrl_phase_q;
  assign core_phase = core_phase_q;

  // scan bypass
  clock_mux u_clock_mux (
    .clk0    (divider_q),
    .clk1    (clk_core),
    .select  (test_mode),
    .clk_out (clk_ctrl)
  );

endmodule
