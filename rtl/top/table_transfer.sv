// Table accesses from the control domain to the partitions' table ports.
// The control side holds one request, waits until the core side is free and
// raises it for one control cycle. The core side samples it in the middle of
// that control cycle, so it sends exactly one tbl_req pulse, and it answers
// every request: with the partition's outcome, with an error when the core is
// in reset, or with an error when a core reset has outlasted the partition's
// chance to acknowledge. The answer is shown for exactly one control cycle.
// Every partition has its own request and answer registers next to its
// north edge, and the answers are merged one cycle after their capture.
module table_transfer #(
  parameter int PARTITIONS = 8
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

  control_state_t control_state_q;
  logic           request_q;
  logic           write_q;
  logic [2:0]     partition_q;
  logic [1:0]     table_select_q;
  logic [7:0]     address_q;
  logic [63:0]    write_data_q;
  logic           done_q;
  logic           error_q;
  logic [63:0]    read_data_q;

  logic                  capture;
  logic                  deliver;
  logic                  refuse;
  logic [2:0]            reset_history_q;
  logic                  reset_settled;
  logic [PARTITIONS-1:0] answer_ack;
  logic [PARTITIONS-1:0] answer_error;
  logic [63:0]           answer_data [PARTITIONS];
  logic                  ack_any;
  logic                  ack_error;
  logic [63:0]           ack_data;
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
  logic [63:0]           result_data_q;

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

  always_ff @(posedge clk_ctrl) begin
    if (control_state_q == IDLE && start) begin
      write_q <= write;
      partition_q <= partition;
      table_select_q <= table_select;
      address_q <= address;
      write_data_q <= write_data;
    end
  end

  always_ff @(posedge clk_ctrl) begin
    if (control_state_q == WAIT_RESULT && shown_q) begin
      error_q <= result_error_q;
      read_data_q <= result_data_q;
    end
  end

  assign done = done_q;
  assign error = error_q;
  assign read_data = read_data_q;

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

  // partition links
  // The request fields only count in the cycle of tbl_req, and the control
  // side holds them from the start of an access to its end, so the copies
  // load on every edge and need no enable. The copies are equal, so the keep
  // attributes stop synthesis from merging them, and each partition gets a
  // set that can be placed at its own north edge.
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_link
    (* keep *)
    logic        request_pulse_q;
    (* keep *)
    logic        request_write_q;
    (* keep *)
    logic [1:0]  request_select_q;
    (* keep *)
    logic [7:0]  request_address_q;
    (* keep *)
    logic [63:0] request_data_q;
    (* keep *)
    logic        answer_ack_q;
    (* keep *)
    logic        answer_error_q;
    (* keep *)
    logic [63:0] answer_data_q;

    // request
    (* keep *)
    always_ff @(posedge clk_core) begin
      request_pulse_q <= deliver && partition_q == 3'(p);
      request_write_q <= write_q;
      request_select_q <= table_select_q;
      request_address_q <= address_q;
      request_data_q <= write_data_q;
    end

    assign tbl_req[p] = request_pulse_q;
    assign tbl_write[p] = request_write_q;
    assign tbl_sel[p] = request_select_q;
    assign tbl_addr[p] = request_address_q;
    assign tbl_wdata[p] = request_data_q;

    // answer capture
    (* keep *)
    always_ff @(posedge clk_core) begin
      answer_ack_q <= tbl_ack[p];
      answer_error_q <= tbl_err[p];
      answer_data_q <= tbl_rdata[p];
    end

    assign answer_ack[p] = answer_ack_q;
    assign answer_error[p] = answer_error_q;
    assign answer_data[p] = answer_data_q;
  end

  // answer merge
  always_comb begin
    ack_error = 1'b0;
    ack_data = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      ack_error = ack_error | (answer_ack[p] & answer_error[p]);
      ack_data = ack_data | (answer_data[p] & {64{answer_ack[p]}});
    end
  end

  assign ack_any = |answer_ack;
  assign take_ack = pending_q & ack_any;
  assign abort = pending_q & ~ack_any & reset_settled;
  assign answer = take_ack | abort | refuse;

  // result
  always_ff @(posedge clk_core) begin
    if (take_ack) begin
      result_error_q <= ack_error;
      result_data_q <= ack_data;
    end else if (abort || refuse) begin
      result_error_q <= 1'b1;
      result_data_q <= '0;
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
