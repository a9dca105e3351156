module beam_partition_tb;
  import beam_partition_pkg::*;

  localparam int PROGRAM_WORDS = 65536;
  localparam int EXPECT_WORDS = 65536;
  localparam int TABLE_WORDS = 8192;
  localparam int BEAT_WORDS = 32768;
  localparam int LATENCY_LIMIT = 36;
  localparam int PIPELINE_LATENCY = (BEAMS > 8) ? 22 : 21;
  localparam int ACK_LIMIT = 8;
  localparam int RESET_SETTLE = 3;
  localparam int ERROR_LIMIT = 10;
  localparam int NUMBER_REPORTS = 3;
  localparam int RELAY_DEPTH = 4;
  localparam logic [127:0] EMPTY = '1;

  localparam logic [3:0] OP_DRIVE = 4'd1;
  localparam logic [3:0] OP_TABLE = 4'd2;
  localparam logic [3:0] OP_CHECK = 4'd3;
  localparam logic [3:0] OP_SEED = 4'd4;
  localparam logic [3:0] OP_DRAIN = 4'd5;
  localparam logic [3:0] OP_END = 4'd15;

  localparam logic [7:0] MARK_SECTION = 8'h5E;
  localparam logic [7:0] MARK_RESET = 8'h7E;
  localparam logic [7:0] MARK_END = 8'hEE;

  // Clock

  logic clk_core = 1'b0;
  real period_ns = 0.943;
  int high_ps;
  int low_ps;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("clock period %0.3f ns", period_ns);
    end
    high_ps = int'(period_ns * 1000.0) / 2;
    low_ps = int'(period_ns * 1000.0) - high_ps;
    forever begin
      #(real'(high_ps) * 1ps) clk_core = 1'b1;
      #(real'(low_ps) * 1ps) clk_core = 1'b0;
    end
  end

  // Partition ports

  logic rst_n = 1'b0;
  logic [23:0] scan_out;
  logic [191:0] in_data = '0;
  logic in_valid = 1'b0;
  logic in_first = 1'b0;
  logic [191:0] pass_in_data = '0;
  logic pass_in_valid = 1'b0;
  logic pass_in_first = 1'b0;
  logic [191:0] pass_out_data;
  logic pass_out_valid;
  logic pass_out_first;
  logic [127:0] out_data;
  logic out_valid;
  logic out_last;
  logic [15:0] out_user;
  logic out_ready = 1'b0;
  logic [127:0] relay_in_data = '0;
  logic relay_in_valid = 1'b0;
  logic relay_in_last = 1'b0;
  logic [15:0] relay_in_user = '0;
  logic relay_in_ready;
  logic [127:0] relay_out_data;
  logic relay_out_valid;
  logic relay_out_last;
  logic [15:0] relay_out_user;
  logic relay_out_ready = 1'b0;
  logic tbl_req = 1'b0;
  logic tbl_write = 1'b0;
  logic [1:0] tbl_sel = '0;
  logic [7:0] tbl_addr = '0;
  logic [63:0] tbl_wdata = '0;
  logic tbl_ack;
  logic tbl_err;
  logic [63:0] tbl_rdata;
  logic cfg_strobe = 1'b0;
  logic cfg_bank = 1'b0;
  logic [6:0] cfg_state = '0;
  logic [6:0] cfg_symbol = '0;
  logic cfg_applied;
  logic status_bank;
  logic [6:0] status_state;
  logic status_armed;
  logic [15:0] status_drops;
  logic [15:0] status_frame_errors;

  beam_partition dut (
    .clk_core            (clk_core),
    .rst_n               (rst_n),
    .test_mode           (1'b0),
    .scan_en             (1'b0),
    .scan_in             (24'd0),
    .scan_out            (scan_out),
    .in_data             (in_data),
    .in_valid            (in_valid),
    .in_first            (in_first),
    .pass_in_data        (pass_in_data),
    .pass_in_valid       (pass_in_valid),
    .pass_in_first       (pass_in_first),
    .pass_out_data       (pass_out_data),
    .pass_out_valid      (pass_out_valid),
    .pass_out_first      (pass_out_first),
    .out_data            (out_data),
    .out_valid           (out_valid),
    .out_last            (out_last),
    .out_user            (out_user),
    .out_ready           (out_ready),
    .relay_in_data       (relay_in_data),
    .relay_in_valid      (relay_in_valid),
    .relay_in_last       (relay_in_last),
    .relay_in_user       (relay_in_user),
    .relay_in_ready      (relay_in_ready),
    .relay_out_data      (relay_out_data),
    .relay_out_valid     (relay_out_valid),
    .relay_out_last      (relay_out_last),
    .relay_out_user      (relay_out_user),
    .relay_out_ready     (relay_out_ready),
    .tbl_req             (tbl_req),
    .tbl_write           (tbl_write),
    .tbl_sel             (tbl_sel),
    .tbl_addr            (tbl_addr),
    .tbl_wdata           (tbl_wdata),
    .tbl_ack             (tbl_ack),
    .tbl_err             (tbl_err),
    .tbl_rdata           (tbl_rdata),
    .cfg_strobe          (cfg_strobe),
    .cfg_bank            (cfg_bank),
    .cfg_state           (cfg_state),
    .cfg_symbol          (cfg_symbol),
    .cfg_applied         (cfg_applied),
    .status_bank         (status_bank),
    .status_state        (status_state),
    .status_armed        (status_armed),
    .status_drops        (status_drops),
    .status_frame_errors (status_frame_errors)
  );

  // Vectors

  logic [127:0] program_memory [PROGRAM_WORDS];
  logic [127:0] expect_memory [EXPECT_WORDS];
  logic [127:0] table_memory [TABLE_WORDS];
  logic [191:0] beat_memory [BEAT_WORDS];
  string run_name = "workload";
  string directory;
  int unsigned side_seed = 1;

  function automatic logic [31:0] xorshift32(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // Bench state

  int errors = 0;
  int number_errors = 0;
  longint cycle = 0;
  longint watchdog_cycles = 0;
  logic finished = 1'b0;

  int program_counter = 0;
  logic [127:0] instruction;
  int remaining = 0;
  logic waiting_table = 1'b0;
  logic draining = 1'b0;
  int drain_limit = 0;
  int drain_count = 0;
  logic steady_reset = 1'b0;
  logic steady_valid = 1'b0;
  logic [1:0] steady_mode = '0;
  logic [1:0] ready_mode = '0;
  logic steady_pass = 1'b0;
  logic steady_relay = 1'b0;
  logic mark_end = 1'b0;
  logic [31:0] sample_state = 32'h1;
  logic [31:0] ready_state = 32'h1;
  int beat_pointer = 0;

  int reset_run = 0;
  logic [7:0] reset_history = '0;

  logic table_outstanding = 1'b0;
  longint table_request_cycle = 0;
  int table_answer = 0;
  logic table_request_write = 1'b0;
  logic cut_waiting = 1'b0;
  logic cut_landed = 1'b1;
  logic [63:0] cut_old = '0;
  int cuts_seen = 0;

  longint section_end_cycle [65536];
  int section_ends = 0;
  int applied_count = 0;
  longint first_beat_cycle = -1;
  longint last_beat_cycle = -1;
  longint beat_count = 0;

  int expect_pointer = 0;
  logic in_section = 1'b0;
  int candidate [2];
  logic candidate_live [2];
  int candidates = 0;
  int section_beam = 0;
  int section_beat = 0;
  int section_beats = 0;
  int section_lanes = 0;
  logic [15:0] section_user = '0;
  logic [6:0] section_number = '0;
  longint section_first_cycle = 0;
  longint previous_beat_cycle = 0;
  longint last_out_cycle = 0;
  int max_latency = -1;
  int min_latency = 1 << 30;
  int sections_seen = 0;
  int markers_seen = 0;
  int group_choice [256];
  logic held_valid = 1'b0;
  logic [127:0] held_data;
  logic held_last;
  logic [15:0] held_user;

  logic [194:0] pass_history [2];
  logic [31:0] pass_state = 32'h1;
  logic [31:0] config_state = 32'h1;

  logic [144:0] relay_queue [$];
  logic [31:0] relay_state = 32'h1;
  logic [1:0] relay_phase = '0;
  logic relay_out_held = 1'b0;
  logic [144:0] relay_out_previous;
  int relay_ready_run = 0;
  int relay_waiting = 0;
  longint relay_items = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      finish_run();
    end
  endtask

  // A wrong symbol number is counted apart, so that the data of the section is still compared.
  task automatic wrong_number(input logic [15:0] user_due);
    number_errors++;
    if (number_errors <= NUMBER_REPORTS) begin
      $display("ERROR cycle %0d: output user %h where user %h was due (symbol number %0d, expected %0d)",
               cycle, out_user, user_due, out_user[15:9], user_due[15:9]);
    end
  endtask

  task automatic finish_run();
    finished = 1'b1;
    if (errors == 0 && number_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors and %0d sections with a wrong symbol number in run %s)", errors,
               number_errors, run_name);
    end
    $finish;
  endtask

  // Loading

  initial begin
    for (int i = 0; i < PROGRAM_WORDS; i++) program_memory[i] = EMPTY;
    for (int i = 0; i < EXPECT_WORDS; i++) expect_memory[i] = EMPTY;
    for (int i = 0; i < TABLE_WORDS; i++) table_memory[i] = EMPTY;
    for (int i = 0; i < 256; i++) group_choice[i] = -1;
    void'($value$plusargs("test=%s", run_name));
    void'($value$plusargs("seed=%d", side_seed));
    directory = {"tests/cases/partition/", run_name, "/"};
    $readmemh({directory, "program.hex"}, program_memory);
    $readmemh({directory, "expect.hex"}, expect_memory);
    $readmemh({directory, "tables.hex"}, table_memory);
    $readmemh({directory, "beats.hex"}, beat_memory);
    pass_state = 32'h9E3779B9 ^ side_seed;
    relay_state = 32'h85EBCA6B ^ (side_seed * 32'd2654435761);
    config_state = 32'hC2B2AE35 ^ (side_seed * 32'd668265263);
    if (pass_state == 0) pass_state = 1;
    if (config_state == 0) config_state = 1;
    if (relay_state == 0) relay_state = 1;
    $display("run %s, BEAMS %0d, side seed %0d", run_name, BEAMS, side_seed);

    if (program_memory[0] === EMPTY || program_memory[0][127:124] != OP_SEED) begin
      $display("ERROR: no program for run %s in %s", run_name, directory);
      $display("BENCH FAIL");
      $finish;
    end
    for (int i = 0; i < EXPECT_WORDS; i++) begin
      if (expect_memory[i][127:120] == MARK_SECTION && !expect_memory[i][115]
          && expect_memory[i][63:48] != 16'(BEAMS)) begin
        $display("ERROR: vectors of run %s are for %0d beams, the package has %0d; regenerate them with model/gen_cases.py",
                 run_name, expect_memory[i][63:48], BEAMS);
        $display("BENCH FAIL");
        $finish;
      end
      if (expect_memory[i][127:120] == MARK_SECTION) begin
        i += int'(expect_memory[i][79:64]) * int'(expect_memory[i][63:48]);
      end else if (expect_memory[i][127:120] == MARK_END) begin
        break;
      end
    end
    for (int i = 0; i < PROGRAM_WORDS; i++) begin
      if (program_memory[i][127:124] == OP_DRIVE) watchdog_cycles += longint'(program_memory[i][123:108]);
      if (program_memory[i][127:124] == OP_TABLE) watchdog_cycles += 2 * ACK_LIMIT;
      if (program_memory[i][127:124] == OP_DRAIN) watchdog_cycles += longint'(program_memory[i][123:108]);
      if (program_memory[i][127:124] == OP_END) break;
    end
    watchdog_cycles += 1000;
  end

  // Watchdog in simulated time, as a second line of defence

  initial begin
    #(400_000_000.0 * 1ns);
    $display("ERROR: watchdog, simulated time ran out");
    $display("BENCH FAIL");
    $finish;
  end

  // Expected sections

  function automatic int record_words(input int pointer);
    return 1 + int'(expect_memory[pointer][79:64]) * int'(expect_memory[pointer][63:48]);
  endfunction

  task automatic skip_to_reset();
    if (in_section) begin
      if (!expect_memory[candidate[0]][112]) begin
        fail($sformatf("a reset cut section user %h, which the model says had left", section_user));
      end
      in_section = 1'b0;
      expect_pointer = candidate[0] + record_words(candidate[0]);
      if (candidates == 2) expect_pointer = candidate[1] + record_words(candidate[1]);
    end
    while (expect_memory[expect_pointer][127:120] == MARK_SECTION) begin
      if (!expect_memory[expect_pointer][112]) begin
        fail($sformatf("section user %h never left before the reset", expect_memory[expect_pointer][47:32]));
      end
      expect_pointer += record_words(expect_pointer);
    end
    if (expect_memory[expect_pointer][127:120] == MARK_RESET) begin
      expect_pointer++;
    end else begin
      fail("a reset that the vectors do not hold");
    end
  endtask

  task automatic start_section();
    logic [127:0] header;
    forever begin
      header = expect_memory[expect_pointer];
      if (header[127:120] != MARK_SECTION) begin
        fail($sformatf("output user %h after the last expected section", out_user));
        return;
      end
      if (header[47:32] == out_user) begin
        break;
      end
      if (header[40:32] == out_user[8:0] && !header[112]) begin
        wrong_number(header[47:32]);
        break;
      end
      if (!header[112]) begin
        fail($sformatf("output user %h where user %h was due (missing or out of order)",
                       out_user, header[47:32]));
        return;
      end
      expect_pointer += record_words(expect_pointer);
    end
    candidates = 1;
    candidate[0] = expect_pointer;
    candidate_live[0] = 1'b1;
    candidate_live[1] = 1'b0;
    if (header[114]) begin
      candidate[1] = expect_pointer + record_words(expect_pointer);
      candidate_live[1] = 1'b1;
      candidates = 2;
      if (group_choice[header[111:104]] >= 0) begin
        candidate_live[0] = group_choice[header[111:104]] == int'(expect_memory[candidate[0]][103:96]);
        candidate_live[1] = group_choice[header[111:104]] == int'(expect_memory[candidate[1]][103:96]);
      end
    end
    in_section = 1'b1;
    section_beam = 0;
    section_beat = 0;
    section_beats = int'(header[79:64]);
    section_lanes = int'(header[63:48]);
    section_user = header[47:32];
    section_number = out_user[15:9];
    previous_beat_cycle = last_out_cycle;
    section_first_cycle = cycle - 1;
  endtask

  task automatic output_beat();
    int offset;
    logic [15:0] user_due;
    logic any_live;
    if (!in_section) begin
      start_section();
      if (!in_section) return;
    end
    user_due = section_user | 16'(section_beam);
    if (out_user[8:0] != user_due[8:0]) begin
      fail($sformatf("out_user %h where %h was due", out_user, user_due));
    end
    if (out_user[15:9] != section_number) begin
      fail($sformatf("out_user %h changes the symbol number %0d within the section", out_user, section_number));
    end
    if (out_last != (section_beat == section_beats - 1)) begin
      fail($sformatf("out_last %b at beat %0d of %0d, user %h", out_last, section_beat, section_beats, user_due));
    end
    offset = 1 + section_beam * section_beats + section_beat;
    any_live = 1'b0;
    for (int c = 0; c < candidates; c++) begin
      if (candidate_live[c] && expect_memory[candidate[c] + offset] != out_data) begin
        if (candidates == 1 || !candidate_live[1 - c]) begin
          fail($sformatf("out_data user %h beat %0d: %h, expected %h", user_due, section_beat, out_data,
                         expect_memory[candidate[c] + offset]));
        end
        candidate_live[c] = 1'b0;
      end
      any_live |= candidate_live[c];
    end
    if (!any_live) begin
      candidate_live[0] = 1'b1;
    end
    last_out_cycle = cycle - 1;
    section_beat++;
    if (section_beat == section_beats) begin
      section_beat = 0;
      section_beam++;
    end
    if (section_beam == section_lanes) begin
      end_section();
    end
  endtask

  task automatic end_section();
    logic [127:0] header;
    int latency;
    header = expect_memory[candidate[0]];
    for (int c = 0; c < candidates; c++) begin
      if (candidate_live[c] && header[114]) begin
        group_choice[header[111:104]] = int'(expect_memory[candidate[c]][103:96]);
      end
    end
    if (header[113] && header[115]) begin
      if (section_first_cycle - previous_beat_cycle > longint'(LATENCY_LIMIT)) begin
        fail($sformatf("drop marker %h left %0d cycles after the beat before it, bound %0d", section_user,
                       section_first_cycle - previous_beat_cycle, LATENCY_LIMIT));
      end
    end else if (header[113]) begin
      latency = int'(section_first_cycle - section_end_cycle[header[95:80]]);
      if (latency > max_latency) max_latency = latency;
      if (latency < min_latency) min_latency = latency;
      if (latency > LATENCY_LIMIT) begin
        fail($sformatf("section user %h latency %0d cycles, bound %0d", section_user, latency, LATENCY_LIMIT));
      end

      // An unobstructed section leaves after exactly the pipeline's stages, so a late reader start shows.
      if (latency != PIPELINE_LATENCY) begin
        fail($sformatf("section user %h latency %0d cycles, the pipeline gives %0d", section_user, latency,
                       PIPELINE_LATENCY));
      end
    end
    expect_pointer = candidate[candidates - 1] + record_words(candidate[candidates - 1]);
    in_section = 1'b0;
    if (header[115]) begin
      markers_seen++;
    end else begin
      sections_seen++;
    end
  endtask

  // Table answers

  task automatic check_table_answer();
    logic [127:0] answer;
    if (!table_outstanding && !cut_waiting) begin
      fail("tbl_ack without a request");
      return;
    end
    table_outstanding = 1'b0;
    answer = table_memory[table_answer];
    if (answer === EMPTY) begin
      fail("more table answers than the vectors hold");
      return;
    end
    if (!answer[66] && tbl_err != answer[64]) begin
      fail($sformatf("table access %0d answered tbl_err %b, expected %b", table_answer, tbl_err, answer[64]));
    end
    if (answer[69] && !cut_landed) begin
      if (tbl_rdata != cut_old) begin
        fail($sformatf("table access %0d read %h, expected %h, since the write cut by the reset had no answer",
                       table_answer, tbl_rdata, cut_old));
      end
    end else if (answer[67] && tbl_rdata != answer[63:0]) begin
      fail($sformatf("table access %0d read %h, expected %h", table_answer, tbl_rdata, answer[63:0]));
    end
    if (answer[68] && table_request_write) begin
      cut_landed = 1'b1;
    end
    cut_waiting = 1'b0;
    table_answer++;
  endtask

  // A reset may cut an access before its answer. It then must have had no effect, which a later read shows.
  task automatic cut_table_access();
    logic [127:0] answer;
    answer = table_memory[table_answer];
    if (!answer[68]) begin
      fail($sformatf("a reset cut table access %0d, which the vectors expect answered", table_answer));
      table_answer++;
      return;
    end
    cut_waiting = 1'b1;
  endtask

  task automatic cut_expired();
    cut_waiting = 1'b0;
    if (table_request_write) begin
      cut_landed = 1'b0;
      cut_old = table_memory[table_answer][63:0];
    end
    cuts_seen++;
    table_answer++;
  endtask

  // Status comparison

  task automatic check_status(input logic [127:0] word);
    logic [7:0] mask;
    mask = word[107:100];
    if (mask[0] && status_bank != word[31]) fail($sformatf("status_bank %b, expected %b", status_bank, word[31]));
    if (mask[1] && status_state != word[30:24]) begin
      fail($sformatf("status_state %0d, expected %0d", status_state, word[30:24]));
    end
    if (mask[2] && status_armed != word[23]) begin
      fail($sformatf("status_armed %b, expected %b", status_armed, word[23]));
    end
    if (mask[3] && status_drops != word[63:48]) begin
      fail($sformatf("status_drops %0d, expected %0d", status_drops, word[63:48]));
    end
    if (mask[4] && status_frame_errors != word[47:32]) begin
      fail($sformatf("status_frame_errors %0d, expected %0d", status_frame_errors, word[47:32]));
    end
    if (mask[5] && applied_count != int'(word[123:108])) begin
      fail($sformatf("%0d cfg_applied pulses, expected %0d", applied_count, word[123:108]));
    end
    applied_count = 0;
  endtask

  // Input beats

  task automatic next_beat(output logic [191:0] beat);
    beat = '0;
    case (steady_mode)
      2'd0, 2'd1: begin
        for (int k = 0; k < 8; k++) begin
          sample_state = xorshift32(sample_state);
          if (steady_mode == 2'd0) begin
            beat[24 * k +: 24] = sample_state[23:0];
          end else begin
            beat[24 * k +: 12] = sample_state[0] ? 12'h800 : 12'h7FF;
            beat[24 * k + 12 +: 12] = sample_state[1] ? 12'h800 : 12'h7FF;
          end
        end
      end
      2'd2: begin
        beat = beat_memory[beat_pointer];
        beat_pointer++;
      end
      default: beat = '0;
    endcase
  endtask

  function automatic logic next_ready(input logic [1:0] mode);
    case (mode)
      2'd0: return 1'b1;
      2'd1: return 1'b0;
      2'd2: begin
        ready_state = xorshift32(ready_state);
        return ready_state[2:0] != 3'd0;
      end
      default: begin
        ready_state = xorshift32(ready_state);
        return ready_state[0];
      end
    endcase
  endfunction

  // Program interpreter: one call per cycle, sets the inputs of the next cycle

  task automatic set_idle_inputs();
    in_valid <= 1'b0;
    in_first <= 1'b0;
    cfg_strobe <= 1'b0;
    tbl_req <= 1'b0;
  endtask

  // A request in a reset cycle must be ignored: no answer and no effect.
  task automatic request_table(input logic [127:0] word, input logic in_reset);
    if (table_outstanding || cut_waiting) begin
      fail("a table request while another is outstanding (vectors)");
    end
    tbl_req <= 1'b1;
    tbl_write <= word[84];
    tbl_sel <= word[83:82];
    tbl_addr <= word[81:74];
    tbl_wdata <= word[63:0];
    table_outstanding = !in_reset;
    table_request_cycle = cycle;
    table_request_write = word[84];
  endtask

  task automatic drive_cycle(input logic first_cycle);
    logic [191:0] beat;
    rst_n <= !steady_reset;
    in_valid <= steady_valid;
    in_first <= first_cycle && instruction[105];
    if (steady_valid) begin
      next_beat(beat);
      in_data <= beat;
      if (first_beat_cycle < 0) first_beat_cycle = cycle;
      last_beat_cycle = cycle;
      beat_count++;
    end
    cfg_strobe <= first_cycle && instruction[101];
    if (first_cycle && instruction[101]) begin
      cfg_bank <= instruction[100];
      cfg_state <= instruction[99:93];
    end else begin
      config_state = xorshift32(config_state);
      cfg_bank <= config_state[7];
      cfg_state <= config_state[6:0];
    end
    cfg_symbol <= instruction[92:86];
    tbl_req <= 1'b0;
    if (first_cycle && instruction[85]) begin
      request_table(instruction, steady_reset);
    end
    out_ready <= next_ready(ready_mode);
    if (remaining == 1 && mark_end) begin
      section_end_cycle[section_ends] = cycle;
      section_ends++;
    end
    if (steady_reset) begin
      if (reset_run == 0) begin
        skip_to_reset();
        if (table_outstanding) cut_table_access();
        table_outstanding = 1'b0;
      end
      reset_run++;
    end else begin
      reset_run = 0;
    end
  endtask

  task automatic interpret();
    logic [127:0] word;
    set_idle_inputs();
    if (remaining > 0) begin
      drive_cycle(1'b0);
      remaining--;
      return;
    end
    if (waiting_table) begin
      if (table_outstanding) begin
        return;
      end
      waiting_table = 1'b0;
    end
    if (draining) begin
      drain_count++;
      if (!in_section && expect_memory[expect_pointer][127:120] == MARK_END) begin
        draining = 1'b0;
      end else if (drain_count > drain_limit) begin
        fail($sformatf("drain timed out with user %h due, %0d sections seen",
                       expect_memory[expect_pointer][47:32], sections_seen));
        draining = 1'b0;
      end else begin
        return;
      end
    end
    forever begin
      word = program_memory[program_counter];
      program_counter++;
      case (word[127:124])
        OP_SEED: begin
          sample_state = word[63:32];
          ready_state = word[31:0];
        end
        OP_CHECK: check_status(word);
        OP_DRIVE: begin
          instruction = word;
          steady_reset = word[107];
          steady_valid = word[106];
          steady_mode = word[104:103];
          ready_mode = word[73:72];
          steady_pass = word[71];
          steady_relay = word[70];
          mark_end = word[102];
          remaining = int'(word[123:108]);
          drive_cycle(1'b1);
          remaining--;
          return;
        end
        OP_TABLE: begin
          rst_n <= 1'b1;
          set_idle_inputs();
          steady_reset = 1'b0;
          steady_valid = 1'b0;
          steady_pass = 1'b0;
          steady_relay = 1'b0;
          reset_run = 0;
          out_ready <= 1'b1;
          request_table(word, 1'b0);
          waiting_table = 1'b1;
          return;
        end
        OP_DRAIN: begin
          rst_n <= 1'b1;
          set_idle_inputs();
          steady_reset = 1'b0;
          steady_valid = 1'b0;
          steady_pass = 1'b0;
          steady_relay = 1'b0;
          reset_run = 0;
          out_ready <= 1'b1;
          draining = 1'b1;
          drain_limit = int'(word[123:108]);
          drain_count = 0;
          return;
        end
        OP_END: begin
          end_of_program(word[0]);
          return;
        end
        default: begin
          fail($sformatf("unknown instruction %h at %0d", word, program_counter - 1));
          finish_run();
          return;
        end
      endcase
    end
  endtask

  task automatic end_of_program(input logic figures);
    real rate;
    if (in_section || expect_memory[expect_pointer][127:120] != MARK_END) begin
      fail($sformatf("program ended with user %h still due", expect_memory[expect_pointer][47:32]));
    end
    if (table_memory[table_answer] !== EMPTY) begin
      fail($sformatf("only %0d table answers seen", table_answer));
    end
    if (figures) begin
      rate = real'(beat_count) / 2.0 / (real'(last_beat_cycle - first_beat_cycle + 1) * period_ns) * 1000.0;
      $display("%0d sections, %0d subcarriers in %0d cycles", sections_seen, beat_count / 2,
               last_beat_cycle - first_beat_cycle + 1);
      $display("FIGURE subcarrier_rate_msps %0.1f", rate);
      $display("FIGURE section_latency_cycles %0d", max_latency);
      if (rate < 530.0) fail($sformatf("subcarrier rate %0.1f M/s below 530", rate));
      if (max_latency < 0) fail("no section latency was measured");
    end
    $display("%0d sections and %0d drop markers checked, %0d table answers (%0d cut by a reset), %0d relay items",
             sections_seen, markers_seen, table_answer, cuts_seen, relay_items);
    $display("section latency %0d to %0d cycles", min_latency, max_latency);
    finish_run();
  endtask

  // Side streams: pass-through and relay

  task automatic drive_pass();
    logic [191:0] data;
    for (int k = 0; k < 6; k++) begin
      pass_state = xorshift32(pass_state);
      data[32 * k +: 32] = pass_state;
    end
    pass_state = xorshift32(pass_state);
    pass_in_data <= data;
    pass_in_valid <= steady_pass && pass_state[0];
    pass_in_first <= pass_state[7:5] == 3'd0;
  endtask

  // A beat given in a reset cycle is not taken, so it never leaves, while data and first follow regardless.
  task automatic check_pass();
    logic [194:0] sent;
    logic valid_due;
    if (cycle < 3) return;
    sent = pass_history[1];
    valid_due = sent[193] && !sent[194];
    if (pass_out_valid != valid_due) begin
      fail($sformatf("pass_out_valid %b, expected %b from the input two cycles before (valid %b, in reset %b)",
                     pass_out_valid, valid_due, sent[193], sent[194]));
    end else if (valid_due && {pass_out_first, pass_out_data} != sent[192:0]) begin
      fail($sformatf("pass_out first %b or data differs from the input two cycles before (first %b)",
                     pass_out_first, sent[192]));
    end
  endtask

  task automatic drive_relay();
    logic accepted;
    accepted = relay_in_valid && relay_in_ready;
    if (accepted || !relay_in_valid) begin
      relay_state = xorshift32(relay_state);
      if (steady_relay && relay_state[1:0] != 2'd0) begin
        relay_in_valid <= 1'b1;
        relay_in_data <= {relay_state, ~relay_state, relay_state ^ 32'h5A5A5A5A, 32'(relay_items)};
        relay_in_last <= relay_state[9:8] == 2'd0;
        relay_in_user <= relay_state[31:16];
      end else begin
        relay_in_valid <= 1'b0;
      end
    end
    if (cycle[5:0] == 6'd0) begin
      relay_state = xorshift32(relay_state);
      relay_phase = relay_state[1:0];
    end
    relay_state = xorshift32(relay_state);
    case (relay_phase)
      2'd0: relay_out_ready <= 1'b1;
      2'd1: relay_out_ready <= 1'b0;
      2'd2: relay_out_ready <= relay_state[0];
      default: relay_out_ready <= relay_state[2:0] != 3'd0;
    endcase
  endtask

  task automatic check_relay(input logic in_reset);
    logic [144:0] expected;
    if (in_reset) begin
      relay_queue.delete();
      relay_out_held = 1'b0;
      relay_ready_run = 0;
      relay_waiting = 0;
      return;
    end
    if (relay_out_held && (!relay_out_valid || {relay_out_last, relay_out_user, relay_out_data} != relay_out_previous)) begin
      fail("relay_out changed while it waited for ready");
    end
    if (relay_in_valid && relay_in_ready) begin
      relay_queue.push_back({relay_in_last, relay_in_user, relay_in_data});
    end
    if (relay_out_valid && relay_out_ready) begin
      if (relay_queue.size() == 0) begin
        fail("relay_out delivered an item that never entered");
      end else begin
        expected = relay_queue.pop_front();
        if ({relay_out_last, relay_out_user, relay_out_data} != expected) begin
          fail($sformatf("relay item %0d differs: %h, expected %h", relay_items, relay_out_data, expected[127:0]));
        end
        relay_items++;
      end
    end
    relay_waiting = (relay_queue.size() != 0 && !relay_out_valid) ? relay_waiting + 1 : 0;
    if (relay_waiting > RELAY_DEPTH) begin
      fail($sformatf("%0d relay items entered but relay_out_valid stayed low", relay_queue.size()));
      relay_waiting = 0;
    end
    relay_out_held = relay_out_valid && !relay_out_ready;
    relay_out_previous = {relay_out_last, relay_out_user, relay_out_data};
    if (relay_ready_run >= RELAY_DEPTH && !relay_in_ready && reset_history == '0) begin
      fail("relay_in_ready low although relay_out_ready was high for four cycles");
    end
    relay_ready_run = relay_out_ready ? relay_ready_run + 1 : 0;
  endtask

  // Every cycle: sample what the last cycle showed, then drive the next

  always @(posedge clk_core) begin
    logic in_reset;
    logic settled_reset;
    if (!finished) begin
      in_reset = !rst_n;
      settled_reset = in_reset && reset_run > RESET_SETTLE;

      // outputs idle in reset
      if (settled_reset) begin
        if (out_valid) fail("out_valid asserted in reset");
        if (relay_in_ready) fail("relay_in_ready asserted in reset");
        if (relay_out_valid) fail("relay_out_valid asserted in reset");
        if (tbl_ack) fail("tbl_ack asserted in reset");
        if (cfg_applied) fail("cfg_applied asserted in reset");
      end

      // output stream
      if (!in_reset) begin
        if (held_valid && (!out_valid || out_data != held_data || out_last != held_last || out_user != held_user)) begin
          fail("out_data, out_last or out_user changed while out_valid waited for out_ready");
        end
        if (out_valid && out_ready) begin
          output_beat();
        end
      end
      held_valid = out_valid && !out_ready && !in_reset;
      held_data = out_data;
      held_last = out_last;
      held_user = out_user;

      // table answers and configuration pulses
      if (cut_waiting) begin
        if (tbl_ack) begin
          check_table_answer();
        end else if (cycle - table_request_cycle > longint'(ACK_LIMIT)) begin
          cut_expired();
        end
      end else if (!in_reset) begin
        if (tbl_ack) begin
          check_table_answer();
        end else if (table_outstanding && cycle - table_request_cycle > longint'(ACK_LIMIT)) begin
          fail($sformatf("no tbl_ack within %0d cycles of table access %0d", ACK_LIMIT, table_answer));
          table_outstanding = 1'b0;
          table_answer++;
        end
        if (cfg_applied) applied_count++;
      end

      // side streams
      check_pass();
      check_relay(in_reset);
      reset_history = {reset_history[6:0], in_reset};

      // watchdog
      if (cycle > watchdog_cycles && watchdog_cycles > 0) begin
        fail($sformatf("watchdog after %0d cycles at instruction %0d", cycle, program_counter));
        finish_run();
      end

      // next cycle
      interpret();
      drive_pass();
      drive_relay();
      pass_history[1] = pass_history[0];
      pass_history[0] = {!rst_n, pass_in_valid, pass_in_first, pass_in_data};
      cycle++;
    end
  end

endmodule
