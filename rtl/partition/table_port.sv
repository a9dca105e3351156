// Table port and configuration state.
// Strobes and first beats change the armed and current configuration by the
// specification's ordered rules, and a table access in the same cycle is
// judged against the result. Accepted accesses run one cycle later, when the
// steering bank that the selector reads is already the new current one. A
// PRB's second steering read stays on the bank of its first, and an access to
// that bank waits for it, so the two never meet on a macro. The symbol-start
// read of the alias table runs in the cycle after an apply and delays an alias
// access that falls on it. The symbol number of each first beat comes from
// cfg_symbol one cycle later.
module table_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        tbl_req,
  input  logic        tbl_write,
  input  logic [1:0]  tbl_sel,
  input  logic [7:0]  tbl_addr,
  input  logic [63:0] tbl_wdata,
  output logic        tbl_ack,
  output logic        tbl_err,
  output logic [63:0] tbl_rdata,

  input  logic        cfg_strobe,
  input  logic        cfg_bank,
  input  logic [6:0]  cfg_state,
  input  logic [6:0]  cfg_symbol,
  output logic        cfg_applied,

  output logic        status_bank,
  output logic [6:0]  status_state,
  output logic        status_armed,
  output logic [15:0] status_drops,

  input  logic        first_beat,
  input  logic        section_dropped,
  output logic [6:0]  symbol_number,

  input  logic        steer_read,
  input  logic        steer_second,
  input  logic [7:0]  steer_address,
  output logic [63:0] steer_rdata,
  output logic [63:0] alias_word
);

  localparam logic [1:0] SELECT_ALIAS = 2'd2;
  localparam logic [1:0] SELECT_NONE = 2'd3;

  // port registers
  logic        tbl_req_q;
  logic        tbl_write_q;
  logic [1:0]  tbl_sel_q;
  logic [7:0]  tbl_addr_q;
  logic [63:0] tbl_wdata_q;
  logic        cfg_strobe_q;
  logic        cfg_bank_q;
  logic [6:0]  cfg_state_q;
  logic [6:0]  cfg_symbol_q;

  // configuration
  logic        current_bank_q;
  logic [6:0]  current_state_q;
  logic [6:0]  symbol_q;
  logic        first_beat_q;
  logic        armed_q;
  logic        armed_bank_q;
  logic [6:0]  armed_state_q;
  logic [63:0] alias_word_q;
  logic        apply;
  logic        next_bank;
  logic        next_armed;
  logic        next_armed_bank;
  logic        alias_start_q;
  logic        alias_load_q;

  // access
  logic        steering_bank;
  logic        alias_range;
  logic        owned;
  logic        refuse;
  logic        pending_q;
  logic        refused_q;
  logic        write_q;
  logic        alias_q;
  logic        bank_q;
  logic [7:0]  address_q;
  logic [63:0] wdata_q;
  logic        execute;
  logic        answer_q;
  logic        answer_read_q;
  logic        answer_alias_q;
  logic        answer_bank_q;
  logic        read_bank;
  logic        read_bank_q;

  // macros and outputs
  logic        bank_ce [2];
  logic        bank_we [2];
  logic [7:0]  bank_addr [2];
  logic [63:0] bank_rdata [2];
  logic        alias_ce;
  logic        alias_we;
  logic [6:0]  alias_addr;
  logic [63:0] alias_rdata;
  logic [63:0] read_word;
  logic        tbl_ack_q;
  logic        tbl_err_q;
  logic [63:0] tbl_rdata_q;
  logic        cfg_applied_q;
  logic        status_bank_q;
  logic [6:0]  status_state_q;
  logic        status_armed_q;
  logic [15:0] status_drops_q;

  always_ff @(posedge clk) begin
    tbl_req_q <= tbl_req;
    tbl_write_q <= tbl_write;
    tbl_sel_q <= tbl_sel;
    tbl_addr_q <= tbl_addr;
    tbl_wdata_q <= tbl_wdata;
    cfg_strobe_q <= cfg_strobe;
    cfg_bank_q <= cfg_bank;
    cfg_state_q <= cfg_state;
    cfg_symbol_q <= cfg_symbol;
  end

  // Rule 1: a first beat applies what was armed before this cycle. Rule 2: a
  // strobe applies a configuration still armed from an earlier strobe, then
  // arms its own. Rule 3: a first beat with nothing armed before this cycle
  // keeps the configuration.
  assign apply = armed_q & (first_beat | cfg_strobe_q);
  assign next_bank = apply ? armed_bank_q : current_bank_q;
  assign next_armed = cfg_strobe_q | (armed_q & ~apply);
  assign next_armed_bank = cfg_strobe_q ? cfg_bank_q : armed_bank_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_bank_q <= 1'b0;
      current_state_q <= '0;
      armed_q <= 1'b0;
      armed_bank_q <= 1'b0;
      armed_state_q <= '0;
      alias_start_q <= 1'b0;
      alias_load_q <= 1'b0;
    end else begin
      armed_q <= next_armed;
      alias_start_q <= apply;
      alias_load_q <= alias_start_q;
      if (apply) begin
        current_bank_q <= armed_bank_q;
        current_state_q <= armed_state_q;
      end
      if (cfg_strobe_q) begin
        armed_bank_q <= cfg_bank_q;
        armed_state_q <= cfg_state_q;
      end
    end
  end

  // symbol number, taken from cfg_symbol in the cycle after the first beat
  // Subcarrier 0 can complete in that cycle, so it takes the port register
  // directly.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_beat_q <= 1'b0;
      symbol_q <= '0;
    end else begin
      first_beat_q <= first_beat;
      if (first_beat_q) begin
        symbol_q <= cfg_symbol_q;
      end
    end
  end

  // alias word of the applied steering state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alias_word_q <= '0;
    end else if (alias_load_q) begin
      alias_word_q <= alias_rdata;
    end
  end

  // ownership after this cycle's configuration changes
  assign steering_bank = tbl_sel_q[0];
  assign alias_range = tbl_addr_q[7];
  assign owned = (steering_bank == next_bank) | (next_armed & (steering_bank == next_armed_bank));

  always_comb begin
    if (tbl_sel_q == SELECT_NONE) begin
      refuse = 1'b1;
    end else if (tbl_sel_q == SELECT_ALIAS) begin
      refuse = alias_range;
    end else begin
      refuse = owned;
    end
  end

  // steering bank of each read, the first read's for a PRB's second
  assign read_bank = steer_second ? read_bank_q : current_bank_q;

  // accepted access, held while the symbol-start read has the alias table or
  // a PRB's second read has its bank
  // An access never starts in a reset cycle, so a write either lands with its
  // answer or not at all.
  assign execute = pending_q & rst_n & ~(alias_q & alias_start_q)
                 & ~(~alias_q & steer_read & (read_bank == bank_q));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      refused_q <= 1'b0;
    end else begin
      refused_q <= tbl_req_q & refuse;
      if (tbl_req_q) begin
        pending_q <= ~refuse;
      end else if (execute) begin
        pending_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tbl_req_q) begin
      write_q <= tbl_write_q;
      alias_q <= tbl_sel_q[1];
      bank_q <= tbl_sel_q[0];
      address_q <= tbl_addr_q;
      wdata_q <= tbl_wdata_q;
    end
  end

  // The selector reads the current bank, or for a PRB's second read the bank
  // of its first, and table accesses use a bank only when it does not.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic selector_reads;
    assign selector_reads = steer_read & (read_bank == 1'(bank));
    assign bank_ce[bank] = selector_reads | (execute & ~alias_q & (bank_q == 1'(bank)));
    assign bank_we[bank] = ~selector_reads & write_q;
    assign bank_addr[bank] = selector_reads ? steer_address : address_q;
  end

  assign alias_ce = alias_start_q | (execute & alias_q);
  assign alias_we = ~alias_start_q & write_q;
  assign alias_addr = alias_start_q ? current_state_q : address_q[6:0];

  sram_256x64 u_steering_a (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (wdata_q),
    .rdata (bank_rdata[0])
  );

  sram_256x64 u_steering_b (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (wdata_q),
    .rdata (bank_rdata[1])
  );

  sram_128x64 u_alias (
    .clk   (clk),
    .ce    (alias_ce),
    .we    (alias_we),
    .addr  (alias_addr),
    .wdata (wdata_q),
    .rdata (alias_rdata)
  );

  // read data, one cycle after the access
  always_ff @(posedge clk) begin
    read_bank_q <= read_bank;
  end

  assign steer_rdata = read_bank_q ? bank_rdata[1] : bank_rdata[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_q <= 1'b0;
    end else begin
      answer_q <= execute;
    end
  end

  always_ff @(posedge clk) begin
    if (execute) begin
      answer_read_q <= ~write_q;
      answer_alias_q <= alias_q;
      answer_bank_q <= bank_q;
    end
  end

  assign read_word = answer_alias_q ? alias_rdata : (answer_bank_q ? bank_rdata[1] : bank_rdata[0]);

  // answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_ack_q <= 1'b0;
      tbl_err_q <= 1'b0;
      tbl_rdata_q <= '0;
    end else begin
      // A write is answered at the edge that writes it, so a reset that
      // follows cannot take the answer of a write that has landed.
      tbl_ack_q <= refused_q | (execute & write_q) | (answer_q & answer_read_q);
      tbl_err_q <= refused_q;
      if (answer_q && answer_read_q) begin
        tbl_rdata_q <= read_word;
      end else begin
        tbl_rdata_q <= '0;
      end
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_applied_q <= 1'b0;
      status_bank_q <= 1'b0;
      status_state_q <= '0;
      status_armed_q <= 1'b0;
      status_drops_q <= '0;
    end else begin
      cfg_applied_q <= apply;
      status_bank_q <= next_bank;
      status_state_q <= apply ? armed_state_q : current_state_q;
      status_armed_q <= next_armed;
      if (section_dropped) begin
        status_drops_q <= status_drops_q + 16'd1;
      end
    end
  end

  assign tbl_ack = tbl_ack_q;
  assign tbl_err = tbl_err_q;
  assign tbl_rdata = tbl_rdata_q;
  assign cfg_applied = cfg_applied_q;
  assign status_bank = status_bank_q;
  assign status_state = status_state_q;
  assign status_armed = status_armed_q;
  assign status_drops = status_drops_q;
  assign symbol_number = first_beat_q ? cfg_symbol_q : symbol_q;
  assign alias_word = alias_word_q;

endmodule
