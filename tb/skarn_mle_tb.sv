`timescale 1ns / 1ps

module skarn_mle_tb;

  // case file layout, as tests/cases/generate_cases.py writes it
  localparam int CASE_WORDS = 20480;
  localparam int COEFFICIENTS = 8;
  localparam int SEGMENTS = 16;
  localparam int WITNESS = 3136;
  localparam int EXPECTED = 4096;
  localparam int LAST_BLOCK = 6144;
  localparam int SIGNATURES = 8192;
  localparam int BLOCK_BEATS = 256;

  // ring format and register map
  localparam int TOP_HOP = 8;
  localparam int COMMAND_WRITE = 0;
  localparam int COMMAND_READ = 1;
  localparam int COMMAND_RESPONSE = 2;
  localparam int ADDRESS_CONFIG = 0;
  localparam int ADDRESS_LOAD = 1;
  localparam int ADDRESS_START = 2;
  localparam int ADDRESS_STATUS = 3;
  localparam int OP_LOAD = 0;
  localparam int OP_EXPAND = 1;
  localparam int OP_EVALUATE = 2;
  localparam int SOURCE_TOP = 8;
  localparam logic [31:0] CLEAR_REFUSED = 32'h4;

  localparam realtime RING_PERIOD = 5.0;
  localparam realtime RESET_LENGTH = 40.0;

  typedef enum int {
    EXPECT_CASE,
    EXPECT_SIGNATURE,
    EXPECT_RESULT,
    EXPECT_CAPTURE
  } expect_t;

  typedef enum int {
    SINK_READY,
    SINK_RANDOM,
    SINK_AFTER_VALID,
    SINK_HOLD
  } sink_t;

  typedef struct packed {
    logic [15:0]  header;
    logic [7:0]   length;
    logic [127:0] payload;
  } ring_packet_t;

  logic          core_clk;
  logic          ring_clk;
  logic          core_rst_n;
  logic          ring_rst_n;
  logic          wit_valid;
  logic [63:0]   wit_data;
  logic          wit_ready;
  logic          out_valid;
  logic [1023:0] out_data;
  logic          out_ready;
  logic [15:0]   ring_in;
  logic [15:0]   ring_out;
  logic          scan_en;
  logic [38:0]   scan_in;
  logic [38:0]   scan_out;

  skarn_mle dut (
    .core_clk   (core_clk),
    .ring_clk   (ring_clk),
    .core_rst_n (core_rst_n),
    .ring_rst_n (ring_rst_n),
    .wit_valid  (wit_valid),
    .wit_data   (wit_data),
    .wit_ready  (wit_ready),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_ready  (out_ready),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  string   test_name;
  int      seed;
  real     core_period;
  real     ring_phase;
  int      errors;
  bit      checking;
  bit      finished;
  bit      verbose;
  longint  core_cycle;
  int      core_low_edges;
  int      ring_low_edges;

  logic [127:0] case_memory [0:CASE_WORDS-1];
  string        case_name;

  // core side of the bench
  logic [63:0]   witness_queue [$];
  int            witness_percent;
  int            words_needed;
  bit            ready_rose;
  longint        first_word_cycle;
  longint        last_word_cycle;
  expect_t       expect_mode;
  int            beats_remaining;
  int            beat_index;
  int            beats_total;
  logic [127:0]  expected_result;
  logic [1023:0] captured [$];
  logic [1023:0] signature;
  longint        first_beat_cycle;
  longint        last_beat_cycle;
  longint        valid_cycle;
  realtime       valid_time;
  realtime       ready_time;
  realtime       first_beat_time;
  realtime       last_beat_time;
  sink_t         sink_mode;
  int            ready_percent;
  int            sink_delay;
  bit            beat_waiting;
  logic [1023:0] waiting_beat;

  // ring side of the bench
  logic [15:0]  ring_queue [$];
  longint       flits_pushed;
  longint       flits_sampled;
  bit           flit_driven;
  ring_packet_t open_packet;
  bit           packet_open;
  ring_packet_t responses [$];
  ring_packet_t passed [$];
  realtime      sampled_time;
  realtime      header_time;
  realtime      ring_pass_time;
  realtime      start_taken_time;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= 20) begin
      finish_run();
    end
  endtask

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors in test %s)", errors, test_name);
    end
    $finish;
  endtask

  function automatic logic [1023:0] rotate_left(input logic [1023:0] value, input int amount);
    if (amount == 0) begin
      return value;
    end
    return (value << amount) | (value >> (1024 - amount));
  endfunction

  function automatic logic [63:0] xorshift64(input logic [63:0] state);
    logic [63:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 7);
    next = next ^ (next << 17);
    return next;
  endfunction

  function automatic logic [1023:0] case_beat(input int address);
    logic [1023:0] beat;
    for (int lane = 0; lane < 8; lane++) begin
      beat[128*lane +: 128] = case_memory[address + lane];
    end
    return beat;
  endfunction

  function automatic int ring_position(input int tile);
    return tile < 4 ? tile : 11 - tile;
  endfunction

  function automatic logic [15:0] header_flit(input int hop, input int command, input int address);
    return {2'b11, 4'(hop), 2'(command), 8'(address)};
  endfunction

  function automatic logic [15:0] data_flit(input logic [7:0] value);
    return {2'b01, 6'b0, value};
  endfunction

  function automatic logic [31:0] config_value(input int op, input int n, input int jstar);
    return {8'b0, 8'(jstar), 3'b0, 5'(n), 6'b0, 2'(op)};
  endfunction

  function automatic logic [31:0] load_value(input int sram, input int first, input int count);
    return {8'b0, 8'(count - 1), 8'(first), 4'b0, 4'(sram)};
  endfunction

  task automatic check_beat(input logic [1023:0] beat, input logic [1023:0] expected, input string what);
    if (beat === expected) begin
      return;
    end
    for (int lane = 0; lane < 8; lane++) begin
      if (beat[128*lane +: 128] !== expected[128*lane +: 128]) begin
        fail($sformatf("%s beat %0d lane %0d is %032x, expected %032x", what, beat_index, lane,
                       beat[128*lane +: 128], expected[128*lane +: 128]));
        return;
      end
    end
  endtask

  task automatic take_beat(input logic [1023:0] beat);
    int block_beat;
    int last_block;

    if (beat_index == 0) begin
      first_beat_cycle = core_cycle;
      first_beat_time = $realtime;
    end
    last_beat_cycle = core_cycle;
    last_beat_time = $realtime;

    case (expect_mode)
      EXPECT_CASE: begin
        check_beat(beat, case_beat(EXPECTED + 8 * beat_index), case_name);
      end
      EXPECT_SIGNATURE: begin
        // a signature misses errors that cancel across beats of one block, for example
        // equal bit flips in two beats whose rotations line up; the first and last
        // blocks are compared in full
        block_beat = beat_index % BLOCK_BEATS;
        last_block = beats_total - BLOCK_BEATS;
        if (beat_index < BLOCK_BEATS) begin
          check_beat(beat, case_beat(EXPECTED + 8 * beat_index), case_name);
        end else if (beat_index >= last_block) begin
          check_beat(beat, case_beat(LAST_BLOCK + 8 * (beat_index - last_block)), case_name);
        end
        signature ^= rotate_left(beat, block_beat);
        if (block_beat == BLOCK_BEATS - 1) begin
          if (signature !== case_beat(SIGNATURES + 8 * (beat_index / BLOCK_BEATS))) begin
            fail($sformatf("%s signature of block %0d is wrong", case_name, beat_index / BLOCK_BEATS));
          end
          signature = '0;
        end
      end
      EXPECT_RESULT: begin
        check_beat(beat, {896'b0, expected_result}, case_name);
      end
      EXPECT_CAPTURE: begin
        captured.push_back(beat);
      end
    endcase
    beat_index++;
    beats_remaining--;
  endtask

  // a monitor reports a condition once, when it first appears
  bit [8:0] core_flags;
  bit [1:0] ring_flags;

  // handshake outputs at the first core edge of a core reset
  bit first_reset_valid;
  bit first_reset_ready;

  task automatic flag_core(input int index, input bit condition, input string message);
    if (condition && !core_flags[index]) begin
      fail(message);
    end
    core_flags[index] = condition;
  endtask

  task automatic flag_ring(input int index, input bit condition, input string message);
    if (condition && !ring_flags[index]) begin
      fail(message);
    end
    ring_flags[index] = condition;
  endtask

  // core clock domain: output and witness checks, sink and witness source
  always @(posedge core_clk) begin
    int low_before;
    bit in_reset;

    core_cycle++;
    low_before = core_low_edges;
    core_low_edges = core_rst_n ? 0 : core_low_edges + 1;
    in_reset = low_before > 0 || !core_rst_n;
    if (low_before == 0 && !core_rst_n) begin
      first_reset_valid = out_valid;
      first_reset_ready = wit_ready;
    end

    if (checking) begin
      flag_core(0, $isunknown(out_valid) || $isunknown(wit_ready), "out_valid or wit_ready unknown");
      flag_core(1, in_reset && (out_valid || wit_ready), "out_valid or wit_ready high in core reset");
      flag_core(2, beat_waiting && low_before == 0 && core_rst_n && !out_valid, "out_valid fell while a beat waited");
      flag_core(3, beat_waiting && low_before == 0 && core_rst_n && out_valid && out_data !== waiting_beat,
                "out_data changed while a beat waited");
      flag_core(4, out_valid && beats_remaining == 0 && low_before == 0, "output beat offered beyond those expected");
      flag_core(5, wit_ready && words_needed == 0, "wit_ready high while no witness word is needed");
      flag_core(6, ready_rose && words_needed > 0 && low_before == 0 && core_rst_n && !wit_ready,
                "wit_ready fell before the last witness word was taken");
      flag_core(7, in_reset && out_valid && out_ready, "output beat taken in core reset");
      flag_core(8, in_reset && wit_valid && wit_ready, "witness word taken in core reset");
      if (wit_ready && words_needed > 0) begin
        ready_rose = 1'b1;
      end
      if (wit_ready && ready_time < 0.0) begin
        ready_time = $realtime;
      end
      if (out_valid && valid_cycle < 0) begin
        valid_cycle = core_cycle;
        valid_time = $realtime;
      end
    end

    // handshakes
    if (out_valid && out_ready && beats_remaining > 0) begin
      take_beat(out_data);
    end
    if (wit_valid && wit_ready) begin
      if (witness_queue.size() > 0) begin
        void'(witness_queue.pop_front());
      end
      if (words_needed > 0) begin
        words_needed--;
      end
      if (first_word_cycle < 0) begin
        first_word_cycle = core_cycle;
      end
      last_word_cycle = core_cycle;
    end

    // a core reset abandons the operation
    if (!core_rst_n) begin
      words_needed = 0;
      beats_remaining = 0;
    end

    // sink
    case (sink_mode)
      SINK_READY: out_ready <= 1'b1;
      SINK_RANDOM: out_ready <= $urandom_range(99) < ready_percent;
      SINK_AFTER_VALID: begin
        if (out_valid && out_ready) begin
          out_ready <= 1'b0;
          sink_delay = $urandom_range(3);
        end else if (out_valid && sink_delay == 0) begin
          out_ready <= 1'b1;
        end else begin
          out_ready <= 1'b0;
          if (out_valid) begin
            sink_delay--;
          end
        end
      end
      SINK_HOLD: out_ready <= 1'b0;
    endcase
    beat_waiting = out_valid && !out_ready;
    waiting_beat = out_data;

    // witness source
    if (witness_queue.size() == 0) begin
      wit_valid <= 1'b0;
      wit_data <= {$urandom, $urandom};
    end else if (wit_valid && !wit_ready) begin
      // a queue replaced in a core reset changes the word on offer
      wit_data <= witness_queue[0];
    end else begin
      if ($urandom_range(99) < witness_percent) begin
        wit_valid <= 1'b1;
        wit_data <= witness_queue[0];
      end else begin
        wit_valid <= 1'b0;
        wit_data <= {$urandom, $urandom};
      end
    end
  end

  task automatic close_packet();
    packet_open = 1'b0;
    if (open_packet.header[9:8] == 2'(COMMAND_RESPONSE) && open_packet.header[13:10] == 4'd0) begin
      responses.push_back(open_packet);
    end else begin
      passed.push_back(open_packet);
    end
  endtask

  // ring clock domain: ring_out checks and parsing, host flits on ring_in
  always @(posedge ring_clk) begin
    int low_before;

    low_before = ring_low_edges;
    ring_low_edges = ring_rst_n ? 0 : ring_low_edges + 1;

    if (checking) begin
      flag_ring(0, $isunknown(ring_out), "ring_out unknown");
      flag_ring(1, low_before > 0 && ring_out[14], "ring_out not idle in ring reset");

      if (!ring_out[14]) begin
        if (packet_open) begin
          close_packet();
        end
      end else if (ring_out[15]) begin
        if (packet_open) begin
          close_packet();
        end
        open_packet.header = ring_out;
        header_time = $realtime;
        open_packet.length = 0;
        open_packet.payload = '0;
        packet_open = 1'b1;
      end else if (!packet_open) begin
        fail($sformatf("data flit %04x on ring_out outside a packet", ring_out));
      end else begin
        if (ring_out[13:8] != 6'd0) begin
          fail($sformatf("data flit %04x on ring_out has bits 13:8 set", ring_out));
        end
        if (open_packet.length < 16) begin
          open_packet.payload[8*open_packet.length +: 8] = ring_out[7:0];
        end
        if (open_packet.length < 255) begin
          open_packet.length++;
        end
      end
    end

    // idle flits carry random bits beside a low valid bit
    if (flit_driven) begin
      flits_sampled++;
      sampled_time = $realtime;
    end
    if (ring_queue.size() > 0) begin
      ring_in <= ring_queue.pop_front();
      flit_driven = 1'b1;
    end else begin
      ring_in <= 16'($urandom) & 16'hbfff;
      flit_driven = 1'b0;
    end
  end

  // host tasks touch bench state only at falling edges, so never in a race with the monitors
  task automatic core_wait(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic ring_wait(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic ring_push(input logic [15:0] flit);
    ring_queue.push_back(flit);
    flits_pushed++;
  endtask

  task automatic push_write(input int hop, input int address, input logic [127:0] value, input int bytes);
    ring_push(header_flit(hop, COMMAND_WRITE, address));
    for (int i = 0; i < bytes; i++) begin
      ring_push(data_flit(value[8*i +: 8]));
    end
  endtask

  task automatic push_read(input int hop, input int address, input logic [31:0] payload);
    ring_push(header_flit(hop, COMMAND_READ, address));
    for (int i = 0; i < 4; i++) begin
      ring_push(data_flit(payload[8*i +: 8]));
    end
  endtask

  task automatic ring_wait_sent();
    while (flits_sampled < flits_pushed) begin
      @(negedge ring_clk);
    end
  endtask

  task automatic ring_drop_queue();
    ring_queue.delete();
    flits_pushed = flits_sampled + longint'(flit_driven);
  endtask

  task automatic write_register(input int address, input logic [31:0] value);
    @(negedge ring_clk);
    push_write(TOP_HOP, address, 128'(value), 4);
    ring_wait_sent();
  endtask

  task automatic write_coefficient(input int tile, input logic [127:0] value);
    @(negedge ring_clk);
    push_write(ring_position(tile), 0, value, 16);
    ring_wait_sent();
  endtask

  task automatic read_node(input int hop, input int address, output logic [31:0] value);
    ring_packet_t response;

    @(negedge ring_clk);
    if (responses.size() > 0) begin
      fail($sformatf("response %04x arrived with no read outstanding", responses[0].header));
      responses.delete();
    end
    push_read(hop, address, $urandom);
    for (int cycle = 0; responses.size() == 0; cycle++) begin
      if (cycle == 100) begin
        fail($sformatf("no response to a read of address %0d at hop %0d", address, hop));
        value = '0;
        return;
      end
      @(negedge ring_clk);
    end
    response = responses.pop_front();
    if (response.header != header_flit(0, COMMAND_RESPONSE, address) || response.length != 8'd4) begin
      fail($sformatf("response header %04x with %0d data flits to a read of address %0d",
                     response.header, response.length, address));
    end
    value = response.payload[31:0];
  endtask

  task automatic read_register(input int address, output logic [31:0] value);
    read_node(TOP_HOP, address, value);
  endtask

  function automatic logic [31:0] status_value(input bit busy, input bit core_reset, input bit refused,
                                               input int source);
    return {24'b0, 4'(source), 1'b0, refused, core_reset, busy};
  endfunction

  task automatic expect_register(input int address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register %0d reads %08x, expected %08x", what, address, value, expected));
    end
  endtask

  task automatic expect_status(input bit busy, input bit refused, input int source, input string what);
    expect_register(ADDRESS_STATUS, status_value(busy, 1'b0, refused, refused ? source : 0), what);
  endtask

  task automatic clear_refused();
    write_register(ADDRESS_STATUS, CLEAR_REFUSED);
  endtask

  task automatic wait_idle(input string what);
    logic [31:0] status;
    for (int poll = 0; ; poll++) begin
      read_register(ADDRESS_STATUS, status);
      if (!status[0]) begin
        return;
      end
      if (poll == 400) begin
        fail($sformatf("%s: STATUS still busy (%08x)", what, status));
        return;
      end
      ring_wait(4);
    end
  endtask

  task automatic expect_no_packets(input string what);
    @(negedge ring_clk);
    while (passed.size() > 0) begin
      ring_packet_t packet = passed.pop_front();
      fail($sformatf("%s: packet %04x with %0d data flits left on ring_out", what, packet.header, packet.length));
    end
    while (responses.size() > 0) begin
      ring_packet_t packet = responses.pop_front();
      fail($sformatf("%s: response %04x left on ring_out with no read outstanding", what, packet.header));
    end
  endtask

  // witness
  task automatic push_entry(input logic [127:0] entry);
    witness_queue.push_back(entry[63:0]);
    witness_queue.push_back(entry[127:64]);
  endtask

  task automatic push_xorshift(input logic [63:0] start, input int count);
    logic [63:0] state;
    state = start;
    for (int i = 0; i < count; i++) begin
      state = xorshift64(state);
      witness_queue.push_back(state);
    end
  endtask

  task automatic drop_witness();
    @(negedge core_clk);
    witness_queue.delete();
  endtask

  task automatic need_words(input int count);
    @(negedge core_clk);
    words_needed = count;
    ready_rose = 1'b0;
    first_word_cycle = -1;
  endtask

  task automatic wait_words(input string what, input int limit);
    for (int cycle = 0; words_needed > 0 || witness_queue.size() > 0; cycle++) begin
      if (cycle == limit) begin
        fail($sformatf("%s: %0d witness words still needed, %0d still offered", what, words_needed,
                       witness_queue.size()));
        return;
      end
      @(negedge core_clk);
    end
  endtask

  // output
  task automatic expect_beats(input expect_t mode, input int count);
    @(negedge core_clk);
    expect_mode = mode;
    beats_total = count;
    beats_remaining = count;
    beat_index = 0;
    signature = '0;
    captured.delete();
    valid_cycle = -1;
  endtask

  task automatic wait_beats(input string what, input int limit);
    for (int cycle = 0; beats_remaining > 0; cycle++) begin
      if (cycle == limit) begin
        fail($sformatf("%s: %0d of %0d output beats missing", what, beats_remaining, beats_total));
        return;
      end
      @(negedge core_clk);
    end
  endtask

  task automatic set_sink(input sink_t mode, input int percent = 100);
    @(negedge core_clk);
    sink_mode = mode;
    ready_percent = percent;
    sink_delay = 0;
  endtask

  task automatic set_witness_rate(input int percent);
    @(negedge core_clk);
    witness_percent = percent;
  endtask

  // operations
  task automatic wait_status(output logic [31:0] status, input string what);
    for (int poll = 0; ; poll++) begin
      read_register(ADDRESS_STATUS, status);
      if (!status[0] && !status[1]) begin
        return;
      end
      if (poll == 400) begin
        fail($sformatf("%s: STATUS stays at %08x", what, status));
        return;
      end
      ring_wait(4);
    end
  endtask

  task automatic finish_operation(input string what);
    logic [31:0] status;
    wait_status(status, what);
    if (status !== 32'h0) begin
      fail($sformatf("%s: STATUS is %08x after the operation", what, status));
    end
    expect_no_packets(what);
  endtask

  // the top node registers a flit that it passes at the edge where it would take it, so a
  // passing packet gives the edge at which START completes there
  task automatic start_operation(input logic [31:0] configuration);
    write_register(ADDRESS_CONFIG, configuration);
    write_register(ADDRESS_START, $urandom);
    start_taken_time = sampled_time + ring_pass_time - RING_PERIOD;
  endtask

  task automatic load_table(input int sram, input int first, input logic [127:0] entries [$]);
    string what;
    what = $sformatf("load of %0d entries into SRAM %0d from %0d", entries.size(), sram, first);
    if (verbose) begin
      $display("%0.3f ns: %s", $realtime, what);
    end
    @(negedge core_clk);
    foreach (entries[i]) begin
      push_entry(entries[i]);
    end
    write_register(ADDRESS_LOAD, load_value(sram, first, entries.size()));
    start_operation(config_value(OP_LOAD, 0, 0));
    need_words(2 * entries.size());
    wait_words(what, 100 * entries.size() + 2000);
    finish_operation(what);
  endtask

  task automatic load_constant(input int sram, input int first, input logic [127:0] value);
    logic [127:0] entries [$];
    entries.push_back(value);
    load_table(sram, first, entries);
  endtask

  task automatic read_case(input string name);
    case_name = name;
    for (int i = 0; i < CASE_WORDS; i++) begin
      case_memory[i] = '0;
    end
    $readmemh({"tests/cases/", name, ".hex"}, case_memory);
    if (case_memory[0][1:0] != 2'(OP_EXPAND) && case_memory[0][1:0] != 2'(OP_EVALUATE)) begin
      fail($sformatf("cannot read tests/cases/%s.hex", name));
      finish_run();
    end
  endtask

  function automatic int case_size();
    return int'(case_memory[0][12:8]);
  endfunction

  task automatic load_case_segment(input int index);
    logic [127:0] segment;
    logic [127:0] entries [$];
    int           count;
    int           offset;

    segment = case_memory[SEGMENTS + index];
    count = int'(segment[24:16]);
    offset = int'(segment[63:32]);
    for (int i = 0; i < count; i++) begin
      entries.push_back(case_memory[offset + i]);
    end
    load_table(int'(segment[3:0]), int'(segment[15:8]), entries);
  endtask

  task automatic load_case_tables();
    for (int index = 0; index < int'(case_memory[0][39:32]); index++) begin
      load_case_segment(index);
    end
  endtask

  task automatic write_case_coefficients();
    int first;
    first = $urandom_range(7);
    for (int i = 0; i < 8; i++) begin
      write_coefficient((first + 3 * i) % 8, case_memory[COEFFICIENTS + (first + 3 * i) % 8]);
    end
  endtask

  task automatic expect_case_output();
    if (case_memory[0][1:0] == 2'(OP_EXPAND)) begin
      expect_beats(case_memory[0][41] ? EXPECT_SIGNATURE : EXPECT_CASE, 1 << (case_size() - 3));
    end else begin
      @(negedge core_clk);
      expected_result = case_memory[2];
      expect_beats(EXPECT_RESULT, 1);
    end
  endtask

  task automatic push_case_witness(input int extra);
    int words;
    words = 1 << (case_size() - 6);
    @(negedge core_clk);
    if (case_memory[0][40]) begin
      for (int w = 0; w < words; w++) begin
        witness_queue.push_back(case_memory[WITNESS + w][63:0]);
      end
    end else begin
      push_xorshift(case_memory[1][63:0], words);
    end
    repeat (extra) begin
      witness_queue.push_back({$urandom, $urandom});
    end
  endtask

  // runs the case whose tables and coefficients are in place; extra words are offered
  // after an evaluation's column and must not be taken
  task automatic run_case(input int extra = 0);
    int  beats;
    int  words;
    real startup;

    if (verbose) begin
      $display("%0.3f ns: %s", $realtime, case_name);
    end

    expect_case_output();
    if (case_memory[0][1:0] == 2'(OP_EXPAND)) begin
      beats = 1 << (case_size() - 3);
      start_operation(case_memory[0][31:0]);
      wait_beats(case_name, 60 * beats + 4000);

      // the first beat leaves 26 or 27 core cycles after START completes at the top node
      startup = (valid_time - core_period - start_taken_time) / core_period;
      if (valid_cycle < 0 || startup < 26.001 || startup > 27.001) begin
        fail($sformatf("%s: the first beat left %0.3f core cycles after START completed at the top node",
                       case_name, startup));
      end
    end else begin
      words = 1 << (case_size() - 6);
      push_case_witness(extra);
      ready_time = -1.0;
      start_operation(case_memory[0][31:0]);
      need_words(words);
      for (int cycle = 0; words_needed > 0; cycle++) begin
        if (cycle == 100 * words + 4000) begin
          fail($sformatf("%s: %0d witness words still needed", case_name, words_needed));
          break;
        end
        @(negedge core_clk);
      end
      wait_beats(case_name, 4000);

      // wit_ready first rises at the sixth core edge after START completes at the top node
      startup = (ready_time - core_period - start_taken_time) / core_period;
      if (ready_time < 0.0 || startup < 5.001 || startup > 6.001) begin
        fail($sformatf("%s: wit_ready first rose %0.3f core cycles after START completed at the top node",
                       case_name, startup));
      end
      if (valid_cycle < 0 || valid_cycle - last_word_cycle - 1 > 64) begin
        fail($sformatf("%s: out_valid rose %0d cycles after the last word was taken", case_name,
                       valid_cycle - last_word_cycle - 1));
      end
      if (witness_queue.size() != extra) begin
        fail($sformatf("%s: %0d words beyond the column were taken", case_name, extra - witness_queue.size()));
      end
      drop_witness();
    end
    finish_operation(case_name);
  endtask

  task automatic prepare_case(input string name);
    read_case(name);
    load_case_tables();
    if (case_memory[0][1:0] == 2'(OP_EXPAND)) begin
      write_case_coefficients();
    end
  endtask

  task automatic case_test(input string name);
    prepare_case(name);
    run_case();
  endtask

  // coefficient readout: an expansion of n = 3 with A' = [1] and B = [1] puts b_t in lane t
  logic [127:0] coefficients [8];

  task automatic prepare_readout();
    load_constant(8, 0, 128'd1);
    load_constant(9, 0, 128'd1);
  endtask

  task automatic write_coefficients();
    for (int tile = 0; tile < 8; tile++) begin
      coefficients[tile] = {$urandom, $urandom, $urandom, $urandom};
      write_coefficient(tile, coefficients[tile]);
    end
  endtask

  task automatic readout(output logic [1023:0] beat, input string what);
    expect_beats(EXPECT_CAPTURE, 1);
    start_operation(config_value(OP_EXPAND, 3, 0));
    wait_beats(what, 2000);
    finish_operation(what);
    beat = captured.size() > 0 ? captured[0] : '0;
  endtask

  task automatic expect_coefficients(input string what);
    logic [1023:0] beat;
    readout(beat, what);
    for (int tile = 0; tile < 8; tile++) begin
      if (beat[128*tile +: 128] !== coefficients[tile]) begin
        fail($sformatf("%s: tile %0d holds %032x, expected %032x", what, tile, beat[128*tile +: 128],
                       coefficients[tile]));
      end
    end
  endtask

  function automatic logic [15:0] idle_flit();
    return 16'($urandom) & 16'hbfff;
  endfunction

  task automatic expect_passed(input logic [15:0] header, input int length, input logic [127:0] payload,
                               input string what);
    ring_packet_t packet;
    ring_wait(30);
    if (passed.size() == 0) begin
      fail($sformatf("%s: nothing left on ring_out", what));
      return;
    end
    packet = passed.pop_front();
    if (packet.header !== header || packet.length != 8'(length) || packet.payload !== payload) begin
      fail($sformatf("%s: packet %04x with %0d data flits %032x left on ring_out, expected %04x with %0d flits %032x",
                     what, packet.header, packet.length, packet.payload, header, length, payload));
    end
  endtask

  // the latency of the ring from ring_in to ring_out, read from a packet for the next unit
  task automatic measure_ring_pass();
    logic [31:0] payload;
    realtime     header_sampled;
    @(negedge ring_clk);
    payload = $urandom;
    push_read(TOP_HOP + 1, 'h00, payload);
    ring_wait_sent();
    header_sampled = sampled_time - 4 * RING_PERIOD;
    expect_passed(header_flit(0, COMMAND_READ, 'h00), 4, 128'(payload), "read for the next unit");
    ring_pass_time = header_time - header_sampled;
  endtask

  // tests
  task automatic test_ring_protocol();
    logic [31:0]  value;
    logic [127:0] payload;

    // register fields
    write_register(ADDRESS_CONFIG, 32'hffffffff);
    expect_register(ADDRESS_CONFIG, 32'h00ff1f03, "CONFIG fields");
    write_register(ADDRESS_LOAD, 32'hffffffff);
    expect_register(ADDRESS_LOAD, 32'h00ffff0f, "LOAD fields");
    expect_register(ADDRESS_START, 32'h0, "START read");
    expect_register('h47, 32'h0, "unlisted address");
    write_register('h47, 32'h12345678);
    write_register(ADDRESS_STATUS, 32'hfffffffb);
    expect_register(ADDRESS_CONFIG, 32'h00ff1f03, "CONFIG after a write elsewhere");
    expect_register(ADDRESS_STATUS, 32'h0, "STATUS after a write");

    // cut packets and stray data flits
    write_register(ADDRESS_CONFIG, 32'h00050a01);
    @(negedge ring_clk);
    ring_push(header_flit(TOP_HOP, COMMAND_WRITE, ADDRESS_CONFIG));
    repeat (3) begin
      ring_push(data_flit(8'h02));
    end
    ring_push(idle_flit());
    ring_push(data_flit(8'h02));
    ring_push(header_flit(TOP_HOP, COMMAND_WRITE, ADDRESS_CONFIG));
    ring_push(data_flit(8'h02));
    ring_push(data_flit(8'h0e));
    push_write(TOP_HOP, ADDRESS_LOAD, 128'h00112305, 4);
    repeat (4) begin
      ring_push(data_flit(8'h01));
    end
    ring_wait_sent();
    expect_register(ADDRESS_CONFIG, 32'h00050a01, "CONFIG after cut writes");
    expect_register(ADDRESS_LOAD, 32'h00112305, "LOAD after a write that cut another");

    // tile reads answer zeros
    for (int hop = 0; hop < TOP_HOP; hop++) begin
      read_node(hop, $urandom_range(255), value);
      if (value !== 32'h0) begin
        fail($sformatf("read of the node at hop %0d answers %08x", hop, value));
      end
    end
    expect_no_packets("tile reads");

    // packets for the next unit pass with hop less nine, responses pass unchanged
    @(negedge ring_clk);
    payload = 128'($urandom);
    push_read(12, 'h05, payload[31:0]);
    expect_passed(header_flit(3, COMMAND_READ, 'h05), 4, payload, "read for the next unit");
    @(negedge ring_clk);
    payload = {$urandom, $urandom, $urandom, $urandom};
    push_write(15, 0, payload, 16);
    expect_passed(header_flit(6, COMMAND_WRITE, 0), 16, payload, "write for the next unit");
    @(negedge ring_clk);
    push_write(9, ADDRESS_CONFIG, 128'h00000000, 4);
    expect_passed(header_flit(0, COMMAND_WRITE, ADDRESS_CONFIG), 4, 128'h0, "CONFIG write for the next unit");
    expect_register(ADDRESS_CONFIG, 32'h00050a01, "CONFIG after a write for the next unit");
    @(negedge ring_clk);
    ring_push(header_flit(0, COMMAND_RESPONSE, 'h21));
    payload = 128'h5a6b7c8d;
    for (int i = 0; i < 4; i++) begin
      ring_push(data_flit(payload[8*i +: 8]));
    end
    ring_wait(30);
    if (responses.size() != 1 || responses[0].header !== header_flit(0, COMMAND_RESPONSE, 'h21)
        || responses[0].length != 8'd4 || responses[0].payload !== payload) begin
      fail("a response from an earlier unit did not pass unchanged");
    end
    responses.delete();

    // coefficients: ignored addresses, cut writes
    prepare_readout();
    write_coefficients();
    expect_coefficients("coefficients written");
    @(negedge ring_clk);
    push_write(ring_position(6), 1, {$urandom, $urandom, $urandom, $urandom}, 16);
    push_write(ring_position(1), 0, {$urandom, $urandom, $urandom, $urandom}, 15);
    ring_push(idle_flit());
    push_write(ring_position(3), 0, {$urandom, $urandom, $urandom, $urandom}, 9);
    coefficients[3] = {$urandom, $urandom, $urandom, $urandom};
    push_write(ring_position(3), 0, coefficients[3], 16);
    ring_wait_sent();
    expect_coefficients("coefficients after ignored and cut writes");
  endtask

  task automatic test_smoke();
    case_test("expand_n5");
    case_test("evaluate_n9");
    test_ring_protocol();
  endtask

  task automatic test_load();
    logic [127:0] entries [$];

    // every SRAM in pieces that wrap, shown by an evaluation
    case_test("load_evaluate_n15");

    // stray loads into the byte SRAMs must not reach SRAM 8 or 9
    prepare_case("load_expand_n12");
    for (int sram = 0; sram < 8; sram++) begin
      entries.delete();
      repeat (1 + sram) begin
        entries.push_back({$urandom, $urandom, $urandom, $urandom});
      end
      load_table(sram, (253 + sram) % 256, entries);
    end
    run_case();

    // SRAM numbers above 9 are refused at START
    for (int sram = 10; sram < 16; sram += 5) begin
      @(negedge core_clk);
      push_entry({$urandom, $urandom, $urandom, $urandom});
      write_register(ADDRESS_LOAD, load_value(sram, 0, 1));
      start_operation(config_value(OP_LOAD, 0, 0));
      ring_wait(10);
      expect_status(1'b0, 1'b1, SOURCE_TOP, $sformatf("load into SRAM %0d", sram));
      drop_witness();
      clear_refused();
    end
    expect_status(1'b0, 1'b0, 0, "STATUS after refused loads");
    run_case();
  endtask

  task automatic test_expand();
    case_test("expand_n3");
    case_test("expand_n8");
    case_test("expand_n12");
    case_test("expand_n14");
  endtask

  task automatic test_evaluate();
    case_test("evaluate_n9");
    case_test("evaluate_n10");
    case_test("evaluate_n14");
    case_test("evaluate_n15");
  endtask

  task automatic test_workload();
    prepare_case("expand_n19");
    run_case();
    $display("FIGURE expand_cycles %0d", last_beat_cycle - first_beat_cycle + 1);
    $display("FIGURE power_from_ns %0d", longint'($floor(first_beat_time)));
    $display("FIGURE power_to_ns %0d", longint'($ceil(last_beat_time)));
    prepare_case("evaluate_n22");
    run_case();
    $display("FIGURE eval_cycles %0d", valid_cycle - first_word_cycle);
  endtask

  task automatic wait_valid(input string what);
    for (int cycle = 0; !out_valid; cycle++) begin
      if (cycle == 4000) begin
        fail($sformatf("%s: out_valid never rose", what));
        return;
      end
      @(negedge core_clk);
    end
  endtask

  task automatic wait_beat_index(input int count, input string what);
    for (int cycle = 0; beat_index < count; cycle++) begin
      if (cycle == 20000) begin
        fail($sformatf("%s: only %0d beats arrived", what, beat_index));
        return;
      end
      @(negedge core_clk);
    end
  endtask

  task automatic test_backpressure();
    set_sink(SINK_RANDOM, 40);
    case_test("expand_n12");

    // ready held low until the queue is full, then in bursts
    prepare_case("expand_n14");
    set_sink(SINK_HOLD);
    fork
      run_case();
      begin
        wait_valid("held sink");
        core_wait(200);
        set_sink(SINK_RANDOM, 90);
        core_wait(300);
        set_sink(SINK_HOLD);
        core_wait(100);
        set_sink(SINK_RANDOM, 10);
        core_wait(300);
        set_sink(SINK_READY);
      end
    join

    // a sink that raises out_ready only after out_valid, also through loads and an evaluation
    set_sink(SINK_AFTER_VALID);
    case_test("expand_n8");
    case_test("evaluate_n10");
    set_sink(SINK_READY);
  endtask

  task automatic test_bubbles();
    set_witness_rate(30);
    case_test("expand_n12");
    set_witness_rate(50);
    prepare_case("evaluate_n14");
    run_case(5);
    set_witness_rate(100);
    prepare_case("evaluate_n10");
    set_witness_rate(12);
    run_case(3);
    set_witness_rate(100);
  endtask

  task automatic refuse_start(input logic [31:0] configuration, input string what);
    @(negedge core_clk);
    push_entry({$urandom, $urandom, $urandom, $urandom});
    start_operation(configuration);
    ring_wait(12);
    expect_status(1'b0, 1'b1, SOURCE_TOP, what);
    drop_witness();
    clear_refused();
  endtask

  task automatic test_busy_writes();
    logic [31:0]  configuration;
    logic [127:0] coefficient;

    // writes while an expansion runs are refused and leave it unchanged
    prepare_case("expand_n14");
    configuration = case_memory[0][31:0];
    write_register(ADDRESS_LOAD, load_value(3, 17, 40));
    set_sink(SINK_RANDOM, 30);
    fork
      run_case();
      begin
        wait_beat_index(4, "expansion before busy writes");
        write_coefficient(5, {$urandom, $urandom, $urandom, $urandom});
        expect_register(ADDRESS_STATUS, status_value(1, 0, 1, ring_position(5)), "coefficient write while busy");
        write_register(ADDRESS_CONFIG, config_value(OP_EVALUATE, 12, 0));
        expect_register(ADDRESS_STATUS, status_value(1, 0, 1, SOURCE_TOP), "CONFIG write while busy");
        write_register(ADDRESS_STATUS, 32'h3);
        expect_register(ADDRESS_STATUS, status_value(1, 0, 1, SOURCE_TOP), "STATUS write without bit 2");
        clear_refused();
        expect_register(ADDRESS_STATUS, status_value(1, 0, 0, 0), "STATUS cleared while busy");
        write_coefficient(0, {$urandom, $urandom, $urandom, $urandom});
        expect_register(ADDRESS_STATUS, status_value(1, 0, 1, ring_position(0)), "tile 0 write while busy");
        write_register(ADDRESS_LOAD, load_value(9, 0, 1));
        expect_register(ADDRESS_STATUS, status_value(1, 0, 1, SOURCE_TOP), "LOAD write while busy");
        write_register(ADDRESS_START, $urandom);
        expect_register(ADDRESS_STATUS, status_value(1, 0, 1, SOURCE_TOP), "START while busy");
        write_coefficient(7, {$urandom, $urandom, $urandom, $urandom});
        expect_register(ADDRESS_STATUS, status_value(1, 0, 1, ring_position(7)), "tile 7 write while busy");
        expect_register(ADDRESS_CONFIG, configuration, "CONFIG read while busy");
        expect_register(ADDRESS_LOAD, load_value(3, 17, 40), "LOAD read while busy");
        clear_refused();
        if (beats_remaining == 0) begin
          fail("the expansion ended before the busy writes did; the test needs a longer one");
        end
      end
    join
    set_sink(SINK_READY);
    expect_register(ADDRESS_CONFIG, configuration, "CONFIG after refused writes");
    expect_register(ADDRESS_LOAD, load_value(3, 17, 40), "LOAD after refused writes");

    // the same table again shows that no refused coefficient arrived later
    run_case();

    // writes while an evaluation runs
    prepare_case("evaluate_n14");
    set_witness_rate(10);
    fork
      run_case();
      begin
        for (int cycle = 0; words_needed == 0 || words_needed > 250; cycle++) begin
          if (cycle == 20000) begin
            fail("the evaluation took no words");
            break;
          end
          @(negedge core_clk);
        end
        write_coefficient(2, {$urandom, $urandom, $urandom, $urandom});
        expect_register(ADDRESS_STATUS, status_value(1, 0, 1, ring_position(2)), "coefficient write in an evaluation");
        write_register(ADDRESS_START, $urandom);
        write_register(ADDRESS_CONFIG, config_value(OP_EXPAND, 5, 0));
        expect_register(ADDRESS_STATUS, status_value(1, 0, 1, SOURCE_TOP), "START and CONFIG in an evaluation");
        clear_refused();
        if (words_needed == 0) begin
          fail("the evaluation ended before the busy writes did; the test needs a longer one");
        end
      end
    join
    set_witness_rate(100);

    // a coefficient write followed at once by START
    prepare_case("expand_n8");
    write_coefficient(4, {$urandom, $urandom, $urandom, $urandom});
    write_register(ADDRESS_CONFIG, case_memory[0][31:0]);
    expect_case_output();
    @(negedge ring_clk);
    push_write(ring_position(4), 0, case_memory[COEFFICIENTS + 4], 16);
    push_write(TOP_HOP, ADDRESS_START, 128'($urandom), 4);
    ring_wait_sent();
    wait_beats(case_name, 8000);
    finish_operation(case_name);

    // configurations out of range are refused at START
    refuse_start(config_value(3, 10, 0), "START of op 3");
    refuse_start(config_value(OP_EXPAND, 2, 0), "expansion of n = 2");
    refuse_start(config_value(OP_EXPAND, 20, 0), "expansion of n = 20");
    refuse_start(config_value(OP_EXPAND, 3, 1), "expansion of n = 3 with jstar 1");
    refuse_start(config_value(OP_EXPAND, 10, 128), "expansion of n = 10 with jstar 128");
    refuse_start(config_value(OP_EVALUATE, 8, 0), "evaluation of n = 8");
    refuse_start(config_value(OP_EVALUATE, 23, 0), "evaluation of n = 23");
    expect_status(1'b0, 1'b0, 0, "STATUS after refused starts");

    // the unit still runs
    case_test("expand_n8");
  endtask

  // resets
  task automatic pulse_reset(input bit core, input bit ring, input realtime length);
    if (core) begin
      core_rst_n = 1'b0;
    end
    if (ring) begin
      ring_rst_n = 1'b0;
    end
    #(length);
    if (core) begin
      core_rst_n = 1'b1;
    end
    if (ring) begin
      ring_rst_n = 1'b1;
    end
  endtask

  task automatic forget_ring();
    ring_drop_queue();
    responses.delete();
    passed.delete();
  endtask

  // the resets start at a falling ring edge and last exactly the minimum length, so they
  // also end at one; meanwhile the witness source gets the next load's entries and the
  // host a CONFIG write whose header falls in the given ring cycle after the release
  task automatic reset_with_access(input bit core, input bit ring, input int header_cycle,
                                   input logic [31:0] value, input logic [127:0] entries [$]);
    @(negedge ring_clk);
    if (core) begin
      core_rst_n = 1'b0;
    end
    if (ring) begin
      ring_rst_n = 1'b0;
    end

    // wit_ready is low from the first core edge in reset, so no word of either queue is taken
    @(posedge core_clk);
    @(negedge core_clk);
    witness_queue.delete();
    foreach (entries[i]) begin
      push_entry(entries[i]);
    end
    ring_wait(7);
    forget_ring();
    repeat (header_cycle - 1) begin
      ring_push(idle_flit());
    end
    push_write(TOP_HOP, ADDRESS_CONFIG, 128'(value), 4);
    @(negedge ring_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_wait_sent();
    ring_wait(12);
  endtask

  // the resets start between ring edges delay and delay + 1, counted from the edge at
  // which tile 0 takes the header of the coefficient write; a ring reset also stops the host
  task automatic crossing_reset(input bit core, input bit ring, input int delay, input logic [127:0] value);
    @(negedge ring_clk);
    push_write(ring_position(4), 0, value, 16);
    push_write(TOP_HOP, ADDRESS_START, 128'($urandom), 4);
    @(posedge ring_clk);
    repeat (delay + 1) begin
      @(posedge ring_clk);
    end
    @(negedge core_clk);
    repeat ($urandom_range(3)) begin
      @(negedge core_clk);
    end
    if (core) begin
      core_rst_n = 1'b0;
    end
    if (ring) begin
      ring_rst_n = 1'b0;
      forget_ring();
    end
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  function automatic logic [127:0] random_value();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // tile 4 takes the write's last flit at edge 23 and the top node the START's at edge
  // 29; the bounds below leave two ring cycles on either side for the reset and crossing
  // latencies, and between them the coefficient may be old or new, never zero
  task automatic ring_crossing_sweep();
    logic [127:0]  value;
    logic [1023:0] beat;
    logic [127:0]  lane;
    bit            started;
    string         what;

    prepare_readout();
    write_coefficients();
    for (int delay = 0; delay <= 36; delay++) begin
      what = $sformatf("ring reset %0d ring cycles into a coefficient write and START", delay);
      value = random_value();
      write_register(ADDRESS_CONFIG, config_value(OP_EXPAND, 3, 0));
      expect_register(ADDRESS_CONFIG, config_value(OP_EXPAND, 3, 0), what);
      expect_beats(EXPECT_CAPTURE, 1);
      crossing_reset(1'b0, 1'b1, delay, value);
      ring_wait(24);
      started = captured.size() > 0;
      if (started) begin
        beat = captured[0];
      end else begin
        readout(beat, what);
      end
      lane = beat[4*128 +: 128];
      if (lane !== value && lane !== coefficients[4]) begin
        fail($sformatf("%s: tile 4 holds %032x, neither the old nor the new coefficient", what, lane));
      end
      if (started && lane !== value) begin
        fail($sformatf("%s: START ran without the coefficient written before it", what));
      end
      if (delay <= 19 && lane === value) begin
        fail($sformatf("%s: the coefficient write survived the reset", what));
      end
      if (delay >= 26 && lane !== value) begin
        fail($sformatf("%s: the coefficient write was lost after it reached its tile", what));
      end
      if (delay <= 26 && started) begin
        fail($sformatf("%s: START ran though the reset came before it arrived", what));
      end
      if (delay >= 32 && !started) begin
        fail($sformatf("%s: START was lost after it reached the top node", what));
      end
      for (int tile = 0; tile < 8; tile++) begin
        if (tile != 4 && beat[128*tile +: 128] !== coefficients[tile]) begin
          fail($sformatf("%s: tile %0d lost its coefficient", what, tile));
        end
      end
      coefficients[4] = lane;
      if (started) begin
        finish_operation(what);
      end
    end
  endtask

  // a core reset alone clears every coefficient and refuses what arrives while it lasts
  task automatic core_crossing_sweep();
    logic [127:0]  value;
    logic [1023:0] beat;
    logic [127:0]  lane;
    logic [31:0]   status;
    bit            started;
    string         what;

    prepare_readout();
    write_register(ADDRESS_CONFIG, config_value(OP_EXPAND, 3, 0));
    expect_register(ADDRESS_CONFIG, config_value(OP_EXPAND, 3, 0), "CONFIG before core resets");
    for (int delay = 0; delay <= 32; delay++) begin
      what = $sformatf("core reset %0d ring cycles into a coefficient write and START", delay);
      value = random_value();
      crossing_reset(1'b1, 1'b0, delay, value);

      // the reset cleared the expectation, and a START that arrives after it may run
      expect_beats(EXPECT_CAPTURE, 1);
      ring_wait_sent();
      ring_wait(12);
      wait_status(status, what);
      started = captured.size() > 0;
      if (status[2] && status[7:4] != 4'(ring_position(4)) && status[7:4] != 4'(SOURCE_TOP)) begin
        fail($sformatf("%s: STATUS %08x names a node that was not written", what, status));
      end
      clear_refused();
      if (started) begin
        beat = captured[0];
      end else begin
        readout(beat, what);
      end
      lane = beat[4*128 +: 128];
      if (lane !== value && lane !== '0) begin
        fail($sformatf("%s: tile 4 holds %032x, neither zero nor the new coefficient", what, lane));
      end
      if (delay <= 8 && lane !== value) begin
        fail($sformatf("%s: a coefficient written after the reset was lost", what));
      end
      if (delay >= 16 && lane !== '0) begin
        fail($sformatf("%s: a coefficient written before or during the reset survived it", what));
      end
      if (delay <= 14 && !started) begin
        fail($sformatf("%s: START written after the reset did not run", what));
      end
      if (delay >= 22 && started) begin
        fail($sformatf("%s: START ran though the reset refused or abandoned it", what));
      end
      for (int tile = 0; tile < 8; tile++) begin
        if (tile != 4 && beat[128*tile +: 128] !== '0) begin
          fail($sformatf("%s: tile %0d kept its coefficient through the reset", what, tile));
        end
      end
      expect_no_packets(what);
    end
  endtask

  // both resets leave nothing behind
  task automatic both_crossing_sweep();
    logic [1023:0] beat;
    string         what;

    prepare_readout();
    for (int delay = 0; delay <= 32; delay++) begin
      what = $sformatf("both resets %0d ring cycles into a coefficient write and START", delay);
      write_register(ADDRESS_CONFIG, config_value(OP_EXPAND, 3, 0));
      expect_register(ADDRESS_CONFIG, config_value(OP_EXPAND, 3, 0), what);
      expect_beats(EXPECT_CAPTURE, 1);
      crossing_reset(1'b1, 1'b1, delay, random_value());
      ring_wait(24);
      if (captured.size() > 0) begin
        fail($sformatf("%s: START ran", what));
      end
      finish_operation(what);
      readout(beat, what);
      if (beat !== '0) begin
        fail($sformatf("%s: a coefficient survived", what));
      end
    end
  endtask

  task automatic case_segment(input int index, output int sram, output int first, ref logic [127:0] entries [$]);
    logic [127:0] segment;
    segment = case_memory[SEGMENTS + index];
    sram = int'(segment[3:0]);
    first = int'(segment[15:8]);
    entries.delete();
    for (int i = 0; i < int'(segment[24:16]); i++) begin
      entries.push_back(case_memory[int'(segment[63:32]) + i]);
    end
  endtask

  // loads entries that the witness source already offers
  task automatic load_offered(input int sram, input int first, input int count, input string what);
    write_register(ADDRESS_LOAD, load_value(sram, first, count));
    start_operation(config_value(OP_LOAD, 0, 0));
    need_words(2 * count);
    wait_words(what, 100 * count + 2000);
    finish_operation(what);
  endtask

  task automatic expect_zero_beats(input string what);
    expect_beats(EXPECT_CAPTURE, 1 << (case_size() - 3));
    start_operation(case_memory[0][31:0]);
    wait_beats(what, 20000);
    finish_operation(what);
    foreach (captured[i]) begin
      if (captured[i] !== '0) begin
        fail($sformatf("%s: beat %0d is not zero", what, i));
        break;
      end
    end
  endtask

  task automatic test_reset_core();
    logic [31:0]  status;
    logic [127:0] entries [$];
    int           sram;
    int           first;
    realtime      asserted;

    // mid-expansion, with writes refused while the reset lasts
    prepare_case("expand_n12");
    set_sink(SINK_RANDOM, 60);
    expect_case_output();
    start_operation(case_memory[0][31:0]);
    wait_beat_index(100, "expansion before a core reset");
    @(negedge core_clk);
    core_rst_n = 1'b0;
    ring_wait(2);
    expect_register(ADDRESS_STATUS, status_value(0, 1, 0, 0), "STATUS in core reset");
    write_coefficient(2, random_value());
    expect_register(ADDRESS_STATUS, status_value(0, 1, 1, ring_position(2)), "coefficient write in core reset");
    write_register(ADDRESS_CONFIG, config_value(OP_EXPAND, 5, 0));
    write_register(ADDRESS_START, $urandom);
    expect_register(ADDRESS_STATUS, status_value(0, 1, 1, SOURCE_TOP), "CONFIG and START in core reset");
    @(negedge core_clk);
    core_rst_n = 1'b1;
    if (beat_index >= 512) begin
      fail("the expansion ended before the core reset; the test needs a longer one");
    end
    wait_status(status, "core reset in an expansion");
    if (status !== status_value(0, 0, 1, SOURCE_TOP)) begin
      fail($sformatf("STATUS is %08x after a core reset with refused writes", status));
    end
    clear_refused();
    expect_register(ADDRESS_CONFIG, case_memory[0][31:0], "CONFIG after a refused write");
    set_sink(SINK_READY);

    // tables are kept and coefficients cleared
    expect_zero_beats("expansion after a core reset");
    write_case_coefficients();
    run_case();

    // mid-evaluation at the minimum length, the next load offered from the first cycle after
    prepare_case("evaluate_n14");
    case_segment(8, sram, first, entries);
    expect_case_output();
    push_case_witness(0);
    start_operation(case_memory[0][31:0]);
    need_words(1 << (case_size() - 6));
    for (int cycle = 0; words_needed == 0 || words_needed > 200; cycle++) begin
      if (cycle == 20000) begin
        fail("the evaluation took no words");
        break;
      end
      @(negedge core_clk);
    end
    core_rst_n = 1'b0;
    asserted = $realtime;
    @(negedge core_clk);
    witness_queue.delete();
    foreach (entries[i]) begin
      push_entry(entries[i]);
    end
    #(asserted + RESET_LENGTH - $realtime);
    core_rst_n = 1'b1;
    wait_status(status, "core reset in an evaluation");
    load_offered(sram, first, entries.size(), "load offered from the first cycle after a core reset");
    run_case();

    core_crossing_sweep();
    test_reset_core_status();
    case_test("expand_n8");
  endtask

  task automatic test_reset_ring();
    logic [127:0] none [$];

    // an expansion runs on through a ring reset that cuts a read and a write
    prepare_case("expand_n12");
    set_sink(SINK_RANDOM, 70);
    expect_case_output();
    start_operation(case_memory[0][31:0]);
    wait_beat_index(60, "expansion before a ring reset");
    @(negedge ring_clk);
    push_read(TOP_HOP, ADDRESS_STATUS, $urandom);
    push_write(TOP_HOP, ADDRESS_CONFIG, 128'(config_value(OP_EVALUATE, 12, 0)), 4);
    ring_wait(7);
    set_sink(SINK_HOLD);
    @(negedge core_clk);
    pulse_reset(1'b0, 1'b1, RESET_LENGTH);
    forget_ring();
    if (beats_remaining == 0) begin
      fail("the expansion ended before the ring reset; the test needs a longer one");
    end

    // the sink holds the expansion open, so STATUS must still show it busy
    ring_wait(4);
    expect_register(ADDRESS_STATUS, status_value(1, 0, 0, 0), "STATUS after a ring reset alone in an expansion");
    if (beats_remaining == 0) begin
      fail("the expansion ended before STATUS was read");
    end
    set_sink(SINK_RANDOM, 70);
    wait_beats(case_name, 20000);
    ring_wait(4);
    forget_ring();
    expect_register(ADDRESS_CONFIG, 32'h0, "CONFIG after a ring reset");
    expect_register(ADDRESS_LOAD, 32'h0, "LOAD after a ring reset");
    finish_operation("expansion through a ring reset");
    set_sink(SINK_READY);

    // flits in the first three ring cycles after the reset are discarded
    reset_with_access(1'b0, 1'b1, 1, 32'h000b0e01, none);
    expect_register(ADDRESS_CONFIG, 32'h0, "CONFIG written in the first ring cycle after reset");
    reset_with_access(1'b0, 1'b1, 3, 32'h000b0e01, none);
    expect_register(ADDRESS_CONFIG, 32'h0, "CONFIG written in the third ring cycle after reset");
    reset_with_access(1'b0, 1'b1, 4, 32'h000c0e01, none);
    expect_register(ADDRESS_CONFIG, 32'h000c0e01, "CONFIG written in the fourth ring cycle after reset");
    expect_no_packets("writes after ring resets");

    ring_crossing_sweep();
    test_reset_ring_start();
    test_reset_ring_coefficient();
    case_test("expand_n8");
  endtask

  task automatic test_reset_both();
    logic [127:0] entries [$];
    logic [127:0] filler [$];
    int           sram;
    int           first;
    int           traffic;

    prepare_case("expand_n12");
    case_segment(0, sram, first, entries);
    for (int iteration = 0; iteration < 3; iteration++) begin
      // a random start state
      traffic = $urandom_range(2);
      if (traffic == 0) begin
        set_sink(SINK_RANDOM, 50);
        expect_case_output();
        start_operation(case_memory[0][31:0]);
      end else if (traffic == 1) begin
        filler.delete();
        repeat (64) begin
          filler.push_back(random_value());
        end
        set_witness_rate(40);
        @(negedge core_clk);
        foreach (filler[i]) begin
          push_entry(filler[i]);
        end
        write_register(ADDRESS_LOAD, load_value(1, 0, 64));
        start_operation(config_value(OP_LOAD, 0, 0));
        need_words(128);
      end
      @(negedge ring_clk);
      push_read(TOP_HOP, ADDRESS_STATUS, $urandom);
      core_wait($urandom_range(400));

      reset_with_access(1'b1, 1'b1, 1, 32'h000d0e01, entries);
      forget_ring();
      set_sink(SINK_READY);
      set_witness_rate(100);
      expect_register(ADDRESS_CONFIG, 32'h0, "CONFIG written in the first ring cycle after both resets");
      expect_status(1'b0, 1'b0, 0, "STATUS after both resets");
      load_offered(sram, first, entries.size(), "load offered from the first cycle after both resets");
      write_case_coefficients();
      run_case();
    end

    both_crossing_sweep();
    case_test("expand_n8");
  endtask

  // A START whose last flit the top node samples in a ring reset is dropped, and one
  // sampled at the edge before the reset runs with its configuration. The offset is
  // the fall of ring_rst_n from that edge, negative for a fall before it.
  task automatic start_at_ring_reset(input realtime offset);
    logic [1023:0] beat;
    realtime       sample_edge;
    bit            taken;
    string         what;

    taken = offset > 0.0;
    what = $sformatf("ring reset %0.1f ns %s the top node samples START", taken ? offset : -offset,
                     taken ? "after" : "before");
    write_register(ADDRESS_CONFIG, config_value(OP_EXPAND, 3, 0));
    expect_register(ADDRESS_CONFIG, config_value(OP_EXPAND, 3, 0), what);
    expect_beats(EXPECT_CAPTURE, 1);
    @(negedge ring_clk);
    push_write(TOP_HOP, ADDRESS_START, 128'($urandom), 4);
    ring_wait_sent();
    sample_edge = sampled_time + ring_pass_time - RING_PERIOD;
    #(sample_edge + offset - $realtime);
    ring_rst_n = 1'b0;
    forget_ring();
    #(RESET_LENGTH);
    ring_rst_n = 1'b1;
    ring_wait(4);

    if (taken) begin
      wait_beats(what, 2000);
      beat = captured.size() > 0 ? captured[0] : '0;
      for (int tile = 0; tile < 8; tile++) begin
        if (beat[128*tile +: 128] !== coefficients[tile]) begin
          fail($sformatf("%s: lane %0d of the expansion is %032x, expected %032x", what, tile,
                         beat[128*tile +: 128], coefficients[tile]));
        end
      end
      finish_operation(what);
    end else begin
      ring_wait(20);
      if (captured.size() > 0) begin
        fail($sformatf("%s: the expansion ran", what));
      end
      expect_beats(EXPECT_CAPTURE, 0);
      expect_register(ADDRESS_STATUS, status_value(0, 0, 0, 0), what);
    end
    expect_register(ADDRESS_CONFIG, 32'h0, what);
    expect_register(ADDRESS_LOAD, 32'h0, what);
    expect_no_packets(what);
  endtask

  task automatic test_reset_ring_start();
    realtime offsets [9];

    offsets = '{-0.8, -1.6, -2.4, -3.1, -3.9, -4.7, 0.3, 2.1, 4.6};
    prepare_readout();
    write_coefficients();
    foreach (offsets[i]) begin
      start_at_ring_reset(offsets[i]);
    end
    expect_coefficients("expansion after the ring resets");
  endtask

  // An idle unit takes a coefficient write for the tile while ring_rst_n falls the given
  // time before the edge at which the tile's node samples the last data flit. The top
  // registers the ring reset for the tiles, so the node completes the write at that edge
  // and is reset from the next, which drops the copy. An expansion of n = 6 then shows
  // the old coefficients at beat j*.
  task automatic coefficient_at_ring_reset(input int tile, input realtime offset);
    logic [127:0] factors [$];
    logic [127:0] value;
    logic [127:0] lane;
    logic [127:0] expected;
    realtime      last_sampled;
    realtime      sample_edge;
    realtime      fall;
    int           jstar;
    string        what;

    what = $sformatf("ring reset %0.1f ns before tile %0d samples the last flit of its coefficient write", offset,
                     tile);

    // A' for r_3..5 of 0 or 1 is 1 at j* and 0 elsewhere
    jstar = $urandom_range(7);
    for (int j = 0; j < 8; j++) begin
      factors.push_back(j == jstar ? 128'd1 : 128'd0);
    end
    load_table(8, 0, factors);

    // the header is driven at the next edge, so the west register samples the last data
    // flit 17 ring cycles after that, and every node adds one cycle
    ring_wait_sent();
    @(negedge ring_clk);
    value = random_value();
    push_write(ring_position(tile), 0, value, 16);
    last_sampled = $realtime + RING_PERIOD / 2.0 + 17.0 * RING_PERIOD;
    sample_edge = last_sampled + ring_pass_time - real'(TOP_HOP + 1 - ring_position(tile)) * RING_PERIOD;
    fall = clear_of_edges(sample_edge - offset);
    if (sample_edge - fall < 1.199 || sample_edge - fall > 3.801) begin
      fail($sformatf("bench: %s, ring_rst_n would fall %0.3f ns before the edge", what, sample_edge - fall));
    end

    #(fall - $realtime);
    if (flits_sampled != flits_pushed || sampled_time < last_sampled - 0.01 || sampled_time > last_sampled + 0.01) begin
      fail($sformatf("bench: %s, the last flit entered at %0.3f ns, expected %0.3f ns", what, sampled_time,
                     last_sampled));
    end
    ring_rst_n = 1'b0;
    forget_ring();
    #(RESET_LENGTH);
    ring_rst_n = 1'b1;

    ring_wait(6);
    expect_beats(EXPECT_CAPTURE, 8);
    start_operation(config_value(OP_EXPAND, 6, jstar));
    wait_beats(what, 2000);
    finish_operation(what);

    // beat j* carries the coefficients, the others are zero
    foreach (captured[beat]) begin
      for (int lane_tile = 0; lane_tile < 8; lane_tile++) begin
        lane = captured[beat][128*lane_tile +: 128];
        expected = beat == jstar ? coefficients[lane_tile] : '0;
        if (lane_tile == tile && beat == jstar && lane === value) begin
          fail($sformatf("%s: the write survived the reset", what));
        end else if (lane !== expected) begin
          fail($sformatf("%s: beat %0d lane %0d is %032x, expected %032x", what, beat, lane_tile, lane, expected));
        end
        if (beat == jstar) begin
          coefficients[lane_tile] = lane;
        end
      end
    end
  endtask

  task automatic test_reset_ring_coefficient();
    realtime offsets [5];

    offsets = '{1.2, 1.8, 2.5, 3.0, 3.5};
    load_constant(9, 0, 128'd1);
    write_coefficients();

    for (int tile = 0; tile < 8; tile++) begin
      foreach (offsets[i]) begin
        coefficient_at_ring_reset(tile, offsets[i]);
      end
    end
  endtask

  // moves a reset edge at least 0.1 ns off every rising clock edge, where the bench and
  // the design would sample it in a race
  function automatic realtime clear_of_edges(input realtime moment);
    real core_phase;
    real ring_phase_now;
    for (int step = 0; step < 20; step++) begin
      core_phase = moment / core_period - 0.5;
      core_phase = core_phase - $floor(core_phase);
      ring_phase_now = (moment - ring_phase - RING_PERIOD / 2.0) / RING_PERIOD;
      ring_phase_now = ring_phase_now - $floor(ring_phase_now);
      if (core_phase * core_period >= 0.1 && (1.0 - core_phase) * core_period >= 0.1
          && ring_phase_now * RING_PERIOD >= 0.1 && (1.0 - ring_phase_now) * RING_PERIOD >= 0.1) begin
        return moment;
      end
      moment -= 0.1;
    end
    return moment;
  endfunction

  // An idle unit, after one or two table loads, is read while core_rst_n falls near the
  // edge at which the top node fills the STATUS response. The shift is in quarter ring
  // cycles from that edge.
  int status_core_resets;

  task automatic status_at_core_reset(input int loads, input int shift);
    ring_packet_t response;
    logic [31:0]  status;
    realtime      fill_edge;
    realtime      fall;
    string        what;

    what = $sformatf("STATUS read with core_rst_n falling %0d quarter ring cycles from its fill, after %0d loads",
                     shift, loads);
    repeat (loads) begin
      load_constant(1, $urandom_range(255), random_value());
    end
    @(negedge ring_clk);
    if (responses.size() > 0) begin
      fail($sformatf("%s: response %04x arrived with no read outstanding", what, responses[0].header));
      responses.delete();
    end
    push_read(TOP_HOP, ADDRESS_STATUS, $urandom);
    ring_wait_sent();
    fill_edge = sampled_time - 4 * RING_PERIOD + ring_pass_time - RING_PERIOD;
    fall = clear_of_edges(fill_edge + shift * RING_PERIOD / 4.0);
    #(fall - $realtime);
    core_rst_n = 1'b0;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;

    for (int cycle = 0; responses.size() == 0; cycle++) begin
      if (cycle == 100) begin
        fail($sformatf("%s: no response", what));
        return;
      end
      @(negedge ring_clk);
    end
    response = responses.pop_front();
    status = response.payload[31:0];
    if (response.header != header_flit(0, COMMAND_RESPONSE, ADDRESS_STATUS) || response.length != 8'd4) begin
      fail($sformatf("%s: response header %04x with %0d data flits", what, response.header, response.length));
    end
    if ((status & ~32'h2) !== 32'h0) begin
      fail($sformatf("%s: STATUS reads %08x, expected %08x or %08x", what, status, 32'h0, 32'h2));
    end
    if (status[1]) begin
      status_core_resets++;
    end
    wait_status(status, what);
    if (status !== 32'h0) begin
      fail($sformatf("%s: STATUS is %08x after the reset", what, status));
    end
  endtask

  task automatic test_reset_core_status();
    status_core_resets = 0;
    for (int loads = 1; loads <= 2; loads++) begin
      for (int shift = -12; shift <= 16; shift++) begin
        status_at_core_reset(loads, shift);
      end
    end

    // the sweep must reach reads that already show the reset
    if (status_core_resets == 0) begin
      fail("no STATUS read of the sweep showed core_reset");
    end
    expect_no_packets("STATUS reads around core resets");
  endtask

  task automatic expect_first_reset_edge(input string what);
    if (first_reset_valid || first_reset_ready) begin
      fail($sformatf("%s: out_valid %0b and wit_ready %0b at the first core edge in reset", what,
                     first_reset_valid, first_reset_ready));
    end
  endtask

  // an evaluation of n = 9 waits for its first word, which is offered one edge before the reset
  task automatic witness_side_reset(input real fraction);
    string what;
    what = $sformatf("core reset %0d ps after the edge that offers the first witness word",
                     int'(1000.0 * fraction * core_period));

    drop_witness();
    start_operation(config_value(OP_EVALUATE, 9, 0));
    need_words(8);
    for (int cycle = 0; !wit_ready; cycle++) begin
      if (cycle == 200) begin
        fail($sformatf("%s: wit_ready never rose", what));
        return;
      end
      @(negedge core_clk);
    end
    witness_queue.push_back({$urandom, $urandom});

    @(posedge core_clk);
    #(fraction * core_period);
    if (!wit_valid || !wit_ready) begin
      fail($sformatf("%s: no word on offer before the reset (wit_valid %0b, wit_ready %0b)", what, wit_valid,
                     wit_ready));
    end
    pulse_reset(1'b1, 1'b0, RESET_LENGTH);
    expect_first_reset_edge(what);
    if (witness_queue.size() != 1) begin
      fail($sformatf("%s: the word on offer was taken in reset", what));
    end
    drop_witness();
    finish_operation(what);
  endtask

  // an expansion of n = 9 holds its beats for 60 core cycles, and out_ready rises one edge before the reset
  task automatic output_side_reset(input real fraction);
    string what;
    what = $sformatf("core reset %0d ps after the edge that raises out_ready", int'(1000.0 * fraction * core_period));

    set_sink(SINK_HOLD);
    expect_beats(EXPECT_CAPTURE, 64);
    start_operation(config_value(OP_EXPAND, 9, 0));
    while ($realtime < start_taken_time + 60.0 * core_period) begin
      @(negedge core_clk);
    end
    set_sink(SINK_READY);

    @(posedge core_clk);
    #(fraction * core_period);
    if (!out_valid || !out_ready || beat_index != 0) begin
      fail($sformatf("%s: no beat waits for the sink before the reset (out_valid %0b, out_ready %0b, %0d taken)",
                     what, out_valid, out_ready, beat_index));
    end
    pulse_reset(1'b1, 1'b0, RESET_LENGTH);
    expect_first_reset_edge(what);
    if (beat_index != 0) begin
      fail($sformatf("%s: %0d output beats taken in reset", what, beat_index));
    end
    finish_operation(what);
  endtask

  task automatic test_reset_handshake();
    real          fractions [6];
    logic [127:0] filler [$];

    fractions = '{0.1, 0.25, 0.4, 0.55, 0.7, 0.8};

    // an expansion of n = 9 reads SRAM 8 entries 0 to 63
    repeat (64) begin
      filler.push_back(random_value());
    end
    load_table(8, 0, filler);

    // each reset is followed by a full operation of the same kind
    foreach (fractions[i]) begin
      prepare_case("evaluate_n9");
      witness_side_reset(fractions[i]);
      run_case();

      read_case("expand_n5");
      load_case_tables();
      output_side_reset(fractions[i]);
      write_case_coefficients();
      run_case();
    end
  endtask

  task automatic watchdog();
    realtime limit;
    limit = test_name == "workload" ? 600000.0 : 200000.0;
    #(limit);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit));
    finish_run();
  endtask

  bit started = 1'b0;

  initial begin
    core_clk = 1'b0;
    wait (started);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    wait (started);
    #(ring_phase);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  initial begin
    wait (started);
    watchdog();
  end

  // power-up, before the first core edge and at every edge until the monitors start
  initial begin
    wait (started);
    if (test_name == "reset_handshake") begin
      #(0.25 * core_period);
      if (out_valid !== 1'b0 || wit_ready !== 1'b0) begin
        fail($sformatf("out_valid %b and wit_ready %b before the first core edge of power-on reset",
                       out_valid, wit_ready));
      end
      while (!checking) begin
        @(posedge core_clk);
        if (out_valid !== 1'b0 || wit_ready !== 1'b0) begin
          fail($sformatf("out_valid %b and wit_ready %b at a core edge of power-on reset", out_valid, wit_ready));
        end
      end
    end
  end

  initial begin
    real fraction;

    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wit_valid = 1'b0;
    wit_data = '0;
    out_ready = 1'b0;
    ring_in = '0;
    scan_en = 1'b0;
    scan_in = '0;
    errors = 0;
    checking = 1'b0;
    finished = 1'b0;
    core_flags = '0;
    ring_flags = '0;
    core_cycle = 0;
    core_low_edges = 0;
    ring_low_edges = 0;
    witness_percent = 100;
    words_needed = 0;
    ready_rose = 1'b0;
    first_word_cycle = -1;
    last_word_cycle = -1;
    valid_time = 0.0;
    ready_time = -1.0;
    sampled_time = 0.0;
    header_time = 0.0;
    ring_pass_time = 0.0;
    start_taken_time = 0.0;
    expect_mode = EXPECT_CASE;
    beats_remaining = 0;
    beat_index = 0;
    beats_total = 0;
    valid_cycle = -1;
    sink_mode = SINK_READY;
    ready_percent = 100;
    sink_delay = 0;
    beat_waiting = 1'b0;
    flits_pushed = 0;
    flits_sampled = 0;
    flit_driven = 1'b0;
    packet_open = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.0;
    end
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));

    // ring edges keep clear of both core edges, because the bench samples the resets
    // on the edges of either clock and changes them on falling edges of the other
    fraction = real'(seed) * 0.618034;
    ring_phase = 0.2 + 4.6 * (fraction - $floor(fraction));
    fraction = ring_phase / core_period - $floor(ring_phase / core_period);
    if (fraction < 0.1 || fraction > 0.9 || (fraction > 0.4 && fraction < 0.6)) begin
      ring_phase += 0.25 * core_period;
    end
    $display("test %s, seed %0d, core period %0.3f ns, ring phase %0.3f ns", test_name, seed, core_period, ring_phase);

    started = 1'b1;

    // power-on reset, checked once it has acted
    #(25.0);
    checking = 1'b1;
    #(35.0);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_wait(6);
    expect_status(1'b0, 1'b0, 0, "STATUS after power-on reset");
    measure_ring_pass();

    case (test_name)
      "smoke": test_smoke();
      "load": test_load();
      "expand": test_expand();
      "evaluate": test_evaluate();
      "workload": test_workload();
      "backpressure": test_backpressure();
      "bubbles": test_bubbles();
      "busy_writes": test_busy_writes();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "reset_both": test_reset_both();
      "reset_handshake": test_reset_handshake();
      "reset_ring_start": test_reset_ring_start();
      "reset_core_status": test_reset_core_status();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    core_wait(100);
    if (out_valid || wit_ready) begin
      fail("out_valid or wit_ready high at the end");
    end
    expect_no_packets("end of test");
    finish_run();
  end

endmodule
