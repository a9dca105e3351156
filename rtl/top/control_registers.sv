// Control and status registers and the table window on the control clock.
// The AXI front end hands over one access at a time and holds it until it is
// answered. Register accesses are answered in the next control cycle, and
// table words go through table_transfer. Core status is sampled into control
// registers on every control edge, and reads and the table window use only
// that copy. While the copy shows the core in reset, every table window
// access fails.
module control_registers #(
  parameter int PARTITIONS = 8,
  parameter int CARRIERS = 4
) (
  input  logic                        clk_ctrl,
  input  logic                        control_reset_n,
  input  logic                        clk_core,
  input  logic                        core_reset_n,
  input  logic                        core_phase,
  input  logic [19:0]                 axi_awaddr,
  input  logic                        axi_awvalid,
  output logic                        axi_awready,
  input  logic [31:0]                 axi_wdata,
  input  logic [3:0]                  axi_wstrb,
  input  logic                        axi_wvalid,
  output logic                        axi_wready,
  output logic [1:0]                  axi_bresp,
  output logic                        axi_bvalid,
  input  logic                        axi_bready,
  input  logic [19:0]                 axi_araddr,
  input  logic                        axi_arvalid,
  output logic                        axi_arready,
  output logic [31:0]                 axi_rdata,
  output logic [1:0]                  axi_rresp,
  output logic                        axi_rvalid,
  input  logic                        axi_rready,
  output logic [PARTITIONS-1:0]       next_bank,
  output logic [PARTITIONS-1:0][6:0]  next_state,
  input  logic [PARTITIONS-1:0]       status_bank,
  input  logic [PARTITIONS-1:0][6:0]  status_state,
  input  logic [PARTITIONS-1:0]       status_armed,
  input  logic [PARTITIONS-1:0][15:0] status_drops,
  input  logic [PARTITIONS-1:0][15:0] status_frame_errors,
  input  logic [PARTITIONS-1:0]       cfg_applied,
  input  logic [CARRIERS-1:0][15:0]   join_discards,
  input  logic [CARRIERS-1:0][6:0]    next_symbol,
  output logic [PARTITIONS-1:0]       tbl_req,
  output logic [PARTITIONS-1:0]       tbl_write,
  output logic [PARTITIONS-1:0][1:0]  tbl_sel,
  output logic [PARTITIONS-1:0][7:0]  tbl_addr,
  output logic [PARTITIONS-1:0][63:0] tbl_wdata,
  input  logic [PARTITIONS-1:0]       tbl_ack,
  input  logic [PARTITIONS-1:0]       tbl_err,
  input  logic [PARTITIONS-1:0][63:0] tbl_rdata
);

  localparam logic [31:0] IDENTIFIER = 32'h4253_4301;

  logic                        access_start;
  logic                        access_write;
  logic [19:0]                 access_address;
  logic [31:0]                 access_write_data;
  logic [3:0]                  access_strobe;
  logic                        access_done;
  logic                        access_error;
  logic [31:0]                 access_read_data;

  logic                        core_in_reset;
  logic [PARTITIONS-1:0]       applied_events;
  logic                        core_in_reset_snapshot_q;
  logic [PARTITIONS-1:0][8:0]  current_snapshot_q;
  logic [PARTITIONS-1:0][31:0] counts_snapshot_q;
  logic [CARRIERS-1:0][15:0]   discards_snapshot_q;
  logic [CARRIERS-1:0][6:0]    symbol_snapshot_q;

  logic                        in_table;
  logic [2:0]                  table_partition;
  logic [1:0]                  table_select;
  logic [7:0]                  table_word;
  logic                        table_high;
  logic                        table_mapped;
  logic [5:0]                  register_index;
  logic [2:0]                  next_cfg_index;
  logic                        register_mapped;
  logic [31:0]                 register_value;
  logic [8:0]                  current_entry;
  logic                        strobe_full;
  logic                        table_write_word;
  logic                        table_read_word;
  logic                        transfer_start;
  logic                        transfer_done;
  logic                        transfer_error;
  logic [63:0]                 transfer_data;

  logic                        waiting_q;
  logic                        done_q;
  logic                        error_q;
  logic [31:0]                 read_data_q;
  logic [31:0]                 transfer_word;
  logic [PARTITIONS-1:0]       next_bank_q;
  logic [PARTITIONS-1:0][6:0]  next_state_q;
  logic [PARTITIONS-1:0]       applied_q;
  logic [PARTITIONS-1:0]       applied_clear;
  logic [31:0]                 staging_q;
  logic [31:0]                 kept_high_q;
  logic [1:0]                  unused_byte_address;

  // AXI front end
  axi_lite_slave u_axi_lite_slave (
    .clk_ctrl          (clk_ctrl),
    .control_reset_n   (control_reset_n),
    .axi_awaddr        (axi_awaddr),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_bresp         (axi_bresp),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_araddr        (axi_araddr),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .access_start      (access_start),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_strobe     (access_strobe),
    .access_done       (access_done),
    .access_error      (access_error),
    .access_read_data  (access_read_data)
  );

  // core reset and applied pulses
  status_capture #(
    .PARTITIONS (PARTITIONS)
  ) u_status_capture (
    .clk_core      (clk_core),
    .core_reset_n  (core_reset_n),
    .core_phase    (core_phase),
    .cfg_applied   (cfg_applied),
    .core_in_reset (core_in_reset),
    .applied       (applied_events)
  );

  // status snapshot
  // The reset copy is taken on every control edge, so that the table window
  // decode starts from a control register. The counters and the partitions'
  // status are copied on the core clock at the edge in the middle of each
  // control cycle, so the copy holds still across every control edge and the
  // read mux has half a control cycle. A control-clock copy of these core
  // registers raced with them in simulation, where clk_ctrl rises after the
  // core registers of the same edge have changed.
  always_ff @(posedge clk_ctrl) begin
    core_in_reset_snapshot_q <= core_in_reset;
  end

  always_ff @(posedge clk_core) begin
    if (core_phase) begin
      symbol_snapshot_q <= next_symbol;
      for (int p = 0; p < PARTITIONS; p++) begin
        current_snapshot_q[p] <= {status_armed[p], status_bank[p], status_state[p]};
        counts_snapshot_q[p] <= {status_frame_errors[p], status_drops[p]};
      end
      discards_snapshot_q <= join_discards;
    end
  end

  // address decode
  assign in_table = access_address[19];
  assign table_partition = access_address[18:16];
  assign table_select = access_address[15:14];
  assign table_word = access_address[10:3];
  assign table_high = access_address[2];
  assign table_mapped = access_address[13:11] == 3'd0
                        && table_select != 2'd3
                        && !(table_select == 2'd2 && table_word[7]);

  assign register_index = access_address[7:2];
  assign register_mapped = access_address[18:8] == '0
                           && (register_index <= 6'd11
                               || (register_index >= 6'd16 && register_index <= 6'd35));

  assign strobe_full = access_strobe == 4'hF;

  // NEXT_CFG starts at word 4, so its partition is the word index minus 4
  assign next_cfg_index = register_index[2:0] ^ 3'b100;

  // register read
  assign current_entry = current_snapshot_q[register_index[2:0]];

  always_comb begin
    register_value = '0;
    if (register_index == 6'd0) begin
      register_value = IDENTIFIER;
    end else if (register_index == 6'd1) begin
      register_value = {31'd0, core_in_reset_snapshot_q};
    end else if (register_index == 6'd2) begin
      for (int c = 0; c < CARRIERS; c++) begin
        register_value[8 * c +: 7] = symbol_snapshot_q[c];
      end
    end else if (register_index == 6'd3) begin
      register_value = {{(32 - PARTITIONS){1'b0}}, applied_q};
    end else if (register_index >= 6'd4 && register_index <= 6'd11) begin
      register_value = {23'd0, next_bank_q[next_cfg_index], 1'b0,
                        next_state_q[next_cfg_index]};
    end else if (register_index >= 6'd16 && register_index <= 6'd23) begin
      register_value = {22'd0, current_entry[8:7], 1'b0, current_entry[6:0]};
    end else if (register_index >= 6'd24 && register_index <= 6'd31) begin
      register_value = counts_snapshot_q[register_index[2:0]];
    end else if (register_index >= 6'd32 && register_index <= 6'd35) begin
      register_value = {16'd0, discards_snapshot_q[register_index[1:0]]};
    end
  end

  // table window
  assign table_write_word = in_table && table_mapped && !core_in_reset_snapshot_q
                            && access_write && strobe_full && table_high;
  assign table_read_word = in_table && table_mapped && !core_in_reset_snapshot_q
                           && !access_write && !table_high;
  assign transfer_start = access_start && (table_write_word || table_read_word);

  table_transfer #(
    .PARTITIONS (PARTITIONS)
  ) u_table_transfer (
    .clk_ctrl        (clk_ctrl),
    .control_reset_n (control_reset_n),
    .start           (transfer_start),
    .write           (access_write),
    .partition       (table_partition),
    .table_select    (table_select),
    .address         (table_word),
    .write_data      ({access_write_data, staging_q}),
    .done            (transfer_done),
    .error           (transfer_error),
    .read_data       (transfer_data),
    .clk_core        (clk_core),
    .core_reset_n    (core_reset_n),
    .core_phase      (core_phase),
    .tbl_req         (tbl_req),
    .tbl_write       (tbl_write),
    .tbl_sel         (tbl_sel),
    .tbl_addr        (tbl_addr),
    .tbl_wdata       (tbl_wdata),
    .tbl_ack         (tbl_ack),
    .tbl_err         (tbl_err),
    .tbl_rdata       (tbl_rdata)
  );

  // access outcome
  // An access that fails returns zero, whatever the table transfer's read
  // data holds.
  assign transfer_word = transfer_error ? '0 : transfer_data[31:0];

  always_ff @(posedge clk_ctrl) begin
    if (!control_reset_n) begin
      waiting_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      done_q <= 1'b0;
      if (transfer_start) begin
        waiting_q <= 1'b1;
      end else if (access_start) begin
        done_q <= 1'b1;
      end else if (waiting_q && transfer_done) begin
        waiting_q <= 1'b0;
        done_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_ctrl) begin
    if (access_start) begin
      if (access_write && !strobe_full) begin
        error_q <= 1'b1;
      end else if (in_table) begin
        error_q <= !table_mapped || core_in_reset_snapshot_q;
      end else begin
        error_q <= !register_mapped;
      end
      if (!in_table && register_mapped) begin
        read_data_q <= register_value;
      end else if (in_table && table_mapped && !core_in_reset_snapshot_q && table_high) begin
        read_data_q <= kept_high_q;
      end else begin
        read_data_q <= '0;
      end
    end else if (waiting_q && transfer_done) begin
      error_q <= transfer_error;
      read_data_q <= transfer_word;
    end
  end

  assign access_done = done_q;
  assign access_error = error_q;
  assign access_read_data = read_data_q;

  // configuration and staging registers
  always_ff @(posedge clk_ctrl) begin
    if (!control_reset_n) begin
      next_bank_q <= '0;
      next_state_q <= '0;
      staging_q <= '0;
      kept_high_q <= '0;
    end else begin
      if (access_start && access_write && strobe_full && !in_table
          && register_index >= 6'd4 && register_index <= 6'd11
          && access_address[18:8] == '0) begin
        next_bank_q[next_cfg_index] <= access_write_data[8];
        next_state_q[next_cfg_index] <= access_write_data[6:0];
      end
      if (access_start && access_write && strobe_full && in_table && table_mapped
          && !core_in_reset_snapshot_q && !table_high) begin
        staging_q <= access_write_data;
      end
      if (waiting_q && transfer_done && !access_write && !transfer_error) begin
        kept_high_q <= transfer_data[63:32];
      end
    end
  end

  // applied flags, set wins over clear
  assign applied_clear = (access_start && access_write && strobe_full && !in_table
                          && register_index == 6'd3 && access_address[18:8] == '0)
                         ? access_write_data[PARTITIONS-1:0] : '0;

  always_ff @(posedge clk_ctrl) begin
    if (!control_reset_n) begin
      applied_q <= '0;
    end else begin
      applied_q <= (applied_q & ~applied_clear) | applied_events;
    end
  end

  assign unused_byte_address = access_address[1:0];
  assign next_bank = next_bank_q;
  assign next_state = next_state_q;

endmodule
