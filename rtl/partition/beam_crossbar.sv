// Beam crossbar: every bin is turned by its quarter-turn phase, or zeroed
// when its alias entry is not valid, and each lane then takes the bin that its
// beam selects. The DFT delivers the bins in two phases of eight, so a lane
// loads in the phase that carries its bin, and the subcarrier is complete
// after phase 1.
module beam_crossbar
  import beam_partition_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  bins_valid,
  input  logic                  bins_phase,
  input  logic                  bins_first,
  input  logic [6:0]            bins_symbol,
  input  logic                  bins_abort,
  input  logic [255:0]          bins_data,

  input  logic [BEAMS*4-1:0]    select_bin,
  input  logic [47:0]           alias_fields,

  output logic                  lane_valid,
  output logic [BEAMS*32-1:0]   lane_data,
  output logic [11:0]           lane_index,
  output logic [6:0]            lane_symbol,
  output logic                  lane_abort
);

  logic [15:0]         turned_real [8];
  logic [15:0]         turned_imag [8];
  logic [15:0]         picked_real [BEAMS];
  logic [15:0]         picked_imag [BEAMS];
  logic                lane_valid_q;
  logic [BEAMS*32-1:0] lane_data_q;
  logic [11:0]         lane_index_q;
  logic [6:0]          lane_symbol_q;
  logic                lane_abort_q;

  // Negates a 16-bit value when asked, saturating -32768 to 32767.
  function automatic logic [15:0] negate_saturated(
    logic [15:0] value,
    logic        negate
  );
    logic [15:0] negated;
    negated = (value ^ {16{negate}}) + 16'(negate);
    if (negate && value == 16'h8000) begin
      negated = 16'h7fff;
    end
    return negated;
  endfunction

  // Slot j of phase p holds bin j[2] + 2 p + 4 j[1:0]. A quarter turn q = 1
  // gives (-Q, I), q = 2 gives (-I, -Q) and q = 3 gives (Q, -I).
  for (genvar slot = 0; slot < 8; slot++) begin : g_turn
    localparam int BIN_PHASE0 = (slot / 4) + 4 * (slot % 4);
    localparam int BIN_PHASE1 = BIN_PHASE0 + 2;
    logic [2:0]  fields;
    logic [15:0] bin_real;
    logic [15:0] bin_imag;
    logic [15:0] source_real;
    logic [15:0] source_imag;
    assign fields = bins_phase ? alias_fields[3*BIN_PHASE1 +: 3] : alias_fields[3*BIN_PHASE0 +: 3];
    assign bin_real = bins_data[32*slot +: 16];
    assign bin_imag = bins_data[32*slot+16 +: 16];
    assign source_real = fields[0] ? bin_imag : bin_real;
    assign source_imag = fields[0] ? bin_real : bin_imag;
    assign turned_real[slot] = fields[2] ? negate_saturated(source_real, fields[0] ^ fields[1]) : 16'd0;
    assign turned_imag[slot] = fields[2] ? negate_saturated(source_imag, fields[1]) : 16'd0;
  end

  // bin select, slot {k[0], k[3:2]} of phase k[1]
  for (genvar beam = 0; beam < BEAMS; beam++) begin : g_pick
    logic [3:0] bin;
    logic [2:0] slot;
    assign bin = select_bin[4*beam +: 4];
    assign slot = {bin[0], bin[3:2]};

    always_comb begin
      picked_real[beam] = '0;
      picked_imag[beam] = '0;
      for (int index = 0; index < 8; index++) begin
        picked_real[beam] = picked_real[beam] | ({16{slot == 3'(index)}} & turned_real[index]);
        picked_imag[beam] = picked_imag[beam] | ({16{slot == 3'(index)}} & turned_imag[index]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_data_q[32*beam +: 32] <= '0;
      end else begin
        if (bins_valid && bins_phase == bin[1]) begin
          lane_data_q[32*beam +: 32] <= {picked_imag[beam], picked_real[beam]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid_q <= 1'b0;
      lane_index_q <= '0;
      lane_symbol_q <= '0;
      lane_abort_q <= 1'b0;
    end else begin
      lane_valid_q <= bins_valid & bins_phase;
      lane_abort_q <= bins_abort;
      if (bins_valid && bins_phase) begin
        lane_index_q <= bins_first ? 12'd0 : lane_index_q + 12'd1;
        lane_symbol_q <= bins_symbol;
      end
    end
  end

  assign lane_valid = lane_valid_q;
  assign lane_data = lane_data_q;
  assign lane_index = lane_index_q;
  assign lane_symbol = lane_symbol_q;
  assign lane_abort = lane_abort_q;

endmodule
