// Top level of the beamspace combiner.
// Eight partitions sit in four rows, polarization 0 on the west and 1 on the
// east. The west partition passes its neighbour's samples east and the east
// partition relays the west partition's stream to the row's join, which feeds
// the carrier's fronthaul port. Control runs on clk_ctrl, the core clock
// divided by two, and everything else on clk_core.
module beamspace_combiner (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [207:0] scan_in,
  output logic [207:0] scan_out,
  input  logic [191:0] rx0_data,
  input  logic         rx0_valid,
  input  logic         rx0_first,
  input  logic [191:0] rx1_data,
  input  logic         rx1_valid,
  input  logic         rx1_first,
  input  logic [191:0] rx2_data,
  input  logic         rx2_valid,
  input  logic         rx2_first,
  input  logic [191:0] rx3_data,
  input  logic         rx3_valid,
  input  logic         rx3_first,
  input  logic [191:0] rx4_data,
  input  logic         rx4_valid,
  input  logic         rx4_first,
  input  logic [191:0] rx5_data,
  input  logic         rx5_valid,
  input  logic         rx5_first,
  input  logic [191:0] rx6_data,
  input  logic         rx6_valid,
  input  logic         rx6_first,
  input  logic [191:0] rx7_data,
  input  logic         rx7_valid,
  input  logic         rx7_first,
  output logic [255:0] fh0_data,
  output logic         fh0_valid,
  output logic         fh0_last,
  output logic [15:0]  fh0_user,
  input  logic         fh0_ready,
  output logic [255:0] fh1_data,
  output logic         fh1_valid,
  output logic         fh1_last,
  output logic [15:0]  fh1_user,
  input  logic         fh1_ready,
  output logic [255:0] fh2_data,
  output logic         fh2_valid,
  output logic         fh2_last,
  output logic [15:0]  fh2_user,
  input  logic         fh2_ready,
  output logic [255:0] fh3_data,
  output logic         fh3_valid,
  output logic         fh3_last,
  output logic [15:0]  fh3_user,
  input  logic         fh3_ready,
  input  logic         sym_strobe,
  output logic         ctrl_phase,
  input  logic         axi_aresetn,
  input  logic [19:0]  axi_awaddr,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [19:0]  axi_araddr,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready
);

  localparam int PARTITIONS = 8;
  localparam int CARRIERS = 4;

  logic                        core_reset_n;
  logic [PARTITIONS-1:0]       partition_reset_n;
  (* keep *)
  logic                        input_reset_n_q;
  logic [CARRIERS-1:0]         join_reset_n;
  (* keep *)
  logic                        symbol_reset_n_q;
  (* keep *)
  logic                        register_reset_n_q;
  logic                        control_reset_n_q;
  logic                        clk_ctrl;
  logic                        core_phase;

  logic [PARTITIONS-1:0][191:0] rx_data;
  logic [PARTITIONS-1:0]        rx_valid;
  logic [PARTITIONS-1:0]        rx_first;
  logic [PARTITIONS-1:0][191:0] sample_data;
  logic [PARTITIONS-1:0]        sample_valid;
  logic [PARTITIONS-1:0]        sample_first;

  logic [CARRIERS-1:0][191:0]  pass_data;
  logic [CARRIERS-1:0]         pass_valid;
  logic [CARRIERS-1:0]         pass_first;
  logic [CARRIERS-1:0][127:0]  west_data;
  logic [CARRIERS-1:0]         west_valid;
  logic [CARRIERS-1:0]         west_last;
  logic [CARRIERS-1:0][15:0]   west_user;
  logic [CARRIERS-1:0]         west_ready;
  logic [CARRIERS-1:0][127:0]  relay_data;
  logic [CARRIERS-1:0]         relay_valid;
  logic [CARRIERS-1:0]         relay_last;
  logic [CARRIERS-1:0][15:0]   relay_user;
  logic [CARRIERS-1:0]         relay_ready;
  logic [CARRIERS-1:0][127:0]  east_data;
  logic [CARRIERS-1:0]         east_valid;
  logic [CARRIERS-1:0]         east_last;
  logic [CARRIERS-1:0][15:0]   east_user;
  logic [CARRIERS-1:0]         east_ready;
  logic [CARRIERS-1:0][255:0]  fh_data;
  logic [CARRIERS-1:0]         fh_valid;
  logic [CARRIERS-1:0]         fh_last;
  logic [CARRIERS-1:0][15:0]   fh_user;
  logic [CARRIERS-1:0]         fh_ready;
  logic [CARRIERS-1:0][15:0]   join_discards;
  logic [PARTITIONS-1:0]       first_beat;

  logic [PARTITIONS-1:0]       tbl_req;
  logic [PARTITIONS-1:0]       tbl_write;
  logic [PARTITIONS-1:0][1:0]  tbl_sel;
  logic [PARTITIONS-1:0][7:0]  tbl_addr;
  logic [PARTITIONS-1:0][63:0] tbl_wdata;
  logic [PARTITIONS-1:0]       tbl_ack;
  logic [PARTITIONS-1:0]       tbl_err;
  logic [PARTITIONS-1:0][63:0] tbl_rdata;

  logic [PARTITIONS-1:0]       cfg_strobe;
  logic [PARTITIONS-1:0]       cfg_bank;
  logic [PARTITIONS-1:0][6:0]  cfg_state;
  logic [PARTITIONS-1:0][6:0]  cfg_symbol;
  logic [PARTITIONS-1:0]       cfg_applied;
  logic [PARTITIONS-1:0]       next_bank;
  logic [PARTITIONS-1:0][6:0]  next_state;
  logic [CARRIERS-1:0][6:0]    next_symbol;

  logic [PARTITIONS-1:0]       status_bank;
  logic [PARTITIONS-1:0][6:0]  status_state;
  logic [PARTITIONS-1:0]       status_armed;
  logic [PARTITIONS-1:0][15:0] status_drops;
  logic [PARTITIONS-1:0][15:0] status_frame_errors;

  logic [CARRIERS-1:0][191:0]  unused_pass_data;
  logic [CARRIERS-1:0]         unused_pass_valid;
  logic [CARRIERS-1:0]         unused_pass_first;
  logic [CARRIERS-1:0][127:0]  unused_relay_data;
  logic [CARRIERS-1:0]         unused_relay_valid;
  logic [CARRIERS-1:0]         unused_relay_last;
  logic [CARRIERS-1:0][15:0]   unused_relay_user;
  logic [CARRIERS-1:0]         unused_relay_ready;
  logic                        unused_inputs;

  // control reset boundary register
  always_ff @(posedge clk_ctrl) begin
    control_reset_n_q <= axi_aresetn;
  end

  // clocks and the core reset's boundary register
  clock_control u_clock_control (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .control_reset_n (control_reset_n_q),
    .test_mode       (test_mode),
    .clk_ctrl        (clk_ctrl),
    .ctrl_phase      (ctrl_phase),
    .core_phase      (core_phase),
    .core_reset_n    (core_reset_n)
  );

  // core reset, one register for each region
  // Each region gets a flop of its own behind the boundary register, so that
  // no reset net spans the die within one cycle. The replicas are equal, so
  // the keep attribute on each process stops synthesis from merging them, and
  // the one on each variable keeps its name in the netlist.
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_partition_reset
    (* keep *)
    logic reset_n_q;

    (* keep *)
    always_ff @(posedge clk_core) begin
      reset_n_q <= core_reset_n;
    end

    assign partition_reset_n[p] = reset_n_q;
  end

  for (genvar c = 0; c < CARRIERS; c++) begin : g_join_reset
    (* keep *)
    logic reset_n_q;

    (* keep *)
    always_ff @(posedge clk_core) begin
      reset_n_q <= core_reset_n;
    end

    assign join_reset_n[c] = reset_n_q;
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    input_reset_n_q <= core_reset_n;
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    symbol_reset_n_q <= core_reset_n;
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    register_reset_n_q <= core_reset_n;
  end

  // sample ports
  assign rx_data = {rx7_data, rx6_data, rx5_data, rx4_data, rx3_data, rx2_data, rx1_data, rx0_data};
  assign rx_valid = {rx7_valid, rx6_valid, rx5_valid, rx4_valid, rx3_valid, rx2_valid, rx1_valid, rx0_valid};
  assign rx_first = {rx7_first, rx6_first, rx5_first, rx4_first, rx3_first, rx2_first, rx1_first, rx0_first};
  input_pipeline u_input_pipeline (
    .clk_core     (clk_core),
    .core_reset_n (input_reset_n_q),
    .rx_data      (rx_data),
    .rx_valid     (rx_valid),
    .rx_first     (rx_first),
    .sample_data  (sample_data),
    .sample_valid (sample_valid),
    .sample_first (sample_first)
  );

  // first beats at the input pipeline's registers
  assign first_beat = sample_valid & sample_first;

  // symbol timing
  symbol_timing u_symbol_timing (
    .clk_core     (clk_core),
    .core_reset_n (symbol_reset_n_q),
    .sym_strobe   (sym_strobe),
    .next_bank    (next_bank),
    .next_state   (next_state),
    .first_beat   (first_beat),
    .cfg_strobe   (cfg_strobe),
    .cfg_bank     (cfg_bank),
    .cfg_state    (cfg_state),
    .cfg_symbol   (cfg_symbol),
    .next_symbol  (next_symbol)
  );

  // registers and table access
  control_registers u_control_registers (
    .clk_ctrl            (clk_ctrl),
    .control_reset_n     (control_reset_n_q),
    .clk_core            (clk_core),
    .core_reset_n        (register_reset_n_q),
    .core_phase          (core_phase),
    .axi_awaddr          (axi_awaddr),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_bresp           (axi_bresp),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_araddr          (axi_araddr),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .next_bank           (next_bank),
    .next_state          (next_state),
    .status_bank         (status_bank),
    .status_state        (status_state),
    .status_armed        (status_armed),
    .status_drops        (status_drops),
    .status_frame_errors (status_frame_errors),
    .cfg_applied         (cfg_applied),
    .join_discards       (join_discards),
    .next_symbol         (next_symbol),
    .tbl_req             (tbl_req),
    .tbl_write           (tbl_write),
    .tbl_sel             (tbl_sel),
    .tbl_addr            (tbl_addr),
    .tbl_wdata           (tbl_wdata),
    .tbl_ack             (tbl_ack),
    .tbl_err             (tbl_err),
    .tbl_rdata           (tbl_rdata)
  );

  // row 0
  beam_partition u_part_c0_p0 (
    .clk_core            (clk_core),
    .rst_n               (partition_reset_n[0]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[23:0]),
    .scan_out            (scan_out[23:0]),
    .in_data             (sample_data[0]),
    .in_valid            (sample_valid[0]),
    .in_first            (sample_first[0]),
    .pass_in_data        (sample_data[1]),
    .pass_in_valid       (sample_valid[1]),
    .pass_in_first       (sample_first[1]),
    .pass_out_data       (pass_data[0]),
    .pass_out_valid      (pass_valid[0]),
    .pass_out_first      (pass_first[0]),
    .out_data            (west_data[0]),
    .out_valid           (west_valid[0]),
    .out_last            (west_last[0]),
    .out_user            (west_user[0]),
    .out_ready           (west_ready[0]),
    .relay_in_data       ('0),
    .relay_in_valid      (1'b0),
    .relay_in_last       (1'b0),
    .relay_in_user       ('0),
    .relay_in_ready      (unused_relay_ready[0]),
    .relay_out_data      (unused_relay_data[0]),
    .relay_out_valid     (unused_relay_valid[0]),
    .relay_out_last      (unused_relay_last[0]),
    .relay_out_user      (unused_relay_user[0]),
    .relay_out_ready     (1'b1),
    .tbl_req             (tbl_req[0]),
    .tbl_write           (tbl_write[0]),
    .tbl_sel             (tbl_sel[0]),
    .tbl_addr            (tbl_addr[0]),
    .tbl_wdata           (tbl_wdata[0]),
    .tbl_ack             (tbl_ack[0]),
    .tbl_err             (tbl_err[0]),
    .tbl_rdata           (tbl_rdata[0]),
    .cfg_strobe          (cfg_strobe[0]),
    .cfg_bank            (cfg_bank[0]),
    .cfg_state           (cfg_state[0]),
    .cfg_symbol          (cfg_symbol[0]),
    .cfg_applied         (cfg_applied[0]),
    .status_bank         (status_bank[0]),
    .status_state        (status_state[0]),
    .status_armed        (status_armed[0]),
    .status_drops        (status_drops[0]),
    .status_frame_errors (status_frame_errors[0])
  );

  beam_partition u_part_c0_p1 (
    .clk_core            (clk_core),
    .rst_n               (partition_reset_n[1]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[47:24]),
    .scan_out            (scan_out[47:24]),
    .in_data             (pass_data[0]),
    .in_valid            (pass_valid[0]),
    .in_first            (pass_first[0]),
    .pass_in_data        ('0),
    .pass_in_valid       (1'b0),
    .pass_in_first       (1'b0),
    .pass_out_data       (unused_pass_data[0]),
    .pass_out_valid      (unused_pass_valid[0]),
    .pass_out_first      (unused_pass_first[0]),
    .out_data            (east_data[0]),
    .out_valid           (east_valid[0]),
    .out_last            (east_last[0]),
    .out_user            (east_user[0]),
    .out_ready           (east_ready[0]),
    .relay_in_data       (west_data[0]),
    .relay_in_valid      (west_valid[0]),
    .relay_in_last       (west_last[0]),
    .relay_in_user       (west_user[0]),
    .relay_in_ready      (west_ready[0]),
    .relay_out_data      (relay_data[0]),
    .relay_out_valid     (relay_valid[0]),
    .relay_out_last      (relay_last[0]),
    .relay_out_user      (relay_user[0]),
    .relay_out_ready     (relay_ready[0]),
    .tbl_req             (tbl_req[1]),
    .tbl_write           (tbl_write[1]),
    .tbl_sel             (tbl_sel[1]),
    .tbl_addr            (tbl_addr[1]),
    .tbl_wdata           (tbl_wdata[1]),
    .tbl_ack             (tbl_ack[1]),
    .tbl_err             (tbl_err[1]),
    .tbl_rdata           (tbl_rdata[1]),
    .cfg_strobe          (cfg_strobe[1]),
    .cfg_bank            (cfg_bank[1]),
    .cfg_state           (cfg_state[1]),
    .cfg_symbol          (cfg_symbol[1]),
    .cfg_applied         (cfg_applied[1]),
    .status_bank         (status_bank[1]),
    .status_state        (status_state[1]),
    .status_armed        (status_armed[1]),
    .status_drops        (status_drops[1]),
    .status_frame_errors (status_frame_errors[1])
  );

  stream_join u_join_c0 (
    .clk_core            (clk_core),
    .core_reset_n        (join_reset_n[0]),
    .polarization0_data  (relay_data[0]),
    .polarization0_valid (relay_valid[0]),
    .polarization0_last  (relay_last[0]),
    .polarization0_user  (relay_user[0]),
    .polarization0_ready (relay_ready[0]),
    .polarization1_data  (east_data[0]),
    .polarization1_valid (east_valid[0]),
    .polarization1_last  (east_last[0]),
    .polarization1_user  (east_user[0]),
    .polarization1_ready (east_ready[0]),
    .fh_data             (fh_data[0]),
    .fh_valid            (fh_valid[0]),
    .fh_last             (fh_last[0]),
    .fh_user             (fh_user[0]),
    .fh_ready            (fh_ready[0]),
    .discard_count       (join_discards[0])
  );

  // row 1
  beam_partition u_part_c1_p0 (
    .clk_core            (clk_core),
    .rst_n               (partition_reset_n[2]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[71:48]),
    .scan_out            (scan_out[71:48]),
    .in_data             (sample_data[2]),
    .in_valid            (sample_valid[2]),
    .in_first            (sample_first[2]),
    .pass_in_data        (sample_data[3]),
    .pass_in_valid       (sample_valid[3]),
    .pass_in_first       (sample_first[3]),
    .pass_out_data       (pass_data[1]),
    .pass_out_valid      (pass_valid[1]),
    .pass_out_first      (pass_first[1]),
    .out_data            (west_data[1]),
    .out_valid           (west_valid[1]),
    .out_last            (west_last[1]),
    .out_user            (west_user[1]),
    .out_ready           (west_ready[1]),
    .relay_in_data       ('0),
    .relay_in_valid      (1'b0),
    .relay_in_last       (1'b0),
    .relay_in_user       ('0),
    .relay_in_ready      (unused_relay_ready[1]),
    .relay_out_data      (unused_relay_data[1]),
    .relay_out_valid     (unused_relay_valid[1]),
    .relay_out_last      (unused_relay_last[1]),
    .relay_out_user      (unused_relay_user[1]),
    .relay_out_ready     (1'b1),
    .tbl_req             (tbl_req[2]),
    .tbl_write           (tbl_write[2]),
    .tbl_sel             (tbl_sel[2]),
    .tbl_addr            (tbl_addr[2]),
    .tbl_wdata           (tbl_wdata[2]),
    .tbl_ack             (tbl_ack[2]),
    .tbl_err             (tbl_err[2]),
    .tbl_rdata           (tbl_rdata[2]),
    .cfg_strobe          (cfg_strobe[2]),
    .cfg_bank            (cfg_bank[2]),
    .cfg_state           (cfg_state[2]),
    .cfg_symbol          (cfg_symbol[2]),
    .cfg_applied         (cfg_applied[2]),
    .status_bank         (status_bank[2]),
    .status_state        (status_state[2]),
    .status_armed        (status_armed[2]),
    .status_drops        (status_drops[2]),
    .status_frame_errors (status_frame_errors[2])
  );

  beam_partition u_part_c1_p1 (
    .clk_core            (clk_core),
    .rst_n               (partition_reset_n[3]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[95:72]),
    .scan_out            (scan_out[95:72]),
    .in_data             (pass_data[1]),
    .in_valid            (pass_valid[1]),
    .in_first            (pass_first[1]),
    .pass_in_data        ('0),
    .pass_in_valid       (1'b0),
    .pass_in_first       (1'b0),
    .pass_out_data       (unused_pass_data[1]),
    .pass_out_valid      (unused_pass_valid[1]),
    .pass_out_first      (unused_pass_first[1]),
    .out_data            (east_data[1]),
    .out_valid           (east_valid[1]),
    .out_last            (east_last[1]),
    .out_user            (east_user[1]),
    .out_ready           (east_ready[1]),
    .relay_in_data       (west_data[1]),
    .relay_in_valid      (west_valid[1]),
    .relay_in_last       (west_last[1]),
    .relay_in_user       (west_user[1]),
    .relay_in_ready      (west_ready[1]),
    .relay_out_data      (relay_data[1]),
    .relay_out_valid     (relay_valid[1]),
    .relay_out_last      (relay_last[1]),
    .relay_out_user      (relay_user[1]),
    .relay_out_ready     (relay_ready[1]),
    .tbl_req             (tbl_req[3]),
    .tbl_write           (tbl_write[3]),
    .tbl_sel             (tbl_sel[3]),
    .tbl_addr            (tbl_addr[3]),
    .tbl_wdata           (tbl_wdata[3]),
    .tbl_ack             (tbl_ack[3]),
    .tbl_err             (tbl_err[3]),
    .tbl_rdata           (tbl_rdata[3]),
    .cfg_strobe          (cfg_strobe[3]),
    .cfg_bank            (cfg_bank[3]),
    .cfg_state           (cfg_state[3]),
    .cfg_symbol          (cfg_symbol[3]),
    .cfg_applied         (cfg_applied[3]),
    .status_bank         (status_bank[3]),
    .status_state        (status_state[3]),
    .status_armed        (status_armed[3]),
    .status_drops        (status_drops[3]),
    .status_frame_errors (status_frame_errors[3])
  );

  stream_join u_join_c1 (
    .clk_core            (clk_core),
    .core_reset_n        (join_reset_n[1]),
    .polarization0_data  (relay_data[1]),
    .polarization0_valid (relay_valid[1]),
    .polarization0_last  (relay_last[1]),
    .polarization0_user  (relay_user[1]),
    .polarization0_ready (relay_ready[1]),
    .polarization1_data  (east_data[1]),
    .polarization1_valid (east_valid[1]),
    .polarization1_last  (east_last[1]),
    .polarization1_user  (east_user[1]),
    .polarization1_ready (east_ready[1]),
    .fh_data             (fh_data[1]),
    .fh_valid            (fh_valid[1]),
    .fh_last             (fh_last[1]),
    .fh_user             (fh_user[1]),
    .fh_ready            (fh_ready[1]),
    .discard_count       (join_discards[1])
  );

  // row 2
  beam_partition u_part_c2_p0 (
    .clk_core            (clk_core),
    .rst_n               (partition_reset_n[4]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[119:96]),
    .scan_out            (scan_out[119:96]),
    .in_data             (sample_data[4]),
    .in_valid            (sample_valid[4]),
    .in_first            (sample_first[4]),
    .pass_in_data        (sample_data[5]),
    .pass_in_valid       (sample_valid[5]),
    .pass_in_first       (sample_first[5]),
    .pass_out_data       (pass_data[2]),
    .pass_out_valid      (pass_valid[2]),
    .pass_out_first      (pass_first[2]),
    .out_data            (west_data[2]),
    .out_valid           (west_valid[2]),
    .out_last            (west_last[2]),
    .out_user            (west_user[2]),
    .out_ready           (west_ready[2]),
    .relay_in_data       ('0),
    .relay_in_valid      (1'b0),
    .relay_in_last       (1'b0),
    .relay_in_user       ('0),
    .relay_in_ready      (unused_relay_ready[2]),
    .relay_out_data      (unused_relay_data[2]),
    .relay_out_valid     (unused_relay_valid[2]),
    .relay_out_last      (unused_relay_last[2]),
    .relay_out_user      (unused_relay_user[2]),
    .relay_out_ready     (1'b1),
    .tbl_req             (tbl_req[4]),
    .tbl_write           (tbl_write[4]),
    .tbl_sel             (tbl_sel[4]),
    .tbl_addr            (tbl_addr[4]),
    .tbl_wdata           (tbl_wdata[4]),
    .tbl_ack             (tbl_ack[4]),
    .tbl_err             (tbl_err[4]),
    .tbl_rdata           (tbl_rdata[4]),
    .cfg_strobe          (cfg_strobe[4]),
    .cfg_bank            (cfg_bank[4]),
    .cfg_state           (cfg_state[4]),
    .cfg_symbol          (cfg_symbol[4]),
    .cfg_applied         (cfg_applied[4]),
    .status_bank         (status_bank[4]),
    .status_state        (status_state[4]),
    .status_armed        (status_armed[4]),
    .status_drops        (status_drops[4]),
    .status_frame_errors (status_frame_errors[4])
  );

  beam_partition u_part_c2_p1 (
    .clk_core            (clk_core),
    .rst_n               (partition_reset_n[5]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[143:120]),
    .scan_out            (scan_out[143:120]),
    .in_data             (pass_data[2]),
    .in_valid            (pass_valid[2]),
    .in_first            (pass_first[2]),
    .pass_in_data        ('0),
    .pass_in_valid       (1'b0),
    .pass_in_first       (1'b0),
    .pass_out_data       (unused_pass_data[2]),
    .pass_out_valid      (unused_pass_valid[2]),
    .pass_out_first      (unused_pass_first[2]),
    .out_data            (east_data[2]),
    .out_valid           (east_valid[2]),
    .out_last            (east_last[2]),
    .out_user            (east_user[2]),
    .out_ready           (east_ready[2]),
    .relay_in_data       (west_data[2]),
    .relay_in_valid      (west_valid[2]),
    .relay_in_last       (west_last[2]),
    .relay_in_user       (west_user[2]),
    .relay_in_ready      (west_ready[2]),
    .relay_out_data      (relay_data[2]),
    .relay_out_valid     (relay_valid[2]),
    .relay_out_last      (relay_last[2]),
    .relay_out_user      (relay_user[2]),
    .relay_out_ready     (relay_ready[2]),
    .tbl_req             (tbl_req[5]),
    .tbl_write           (tbl_write[5]),
    .tbl_sel             (tbl_sel[5]),
    .tbl_addr            (tbl_addr[5]),
    .tbl_wdata           (tbl_wdata[5]),
    .tbl_ack             (tbl_ack[5]),
    .tbl_err             (tbl_err[5]),
    .tbl_rdata           (tbl_rdata[5]),
    .cfg_strobe          (cfg_strobe[5]),
    .cfg_bank            (cfg_bank[5]),
    .cfg_state           (cfg_state[5]),
    .cfg_symbol          (cfg_symbol[5]),
    .cfg_applied         (cfg_applied[5]),
    .status_bank         (status_bank[5]),
    .status_state        (status_state[5]),
    .status_armed        (status_armed[5]),
    .status_drops        (status_drops[5]),
    .status_frame_errors (status_frame_errors[5])
  );

  stream_join u_join_c2 (
    .clk_core            (clk_core),
    .core_reset_n        (join_reset_n[2]),
    .polarization0_data  (relay_data[2]),
    .polarization0_valid (relay_valid[2]),
    .polarization0_last  (relay_last[2]),
    .polarization0_user  (relay_user[2]),
    .polarization0_ready (relay_ready[2]),
    .polarization1_data  (east_data[2]),
    .polarization1_valid (east_valid[2]),
    .polarization1_last  (east_last[2]),
    .polarization1_user  (east_user[2]),
    .polarization1_ready (east_ready[2]),
    .fh_data             (fh_data[2]),
    .fh_valid            (fh_valid[2]),
    .fh_last             (fh_last[2]),
    .fh_user             (fh_user[2]),
    .fh_ready            (fh_ready[2]),
    .discard_count       (join_discards[2])
  );

  // row 3
  beam_partition u_part_c3_p0 (
    .clk_core            (clk_core),
    .rst_n               (partition_reset_n[6]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[167:144]),
    .scan_out            (scan_out[167:144]),
    .in_data             (sample_data[6]),
    .in_valid            (sample_valid[6]),
    .in_first            (sample_first[6]),
    .pass_in_data        (sample_data[7]),
    .pass_in_valid       (sample_valid[7]),
    .pass_in_first       (sample_first[7]),
    .pass_out_data       (pass_data[3]),
    .pass_out_valid      (pass_valid[3]),
    .pass_out_first      (pass_first[3]),
    .out_data            (west_data[3]),
    .out_valid           (west_valid[3]),
    .out_last            (west_last[3]),
    .out_user            (west_user[3]),
    .out_ready           (west_ready[3]),
    .relay_in_data       ('0),
    .relay_in_valid      (1'b0),
    .relay_in_last       (1'b0),
    .relay_in_user       ('0),
    .relay_in_ready      (unused_relay_ready[3]),
    .relay_out_data      (unused_relay_data[3]),
    .relay_out_valid     (unused_relay_valid[3]),
    .relay_out_last      (unused_relay_last[3]),
    .relay_out_user      (unused_relay_user[3]),
    .relay_out_ready     (1'b1),
    .tbl_req             (tbl_req[6]),
    .tbl_write           (tbl_write[6]),
    .tbl_sel             (tbl_sel[6]),
    .tbl_addr            (tbl_addr[6]),
    .tbl_wdata           (tbl_wdata[6]),
    .tbl_ack             (tbl_ack[6]),
    .tbl_err             (tbl_err[6]),
    .tbl_rdata           (tbl_rdata[6]),
    .cfg_strobe          (cfg_strobe[6]),
    .cfg_bank            (cfg_bank[6]),
    .cfg_state           (cfg_state[6]),
    .cfg_symbol          (cfg_symbol[6]),
    .cfg_applied         (cfg_applied[6]),
    .status_bank         (status_bank[6]),
    .status_state        (status_state[6]),
    .status_armed        (status_armed[6]),
    .status_drops        (status_drops[6]),
    .status_frame_errors (status_frame_errors[6])
  );

  beam_partition u_part_c3_p1 (
    .clk_core            (clk_core),
    .rst_n               (partition_reset_n[7]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[191:168]),
    .scan_out            (scan_out[191:168]),
    .in_data             (pass_data[3]),
    .in_valid            (pass_valid[3]),
    .in_first            (pass_first[3]),
    .pass_in_data        ('0),
    .pass_in_valid       (1'b0),
    .pass_in_first       (1'b0),
    .pass_out_data       (unused_pass_data[3]),
    .pass_out_valid      (unused_pass_valid[3]),
    .pass_out_first      (unused_pass_first[3]),
    .out_data            (east_data[3]),
    .out_valid           (east_valid[3]),
    .out_last            (east_last[3]),
    .out_user            (east_user[3]),
    .out_ready           (east_ready[3]),
    .relay_in_data       (west_data[3]),
    .relay_in_valid      (west_valid[3]),
    .relay_in_last       (west_last[3]),
    .relay_in_user       (west_user[3]),
    .relay_in_ready      (west_ready[3]),
    .relay_out_data      (relay_data[3]),
    .relay_out_valid     (relay_valid[3]),
    .relay_out_last      (relay_last[3]),
    .relay_out_user      (relay_user[3]),
    .relay_out_ready     (relay_ready[3]),
    .tbl_req             (tbl_req[7]),
    .tbl_write           (tbl_write[7]),
    .tbl_sel             (tbl_sel[7]),
    .tbl_addr            (tbl_addr[7]),
    .tbl_wdata           (tbl_wdata[7]),
    .tbl_ack             (tbl_ack[7]),
    .tbl_err             (tbl_err[7]),
    .tbl_rdata           (tbl_rdata[7]),
    .cfg_strobe          (cfg_strobe[7]),
    .cfg_bank            (cfg_bank[7]),
    .cfg_state           (cfg_state[7]),
    .cfg_symbol          (cfg_symbol[7]),
    .cfg_applied         (cfg_applied[7]),
    .status_bank         (status_bank[7]),
    .status_state        (status_state[7]),
    .status_armed        (status_armed[7]),
    .status_drops        (status_drops[7]),
    .status_frame_errors (status_frame_errors[7])
  );

  stream_join u_join_c3 (
    .clk_core            (clk_core),
    .core_reset_n        (join_reset_n[3]),
    .polarization0_data  (relay_data[3]),
    .polarization0_valid (relay_valid[3]),
    .polarization0_last  (relay_last[3]),
    .polarization0_user  (relay_user[3]),
    .polarization0_ready (relay_ready[3]),
    .polarization1_data  (east_data[3]),
    .polarization1_valid (east_valid[3]),
    .polarization1_last  (east_last[3]),
    .polarization1_user  (east_user[3]),
    .polarization1_ready (east_ready[3]),
    .fh_data             (fh_data[3]),
    .fh_valid            (fh_valid[3]),
    .fh_last             (fh_last[3]),
    .fh_user             (fh_user[3]),
    .fh_ready            (fh_ready[3]),
    .discard_count       (join_discards[3])
  );

  // fronthaul ports
  assign fh0_data = fh_data[0];
  assign fh0_valid = fh_valid[0];
  assign fh0_last = fh_last[0];
  assign fh0_user = fh_user[0];
  assign fh1_data = fh_data[1];
  assign fh1_valid = fh_valid[1];
  assign fh1_last = fh_last[1];
  assign fh1_user = fh_user[1];
  assign fh2_data = fh_data[2];
  assign fh2_valid = fh_valid[2];
  assign fh2_last = fh_last[2];
  assign fh2_user = fh_user[2];
  assign fh3_data = fh_data[3];
  assign fh3_valid = fh_valid[3];
  assign fh3_last = fh_last[3];
  assign fh3_user = fh_user[3];
  assign fh_ready = {fh3_ready, fh2_ready, fh1_ready, fh0_ready};

  // The top's own chains are stitched by the flow after synthesis.
  assign scan_out[207:192] = '0;
  assign unused_inputs = ^scan_in[207:192];

endmodule
