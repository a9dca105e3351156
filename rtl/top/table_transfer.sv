// Table accesses from the control domain to the partitions' table ports.
// The control side waits until the core side is free and raises the request
// for one control cycle, while the caller holds the access from start to
// done. The core side samples the request in the middle of that control
// cycle, so it sends exactly one tbl_req pulse, and it answers every request:
// with the partition's outcome, with an error when the core is in reset, or
// with an error when a core reset has outlasted the partition's chance to
// acknowledge. The answer is shown for exactly one control cycle. Each column
// of partitions shares one set of request fields and one read data capture,
// and each partition has its own tbl_req, tbl_ack and tbl_err registers.
module table_transfer #(
  parameter int PARTITIONS = 8,
  parameter int COLUMNS = 2
) (
  input  logic                        clk_ctrl,
  input  logic                        control_reset_n,
  input  logic                        start,
  input  logic                        write,
  input  logic [2:0]                  partition,
  input  logic [1:0]                  table_select,
  input  logic [7:0]                  address,
  input  logic [63:0]                 write_data,
  output logic                        done,
  output logic                        error,
  output logic [63:0]                 read_data,
  input  logic                        clk_core,
  input  logic                        core_reset_n,
  input  logic                        core_phase,
  output logic [PARTITIONS-1:0]       tbl_req,
  output logic [PARTITIONS-1:0]       tbl_write,
  output logic [PARTITIONS-1:0][1:0]  tbl_sel,
  output logic [PARTITIONS-1:0][7:0]  tbl_addr,
  output logic [PARTITIONS-1:0][63:0] tbl_wdata,
  input  logic [PARTITIONS-1:0]       tbl_ack,
  input  logic [PARTITIONS-1:0]       tbl_err,
  input  logic [PARTITIONS-1:0][63:0] tbl_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_FREE,
    WAIT_RESULT
  } control_state_t;

  localparam int ROWS = PARTITIONS / COLUMNS;

  control_state_t control_state_q;
  logic           request_q;
  logic           done_q;

  logic                  capture;
  logic                  deliver;
  logic                  refuse;
  logic [2:0]            reset_history_q;
  logic                  reset_settled;
  logic [PARTITIONS-1:0] answer_ack;
  logic [PARTITIONS-1:0] answer_error;
  logic [63:0]           column_answer [COLUMNS];
  logic                  answer_load;
  logic                  ack_any;
  logic                  ack_error;
  logic                  take_ack;
  logic                  abort;
  logic                  answer;
  logic                  pending_q;
  logic                  pending_next;
  logic                  answered_q;
  logic                  answered_next;
  logic                  shown_q;
  logic                  shown_next;
  logic                  busy_q;
  logic                  result_error_q;
  logic [63:0]           result_data;

  // control side
  always_ff @(posedge clk_ctrl) begin
    if (!control_reset_n) begin
      control_state_q <= IDLE;
      request_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      request_q <= 1'b0;
      done_q <= 1'b0;
      case (control_state_q)
        IDLE: begin
          if (start) begin
            control_state_q <= WAIT_FREE;
          end
        end
        WAIT_FREE: begin
          if (!busy_q) begin
            request_q <= 1'b1;
            control_state_q <= WAIT_RESULT;
          end
        end
        WAIT_RESULT: begin
          if (shown_q) begin
            done_q <= 1'b1;
            control_state_q <= IDLE;
          end
        end
        default: begin
          control_state_q <= IDLE;
        end
      endcase
    end
  end

  assign done = done_q;
  assign error = result_error_q;
  assign read_data = result_data;

  // core side sampling
  assign capture = core_phase & request_q;
  assign deliver = capture & core_reset_n;
  assign refuse = capture & ~core_reset_n;

  // A partition registers rst_n before its logic, and its answer is captured
  // here a cycle later, so an acknowledge can still arrive three cycles after
  // the core reset starts here. A pending access is given up only once the
  // reset has lasted four cycles.
  always_ff @(posedge clk_core) begin
    reset_history_q <= {reset_history_q[1:0], core_reset_n};
  end

  assign reset_settled = ~core_reset_n & ~reset_history_q[2];

  // request pulses
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_pulse
    (* keep *)
    logic request_pulse_q;

    (* keep *)
    always_ff @(posedge clk_core) begin
      request_pulse_q <= deliver && partition == 3'(p);
    end

    assign tbl_req[p] = request_pulse_q;
  end

  // request fields and read data, one set for each column
  // A partition reads the request fields only with tbl_req, and the caller
  // holds them for the whole access, so the column copies load on every edge
  // and need no enable. The keep attributes stop synthesis from merging the
  // copies, so that each set can be placed by its own column.
  for (genvar k = 0; k < COLUMNS; k++) begin : g_column
    (* keep *)
    logic        request_write_q;
    (* keep *)
    logic [1:0]  request_select_q;
    (* keep *)
    logic [7:0]  request_address_q;
    (* keep *)
    logic [63:0] request_data_q;
    (* keep *)
    logic [63:0] answer_data_q;
    logic [63:0] rdata_any;

    (* keep *)
    always_ff @(posedge clk_core) begin
      request_write_q <= write;
      request_select_q <= table_select;
      request_address_q <= address;
      request_data_q <= write_data;
    end

    for (genvar r = 0; r < ROWS; r++) begin : g_row
      assign tbl_write[COLUMNS * r + k] = request_write_q;
      assign tbl_sel[COLUMNS * r + k] = request_select_q;
      assign tbl_addr[COLUMNS * r + k] = request_address_q;
      assign tbl_wdata[COLUMNS * r + k] = request_data_q;
    end

    // read data capture
    // A partition drives tbl_rdata to zero unless it answers a read, so the
    // column's words are ORed ahead of the register. The register loads
    // while an access is pending and holds from the cycle after the answer
    // until the next access, so it serves as the result.
    always_comb begin
      rdata_any = '0;
      for (int r = 0; r < ROWS; r++) begin
        rdata_any = rdata_any | tbl_rdata[COLUMNS * r + k];
      end
    end

    (* keep *)
    always_ff @(posedge clk_core) begin
      if (answer_load) begin
        answer_data_q <= rdata_any;
      end
    end

    assign column_answer[k] = answer_data_q;
  end

  // acknowledge capture
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_answer
    (* keep *)
    logic answer_ack_q;
    (* keep *)
    logic answer_error_q;

    (* keep *)
    always_ff @(posedge clk_core) begin
      answer_ack_q <= tbl_ack[p];
      answer_error_q <= tbl_err[p];
    end

    assign answer_ack[p] = answer_ack_q;
    assign answer_error[p] = answer_error_q;
  end

  // answer merge
  assign ack_any = |answer_ack;
  assign ack_error = |(answer_ack & answer_error);
  assign take_ack = pending_q & ack_any;
  assign abort = pending_q & ~ack_any & reset_settled;
  assign answer = take_ack | abort | refuse;
  assign answer_load = pending_q & ~ack_any;

  always_comb begin
    result_data = '0;
    for (int k = 0; k < COLUMNS; k++) begin
      result_data = result_data | column_answer[k];
    end
  end

  // result error
  // The read data of an aborted or refused access is whatever the captures
  // hold, and the caller returns zero with the error.
  always_ff @(posedge clk_core) begin
    if (take_ack) begin
      result_error_q <= ack_error;
    end else if (abort || refuse) begin
      result_error_q <= 1'b1;
    end
  end

  // pending access
  always_comb begin
    pending_next = pending_q;
    if (deliver) begin
      pending_next = 1'b1;
    end else if (ack_any || reset_settled) begin
      pending_next = 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    pending_q <= pending_next;
  end

  // answer shown for one control cycle
  // The shown flag and the busy flag change only at the core edge in the
  // middle of a control cycle, so each rising edge of clk_ctrl sees a settled
  // value. The control reset clears them, while a pending access still
  // completes at its partition.
  always_comb begin
    answered_next = answered_q | answer;
    shown_next = shown_q;
    if (core_phase) begin
      shown_next = ~shown_q & answered_q;
      if (!shown_q) begin
        answered_next = answer;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!control_reset_n) begin
      answered_q <= 1'b0;
      shown_q <= 1'b0;
    end else begin
      answered_q <= answered_next;
      shown_q <= shown_next;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_phase) begin
      busy_q <= pending_next | answered_next | shown_next;
    end
  end

endmodule
