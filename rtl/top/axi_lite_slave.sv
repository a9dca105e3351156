// AXI4-Lite slave front end, one transaction at a time on the control clock.
// A write starts when AW and W are both valid and takes both in the same
// cycle, a read starts on AR, and a write goes first when both could start.
// Ready rises in the cycle after valid is seen, so every output comes from a
// register. The register block answers, and the answer is held until taken.
// Read data comes straight from the register block's result register, which
// holds from the answer until the next access starts.
module axi_lite_slave (
  input  logic        clk_ctrl,
  input  logic        control_reset_n,
  input  logic [19:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [19:0] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic        access_start,
  output logic        access_write,
  output logic [19:0] access_address,
  output logic [31:0] access_write_data,
  output logic [3:0]  access_strobe,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_read_data
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    READ_ACCEPT,
    EXECUTE,
    WRITE_RESPONSE,
    READ_RESPONSE
  } slave_state_t;

  slave_state_t slave_state_q;
  logic         awready_q;
  logic         wready_q;
  logic         arready_q;
  logic         bvalid_q;
  logic [1:0]   bresp_q;
  logic         rvalid_q;
  logic [1:0]   rresp_q;
  logic         start_q;
  logic         write_q;
  logic [19:0]  address_q;
  logic [31:0]  write_data_q;
  logic [3:0]   strobe_q;

  // handshake and sequence
  always_ff @(posedge clk_ctrl) begin
    if (!control_reset_n) begin
      slave_state_q <= IDLE;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
      start_q <= 1'b0;
    end else begin
      start_q <= 1'b0;
      case (slave_state_q)
        IDLE: begin
          if (axi_awvalid && axi_wvalid) begin
            awready_q <= 1'b1;
            wready_q <= 1'b1;
            slave_state_q <= WRITE_ACCEPT;
          end else if (axi_arvalid) begin
            arready_q <= 1'b1;
            slave_state_q <= READ_ACCEPT;
          end
        end
        WRITE_ACCEPT: begin
          awready_q <= 1'b0;
          wready_q <= 1'b0;
          start_q <= 1'b1;
          slave_state_q <= EXECUTE;
        end
        READ_ACCEPT: begin
          arready_q <= 1'b0;
          start_q <= 1'b1;
          slave_state_q <= EXECUTE;
        end
        EXECUTE: begin
          if (access_done) begin
            if (write_q) begin
              bvalid_q <= 1'b1;
              slave_state_q <= WRITE_RESPONSE;
            end else begin
              rvalid_q <= 1'b1;
              slave_state_q <= READ_RESPONSE;
            end
          end
        end
        WRITE_RESPONSE: begin
          if (axi_bready) begin
            bvalid_q <= 1'b0;
            slave_state_q <= IDLE;
          end
        end
        READ_RESPONSE: begin
          if (axi_rready) begin
            rvalid_q <= 1'b0;
            slave_state_q <= IDLE;
          end
        end
        default: begin
          slave_state_q <= IDLE;
        end
      endcase
    end
  end

  // request capture
  // Valid stays high until its handshake, so the payload is taken in the
  // cycle in which ready is high.
  always_ff @(posedge clk_ctrl) begin
    if (slave_state_q == WRITE_ACCEPT) begin
      write_q <= 1'b1;
      address_q <= axi_awaddr;
      write_data_q <= axi_wdata;
      strobe_q <= axi_wstrb;
    end else if (slave_state_q == READ_ACCEPT) begin
      write_q <= 1'b0;
      address_q <= axi_araddr;
    end
  end

  // response
  always_ff @(posedge clk_ctrl) begin
    if (!control_reset_n) begin
      bresp_q <= OKAY;
      rresp_q <= OKAY;
    end else if (slave_state_q == EXECUTE && access_done) begin
      bresp_q <= access_error ? SLVERR : OKAY;
      rresp_q <= access_error ? SLVERR : OKAY;
    end
  end

  assign axi_awready = awready_q;
  assign axi_wready = wready_q;
  assign axi_arready = arready_q;
  assign axi_bvalid = bvalid_q;
  assign axi_bresp = bresp_q;
  assign axi_rvalid = rvalid_q;
  assign axi_rresp = rresp_q;
  assign axi_rdata = access_read_data;
  assign access_start = start_q;
  assign access_write = write_q;
  assign access_address = address_q;
  assign access_write_data = write_data_q;
  assign access_strobe = strobe_q;

endmodule
