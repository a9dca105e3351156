// Control clock divider, scan bypass and phase outputs.
// divider_q toggles on every core edge and never stops. When the registered
// core reset is first seen low, a one-cycle pulse forces it low, which can
// stretch one low phase of clk_ctrl by one core cycle and never shortens it.
// The phase registers copy the divider's next value, so they are 1 in every
// core cycle that starts with a rising edge of clk_ctrl.
module clock_control (
  input  logic clk_core,
  input  logic core_reset_n,
  input  logic test_mode,
  output logic clk_ctrl,
  output logic ctrl_phase,
  output logic core_phase
);

  logic core_reset_n_previous_q;
  logic rephase;
  logic divider_next;
  logic divider_q;
  logic ctrl_phase_q;
  logic core_phase_q;

  // reset edge pulse
  always_ff @(posedge clk_core) begin
    core_reset_n_previous_q <= core_reset_n;
  end

  assign rephase = core_reset_n_previous_q & ~core_reset_n;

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
