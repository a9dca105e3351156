// Self-checking testbench of beamspace_combiner
module beamspace_combiner_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int L = beam_partition_pkg::BEAMS;
  localparam int PARTITIONS = 8;
  localparam int CARRIERS = 4;
  localparam int SECTIONS = 17;
  localparam int SYMBOL_BEATS = 6336;
  localparam int EXPECT_MAX = 4630;
  localparam int SEQUENCES = 128;
  localparam string CASES = "tests/cases/combiner/";

  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int NO_RESPONSE = -1;
  localparam int NOT_SENT = -2;

  localparam int TABLE_A = 0;
  localparam int TABLE_B = 1;
  localparam int TABLE_ALIAS = 2;

  localparam int KIND_NONE = 0;
  localparam int KIND_ZERO = 1;
  localparam int KIND_FILE = 2;
  localparam int KIND_EITHER = 3;

  localparam logic [31:0] ID_VALUE = 32'h4253_4301;

  // clock, resets and ports
  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  logic axi_aresetn = 1'b0;
  logic sym_strobe = 1'b0;
  logic [191:0] rx_data [PARTITIONS];
  logic rx_valid [PARTITIONS];
  logic rx_first [PARTITIONS];
  logic [255:0] fh_data [CARRIERS];
  logic fh_valid [CARRIERS];
  logic fh_last [CARRIERS];
  logic [15:0] fh_user [CARRIERS];
  logic fh_ready [CARRIERS];
  logic ctrl_phase;
  logic [207:0] scan_out;

  logic [19:0] m_awaddr = '0;
  logic m_awvalid = 1'b0;
  logic [31:0] m_wdata = '0;
  logic [3:0] m_wstrb = '0;
  logic m_wvalid = 1'b0;
  logic m_bready = 1'b0;
  logic [19:0] m_araddr = '0;
  logic m_arvalid = 1'b0;
  logic m_rready = 1'b0;
  logic s_awready;
  logic s_wready;
  logic [1:0] s_bresp;
  logic s_bvalid;
  logic s_arready;
  logic [31:0] s_rdata;
  logic [1:0] s_rresp;
  logic s_rvalid;

  beamspace_combiner dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .rx0_data(rx_data[0]), .rx0_valid(rx_valid[0]), .rx0_first(rx_first[0]),
    .rx1_data(rx_data[1]), .rx1_valid(rx_valid[1]), .rx1_first(rx_first[1]),
    .rx2_data(rx_data[2]), .rx2_valid(rx_valid[2]), .rx2_first(rx_first[2]),
    .rx3_data(rx_data[3]), .rx3_valid(rx_valid[3]), .rx3_first(rx_first[3]),
    .rx4_data(rx_data[4]), .rx4_valid(rx_valid[4]), .rx4_first(rx_first[4]),
    .rx5_data(rx_data[5]), .rx5_valid(rx_valid[5]), .rx5_first(rx_first[5]),
    .rx6_data(rx_data[6]), .rx6_valid(rx_valid[6]), .rx6_first(rx_first[6]),
    .rx7_data(rx_data[7]), .rx7_valid(rx_valid[7]), .rx7_first(rx_first[7]),
    .fh0_data(fh_data[0]), .fh0_valid(fh_valid[0]), .fh0_last(fh_last[0]), .fh0_user(fh_user[0]),
    .fh0_ready(fh_ready[0]),
    .fh1_data(fh_data[1]), .fh1_valid(fh_valid[1]), .fh1_last(fh_last[1]), .fh1_user(fh_user[1]),
    .fh1_ready(fh_ready[1]),
    .fh2_data(fh_data[2]), .fh2_valid(fh_valid[2]), .fh2_last(fh_last[2]), .fh2_user(fh_user[2]),
    .fh2_ready(fh_ready[2]),
    .fh3_data(fh_data[3]), .fh3_valid(fh_valid[3]), .fh3_last(fh_last[3]), .fh3_user(fh_user[3]),
    .fh3_ready(fh_ready[3]),
    .sym_strobe(sym_strobe),
    .ctrl_phase(ctrl_phase),
    .axi_aresetn(axi_aresetn),
    .axi_awaddr(m_awaddr),
    .axi_awvalid(m_awvalid),
    .axi_awready(s_awready),
    .axi_wdata(m_wdata),
    .axi_wstrb(m_wstrb),
    .axi_wvalid(m_wvalid),
    .axi_wready(s_wready),
    .axi_bresp(s_bresp),
    .axi_bvalid(s_bvalid),
    .axi_bready(m_bready),
    .axi_araddr(m_araddr),
    .axi_arvalid(m_arvalid),
    .axi_arready(s_arready),
    .axi_rdata(s_rdata),
    .axi_rresp(s_rresp),
    .axi_rvalid(s_rvalid),
    .axi_rready(m_rready)
  );

  // run settings
  string test_name = "workload";
  real period_ns = 0.943;
  int period_ps;
  int seed = 1;
  int watchdog_cycles = 200000;
  int errors = 0;
  int cycle = 0;
  logic [31:0] rng_state = 32'h2545_f491;

  // vectors
  logic [31:0] meta [0:31];
  logic [63:0] steer_a [0:2047];
  logic [63:0] steer_b [0:2047];
  logic [63:0] steer_decoy [0:2047];
  logic [63:0] alias_words [0:1023];
  logic [127:0] expect_mem [0:PARTITIONS * 4 * EXPECT_MAX - 1];
  int steer_words;
  int state_a;
  int state_b;
  int rewrite_modulus;
  int rewrite_residue;

  // section geometry
  int section_beats [SECTIONS];
  int section_base [SECTIONS];
  int section_end_subcarrier [SECTIONS];
  int symbol_out_beats;

  // bench model of the configuration
  int next_cfg [PARTITIONS];
  int current_bank [PARTITIONS];
  int current_state [PARTITIONS];
  bit armed_valid [PARTITIONS];
  int armed_bank [PARTITIONS];
  int armed_state [PARTITIONS];
  bit staging_known = 1'b0;
  logic [31:0] staging_value;
  int control_reset_count = 0;

  // helpers

  function automatic logic [31:0] xorshift(logic [31:0] x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic logic [31:0] random32();
    rng_state = xorshift(rng_state);
    return rng_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic int section_prbs(int section);
    if (section < 15) return 16;
    if (L == 10) return (section == 15) ? 13 : 11;
    return 12;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == 40) finish_bench();
  endtask

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("beamspace_combiner_tb: %0d errors in %s", errors, test_name);
    end
    $finish;
  endtask

  function automatic logic [19:0] table_address(int partition, int table_index, int word, int half);
    return {1'b1, partition[2:0], table_index[1:0], 3'b000, word[7:0], half[0], 2'b00};
  endfunction

  function automatic int register_address(int base, int index);
    return base + 4 * index;
  endfunction

  // clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    period_ps = int'(period_ns * 1000.0);
    forever begin
      #(period_ps / 2) clk_core = 1'b1;
      #(period_ps - period_ps / 2) clk_core = 1'b0;
    end
  end

  // stream drivers

  typedef struct {
    logic [31:0] seed;
    int mode;
    int beats;
    int start;
    int gap;
    bit first;
  } job_t;

  localparam int MODE_UNIFORM = 0;
  localparam int MODE_ZERO = 3;
  localparam int GAP_TWO_IN_THREE = 9;

  // framer stall bracket of run_reset_drop, from the first rx beat after the reset
  localparam int RESET_DROP_LOW = 566;
  localparam int RESET_DROP_HIGH = 686;
  localparam int JOB_SLOTS = 8;

  // input skew of run_reset_skew, polarization 0 ahead
  localparam int RESET_SKEW = 4;

  job_t job_queue [PARTITIONS][JOB_SLOTS];
  int job_head [PARTITIONS];
  int job_count [PARTITIONS];
  bit job_busy [PARTITIONS];
  job_t job_now [PARTITIONS];
  int job_sent [PARTITIONS];
  logic [31:0] job_state [PARTITIONS];
  bit stream_stop [PARTITIONS];
  bit rate_tracking = 1'b0;
  int first_beat_cycle = -1;
  int last_beat_cycle = -1;

  int strobe_from = -10;

  // framer ready
  int ready_mode [CARRIERS];
  int stall_from [CARRIERS];
  int stall_until [CARRIERS];

  // a framer stall that starts after one given beat, so that the beat behind it stays in the output register
  int hold_user [CARRIERS];
  int hold_beat [CARRIERS];
  int hold_until [CARRIERS];
  int hold_cycles [CARRIERS];

  // reset bookkeeping
  int core_reset_edges = 0;
  int core_reset_fall_cycle = -100;
  int both_resets_cycle = -100;
  bit reset_low_at [1024];
  int control_reset_edges = 0;

  // symbol numbers, as the top gives them to each carrier's first beats
  localparam int PARTNER_CYCLES = 127;
  int number_next [CARRIERS];
  bit number_waiting [CARRIERS];
  int number_waiting_polarization [CARRIERS];
  int number_waiting_cycle [CARRIERS];
  int number_of_first [PARTITIONS];

  // Sections as the partitions take them from rx, keyed by symbol number and section, for the latency check:
  // the edge that sampled a section's last beat and the section that each stream completed before it.
  localparam int KEYS = 128 * SECTIONS;
  localparam int LATENCY_BOUND = 36;
  int input_number [PARTITIONS];
  int input_subcarrier [PARTITIONS];
  bit input_second_beat [PARTITIONS];
  int input_last_key [PARTITIONS];
  int input_end_edge [PARTITIONS][KEYS];
  int input_previous [PARTITIONS][KEYS];
  int output_end_edge [CARRIERS][KEYS];
  int ready_low_edge [CARRIERS];
  int latency_max = 0;
  int latency_count = 0;

  function automatic logic [223:0] draw_beat(logic [31:0] state, int mode);
    logic [191:0] beat;
    for (int k = 0; k < 8; k++) begin
      state = xorshift(state);
      if (mode == MODE_UNIFORM) beat[24 * k +: 24] = state[23:0];
      else beat[24 * k +: 24] = {state[1] ? 12'h800 : 12'h7ff, state[0] ? 12'h800 : 12'h7ff};
    end
    return {state, beat};
  endfunction

  // generator state after some beats, for a job that goes on with a symbol
  function automatic logic [31:0] state_after(logic [31:0] state, int beats);
    logic [223:0] drawn_beat;
    for (int k = 0; k < beats; k++) begin
      drawn_beat = draw_beat(state, MODE_UNIFORM);
      state = drawn_beat[223:192];
    end
    return state;
  endfunction

  task automatic queue_job(int stream, logic [31:0] job_seed, int mode, int beats, int start, int gap, bit first);
    job_t job;
    if (job_count[stream] == JOB_SLOTS) begin
      fail($sformatf("job queue of stream %0d full", stream));
      return;
    end
    job.seed = job_seed;
    job.mode = mode;
    job.beats = beats;
    job.start = start;
    job.gap = gap;
    job.first = first;
    job_queue[stream][(job_head[stream] + job_count[stream]) % JOB_SLOTS] = job;
    job_count[stream]++;
  endtask

  function automatic bit streams_idle();
    for (int s = 0; s < PARTITIONS; s++) if (job_busy[s] || job_count[s] != 0) return 1'b0;
    return 1'b1;
  endfunction

  // model of the top's symbol numbers and of the sections that the partitions take

  function automatic bit reset_at(int sampled);
    if (sampled < 1) return 1'b1;
    return reset_low_at[sampled % 1024];
  endfunction

  function automatic void forget_number(int carrier, int number);
    for (int k = number * SECTIONS; k < (number + 1) * SECTIONS; k++) begin
      input_end_edge[2 * carrier][k] = -1;
      input_end_edge[2 * carrier + 1][k] = -1;
      output_end_edge[carrier][k] = -1;
    end
  endfunction

  function automatic void forget_inputs();
    for (int s = 0; s < PARTITIONS; s++) begin
      input_number[s] = -1;
      input_last_key[s] = -1;
      for (int k = 0; k < KEYS; k++) input_end_edge[s][k] = -1;
    end
    for (int c = 0; c < CARRIERS; c++) for (int k = 0; k < KEYS; k++) output_end_edge[c][k] = -1;
  endfunction

  // A first beat alone takes the number of the other polarization's first beat of the last 127 cycles, if
  // that one still waits, and otherwise the next number. Both in one cycle share the next number.
  function automatic void number_first_beats(int carrier, bit first0, bit first1);
    int polarization;
    if (first0 && first1) begin
      number_of_first[2 * carrier] = number_next[carrier];
      number_of_first[2 * carrier + 1] = number_next[carrier];
      forget_number(carrier, number_next[carrier]);
      number_next[carrier] = (number_next[carrier] + 1) % 128;
      number_waiting[carrier] = 1'b0;
    end else if (first0 || first1) begin
      polarization = first1 ? 1 : 0;
      if (number_waiting[carrier] && number_waiting_polarization[carrier] != polarization
          && cycle - number_waiting_cycle[carrier] <= PARTNER_CYCLES) begin
        number_of_first[2 * carrier + polarization] = (number_next[carrier] + 127) % 128;
        number_waiting[carrier] = 1'b0;
      end else begin
        number_of_first[2 * carrier + polarization] = number_next[carrier];
        forget_number(carrier, number_next[carrier]);
        number_next[carrier] = (number_next[carrier] + 1) % 128;
        number_waiting[carrier] = 1'b1;
        number_waiting_polarization[carrier] = polarization;
        number_waiting_cycle[carrier] = cycle;
      end
    end
  endfunction

  // one beat at a partition, framed as sample_input frames it
  function automatic void take_beat(int stream, bit first);
    int key;
    if (first) begin
      input_number[stream] = number_of_first[stream];
      input_subcarrier[stream] = 0;
      input_second_beat[stream] = 1'b1;
      return;
    end
    if (input_number[stream] < 0) return;
    if (!input_second_beat[stream]) begin
      input_second_beat[stream] = 1'b1;
      return;
    end
    input_second_beat[stream] = 1'b0;
    input_subcarrier[stream]++;
    for (int k = 0; k < SECTIONS; k++) begin
      if (input_subcarrier[stream] == section_end_subcarrier[k]) begin
        key = input_number[stream] * SECTIONS + k;
        input_end_edge[stream][key] = cycle;
        input_previous[stream][key] = input_last_key[stream];
        input_last_key[stream] = key;
      end
    end
    if (input_subcarrier[stream] == section_end_subcarrier[SECTIONS - 1]) input_number[stream] = -1;
  endfunction

  function automatic int number_ahead(int carrier, int offset);
    return (number_next[carrier] + offset) % 128;
  endfunction

  function automatic logic [31:0] symbol_word();
    logic [31:0] word;
    word = '0;
    for (int c = 0; c < CARRIERS; c++) word[8 * c +: 7] = 7'(number_next[c]);
    return word;
  endfunction

  logic [191:0] drive_beat;
  logic [223:0] drawn;
  bit drive_valid;
  bit drive_first;

  always @(posedge clk_core) begin
    cycle = cycle + 1;
    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: %s still running after %0d cycles", test_name, cycle));
      finish_bench();
    end

    // reset counters as sampled at this edge
    if (!rst_n && !axi_aresetn) both_resets_cycle = cycle;
    reset_low_at[cycle % 1024] = !rst_n;
    if (!rst_n) begin
      if (core_reset_edges == 0) core_reset_fall_cycle = cycle;
      core_reset_edges++;
    end else begin
      core_reset_edges = 0;
    end

    // What rx showed at this edge, behind the input pipeline's reset register (two edges) for the numbers
    // and behind the partitions' for the sections. Symbol timing clears its numbers one edge after the input
    // pipeline ignores beats, so its reset shows at edge - 1 here, where it numbers the beats of this edge.
    if (core_reset_edges == 1) forget_inputs();
    for (int c = 0; c < CARRIERS; c++) begin
      if (reset_at(cycle - 1)) begin
        number_next[c] = 0;
        number_waiting[c] = 1'b0;
      end else if (!reset_at(cycle - 2)) begin
        number_first_beats(c, rx_valid[2 * c] && rx_first[2 * c], rx_valid[2 * c + 1] && rx_first[2 * c + 1]);
      end
    end
    if (!reset_at(cycle) && !reset_at(cycle - 1) && !reset_at(cycle - 2))
      for (int s = 0; s < PARTITIONS; s++) if (rx_valid[s]) take_beat(s, rx_first[s]);
    for (int c = 0; c < CARRIERS; c++) if (!fh_ready[c]) ready_low_edge[c] = cycle;

    // samples
    for (int s = 0; s < PARTITIONS; s++) begin
      drive_valid = 1'b0;
      drive_first = 1'b0;
      drive_beat = {6{random32()}};
      if (stream_stop[s]) begin
        job_busy[s] = 1'b0;
        job_count[s] = 0;
        stream_stop[s] = 1'b0;
      end
      if (!job_busy[s] && job_count[s] != 0) begin
        job_now[s] = job_queue[s][job_head[s]];
        job_head[s] = (job_head[s] + 1) % JOB_SLOTS;
        job_count[s]--;
        job_busy[s] = 1'b1;
        job_sent[s] = 0;
        job_state[s] = job_now[s].seed;
      end
      if (job_busy[s] && cycle >= job_now[s].start) begin
        if ((job_now[s].gap == GAP_TWO_IN_THREE) ? (cycle % 3 != 0)
            : (job_now[s].gap >= 8 || int'(random32() & 7) < job_now[s].gap)) begin
          drive_valid = 1'b1;
          drive_first = job_now[s].first && job_sent[s] == 0;
          if (job_now[s].mode == MODE_ZERO) begin
            drive_beat = '0;
          end else begin
            drawn = draw_beat(job_state[s], job_now[s].mode);
            drive_beat = drawn[191:0];
            job_state[s] = drawn[223:192];
          end
          job_sent[s]++;
          if (rate_tracking) begin
            if (first_beat_cycle < 0) first_beat_cycle = cycle;
            last_beat_cycle = cycle;
          end
          if (job_sent[s] == job_now[s].beats) job_busy[s] = 1'b0;
        end
      end
      rx_valid[s] <= drive_valid;
      rx_first[s] <= drive_first;
      rx_data[s] <= drive_beat;
    end

    if (cycle == strobe_from) sym_strobe <= 1'b1;
    if (cycle == strobe_from + 2) sym_strobe <= 1'b0;

    // framer ready
    for (int c = 0; c < CARRIERS; c++) begin
      bit ready;
      if (ready_mode[c] >= 8) ready = 1'b1;
      else if (ready_mode[c] <= 0) ready = 1'b0;
      else ready = int'(random32() & 7) < ready_mode[c];
      if (cycle >= stall_from[c] && cycle < stall_until[c]) ready = 1'b0;
      fh_ready[c] <= ready;
    end
  end

  // expected output bookkeeping

  int sequence_of [CARRIERS][128];
  int expect_kind [CARRIERS][2][128];
  int expect_symbol [CARRIERS][2][128];
  int expect_config [CARRIERS][2][128];
  int sequence_count [CARRIERS];
  bit loose_order [CARRIERS];
  bit strict_order [CARRIERS];
  bit delivered [CARRIERS][SEQUENCES * SECTIONS];
  int delivered_count [CARRIERS];
  int section_start_cycle [CARRIERS][SEQUENCES * SECTIONS];
  int section_after_take [CARRIERS][SEQUENCES * SECTIONS];
  int section_after_second [CARRIERS][SEQUENCES * SECTIONS];
  int either_outcome [CARRIERS][SEQUENCES * SECTIONS];

  task automatic clear_expectations(int carrier);
    for (int n = 0; n < 128; n++) begin
      sequence_of[carrier][n] = -1;
      for (int h = 0; h < 2; h++) expect_kind[carrier][h][n] = KIND_NONE;
    end
    for (int k = 0; k < SEQUENCES * SECTIONS; k++) begin
      delivered[carrier][k] = 1'b0;
      section_start_cycle[carrier][k] = -1;
      section_after_take[carrier][k] = -1;
      section_after_second[carrier][k] = -1;
      either_outcome[carrier][k] = 0;
    end
    sequence_count[carrier] = 0;
    delivered_count[carrier] = 0;
    monitor_last_key[carrier] = -1;
    monitor_section_open[carrier] = 1'b0;
    monitor_in_beam[carrier] = 1'b0;
  endtask

  // register what carrier c sends for one symbol number; returns its sequence index
  function automatic int expect_symbol_for(int carrier, int symbol, int kind0, int data0, int config0,
                                           int kind1, int data1, int config1);
    int sequence_index;
    sequence_index = sequence_count[carrier];
    sequence_count[carrier]++;
    sequence_of[carrier][symbol & 127] = sequence_index;
    expect_kind[carrier][0][symbol & 127] = kind0;
    expect_symbol[carrier][0][symbol & 127] = data0;
    expect_config[carrier][0][symbol & 127] = config0;
    expect_kind[carrier][1][symbol & 127] = kind1;
    expect_symbol[carrier][1][symbol & 127] = data1;
    expect_config[carrier][1][symbol & 127] = config1;
    return sequence_index;
  endfunction

  task automatic expect_all_zero(int carrier);
    clear_expectations(carrier);
    loose_order[carrier] = 1'b1;
    for (int n = 0; n < 128; n++) begin
      sequence_of[carrier][n] = 0;
      expect_kind[carrier][0][n] = KIND_ZERO;
      expect_kind[carrier][1][n] = KIND_ZERO;
    end
  endtask

  function automatic int expect_index(int stream, int data_symbol, int config_index, int section, int beam,
                                      int beat);
    return ((stream * 2 + data_symbol) * 2 + config_index) * EXPECT_MAX + section_base[section]
           + beam * section_beats[section] + beat;
  endfunction

  // framer monitor

  bit monitor_in_beam [CARRIERS];
  int monitor_beat [CARRIERS];
  logic [15:0] monitor_user [CARRIERS];
  bit monitor_section_open [CARRIERS];
  int monitor_beam [CARRIERS];
  int monitor_key [CARRIERS];
  int monitor_last_key [CARRIERS];
  bit monitor_hold [CARRIERS];
  logic [255:0] held_data [CARRIERS];
  logic [15:0] held_user [CARRIERS];
  logic held_last [CARRIERS];
  bit either_zero [CARRIERS];
  bit either_file [CARRIERS];
  bit monitor_enable = 1'b0;
  int mismatch_reports = 0;

  // edges at which the framer took the last two beats
  int take_edge [CARRIERS];
  int take_edge_before [CARRIERS];

  task automatic check_half(int carrier, int half, int symbol, int section, int beam, int beat,
                            logic [127:0] value);
    int kind;
    logic [127:0] expected;
    kind = expect_kind[carrier][half][symbol];
    expected = '0;
    if (kind == KIND_FILE || kind == KIND_EITHER)
      expected = expect_mem[expect_index(2 * carrier + half, expect_symbol[carrier][half][symbol],
                                         expect_config[carrier][half][symbol], section, beam, beat)];
    if (kind == KIND_EITHER) begin
      if (value != 128'd0) either_zero[carrier] = 1'b0;
      if (value != expected) either_file[carrier] = 1'b0;
      return;
    end
    if (kind == KIND_ZERO || kind == KIND_FILE) begin
      if (value !== expected) begin
        mismatch_reports++;
        fail($sformatf("fh%0d half %0d symbol %0d section %0d beam %0d beat %0d: %h, expected %h", carrier,
                       half, symbol, section, beam, beat, value, expected));
      end
      return;
    end
    fail($sformatf("fh%0d half %0d carries symbol %0d, which is not expected", carrier, half, symbol));
  endtask

  // Latency from the edge that sampled a section's last beat on the later polarization to the edge that takes
  // its first beat at fh. It is timed when the framer was ready all along and the section that both streams
  // completed before it had left, so that no drop, discard or earlier section stands in its way.
  task automatic check_latency(int carrier, int symbol, int section);
    int key;
    int ends;
    int previous;
    int latency;
    key = symbol * SECTIONS + section;
    if (input_end_edge[2 * carrier][key] < 0 || input_end_edge[2 * carrier + 1][key] < 0) begin
      fail($sformatf("fh%0d symbol %0d section %0d leaves, which the partitions did not both take", carrier, symbol,
                     section));
      return;
    end
    ends = input_end_edge[2 * carrier][key];
    if (input_end_edge[2 * carrier + 1][key] > ends) ends = input_end_edge[2 * carrier + 1][key];
    previous = input_previous[2 * carrier][key];
    if (previous != input_previous[2 * carrier + 1][key]) return;
    if (previous >= 0 && (output_end_edge[carrier][previous] < 0 || output_end_edge[carrier][previous] > ends)) return;
    if (ready_low_edge[carrier] >= ends) return;
    latency = cycle + 1 - ends;
    latency_count++;
    if (latency > latency_max) latency_max = latency;
    if (latency > LATENCY_BOUND)
      fail($sformatf("fh%0d symbol %0d section %0d leaves %0d cycles after its last beat, over the bound of %0d",
                     carrier, symbol, section, latency, LATENCY_BOUND));
  endtask

  task automatic monitor_beat_in(int carrier);
    int symbol;
    int section;
    int beam;
    int beat;
    int beats;
    int sequence_index;
    int key;
    symbol = int'(fh_user[carrier][15:9]);
    section = int'(fh_user[carrier][8:4]);
    beam = int'(fh_user[carrier][3:0]);
    if (beam == 15) begin
      fail($sformatf("fh%0d passes the drop marker %h to the framer", carrier, fh_user[carrier]));
      return;
    end
    if (section >= SECTIONS || beam >= L) begin
      fail($sformatf("fh%0d user %h names no section or beam", carrier, fh_user[carrier]));
      return;
    end
    beats = section_beats[section];
    sequence_index = sequence_of[carrier][symbol];
    if (sequence_index < 0) begin
      fail($sformatf("fh%0d carries symbol %0d, which is not expected", carrier, symbol));
      return;
    end
    key = sequence_index * SECTIONS + section;
    if (monitor_in_beam[carrier]) begin
      if (fh_user[carrier] != monitor_user[carrier]) begin
        fail($sformatf("fh%0d beam %h cut short by %h", carrier, monitor_user[carrier], fh_user[carrier]));
        monitor_in_beam[carrier] = 1'b0;
        monitor_section_open[carrier] = 1'b0;
        return;
      end
      beat = monitor_beat[carrier] + 1;
    end else begin
      beat = 0;
      if (beam == 0) begin
        if (monitor_section_open[carrier])
          fail($sformatf("fh%0d section key %0d left after %0d of %0d beams", carrier, monitor_key[carrier],
                         monitor_beam[carrier] + 1, L));
        if (!loose_order[carrier]) begin
          if (key <= monitor_last_key[carrier])
            fail($sformatf("fh%0d symbol %0d section %0d out of order", carrier, symbol, section));
          else if (strict_order[carrier] && monitor_last_key[carrier] >= 0 && key != monitor_last_key[carrier] + 1)
            fail($sformatf("fh%0d symbol %0d section %0d follows key %0d, sections are missing", carrier, symbol,
                           section, monitor_last_key[carrier]));
          monitor_last_key[carrier] = key;
          section_start_cycle[carrier][key] = cycle;
          section_after_take[carrier][key] = take_edge[carrier];
          section_after_second[carrier][key] = take_edge_before[carrier];
        end
        monitor_section_open[carrier] = 1'b1;
        monitor_key[carrier] = key;
        either_zero[carrier] = 1'b1;
        either_file[carrier] = 1'b1;
        check_latency(carrier, symbol, section);
      end else if (!monitor_section_open[carrier] || monitor_key[carrier] != key
                   || beam != monitor_beam[carrier] + 1) begin
        fail($sformatf("fh%0d beam %0d of symbol %0d section %0d out of order", carrier, beam, symbol, section));
      end
      monitor_beam[carrier] = beam;
    end
    if (fh_last[carrier] != (beat == beats - 1))
      fail($sformatf("fh%0d last is %0d on beat %0d of %0d (symbol %0d section %0d beam %0d)", carrier,
                     fh_last[carrier], beat, beats, symbol, section, beam));
    check_half(carrier, 0, symbol, section, beam, beat, fh_data[carrier][127:0]);
    check_half(carrier, 1, symbol, section, beam, beat, fh_data[carrier][255:128]);
    if (beat == beats - 1) begin
      monitor_in_beam[carrier] = 1'b0;
      if (beam == L - 1) begin
        output_end_edge[carrier][symbol * SECTIONS + section] = cycle + 1;
        monitor_section_open[carrier] = 1'b0;
        delivered_count[carrier]++;
        if (!loose_order[carrier]) begin
          if (delivered[carrier][key]) fail($sformatf("fh%0d section key %0d delivered twice", carrier, key));
          delivered[carrier][key] = 1'b1;
          if (expect_kind[carrier][0][symbol] == KIND_EITHER) begin
            if (either_file[carrier] && !either_zero[carrier]) either_outcome[carrier][key] = 2;
            else if (either_zero[carrier] && !either_file[carrier]) either_outcome[carrier][key] = 1;
            else either_outcome[carrier][key] = 3;
          end
        end
      end
    end else begin
      monitor_in_beam[carrier] = 1'b1;
      monitor_beat[carrier] = beat;
      monitor_user[carrier] = fh_user[carrier];
    end
    take_edge_before[carrier] = take_edge[carrier];
    take_edge[carrier] = cycle + 1;
  endtask

  // control phase and AXI output monitor

  bit phase_check = 1'b0;
  logic last_phase = 1'b0;
  int phase_zero_run = 0;
  logic [40:0] axi_outputs_seen;
  logic [40:0] axi_outputs_before;
  logic n_phase = 1'b1;
  logic n_awready;
  logic n_wready;
  logic n_bvalid;
  logic [1:0] n_bresp;
  logic n_arready;
  logic n_rvalid;
  logic [31:0] n_rdata;
  logic [1:0] n_rresp;
  logic aresetn_before = 1'b0;

  always @(negedge clk_core) begin
    n_phase = ctrl_phase;
    n_awready = s_awready;
    n_wready = s_wready;
    n_bvalid = s_bvalid;
    n_bresp = s_bresp;
    n_arready = s_arready;
    n_rvalid = s_rvalid;
    n_rdata = s_rdata;
    n_rresp = s_rresp;
    axi_outputs_seen = {s_awready, s_wready, s_bvalid, s_bresp, s_arready, s_rvalid, s_rresp, s_rdata};

    // control edges at which the slave has sampled axi_aresetn low
    if (ctrl_phase === 1'b1) begin
      if (!aresetn_before) control_reset_edges++;
      else control_reset_edges = 0;
    end
    aresetn_before = axi_aresetn;
    if (phase_check) begin
      if (ctrl_phase === 1'b1) begin
        if (last_phase === 1'b1) fail("ctrl_phase is 1 in two core cycles in a row");
        phase_zero_run = 0;
      end else begin
        phase_zero_run++;
        if (phase_zero_run > 2) fail("ctrl_phase stays 0 for more than two core cycles");
        else if (phase_zero_run == 2 && cycle - both_resets_cycle > 8)
          fail($sformatf("clk_ctrl has no edge where ctrl_phase announced one (core reset %0s)",
                         (cycle - core_reset_fall_cycle <= 8) ? "alone" : "not asserted"));
      end
      if (axi_outputs_seen !== axi_outputs_before && ctrl_phase !== 1'b1)
        fail($sformatf("AXI outputs change in a core cycle that starts no control cycle (%h to %h)",
                       axi_outputs_before, axi_outputs_seen));
      if (!axi_aresetn && control_reset_edges >= 2
          && (s_awready || s_wready || s_arready || s_bvalid || s_rvalid))
        fail("AXI ready or valid outputs are 1 during the control reset");
    end
    last_phase = ctrl_phase;
    axi_outputs_before = axi_outputs_seen;

    // framer streams
    if (monitor_enable) begin
      for (int c = 0; c < CARRIERS; c++) begin
        if (!rst_n || core_reset_edges != 0) begin
          if (core_reset_edges >= 4 && fh_valid[c]) fail($sformatf("fh%0d_valid is 1 during the core reset", c));
          monitor_in_beam[c] = 1'b0;
          monitor_section_open[c] = 1'b0;
          monitor_hold[c] = 1'b0;
        end else begin
          if (monitor_hold[c] && (!fh_valid[c] || fh_data[c] !== held_data[c] || fh_user[c] !== held_user[c]
                                  || fh_last[c] !== held_last[c]))
            fail($sformatf("fh%0d changes while valid and not ready", c));
          monitor_hold[c] = fh_valid[c] && !fh_ready[c];
          held_data[c] = fh_data[c];
          held_user[c] = fh_user[c];
          held_last[c] = fh_last[c];
          if (fh_valid[c] && fh_ready[c]) monitor_beat_in(c);
          if (fh_valid[c] && fh_ready[c] && hold_user[c] >= 0 && int'(fh_user[c]) == hold_user[c]
              && monitor_in_beam[c] && monitor_beat[c] == hold_beat[c]) begin
            stall_from[c] = cycle + 1;
            stall_until[c] = (hold_cycles[c] > 0) ? cycle + 1 + hold_cycles[c] : hold_until[c];
            hold_user[c] = -1;
          end
        end
      end
    end
  end

  // AXI master on the control edges that ctrl_phase marks

  task automatic control_edge();
    do begin
      @(posedge clk_core);
      #1;
    end while (ctrl_phase !== 1'b1);
  endtask

  // The master's edges: a real master knows only what ctrl_phase has shown so
  // far, so it takes the edge after each core cycle with ctrl_phase at 0.
  task automatic master_edge();
    do begin
      @(posedge clk_core);
      #1;
    end while (n_phase !== 1'b0);
  endtask

  task automatic launch_edge();
    if (control_edge_time != $time) master_edge();
    control_edge_time = $time;
  endtask

  time control_edge_time = 0;
  int response_delay_max = 0;
  int handshake_cycle = -1;

  // The table window takes the core's reset state from the status copy, which shows rst_n as sampled
  // three core edges before the address handshake.
  task automatic check_window(logic [19:0] address, int response);
    if (!address[19] || response == NO_RESPONSE || handshake_cycle < 4) return;
    if (reset_low_at[(handshake_cycle - 3) % 1024] && response != SLVERR)
      fail($sformatf("table window access %h with its handshake 3 cycles after rst_n low answered %0d", address,
                     response));
  endtask

  task automatic axi_write(logic [19:0] address, logic [31:0] data, logic [3:0] strobes, output int response,
                           input int guard = -1);
    int waited;
    bit address_taken;
    bit data_taken;
    bit held;
    int delay;
    logic [1:0] held_response;
    launch_edge();
    while (!axi_aresetn) begin
      master_edge();
      control_edge_time = $time;
    end

    // a control reset since the low half cleared the staging register
    if (guard >= 0 && guard != control_reset_count) begin
      response = NOT_SENT;
      return;
    end
    m_awaddr = address;
    m_awvalid = 1'b1;
    m_wdata = data;
    m_wstrb = strobes;
    m_wvalid = 1'b1;
    m_bready = response_delay_max == 0;
    address_taken = 1'b0;
    data_taken = 1'b0;
    response = NO_RESPONSE;
    waited = 0;
    held = 1'b0;
    delay = 0;
    forever begin
      master_edge();
      control_edge_time = $time;
      waited++;

      // handshakes at this edge, from the values held before it
      if (m_bready && n_bvalid) begin
        response = int'(n_bresp);
        m_bready = 1'b0;
        if (held && n_bresp != held_response) fail("write response changed while the master held it off");
        check_window(address, response);
        return;
      end
      if (held && !n_bvalid) fail($sformatf("write response of %h withdrawn before it was taken", address));
      if (n_bvalid && !m_bready) begin
        if (!held) begin
          held = 1'b1;
          held_response = n_bresp;
          delay = random_range(1, response_delay_max);
        end else if (n_bresp != held_response) begin
          fail("write response changed while the master held it off");
        end
        delay--;
        if (delay <= 0) m_bready = 1'b1;
      end
      if (m_awvalid && n_awready) begin
        address_taken = 1'b1;
        handshake_cycle = cycle;
      end
      if (m_wvalid && n_wready) data_taken = 1'b1;
      if (address_taken != data_taken && m_awvalid && m_wvalid)
        fail($sformatf("write address and data of %h accepted in different cycles", address));
      if (n_bvalid && !(address_taken && data_taken))
        fail($sformatf("write response for %h before its address and data were accepted", address));
      if (address_taken) m_awvalid = 1'b0;
      if (data_taken) m_wvalid = 1'b0;
      if (!axi_aresetn) begin
        m_awvalid = 1'b0;
        m_wvalid = 1'b0;
        m_bready = 1'b0;
        staging_known = 1'b0;
        return;
      end
      if (waited > 400) begin
        fail($sformatf("AXI write to %h got no response", address));
        m_awvalid = 1'b0;
        m_wvalid = 1'b0;
        m_bready = 1'b0;
        return;
      end
    end
  endtask

  task automatic axi_read(logic [19:0] address, output logic [31:0] data, output int response);
    int waited;
    bit address_taken;
    bit held;
    int delay;
    logic [33:0] held_value;
    launch_edge();
    while (!axi_aresetn) begin
      master_edge();
      control_edge_time = $time;
    end
    m_araddr = address;
    m_arvalid = 1'b1;
    m_rready = response_delay_max == 0;
    address_taken = 1'b0;
    response = NO_RESPONSE;
    data = '0;
    waited = 0;
    held = 1'b0;
    delay = 0;
    forever begin
      master_edge();
      control_edge_time = $time;
      waited++;
      if (m_rready && n_rvalid) begin
        response = int'(n_rresp);
        data = n_rdata;
        m_rready = 1'b0;
        if (held && {n_rresp, n_rdata} != held_value) fail("read data changed while the master held it off");
        check_window(address, response);
        return;
      end
      if (held && !n_rvalid) fail($sformatf("read data of %h withdrawn before it was taken", address));
      if (n_rvalid && !m_rready) begin
        if (!held) begin
          held = 1'b1;
          held_value = {n_rresp, n_rdata};
          delay = random_range(1, response_delay_max);
        end else if ({n_rresp, n_rdata} != held_value) begin
          fail("read data changed while the master held it off");
        end
        delay--;
        if (delay <= 0) m_rready = 1'b1;
      end
      if (m_arvalid && n_arready) begin
        address_taken = 1'b1;
        handshake_cycle = cycle;
      end
      if (n_rvalid && !address_taken) fail($sformatf("read data for %h before its address was accepted", address));
      if (address_taken) m_arvalid = 1'b0;
      if (!axi_aresetn) begin
        m_arvalid = 1'b0;
        m_rready = 1'b0;
        return;
      end
      if (waited > 400) begin
        fail($sformatf("AXI read of %h got no response", address));
        m_arvalid = 1'b0;
        m_rready = 1'b0;
        return;
      end
    end
  endtask

  // write and read launched on the same control edge
  task automatic axi_write_read(logic [19:0] address, logic [31:0] data, output int write_response,
                                output logic [31:0] read_data, output int read_response);
    bit write_done;
    bit read_done;
    bit aw_taken;
    bit w_taken;
    bit ar_taken;
    int waited;
    launch_edge();
    m_awaddr = address;
    m_awvalid = 1'b1;
    m_wdata = data;
    m_wstrb = 4'hf;
    m_wvalid = 1'b1;
    m_araddr = address;
    m_arvalid = 1'b1;
    m_bready = 1'b1;
    m_rready = 1'b1;
    write_done = 1'b0;
    read_done = 1'b0;
    aw_taken = 1'b0;
    w_taken = 1'b0;
    ar_taken = 1'b0;
    write_response = NO_RESPONSE;
    read_response = NO_RESPONSE;
    read_data = '0;
    waited = 0;
    while (!(write_done && read_done) && waited < 400) begin
      master_edge();
      control_edge_time = $time;
      waited++;
      if (m_bready && n_bvalid) begin
        write_response = int'(n_bresp);
        write_done = 1'b1;
        m_bready = 1'b0;
      end
      if (m_rready && n_rvalid) begin
        read_response = int'(n_rresp);
        read_data = n_rdata;
        read_done = 1'b1;
        m_rready = 1'b0;
      end
      if (m_awvalid && n_awready) aw_taken = 1'b1;
      if (m_wvalid && n_wready) w_taken = 1'b1;
      if (m_arvalid && n_arready) ar_taken = 1'b1;
      if (aw_taken) m_awvalid = 1'b0;
      if (w_taken) m_wvalid = 1'b0;
      if (ar_taken) m_arvalid = 1'b0;
    end
    if (!(write_done && read_done)) fail("write and read launched together did not both finish");
  endtask

  // access helpers

  task automatic expect_response(int got, int expected, string what);
    if (got != expected) fail($sformatf("%s answered %0d, expected %0d", what, got, expected));
  endtask

  task automatic register_write(int address, logic [31:0] data);
    int response;
    axi_write(20'(address), data, 4'hf, response);
    expect_response(response, OKAY, $sformatf("register write %h", address));
  endtask

  task automatic register_read(int address, output logic [31:0] data);
    int response;
    axi_read(20'(address), data, response);
    expect_response(response, OKAY, $sformatf("register read %h", address));
  endtask

  task automatic register_expect(int address, logic [31:0] expected, string what);
    logic [31:0] data;
    register_read(address, data);
    if (data !== expected) fail($sformatf("%s reads %h, expected %h", what, data, expected));
  endtask

  // one 64-bit table write; the response is that of the high half, or of a refused low half
  task automatic table_write(int partition, int table_index, int word, logic [63:0] value, output int response);
    int epoch;
    epoch = control_reset_count;
    if (!staging_known || staging_value != value[31:0]) begin
      axi_write(table_address(partition, table_index, word, 0), value[31:0], 4'hf, response);
      if (response == OKAY) begin
        staging_known = 1'b1;
        staging_value = value[31:0];
      end else begin
        return;
      end
    end
    axi_write(table_address(partition, table_index, word, 1), value[63:32], 4'hf, response, epoch);
  endtask

  task automatic table_read(int partition, int table_index, int word, output logic [63:0] value,
                            output int response);
    logic [31:0] low;
    logic [31:0] high;
    int high_response;
    axi_read(table_address(partition, table_index, word, 0), low, response);
    axi_read(table_address(partition, table_index, word, 1), high, high_response);
    if (response == OKAY) expect_response(high_response, OKAY, "high half read after an answered low half");
    value = {high, low};
  endtask

  task automatic table_load(int partition, int table_index, int word, logic [63:0] value);
    int response;
    table_write(partition, table_index, word, value, response);
    expect_response(response, OKAY, $sformatf("table write partition %0d table %0d word %0d", partition,
                                              table_index, word));
  endtask

  task automatic load_bank(int partition, int bank, bit decoy);
    for (int w = 0; w < steer_words; w++) begin
      if (bank == TABLE_A) table_load(partition, TABLE_A, w, steer_a[256 * partition + w]);
      else if (decoy) table_load(partition, TABLE_B, w, steer_decoy[256 * partition + w]);
      else table_load(partition, TABLE_B, w, steer_b[256 * partition + w]);
    end
  endtask

  function automatic bit is_rewrite_word(int word);
    return word % rewrite_modulus == rewrite_residue;
  endfunction

  // configuration model

  task automatic set_next(int partition, int bank, int state);
    next_cfg[partition] = (bank << 8) | state;
    register_write(register_address(32'h10, partition), 32'(next_cfg[partition]));
  endtask

  function automatic bit owned(int partition, int bank);
    return current_bank[partition] == bank || (armed_valid[partition] && armed_bank[partition] == bank);
  endfunction

  function automatic logic [31:0] current_word(int partition);
    return 32'(current_state[partition] | (current_bank[partition] << 8) | (int'(armed_valid[partition]) << 9));
  endfunction

  task automatic model_apply(int partition);
    current_bank[partition] = armed_bank[partition];
    current_state[partition] = armed_state[partition];
    armed_valid[partition] = 1'b0;
  endtask

  task automatic model_first_beat(int partition);
    if (armed_valid[partition]) model_apply(partition);
  endtask

  task automatic model_core_reset();
    for (int p = 0; p < PARTITIONS; p++) begin
      current_bank[p] = 0;
      current_state[p] = 0;
      armed_valid[p] = 1'b0;
    end
  endtask

  task automatic model_strobe();
    for (int p = 0; p < PARTITIONS; p++) begin
      if (armed_valid[p]) model_apply(p);
      armed_valid[p] = 1'b1;
      armed_bank[p] = (next_cfg[p] >> 8) & 1;
      armed_state[p] = next_cfg[p] & 127;
    end
  endtask

  // a rising edge of sym_strobe
  task automatic strobe();
    @(posedge clk_core);
    sym_strobe <= 1'b1;
    repeat (2) @(posedge clk_core);
    sym_strobe <= 1'b0;
    @(posedge clk_core);
    model_strobe();
  endtask

  task automatic check_current_all();
    for (int p = 0; p < PARTITIONS; p++)
      register_expect(register_address(32'h40, p), current_word(p), $sformatf("CURRENT[%0d]", p));
  endtask

  // resets

  task automatic core_reset(int length, bit stop = 1'b0);
    @(posedge clk_core);
    #2;
    rst_n = 1'b0;
    repeat (length - 1) @(posedge clk_core);
    if (stop) for (int s = 0; s < PARTITIONS; s++) stream_stop[s] = 1'b1;
    @(posedge clk_core);
    #2;
    rst_n = 1'b1;
  endtask

  task automatic control_reset(int length, bit now = 1'b0);
    if (!now) begin
      control_edge();
      control_edge_time = $time;
    end
    #1;
    axi_aresetn = 1'b0;
    control_reset_count++;
    repeat (length) control_edge();
    control_edge_time = $time;
    #1;
    axi_aresetn = 1'b1;
    staging_known = 1'b0;
  endtask

  // both resets at their minimum lengths, asserted on one control edge
  task automatic both_resets(bit now = 1'b0);
    if (!now) begin
      control_edge();
      control_edge_time = $time;
    end
    #1;
    axi_aresetn = 1'b0;
    rst_n = 1'b0;
    control_reset_count++;
    repeat (4) control_edge();
    control_edge_time = $time;
    #1;
    axi_aresetn = 1'b1;
    rst_n = 1'b1;
    staging_known = 1'b0;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_until(int target);
    while (cycle < target) @(posedge clk_core);
  endtask

  task automatic stop_streams();
    for (int s = 0; s < PARTITIONS; s++) stream_stop[s] = 1'b1;
    @(posedge clk_core);
    @(posedge clk_core);
  endtask

  task automatic wait_streams_idle(int limit);
    int start;
    start = cycle;
    while (!streams_idle()) begin
      @(posedge clk_core);
      if (cycle - start > limit) begin
        fail("streams did not finish");
        return;
      end
    end
  endtask

  // wait until a section starts on a carrier; returns its cycle, or -1 after the limit
  task automatic wait_section(int carrier, int sequence_index, int section, int limit, output int start);
    int begun;
    begun = cycle;
    while (section_start_cycle[carrier][sequence_index * SECTIONS + section] < 0 && cycle - begun < limit)
      @(posedge clk_core);
    start = section_start_cycle[carrier][sequence_index * SECTIONS + section];
  endtask

  task automatic wait_delivered(int carrier, int count, int limit);
    int begun;
    begun = cycle;
    while (delivered_count[carrier] < count && cycle - begun < limit) @(posedge clk_core);
    if (delivered_count[carrier] < count)
      fail($sformatf("fh%0d delivered %0d sections, expected %0d", carrier, delivered_count[carrier], count));
  endtask

  task automatic check_sections(int carrier, int sequence_index, int first, int last);
    for (int k = first; k <= last; k++)
      if (!delivered[carrier][sequence_index * SECTIONS + k])
        fail($sformatf("fh%0d sequence %0d section %0d was not delivered", carrier, sequence_index, k));
  endtask

  // start of every run: both resets from power-up
  task automatic power_up(int core_length, int control_edges);
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    fork
      begin
        repeat (core_length) @(posedge clk_core);
        #2;
        rst_n = 1'b1;
      end
      begin
        repeat (control_edges) control_edge();
        control_edge_time = $time;
        #1;
        axi_aresetn = 1'b1;
      end
    join
    wait_cycles(2);
    phase_check = 1'b1;
    monitor_enable = 1'b1;
    wait_cycles(8);
  endtask

  task automatic load_alias_all(bit zero_word);
    for (int p = 0; p < PARTITIONS; p++) begin
      table_load(p, TABLE_ALIAS, state_a, zero_word ? 64'd0 : alias_words[128 * p + state_a]);
      table_load(p, TABLE_ALIAS, state_b, zero_word ? 64'd0 : alias_words[128 * p + state_b]);
    end
  endtask

  // scratch words checked for exactly-once landing

  localparam int SCRATCH = 16;
  int scratch_partition [SCRATCH];
  int scratch_table [SCRATCH];
  int scratch_word [SCRATCH];
  logic [63:0] scratch_value [SCRATCH];
  logic [63:0] scratch_other [SCRATCH];
  bit scratch_known [SCRATCH];
  bit scratch_open [SCRATCH];
  int scratch_serial = 1;

  task automatic scratch_setup();
    for (int k = 0; k < SCRATCH; k++) begin
      scratch_partition[k] = k % PARTITIONS;
      scratch_table[k] = (k < 12) ? TABLE_ALIAS : TABLE_A;
      scratch_word[k] = (k < 12) ? 100 + k : 240 + k;
      scratch_known[k] = 1'b0;
      scratch_open[k] = 1'b0;
    end
  endtask

  function automatic logic [63:0] scratch_new();
    scratch_serial++;
    return {random32(), 16'(scratch_serial), 16'(random32())};
  endfunction

  // account for a write's response: OKAY means landed, SLVERR not, no response either
  task automatic scratch_written(int k, logic [63:0] value, int response);
    if (response == OKAY) begin
      scratch_value[k] = value;
      scratch_known[k] = 1'b1;
      scratch_open[k] = 1'b0;
    end else if (response == NO_RESPONSE) begin
      scratch_other[k] = value;
      scratch_open[k] = 1'b1;
    end
  endtask

  task automatic scratch_write(int k, output int response);
    logic [63:0] value;
    value = scratch_new();
    table_write(scratch_partition[k], scratch_table[k], scratch_word[k], value, response);
    scratch_written(k, value, response);
  endtask

  task automatic scratch_check(int k, bit quiet_core);
    logic [63:0] value;
    int response;
    table_read(scratch_partition[k], scratch_table[k], scratch_word[k], value, response);
    if (response != OKAY) begin
      if (quiet_core && !(scratch_table[k] != TABLE_ALIAS && owned(scratch_partition[k], scratch_table[k])))
        fail($sformatf("scratch %0d read answered %0d", k, response));
      return;
    end
    if (scratch_open[k]) begin
      if (value !== scratch_other[k] && !(scratch_known[k] && value === scratch_value[k]))
        fail($sformatf("scratch %0d holds %h after an unanswered write of %h over %h", k, value,
                       scratch_other[k], scratch_value[k]));
      scratch_value[k] = value;
      scratch_known[k] = 1'b1;
      scratch_open[k] = 1'b0;
    end else if (scratch_known[k] && value !== scratch_value[k]) begin
      fail($sformatf("scratch %0d (partition %0d table %0d word %0d) holds %h, expected %h", k,
                     scratch_partition[k], scratch_table[k], scratch_word[k], value, scratch_value[k]));
    end
  endtask

  task automatic scratch_traffic(int until_cycle);
    int response;
    int k;
    logic [31:0] data;
    while (cycle < until_cycle) begin
      k = random_range(0, SCRATCH - 1);
      case (random_range(0, 4))
        0, 1: scratch_write(k, response);
        2, 3: scratch_check(k, 1'b0);
        default: begin
          axi_read(20'h0, data, response);
          if (response == OKAY && data !== ID_VALUE) fail($sformatf("ID reads %h", data));
        end
      endcase
    end
  endtask

  // tests

  task automatic run_workload();
    int start;
    int rewrite_count;
    real rate;

    // most of the run is AXI loading, about 30 core cycles for each steering word
    watchdog_cycles = 40000 + 2 * PARTITIONS * steer_words * 40;
    power_up(16, 8);
    load_alias_all(1'b0);

    // bank B with decoys, then bank A behind an armed B
    for (int p = 0; p < PARTITIONS; p++) load_bank(p, TABLE_B, 1'b1);
    for (int p = 0; p < PARTITIONS; p++) set_next(p, TABLE_B, state_b);
    strobe();
    wait_cycles(20);
    strobe();
    wait_cycles(20);
    for (int p = 0; p < PARTITIONS; p++) load_bank(p, TABLE_A, 1'b0);
    for (int p = 0; p < PARTITIONS; p++) set_next(p, TABLE_A, state_a);
    strobe();
    check_current_all();
    for (int c = 0; c < CARRIERS; c++) begin
      clear_expectations(c);
      strict_order[c] = 1'b1;
      void'(expect_symbol_for(c, number_ahead(c, 0), KIND_FILE, 0, 0, KIND_FILE, 0, 0));
      void'(expect_symbol_for(c, number_ahead(c, 1), KIND_FILE, 1, 1, KIND_FILE, 1, 1));
    end

    // two symbols back to back on every stream
    start = cycle + 40;
    rate_tracking = 1'b1;
    for (int s = 0; s < PARTITIONS; s++) begin
      queue_job(s, meta[6 + 2 * s], int'(meta[22]), SYMBOL_BEATS, start, 8, 1'b1);
      queue_job(s, meta[7 + 2 * s], int'(meta[23]), SYMBOL_BEATS, start, 8, 1'b1);
    end
    wait_until(start + 60);
    for (int p = 0; p < PARTITIONS; p++) model_first_beat(p);

    // rewrite the decoy words of the idle bank B
    rewrite_count = 0;
    for (int p = 0; p < PARTITIONS; p++)
      for (int w = 0; w < steer_words; w++)
        if (is_rewrite_word(w)) begin
          table_load(p, TABLE_B, w, steer_b[256 * p + w]);
          rewrite_count++;
        end
    if (cycle > start + 5200) fail($sformatf("bank B rewrite ended at cycle %0d, too late", cycle - start));
    for (int p = 0; p < PARTITIONS; p++) set_next(p, TABLE_B, state_b);
    wait_until(start + 5600);
    strobe();
    check_current_all();
    wait_until(start + SYMBOL_BEATS + 60);
    for (int p = 0; p < PARTITIONS; p++) model_first_beat(p);
    wait_streams_idle(SYMBOL_BEATS + 200);
    rate_tracking = 1'b0;
    for (int c = 0; c < CARRIERS; c++) wait_delivered(c, 2 * SECTIONS, 3000);

    // a short run of beats without in_first after a complete symbol
    for (int s = 0; s < PARTITIONS; s++) queue_job(s, 32'h1357_9bdf, MODE_UNIFORM, 3, cycle + 5, 8, 1'b0);
    wait_streams_idle(100);
    wait_cycles(40);
    for (int p = 0; p < PARTITIONS; p++)
      register_expect(register_address(32'h60, p), 32'h0001_0000, $sformatf("COUNTS[%0d]", p));
    for (int c = 0; c < CARRIERS; c++)
      register_expect(register_address(32'h80, c), 32'h0, $sformatf("JOIN_DISCARDS[%0d]", c));
    check_current_all();
    register_expect(32'h8, symbol_word(), "SYMBOL");
    register_expect(32'hc, 32'hff, "APPLIED");
    for (int c = 0; c < CARRIERS; c++) begin
      check_sections(c, 0, 0, SECTIONS - 1);
      check_sections(c, 1, 0, SECTIONS - 1);
    end
    $display("workload: %0d rewrites of the idle bank, %0d sections timed", rewrite_count, latency_count);
    if (latency_count != 2 * SECTIONS * CARRIERS)
      fail($sformatf("workload: %0d sections timed, expected %0d", latency_count, 2 * SECTIONS * CARRIERS));

    // figures over the input span, every section delivered whole
    rate = 2.0 * SYMBOL_BEATS / 2.0 / ((last_beat_cycle - first_beat_cycle + 1) * period_ns) * 1000.0;
    if (errors == 0) begin
      $display("FIGURE subcarrier_rate_msps %0.1f", rate);
      $display("FIGURE top_section_latency_cycles %0d", latency_max);
    end
    if (rate < 530.0) fail($sformatf("subcarrier rate %0.1f M/s below 530", rate));
  endtask

  // join realignment after unequal drops, and a long framer stall

  task automatic long_stall_carrier1();
    int start;
    wait_section(1, 0, 1, 4000, start);
    if (start < 0) begin
      fail("fh1 section 1 never started");
      return;
    end
    stall_from[1] = start + 20;
    stall_until[1] = start + 1020;
    wait_until(start + 1020);
    ready_mode[1] = 7;
  endtask

  // Every carrier searches, in each of its two symbols, the stall length at which its two halves drop
  // different sections. The input skew changes sides between the symbols, so that each polarization of
  // every carrier once drops a section alone. The searches' register reads take turns.

  bit register_lock = 1'b0;
  int search_uneven [CARRIERS];
  int search_dropping [CARRIERS];
  int search_alone [CARRIERS][2];
  bit search_missing [CARRIERS][2 * SECTIONS];
  logic [31:0] search_counts [CARRIERS][2];

  task automatic shared_read(int address, output logic [31:0] data);
    while (register_lock) @(posedge clk_core);
    register_lock = 1'b1;
    register_read(address, data);
    register_lock = 1'b0;
  endtask

  task automatic stall_search(int carrier, int section_cycles);
    int start;
    int stall;
    int low;
    int high;
    int section;
    int drops0;
    int drops1;
    bit found;
    logic [31:0] counts0;
    logic [31:0] counts1;
    logic [31:0] discards;
    low = section_cycles - 28 * L - 30;
    high = section_cycles - 28 * L + 90;
    search_uneven[carrier] = 0;
    search_dropping[carrier] = 0;
    for (int k = 0; k < 2 * SECTIONS; k++) search_missing[carrier][k] = 1'b0;
    for (int sequence_index = 0; sequence_index < 2; sequence_index++) begin
      search_alone[carrier][sequence_index] = -1;
      found = 1'b0;
      for (int attempt = 0; attempt < 5 && !found; attempt++) begin
        section = 3 * attempt;
        wait_section(carrier, sequence_index, section, 12000, start);
        if (start < 0) begin
          fail($sformatf("fh%0d section %0d of sequence %0d never started", carrier, section, sequence_index));
          break;
        end
        stall = (low + high) / 2;
        if (cycle >= start + 20) begin
          fail($sformatf("fh%0d: a stall attempt starts late", carrier));
          continue;
        end
        stall_from[carrier] = start + 20;
        stall_until[carrier] = start + 20 + stall;
        wait_until(start + 20 + stall + 700);
        shared_read(register_address(32'h60, 2 * carrier), counts0);
        shared_read(register_address(32'h60, 2 * carrier + 1), counts1);
        shared_read(register_address(32'h80, carrier), discards);
        drops0 = int'(16'(counts0[15:0] - search_counts[carrier][0][15:0]));
        drops1 = int'(16'(counts1[15:0] - search_counts[carrier][1][15:0]));
        $display("realign: fh%0d sequence %0d attempt %0d stall %0d cycles, drops %0d and %0d", carrier,
                 sequence_index, attempt, stall, drops0, drops1);
        if (drops0 > 1 || drops1 > 1) fail($sformatf("fh%0d: an attempt dropped more than one section", carrier));

        // the stall holds section n in its half, so section n + 2 finds that half busy
        if (drops0 != 0 || drops1 != 0) begin
          search_dropping[carrier]++;
          search_missing[carrier][sequence_index * SECTIONS + section + 2] = 1'b1;
        end
        if (drops0 != drops1) begin
          found = 1'b1;
          search_uneven[carrier]++;
          search_alone[carrier][sequence_index] = drops1;
        end else begin
          if (discards[15:0] != 16'(search_uneven[carrier]))
            fail($sformatf("JOIN_DISCARDS[%0d] rose after equal drops", carrier));
          if (drops0 == 0) low = stall;
          else high = stall;
        end
        search_counts[carrier][0] = counts0;
        search_counts[carrier][1] = counts1;
        if (high - low <= 1) break;
      end
      if (!found)
        fail($sformatf("no stall length made the two halves of carrier %0d drop differently in sequence %0d",
                       carrier, sequence_index));
    end
    if (search_alone[carrier][0] == search_alone[carrier][1])
      fail($sformatf("polarization %0d of carrier %0d dropped alone in both symbols, the other is untested",
                     search_alone[carrier][0], carrier));
  endtask

  // after each uneven drop a carrier loses only the sections that were dropped, and counts one discard run
  task automatic check_search(int carrier);
    int missing;
    int wrong;
    logic [31:0] counts0;
    logic [31:0] counts1;
    logic [31:0] discards;
    missing = 2 * SECTIONS - delivered_count[carrier];
    register_read(register_address(32'h60, 2 * carrier), counts0);
    register_read(register_address(32'h60, 2 * carrier + 1), counts1);
    register_read(register_address(32'h80, carrier), discards);
    $display("realign: carrier %0d misses %0d sections, polarizations %0d and %0d dropped alone, COUNTS %h %h, JOIN_DISCARDS %h",
             carrier, missing, search_alone[carrier][0], search_alone[carrier][1], counts0, counts1, discards);
    if (missing != search_dropping[carrier])
      fail($sformatf("fh%0d misses %0d sections after %0d dropping attempts", carrier, missing,
                     search_dropping[carrier]));
    wrong = 0;
    for (int k = 0; k < 2 * SECTIONS; k++) begin
      if (delivered[carrier][k] != search_missing[carrier][k]) continue;
      if (wrong == 0 && search_missing[carrier][k])
        fail($sformatf("fh%0d delivered sequence %0d section %0d, which was dropped", carrier, k / SECTIONS,
                       k % SECTIONS));
      else if (wrong == 0)
        fail($sformatf("fh%0d lost sequence %0d section %0d, which no attempt dropped", carrier, k / SECTIONS,
                       k % SECTIONS));
      wrong++;
    end
    if (wrong > 1) fail($sformatf("fh%0d: %0d sections in all differ from the dropped ones", carrier, wrong));
    if (counts0 != search_counts[carrier][0] || counts1 != search_counts[carrier][1])
      fail($sformatf("carrier %0d dropped sections after the search ended", carrier));
    if (discards[15:0] != 16'(search_uneven[carrier]))
      fail($sformatf("JOIN_DISCARDS[%0d] is %0d after %0d unequal drops", carrier, discards[15:0],
                     search_uneven[carrier]));
  endtask

  // input skew of each stream in the two symbols, in cycles
  int first_late [PARTITIONS] = '{1, 0, 0, 3, 0, 6, 0, 4};
  int second_late [PARTITIONS] = '{0, 2, 3, 0, 4, 0, 4, 0};

  task automatic run_realign();
    int start;
    int second;
    int missing;
    int drops0;
    int drops1;
    logic [31:0] counts0;
    logic [31:0] counts1;
    logic [31:0] discards;
    watchdog_cycles = 80000;
    power_up(16, 8);
    for (int p = 0; p < 6; p++) begin
      table_load(p, TABLE_ALIAS, state_b, alias_words[128 * p + state_b]);
      load_bank(p, TABLE_B, 1'b0);
      set_next(p, TABLE_B, state_b);
    end
    for (int p = 6; p < PARTITIONS; p++) table_load(p, TABLE_ALIAS, 0, 64'd0);
    strobe();
    for (int c = 0; c < CARRIERS; c++) begin
      clear_expectations(c);
      if (c < 3) begin
        void'(expect_symbol_for(c, number_ahead(c, 0), KIND_FILE, 0, 1, KIND_FILE, 0, 1));
        void'(expect_symbol_for(c, number_ahead(c, 1), KIND_FILE, 1, 1, KIND_FILE, 1, 1));
      end else begin
        void'(expect_symbol_for(c, number_ahead(c, 0), KIND_ZERO, 0, 0, KIND_ZERO, 0, 0));
        void'(expect_symbol_for(c, number_ahead(c, 1), KIND_ZERO, 0, 0, KIND_ZERO, 0, 0));
      end
      register_read(register_address(32'h60, 2 * c), search_counts[c][0]);
      register_read(register_address(32'h60, 2 * c + 1), search_counts[c][1]);
    end

    // Carriers 0 to 2 run at full rate, a section every 384 cycles. Carrier 3 takes two beats in three
    // cycles, a section every 576 cycles (353 M/s). One polarization starts a few cycles late, and the
    // other one in the second symbol.
    start = cycle + 40;
    for (int s = 0; s < PARTITIONS; s++) begin
      second = start + ((s < 6) ? SYMBOL_BEATS : 3 * SYMBOL_BEATS / 2) + 8;
      queue_job(s, (s < 6) ? meta[6 + 2 * s] : 32'h3a5c_0001 + s, (s < 6) ? int'(meta[22]) : MODE_UNIFORM,
                SYMBOL_BEATS, start + first_late[s], (s < 6) ? 8 : GAP_TWO_IN_THREE, 1'b1);
      queue_job(s, (s < 6) ? meta[7 + 2 * s] : 32'h3a5c_1001 + s, (s < 6) ? int'(meta[23]) : MODE_UNIFORM,
                SYMBOL_BEATS, second + second_late[s], (s < 6) ? 8 : GAP_TWO_IN_THREE, 1'b1);
    end
    fork
      begin
        wait_until(start + 3000);
        strobe();
      end
    join_none
    fork
      stall_search(0, 384);
      stall_search(1, 384);
      stall_search(2, 384);
      stall_search(3, 576);
    join
    wait_streams_idle(3 * SYMBOL_BEATS + 500);
    wait_cycles(1500);
    for (int c = 0; c < CARRIERS; c++) check_search(c);

    // A core reset leaves the partitions' drop records of the searches in place. The next symbol must reach
    // the framer whole, with no marker left over from before the reset, except on carrier 1, whose framer
    // stalls for 1,000 cycles.
    core_reset(8);
    model_core_reset();
    wait_cycles(4);
    strobe();
    for (int c = 0; c < CARRIERS; c++) begin
      clear_expectations(c);
      strict_order[c] = c != 1;
      if (c < 3) void'(expect_symbol_for(c, number_ahead(c, 0), KIND_FILE, 0, 1, KIND_FILE, 0, 1));
      else void'(expect_symbol_for(c, number_ahead(c, 0), KIND_ZERO, 0, 0, KIND_ZERO, 0, 0));
    end
    start = cycle + 30;
    for (int s = 0; s < PARTITIONS; s++)
      queue_job(s, meta[6 + 2 * s], int'(meta[22]), 8 * 2 * 192, start, 8, 1'b1);
    fork
      long_stall_carrier1();
    join_none
    wait_until(start + 60);
    for (int p = 0; p < PARTITIONS; p++) model_first_beat(p);
    wait_streams_idle(4000);
    wait_cycles(600);
    for (int c = 0; c < CARRIERS; c++) begin
      if (c == 1) continue;
      wait_delivered(c, 8, 1000);
      check_sections(c, 0, 0, 7);
      register_expect(register_address(32'h80, c), 32'h0, $sformatf("JOIN_DISCARDS[%0d] after the core reset", c));
    end

    // carrier 1: the long stall
    register_read(32'h68, counts0);
    register_read(32'h6c, counts1);
    register_read(32'h84, discards);
    drops0 = int'(counts0[15:0]);
    drops1 = int'(counts1[15:0]);
    missing = 8 - delivered_count[1];
    $display("realign: long stall dropped %0d and %0d sections, fh1 misses %0d, join discards %0d", drops0, drops1,
             missing, discards[15:0]);
    if (drops0 < 2 || drops1 < 2) fail("the long stall dropped fewer than two sections");
    if (missing < drops0 || missing < drops1 || missing > drops0 + drops1)
      fail("fh1 missing sections disagree with COUNTS");
    if (discards[15:0] == 0 && !(drops0 == drops1 && missing == drops0))
      fail("unequal drops on carrier 1 without a join discard");
    check_sections(1, 0, 0, 0);
    check_sections(1, 0, 7, 7);
    check_current_all();
  endtask

  // Drops right after a core reset. Both halves of a partition's buffer are free after a reset, so it keeps
  // its first two sections, and the earliest section that it can drop is section 2, while sections 0 and 1
  // wait behind a framer stall that starts with the reset. On carrier 0, one polarization starts 6 cycles
  // after the other, and the stall length is searched, after a new reset in each attempt, until the halves
  // drop section 2 differently. The join must then lose only that section and count one discard run. Each
  // polarization is ahead once.
  task automatic run_reset_drop();
    int start;
    int stall;
    int low;
    int high;
    int drops0;
    int drops1;
    bit found;
    logic [31:0] counts0;
    logic [31:0] counts1;
    logic [31:0] discards;
    watchdog_cycles = 60000;
    power_up(16, 8);
    for (int ahead = 0; ahead < 2; ahead++) begin
      low = RESET_DROP_LOW;
      high = RESET_DROP_HIGH;
      found = 1'b0;
      for (int attempt = 0; attempt < 8 && !found && high - low > 1; attempt++) begin
        stall = (low + high) / 2;
        @(posedge clk_core);
        stall_from[0] = cycle;
        stall_until[0] = cycle + 100000;
        core_reset(8);
        model_core_reset();
        clear_expectations(0);
        strict_order[0] = 1'b0;
        void'(expect_symbol_for(0, number_ahead(0, 0), KIND_ZERO, 0, 0, KIND_ZERO, 0, 0));
        start = cycle + 10;
        stall_until[0] = start + stall;
        queue_job(ahead, 32'h4e5e_7000 + attempt, MODE_UNIFORM, 5 * 2 * 192, start, 8, 1'b1);
        queue_job(1 - ahead, 32'h4e5e_7100 + attempt, MODE_UNIFORM, 5 * 2 * 192, start + 6, 8, 1'b1);
        wait_streams_idle(2500);
        wait_cycles(600);
        register_read(register_address(32'h60, 0), counts0);
        register_read(register_address(32'h60, 1), counts1);
        register_read(register_address(32'h80, 0), discards);
        drops0 = int'(counts0[15:0]);
        drops1 = int'(counts1[15:0]);
        $display("reset_drop: polarization %0d ahead, attempt %0d, stall %0d cycles from the reset, drops %0d and %0d, JOIN_DISCARDS %0d, %0d sections delivered",
                 ahead, attempt, stall, drops0, drops1, discards[15:0], delivered_count[0]);
        if (drops0 > 1 || drops1 > 1) fail("reset_drop: an attempt dropped more than one section");
        if (drops0 == drops1) begin
          if (discards != 32'h0) fail($sformatf("JOIN_DISCARDS[0] is %0d after equal drops", discards[15:0]));
          if (delivered_count[0] != 5 - drops0)
            fail($sformatf("fh0 delivered %0d sections after %0d drops on each side", delivered_count[0], drops0));
          if (drops0 == 0) low = stall;
          else high = stall;
          continue;
        end
        found = 1'b1;
        check_sections(0, 0, 0, 1);
        check_sections(0, 0, 3, 4);
        if (delivered[0][2]) fail("fh0 delivered section 2, which one half dropped");
        if (discards != 32'h1) fail($sformatf("JOIN_DISCARDS[0] is %0d after one uneven drop", discards[15:0]));
      end
      if (!found) fail($sformatf("reset_drop: no stall length made the halves drop differently with polarization %0d ahead",
                                 ahead));
    end
    stall_until[0] = 0;
  endtask

  // COUNTS of both partitions of a carrier
  task automatic read_counts(int carrier, output logic [31:0] counts0, output logic [31:0] counts1);
    register_read(register_address(32'h60, 2 * carrier), counts0);
    register_read(register_address(32'h60, 2 * carrier + 1), counts1);
  endtask

  // Sequences first to last of a carrier, which both halves took, may miss only sections that a partition
  // dropped. Each drop counted after the split removes a section of them, and each missing one was dropped by
  // one half or both, so the missing sections number from the larger count of drops to the sum of both.
  task automatic check_missing(string run, int carrier, int first, int last, int sections, logic [31:0] before0,
                               logic [31:0] before1, logic [31:0] after0, logic [31:0] after1);
    int missing;
    int drops0;
    int drops1;
    missing = 0;
    for (int n = first; n <= last; n++)
      for (int k = 0; k < sections; k++) missing += int'(!delivered[carrier][n * SECTIONS + k]);
    drops0 = int'(16'(after0[15:0] - before0[15:0]));
    drops1 = int'(16'(after1[15:0] - before1[15:0]));
    $display("%s: fh%0d misses %0d sections of the symbols that both halves took, after drops of %0d and %0d", run,
             carrier, missing, drops0, drops1);
    if (missing < drops0 || missing < drops1 || missing > drops0 + drops1)
      fail($sformatf("%s: fh%0d misses %0d sections after %0d and %0d drops", run, carrier, missing, drops0, drops1));
  endtask

  // A core reset that ends between the two polarizations' first beats of a symbol on carrier 0, with
  // polarization 0 RESET_SKEW cycles ahead. Its first beat is sampled at r + 1 and ignored, so it loses that
  // symbol S as one framing error, with no drop and no drop marker, while polarization 1 takes it as number 0,
  // which finds no partner. With strobe_first a strobe sampled at r + 2 arms polarization 1 before its first
  // beat. Without it, the strobe of S came before the reset, and polarization 1 takes S with nothing armed,
  // every beam zero. Both polarizations take the next symbols as 1, 2 and so on, each armed by a strobe 3,000
  // cycles into the symbol before. The framer must receive nothing of S, each later symbol with both halves of
  // one symbol and missing only sections that a partition dropped after S, and the last symbol whole.
  task automatic reset_skew_case(bit strobe_first);
    int start;
    int lead;
    int symbols;
    int counted [3];
    logic [31:0] split0;
    logic [31:0] split1;
    logic [31:0] counts0;
    logic [31:0] counts1;
    logic [31:0] discards;
    strobe();

    // the symbol before, cut by the reset
    start = cycle + 40;
    queue_job(0, 32'h5e7e_0000, MODE_UNIFORM, 360, start, 8, 1'b1);
    queue_job(1, 32'h5e7e_0001, MODE_UNIFORM, 360 - RESET_SKEW, start + RESET_SKEW, 8, 1'b1);
    wait_until(start + 350);
    core_reset(8);
    model_core_reset();

    // beats driven at edge r, the next one, are sampled at r + 1
    lead = cycle + 1;
    symbols = strobe_first ? 2 : 3;
    queue_job(0, 32'h5e7e_0010, MODE_UNIFORM, SYMBOL_BEATS, lead, 8, 1'b1);
    if (strobe_first) queue_job(1, meta[8], int'(meta[22]), SYMBOL_BEATS, lead + RESET_SKEW, 8, 1'b1);
    else queue_job(1, 32'h5e7e_0011, MODE_UNIFORM, SYMBOL_BEATS, lead + RESET_SKEW, 8, 1'b1);
    clear_expectations(0);
    for (int n = 0; n < symbols; n++) begin
      int data;
      data = (n + int'(strobe_first)) % 2;
      queue_job(0, meta[6 + data], int'(meta[22 + data]), SYMBOL_BEATS, lead, 8, 1'b1);
      queue_job(1, meta[8 + data], int'(meta[22 + data]), SYMBOL_BEATS, lead + RESET_SKEW, 8, 1'b1);
      void'(expect_symbol_for(0, n + 1, KIND_FILE, data, 1, KIND_FILE, data, 1));
    end
    $display("reset_skew: rst_n sampled high from cycle %0d, first beats sampled at %0d and %0d, strobe first %0d",
             lead, lead + 1, lead + 1 + RESET_SKEW, strobe_first);
    if (strobe_first) begin
      strobe_from = lead + 1;
      wait_until(lead + 4);
      model_strobe();
      wait_until(lead + RESET_SKEW + 40);
      model_first_beat(1);
    end

    // Drops of S are decided by its last section's first pair, about 290 cycles before the first beats of
    // S + 1, and drops of later symbols after those first beats.
    for (int n = 0; n < symbols; n++) begin
      wait_until(lead + n * SYMBOL_BEATS + 3000);
      strobe();
      if (n == 0) begin
        wait_until(lead + SYMBOL_BEATS - 150);
        read_counts(0, split0, split1);
        if (handshake_cycle >= lead + SYMBOL_BEATS) fail("reset_skew: COUNTS read after S + 1 began");
      end
      wait_until(lead + (n + 1) * SYMBOL_BEATS + RESET_SKEW + 40);
      model_first_beat(0);
      model_first_beat(1);
    end
    wait_streams_idle(SYMBOL_BEATS + 500);
    wait_cycles(1500);

    read_counts(0, counts0, counts1);
    register_read(register_address(32'h80, 0), discards);
    for (int n = 0; n < 3; n++) begin
      counted[n] = 0;
      for (int k = 0; k < SECTIONS; k++) counted[n] += int'(delivered[0][n * SECTIONS + k]);
    end
    $display("reset_skew: COUNTS %h %h (%h %h before S + 1), JOIN_DISCARDS %0d, sections of symbols 1, 2 and 3 delivered: %0d, %0d, %0d",
             counts0, counts1, split0, split1, discards[15:0], counted[0], counted[1], counted[2]);
    if (counts0[31:16] != 16'd1 || counts1[31:16] != 16'd0)
      fail($sformatf("reset_skew: framing errors %0d and %0d, the reset did not end between the first beats",
                     counts0[31:16], counts1[31:16]));
    if (discards[15:0] == 16'd0) fail("reset_skew: JOIN_DISCARDS[0] stayed 0");
    check_missing("reset_skew", 0, 0, symbols - 1, SECTIONS, split0, split1, counts0, counts1);
    check_sections(0, symbols - 1, 0, SECTIONS - 1);
    check_current_all();
  endtask

  task automatic run_reset_skew();
    watchdog_cycles = 80000;
    power_up(16, 8);
    load_config_b(1);
    reset_skew_case(1'b1);
    reset_skew_case(1'b0);
  endtask

  // Neighbours of reset_skew on carrier 0, with symbols of three sections. The strobe of symbol S comes before a
  // core reset, and the reset ends between the two polarizations' first beats of S, at other skews and offsets
  // and with either polarization ahead. The one ahead loses S, the other takes it with nothing armed as number
  // 0, and the join must discard it. Both take S + 1 and S + 2 as 1 and 2, with a strobe for each in the
  // symbol before, or with strobe_next at 0 none for S + 1, which both then take with nothing armed, every
  // beam zero. Both must reach the framer with halves of one symbol, missing only sections dropped after S,
  // and S + 2 whole.
  task automatic reset_skew_neighbour(int ahead, int lead_offset, int skew, bit strobe_next);
    localparam int BEATS = 3 * 2 * 192;
    int called;
    int lead;
    int start;
    int index;
    logic [31:0] split0;
    logic [31:0] split1;
    logic [31:0] counts0;
    logic [31:0] counts1;
    logic [31:0] discards;
    strobe();
    wait_cycles(20);

    // the first beat ahead is sampled at r + lead_offset, r being core_reset's call plus 11 cycles
    called = cycle;
    if (lead_offset < 2) queue_job(ahead, 32'h5e7e_1000 + called, MODE_UNIFORM, BEATS, called + 10 + lead_offset, 8,
                                   1'b1);
    core_reset(8);
    model_core_reset();
    lead = cycle + 1;
    if (lead != called + 11) fail($sformatf("reset_skew_sweep: rst_n sampled high at %0d, not %0d", lead, called + 11));
    if (lead_offset >= 2) queue_job(ahead, 32'h5e7e_1000 + called, MODE_UNIFORM, BEATS, lead + lead_offset - 1, 8, 1'b1);
    queue_job(1 - ahead, 32'h5e7e_2000 + called, MODE_UNIFORM, BEATS, lead + lead_offset + skew - 1, 8, 1'b1);

    // S + 1 and S + 2
    start = lead + lead_offset + BEATS + 60;
    clear_expectations(0);
    strict_order[0] = 1'b0;
    if (strobe_next) begin
      for (int p = 0; p < 2; p++) begin
        queue_job(p, meta[6 + 2 * p], int'(meta[22]), BEATS, start + ((p == ahead) ? 0 : skew), 8, 1'b1);
        queue_job(p, meta[7 + 2 * p], int'(meta[23]), BEATS, start + BEATS + 60 + ((p == ahead) ? 0 : skew), 8,
                  1'b1);
      end
      void'(expect_symbol_for(0, 1, KIND_FILE, 0, 1, KIND_FILE, 0, 1));
      index = expect_symbol_for(0, 2, KIND_FILE, 1, 1, KIND_FILE, 1, 1);
      wait_until(start - 600);
      strobe();
    end else begin
      for (int p = 0; p < 2; p++) begin
        queue_job(p, 32'h5e7e_3000 + called + p, MODE_UNIFORM, BEATS, start + ((p == ahead) ? 0 : skew), 8, 1'b1);
        queue_job(p, meta[6 + 2 * p], int'(meta[22]), BEATS, start + BEATS + 60 + ((p == ahead) ? 0 : skew), 8,
                  1'b1);
      end
      void'(expect_symbol_for(0, 1, KIND_ZERO, 0, 0, KIND_ZERO, 0, 0));
      index = expect_symbol_for(0, 2, KIND_FILE, 0, 1, KIND_FILE, 0, 1);
    end

    // the drops of S are decided before S + 1 begins
    wait_until(start - 150);
    read_counts(0, split0, split1);
    wait_until(start + BEATS - 600);
    strobe();
    wait_streams_idle(2 * BEATS + 500);
    wait_cycles(1000);

    read_counts(0, counts0, counts1);
    register_read(register_address(32'h80, 0), discards);
    $display("reset_skew_sweep: polarization %0d ahead, first beats at r + %0d and r + %0d, strobe for S + 1 %0d, JOIN_DISCARDS %0d, %0d sections delivered",
             ahead, lead_offset, lead_offset + skew, strobe_next, discards[15:0], delivered_count[0]);
    if (discards[15:0] == 16'd0) fail("reset_skew_sweep: JOIN_DISCARDS[0] stayed 0");
    check_missing("reset_skew_sweep", 0, 0, 1, 3, split0, split1, counts0, counts1);
    check_sections(0, index, 0, 2);
  endtask

  task automatic run_reset_skew_sweep();
    watchdog_cycles = 60000;
    power_up(16, 8);
    load_config_b(1);
    strict_order[0] = 1'b0;
    reset_skew_neighbour(0, 1, 1, 1'b1);
    reset_skew_neighbour(1, 1, 4, 1'b1);
    reset_skew_neighbour(1, -3, 40, 1'b1);
    reset_skew_neighbour(0, 0, PARTNER_CYCLES, 1'b1);
    reset_skew_neighbour(0, 1, 4, 1'b0);
    reset_skew_neighbour(1, -2, 9, 1'b0);
    reset_skew_carriers(0);
    reset_skew_carriers(1);
  endtask

  // The same situation on every carrier at once, so that each join meets a symbol that one polarization alone
  // took after the reset. The reset ends between the first beats of S on all four carriers, with polarization
  // 1 ahead on carriers 0 and 2 and polarization 0 ahead on carriers 1 and 3, and the other way round when
  // flip is 1. Each carrier's first beats come at offsets and skews of its own. Before S + 1 the polarization
  // ahead must have counted one framing error and the other none. The join must count a discard run, S + 1
  // and S + 2 (numbers 1 and 2) must miss only sections dropped after S, and S + 2 must reach the framer whole
  // with both halves as the vectors give them. A join that pairs the zero symbol 0 of the polarization behind
  // with the other's S + 1 fails the data check.
  int skew_carrier_offset [2 * CARRIERS] = '{1, 0, -1, 1, 0, 1, 1, -2};
  int skew_carrier_skew [2 * CARRIERS] = '{3, 2, 6, 1, 5, 1, 3, 9};

  task automatic reset_skew_carriers(int flip);
    localparam int BEATS = 3 * 2 * 192;
    localparam int STEER_LOADED = (49 * L + 15) / 16;
    int ahead [CARRIERS];
    int lead_offset [CARRIERS];
    int skew [CARRIERS];
    int index [CARRIERS];
    int called;
    int lead;
    int start;
    int stream;
    logic [31:0] counts_ahead;
    logic [31:0] counts_behind;
    logic [31:0] split [PARTITIONS];
    logic [31:0] counts0;
    logic [31:0] counts1;
    logic [31:0] discards;

    // bank B and state B on carriers 1 to 3, as far as three sections and the PRB after them read
    if (flip == 0) begin
      for (int p = 2; p < PARTITIONS; p++) begin
        table_load(p, TABLE_ALIAS, state_b, alias_words[128 * p + state_b]);
        for (int w = 0; w < STEER_LOADED; w++) table_load(p, TABLE_B, w, steer_b[256 * p + w]);
        set_next(p, TABLE_B, state_b);
      end
    end
    for (int c = 0; c < CARRIERS; c++) begin
      ahead[c] = (c + 1 + flip) % 2;
      lead_offset[c] = skew_carrier_offset[CARRIERS * flip + c];
      skew[c] = skew_carrier_skew[CARRIERS * flip + c];
    end
    strobe();
    wait_cycles(20);

    // symbol S, cut by the reset on the polarization ahead
    called = cycle;
    for (int c = 0; c < CARRIERS; c++)
      queue_job(2 * c + ahead[c], 32'h5e7e_4000 + called + c, MODE_UNIFORM, BEATS, called + 10 + lead_offset[c], 8,
                1'b1);
    core_reset(8);
    model_core_reset();
    lead = cycle + 1;
    if (lead != called + 11) fail($sformatf("reset_skew_sweep: rst_n sampled high at %0d, not %0d", lead, called + 11));
    for (int c = 0; c < CARRIERS; c++)
      queue_job(2 * c + 1 - ahead[c], 32'h5e7e_5000 + called + c, MODE_UNIFORM, BEATS,
                lead + lead_offset[c] + skew[c] - 1, 8, 1'b1);

    // S + 1 and S + 2, each with its strobe in the symbol before, after a gap for the framing counts
    start = lead + BEATS + 161;
    for (int c = 0; c < CARRIERS; c++) begin
      clear_expectations(c);
      strict_order[c] = 1'b0;
      for (int p = 0; p < 2; p++) begin
        stream = 2 * c + p;
        queue_job(stream, meta[6 + 2 * stream], int'(meta[22]), BEATS, start + ((p == ahead[c]) ? 0 : skew[c]), 8,
                  1'b1);
        queue_job(stream, meta[7 + 2 * stream], int'(meta[23]), BEATS,
                  start + BEATS + 60 + ((p == ahead[c]) ? 0 : skew[c]), 8, 1'b1);
      end
      void'(expect_symbol_for(c, 1, KIND_FILE, 0, 1, KIND_FILE, 0, 1));
      index[c] = expect_symbol_for(c, 2, KIND_FILE, 1, 1, KIND_FILE, 1, 1);
    end
    wait_until(start - 600);
    strobe();

    // S is complete at the polarization behind and discarded at the one ahead
    wait_until(lead + BEATS + 20);
    for (int c = 0; c < CARRIERS; c++) begin
      register_read(register_address(32'h60, 2 * c + ahead[c]), counts_ahead);
      split[2 * c + ahead[c]] = counts_ahead;
      register_read(register_address(32'h60, 2 * c + 1 - ahead[c]), counts_behind);
      split[2 * c + 1 - ahead[c]] = counts_behind;
      if (counts_ahead[31:16] != 16'd1 || counts_behind[31:16] != 16'd0)
        fail($sformatf("reset_skew_sweep: carrier %0d counts framing errors %0d and %0d, the reset did not end between the first beats",
                       c, counts_ahead[31:16], counts_behind[31:16]));
    end
    if (cycle >= start) fail("reset_skew_sweep: the framing counts were read after S + 1 began");
    wait_until(start + BEATS - 600);
    strobe();
    wait_streams_idle(2 * BEATS + 500);
    wait_cycles(1000);

    // every carrier
    for (int c = 0; c < CARRIERS; c++) begin
      register_read(register_address(32'h80, c), discards);
      $display("reset_skew_sweep: carrier %0d, polarization %0d ahead, first beats at r + %0d and r + %0d, JOIN_DISCARDS %0d, %0d sections delivered",
               c, ahead[c], lead_offset[c], lead_offset[c] + skew[c], discards[15:0], delivered_count[c]);
      if (discards[15:0] == 16'd0) fail($sformatf("reset_skew_sweep: JOIN_DISCARDS[%0d] stayed 0", c));
      read_counts(c, counts0, counts1);
      check_missing("reset_skew_sweep", c, 0, 1, 3, split[2 * c], split[2 * c + 1], counts0, counts1);
      check_sections(c, index[c], 0, 2);
    end
  endtask

  // reset_skew's lone symbol followed by a long run without strobes, on carrier 0 with symbols of one section.
  // Polarization 0 is four cycles ahead and loses S, and polarization 1 takes S as number 0. Both then take
  // run_symbols - 1 more symbols with nothing armed, numbers 1 to run_symbols - 1, and three symbols with a
  // strobe each. The join must discard the lone symbol and realign, so that every later symbol arrives with
  // halves of one symbol and misses only sections dropped after S, and the last one arrives whole.
  task automatic run_reset_skew_long();
    localparam int BEATS = 2 * 192;
    localparam int PERIOD = BEATS + 60;
    int run_symbols;
    int called;
    int lead;
    int start;
    int last;
    logic [31:0] split0;
    logic [31:0] split1;
    logic [31:0] counts0;
    logic [31:0] counts1;
    logic [31:0] discards;
    run_symbols = 64;
    void'($value$plusargs("run_symbols=%d", run_symbols));
    if (run_symbols < 1 || run_symbols > 124) fail("reset_skew_long: run_symbols must lie between 1 and 124");
    watchdog_cycles = (run_symbols + 8) * PERIOD + 20000;
    power_up(16, 8);
    load_config_b(1);
    clear_expectations(0);
    strict_order[0] = 1'b0;
    for (int n = 1; n < run_symbols; n++) void'(expect_symbol_for(0, n, KIND_ZERO, 0, 0, KIND_ZERO, 0, 0));
    for (int n = 0; n < 3; n++)
      last = expect_symbol_for(0, run_symbols + n, KIND_FILE, n % 2, 1, KIND_FILE, n % 2, 1);
    strobe();
    wait_cycles(20);

    // the reset ends between the first beats of S, sampled at r + 1 and r + 5
    called = cycle;
    queue_job(0, 32'h5e7e_4000, MODE_UNIFORM, BEATS, called + 11, 8, 1'b1);
    core_reset(8);
    model_core_reset();
    lead = cycle + 1;
    queue_job(1, 32'h5e7e_4001, MODE_UNIFORM, BEATS, lead + 4, 8, 1'b1);

    // S's one section is kept or dropped about 400 cycles before the next symbol starts
    wait_until(lead + 150);
    read_counts(0, split0, split1);

    // the run without strobes
    for (int n = 1; n < run_symbols; n++) begin
      start = lead + 1 + n * PERIOD;
      wait_until(start - 100);
      for (int p = 0; p < 2; p++)
        queue_job(p, 32'h5e7e_4100 + 2 * n + p, MODE_UNIFORM, BEATS, start + 4 * p, 8, 1'b1);
    end

    // three symbols, each with its strobe 300 cycles ahead
    start = lead + 1 + run_symbols * PERIOD + 400;
    for (int n = 0; n < 3; n++) begin
      wait_until(start + n * PERIOD - 300);
      strobe();
      if (n == 0)
        for (int k = 0; k < 3; k++)
          for (int p = 0; p < 2; p++)
            queue_job(p, meta[6 + k % 2 + 2 * p], int'(meta[22 + k % 2]), BEATS, start + k * PERIOD + 4 * p, 8, 1'b1);
    end
    wait_streams_idle(3 * PERIOD + 500);
    wait_cycles(1000);

    read_counts(0, counts0, counts1);
    register_read(register_address(32'h80, 0), discards);
    $display("reset_skew_long: %0d symbols after the reset before the first strobe, COUNTS %h %h, JOIN_DISCARDS %0d, %0d sections delivered",
             run_symbols, counts0, counts1, discards[15:0], delivered_count[0]);
    if (discards[15:0] == 16'd0) fail("reset_skew_long: JOIN_DISCARDS[0] stayed 0");
    check_missing("reset_skew_long", 0, 0, last, 1, split0, split1, counts0, counts1);
    check_sections(0, last, 0, 0);
  endtask

  // bank B and state B on the partitions of carriers 0 to carriers - 1, armed by the next strobe
  task automatic load_config_b(int carriers);
    for (int p = 0; p < 2 * carriers; p++) begin
      table_load(p, TABLE_ALIAS, state_b, alias_words[128 * p + state_b]);
      load_bank(p, TABLE_B, 1'b0);
      set_next(p, TABLE_B, state_b);
    end
  endtask

  // Symbol numbers that the strobes do not follow. On carriers 0 and 1 polarization 1 arrives 100 cycles
  // after polarization 0. Symbol A has its strobe, B has none, a strobe during B is applied at C's first beat
  // and D has its strobe, so both polarizations number the four n to n + 3. The framer holds fh_ready low from
  // the first beat of B's section 14, for 66 cycles on carrier 0 and 83 on carrier 1. Polarization 0 waits
  // for the later half at the join, so it has 100 cycles less slack and alone drops B's section 16. Each
  // carrier must miss exactly that section, as it would if B had a strobe of its own: one drop on
  // polarization 0, none on polarization 1 and one discard run.
  task automatic run_repeat_number();
    localparam int LATE = 100;
    int stall [2];
    int number [2];
    int start;
    int data;
    logic [31:0] counts0;
    logic [31:0] counts1;
    logic [31:0] discards;
    watchdog_cycles = 60000;
    stall[0] = 66;
    stall[1] = 83;
    power_up(16, 8);
    load_config_b(2);
    for (int c = 0; c < 2; c++) begin
      clear_expectations(c);
      number[c] = number_ahead(c, 0);
      for (int k = 0; k < 4; k++)
        void'(expect_symbol_for(c, number[c] + k, KIND_FILE, k % 2, 1, KIND_FILE, k % 2, 1));
      hold_user[c] = (((number[c] + 1) % 128) << 9) | (14 << 4);
      hold_beat[c] = 0;
      hold_cycles[c] = stall[c];
    end

    // A's strobe, then A to D back to back, with strobes 3,000 cycles into B and C
    strobe();
    start = cycle + 40;
    for (int s = 0; s < 4; s++)
      for (int k = 0; k < 4; k++) begin
        data = k % 2;
        queue_job(s, meta[6 + data + 2 * s], int'(meta[22 + data]), SYMBOL_BEATS, start + (s % 2) * LATE, 8, 1'b1);
      end
    wait_until(start + LATE + 40);
    for (int p = 0; p < 4; p++) model_first_beat(p);
    for (int k = 1; k < 4; k++) begin
      if (k >= 2) begin
        wait_until(start + (k - 1) * SYMBOL_BEATS + 3000);
        strobe();
      end
      wait_until(start + k * SYMBOL_BEATS + LATE + 40);
      for (int p = 0; p < 4; p++) model_first_beat(p);
    end
    wait_streams_idle(SYMBOL_BEATS + 500);
    wait_cycles(1000);

    for (int c = 0; c < 2; c++) begin
      read_counts(c, counts0, counts1);
      register_read(register_address(32'h80, c), discards);
      $display("repeat_number: carrier %0d, stall of %0d cycles, COUNTS %h %h, JOIN_DISCARDS %0d, %0d sections delivered",
               c, stall[c], counts0, counts1, discards[15:0], delivered_count[c]);
      if (hold_user[c] >= 0) fail($sformatf("repeat_number: the stall on fh%0d never started", c));
      if (counts0 != 32'h1 || counts1 != 32'h0)
        fail($sformatf("repeat_number: COUNTS[%0d] %h and COUNTS[%0d] %h, expected one drop of polarization 0 alone",
                       2 * c, counts0, 2 * c + 1, counts1));
      if (discards != 32'h1) fail($sformatf("repeat_number: JOIN_DISCARDS[%0d] is %h after one uneven drop", c, discards));
      for (int k = 0; k < 4; k++) check_sections(c, k, 0, (k == 1) ? SECTIONS - 2 : SECTIONS - 1);
      if (delivered[c][SECTIONS + SECTIONS - 1]) fail($sformatf("fh%0d delivered B's section 16, which a half dropped", c));
    end
    check_current_all();
  endtask

  // A stray in_first on polarization 1 alone, on beat 0 of subcarrier 996 (section 5) of symbol n, then
  // symbol n + 1 with its strobe, on carrier 0 with polarization 1 four cycles late and on carrier 1 with it
  // 100 cycles late. Both polarizations number n as m. Polarization 1 abandons section 5 of n and takes the
  // rest of n as a symbol of its own, m + 1, which finds no partner, and both number n + 1 as m + 2. The
  // framer must receive sections 0 to 4 of m, nothing of m's later sections, which polarization 1 never
  // took, nothing of m + 1, and m + 2 with both halves of one symbol, missing only sections dropped after n.
  // Polarization 1 keeps two sections of m + 1 waiting at the join until polarization 0's first section of
  // m + 2 arrives there, so it drops the first sections of m + 2 meanwhile.
  task automatic run_stray_first();
    localparam int STRAY = 996;
    int late [2];
    int number [2];
    int start;
    logic [31:0] split [4];
    logic [31:0] counts0;
    logic [31:0] counts1;
    logic [31:0] discards;
    watchdog_cycles = 50000;
    late[0] = 4;
    late[1] = 100;
    power_up(16, 8);
    load_config_b(2);
    for (int c = 0; c < 2; c++) begin
      clear_expectations(c);
      number[c] = number_ahead(c, 0);
      void'(expect_symbol_for(c, number[c], KIND_FILE, 0, 1, KIND_FILE, 0, 1));
      void'(expect_symbol_for(c, number[c] + 2, KIND_FILE, 1, 1, KIND_FILE, 1, 1));
    end

    strobe();
    start = cycle + 40;
    for (int c = 0; c < 2; c++) begin
      queue_job(2 * c, meta[6 + 4 * c], int'(meta[22]), SYMBOL_BEATS, start, 8, 1'b1);
      queue_job(2 * c, meta[7 + 4 * c], int'(meta[23]), SYMBOL_BEATS, start, 8, 1'b1);
      queue_job(2 * c + 1, meta[8 + 4 * c], int'(meta[22]), 2 * STRAY, start + late[c], 8, 1'b1);
      queue_job(2 * c + 1, 32'h5f1a_0000 + c, MODE_UNIFORM, SYMBOL_BEATS - 2 * STRAY, start + late[c], 8, 1'b1);
      queue_job(2 * c + 1, meta[9 + 4 * c], int'(meta[23]), SYMBOL_BEATS, start + late[c], 8, 1'b1);
    end
    wait_until(start + 140);
    for (int p = 0; p < 4; p++) model_first_beat(p);

    // the stray first beats find nothing armed; the strobe of n + 1 follows them
    wait_until(start + 2 * STRAY + 140);
    for (int c = 0; c < 2; c++) model_first_beat(2 * c + 1);
    wait_until(start + 4000);
    strobe();

    // the drops of n and m + 1 are decided before n + 1 begins
    wait_until(start + SYMBOL_BEATS - 150);
    for (int c = 0; c < 2; c++) read_counts(c, split[2 * c], split[2 * c + 1]);
    if (handshake_cycle >= start + SYMBOL_BEATS) fail("stray_first: COUNTS read after n + 1 began");
    wait_until(start + SYMBOL_BEATS + 140);
    for (int p = 0; p < 4; p++) model_first_beat(p);
    wait_streams_idle(SYMBOL_BEATS + 500);
    wait_cycles(1500);

    for (int c = 0; c < 2; c++) begin
      read_counts(c, counts0, counts1);
      register_read(register_address(32'h80, c), discards);
      $display("stray_first: carrier %0d, polarization 1 %0d cycles late, COUNTS %h %h, JOIN_DISCARDS %0d, %0d sections delivered",
               c, late[c], counts0, counts1, discards[15:0], delivered_count[c]);
      if (counts0[31:16] != 16'd0 || counts1[31:16] != 16'd2)
        fail($sformatf("stray_first: carrier %0d counts framing errors %0d and %0d, expected 0 and 2", c,
                       counts0[31:16], counts1[31:16]));
      if (discards[15:0] == 16'd0) fail($sformatf("stray_first: JOIN_DISCARDS[%0d] stayed 0", c));
      check_sections(c, 0, 0, 4);
      for (int k = 5; k < SECTIONS; k++)
        if (delivered[c][k]) fail($sformatf("fh%0d delivered section %0d of symbol %0d, which polarization 1 abandoned",
                                            c, k, number[c]));
      check_missing("stray_first", c, 1, 1, SECTIONS, split[2 * c], split[2 * c + 1], counts0, counts1);
      check_sections(c, 1, SECTIONS - 1, SECTIONS - 1);
    end
  endtask

  // A core reset whose release falls between the first beats of symbol S on carrier 0, polarization 0 four
  // cycles ahead: its first beat at r + 1 is ignored, one framing error, and polarization 1's at r + 5 is
  // taken as number 0. A strobe first sampled at r + 2 arms both partitions, so polarization 1 applies it at
  // S and polarization 0 at S + 1. S + 1 and S + 2 come without a strobe and S + 3 and S + 4 with one, and
  // both polarizations number them 1 to 4. The framer must receive nothing of S, and every later symbol with
  // both halves of one symbol, missing only sections dropped after S, and S + 4 whole.
  task automatic run_reset_between();
    int lead;
    int data;
    logic [31:0] split0;
    logic [31:0] split1;
    logic [31:0] counts0;
    logic [31:0] counts1;
    logic [31:0] discards;
    watchdog_cycles = 60000;
    power_up(16, 8);
    load_config_b(1);
    clear_expectations(0);
    for (int k = 1; k <= 4; k++) void'(expect_symbol_for(0, k, KIND_FILE, (k - 1) % 2, 1, KIND_FILE, (k - 1) % 2, 1));

    core_reset(8);
    model_core_reset();
    lead = cycle + 1;
    queue_job(0, 32'h5e7b_0000, MODE_UNIFORM, SYMBOL_BEATS, lead, 8, 1'b1);
    queue_job(1, 32'h5e7b_0001, MODE_UNIFORM, SYMBOL_BEATS, lead + RESET_SKEW, 8, 1'b1);
    for (int k = 1; k <= 4; k++) begin
      data = (k - 1) % 2;
      queue_job(0, meta[6 + data], int'(meta[22 + data]), SYMBOL_BEATS, lead, 8, 1'b1);
      queue_job(1, meta[8 + data], int'(meta[22 + data]), SYMBOL_BEATS, lead + RESET_SKEW, 8, 1'b1);
    end
    strobe_from = lead + 1;
    wait_until(lead + 4);
    model_strobe();
    wait_until(lead + RESET_SKEW + 40);
    model_first_beat(1);

    // drops of S are decided about 290 cycles before S + 1 begins
    wait_until(lead + SYMBOL_BEATS - 150);
    read_counts(0, split0, split1);
    if (handshake_cycle >= lead + SYMBOL_BEATS) fail("reset_between: COUNTS read after S + 1 began");
    for (int k = 1; k <= 4; k++) begin
      if (k >= 3) begin
        wait_until(lead + (k - 1) * SYMBOL_BEATS + 3000);
        strobe();
      end
      wait_until(lead + k * SYMBOL_BEATS + RESET_SKEW + 40);
      model_first_beat(0);
      model_first_beat(1);
    end
    wait_streams_idle(SYMBOL_BEATS + 500);
    wait_cycles(1500);

    read_counts(0, counts0, counts1);
    register_read(register_address(32'h80, 0), discards);
    $display("reset_between: COUNTS %h %h (%h %h before S + 1), JOIN_DISCARDS %0d, %0d sections delivered", counts0,
             counts1, split0, split1, discards[15:0], delivered_count[0]);
    if (counts0[31:16] != 16'd1 || counts1[31:16] != 16'd0)
      fail($sformatf("reset_between: framing errors %0d and %0d, the reset did not end between the first beats",
                     counts0[31:16], counts1[31:16]));
    if (discards[15:0] == 16'd0) fail("reset_between: JOIN_DISCARDS[0] stayed 0");
    check_missing("reset_between", 0, 0, 3, SECTIONS, split0, split1, counts0, counts1);
    check_sections(0, 3, 0, SECTIONS - 1);
    check_current_all();
  endtask

  // Polarization 1 of carrier 0 alone after a core reset, for ALONE symbols of one section that take the numbers
  // 0 to ALONE - 1, each with its strobe, while polarization 0 sends nothing. Both polarizations then take
  // shared_symbols symbols of one section, polarization 0 BEHIND cycles late, from number ALONE on. The first
  // shared number is exactly 64 ahead of the first lone one, so a lone head kept at the join would make
  // polarization 0's shared sections look older and have them discarded, until 128 symbols later it joined
  // halves of two symbols. The framer must receive nothing of the lone symbols and the shared ones with halves
  // of one symbol, missing only sections dropped after the lone run, and the last one whole.
  task automatic run_alone_polarization();
    localparam int BEATS = 2 * 192;
    localparam int PERIOD = BEATS + 60;
    localparam int ALONE = 64;
    localparam int BEHIND = 50;
    int shared;
    int lead;
    int start;
    int data;
    int last;
    logic [31:0] split0;
    logic [31:0] split1;
    logic [31:0] counts0;
    logic [31:0] counts1;
    logic [31:0] discards;
    shared = 4;
    void'($value$plusargs("shared_symbols=%d", shared));
    if (shared < 1 || shared > 100) fail("alone_polarization: shared_symbols must lie between 1 and 100");
    watchdog_cycles = (ALONE + shared + 8) * PERIOD + 20000;
    power_up(16, 8);
    load_config_b(1);
    clear_expectations(0);
    strict_order[0] = 1'b0;
    core_reset(8);
    model_core_reset();
    lead = cycle + 1;

    // the lone symbols, with samples of the bench's own
    for (int n = 0; n < ALONE; n++) begin
      start = lead + 400 + n * PERIOD;
      wait_until(start - 300);
      strobe();
      queue_job(1, 32'ha10e_0000 + n, MODE_UNIFORM, BEATS, start, 8, 1'b1);
      wait_until(start + 20);
      model_first_beat(1);
    end

    // the shared symbols; numbers past 127 take the place of lone ones
    for (int k = 0; k < shared; k++) begin
      start = lead + 400 + (ALONE + k) * PERIOD;
      data = k % 2;
      wait_until(start - 300);
      strobe();
      last = expect_symbol_for(0, ALONE + k, KIND_FILE, data, 1, KIND_FILE, data, 1);
      queue_job(1, meta[8 + data], int'(meta[22 + data]), BEATS, start, 8, 1'b1);
      queue_job(0, meta[6 + data], int'(meta[22 + data]), BEATS, start + BEHIND, 8, 1'b1);
      if (k == 0) begin
        read_counts(0, split0, split1);
        if (handshake_cycle >= start) fail("alone_polarization: COUNTS read after the first shared symbol began");
      end
      wait_until(start + BEHIND + 20);
      model_first_beat(0);
      model_first_beat(1);
    end
    wait_streams_idle(PERIOD + 500);
    wait_cycles(1000);

    read_counts(0, counts0, counts1);
    register_read(register_address(32'h80, 0), discards);
    $display("alone_polarization: %0d lone symbols, %0d shared, COUNTS %h %h (%h %h before the shared ones), JOIN_DISCARDS %0d, %0d sections delivered",
             ALONE, shared, counts0, counts1, split0, split1, discards[15:0], delivered_count[0]);
    if (counts0[31:16] != 16'(shared - 1) || counts1[31:16] != 16'(ALONE + shared - 1))
      fail($sformatf("alone_polarization: framing errors %0d and %0d, expected %0d and %0d", counts0[31:16],
                     counts1[31:16], shared - 1, ALONE + shared - 1));
    if (discards[15:0] == 16'd0) fail("alone_polarization: JOIN_DISCARDS[0] stayed 0");
    check_missing("alone_polarization", 0, 0, last, 1, split0, split1, counts0, counts1);
    check_sections(0, last, 0, 0);
    check_current_all();
  endtask

  // Drop markers that wait alone at the join. Each carrier of a round takes two symbols back to back at full
  // rate after a core reset, one polarization marker_late cycles behind the other (polarization 1 when it is
  // positive), and its framer holds fh_ready low for marker_stall cycles from marker_stall_at cycles after the
  // earlier polarization's first job starts. Every joined beat must carry the same beat of one section on both
  // halves, which the data check shows, with fh_last on each beam's last beat and no section left partial, and
  // each symbol may miss only sections that a partition dropped in it.
  bit marker_active [CARRIERS];
  int marker_late [CARRIERS];
  int marker_stall_at [CARRIERS];
  int marker_stall [CARRIERS];
  logic [31:0] marker_split [PARTITIONS];
  logic [31:0] marker_counts [PARTITIONS];
  logic [31:0] marker_discards [CARRIERS];

  task automatic marker_round();
    int start;
    int late0;
    int late1;
    int drops0;
    int drops1;
    core_reset(8);
    model_core_reset();
    wait_cycles(4);
    for (int c = 0; c < CARRIERS; c++) begin
      if (!marker_active[c]) continue;
      clear_expectations(c);
      strict_order[c] = 1'b0;
      void'(expect_symbol_for(c, 0, KIND_FILE, 0, 1, KIND_FILE, 0, 1));
      void'(expect_symbol_for(c, 1, KIND_FILE, 1, 1, KIND_FILE, 1, 1));
    end
    strobe();
    start = cycle + 40;
    for (int c = 0; c < CARRIERS; c++) begin
      if (!marker_active[c]) continue;
      late0 = (marker_late[c] < 0) ? -marker_late[c] : 0;
      late1 = (marker_late[c] > 0) ? marker_late[c] : 0;
      for (int d = 0; d < 2; d++) begin
        queue_job(2 * c, meta[6 + d + 4 * c], int'(meta[22 + d]), SYMBOL_BEATS, start + late0, 8, 1'b1);
        queue_job(2 * c + 1, meta[8 + d + 4 * c], int'(meta[22 + d]), SYMBOL_BEATS, start + late1, 8, 1'b1);
      end
      stall_from[c] = start + marker_stall_at[c];
      stall_until[c] = start + marker_stall_at[c] + marker_stall[c];
    end
    wait_until(start + 160);
    for (int p = 0; p < PARTITIONS; p++) if (marker_active[p / 2]) model_first_beat(p);
    wait_until(start + 3000);
    strobe();

    // Section 16 of the first symbol is kept or dropped from about 6,060 cycles after the earlier first beat on
    // (120 cycles more on the later polarization), the next symbol's section 0 from about 6,350 on.
    wait_until(start + SYMBOL_BEATS - 130);
    for (int c = 0; c < CARRIERS; c++)
      if (marker_active[c]) read_counts(c, marker_split[2 * c], marker_split[2 * c + 1]);
    if (handshake_cycle >= start + SYMBOL_BEATS) fail("lone_marker: COUNTS read after the next symbol began");
    wait_until(start + SYMBOL_BEATS + 160);
    for (int p = 0; p < PARTITIONS; p++) if (marker_active[p / 2]) model_first_beat(p);
    wait_streams_idle(SYMBOL_BEATS + 500);
    wait_cycles(400);

    for (int c = 0; c < CARRIERS; c++) begin
      if (!marker_active[c]) continue;
      read_counts(c, marker_counts[2 * c], marker_counts[2 * c + 1]);
      register_read(register_address(32'h80, c), marker_discards[c]);
      $display("lone_marker: fh%0d, polarization %0d %0d cycles late, stall of %0d cycles from %0d, COUNTS %h %h (%h %h before the next symbol), JOIN_DISCARDS %0d, %0d sections delivered",
               c, (marker_late[c] > 0) ? 1 : 0, (marker_late[c] > 0) ? marker_late[c] : -marker_late[c],
               marker_stall[c], marker_stall_at[c], marker_counts[2 * c], marker_counts[2 * c + 1],
               marker_split[2 * c], marker_split[2 * c + 1], marker_discards[c][15:0], delivered_count[c]);
      if (monitor_in_beam[c] || monitor_section_open[c])
        fail($sformatf("lone_marker: fh%0d ends with a section left partial", c));
      check_missing("lone_marker", c, 0, 0, SECTIONS, 32'h0, 32'h0, marker_split[2 * c], marker_split[2 * c + 1]);
      check_missing("lone_marker", c, 1, 1, SECTIONS, marker_split[2 * c], marker_split[2 * c + 1],
                    marker_counts[2 * c], marker_counts[2 * c + 1]);
      drops0 = int'(marker_counts[2 * c][15:0]);
      drops1 = int'(marker_counts[2 * c + 1][15:0]);
      if (drops0 != drops1 && marker_discards[c][15:0] == 16'd0)
        fail($sformatf("lone_marker: fh%0d counts no discard run after %0d and %0d drops", c, drops0, drops1));
      marker_active[c] = 1'b0;
      stall_until[c] = 0;
    end
  endtask

  // The first round places a stall of 300 cycles on carrier 0, polarization 1 30 cycles late, so that
  // polarization 0 alone drops section 16 of the first symbol, and its marker then waits at the join for
  // polarization 1's next section, the next symbol's section 0. In the second, with polarization 1 90 cycles late
  // and a stall of 422 cycles, both drop section 16 and polarization 0 also the next symbol's section 0, so that
  // polarization 0's marker and then polarization 1's section 0 wait alone until polarization 0's section 1
  // arrives. The other carriers, and every carrier after these two rounds, sweep skews of 30 to 120 cycles
  // either way against stalls of 300 to 1,000 cycles from one point.
  int marker_skews [8] = '{30, -30, 60, -60, 90, -90, 120, -120};
  int marker_stalls [4] = '{300, 450, 600, 1000};

  task automatic run_lone_marker();
    localparam int STALL_AT = 5623;
    localparam int SWEEP = 32;
    int next_case;
    watchdog_cycles = (2 + SWEEP / CARRIERS) * (2 * SYMBOL_BEATS + 1000) + 2 * PARTITIONS * steer_words * 40 + 20000;
    power_up(16, 8);
    load_config_b(CARRIERS);

    // sweep case 0, a skew of 30 and a stall of 300 cycles, is the first round's own
    next_case = 1;
    for (int round = 0; round < 2 || next_case < SWEEP; round++) begin
      for (int c = 0; c < CARRIERS; c++) begin
        if (c == 0 && round < 2) begin
          marker_active[0] = 1'b1;
          marker_late[0] = (round == 0) ? 30 : 90;
          marker_stall_at[0] = (round == 0) ? STALL_AT : 5820;
          marker_stall[0] = (round == 0) ? 300 : 422;
        end else if (next_case < SWEEP) begin
          marker_active[c] = 1'b1;
          marker_late[c] = marker_skews[next_case / 4];
          marker_stall_at[c] = STALL_AT;
          marker_stall[c] = marker_stalls[next_case % 4];
          next_case++;
        end
      end
      marker_round();
      if (round == 0) begin
        if (marker_split[0] != 32'h1 || marker_split[1] != 32'h0 || marker_counts[0] != 32'h1 || marker_counts[1] != 32'h0)
          fail($sformatf("lone_marker: COUNTS[0] %h and COUNTS[1] %h (%h and %h before the next symbol), expected one drop of polarization 0 alone in the first symbol",
                         marker_counts[0], marker_counts[1], marker_split[0], marker_split[1]));
        check_sections(0, 0, 0, SECTIONS - 2);
        check_sections(0, 1, 0, SECTIONS - 1);
      end else if (round == 1) begin
        if (marker_split[0] != 32'h1 || marker_split[1] != 32'h1 || marker_counts[0] != 32'h2 || marker_counts[1] != 32'h1)
          fail($sformatf("lone_marker: COUNTS[0] %h and COUNTS[1] %h (%h and %h before the next symbol), expected a drop of both in the first symbol and one of polarization 0 in the next",
                         marker_counts[0], marker_counts[1], marker_split[0], marker_split[1]));
        check_sections(0, 0, 0, SECTIONS - 2);
        check_sections(0, 1, 1, SECTIONS - 1);
      end
      if (round < 2 && marker_discards[0] != 32'h1)
        fail($sformatf("lone_marker: JOIN_DISCARDS[0] is %h, expected one discard run", marker_discards[0]));
    end
  endtask

  // A drop marker that shares section 0 and bit 0 of its symbol number with the next section of its half. On
  // carrier 0 after a core reset, with polarization 1 KEY_LATE cycles late, symbol 0 carries only its first
  // four sections, and first beats then start symbols 1, 2 and 3 KEY_SHORT cycles apart, so that 1 and 2 end
  // before their section 0 is complete. A framer stall holds section 0 of symbol 0 in both buffers, so that
  // both partitions drop sections 2 and 3, and ends when polarization 0 is still reading section 0 as symbol
  // 1's section 0 becomes due. Polarization 0 alone drops it, and its marker (1, 0) follows section 1 to the
  // join with nothing opposite, because polarization 1 abandons its sections of symbols 1 and 2. In the first
  // case a second stall holds section 1 back, so that polarization 0's section 0 of symbol 3 queues behind the
  // marker within 160 cycles and polarization 1's arrives more than 160 cycles after the marker. The marker
  // outwaits a data head and must be discarded as older than polarization 1's section 0. In the second case
  // symbol 3 pauses after its first subcarrier, so that polarization 1's section 0 arrives more than 640 cycles
  // after the marker while polarization 0's waits behind it. The marker is discarded as lone, and polarization
  // 0's section 0 becomes a new head that must wait for its partner. Section 0 of symbol 3 must reach the
  // framer whole, every beat with halves of one beat, and symbol 0 may miss only dropped sections.
  localparam int KEY_LATE = 120;
  localparam int KEY_SYMBOL0 = 1536;
  localparam int KEY_SHORT = 128;
  localparam int KEY_STALL_END = 1490;
  localparam int KEY_SECOND_STALL = 1600;
  localparam int KEY_JOIN = 24;
  localparam int KEY_MARGIN = 20;

  task automatic marker_key_case(int index, int second_length, int pause);
    int start;
    int symbol1_start;
    int symbol3;
    int limit;
    int marker_head;
    int marker_head_before;
    int arrival0;
    int arrival1;
    logic [31:0] before0;
    logic [31:0] split0;
    logic [31:0] split1;
    logic [31:0] counts0;
    logic [31:0] counts1;
    logic [31:0] discards;
    string name;
    name = $sformatf("marker_key case %0d", index);
    limit = (index == 0) ? 160 : 640;
    core_reset(8);
    model_core_reset();
    wait_cycles(4);
    clear_expectations(0);
    strict_order[0] = 1'b0;
    void'(expect_symbol_for(0, 0, KIND_FILE, 0, 1, KIND_FILE, 0, 1));
    symbol3 = expect_symbol_for(0, 3, KIND_FILE, 1, 1, KIND_FILE, 1, 1);

    // symbol 0, two short symbols, and symbol 3 in two jobs around its pause
    strobe();
    start = cycle + 40;
    symbol1_start = start + KEY_SYMBOL0;
    for (int h = 0; h < 2; h++) begin
      queue_job(h, meta[6 + 2 * h], int'(meta[22]), KEY_SYMBOL0, start + KEY_LATE * h, 8, 1'b1);
      queue_job(h, 32'h3a1e_0000 + h, MODE_UNIFORM, KEY_SHORT, start + KEY_LATE * h, 8, 1'b1);
      queue_job(h, 32'h3a2e_0000 + h, MODE_UNIFORM, KEY_SHORT, start + KEY_LATE * h, 8, 1'b1);
      queue_job(h, meta[7 + 2 * h], int'(meta[23]), 2, start + KEY_LATE * h, 8, 1'b1);
      queue_job(h, state_after(meta[7 + 2 * h], 2), int'(meta[23]), SYMBOL_BEATS - 2,
                symbol1_start + 2 * KEY_SHORT + 2 + pause + KEY_LATE * h, 8, 1'b0);
    end
    stall_from[0] = start + 600;
    stall_until[0] = start + KEY_STALL_END;
    wait_until(start + 160);
    model_first_beat(0);
    model_first_beat(1);

    // drops up to symbol 0, then after polarization 0's section 0 of symbol 1 was due and before polarization 1's
    wait_until(symbol1_start - 100);
    register_read(register_address(32'h60, 0), before0);
    if (handshake_cycle < symbol1_start - 150 || handshake_cycle > symbol1_start + 5)
      fail($sformatf("%s: COUNTS[0] read at %0d, outside its window before symbol 1", name, handshake_cycle));
    wait_until(symbol1_start + 40);
    if (second_length > 0) begin
      stall_from[0] = start + KEY_SECOND_STALL;
      stall_until[0] = start + KEY_SECOND_STALL + second_length;
    end
    read_counts(0, split0, split1);
    if (handshake_cycle > symbol1_start + 125)
      fail($sformatf("%s: COUNTS read at %0d, after polarization 1's section 0 of symbol 1 was due", name,
                     handshake_cycle));
    wait_streams_idle(SYMBOL_BEATS + pause + 1000);
    wait_cycles(400);

    read_counts(0, counts0, counts1);
    register_read(register_address(32'h80, 0), discards);
    marker_head = section_after_take[0][symbol3 * SECTIONS];
    marker_head_before = section_after_second[0][symbol3 * SECTIONS];
    arrival0 = input_end_edge[0][3 * SECTIONS] + KEY_JOIN;
    arrival1 = input_end_edge[1][3 * SECTIONS] + KEY_JOIN;
    $display("%s: COUNTS %h %h (%h before symbol 1, %h %h after its section 0), JOIN_DISCARDS %0d, %0d sections delivered",
             name, counts0, counts1, before0, split0, split1, discards[15:0], delivered_count[0]);
    $display("%s: last beats before symbol 3 taken at %0d and %0d, its section 0 at the join at %0d and %0d", name,
             marker_head_before, marker_head, arrival0, arrival1);
    stall_until[0] = 0;

    // what the framer must receive
    if (monitor_in_beam[0] || monitor_section_open[0]) fail($sformatf("%s: fh0 ends with a section left partial", name));
    check_missing(name, 0, 0, 0, 4, 32'h0, 32'h0, before0, split1);
    check_missing(name, 0, symbol3, symbol3, SECTIONS, split0, split1, counts0, counts1);

    // the condition that the case is built for
    if (split0[15:0] != before0[15:0] + 16'd1)
      fail($sformatf("%s: polarization 0 did not drop symbol 1's section 0 (drops %0d, then %0d)", name,
                     before0[15:0], split0[15:0]));
    if (counts0[15:0] != split0[15:0] || counts1[15:0] != split1[15:0]) begin
      // Here symbol 3's section 0 is due while polarization 0 still holds section 1 of symbol 0. The
      // specification does not say whether an abandoned section counts as the last kept one, which would
      // send section 0 to that busy half, so the first case accepts a drop there.
      if (index == 0) $display("%s: a partition dropped a section after symbol 1's section 0, so the case's condition was not reached", name);
      else fail($sformatf("%s: a partition dropped a section after symbol 1's section 0", name));
      return;
    end
    if (discards[15:0] != 16'd0)
      fail($sformatf("%s: JOIN_DISCARDS[0] is %0d, but no data beat may be discarded", name, discards[15:0]));
    if (marker_head < 0 || arrival0 - marker_head < KEY_MARGIN)
      fail($sformatf("%s: the marker was not at the head before polarization 0's section 0 of symbol 3", name));
    if (arrival0 - marker_head_before > limit - KEY_MARGIN)
      fail($sformatf("%s: polarization 0's section 0 of symbol 3 arrived %0d cycles after the marker, %0d at most expected",
                     name, arrival0 - marker_head_before, limit - KEY_MARGIN));
    if (arrival1 - marker_head < limit + KEY_MARGIN)
      fail($sformatf("%s: polarization 1's section 0 of symbol 3 arrived %0d cycles after the marker, %0d at least expected",
                     name, arrival1 - marker_head, limit + KEY_MARGIN));
  endtask

  task automatic run_marker_key();
    watchdog_cycles = 60000;
    power_up(16, 8);
    load_config_b(1);
    marker_key_case(0, 344, 0);
    marker_key_case(1, 0, 136);
  endtask

  // A core reset whose release eats polarization 0's first beat of a symbol S on carrier 0. That beat is sampled
  // at r + 1 and ignored, and polarization 1's, skew cycles later, takes number 0 alone and waits 127 cycles
  // for a partner. The first beats of S + 1 follow those of S by symbol_beats cycles on each polarization, at
  // least the 248 that the input rules ask for, so polarization 0's first beat of S + 1 comes after that wait.
  // A strobe during S arms both partitions for S + 1, and S + 2 and S + 3 have one each. S + 1 to S + 3 must
  // take the numbers 1 to 3 on both polarizations and reach the framer whole, with halves of one symbol,
  // neither partition may drop a section, and each counts one framing error. An S shorter than a section
  // leaves nothing at the join. An S of exactly one section leaves polarization 1's section 0, which the join
  // discards as lone in one discard run.
  localparam int RELEASE_SPACING = 248;
  localparam int SECTION0_BEATS = 2 * 192;

  // Polarization 1's lone section 0 of S reaches the join 24 edges after its last beat, waits 160 cycles and is
  // discarded one beat a cycle. At this skew (56 at L = 6) polarization 0's section 0 of S + 1, whose last beat
  // comes SECTION0_BEATS - skew cycles after that one, reaches the other input slice in the cycle after the last
  // discard, while the wait still stands at its limit with another key. Placed for this RTL.
  localparam int RELEASE_KEY_SKEW = SECTION0_BEATS - 160 - 28 * L;

  task automatic reset_release_case(int skew, int symbol_beats);
    int lead;
    int data;
    int discards_expected;
    int lone_end;
    int next_end;
    logic [31:0] counts0;
    logic [31:0] counts1;
    logic [31:0] discards;
    string name;
    name = $sformatf("reset_release, skew %0d, S of %0d beats", skew, symbol_beats);
    discards_expected = (symbol_beats >= SECTION0_BEATS) ? 1 : 0;
    clear_expectations(0);
    strict_order[0] = 1'b1;
    for (int k = 1; k <= 3; k++) void'(expect_symbol_for(0, k, KIND_FILE, (k - 1) % 2, 1, KIND_FILE, (k - 1) % 2, 1));

    // S, then S + 1 to S + 3 back to back
    core_reset(8);
    model_core_reset();
    lead = cycle + 1;
    queue_job(0, 32'h5e1e_0000 + skew, MODE_UNIFORM, symbol_beats, lead, 8, 1'b1);
    queue_job(1, 32'h5e1e_1000 + skew, MODE_UNIFORM, symbol_beats, lead + skew, 8, 1'b1);
    for (int k = 1; k <= 3; k++) begin
      data = (k - 1) % 2;
      queue_job(0, meta[6 + data], int'(meta[22 + data]), SYMBOL_BEATS, lead, 8, 1'b1);
      queue_job(1, meta[8 + data], int'(meta[22 + data]), SYMBOL_BEATS, lead + skew, 8, 1'b1);
    end
    $display("%s: rst_n sampled high from cycle %0d, first beats of S sampled at %0d and %0d, of S + 1 at %0d and %0d",
             name, lead, lead + 1, lead + 1 + skew, lead + 1 + symbol_beats, lead + 1 + symbol_beats + skew);

    // the strobe of S + 1 after polarization 1's first beat of S
    strobe_from = lead + 180;
    wait_until(strobe_from + 4);
    model_strobe();
    for (int k = 1; k <= 3; k++) begin
      if (k >= 2) begin
        wait_until(lead + symbol_beats + (k - 2) * SYMBOL_BEATS + 3000);
        strobe();
      end
      wait_until(lead + symbol_beats + (k - 1) * SYMBOL_BEATS + skew + 40);
      model_first_beat(0);
      model_first_beat(1);
    end
    wait_streams_idle(SYMBOL_BEATS + 500);
    wait_cycles(1500);

    read_counts(0, counts0, counts1);
    register_read(register_address(32'h80, 0), discards);
    $display("%s: COUNTS %h %h, JOIN_DISCARDS %0d, %0d sections delivered", name, counts0, counts1, discards[15:0],
             delivered_count[0]);
    if (number_next[0] != 4) fail($sformatf("%s: the bench numbered %0d symbols, not 4", name, number_next[0]));
    register_expect(32'h8, symbol_word(), "SYMBOL after S + 3");
    if (counts0 != 32'h0001_0000 || counts1 != 32'h0001_0000)
      fail($sformatf("%s: COUNTS[0] %h and COUNTS[1] %h, expected one framing error each and no drop", name, counts0,
                     counts1));
    if (discards[15:0] != 16'(discards_expected))
      fail($sformatf("%s: JOIN_DISCARDS[0] is %0d, expected %0d", name, discards[15:0], discards_expected));
    for (int n = 0; n < 3; n++) check_sections(0, n, 0, SECTIONS - 1);
    if (delivered_count[0] != 3 * SECTIONS)
      fail($sformatf("%s: fh0 delivered %0d sections, expected %0d", name, delivered_count[0], 3 * SECTIONS));
    check_current_all();

    // the edges that place the key case
    if (skew == RELEASE_KEY_SKEW) begin
      lone_end = input_end_edge[1][0];
      next_end = input_end_edge[0][SECTIONS];
      if (lone_end < 0 || next_end - lone_end != 160 + 28 * L)
        fail($sformatf("%s: section 0 of S ended at %0d and of S + 1 at %0d, not %0d edges later", name, lone_end,
                       next_end, 160 + 28 * L));
    end
  endtask

  task automatic run_reset_release();
    watchdog_cycles = 100000;
    power_up(16, 8);
    load_config_b(1);
    reset_release_case(RESET_SKEW, RELEASE_SPACING);
    reset_release_case(120, RELEASE_SPACING);
    reset_release_case(RELEASE_KEY_SKEW, SECTION0_BEATS);
  endtask

  // A drop marker whose partner comes later than a data head may wait. On carrier 0 after a core reset, two
  // symbols back to back at full rate with polarization 1 COPY_LATE cycles late, and one framer stall that
  // still holds the half of section 12 when polarization 0's section 14 is due, but no longer when polarization
  // 1's is. Polarization 0 alone drops section 14, and its marker reaches the head of the join after section 13,
  // while polarization 1's section 14 gets there a section's spare cycles later (216 at L = 6), more than a data
  // head's 160 and fewer than a marker's 640. The join must discard that copy as older than the marker, so only
  // section 14 of symbol 0 is missing, with one drop on polarization 0, none on polarization 1 and one discard
  // run. The stall is placed for this RTL at L = 6, in the middle of the start times that give this outcome
  // (start + 5,084 to start + 5,285).
  localparam int COPY_LATE = 120;
  localparam int COPY_SECTION = 14;
  localparam int COPY_STALL_AT = 5184;
  localparam int COPY_STALL = 150;

  task automatic run_marker_late_copy();
    int start;
    int marker_head;
    int copy_arrival;
    int next_arrival;
    logic [31:0] counts0;
    logic [31:0] counts1;
    logic [31:0] discards;
    watchdog_cycles = 60000;
    power_up(16, 8);
    load_config_b(1);
    core_reset(8);
    model_core_reset();
    wait_cycles(4);
    clear_expectations(0);
    strict_order[0] = 1'b0;
    void'(expect_symbol_for(0, 0, KIND_FILE, 0, 1, KIND_FILE, 0, 1));
    void'(expect_symbol_for(0, 1, KIND_FILE, 1, 1, KIND_FILE, 1, 1));

    // two symbols, the later polarization COPY_LATE cycles behind
    strobe();
    start = cycle + 40;
    for (int d = 0; d < 2; d++) begin
      queue_job(0, meta[6 + d], int'(meta[22 + d]), SYMBOL_BEATS, start, 8, 1'b1);
      queue_job(1, meta[8 + d], int'(meta[22 + d]), SYMBOL_BEATS, start + COPY_LATE, 8, 1'b1);
    end
    stall_from[0] = start + COPY_STALL_AT;
    stall_until[0] = start + COPY_STALL_AT + COPY_STALL;
    wait_until(start + 160);
    model_first_beat(0);
    model_first_beat(1);
    wait_until(start + 3000);
    strobe();
    wait_until(start + SYMBOL_BEATS + 160);
    model_first_beat(0);
    model_first_beat(1);
    wait_streams_idle(SYMBOL_BEATS + 500);
    wait_cycles(400);

    read_counts(0, counts0, counts1);
    register_read(register_address(32'h80, 0), discards);
    marker_head = section_after_take[0][COPY_SECTION + 1];
    copy_arrival = input_end_edge[1][COPY_SECTION] + KEY_JOIN;
    next_arrival = input_end_edge[0][COPY_SECTION + 1] + KEY_JOIN;
    stall_until[0] = 0;
    $display("marker_late_copy: stall of %0d cycles from %0d, COUNTS %h %h, JOIN_DISCARDS %0d, %0d sections delivered",
             COPY_STALL, COPY_STALL_AT, counts0, counts1, discards[15:0], delivered_count[0]);
    $display("marker_late_copy: last beat of section 13 taken at %0d, polarization 1's section 14 at the join at %0d (%0d later), polarization 0's section 15 at %0d",
             marker_head, copy_arrival, copy_arrival - marker_head, next_arrival);

    // only section 14 of symbol 0 is missing
    if (monitor_in_beam[0] || monitor_section_open[0]) fail("marker_late_copy: fh0 ends with a section left partial");
    if (counts0 != 32'h1 || counts1 != 32'h0)
      fail($sformatf("marker_late_copy: COUNTS[0] %h and COUNTS[1] %h, expected one drop of polarization 0 alone",
                     counts0, counts1));
    if (discards[15:0] != 16'd1)
      fail($sformatf("marker_late_copy: JOIN_DISCARDS[0] is %0d, expected one discard run", discards[15:0]));
    if (delivered[0][COPY_SECTION])
      fail($sformatf("marker_late_copy: section %0d of symbol 0 was delivered", COPY_SECTION));
    check_sections(0, 0, 0, COPY_SECTION - 1);
    check_sections(0, 0, COPY_SECTION + 1, SECTIONS - 1);
    check_sections(0, 1, 0, SECTIONS - 1);
    if (delivered_count[0] != 2 * SECTIONS - 1)
      fail($sformatf("marker_late_copy: fh0 delivered %0d sections, expected %0d", delivered_count[0],
                     2 * SECTIONS - 1));

    // the marker waits longer than a data head may and not as long as a marker may
    if (marker_head < 0 || copy_arrival - marker_head < 160 + KEY_MARGIN || copy_arrival - marker_head > 640 - KEY_MARGIN)
      fail($sformatf("marker_late_copy: polarization 1's section %0d reached the join %0d cycles after the marker, not within %0d to %0d",
                     COPY_SECTION, copy_arrival - marker_head, 160 + KEY_MARGIN, 640 - KEY_MARGIN));
  endtask

  // Every beam is zero after a core reset until a configuration is applied, since the reset clears the alias
  // word register (Configuration and symbol timing), also when the reset meets the register's load. A partition
  // reads the alias table in the cycle after it applies a configuration and loads the register at the edge after
  // that read; the table's output after a cycle without a read is unknown, and this Verilator build gives an
  // unknown a random word. The run needs +verilator+rand+reset+2 for random register values at power-up. First,
  // one section on every stream right after power-up, before any table access or strobe. Then, ALIAS_RESET_FIRST
  // to ALIAS_RESET_LAST times, a strobe arms bank B and state A (alias words loaded), every stream sends a
  // one-beat symbol whose first beat applies it, and a core reset of the minimum length is first sampled k edges
  // after that first beat, which puts it before the partitions take the beat, on the application, on the alias
  // read, on the load and after it. On this RTL k = 1 meets the load in the polarization 0 partitions and k = 3
  // in the polarization 1 partitions, whose samples pass the west partition's two pass registers. After each
  // reset, with no strobe, every stream sends one section whose beams must all be zero, and CURRENT must read
  // bank A, state 0 and nothing armed.
  localparam int ALIAS_RESET_FIRST = 1;
  localparam int ALIAS_RESET_LAST = 12;

  task automatic zero_section_all(string what);
    int start;
    for (int c = 0; c < CARRIERS; c++) begin
      clear_expectations(c);
      loose_order[c] = 1'b0;
      strict_order[c] = 1'b1;
      if (expect_symbol_for(c, number_ahead(c, 0), KIND_ZERO, 0, 0, KIND_ZERO, 0, 0) != 0)
        fail("alias_reset: bench expectations not cleared");
    end
    start = cycle + 4;
    for (int s = 0; s < PARTITIONS; s++) queue_job(s, random32() | 1, MODE_UNIFORM, SECTION0_BEATS, start, 8, 1'b1);
    wait_streams_idle(SECTION0_BEATS + 100);
    for (int c = 0; c < CARRIERS; c++) begin
      wait_delivered(c, 1, 200);
      check_sections(c, 0, 0, 0);
    end
    $display("alias_reset: %s, one section of zero beams on each carrier", what);
  endtask

  task automatic run_alias_reset();
    int sampled;
    watchdog_cycles = 30000;
    power_up(16, 8);
    zero_section_all("after power-up");

    load_alias_all(1'b0);
    for (int p = 0; p < PARTITIONS; p++) set_next(p, TABLE_B, state_a);
    for (int k = ALIAS_RESET_FIRST; k <= ALIAS_RESET_LAST; k++) begin
      strobe();
      sampled = cycle + 6;
      for (int s = 0; s < PARTITIONS; s++) first_beat_at(s, sampled);
      // core_reset drives rst_n low after the edge that follows its call, for the next edge to sample
      do begin
        @(posedge clk_core);
        #1;
      end while (cycle < sampled + k - 2);
      if (cycle != sampled + k - 2) fail($sformatf("alias_reset: bench lost the edge for a reset at %0d", k));
      core_reset(8);
      if (core_reset_fall_cycle != sampled + k)
        fail($sformatf("alias_reset: rst_n first sampled low at %0d, not %0d", core_reset_fall_cycle, sampled + k));
      model_core_reset();
      wait_until(sampled + RELEASE_SPACING + 8);
      zero_section_all($sformatf("core reset first sampled %0d edges after a first beat that applies bank B, state %0d",
                                 k, state_a));
      check_current_all();
    end
  endtask

  // an idle carrier across several strobes while the others swap banks
  task automatic probe_ownership(string phase);
    int response;
    logic [31:0] value;
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int bank = 0; bank < 2; bank++) begin
        axi_write(table_address(p, bank, 250, 1), random32(), 4'hf, response);
        expect_response(response, owned(p, bank) ? SLVERR : OKAY,
                        $sformatf("%s: write to partition %0d bank %0d", phase, p, bank));
        axi_read(table_address(p, bank, 250, 0), value, response);
        expect_response(response, owned(p, bank) ? SLVERR : OKAY,
                        $sformatf("%s: read of partition %0d bank %0d", phase, p, bank));
        if (owned(p, bank) && value != 32'd0) fail("a refused read returns data");
      end
    end
    check_current_all();
  endtask

  task automatic run_idle_carrier();
    int start;
    int bank;
    watchdog_cycles = 40000;
    power_up(16, 8);
    for (int p = 0; p < PARTITIONS; p++) begin
      table_load(p, TABLE_ALIAS, 17, 64'd0);
      table_load(p, TABLE_ALIAS, 34, 64'd0);
    end
    for (int c = 0; c < CARRIERS; c++) begin
      clear_expectations(c);
      strict_order[c] = 1'b0;
    end

    // bank patterns: alternate, steady, pairs; carrier 3 gets no input
    for (int round = 0; round < 6; round++) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        case (p)
          0, 1, 6: bank = round % 2;
          2, 3, 7: bank = 1;
          default: bank = (round / 2) % 2;
        endcase
        set_next(p, bank, (round % 2 == 1) ? 34 : 17);
      end
      strobe();
      for (int c = 0; c < 3; c++) void'(expect_symbol_for(c, number_ahead(c, 0), KIND_ZERO, 0, 0, KIND_ZERO, 0, 0));
      wait_cycles(30);
      probe_ownership($sformatf("round %0d after strobe", round));
      start = cycle + 30;
      for (int s = 0; s < 6; s++) queue_job(s, 32'h0bad_cafe + s, MODE_UNIFORM, 400, start, 7, 1'b1);
      wait_until(start + 60);
      for (int p = 0; p < 6; p++) model_first_beat(p);
      probe_ownership($sformatf("round %0d after first beat", round));
      wait_streams_idle(1000);
      wait_cycles(20);
    end
    for (int c = 0; c < 3; c++) begin
      wait_delivered(c, 6, 2000);
      for (int k = 0; k < 6; k++) check_sections(c, k, 0, 0);
    end
    for (int p = 0; p < PARTITIONS; p++)
      register_expect(register_address(32'h60, p), (p < 6) ? 32'h0005_0000 : 32'h0,
                      $sformatf("COUNTS[%0d]", p));
    register_expect(32'hc, 32'hff, "APPLIED");
  endtask

  // core reset alone during AXI traffic
  task automatic run_core_reset();
    int start;
    int response;
    int length;
    int target;
    logic [31:0] data;
    watchdog_cycles = 40000;
    power_up(16, 8);
    scratch_setup();
    for (int p = 0; p < PARTITIONS; p++)
      table_load(p, TABLE_ALIAS, state_b, (p < 2) ? alias_words[128 * p + state_b] : 64'd0);
    for (int p = 0; p < 2; p++) load_bank(p, TABLE_B, 1'b0);
    for (int p = 0; p < PARTITIONS; p++) set_next(p, TABLE_B, state_b);
    for (int k = 0; k < SCRATCH; k++) if (scratch_table[k] == TABLE_ALIAS) scratch_write(k, response);

    for (int round = 0; round < 3; round++) begin
      for (int c = 0; c < CARRIERS; c++) clear_expectations(c);
      if (round != 1) begin
        strobe();
        void'(expect_symbol_for(0, number_ahead(0, 0), KIND_FILE, 0, 1, KIND_FILE, 0, 1));
      end else begin
        void'(expect_symbol_for(0, number_ahead(0, 0), KIND_ZERO, 0, 0, KIND_ZERO, 0, 0));
      end
      for (int c = 1; c < CARRIERS; c++)
        void'(expect_symbol_for(c, number_ahead(c, 0), KIND_ZERO, 0, 0, KIND_ZERO, 0, 0));
      start = cycle + 30;
      for (int s = 0; s < PARTITIONS; s++)
        queue_job(s, meta[6 + 2 * s], int'(meta[22]), (round == 2) ? 2 * 576 : SYMBOL_BEATS, start,
                  (round == 2) ? 7 : 8, 1'b1);
      wait_until(start + 60);
      for (int p = 0; p < PARTITIONS; p++) model_first_beat(p);
      if (round == 1) check_current_all();
      if (round == 2) begin
        scratch_traffic(start + 1400);
        wait_streams_idle(2000);
        for (int c = 0; c < CARRIERS; c++) begin
          wait_delivered(c, 3, 1000);
          check_sections(c, 0, 0, 2);
        end
        break;
      end
      scratch_traffic(start + 900 + random_range(0, 600));

      // a table write meets the reset, and accesses go on while it lasts
      length = (round == 0) ? random_range(8, 16) : 120;
      target = random_range(0, 11);
      fork
        begin
          wait_cycles(random_range(0, 14));
          core_reset(length, 1'b1);
        end
        begin
          scratch_write(target, response);
          if (response == NO_RESPONSE) fail("a table write met a core reset and got no response");
          for (int n = 0; n < 40 && rst_n; n++) wait_cycles(1);
          while (core_reset_edges < 4 && !rst_n) wait_cycles(1);
          if (!rst_n && length >= 40) begin
            register_expect(32'h4, 32'h1, "STATUS during the core reset");
            axi_write(table_address(3, TABLE_ALIAS, 101, 1), 32'hdead_0001, 4'hf, response);
            if (!rst_n) expect_response(response, SLVERR, "table write during the core reset");
            axi_read(table_address(3, TABLE_ALIAS, 101, 0), data, response);
            if (!rst_n) expect_response(response, SLVERR, "table read during the core reset");
            register_expect(register_address(32'h10, 2), 32'(next_cfg[2]), "NEXT_CFG[2] during the core reset");

            // a strobe that the reset must ignore
            if (core_reset_edges > length - 8) fail("bench: the core reset ended before its strobe");
            @(posedge clk_core);
            sym_strobe <= 1'b1;
            repeat (2) @(posedge clk_core);
            sym_strobe <= 1'b0;
          end
        end
      join

      // first control cycle after the reset
      scratch_write(random_range(0, 11), response);
      if (response == NO_RESPONSE) fail("the access after the core reset got no response");
      model_core_reset();
      stop_streams();
      wait_cycles(20);
      register_expect(32'h4, 32'h0, "STATUS after the core reset");
      register_expect(32'h8, symbol_word(), "SYMBOL after the core reset");
      if (symbol_word() != 32'h0) fail("core_reset: a first beat came after the core reset");
      check_current_all();
      for (int k = 0; k < SCRATCH; k++) scratch_check(k, 1'b1);
    end
    for (int k = 0; k < SCRATCH; k++) scratch_check(k, 1'b1);
    register_expect(32'h60, 32'h0, "COUNTS[0]");
  endtask

  // control reset alone in mid-traffic
  task automatic run_control_reset();
    int start;
    int response;
    int target;
    logic [63:0] new_value;
    watchdog_cycles = 30000;
    power_up(16, 8);
    scratch_setup();
    for (int p = 0; p < PARTITIONS; p++) begin
      table_load(p, TABLE_ALIAS, state_b, (p < 2) ? alias_words[128 * p + state_b] : 64'd0);
      table_load(p, TABLE_ALIAS, 0, 64'd0);
    end
    for (int p = 0; p < 2; p++) load_bank(p, TABLE_B, 1'b0);
    for (int p = 0; p < PARTITIONS; p++) set_next(p, TABLE_B, state_b);
    for (int k = 0; k < SCRATCH; k++) if (scratch_table[k] == TABLE_ALIAS) scratch_write(k, response);
    strobe();
    for (int c = 0; c < CARRIERS; c++) begin
      clear_expectations(c);
      if (c == 0) void'(expect_symbol_for(c, number_ahead(c, 0), KIND_FILE, 0, 1, KIND_FILE, 0, 1));
      else void'(expect_symbol_for(c, number_ahead(c, 0), KIND_ZERO, 0, 0, KIND_ZERO, 0, 0));
    end
    start = cycle + 30;
    for (int s = 0; s < PARTITIONS; s++) queue_job(s, meta[6 + 2 * s], int'(meta[22]), 2 * 5 * 192, start, 8, 1'b1);
    wait_until(start + 60);
    for (int p = 0; p < PARTITIONS; p++) model_first_beat(p);
    scratch_traffic(start + 700);

    // a table write cut by the control reset
    target = 5;
    new_value = scratch_new();
    table_write(scratch_partition[target], TABLE_ALIAS, scratch_word[target], new_value, response);
    scratch_written(target, new_value, response);
    new_value = scratch_new();
    axi_write(table_address(scratch_partition[target], TABLE_ALIAS, scratch_word[target], 0), new_value[31:0],
              4'hf, response);
    expect_response(response, OKAY, "low half before the control reset");
    fork
      begin
        axi_write(table_address(scratch_partition[target], TABLE_ALIAS, scratch_word[target], 1),
                  new_value[63:32], 4'hf, response);
        if (response != NO_RESPONSE) $display("control reset: the cut write was answered %0d", response);
        scratch_written(target, new_value, response);
      end
      begin
        wait_cycles(2 * random_range(0, 3));
        control_reset(6);
      end
    join
    for (int p = 0; p < PARTITIONS; p++) next_cfg[p] = 0;

    // first control cycle after the reset
    register_expect(register_address(32'h10, 0), 32'h0, "NEXT_CFG[0] after the control reset");
    for (int p = 1; p < PARTITIONS; p++)
      register_expect(register_address(32'h10, p), 32'h0, $sformatf("NEXT_CFG[%0d]", p));
    register_expect(32'hc, 32'h0, "APPLIED after the control reset");
    wait_cycles(40);
    scratch_check(target, 1'b1);
    scratch_write(target, response);
    expect_response(response, OKAY, "table write after the control reset");
    wait_cycles(40);
    scratch_check(target, 1'b1);
    for (int k = 0; k < SCRATCH; k++) scratch_check(k, 1'b1);

    // streams went on; the next strobe arms bank A, state 0
    wait_streams_idle(3000);
    for (int c = 0; c < CARRIERS; c++) begin
      wait_delivered(c, 5, 2000);
      check_sections(c, 0, 0, 4);
    end
    strobe();
    check_current_all();
    for (int c = 0; c < CARRIERS; c++)
      void'(expect_symbol_for(c, number_ahead(c, 0), KIND_ZERO, 0, 0, KIND_ZERO, 0, 0));
    start = cycle + 30;
    for (int s = 0; s < PARTITIONS; s++) queue_job(s, meta[7 + 2 * s], int'(meta[23]), 2 * 2 * 192, start, 8, 1'b1);
    wait_until(start + 60);
    for (int p = 0; p < PARTITIONS; p++) model_first_beat(p);
    check_current_all();
    wait_streams_idle(2000);
    for (int c = 0; c < CARRIERS; c++) begin
      wait_delivered(c, 7, 2000);
      check_sections(c, 1, 0, 1);
    end
    for (int p = 0; p < PARTITIONS; p++)
      register_expect(register_address(32'h60, p), 32'h0001_0000, $sformatf("COUNTS[%0d]", p));
  endtask

  // minimum-length resets, alone and together, and swept across a table write
  task automatic restart_zero_streams();
    stop_streams();
    for (int s = 0; s < PARTITIONS; s++) begin
      queue_job(s, 32'h600d_0000 + s, MODE_UNIFORM, 2 * 200, cycle + 4, 6, 1'b1);
      queue_job(s, 32'h600d_1000 + s, MODE_UNIFORM, 2 * 200, cycle + 4, 6, 1'b1);
    end
  endtask

  task automatic keep_streams_going();
    for (int s = 0; s < PARTITIONS; s++)
      if (job_count[s] == 0) queue_job(s, random32() | 1, MODE_UNIFORM, 2 * 200, cycle + 4, 6, 1'b1);
  endtask

  task automatic after_reset_checks(int kind);
    if (kind != 0) begin
      for (int p = 0; p < PARTITIONS; p++) next_cfg[p] = 0;
      register_expect(register_address(32'h10, 3), 32'h0, "NEXT_CFG[3] after a control reset");
    end
    wait_cycles(8);
    register_expect(32'h4, 32'h0, "STATUS after a reset");
    register_expect(32'h0, ID_VALUE, "ID after a reset");
    set_next(3, 1, 9);
    register_expect(register_address(32'h10, 3), 32'h109, "NEXT_CFG[3] write after a reset");
    set_next(3, 0, 0);
    for (int k = 0; k < SCRATCH; k++) scratch_check(k, 1'b1);
  endtask

  task automatic run_reset_sweep();
    int response;
    int duration;
    int launch;
    int kinds [9];
    int swap;
    int index;
    int k;
    logic [63:0] new_value;
    string trace;
    watchdog_cycles = 40000;
    power_up(8, 4);
    scratch_setup();
    for (int c = 0; c < CARRIERS; c++) expect_all_zero(c);
    register_expect(32'h0, ID_VALUE, "ID after power-up");
    for (int n = 0; n < SCRATCH; n++) if (scratch_table[n] == TABLE_ALIAS) scratch_write(n, response);
    for (int n = 0; n < SCRATCH; n++) scratch_check(n, 1'b1);
    restart_zero_streams();

    // resets at random points of the traffic
    for (int n = 0; n < 9; n++) kinds[n] = n % 3;
    for (int n = 8; n > 0; n--) begin
      index = random_range(0, n);
      swap = kinds[n];
      kinds[n] = kinds[index];
      kinds[index] = swap;
    end
    for (int n = 0; n < 9; n++) begin
      keep_streams_going();
      scratch_traffic(cycle + random_range(50, 400));
      k = random_range(0, 11);
      fork
        begin
          wait_cycles(random_range(0, 20));
          case (kinds[n])
            0: core_reset(8);
            1: control_reset(4);
            default: both_resets();
          endcase
        end
        begin
          scratch_write(k, response);
          if (kinds[n] == 0 && response == NO_RESPONSE) fail("a table write met a core reset and got no response");
        end
      join
      scratch_write(random_range(0, 11), response);
      if (kinds[n] == 0 && response == NO_RESPONSE) fail("the access after a core reset got no response");
      if (kinds[n] != 1) begin
        model_core_reset();
        restart_zero_streams();
      end
      after_reset_checks(kinds[n]);
    end

    // how long a table write takes
    new_value = scratch_new();
    axi_write(table_address(scratch_partition[0], TABLE_ALIAS, scratch_word[0], 0), new_value[31:0], 4'hf,
              response);
    expect_response(response, OKAY, "low half of the timed write");
    staging_known = 1'b1;
    staging_value = new_value[31:0];
    launch_edge();
    launch = cycle;
    axi_write(table_address(scratch_partition[0], TABLE_ALIAS, scratch_word[0], 1), new_value[63:32], 4'hf,
              response);
    expect_response(response, OKAY, "timed table write");
    scratch_written(0, new_value, response);
    duration = cycle - launch;
    $display("reset_sweep: a table write takes %0d core cycles", duration);

    // sweep each reset across one table write
    for (int kind = 0; kind < 3; kind++) begin
      trace = "";
      for (int offset = 0; offset <= duration + 3; offset += (kind == 0) ? 1 : 2) begin
        k = (offset + kind) % 12;
        keep_streams_going();
        new_value = scratch_new();
        axi_write(table_address(scratch_partition[k], TABLE_ALIAS, scratch_word[k], 0), new_value[31:0], 4'hf,
                  response);
        expect_response(response, OKAY, "low half before a swept reset");
        staging_known = 1'b0;
        fork
          begin
            axi_write(table_address(scratch_partition[k], TABLE_ALIAS, scratch_word[k], 1), new_value[63:32],
                      4'hf, response);
            if (kind == 0 && response == NO_RESPONSE) fail("a table write met a core reset and got no response");
            scratch_written(k, new_value, response);
            trace = {trace, (response == OKAY) ? "O" : (response == SLVERR) ? "S" : "-"};
          end
          begin
            if (kind == 0) begin
              wait_cycles(offset);
              core_reset(8);
            end else begin
              repeat (offset / 2) control_edge();
              if (kind == 1) control_reset(4, 1'b1);
              else both_resets(1'b1);
            end
          end
        join
        if (kind != 1) begin
          model_core_reset();
          restart_zero_streams();
        end
        wait_cycles(8);
        scratch_check(k, 1'b1);
        if (kind != 0) begin
          scratch_write(k, response);
          expect_response(response, OKAY, "table write after a swept reset");
          wait_cycles(30);
          scratch_check(k, 1'b1);
        end
      end
      $display("reset_sweep: %s reset swept across a table write, answers %s",
               (kind == 0) ? "core" : (kind == 1) ? "control" : "both", trace);
    end
    after_reset_checks(1);
    stop_streams();
  endtask

  // core reset alone at both divider phases and in every cycle of a table write, the master launching on the
  // edges that ctrl_phase announces

  // Edge r is the first to sample rst_n high. Streams 0 and 1 send two stray beats at r and r + 1, which
  // must be ignored, and a symbol from r + 2 on.
  task automatic core_reset_first_beat(int length, int beats);
    int release_cycle;
    @(posedge clk_core);
    #2;
    rst_n = 1'b0;
    release_cycle = cycle + length;
    for (int s = 0; s < 2; s++) begin
      queue_job(s, 32'h5a5a_0101 + s, MODE_UNIFORM, 2, release_cycle, 8, 1'b0);
      queue_job(s, 32'h0f1e_2d3c + s, MODE_UNIFORM, beats, release_cycle + 2, 8, 1'b1);
    end
    repeat (length) @(posedge clk_core);
    #2;
    rst_n = 1'b1;
  endtask

  // a strobe whose rising edge is sampled at edge r + delay, driven with the samples
  task automatic core_reset_strobe(int delay);
    @(posedge clk_core);
    #2;
    rst_n = 1'b0;
    strobe_from = cycle + 8 + delay;
    repeat (8) @(posedge clk_core);
    #2;
    rst_n = 1'b1;
    model_core_reset();
    wait_until(strobe_from + 3);
  endtask

  // both resets overlapping, the core's first (order 0) or the control's first (order 1)
  task automatic overlapping_resets(int order);
    control_edge();
    control_edge_time = $time;
    #1;
    if (order == 0) rst_n = 1'b0;
    else axi_aresetn = 1'b0;
    control_reset_count++;
    control_edge();
    #1;
    if (order == 0) axi_aresetn = 1'b0;
    else rst_n = 1'b0;
    repeat (4) control_edge();
    control_edge_time = $time;
    #1;
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    staging_known = 1'b0;
  endtask

  task automatic run_phase_reset();
    int response;
    int duration;
    int launch;
    int k;
    int sequence_index;
    int length;
    int next_value;
    bit clean;
    string trace;
    logic [31:0] data;
    logic [63:0] new_value;
    watchdog_cycles = 30000;
    power_up(8, 4);
    scratch_setup();
    for (int c = 0; c < CARRIERS; c++) expect_all_zero(c);
    for (int n = 0; n < SCRATCH; n++) if (scratch_table[n] == TABLE_ALIAS) scratch_write(n, response);
    restart_zero_streams();

    // how long a table write takes
    new_value = scratch_new();
    axi_write(table_address(scratch_partition[0], TABLE_ALIAS, scratch_word[0], 0), new_value[31:0], 4'hf,
              response);
    expect_response(response, OKAY, "low half of the timed write");
    launch_edge();
    launch = cycle;
    axi_write(table_address(scratch_partition[0], TABLE_ALIAS, scratch_word[0], 1), new_value[63:32], 4'hf,
              response);
    expect_response(response, OKAY, "timed table write");
    scratch_written(0, new_value, response);
    duration = cycle - launch;

    // The reset lands on every core cycle of a table write, so on both divider phases, while the other
    // accesses keep the AXI port busy across it.
    trace = "";
    for (int offset = 0; offset <= duration + 3; offset++) begin
      k = offset % 12;
      keep_streams_going();
      new_value = scratch_new();
      axi_write(table_address(scratch_partition[k], TABLE_ALIAS, scratch_word[k], 0), new_value[31:0], 4'hf,
                response);
      expect_response(response, OKAY, "low half before the core reset");
      staging_known = 1'b0;
      length = (offset % 3 == 0) ? 8 : random_range(8, 14);
      fork
        begin
          launch_edge();
          axi_write(table_address(scratch_partition[k], TABLE_ALIAS, scratch_word[k], 1), new_value[63:32], 4'hf,
                    response);
          if (response != OKAY && response != SLVERR)
            fail($sformatf("table write with a core reset %0d cycles in answered %0d", offset, response));
          clean = 1'b1;
          for (int n = handshake_cycle - 3; n <= cycle; n++) if (reset_low_at[n % 1024]) clean = 1'b0;
          if (clean && response != OKAY)
            fail($sformatf("alias write outside the core reset answered %0d (offset %0d)", response, offset));
          scratch_written(k, new_value, response);
          trace = {trace, (response == OKAY) ? "O" : (response == SLVERR) ? "S" : "-"};
          for (int n = 0; n < 3; n++) begin
            next_value = random_range(0, 511) & 32'h17f;
            set_next(n + 1, next_value >> 8, next_value & 127);
            register_expect(register_address(32'h10, n + 1), 32'(next_value), "NEXT_CFG across a core reset");
            register_expect(32'h0, ID_VALUE, "ID across a core reset");
          end
        end
        begin
          wait_cycles(offset);
          core_reset(length);
        end
      join
      model_core_reset();
      restart_zero_streams();
      wait_cycles(8);
      scratch_check(k, 1'b1);
    end
    $display("phase_reset: core reset swept across a table write of %0d cycles, answers %s", duration, trace);

    // the first beat that counts after a core reset, with nothing armed: number 0, zero beams
    for (int round = 0; round < 2; round++) begin
      stop_streams();
      wait_cycles(400);
      clear_expectations(0);
      loose_order[0] = 1'b0;
      strict_order[0] = 1'b1;
      sequence_index = expect_symbol_for(0, 0, KIND_ZERO, 0, 0, KIND_ZERO, 0, 0);
      control_edge();
      if (round == 1) @(posedge clk_core);
      core_reset_first_beat(8, 2 * 2 * 192);
      model_core_reset();
      wait_streams_idle(1200);
      wait_delivered(0, 2, 1200);
      check_sections(0, sequence_index, 0, 1);
      register_expect(32'h60, 32'h0, "COUNTS[0] after beats straight after the core reset");
      register_expect(32'h64, 32'h0, "COUNTS[1] after beats straight after the core reset");
      register_expect(32'h8, 32'h1, "SYMBOL after the first symbol after the core reset");
    end

    // a strobe rising at r + 1 is ignored, one rising at r + 2 counts
    expect_all_zero(0);
    set_next(0, 1, 21);
    core_reset_strobe(1);
    wait_cycles(8);
    register_expect(32'h8, 32'h0, "SYMBOL after a strobe rising at r + 1");
    check_current_all();
    core_reset_strobe(2);
    for (int p = 0; p < PARTITIONS; p++) begin
      armed_valid[p] = 1'b1;
      armed_bank[p] = (next_cfg[p] >> 8) & 1;
      armed_state[p] = next_cfg[p] & 127;
    end
    wait_cycles(8);
    register_expect(32'h8, 32'h0, "SYMBOL after a strobe rising at r + 2");
    check_current_all();

    // both resets overlapping in either order, then traffic on the announced edges
    for (int order = 0; order < 2; order++) begin
      restart_zero_streams();
      scratch_traffic(cycle + random_range(50, 200));
      overlapping_resets(order);
      for (int p = 0; p < PARTITIONS; p++) next_cfg[p] = 0;
      model_core_reset();
      after_reset_checks(1);
    end
    stop_streams();
  endtask

  // The numbering rules seen in SYMBOL, with single first beats. A first beat alone takes a new number, and one
  // of the other polarization up to 127 cycles later shares it. A later first beat of the same polarization
  // takes a new number and waits in its place, and first beats of both in one cycle share one. The numbers
  // count modulo 128.
  task automatic first_beat_at(int stream, int sampled);
    queue_job(stream, 32'h6b0b_0000 + sampled, MODE_UNIFORM, 1, sampled - 1, 8, 1'b1);
  endtask

  task automatic number_rules();
    int base2;
    int base3;
    int start;
    logic [31:0] word;
    logic [31:0] expected;
    register_read(32'h8, word);
    base2 = int'(word[22:16]);
    base3 = int'(word[30:24]);
    start = cycle + 20;
    first_beat_at(4, start);
    first_beat_at(5, start + PARTNER_CYCLES);
    first_beat_at(5, start + 400);
    first_beat_at(4, start + 400 + PARTNER_CYCLES + 1);
    first_beat_at(4, start + 800);
    first_beat_at(5, start + 800);
    first_beat_at(4, start + 1200);
    first_beat_at(4, start + 1205);
    first_beat_at(5, start + 1330);
    for (int n = 0; n < 130; n++) begin
      first_beat_at(6, cycle + 3);
      wait_cycles(3);
    end
    wait_until(start + 1500);
    expected = {1'b0, 7'((base3 + 130) % 128), 1'b0, 7'((base2 + 6) % 128), word[15:0]};
    register_expect(32'h8, expected, "SYMBOL after the numbering rules on carriers 2 and 3");
    if (symbol_word() != expected) fail($sformatf("bench: the numbering model gives SYMBOL %h", symbol_word()));
  endtask

  // register map
  task automatic run_registers();
    int sequence_index;
    int response;
    int write_response;
    int read_response;
    int start;
    int duration;
    int launch;
    int outcome;
    int last_outcome;
    int refused_seen;
    int old_seen;
    int new_seen;
    logic [31:0] data;
    logic [63:0] value;
    logic [63:0] expected;
    watchdog_cycles = 60000;
    power_up(16, 8);

    // identity and reset values
    register_expect(32'h0, ID_VALUE, "ID");
    register_expect(32'h4, 32'h0, "STATUS");
    register_expect(32'h8, 32'h0, "SYMBOL");
    register_expect(32'hc, 32'h0, "APPLIED");
    for (int p = 0; p < PARTITIONS; p++) begin
      register_expect(register_address(32'h10, p), 32'h0, $sformatf("NEXT_CFG[%0d] after reset", p));
      register_expect(register_address(32'h40, p), 32'h0, $sformatf("CURRENT[%0d] after reset", p));
      register_expect(register_address(32'h60, p), 32'h0, $sformatf("COUNTS[%0d] after reset", p));
    end
    for (int c = 0; c < CARRIERS; c++)
      register_expect(register_address(32'h80, c), 32'h0, $sformatf("JOIN_DISCARDS[%0d] after reset", c));

    // framing errors: stray beats after reset, in_first while incomplete, in_first after beat 0
    queue_job(0, 32'h1111_2222, MODE_UNIFORM, 3, cycle + 4, 8, 1'b0);
    queue_job(0, 32'h3333_4444, MODE_UNIFORM, 20, cycle + 4, 6, 1'b1);
    queue_job(0, 32'h5555_6666, MODE_UNIFORM, 1, cycle + 4, 8, 1'b1);
    queue_job(0, 32'h7777_8888, MODE_UNIFORM, 2, cycle + 4, 8, 1'b1);
    wait_streams_idle(200);
    wait_cycles(30);
    register_expect(32'h60, 32'h0003_0000, "COUNTS[0] after three framing errors");
    register_expect(32'h40, 32'h0, "CURRENT[0] after first beats with nothing armed");

    // NEXT_CFG fields, partition decode and strobes, with responses held off
    response_delay_max = 4;
    for (int p = 0; p < PARTITIONS; p++) begin
      register_write(register_address(32'h10, p), 32'hffff_ffff);
      register_expect(register_address(32'h10, p), 32'h17f, $sformatf("NEXT_CFG[%0d] all ones", p));
    end
    for (int p = 0; p < PARTITIONS; p++) set_next(p, p % 2, 7 * p + 3);
    for (int p = 0; p < PARTITIONS; p++)
      register_expect(register_address(32'h10, p), 32'(next_cfg[p]), $sformatf("NEXT_CFG[%0d]", p));
    axi_write(20'h10, 32'h0000_0055, 4'h1, response);
    expect_response(response, SLVERR, "NEXT_CFG write with wstrb 1");
    axi_write(20'h10, 32'h0000_0055, 4'h7, response);
    expect_response(response, SLVERR, "NEXT_CFG write with wstrb 7");
    register_expect(32'h10, 32'(next_cfg[0]), "NEXT_CFG[0] after refused writes");
    response_delay_max = 0;
    axi_write_read(20'h14, 32'h0000_0122, write_response, data, read_response);
    expect_response(write_response, OKAY, "write launched with a read");
    expect_response(read_response, OKAY, "read launched with a write");
    if (data !== 32'h122) fail($sformatf("read launched with a write returns %h, the write goes first", data));
    set_next(1, 1, 10);
    strobe();
    register_expect(32'h8, 32'h0000_0003, "SYMBOL after three first beats on rx0 and a strobe");
    register_expect(32'hc, 32'h0, "APPLIED after arming");
    check_current_all();
    strobe();
    register_expect(32'hc, 32'hff, "APPLIED after the second strobe");
    check_current_all();
    register_write(32'hc, 32'h0000_0005);
    register_expect(32'hc, 32'hfa, "APPLIED after clearing bits 0 and 2");
    register_write(32'hc, 32'hffff_ff00);
    register_expect(32'hc, 32'hfa, "APPLIED after writing zeros to its bits");
    register_write(32'hc, 32'h0000_00fa);
    register_expect(32'hc, 32'h0, "APPLIED cleared");

    // unmapped addresses
    for (int n = 0; n < 5; n++) begin
      int address;
      address = (n == 0) ? 32'h30 : (n == 1) ? 32'h3c : (n == 2) ? 32'h90 : (n == 3) ? 32'h1000 : 32'h7fffc;
      axi_read(20'(address), data, response);
      expect_response(response, SLVERR, $sformatf("read of unmapped %h", address));
      if (data !== 32'h0) fail($sformatf("read of unmapped %h returns %h", address, data));
      axi_write(20'(address), 32'h1234_5678, 4'hf, response);
      expect_response(response, SLVERR, $sformatf("write of unmapped %h", address));
    end

    // bank A current and armed everywhere again, then the numbering rules on carriers 2 and 3
    for (int p = 0; p < PARTITIONS; p++) set_next(p, 0, p);
    for (int n = 0; n < 2; n++) begin
      strobe();
      wait_cycles(2);
    end
    register_expect(32'h8, 32'h0000_0003, "SYMBOL after strobes");
    check_current_all();
    number_rules();

    // table window: partition decode and read-back of the idle bank B
    response_delay_max = 3;
    for (int p = 0; p < PARTITIONS; p++) table_load(p, TABLE_B, 200, {32'hb0b0_0000 | p, 32'h5a5a_0000 | p});
    for (int p = 0; p < PARTITIONS; p++) begin
      table_read(p, TABLE_B, 200, value, response);
      expect_response(response, OKAY, "read-back of the idle bank");
      if (value !== {32'hb0b0_0000 | p, 32'h5a5a_0000 | p})
        fail($sformatf("idle bank of partition %0d reads back %h", p, value));
    end

    response_delay_max = 0;

    // halves: the high half comes from the last low-half read
    table_read(2, TABLE_B, 200, value, response);
    table_load(2, TABLE_B, 200, 64'h0123_4567_89ab_cdef);
    axi_read(table_address(2, TABLE_B, 200, 1), data, response);
    expect_response(response, OKAY, "high half read");
    if (data !== 32'hb0b0_0002) fail($sformatf("high half read returns %h, not the kept %h", data, 32'hb0b0_0002));
    table_read(2, TABLE_B, 200, value, response);
    if (value !== 64'h0123_4567_89ab_cdef) fail($sformatf("table word reads %h after a write", value));

    // strobes and address bits
    axi_write(table_address(4, TABLE_B, 201, 0), 32'h1111_1111, 4'hf, response);
    expect_response(response, OKAY, "low half write");
    axi_write(table_address(4, TABLE_B, 201, 0), 32'h2222_2222, 4'h3, response);
    expect_response(response, SLVERR, "low half write with wstrb 3");
    axi_write(table_address(4, TABLE_B, 201, 1) | 20'h3, 32'h3333_3333, 4'hf, response);
    expect_response(response, OKAY, "high half write with address bits 1:0 set");
    staging_known = 1'b1;
    staging_value = 32'h1111_1111;
    table_read(4, TABLE_B, 201, value, response);
    if (value !== 64'h3333_3333_1111_1111) fail($sformatf("word after a refused low half reads %h", value));
    axi_write(table_address(4, TABLE_B, 201, 1), 32'h4444_4444, 4'he, response);
    expect_response(response, SLVERR, "high half write with wstrb e");
    table_read(4, TABLE_B, 201, value, response);
    if (value !== 64'h3333_3333_1111_1111) fail("a refused high half write landed");

    // refused table accesses
    axi_write(table_address(4, TABLE_A, 201, 1), 32'h5555_5555, 4'hf, response);
    expect_response(response, SLVERR, "write to the current bank");
    axi_read(table_address(4, TABLE_A, 201, 0), data, response);
    expect_response(response, SLVERR, "read of the current bank");
    if (data !== 32'h0) fail("a refused table read returns data");
    axi_write(table_address(4, 3, 201, 1), 32'h5555_5555, 4'hf, response);
    expect_response(response, SLVERR, "write to table 3");
    axi_read(table_address(4, 3, 201, 0), data, response);
    expect_response(response, SLVERR, "read of table 3");
    axi_write(table_address(4, TABLE_B, 201, 1) | 20'h800, 32'h5555_5555, 4'hf, response);
    expect_response(response, SLVERR, "write with address bit 11 set");
    axi_read(table_address(4, TABLE_B, 201, 0) | 20'h2000, data, response);
    expect_response(response, SLVERR, "read with address bit 13 set");
    axi_write(table_address(4, TABLE_ALIAS, 130, 1), 32'h5555_5555, 4'hf, response);
    expect_response(response, SLVERR, "alias write above word 127");
    axi_read(table_address(4, TABLE_ALIAS, 200, 0), data, response);
    expect_response(response, SLVERR, "alias read above word 127");
    table_read(4, TABLE_B, 201, value, response);
    if (value !== 64'h3333_3333_1111_1111) fail("a refused access changed the table");

    // a steering write against the strobe that arms its bank (partition 6)
    staging_known = 1'b0;
    table_load(6, TABLE_B, 210, 64'h0);
    new_seen = 0;
    refused_seen = 0;
    last_outcome = OKAY;
    launch_edge();
    launch = cycle;
    axi_write(table_address(6, TABLE_B, 210, 1), 32'h0, 4'hf, response);
    duration = cycle - launch;
    for (int offset = -duration - 4; offset <= 8; offset += 2) begin
      for (int p = 0; p < PARTITIONS; p++) set_next(p, 0, 5);
      strobe();
      wait_cycles(4);
      strobe();
      wait_cycles(10);
      table_load(6, TABLE_B, 210, 64'h0);
      set_next(6, 1, 6);
      value = {16'(offset + 100), 48'h0000_aaaa_bbbb};
      axi_write(table_address(6, TABLE_B, 210, 0), value[31:0], 4'hf, response);
      staging_known = 1'b0;
      start = cycle + 30;
      fork
        begin
          wait_until(start - 1);
          @(posedge clk_core);
          sym_strobe <= 1'b1;
          repeat (2) @(posedge clk_core);
          sym_strobe <= 1'b0;
        end
        begin
          wait_until(start + offset - 1);
          axi_write(table_address(6, TABLE_B, 210, 1), value[63:32], 4'hf, response);
        end
      join
      wait_cycles(4);
      for (int p = 0; p < PARTITIONS; p++) begin
        if (armed_valid[p]) model_apply(p);
        armed_valid[p] = 1'b1;
        armed_bank[p] = (next_cfg[p] >> 8) & 1;
        armed_state[p] = next_cfg[p] & 127;
      end
      for (int p = 0; p < PARTITIONS; p++) set_next(p, 0, 5);
      strobe();
      strobe();
      wait_cycles(10);
      table_read(6, TABLE_B, 210, expected, read_response);
      expect_response(read_response, OKAY, "read-back after the strobe sweep");
      if (response == OKAY && expected !== value) fail($sformatf("write answered OKAY at offset %0d did not land", offset));
      if (response == SLVERR && expected !== 64'h0) fail($sformatf("write answered SLVERR at offset %0d landed", offset));
      if (response == OKAY) new_seen++;
      else refused_seen++;
      if (last_outcome == SLVERR && response == OKAY) fail("a later write got OKAY after an earlier one was refused");
      last_outcome = response;
    end
    $display("registers: strobe sweep %0d accepted, %0d refused", new_seen, refused_seen);
    if (new_seen == 0 || refused_seen == 0) fail("the strobe sweep did not span the arming cycle");

    // alias write against the symbol-start read (partition 0, carrier 0)
    for (int p = 0; p < PARTITIONS; p++) set_next(p, 0, 5);
    strobe();
    strobe();
    load_bank(0, TABLE_B, 1'b0);
    table_load(1, TABLE_ALIAS, state_b, 64'd0);
    set_next(0, 1, state_b);
    set_next(1, 1, state_b);
    clear_expectations(0);
    old_seen = 0;
    new_seen = 0;
    last_outcome = 2;
    for (int offset = -duration - 4; offset <= 6; offset += 2) begin
      table_load(0, TABLE_ALIAS, state_b, 64'd0);
      expected = alias_words[state_b];
      axi_write(table_address(0, TABLE_ALIAS, state_b, 0), expected[31:0], 4'hf, response);
      expect_response(response, OKAY, "alias low half");
      staging_known = 1'b0;
      strobe();
      sequence_index = expect_symbol_for(0, number_ahead(0, 0), KIND_EITHER, 0, 1, KIND_ZERO, 0, 0);
      start = cycle + 30;
      queue_job(0, meta[6], int'(meta[22]), 2 * 192 + 2, start, 8, 1'b1);
      queue_job(1, meta[8], int'(meta[22]), 2 * 192 + 2, start, 8, 1'b1);
      wait_until(start + offset - 1);
      axi_write(table_address(0, TABLE_ALIAS, state_b, 1), expected[63:32], 4'hf, response);
      expect_response(response, OKAY, "alias write against the symbol start");
      wait_until(start + 60);
      model_first_beat(0);
      model_first_beat(1);
      wait_delivered(0, sequence_index + 1, 1500);
      outcome = either_outcome[0][sequence_index * SECTIONS];
      if (outcome == 3 || outcome == 0) fail($sformatf("alias sweep offset %0d: section 0 matches neither word", offset));
      if (outcome == 1) old_seen++;
      if (outcome == 2) new_seen++;
      if (last_outcome == 1 && outcome == 2) fail("a later alias write was seen by the symbol start");
      last_outcome = outcome;
      table_read(0, TABLE_ALIAS, state_b, value, response);
      if (value !== expected) fail($sformatf("alias write at offset %0d did not land (%h)", offset, value));
      wait_streams_idle(600);
    end
    $display("registers: alias sweep %0d new word, %0d old word", new_seen, old_seen);
    if (new_seen == 0 || old_seen == 0) fail("the alias sweep did not span the symbol-start read");
    wait_cycles(30);
    register_expect(32'h60, 32'((3 + new_seen + old_seen) << 16), "COUNTS[0] at the end");
    register_expect(32'h64, 32'((new_seen + old_seen - 1) << 16), "COUNTS[1] at the end");
  endtask

  // status sample point and a discard run that ends at a held pair

  // Carrier 1 with polarization 1 100 cycles late. Polarization 0 then reads each section at its neighbour's
  // pace and has about 100 cycles less slack, so a stall of 145 cycles in section 2 drops section 4 on
  // polarization 0 alone. The framer stalls again from the last beat of section 3 until after section 5 of
  // both halves has reached the join, so the discard run over polarization 1's section 4 ends at a matched
  // pair that waits behind a full output register.
  task automatic held_pair_discard();
    int number;
    int sequence_index;
    int start;
    int section_start;
    int late;
    int release_cycle;
    logic [31:0] counts0;
    logic [31:0] counts1;
    logic [31:0] discards;
    late = 100;
    clear_expectations(1);
    strict_order[1] = 1'b0;
    number = number_ahead(1, 0);
    sequence_index = expect_symbol_for(1, number, KIND_ZERO, 0, 0, KIND_ZERO, 0, 0);
    start = cycle + 30;
    queue_job(2, 32'h7e57_0002, MODE_UNIFORM, 8 * 2 * 192, start, 8, 1'b1);
    queue_job(3, 32'h7e57_0003, MODE_UNIFORM, 8 * 2 * 192, start + late, 8, 1'b1);

    // section 5 of polarization 1 reaches the join about 26 cycles after its last beat at rx3
    release_cycle = start + late + 2 * section_end_subcarrier[5] + 26 + 30;
    hold_user[1] = (number << 9) | (3 << 4) | (L - 1);
    hold_beat[1] = section_beats[3] - 2;
    hold_until[1] = release_cycle;

    wait_section(1, sequence_index, 2, 4000, section_start);
    if (section_start < 0) begin
      fail("fh1 section 2 never started");
      return;
    end
    stall_from[1] = section_start + 20;
    stall_until[1] = section_start + 20 + 145;
    wait_until(release_cycle + 10);
    if (hold_user[1] >= 0) fail("the framer stall after section 3 never started");
    wait_streams_idle(2000);
    wait_delivered(1, 7, 2000);
    check_sections(1, sequence_index, 0, 3);
    check_sections(1, sequence_index, 5, 7);
    if (delivered[1][sequence_index * SECTIONS + 4]) fail("fh1 delivered section 4, which a half dropped");

    // section 5 leaves in the cycle after the release, so both of its halves were waiting at the join
    if (section_start_cycle[1][sequence_index * SECTIONS + 5] > release_cycle + 2)
      fail($sformatf("fh1 section 5 starts %0d cycles after the release, it was not held at the join",
                     section_start_cycle[1][sequence_index * SECTIONS + 5] - release_cycle));
    register_read(register_address(32'h60, 2), counts0);
    register_read(register_address(32'h60, 3), counts1);
    register_read(register_address(32'h80, 1), discards);
    $display("status_sample: held pair, COUNTS %h %h, JOIN_DISCARDS %h, section 5 %0d cycles after the release",
             counts0, counts1, discards, section_start_cycle[1][sequence_index * SECTIONS + 5] - release_cycle);
    if (counts0 != 32'h1 || counts1 != 32'h0)
      fail($sformatf("COUNTS[2] %h and COUNTS[3] %h, expected one drop of polarization 0 alone", counts0, counts1));
    if (discards != 32'h1) fail($sformatf("JOIN_DISCARDS[1] is %h after one discard run", discards));
  endtask

  // Each trial launches a read on a control edge and makes the status change around its address handshake,
  // one core edge later in each trial. The trace gives the handshake edge minus the sampling edge of the
  // event, and o or n for the old or new value read.
  task automatic counts_sample_sweep();
    int base;
    int sampled;
    int distance;
    int response;
    int broken;
    int expected;
    bit reached [9];
    logic [31:0] data;
    string trace;

    // a first beat opens a symbol on stream 0, and every later first beat breaks it
    queue_job(0, 32'h5a17_0000, MODE_UNIFORM, 1, cycle + 2, 8, 1'b1);
    wait_cycles(20);
    broken = 0;
    trace = "";
    for (int n = 0; n < 9; n++) reached[n] = 1'b0;
    for (int offset = 1; offset <= 9; offset++) begin
      wait_cycles(12);
      control_edge();
      control_edge_time = $time;
      base = cycle;
      queue_job(0, 32'h5a17_0000 + offset, MODE_UNIFORM, 1, base + offset, 8, 1'b1);
      control_edge();
      control_edge_time = $time;
      axi_read(register_address(32'h60, 0), data, response);
      expect_response(response, OKAY, "COUNTS[0] read");
      sampled = base + offset + 1;
      distance = handshake_cycle - sampled;
      expected = broken + ((distance >= 2) ? 1 : 0);
      broken++;
      if (data !== 32'(expected << 16))
        fail($sformatf("COUNTS[0] reads %h with the handshake %0d edges after rx0 sampled a framing error, expected %h",
                       data, distance, 32'(expected << 16)));
      if (distance >= -4 && distance <= 4) reached[distance + 4] = 1'b1;
      trace = {trace, $sformatf(" %0d%s", distance, (data[31:16] == 16'(broken)) ? "n" : "o")};
    end
    $display("status_sample: COUNTS[0] against a framing error,%s", trace);
    for (int n = -1; n <= 4; n++)
      if (!reached[n + 4]) fail($sformatf("the COUNTS sweep has no handshake %0d edges after the framing error", n));
    wait_cycles(12);
    register_expect(register_address(32'h60, 0), 32'(broken << 16), "COUNTS[0] after the sweep");
  endtask

  // SYMBOL against a first beat. The input pipeline registers a first beat at the edge that samples it at rx,
  // and symbol timing advances the carrier's next number at the edge after, so SYMBOL shows the new number
  // exactly when rx sampled the first beat at e - 1 or earlier. The trials take turns on carrier 2's two
  // polarizations, 300 cycles apart, so that every first beat takes a new number.
  task automatic symbol_sample_sweep();
    int base;
    int sampled;
    int distance;
    int response;
    int stream;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] expected;
    bit reached [9];
    logic [31:0] data;
    string trace;
    trace = "";
    for (int n = 0; n < 9; n++) reached[n] = 1'b0;
    for (int offset = 1; offset <= 9; offset++) begin
      stream = 4 + offset % 2;
      wait_cycles(300);
      control_edge();
      control_edge_time = $time;
      base = cycle;
      old_word = symbol_word();
      new_word = old_word;
      new_word[22:16] = 7'(number_ahead(2, 1));
      first_beat_at(stream, base + offset + 1);
      control_edge();
      control_edge_time = $time;
      axi_read(20'h8, data, response);
      expect_response(response, OKAY, "SYMBOL read");
      sampled = base + offset + 1;
      distance = handshake_cycle - sampled;
      expected = (distance >= 1) ? new_word : old_word;
      if (data !== expected)
        fail($sformatf("SYMBOL reads %h with the handshake %0d edges after rx%0d sampled a first beat, expected %h",
                       data, distance, stream, expected));
      if (distance >= -4 && distance <= 4) reached[distance + 4] = 1'b1;
      trace = {trace, $sformatf(" %0d%s", distance, (data == new_word) ? "n" : "o")};
      wait_cycles(12);
      if (symbol_word() != new_word) fail("bench: the sweep's first beat took no new number");
    end
    $display("status_sample: SYMBOL against a first beat,%s", trace);
    for (int n = -1; n <= 4; n++)
      if (!reached[n + 4]) fail($sformatf("the SYMBOL sweep has no handshake %0d edges after the first beat", n));
    wait_cycles(12);
    register_expect(32'h8, symbol_word(), "SYMBOL after the sweep");
  endtask

  // CURRENT against a strobe. NEXT_CFG changes before every trial, so each strobe changes the current or the
  // armed configuration of every partition. The strobe is detected one edge after sym_strobe is sampled,
  // cfg_strobe leaves its register at that edge, and the partition's port register and status register take
  // it at the next two, so CURRENT shows the strobe exactly when sym_strobe was first sampled high at e - 3 or
  // earlier.
  task automatic current_sample_sweep();
    int base;
    int sampled;
    int distance;
    int response;
    int partition;
    bit reached [9];
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    string trace;
    trace = "";
    for (int n = 0; n < 9; n++) reached[n] = 1'b0;
    for (int offset = 1; offset <= 9; offset++) begin
      partition = (offset - 1) % PARTITIONS;
      for (int p = 0; p < PARTITIONS; p++) set_next(p, offset % 2, (17 * offset + p) & 127);
      wait_cycles(12);
      control_edge();
      control_edge_time = $time;
      base = cycle;
      strobe_from = base + offset;
      control_edge();
      control_edge_time = $time;
      old_value = current_word(partition);
      axi_read(register_address(32'h40, partition), data, response);
      expect_response(response, OKAY, "CURRENT read");
      model_strobe();
      new_value = current_word(partition);
      if (old_value == new_value) fail($sformatf("bench: the strobe leaves CURRENT[%0d] at %h", partition, old_value));
      sampled = strobe_from + 1;
      distance = handshake_cycle - sampled;
      if (data !== ((distance >= 3) ? new_value : old_value))
        fail($sformatf("CURRENT[%0d] reads %h with the handshake %0d edges after sym_strobe was first sampled high, expected %h",
                       partition, data, distance, (distance >= 3) ? new_value : old_value));
      if (distance >= -4 && distance <= 4) reached[distance + 4] = 1'b1;
      trace = {trace, $sformatf(" %0d%s", distance, (data == new_value) ? "n" : "o")};
    end
    $display("status_sample: CURRENT against a strobe,%s", trace);
    for (int n = -1; n <= 4; n++)
      if (!reached[n + 4]) fail($sformatf("the CURRENT sweep has no handshake %0d edges after the strobe", n));
    wait_cycles(12);
    check_current_all();
  endtask

  // JOIN_DISCARDS against a discard run on carrier 3. In each trial one half sends section 0 of a symbol that
  // the other half never has, which waits at the join with nothing opposite and is discarded as lone after 160
  // cycles. The other half's section 0 of the next symbol comes later, the first half follows with it within
  // the 127 cycles that give it the same number, and their joined beats end the run. The lone section's first
  // beat reaches the join's input slice 24 edges after rx samples its last beat, its wait reaches 160 at edge
  // 184 after that sample, and the counter steps at the next edge. JOIN_DISCARDS therefore shows the run
  // exactly when rx sampled the lone section's last beat at e - 185 or earlier.
  task automatic discards_sample_sweep();
    int base;
    int start;
    int sampled;
    int distance;
    int response;
    int expected;
    int newer;
    int older;
    int number;
    bit reached [9];
    logic [31:0] data;
    string trace;
    clear_expectations(3);
    strict_order[3] = 1'b0;
    register_expect(register_address(32'h80, 3), 32'h0, "JOIN_DISCARDS[3] before the sweep");
    trace = "";
    for (int n = 0; n < 9; n++) reached[n] = 1'b0;
    for (int offset = 1; offset <= 9; offset++) begin
      newer = offset % 2;
      older = 1 - newer;
      number = number_ahead(3, 0);
      void'(expect_symbol_for(3, number + 1, KIND_ZERO, 0, 0, KIND_ZERO, 0, 0));
      control_edge();
      control_edge_time = $time;
      base = cycle + 740;
      start = base + offset - 185 + 300 - 2 * 192;

      // the older half's lone section (number n), 300 cycles ahead, then both halves' sections of n + 1
      queue_job(6 + older, 32'h5d15_0100 + offset, MODE_UNIFORM, 2 * 192, start - 300, 8, 1'b1);
      queue_job(6 + older, 32'h5d15_0200 + offset, MODE_UNIFORM, 2 * 192, start + 100, 8, 1'b1);
      queue_job(6 + newer, 32'h5d15_0400 + offset, MODE_UNIFORM, 2 * 192, start, 8, 1'b1);

      do control_edge(); while (cycle < base);
      control_edge_time = $time;
      if (cycle != base) fail($sformatf("bench: discard trial %0d reached its base at cycle %0d, not %0d", offset, cycle,
                                        base));
      if (number_ahead(3, 0) != (number + 2) % 128)
        fail($sformatf("bench: discard trial %0d numbered the sections %0d to %0d", offset, number,
                       number_ahead(3, 0) - 1));
      control_edge();
      control_edge_time = $time;
      axi_read(register_address(32'h80, 3), data, response);
      expect_response(response, OKAY, "JOIN_DISCARDS read");
      sampled = start - 300 + 2 * 192;
      distance = handshake_cycle - sampled;
      expected = offset - 1 + ((distance >= 185) ? 1 : 0);
      if (data !== 32'(expected))
        fail($sformatf("JOIN_DISCARDS[3] reads %h with the handshake %0d edges after rx%0d sampled the last beat of the lone section, expected %h",
                       data, distance, 6 + older, 32'(expected)));
      if (distance >= 181 && distance <= 189) reached[distance - 181] = 1'b1;
      trace = {trace, $sformatf(" %0d%s", distance, (data == 32'(offset)) ? "n" : "o")};
      wait_streams_idle(1000);
      wait_delivered(3, offset, 1000);
    end
    $display("status_sample: JOIN_DISCARDS against a discard run,%s", trace);
    for (int n = 184; n <= 189; n++)
      if (!reached[n - 181]) fail($sformatf("the JOIN_DISCARDS sweep has no handshake %0d edges after the last beat", n));
    register_expect(register_address(32'h80, 3), 32'h9, "JOIN_DISCARDS[3] after the sweep");
  endtask

  // The same sweep for STATUS bit 0, once across the first edge that samples rst_n low and once across the
  // first that samples it high again, with the core reset at its minimum length of 8 cycles.
  task automatic reset_sample_sweep();
    int base;
    int sampled;
    int distance;
    int response;
    bit expected;
    bit reached [9];
    logic [31:0] data;
    string trace;
    string level;
    for (int release_side = 0; release_side < 2; release_side++) begin
      level = release_side ? "high" : "low";
      trace = "";
      for (int n = 0; n < 9; n++) reached[n] = 1'b0;
      for (int offset = 1; offset <= 9; offset++) begin
        wait_cycles(12);
        if (release_side) begin
          @(posedge clk_core);
          #2;
          rst_n = 1'b0;
          wait_cycles(8);
        end
        control_edge();
        control_edge_time = $time;
        base = cycle;
        fork
          begin
            repeat (offset) @(posedge clk_core);
            #2;
            rst_n = release_side ? 1'b1 : 1'b0;
            if (!release_side) begin
              repeat (8) @(posedge clk_core);
              #2;
              rst_n = 1'b1;
            end
          end
          begin
            control_edge();
            control_edge_time = $time;
            axi_read(20'h4, data, response);
          end
        join
        expect_response(response, OKAY, "STATUS read");
        model_core_reset();
        sampled = base + 1;
        while (sampled < cycle && reset_low_at[sampled % 1024] == release_side) sampled++;
        if (sampled != base + offset + 1) fail($sformatf("bench: rst_n changed at edge %0d instead of %0d", sampled,
                                                         base + offset + 1));
        distance = handshake_cycle - sampled;
        expected = reset_low_at[(handshake_cycle - 3) % 1024];
        if (data !== 32'(expected))
          fail($sformatf("STATUS reads %h with the handshake %0d edges after rst_n was first sampled %s, expected %h",
                         data, distance, level, 32'(expected)));
        if (distance >= -4 && distance <= 4) reached[distance + 4] = 1'b1;
        trace = {trace, $sformatf(" %0d%s", distance, (data[0] != release_side) ? "n" : "o")};
      end
      $display("status_sample: STATUS against rst_n going %s,%s", level, trace);
      for (int n = -1; n <= 4; n++)
        if (!reached[n + 4])
          fail($sformatf("the STATUS sweep has no handshake %0d edges after rst_n went %s", n, level));
    end
    wait_cycles(12);
    register_expect(32'h4, 32'h0, "STATUS after the sweep");
    register_expect(32'h8, symbol_word(), "SYMBOL after the sweep");
    check_current_all();
  endtask

  task automatic run_status_sample();
    watchdog_cycles = 30000;
    power_up(16, 8);
    for (int c = 0; c < CARRIERS; c++) begin
      clear_expectations(c);
      strict_order[c] = 1'b0;
    end
    held_pair_discard();
    counts_sample_sweep();
    discards_sample_sweep();
    current_sample_sweep();
    symbol_sample_sweep();
    reset_sample_sweep();
  endtask

  // main
  initial begin
    for (int s = 0; s < PARTITIONS; s++) begin
      rx_valid[s] = 1'b0;
      rx_first[s] = 1'b0;
      rx_data[s] = '0;
      job_head[s] = 0;
      job_count[s] = 0;
      job_busy[s] = 1'b0;
      stream_stop[s] = 1'b0;
      next_cfg[s] = 0;
    end
    for (int c = 0; c < CARRIERS; c++) begin
      fh_ready[c] = 1'b1;
      ready_mode[c] = 8;
      stall_from[c] = 0;
      stall_until[c] = 0;
      hold_user[c] = -1;
      hold_cycles[c] = 0;
      monitor_in_beam[c] = 1'b0;
      monitor_hold[c] = 1'b0;
      loose_order[c] = 1'b0;
      strict_order[c] = 1'b0;
      clear_expectations(c);
    end
    model_core_reset();
    forget_inputs();
    for (int c = 0; c < CARRIERS; c++) begin
      number_next[c] = 0;
      number_waiting[c] = 1'b0;
      ready_low_edge[c] = -1;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng_state = xorshift(32'h9e37_79b9 ^ seed) | 1;

    // vectors
    $readmemh({CASES, "meta.hex"}, meta);
    $readmemh({CASES, "steer_a.hex"}, steer_a);
    $readmemh({CASES, "steer_b.hex"}, steer_b);
    $readmemh({CASES, "steer_b_decoy.hex"}, steer_decoy);
    $readmemh({CASES, "alias.hex"}, alias_words);
    if (meta[0] != 32'(L)) begin
      $display("vectors were made for %0d beams, the package has %0d", meta[0], L);
      fail("vectors do not match BEAMS");
      finish_bench();
    end
    steer_words = int'(meta[1]);
    state_a = int'(meta[2]);
    state_b = int'(meta[3]);
    rewrite_modulus = int'(meta[4]);
    rewrite_residue = int'(meta[5]);
    symbol_out_beats = 0;
    for (int k = 0; k < SECTIONS; k++) begin
      section_beats[k] = (28 * section_prbs(k) + 15) / 16;
      section_base[k] = symbol_out_beats;
      symbol_out_beats += L * section_beats[k];
      section_end_subcarrier[k] = ((k == 0) ? 0 : section_end_subcarrier[k - 1]) + 12 * section_prbs(k);
    end
    for (int s = 0; s < PARTITIONS; s++)
      for (int d = 0; d < 2; d++)
        for (int k = 0; k < 2; k++) begin
          int base;
          base = ((s * 2 + d) * 2 + k) * EXPECT_MAX;
          $readmemh($sformatf("%sexpect_s%0d_d%0d_%s.hex", CASES, s, d, (k == 1) ? "b" : "a"), expect_mem, base,
                    base + symbol_out_beats - 1);
        end
    $display("beamspace_combiner_tb: test %s, period %0d ps, seed %0d, %0d beams", test_name, period_ps, seed, L);

    case (test_name)
      "workload": run_workload();
      "realign": run_realign();
      "reset_drop": run_reset_drop();
      "reset_skew": run_reset_skew();
      "reset_skew_sweep": run_reset_skew_sweep();
      "reset_skew_long": run_reset_skew_long();
      "repeat_number": run_repeat_number();
      "stray_first": run_stray_first();
      "reset_between": run_reset_between();
      "alone_polarization": run_alone_polarization();
      "lone_marker": run_lone_marker();
      "marker_key": run_marker_key();
      "reset_release": run_reset_release();
      "marker_late_copy": run_marker_late_copy();
      "alias_reset": run_alias_reset();
      "idle_carrier": run_idle_carrier();
      "core_reset": run_core_reset();
      "control_reset": run_control_reset();
      "reset_sweep": run_reset_sweep();
      "registers": run_registers();
      "phase_reset": run_phase_reset();
      "status_sample": run_status_sample();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(20);
    $display("%s: %0d cycles, %0d sections timed, the largest latency %0d cycles, %0d errors", test_name, cycle,
             latency_count, latency_max, errors);
    finish_bench();
  end
endmodule
