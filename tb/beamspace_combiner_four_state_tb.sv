// Four-state check of beamspace_combiner after reset, for Icarus
`timescale 1ps / 1ps

module beamspace_combiner_four_state_tb;

  localparam int PARTITIONS = 8;
  localparam int CARRIERS = 4;
  localparam int PERIOD_PS = 943;
  localparam int SECTION_BEATS = 384;

  logic         clk_core = 1'b0;
  logic         rst_n = 1'b1;
  logic         axi_aresetn = 1'b0;
  logic         sym_strobe = 1'b0;
  logic [207:0] scan_out;
  logic         ctrl_phase;

  logic [191:0] rx_data [PARTITIONS];
  logic         rx_valid [PARTITIONS];
  logic         rx_first [PARTITIONS];
  logic [255:0] fh_data [CARRIERS];
  logic         fh_valid [CARRIERS];
  logic         fh_last [CARRIERS];
  logic [15:0]  fh_user [CARRIERS];
  logic         fh_ready [CARRIERS];

  logic [19:0]  awaddr = '0;
  logic         awvalid = 1'b0;
  logic [31:0]  wdata = '0;
  logic [3:0]   wstrb = '0;
  logic         wvalid = 1'b0;
  logic         bready = 1'b0;
  logic [19:0]  araddr = '0;
  logic         arvalid = 1'b0;
  logic         rready = 1'b0;
  logic         awready;
  logic         wready;
  logic [1:0]   bresp;
  logic         bvalid;
  logic         arready;
  logic [31:0]  rdata;
  logic [1:0]   rresp;
  logic         rvalid;

  beamspace_combiner dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(208'd0),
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
    .axi_awaddr(awaddr),
    .axi_awvalid(awvalid),
    .axi_awready(awready),
    .axi_wdata(wdata),
    .axi_wstrb(wstrb),
    .axi_wvalid(wvalid),
    .axi_wready(wready),
    .axi_bresp(bresp),
    .axi_bvalid(bvalid),
    .axi_bready(bready),
    .axi_araddr(araddr),
    .axi_arvalid(arvalid),
    .axi_arready(arready),
    .axi_rdata(rdata),
    .axi_rresp(rresp),
    .axi_rvalid(rvalid),
    .axi_rready(rready)
  );

  int cycles = 1500;
  int cycle = 0;
  int unknowns = 0;
  bit checking = 1'b0;
  bit accesses_done = 1'b0;
  logic [31:0] rng_state = 32'h1234_5679;

  function automatic logic [31:0] random32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  always #(PERIOD_PS / 2) clk_core = ~clk_core;

  always @(posedge clk_core) cycle <= cycle + 1;

  // unknown reporting
  // the first unknown cycle of every signal, then a count
  string unknown_names [$];

  task automatic unknown(string name, logic [255:0] value);
    bit seen;
    unknowns++;
    seen = 1'b0;
    foreach (unknown_names[n]) if (unknown_names[n] == name) seen = 1'b1;
    if (!seen) begin
      unknown_names.push_back(name);
      $display("UNKNOWN cycle %0d: %s = %h", cycle, name, value);
    end
  endtask

  task automatic check(string name, logic [255:0] value);
    if ($isunknown(value)) unknown(name, value);
  endtask

  // SRAM contents at power-up are unknown but never X in silicon, so the
  // steering and alias tables get random words by backdoor. The beam buffer
  // is left as the model starts, so that a read of an unwritten word shows.
  `define LOAD_TABLES(part) \
    for (int word = 0; word < 256; word++) begin \
      dut.part.u_table_port.u_steering_a.u_macro.memory[word] = {random32(), random32()}; \
      dut.part.u_table_port.u_steering_b.u_macro.memory[word] = {random32(), random32()}; \
      if (word < 128) dut.part.u_table_port.u_alias.u_macro.memory[word] = {random32(), random32()}; \
    end

  // partition control ports
  `define CHECK_PARTITION(part) \
    check(`"part.out_valid`", dut.part.out_valid); \
    check(`"part.out_ready`", dut.part.out_ready); \
    check(`"part.relay_in_ready`", dut.part.relay_in_ready); \
    check(`"part.relay_out_valid`", dut.part.relay_out_valid); \
    check(`"part.pass_out_valid`", dut.part.pass_out_valid); \
    check(`"part.tbl_ack`", dut.part.tbl_ack); \
    check(`"part.cfg_applied`", dut.part.cfg_applied); \
    check(`"part.status_bank`", dut.part.status_bank); \
    check(`"part.status_state`", dut.part.status_state); \
    check(`"part.status_armed`", dut.part.status_armed); \
    check(`"part.status_drops`", dut.part.status_drops); \
    check(`"part.status_frame_errors`", dut.part.status_frame_errors); \
    if (dut.part.out_valid === 1'b1) begin \
      check(`"part.out_last`", dut.part.out_last); \
      check(`"part.out_user`", dut.part.out_user); \
      check(`"part.out_data`", dut.part.out_data); \
    end \
    if (dut.part.relay_out_valid === 1'b1) begin \
      check(`"part.relay_out_last`", dut.part.relay_out_last); \
      check(`"part.relay_out_user`", dut.part.relay_out_user); \
      check(`"part.relay_out_data`", dut.part.relay_out_data); \
    end \
    if (dut.part.pass_out_valid === 1'b1) begin \
      check(`"part.pass_out_first`", dut.part.pass_out_first); \
      check(`"part.pass_out_data`", dut.part.pass_out_data); \
    end \
    if (dut.part.tbl_ack === 1'b1) begin \
      check(`"part.tbl_err`", dut.part.tbl_err); \
      check(`"part.tbl_rdata`", dut.part.tbl_rdata); \
    end

  // checks on every cycle from the end of reset, halfway between edges
  int fh_beats [CARRIERS];
  int responses = 0;

  always @(negedge clk_core) begin
    if (checking) begin
      check("ctrl_phase", ctrl_phase);
      check("axi_awready", awready);
      check("axi_wready", wready);
      check("axi_arready", arready);
      check("axi_bvalid", bvalid);
      check("axi_bresp", bresp);
      check("axi_rvalid", rvalid);
      check("axi_rresp", rresp);
      if (rvalid === 1'b1) check("axi_rdata", rdata);
      for (int c = 0; c < CARRIERS; c++) begin
        check($sformatf("fh%0d_valid", c), fh_valid[c]);
        check($sformatf("fh%0d_last", c), fh_last[c]);
        check($sformatf("fh%0d_user", c), fh_user[c]);
        if (fh_valid[c] === 1'b1) check($sformatf("fh%0d_data", c), fh_data[c]);
        if (fh_valid[c] === 1'b1 && fh_ready[c] === 1'b1) fh_beats[c]++;
      end
      `CHECK_PARTITION(u_part_c0_p0)
      `CHECK_PARTITION(u_part_c0_p1)
      `CHECK_PARTITION(u_part_c1_p0)
      `CHECK_PARTITION(u_part_c1_p1)
      `CHECK_PARTITION(u_part_c2_p0)
      `CHECK_PARTITION(u_part_c2_p1)
      `CHECK_PARTITION(u_part_c3_p0)
      `CHECK_PARTITION(u_part_c3_p1)
    end
  end

  // samples: one symbol start and two sections on every stream, full rate
  int sent [PARTITIONS];
  bit streaming = 1'b0;

  always @(posedge clk_core) begin
    for (int s = 0; s < PARTITIONS; s++) begin
      rx_data[s] <= {6{random32()}};
      rx_valid[s] <= streaming && sent[s] < 2 * SECTION_BEATS;
      rx_first[s] <= streaming && sent[s] == 0;
      if (streaming && sent[s] < 2 * SECTION_BEATS) sent[s] <= sent[s] + 1;
    end
    for (int c = 0; c < CARRIERS; c++) fh_ready[c] <= (random32() & 3) != 0;
  end

  // AXI master on the control edges that ctrl_phase announces: the edge after
  // a core cycle with ctrl_phase at 0 starts a control cycle
  logic phase_before = 1'b1;
  logic awready_before;
  logic bvalid_before;
  logic arready_before;
  logic rvalid_before;

  always @(negedge clk_core) begin
    phase_before <= ctrl_phase;
    awready_before <= awready;
    bvalid_before <= bvalid;
    arready_before <= arready;
    rvalid_before <= rvalid;
  end

  task automatic control_edge();
    do @(posedge clk_core); while (phase_before !== 1'b0);
    #1;
  endtask

  task automatic axi_write(logic [19:0] address, logic [31:0] data);
    int waited;
    control_edge();
    awaddr = address;
    wdata = data;
    wstrb = 4'hf;
    awvalid = 1'b1;
    wvalid = 1'b1;
    bready = 1'b1;
    waited = 0;
    while (bready && waited < 200) begin
      control_edge();
      waited++;
      if (awvalid && awready_before === 1'b1) begin
        awvalid = 1'b0;
        wvalid = 1'b0;
      end
      if (bvalid_before === 1'b1) bready = 1'b0;
    end
    if (bready) begin
      $display("ERROR: write to %h got no response", address);
      unknowns++;
      bready = 1'b0;
    end
    responses++;
  endtask

  task automatic axi_read(logic [19:0] address);
    int waited;
    control_edge();
    araddr = address;
    arvalid = 1'b1;
    rready = 1'b1;
    waited = 0;
    while (rready && waited < 200) begin
      control_edge();
      waited++;
      if (arvalid && arready_before === 1'b1) arvalid = 1'b0;
      if (rvalid_before === 1'b1) rready = 1'b0;
    end
    if (rready) begin
      $display("ERROR: read of %h got no response", address);
      unknowns++;
      rready = 1'b0;
    end
    responses++;
  endtask

  function automatic logic [19:0] table_address(int partition, int table_index, int word, int half);
    return {1'b1, 3'(partition), 2'(table_index), 3'b000, 8'(word), 1'(half), 2'b00};
  endfunction

  task automatic strobe();
    @(posedge clk_core);
    sym_strobe <= 1'b1;
    repeat (2) @(posedge clk_core);
    sym_strobe <= 1'b0;
  endtask

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    for (int s = 0; s < PARTITIONS; s++) begin
      rx_data[s] = '0;
      rx_valid[s] = 1'b0;
      rx_first[s] = 1'b0;
      sent[s] = 0;
    end
    for (int c = 0; c < CARRIERS; c++) begin
      fh_ready[c] = 1'b1;
      fh_beats[c] = 0;
    end
    `LOAD_TABLES(u_part_c0_p0)
    `LOAD_TABLES(u_part_c0_p1)
    `LOAD_TABLES(u_part_c1_p0)
    `LOAD_TABLES(u_part_c1_p1)
    `LOAD_TABLES(u_part_c2_p0)
    `LOAD_TABLES(u_part_c2_p1)
    `LOAD_TABLES(u_part_c3_p0)
    `LOAD_TABLES(u_part_c3_p1)

    // The divider re-phases on the assertion of reset, so rst_n must be seen
    // high before it goes low.
    repeat (2) @(posedge clk_core);
    #2;
    rst_n = 1'b0;
    repeat (16) @(posedge clk_core);
    #2;
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    checking = 1'b1;

    fork
      begin
        axi_read(20'h00000);
        for (int p = 0; p < PARTITIONS; p++) axi_write(20'h00010 + 20'(4 * p), 32'h100 | 32'(p));
        strobe();
        axi_write(table_address(0, 0, 3, 0), 32'h0123_4567);
        axi_write(table_address(0, 0, 3, 1), 32'h89ab_cdef);
        for (int p = 0; p < PARTITIONS; p++) begin
          axi_write(table_address(p, 1, 5, 0), random32());
          axi_write(table_address(p, 1, 5, 1), random32());
          axi_read(table_address(p, 1, 5, 0));
          axi_read(table_address(p, 1, 5, 1));
        end
        axi_read(20'h00044);
        axi_read(20'h00064);
        axi_read(20'h00090);
        axi_write(20'h0000c, 32'hff);
        accesses_done = 1'b1;
      end
      begin
        repeat (40) @(posedge clk_core);
        streaming <= 1'b1;
      end
    join_none
    while (cycle < cycles) @(posedge clk_core);

    $display("four_state: %0d cycles, %0d AXI responses, fh beats %0d %0d %0d %0d, %0d unknown values", cycle,
             responses, fh_beats[0], fh_beats[1], fh_beats[2], fh_beats[3], unknowns);
    if (!accesses_done) begin
      $display("ERROR: the AXI accesses did not finish");
      unknowns++;
    end
    for (int c = 0; c < CARRIERS; c++) begin
      if (fh_beats[c] == 0) begin
        $display("ERROR: fh%0d carried no beat, so its data were never checked", c);
        unknowns++;
      end
    end
    if (unknowns == 0) $display("FOUR-STATE PASS");
    else $display("FOUR-STATE FAIL");
    $finish;
  end

endmodule
