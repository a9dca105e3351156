// Ping-pong store that turns subcarrier order into beam order. We pair two
// subcarriers of every lane and write them into the write half at bank
// (q + b) mod 4, address 24b + q div 4, one group of four beams per cycle. The
// reader takes a full half, fetches four banks at one address per cycle and
// undoes the rotation on the way into the read register. A read that the
// compressor cannot take is fetched again, since the macro output holds nothing.
// A run of dropped sections is remembered with the half of the section kept
// before it and leaves as one marker word (beam 15) right after that section.
module beam_buffer
  import beam_partition_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  lane_valid,
  input  logic [BEAMS*32-1:0]   lane_data,
  input  logic [11:0]           lane_index,
  input  logic [6:0]            lane_symbol,
  input  logic                  lane_abort,

  output logic                  section_dropped,

  output logic                  read_valid,
  output logic [255:0]          read_data,
  output logic [1:0]            read_phase,
  output logic                  read_last,
  output logic [3:0]            read_beam,
  output logic [4:0]            read_section,
  output logic [6:0]            read_symbol,
  input  logic                  read_ready
);

  localparam int GROUPS = (BEAMS + 3) / 4;
  localparam int BEAM_STRIDE = 24;

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] WRITING = 2'd1;
  localparam logic [1:0] FULL = 2'd2;
  localparam logic [1:0] READING = 2'd3;

  function automatic logic [10:0] first_pair(int section);
    return 11'(6 * section_first_prb(section));
  endfunction

  function automatic logic [10:0] last_pair(int section);
    return 11'(6 * (section_first_prb(section) + section_prbs(section)) - 1);
  endfunction

  function automatic logic [4:0] last_word(int section);
    return 5'((3 * section_prbs(section) + 1) / 2 - 1);
  endfunction

  // even subcarrier and section lookup

  logic                 even_load;
  logic [10:0]          lane_pair;
  logic [SECTIONS-1:0]  lane_after_start;
  logic                 lane_first;
  logic                 lane_last;

  assign even_load = lane_valid & ~lane_index[0];
  assign lane_pair = lane_index[11:1];

  always_comb begin
    lane_first = 1'b0;
    lane_last = 1'b0;
    for (int section = 0; section < SECTIONS; section++) begin
      lane_after_start[section] = lane_pair >= first_pair(section);
      if (lane_pair == first_pair(section)) begin
        lane_first = 1'b1;
      end
      if (lane_pair == last_pair(section)) begin
        lane_last = 1'b1;
      end
    end
  end

  logic [BEAMS*32-1:0]  even_data;
  logic [10:0]          even_pair;
  logic [SECTIONS-1:0]  even_after_start;
  logic                 even_first;
  logic                 even_last;

  always_ff @(posedge clk) begin
    if (even_load) begin
      even_data <= lane_data;
      even_pair <= lane_pair;
      even_after_start <= lane_after_start;
      even_first <= lane_first;
      even_last <= lane_last;
    end
  end

  // section number and pair offset, ready two cycles after the even subcarrier

  logic [4:0]  even_section;
  logic [10:0] even_section_start;

  always_comb begin
    even_section = '0;
    even_section_start = '0;
    for (int section = 0; section < SECTIONS; section++) begin
      if (even_after_start[section] && (section == SECTIONS - 1 || !even_after_start[(section + 1) % SECTIONS])) begin
        even_section = 5'(section);
        even_section_start = first_pair(section);
      end
    end
  end

  logic [4:0] pair_section;
  logic [6:0] pair_offset;
  logic       pair_first;
  logic       pair_last;

  always_ff @(posedge clk) begin
    pair_section <= even_section;
    pair_offset <= 7'(even_pair - even_section_start);
    pair_first <= even_first;
    pair_last <= even_last;
  end

  // keep or drop at the first pair

  // The target half flips only when a section completes. An abandoned section
  // thus leaves its half free for the next one, and halves fill and empty in turn.

  logic [1:0] half_state [2];
  logic [4:0] half_section [2];
  logic [6:0] half_symbol [2];
  logic       last_full_half;
  logic       section_active;
  logic       section_half;

  logic odd_arrival;
  logic target_half;
  logic target_busy;
  logic section_keep;
  logic section_drop;
  logic pair_write;
  logic section_abandon;

  assign odd_arrival = lane_valid & lane_index[0];
  assign target_half = ~last_full_half;
  assign target_busy = half_state[target_half][1]; // full or being read
  assign section_keep = odd_arrival & pair_first & ~target_busy;
  assign section_drop = odd_arrival & pair_first & target_busy;
  assign pair_write = section_keep | (odd_arrival & ~pair_first & section_active);
  assign section_abandon = lane_abort & section_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      section_active <= 1'b0;
      section_half <= 1'b0;
      section_dropped <= 1'b0;
    end else begin
      section_dropped <= section_drop;
      if (section_keep) begin
        section_active <= 1'b1;
        section_half <= target_half;
      end else if (section_drop || section_abandon || (pair_write && pair_last)) begin
        section_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (section_keep) begin
      half_section[target_half] <= pair_section;
      half_symbol[target_half] <= lane_symbol;
    end
  end

  // drop marker of each half

  // A section is dropped only while the other half is full or being read, so
  // the last kept section still waits in its half. The run of drops is kept
  // with that half and leaves right after it, which puts the marker in order
  // even when the reader has not started that section yet.

  logic       half_marker [2];
  logic [4:0] half_marker_section [2];
  logic [6:0] half_marker_symbol [2];
  logic       reader_done;
  logic       reader_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_marker[0] <= 1'b0;
      half_marker[1] <= 1'b0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (section_drop && last_full_half == 1'(half)) begin
          half_marker[half] <= 1'b1;
        end else if (reader_done && reader_half == 1'(half)) begin
          half_marker[half] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (section_drop) begin
      half_marker_section[last_full_half] <= pair_section;
      half_marker_symbol[last_full_half] <= lane_symbol;
    end
  end

  // pair register, rotated by bank and shifted one group per cycle

  logic [GROUPS-1:0]           write_group_valid;
  logic [GROUPS-1:0][3:0]      write_bank_valid;
  logic [GROUPS-1:0][3:0][63:0] write_word;
  logic [3:0][7:0]             write_address;
  logic                        write_half;
  logic                        write_last;

  logic [GROUPS-1:0][3:0]      pair_bank_valid;
  logic [GROUPS-1:0][3:0][63:0] pair_word;
  logic [3:0][7:0]             pair_address;

  for (genvar bank = 0; bank < 4; bank++) begin : gen_pair_bank
    logic [1:0] rotation;

    assign rotation = 2'(bank) - pair_offset[1:0];
    assign pair_address[bank] = 8'(BEAM_STRIDE) * 8'(rotation) + 8'(pair_offset[6:2]);

    for (genvar group = 0; group < GROUPS; group++) begin : gen_pair_group
      logic [3:0][63:0] candidate_word;
      logic [3:0]       candidate_valid;

      for (genvar lane = 0; lane < 4; lane++) begin : gen_candidate
        if (4 * group + lane < BEAMS) begin : gen_used
          assign candidate_word[lane] = {lane_data[32 * (4 * group + lane) +: 32], even_data[32 * (4 * group + lane) +: 32]};
          assign candidate_valid[lane] = 1'b1;
        end else begin : gen_unused
          assign candidate_word[lane] = '0;
          assign candidate_valid[lane] = 1'b0;
        end
      end

      assign pair_word[group][bank] = candidate_word[rotation];
      assign pair_bank_valid[group][bank] = candidate_valid[rotation];
    end
  end

  logic write_complete;

  assign write_complete = (write_group_valid == GROUPS'(1)) & write_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_group_valid <= '0;
    end else if (pair_write) begin
      write_group_valid <= '1;
    end else begin
      write_group_valid <= write_group_valid >> 1;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_write) begin
      write_bank_valid <= pair_bank_valid;
      write_word <= pair_word;
      write_address <= pair_address;
      write_half <= section_keep ? target_half : section_half;
      write_last <= pair_last;
    end else if (write_group_valid[0]) begin
      write_bank_valid <= write_bank_valid >> 4;
      write_word <= write_word >> 256;
      for (int bank = 0; bank < 4; bank++) begin
        write_address[bank] <= write_address[bank] + 8'(4 * BEAM_STRIDE);
      end
    end
  end

  // reader

  logic        reader_active;
  logic        reader_pending;
  logic        marker_pending;
  logic        next_half;
  logic [7:0]  next_address;
  logic [7:0]  beam_base;
  logic [3:0]  next_beam;
  logic [4:0]  next_word;
  logic [1:0]  next_phase;
  logic [4:0]  reader_last_word;
  logic [4:0]  reader_section;
  logic [6:0]  reader_symbol;

  logic        fetched;
  logic [7:0]  fetched_address;
  logic        fetched_half;
  logic [3:0]  fetched_beam;
  logic [1:0]  fetched_phase;
  logic        fetched_beam_end;
  logic        fetched_section_end;
  logic        fetched_marker;
  logic [4:0]  fetched_section;
  logic [6:0]  fetched_symbol;

  logic        reader_start;
  logic        retry;
  logic        capture;
  logic        issue_new;
  logic        read_issue;
  logic        beam_end;
  logic        section_end;
  logic        marker_due;
  logic        read_half;
  logic [7:0]  read_address;
  logic [4:0]  start_last_word;

  // A marker fetch that must be repeated holds off the next section.
  assign reader_start = ~reader_active & ~retry & (half_state[next_half] == FULL);
  assign retry = fetched & read_valid & ~read_ready;
  assign capture = fetched & ~retry;
  assign issue_new = ~retry & (reader_start | reader_pending | marker_pending);
  assign read_issue = retry | issue_new;
  assign reader_done = capture & fetched_section_end;
  assign beam_end = next_word == reader_last_word;
  assign section_end = beam_end & (next_beam == 4'(BEAMS - 1));
  assign marker_due = half_marker[read_half];
  assign read_half = reader_active ? reader_half : next_half;
  assign read_address = retry ? fetched_address : next_address;

  always_comb begin
    start_last_word = '0;
    for (int section = 0; section < SECTIONS; section++) begin
      if (half_section[next_half] == 5'(section)) begin
        start_last_word = last_word(section);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reader_active <= 1'b0;
      reader_half <= 1'b0;
      reader_pending <= 1'b0;
      marker_pending <= 1'b0;
      next_half <= 1'b0;
      next_address <= '0;
      beam_base <= '0;
      next_beam <= '0;
      next_word <= '0;
      next_phase <= '0;
      reader_last_word <= '1;
      fetched <= 1'b0;
    end else begin
      fetched <= read_issue;

      // session
      if (reader_start) begin
        reader_active <= 1'b1;
        reader_half <= next_half;
        next_half <= ~next_half;
        reader_last_word <= start_last_word;
      end else if (reader_done) begin
        reader_active <= 1'b0;
      end

      // next word
      // The marker is issued in the cycle that captures the last word of its
      // section, a cycle that is otherwise empty, so the next section starts
      // no later. Its fetch is a harmless read at address 0 that never reaches
      // read_data, so the macro enables need no marker term.
      if (issue_new) begin
        if (marker_pending) begin
          marker_pending <= 1'b0;
        end else if (section_end) begin
          reader_pending <= 1'b0;
          marker_pending <= marker_due;
          next_address <= '0;
          beam_base <= '0;
          next_beam <= '0;
          next_word <= '0;
          next_phase <= '0;
        end else if (beam_end) begin
          reader_pending <= 1'b1;
          next_address <= beam_base + 8'(BEAM_STRIDE);
          beam_base <= beam_base + 8'(BEAM_STRIDE);
          next_beam <= next_beam + 4'd1;
          next_word <= '0;
          next_phase <= '0;
        end else begin
          reader_pending <= 1'b1;
          next_address <= next_address + 8'd1;
          next_word <= next_word + 5'd1;
          next_phase <= (next_phase == 2'd2) ? 2'd0 : next_phase + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reader_start) begin
      reader_section <= half_section[next_half];
      reader_symbol <= half_symbol[next_half];
    end
  end

  always_ff @(posedge clk) begin
    if (issue_new) begin
      fetched_address <= next_address;
      fetched_half <= read_half;
      fetched_marker <= marker_pending;
      if (marker_pending) begin
        fetched_beam <= 4'd15;
        fetched_phase <= 2'd2;
        fetched_beam_end <= 1'b1;
        fetched_section_end <= 1'b0;
        fetched_section <= half_marker_section[reader_half];
        fetched_symbol <= half_marker_symbol[reader_half];
      end else begin
        fetched_beam <= next_beam;
        fetched_phase <= next_phase;
        fetched_beam_end <= beam_end;
        fetched_section_end <= section_end;
        fetched_section <= reader_start ? half_section[next_half] : reader_section;
        fetched_symbol <= reader_start ? half_symbol[next_half] : reader_symbol;
      end
    end
  end

  // half states

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_state[0] <= FREE;
      half_state[1] <= FREE;
      last_full_half <= 1'b1;
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (section_keep && target_half == 1'(half)) begin
          half_state[half] <= WRITING;
        end else if (section_abandon && section_half == 1'(half)) begin
          half_state[half] <= FREE;
        end else if (write_complete && write_half == 1'(half)) begin
          half_state[half] <= FULL;
        end else if (reader_start && next_half == 1'(half)) begin
          half_state[half] <= READING;
        end else if (reader_done && reader_half == 1'(half)) begin
          half_state[half] <= FREE;
        end
      end
      if (write_complete) begin
        last_full_half <= write_half;
      end
    end
  end

  // banks

  logic [3:0][63:0] half_data [2];
  logic [3:0][63:0] fetched_data;
  logic [3:0][63:0] fetched_pairs;

  for (genvar half = 0; half < 2; half++) begin : gen_half
    for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
      logic bank_write;
      logic bank_enable;
      logic [7:0] bank_address;

      assign bank_write = write_group_valid[0] & write_bank_valid[0][bank] & (write_half == 1'(half));
      assign bank_enable = bank_write | (read_issue & (read_half == 1'(half)));
      assign bank_address = bank_write ? write_address[bank] : read_address;

      sram_256x64 u_sram (
        .clk   (clk),
        .ce    (bank_enable),
        .we    (bank_write),
        .addr  (bank_address),
        .wdata (write_word[0][bank]),
        .rdata (half_data[half][bank])
      );
    end
  end

  // bank mux into the read register

  assign fetched_data = fetched_half ? half_data[1] : half_data[0];

  for (genvar pair = 0; pair < 4; pair++) begin : gen_unrotate
    assign fetched_pairs[pair] = fetched_data[2'(pair) + fetched_beam[1:0]];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= capture | (read_valid & ~read_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (capture && !fetched_marker) begin
      read_data <= fetched_pairs;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      read_phase <= fetched_phase;
      read_last <= fetched_beam_end;
      read_beam <= fetched_beam;
      read_section <= fetched_section;
      read_symbol <= fetched_symbol;
    end
  end

endmodule
