// Beam partition: one carrier and polarization, from samples to compressed beams
module beam_partition
  import beam_partition_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_n,
  // Scan inputs reach the flops only once the flow inserts the chains.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [23:0]  scan_out,

  input  logic [191:0] in_data,
  input  logic         in_valid,
  input  logic         in_first,

  input  logic [191:0] pass_in_data,
  input  logic         pass_in_valid,
  input  logic         pass_in_first,
  output logic [191:0] pass_out_data,
  output logic         pass_out_valid,
  output logic         pass_out_first,

  output logic [127:0] out_data,
  output logic         out_valid,
  output logic         out_last,
  output logic [15:0]  out_user,
  input  logic         out_ready,

  input  logic [127:0] relay_in_data,
  input  logic         relay_in_valid,
  input  logic         relay_in_last,
  input  logic [15:0]  relay_in_user,
  output logic         relay_in_ready,
  output logic [127:0] relay_out_data,
  output logic         relay_out_valid,
  output logic         relay_out_last,
  output logic [15:0]  relay_out_user,
  input  logic         relay_out_ready,

  input  logic         tbl_req,
  input  logic         tbl_write,
  input  logic [1:0]   tbl_sel,
  input  logic [7:0]   tbl_addr,
  input  logic [63:0]  tbl_wdata,
  output logic         tbl_ack,
  output logic         tbl_err,
  output logic [63:0]  tbl_rdata,

  input  logic         cfg_strobe,
  input  logic         cfg_bank,
  input  logic [6:0]   cfg_state,
  input  logic [6:0]   cfg_symbol,
  output logic         cfg_applied,

  output logic         status_bank,
  output logic [6:0]   status_state,
  output logic         status_armed,
  output logic [15:0]  status_drops,
  output logic [15:0]  status_frame_errors
);

  logic                reset_n_q;

  logic [6:0]          symbol_number;
  logic                first_beat;
  logic                subcarrier_valid;
  logic                subcarrier_first;
  logic [6:0]          subcarrier_symbol;
  logic                subcarrier_abort;
  logic [383:0]        subcarrier_data;

  logic                bins_valid;
  logic                bins_phase;
  logic                bins_first;
  logic [6:0]          bins_symbol;
  logic                bins_abort;
  logic [255:0]        bins_data;

  logic                steer_read;
  logic                steer_second;
  logic [7:0]          steer_address;
  logic [63:0]         steer_rdata;
  logic [63:0]         alias_word;
  logic [BEAMS*4-1:0]  select_bin;
  logic [47:0]         alias_fields;

  logic                lane_valid;
  logic [BEAMS*32-1:0] lane_data;
  logic [11:0]         lane_index;
  logic [6:0]          lane_symbol;
  logic                lane_abort;

  logic                section_dropped;
  logic                read_valid;
  logic [255:0]        read_data;
  logic [1:0]          read_phase;
  logic                read_last;
  logic [3:0]          read_beam;
  logic [4:0]          read_section;
  logic [6:0]          read_symbol;
  logic                read_ready;

  logic                beat_valid;
  logic [127:0]        beat_data;
  logic                beat_last;
  logic [15:0]         beat_user;
  logic                beat_ready;

  assign scan_out = '0;

  // reset port register
  always_ff @(posedge clk_core) begin
    reset_n_q <= rst_n;
  end

  sample_input u_sample_input (
    .clk               (clk_core),
    .rst_n             (reset_n_q),
    .in_data           (in_data),
    .in_valid          (in_valid),
    .in_first          (in_first),
    .symbol_number     (symbol_number),
    .first_beat        (first_beat),
    .subcarrier_valid  (subcarrier_valid),
    .subcarrier_first  (subcarrier_first),
    .subcarrier_symbol (subcarrier_symbol),
    .subcarrier_abort  (subcarrier_abort),
    .subcarrier_data   (subcarrier_data),
    .frame_errors      (status_frame_errors)
  );

  spatial_dft u_spatial_dft (
    .clk               (clk_core),
    .rst_n             (reset_n_q),
    .subcarrier_valid  (subcarrier_valid),
    .subcarrier_first  (subcarrier_first),
    .subcarrier_symbol (subcarrier_symbol),
    .subcarrier_abort  (subcarrier_abort),
    .subcarrier_data   (subcarrier_data),
    .bins_valid        (bins_valid),
    .bins_phase        (bins_phase),
    .bins_first        (bins_first),
    .bins_symbol       (bins_symbol),
    .bins_abort        (bins_abort),
    .bins_data         (bins_data)
  );

  beam_select u_beam_select (
    .clk              (clk_core),
    .rst_n            (reset_n_q),
    .subcarrier_valid (subcarrier_valid),
    .subcarrier_first (subcarrier_first),
    .steer_read       (steer_read),
    .steer_second     (steer_second),
    .steer_address    (steer_address),
    .steer_rdata      (steer_rdata),
    .alias_word       (alias_word),
    .select_bin       (select_bin),
    .alias_fields     (alias_fields)
  );

  beam_crossbar u_beam_crossbar (
    .clk             (clk_core),
    .rst_n           (reset_n_q),
    .bins_valid      (bins_valid),
    .bins_phase      (bins_phase),
    .bins_first      (bins_first),
    .bins_symbol     (bins_symbol),
    .bins_abort      (bins_abort),
    .bins_data       (bins_data),
    .select_bin      (select_bin),
    .alias_fields    (alias_fields),
    .lane_valid      (lane_valid),
    .lane_data       (lane_data),
    .lane_index      (lane_index),
    .lane_symbol     (lane_symbol),
    .lane_abort      (lane_abort)
  );

  table_port u_table_port (
    .clk             (clk_core),
    .rst_n           (reset_n_q),
    .tbl_req         (tbl_req),
    .tbl_write       (tbl_write),
    .tbl_sel         (tbl_sel),
    .tbl_addr        (tbl_addr),
    .tbl_wdata       (tbl_wdata),
    .tbl_ack         (tbl_ack),
    .tbl_err         (tbl_err),
    .tbl_rdata       (tbl_rdata),
    .cfg_strobe      (cfg_strobe),
    .cfg_bank        (cfg_bank),
    .cfg_state       (cfg_state),
    .cfg_symbol      (cfg_symbol),
    .cfg_applied     (cfg_applied),
    .status_bank     (status_bank),
    .status_state    (status_state),
    .status_armed    (status_armed),
    .status_drops    (status_drops),
    .first_beat      (first_beat),
    .section_dropped (section_dropped),
    .symbol_number   (symbol_number),
    .steer_read      (steer_read),
    .steer_second    (steer_second),
    .steer_address   (steer_address),
    .steer_rdata     (steer_rdata),
    .alias_word      (alias_word)
  );

  beam_buffer u_beam_buffer (
    .clk             (clk_core),
    .rst_n           (reset_n_q),
    .lane_valid      (lane_valid),
    .lane_data       (lane_data),
    .lane_index      (lane_index),
    .lane_symbol     (lane_symbol),
    .lane_abort      (lane_abort),
    .section_dropped (section_dropped),
    .read_valid      (read_valid),
    .read_data       (read_data),
    .read_phase      (read_phase),
    .read_last       (read_last),
    .read_beam       (read_beam),
    .read_section    (read_section),
    .read_symbol     (read_symbol),
    .read_ready      (read_ready)
  );

  bfp_compressor u_bfp_compressor (
    .clk          (clk_core),
    .rst_n        (reset_n_q),
    .read_valid   (read_valid),
    .read_data    (read_data),
    .read_phase   (read_phase),
    .read_last    (read_last),
    .read_beam    (read_beam),
    .read_section (read_section),
    .read_symbol  (read_symbol),
    .read_ready   (read_ready),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_last    (beat_last),
    .beat_user    (beat_user),
    .beat_ready   (beat_ready)
  );

  stream_output u_stream_output (
    .clk        (clk_core),
    .rst_n      (reset_n_q),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_last  (beat_last),
    .beat_user  (beat_user),
    .beat_ready (beat_ready),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_last   (out_last),
    .out_user   (out_user),
    .out_ready  (out_ready)
  );

  sample_pass u_sample_pass (
    .clk            (clk_core),
    .rst_n          (reset_n_q),
    .pass_in_data   (pass_in_data),
    .pass_in_valid  (pass_in_valid),
    .pass_in_first  (pass_in_first),
    .pass_out_data  (pass_out_data),
    .pass_out_valid (pass_out_valid),
    .pass_out_first (pass_out_first)
  );

  stream_relay u_stream_relay (
    .clk             (clk_core),
    .rst_n           (reset_n_q),
    .relay_in_data   (relay_in_data),
    .relay_in_valid  (relay_in_valid),
    .relay_in_last   (relay_in_last),
    .relay_in_user   (relay_in_user),
    .relay_in_ready  (relay_in_ready),
    .relay_out_data  (relay_out_data),
    .relay_out_valid (relay_out_valid),
    .relay_out_last  (relay_out_last),
    .relay_out_user  (relay_out_user),
    .relay_out_ready (relay_out_ready)
  );

endmodule
