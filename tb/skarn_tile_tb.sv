`timescale 1ns / 1ps

module skarn_tile_tb;

  localparam int      VECTORS_MAX = 4096;
  localparam realtime RING_PERIOD = 5.0;
  localparam int      RESET_RING_CYCLES = 8;

  localparam int OP_CLEAR = 0;
  localparam int OP_EXPAND = 1;
  localparam int OP_TAKE = 2;
  localparam int OP_EVALUATE = 3;
  localparam int OP_BLOCK = 4;
  localparam int OP_RESCALE = 5;
  localparam int OP_DRAIN = 6;
  localparam int OP_RESERVED = 7;

  localparam int COMMAND_WRITE = 0;
  localparam int COMMAND_READ = 1;
  localparam int COMMAND_RESPONSE = 2;
  localparam int COMMAND_REPORT = 3;

  typedef struct {
    bit           valid;
    int           op;
    logic [127:0] a;
    logic [127:0] b;
  } stage_t;

  logic         core_clk;
  logic         ring_clk;
  logic         core_rst_n;
  logic         ring_rst_n;
  logic [127:0] factor_data;
  logic [127:0] sum_data;
  logic [15:0]  weight_data;
  logic         cmd_valid;
  logic [2:0]   cmd_op;
  logic         cmd_weight_shift;
  logic         cmd_advance;
  logic         core_busy;
  logic [127:0] result_data;
  logic         result_valid;
  logic [15:0]  ring_in;
  logic [15:0]  ring_out;
  logic         scan_en;
  logic [4:0]   scan_in;
  logic [4:0]   scan_out;

  skarn_tile dut (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .core_rst_n       (core_rst_n),
    .ring_rst_n       (ring_rst_n),
    .factor_data      (factor_data),
    .sum_data         (sum_data),
    .weight_data      (weight_data),
    .cmd_valid        (cmd_valid),
    .cmd_op           (cmd_op),
    .cmd_weight_shift (cmd_weight_shift),
    .cmd_advance      (cmd_advance),
    .core_busy        (core_busy),
    .result_data      (result_data),
    .result_valid     (result_valid),
    .ring_in          (ring_in),
    .ring_out         (ring_out),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  string   test_name;
  int      seed;
  real     core_period;
  int      errors;
  bit      finished;
  bit      started;
  longint  core_cycle;
  longint  ring_cycle;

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

  // reference field arithmetic, the tower of the plan's Arithmetic section, unrolled into
  // loops because Verilator splits recursive functions into code that does not compile
  localparam int PARTS = 3280;

  logic [127:0] part_a [PARTS];
  logic [127:0] part_b [PARTS];
  logic [127:0] part_product [PARTS];

  // value times X of the level below, in a field of the given width
  function automatic logic [127:0] times_x(input logic [127:0] value, input int bits);
    logic [127:0] tops [8];
    logic [127:0] result;
    int           depth;
    int           half;
    depth = 0;
    tops[0] = value;
    for (int width = bits; width > 1; width = width / 2) begin
      tops[depth + 1] = tops[depth] >> (width / 2);
      depth++;
    end
    result = tops[depth];
    for (int level = depth - 1; level >= 0; level--) begin
      half = (bits >> level) / 2;
      result = tops[level + 1] | (((tops[level] & ((128'd1 << half) - 128'd1)) ^ result) << half);
    end
    return result;
  endfunction

  // Karatsuba down to single bits: node k of a level splits into nodes 3k, 3k + 1 and
  // 3k + 2 of the next (low half, high half, their sum)
  function automatic logic [127:0] multiply(input logic [127:0] a, input logic [127:0] b);
    int           first [9];
    int           count;
    int           half;
    int           node;
    int           child;
    logic [127:0] mask;
    logic [127:0] low;
    logic [127:0] top;
    logic [127:0] middle;

    first[0] = 0;
    count = 1;
    for (int level = 0; level < 8; level++) begin
      first[level + 1] = first[level] + count;
      count = count * 3;
    end

    part_a[0] = a;
    part_b[0] = b;
    count = 1;
    for (int level = 0; level < 7; level++) begin
      half = (128 >> level) / 2;
      mask = (128'd1 << half) - 128'd1;
      for (int k = 0; k < count; k++) begin
        node = first[level] + k;
        child = first[level + 1] + 3 * k;
        part_a[child] = part_a[node] & mask;
        part_a[child + 1] = part_a[node] >> half;
        part_a[child + 2] = (part_a[node] & mask) ^ (part_a[node] >> half);
        part_b[child] = part_b[node] & mask;
        part_b[child + 1] = part_b[node] >> half;
        part_b[child + 2] = (part_b[node] & mask) ^ (part_b[node] >> half);
      end
      count = count * 3;
    end

    for (int k = 0; k < count; k++) begin
      node = first[7] + k;
      part_product[node] = part_a[node] & part_b[node] & 128'd1;
    end

    for (int level = 6; level >= 0; level--) begin
      count = count / 3;
      half = (128 >> level) / 2;
      for (int k = 0; k < count; k++) begin
        node = first[level] + k;
        child = first[level + 1] + 3 * k;
        low = part_product[child];
        top = part_product[child + 1];
        middle = part_product[child + 2] ^ low ^ top;
        part_product[node] = low ^ top ^ ((middle ^ times_x(top, half)) << half);
      end
    end
    return part_product[0];
  endfunction

  function automatic logic [127:0] random_value();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // the reference multiplier is checked against the model's vectors first
  logic [127:0] vectors [0:3*VECTORS_MAX];

  task automatic check_reference();
    int count;
    $readmemh("tests/cases/tower_mul_vectors.hex", vectors);
    count = int'(vectors[0]);
    if (count <= 0 || count > VECTORS_MAX) begin
      fail("cannot read tests/cases/tower_mul_vectors.hex");
      finish_run();
    end
    for (int i = 0; i < count; i++) begin
      if (multiply(vectors[3*i+1], vectors[3*i+2]) !== vectors[3*i+3]) begin
        fail($sformatf("bench multiplier disagrees with the model at vector %0d", i));
        finish_run();
        return;
      end
    end
  endtask

  // command model, updated at every core edge from the inputs that the edge samples
  stage_t       stages [3];
  logic [127:0] model_acc0;
  logic [127:0] model_acc1;
  logic [127:0] model_base;
  logic [127:0] model_weight;
  logic [127:0] model_result;
  bit           model_valid;
  bit           result_known;
  int           weight_shifts;
  int           reset_edges;
  int           results_checked;
  bit           in_reset;

  task automatic model_reset();
    for (int s = 0; s < 3; s++) begin
      stages[s].valid = 1'b0;
    end
    model_acc0 = '0;
    model_acc1 = '0;
    model_base = '0;
    model_valid = 1'b0;
    result_known = 1'b0;
    weight_shifts = 0;
  endtask

  task automatic model_edge();
    stage_t       issue;
    stage_t       done;
    logic [127:0] acc0_next;
    logic [127:0] acc1_next;
    logic [127:0] product;

    done = stages[2];
    issue.valid = cmd_valid && cmd_op inside {[OP_EXPAND:OP_DRAIN]};
    issue.op = int'(cmd_op);
    issue.a = '0;
    issue.b = '0;
    acc0_next = model_acc0;
    acc1_next = model_acc1;

    // the issue's change comes first
    if (cmd_valid) begin
      case (int'(cmd_op))
        OP_CLEAR: begin
          acc0_next = '0;
          acc1_next = '0;
        end
        OP_EXPAND: begin
          issue.a = factor_data;
          issue.b = model_acc1;
        end
        OP_TAKE: begin
          issue.a = model_base;
          issue.b = model_weight;
          acc1_next = model_acc0;
        end
        OP_EVALUATE: begin
          issue.a = factor_data;
          issue.b = sum_data;
        end
        OP_BLOCK: begin
          issue.a = model_acc0;
          issue.b = model_weight;
          acc0_next = '0;
        end
        OP_RESCALE: begin
          issue.a = model_base;
          issue.b = model_weight;
        end
        default: begin
        end
      endcase
    end

    // then the product of the command issued three advancing edges before
    model_valid = 1'b0;
    if (done.valid) begin
      product = done.op == OP_DRAIN ? '0 : multiply(done.a, done.b);
      case (done.op)
        OP_EXPAND: begin
          model_result = product;
          model_valid = 1'b1;
        end
        OP_TAKE: begin
          acc0_next = product;
          model_result = model_acc1;
          model_valid = 1'b1;
        end
        OP_EVALUATE: acc0_next = acc0_next ^ product;
        OP_BLOCK: acc1_next = acc1_next ^ product;
        OP_RESCALE: acc0_next = product;
        OP_DRAIN: begin
          model_result = model_acc1;
          model_valid = 1'b1;
        end
        default: begin
        end
      endcase
      if (model_valid) begin
        result_known = 1'b1;
      end
    end

    stages[2] = stages[1];
    stages[1] = stages[0];
    stages[0] = issue;
    model_acc0 = acc0_next;
    model_acc1 = acc1_next;
    if (cmd_weight_shift) begin
      model_weight = {weight_data, model_weight[127:16]};
      weight_shifts++;
    end
  endtask

  // The weight register shifts at every edge in reset, whatever cmd_weight_shift says,
  // and result_data reads 0 from the second edge, once the pipeline and acc1 are clear.
  task automatic model_reset_edge();
    model_reset();
    reset_edges++;
    model_weight = {weight_data, model_weight[127:16]};
    weight_shifts = reset_edges;
    if (reset_edges >= 2) begin
      model_result = '0;
      result_known = 1'b1;
    end
  endtask

  always @(posedge core_clk) begin
    core_cycle++;
    if (!core_rst_n) begin
      model_reset_edge();
    end else begin
      reset_edges = 0;
      if (cmd_advance) begin
        model_edge();
      end
    end
  end

  // outputs are compared in every cycle, result_data once a result has been written;
  // a difference is reported when it appears
  bit valid_wrong;
  bit data_wrong;

  always @(negedge core_clk) begin
    if (started && !in_reset) begin
      if (result_valid !== model_valid && !valid_wrong) begin
        fail($sformatf("result_valid is %b, expected %b", result_valid, model_valid));
      end
      valid_wrong = result_valid !== model_valid;
      if (result_known && result_data !== model_result && !data_wrong) begin
        fail($sformatf("result_data is %032x, expected %032x", result_data, model_result));
      end
      data_wrong = result_known && result_data !== model_result;
      if (model_valid) begin
        results_checked++;
      end
    end
  end

  // core stimulus, applied at falling edges
  bit base_settled;
  int stall_percent;

  task automatic core_wait(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic drive_idle();
    cmd_valid = 1'b0;
    cmd_op = 3'($urandom);
    cmd_weight_shift = 1'b0;
    cmd_advance = ($urandom_range(99) >= stall_percent);
    factor_data = random_value();
    sum_data = random_value();
    weight_data = 16'($urandom);
  endtask

  // one cycle with a command; clear and take change acc1, so they do not issue at an
  // edge whose completing command reads acc1 into the result
  task automatic drive_command(input int op);
    drive_idle();
    cmd_valid = 1'b1;
    cmd_op = 3'(op);
  endtask

  function automatic bit command_allowed(input int op);
    if (op inside {OP_CLEAR, OP_TAKE} && stages[2].valid && stages[2].op inside {OP_TAKE, OP_DRAIN}) begin
      return 1'b0;
    end
    if (op inside {OP_TAKE, OP_BLOCK, OP_RESCALE} && weight_shifts < 8) begin
      return 1'b0;
    end
    if (op inside {OP_TAKE, OP_RESCALE} && !base_settled) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // offers the command until an advancing edge takes it
  task automatic issue(input int op);
    while (1) begin
      drive_idle();
      if (command_allowed(op)) begin
        cmd_valid = 1'b1;
        cmd_op = 3'(op);
      end
      @(negedge core_clk);
      if (cmd_valid && cmd_advance) begin
        break;
      end
    end
    drive_idle();
  endtask

  task automatic shift_weight(input logic [127:0] value);
    for (int i = 0; i < 8; i++) begin
      drive_idle();
      cmd_advance = 1'b1;
      cmd_weight_shift = 1'b1;
      weight_data = value[16*i +: 16];
      @(negedge core_clk);
    end
    drive_idle();
  endtask

  // two takes bring base to result_data, through acc0 and acc1
  task automatic show_base();
    issue(OP_TAKE);
    core_wait(4);
    issue(OP_TAKE);
    core_wait(6);
  endtask

  task automatic expect_base(input logic [127:0] value, input string what);
    int errors_before;
    if (model_base !== value) begin
      fail($sformatf("bench: %s expects base %032x, but its model holds %032x", what, value, model_base));
    end
    errors_before = errors;
    show_base();
    if (errors > errors_before) begin
      $display("  (base read after: %s)", what);
    end
  endtask

  task automatic random_commands(input int count, input int advance_percent);
    int op;
    stall_percent = 100 - advance_percent;
    for (int i = 0; i < count; i++) begin
      op = $urandom_range(7);
      drive_command(op);
      cmd_valid = $urandom_range(99) < 70;
      cmd_weight_shift = $urandom_range(99) < 30;
      if (cmd_valid && !command_allowed(op)) begin
        cmd_valid = 1'b0;
      end
      @(negedge core_clk);
    end
    stall_percent = 0;
    drive_idle();
  endtask

  // ring side: flits are queued at falling ring edges, and ring_out is recorded
  logic [15:0] ring_queue [$];
  logic [15:0] ring_seen [$];
  bit          ring_record;

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (ring_record && ring_out[14]) begin
      ring_seen.push_back(ring_out);
    end
    if (ring_queue.size() > 0) begin
      ring_in <= ring_queue.pop_front();
    end else begin
      ring_in <= 16'($urandom) & 16'hbfff;
    end
  end

  task automatic ring_wait(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  function automatic logic [15:0] header_flit(input int hop, input int command, input int address);
    return {2'b11, 4'(hop), 2'(command), 8'(address)};
  endfunction

  function automatic logic [15:0] data_flit(input logic [7:0] value);
    return {2'b01, 6'b0, value};
  endfunction

  // a random non-zero byte that differs from the given one
  function automatic logic [7:0] byte_other_than(input logic [7:0] excluded);
    logic [7:0] value;
    value = 8'($urandom_range(1, 254));
    return value >= excluded ? value + 8'd1 : value;
  endfunction

  task automatic push_write(input int hop, input int address, input logic [127:0] value, input int bytes);
    ring_queue.push_back(header_flit(hop, COMMAND_WRITE, address));
    for (int i = 0; i < bytes; i++) begin
      ring_queue.push_back(data_flit(value[8*i +: 8]));
    end
  endtask

  task automatic ring_drain();
    while (ring_queue.size() > 0) begin
      @(negedge ring_clk);
    end
    ring_wait(3);
  endtask

  task automatic expect_ring(input logic [15:0] expected [$], input string what);
    if (ring_seen.size() != expected.size()) begin
      fail($sformatf("%s: %0d flits on ring_out, expected %0d", what, ring_seen.size(), expected.size()));
    end else begin
      foreach (expected[i]) begin
        if (ring_seen[i] !== expected[i]) begin
          fail($sformatf("%s: ring_out flit %0d is %04x, expected %04x", what, i, ring_seen[i], expected[i]));
        end
      end
    end
    ring_seen.delete();
  endtask

  // a coefficient write whose copy is made while core_busy stays low
  task automatic write_coefficient(input logic [127:0] value);
    logic [15:0] none [$];
    @(negedge ring_clk);
    base_settled = 1'b0;
    push_write(0, 0, value, 16);
    ring_drain();
    core_wait(8);
    model_base = value;
    base_settled = 1'b1;
    expect_ring(none, "coefficient write");
  endtask

  // core_busy rises in the ring cycle that ends with the write's last flit, so the ring
  // node's synchronizer cannot see it yet and the write is taken, while the core side
  // finds core_busy high when the toggle reaches it
  task automatic write_deferred(input logic [127:0] value);
    logic [15:0] none [$];
    @(negedge ring_clk);
    push_write(0, 0, value, 16);
    while (ring_queue.size() > 1) begin
      @(negedge ring_clk);
    end
    @(posedge ring_clk);
    @(negedge core_clk);
    core_busy = 1'b1;
    ring_drain();
    expect_ring(none, "coefficient write as core_busy rises");
  endtask

  task automatic release_busy(input logic [127:0] value);
    @(negedge core_clk);
    base_settled = 1'b0;
    core_busy = 1'b0;
    core_wait(8);
    model_base = value;
    base_settled = 1'b1;
  endtask

  task automatic pulse_reset(input bit core, input bit ring, input int length = RESET_RING_CYCLES);
    @(negedge ring_clk);
    if (core) begin
      core_rst_n = 1'b0;
      core_busy = 1'b1;
    end
    if (ring) begin
      ring_rst_n = 1'b0;
    end
    ring_wait(length);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    if (core) begin
      @(negedge core_clk);
      core_busy = 1'b0;
    end
    ring_wait(4);
  endtask

  // A write that completes at ring edge k after a core reset, counting the first edge
  // that samples core_rst_n high as 1, with core_busy high from the reset on. The
  // write starts before the reset, since 17 flits do not fit after it.
  task automatic write_across_reset(input int edge_number, input bit taken, input int length = RESET_RING_CYCLES);
    logic [127:0] value;
    logic [15:0]  expected [$];
    value = random_value();
    @(negedge ring_clk);
    push_write(0, 0, value, 16);
    ring_wait(18 - edge_number - length);
    core_rst_n = 1'b0;
    core_busy = 1'b1;
    ring_wait(length);
    core_rst_n = 1'b1;
    ring_drain();
    if (!taken) begin
      expected.push_back(header_flit(0, COMMAND_REPORT, 1));
    end
    expect_ring(expected, $sformatf("coefficient write at ring edge %0d after a core reset, core_busy high", edge_number));
    shift_weight(128'd1);
    release_busy(taken ? value : '0);
    expect_base(model_base, $sformatf("base after a write at ring edge %0d after a core reset", edge_number));
  endtask

  // A write that completes at ring edge 3 or 4 after a core reset, so its copy waits for
  // core_busy while other traffic crosses the node. Every byte of the written value is
  // non-zero and no flit of the traffic carries its last byte, so base shows any byte that
  // the node takes into the held value from a later flit.
  task automatic write_across_reset_with_traffic(input int edge_number);
    logic [127:0] value;
    logic [7:0]   last;
    logic [127:0] passed;
    logic [7:0]   address [3];
    logic [7:0]   filler [4];
    logic [15:0]  expected [$];
    string        what;

    what = $sformatf("coefficient written at ring edge %0d after a core reset, copied after traffic", edge_number);
    for (int i = 0; i < 16; i++) begin
      value[8*i +: 8] = 8'($urandom_range(1, 255));
    end
    last = value[127:120];
    for (int i = 0; i < 16; i++) begin
      passed[8*i +: 8] = byte_other_than(last);
    end
    foreach (address[i]) begin
      address[i] = byte_other_than(last);
    end
    foreach (filler[i]) begin
      filler[i] = byte_other_than(last);
    end

    // write, then traffic with non-zero bytes
    @(negedge ring_clk);
    push_write(0, 0, value, 16);
    repeat (2) begin
      push_write(1, address[0], passed, 16);
      ring_queue.push_back({8'h00, filler[0]});
      ring_queue.push_back(header_flit(2, COMMAND_READ, address[1]));
      for (int i = 0; i < 4; i++) begin
        ring_queue.push_back(data_flit(filler[i]));
      end
      ring_queue.push_back(header_flit(0, COMMAND_READ, address[2]));
      for (int i = 0; i < 4; i++) begin
        ring_queue.push_back(data_flit(filler[3 - i]));
      end
      ring_queue.push_back(header_flit(0, COMMAND_RESPONSE, address[1]));
      for (int i = 0; i < 4; i++) begin
        ring_queue.push_back(data_flit(passed[8*i +: 8]));
      end
      for (int i = 0; i < 4; i++) begin
        ring_queue.push_back({8'h00, filler[i]});
      end
    end

    // core reset, with core_busy held high into the traffic
    ring_wait(18 - edge_number - RESET_RING_CYCLES);
    core_rst_n = 1'b0;
    core_busy = 1'b1;
    ring_wait(RESET_RING_CYCLES);
    core_rst_n = 1'b1;
    shift_weight(128'd1);
    ring_wait(20);
    if (ring_queue.size() < 10) begin
      fail($sformatf("bench: %s, only %0d flits left when core_busy falls", what, ring_queue.size()));
    end
    release_busy(value);
    ring_drain();

    repeat (2) begin
      expected.push_back(header_flit(0, COMMAND_WRITE, address[0]));
      for (int i = 0; i < 16; i++) begin
        expected.push_back(data_flit(passed[8*i +: 8]));
      end
      expected.push_back(header_flit(1, COMMAND_READ, address[1]));
      for (int i = 0; i < 4; i++) begin
        expected.push_back(data_flit(filler[i]));
      end
      expected.push_back(header_flit(0, COMMAND_RESPONSE, address[2]));
      repeat (4) begin
        expected.push_back(data_flit(8'h00));
      end
      expected.push_back(header_flit(0, COMMAND_RESPONSE, address[1]));
      for (int i = 0; i < 4; i++) begin
        expected.push_back(data_flit(passed[8*i +: 8]));
      end
    end
    expect_ring(expected, what);
    expect_base(value, what);
  endtask

  // A write whose last flit is sampled at the given ring edge of a core reset, counting
  // the edges that sample core_rst_n low from 1. The ring copy of the reset falls after
  // edge 2, so writes at edges 1 and 2 are taken without a report, and the core side,
  // already in reset, never copies them.
  task automatic write_into_core_reset(input int low_edge, input int length, input bit busy);
    logic [127:0] value;
    logic [15:0]  expected [$];
    string        what;

    what = $sformatf("coefficient write at ring edge %0d of a core reset of %0d ring cycles, core_busy %0b",
                     low_edge, length, busy);
    value = random_value();
    @(negedge ring_clk);
    push_write(0, 0, value, 16);
    ring_wait(18 - low_edge);
    base_settled = 1'b0;
    core_rst_n = 1'b0;
    core_busy = busy;
    ring_wait(length);
    core_rst_n = 1'b1;
    ring_drain();
    if (low_edge >= 3) begin
      expected.push_back(header_flit(0, COMMAND_REPORT, 1));
    end
    expect_ring(expected, what);
    shift_weight(128'd1);
    release_busy('0);
    core_wait(20);
    expect_base('0, what);
  endtask

  // A write whose last flit is sampled at the last ring edge before a ring reset, with
  // core_busy low. ring_rst_n falls the given time after that edge, before the next one,
  // and is held for the given number of ring cycles. The reset drops the pending copy, so
  // base keeps its value.
  task automatic write_dropped_by_ring_reset(input realtime delay, input int length);
    logic [127:0] held;
    logic [127:0] value;
    logic [15:0]  none [$];
    string        what;

    what = $sformatf("coefficient write completing %0.1f ns before ring_rst_n falls, ring reset of %0d ring cycles",
                     delay, length);
    if (delay <= 0.0 || delay >= RING_PERIOD) begin
      fail($sformatf("bench: %s, the fall is not inside the ring cycle after the write", what));
    end
    held = model_base;
    value = random_value();
    @(negedge ring_clk);
    push_write(0, 0, value, 16);
    ring_wait(17);

    // the last data flit is on ring_in, so the next edge completes the write
    if (ring_queue.size() != 0 || ring_in !== data_flit(value[127:120])) begin
      fail($sformatf("bench: %s, ring_in holds %04x before the completing edge", what, ring_in));
    end
    @(posedge ring_clk);
    #(delay);
    ring_rst_n = 1'b0;
    repeat (length) begin
      @(posedge ring_clk);
    end
    #(delay);
    ring_rst_n = 1'b1;
    ring_drain();
    expect_ring(none, what);
    core_wait(20);
    expect_base(held, what);
  endtask

  // A write whose last flit is sampled at the given ring edge of a ring reset, counting
  // the edges that sample ring_rst_n low from 1, is dropped, and base keeps its value.
  task automatic write_into_ring_reset(input int low_edge, input int length);
    logic [127:0] held;
    logic [15:0]  none [$];
    string        what;

    what = $sformatf("coefficient write at ring edge %0d of a ring reset of %0d ring cycles", low_edge, length);
    held = model_base;
    @(negedge ring_clk);
    push_write(0, 0, random_value(), 16);
    ring_wait(18 - low_edge);
    ring_rst_n = 1'b0;
    ring_wait(length);
    ring_rst_n = 1'b1;
    ring_drain();
    expect_ring(none, what);
    core_wait(20);
    expect_base(held, what);
  endtask

  // a ring reset of the given length, then a write whose header is sampled at the first
  // edge after it
  task automatic write_after_ring_reset(input int length);
    logic [127:0] value;
    logic [15:0]  none [$];
    string        what;

    what = $sformatf("coefficient written from the first cycle after a ring reset of %0d ring cycles", length);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_wait(length);
    value = random_value();
    base_settled = 1'b0;
    push_write(0, 0, value, 16);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_drain();
    expect_ring(none, what);
    core_wait(8);
    model_base = value;
    base_settled = 1'b1;
    expect_base(value, what);
  endtask

  // tests
  task automatic test_commands();
    shift_weight(random_value());
    write_coefficient(random_value());

    // each command alone, then random streams with and without stalls
    for (int op = 0; op < 8; op++) begin
      issue(op);
      core_wait(5);
    end
    issue(OP_EXPAND);
    issue(OP_EXPAND);
    issue(OP_EVALUATE);
    issue(OP_BLOCK);
    issue(OP_DRAIN);
    core_wait(5);
    random_commands(3000, 100);
    random_commands(3000, 60);
    random_commands(1000, 20);

    // a core reset in mid-stream clears the pipeline, accumulators and base
    random_commands(200, 80);
    pulse_reset(1'b1, 1'b0);
    if (model_base !== '0) begin
      fail("bench: base not cleared in its model");
    end

    // a product with the weight that the reset shifted in
    issue(OP_EVALUATE);
    core_wait(4);
    issue(OP_BLOCK);
    core_wait(4);
    issue(OP_DRAIN);
    core_wait(5);
    shift_weight(random_value());
    show_base();
    issue(OP_DRAIN);
    core_wait(5);
    write_coefficient(random_value());
    random_commands(1000, 80);

    // a ring reset leaves the core side running
    fork
      random_commands(400, 90);
      pulse_reset(1'b0, 1'b1);
    join
    show_base();
    core_wait(10);
    if (results_checked < 2000) begin
      fail($sformatf("only %0d results were checked", results_checked));
    end
  endtask

  task automatic test_coefficient();
    logic [127:0] held;
    logic [127:0] other;
    logic [15:0]  expected [$];

    shift_weight(128'd1);
    write_coefficient(random_value());
    expect_base(model_base, "first coefficient");

    // a toggle that meets core_busy high waits, and the held value survives later traffic
    held = random_value();
    write_deferred(held);
    show_base();
    @(negedge ring_clk);
    other = random_value();
    push_write(1, 0, other, 16);
    push_write(0, 5, random_value(), 16);
    ring_queue.push_back(header_flit(0, COMMAND_READ, 'h21));
    repeat (4) begin
      ring_queue.push_back(data_flit(8'($urandom)));
    end
    for (int i = 0; i < 40; i++) begin
      ring_queue.push_back(16'($urandom) & 16'hbfff);
    end
    ring_drain();
    expected.push_back(header_flit(0, COMMAND_WRITE, 0));
    for (int i = 0; i < 16; i++) begin
      expected.push_back(data_flit(other[8*i +: 8]));
    end
    expected.push_back(header_flit(0, COMMAND_RESPONSE, 'h21));
    repeat (4) begin
      expected.push_back(data_flit(8'h00));
    end
    expect_ring(expected, "packets passed and answered while a copy waits");

    // a write that completes once busy is seen is refused and reported
    @(negedge ring_clk);
    push_write(0, 0, random_value(), 16);
    ring_drain();
    expected.delete();
    expected.push_back(header_flit(0, COMMAND_REPORT, 1));
    expect_ring(expected, "coefficient write while busy");
    show_base();
    release_busy(held);
    expect_base(held, "coefficient copied when core_busy fell");
    core_wait(20);
    expect_base(held, "coefficient after a refused write");

    // a core reset drops a waiting copy and clears base
    write_deferred(random_value());
    ring_wait(4);
    pulse_reset(1'b1, 1'b0);
    shift_weight(128'd1);
    expect_base('0, "base after a core reset with a copy waiting");

    // refusals stop at ring edges 3 and 4 after a core reset, while the busy synchronizer
    // refills, and resume at edge 5
    write_across_reset(2, 1'b0);
    write_across_reset(3, 1'b1);
    write_across_reset(4, 1'b1);
    write_across_reset(5, 1'b0);

    // so does a ring reset, which leaves base as it was
    write_coefficient(random_value());
    write_deferred(random_value());
    ring_wait(4);
    pulse_reset(1'b0, 1'b1);
    release_busy(model_base);
    expect_base(model_base, "base after a ring reset with a copy waiting");

    // the node's reset is synchronous, so a header sampled at the first edge after it is taken
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_wait(RESET_RING_CYCLES);
    held = random_value();
    base_settled = 1'b0;
    push_write(0, 0, held, 16);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_drain();
    core_wait(8);
    model_base = held;
    base_settled = 1'b1;
    expect_base(held, "coefficient written from the first cycle after a ring reset");
  endtask

  task automatic test_reset_core_coefficient();
    shift_weight(128'd1);
    write_coefficient(random_value());
    expect_base(model_base, "first coefficient");

    // writes completing inside a core reset, at the minimum length and at the top's
    for (int busy = 1; busy >= 0; busy--) begin
      for (int low_edge = 1; low_edge <= 4; low_edge++) begin
        write_into_core_reset(low_edge, 4, 1'(busy));
        write_coefficient(random_value());
        expect_base(model_base, "coefficient written after a core reset");
      end
      for (int low_edge = 1; low_edge <= RESET_RING_CYCLES; low_edge++) begin
        write_into_core_reset(low_edge, RESET_RING_CYCLES, 1'(busy));
      end
    end

    // the release edges do not change with a reset of the minimum length
    write_across_reset(1, 1'b0, 4);
    write_across_reset(2, 1'b0, 4);
    write_across_reset(3, 1'b1, 4);
    write_across_reset(4, 1'b1, 4);
    write_across_reset(5, 1'b0, 4);

    // a waiting copy keeps the written value while traffic crosses the node
    write_across_reset_with_traffic(3);
    write_across_reset_with_traffic(4);
    write_coefficient(random_value());
    expect_base(model_base, "coefficient written after the core resets");
  endtask

  task automatic test_reset_ring_coefficient();
    realtime delays [4];

    delays = '{0.1, 0.6, 1.5, 2.5};
    shift_weight(128'd1);
    write_coefficient(random_value());
    expect_base(model_base, "first coefficient");

    // a write that completes at the edge before the reset is dropped, the reset's fall
    // placed as the top's register would drive it and later in the cycle
    foreach (delays[i]) begin
      write_dropped_by_ring_reset(delays[i], 2);
      write_coefficient(random_value());
      expect_base(model_base, "coefficient written after a ring reset");
      write_dropped_by_ring_reset(delays[i], RESET_RING_CYCLES);
      write_coefficient(random_value());
      expect_base(model_base, "coefficient written after a ring reset");
    end

    // a write completing inside the reset is dropped
    for (int low_edge = 1; low_edge <= 2; low_edge++) begin
      write_into_ring_reset(low_edge, 2);
      write_into_ring_reset(low_edge, RESET_RING_CYCLES);
    end

    // a copy waiting for core_busy is dropped by a reset of the minimum length
    write_coefficient(random_value());
    write_deferred(random_value());
    ring_wait(4);
    pulse_reset(1'b0, 1'b1, 2);
    release_busy(model_base);
    expect_base(model_base, "base after a ring reset of 2 ring cycles with a copy waiting");

    write_after_ring_reset(2);
    write_after_ring_reset(RESET_RING_CYCLES);
  endtask

  task automatic watchdog();
    #(100000.0);
    fail($sformatf("watchdog: test %s still running", test_name));
    finish_run();
  endtask

  initial begin
    core_clk = 1'b0;
    wait (started);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    wait (started);
    #(1.3);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  initial begin
    wait (started);
    watchdog();
  end

  initial begin
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_busy = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    ring_in = '0;
    errors = 0;
    finished = 1'b0;
    core_cycle = 0;
    ring_cycle = 0;
    results_checked = 0;
    reset_edges = 0;
    base_settled = 1'b0;
    stall_percent = 0;
    ring_record = 1'b0;
    in_reset = 1'b1;
    valid_wrong = 1'b0;
    data_wrong = 1'b0;
    model_reset();
    drive_idle();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.0;
    end
    void'($urandom(seed));
    $display("test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period);
    check_reference();

    started = 1'b1;
    ring_wait(RESET_RING_CYCLES);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    @(negedge core_clk);
    core_busy = 1'b0;
    ring_wait(4);
    in_reset = 1'b0;
    ring_record = 1'b1;

    case (test_name)
      "commands": test_commands();
      "coefficient": test_coefficient();
      "reset_core_coefficient": test_reset_core_coefficient();
      "reset_ring_coefficient": test_reset_ring_coefficient();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    core_wait(10);
    finish_run();
  end

endmodule
