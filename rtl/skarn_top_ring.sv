module skarn_top_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_core_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [15:0] ring_in,
  output logic [15:0] ring_to_tiles,
  input  logic [15:0] ring_from_tiles,
  output logic [15:0] ring_out,
  input  logic        core_busy,
  input  logic        done,
  output logic        start,
  output logic [1:0]  config_op,
  output logic [4:0]  config_size,
  output logic [7:0]  config_jstar,
  output logic [3:0]  load_sram,
  output logic [7:0]  load_first,
  output logic [7:0]  load_count
);

  localparam logic [1:0] COMMAND_WRITE = 2'd0;
  localparam logic [1:0] COMMAND_READ = 2'd1;
  localparam logic [1:0] COMMAND_RESPONSE = 2'd2;
  localparam logic [7:0] ADDRESS_CONFIG = 8'h00;
  localparam logic [7:0] ADDRESS_LOAD = 8'h01;
  localparam logic [7:0] ADDRESS_START = 8'h02;
  localparam logic [7:0] ADDRESS_STATUS = 8'h03;
  localparam logic [1:0] OP_LOAD = 2'd0;
  localparam logic [1:0] OP_EXPAND = 2'd1;
  localparam logic [1:0] OP_EVALUATE = 2'd2;
  localparam logic [3:0] SOURCE_TOP = 4'd8;

  typedef enum logic [1:0] {
    NODE_IDLE,
    NODE_PASS,
    NODE_WRITE,
    NODE_READ
  } node_state_t;

  logic        ring_open_q;
  logic [15:0] ring_in_q;
  logic        config_hold;
  logic        flit_valid;
  logic        flit_header;
  logic [3:0]  flit_hop;
  logic [1:0]  flit_command;
  logic [7:0]  flit_byte;
  node_state_t node_q;
  node_state_t node_d;
  logic [1:0]  flit_count_q;
  logic [7:0]  address_q;
  logic [23:0] data_q;
  logic [31:0] reply_q;
  logic [15:0] ring_out_q;
  logic [15:0] ring_out_d;
  logic        take_read;
  logic        take_write;
  logic        take_report;
  logic [31:0] write_value;
  logic [31:0] register_value;
  logic [1:0]  op_q;
  logic [4:0]  size_q;
  logic [7:0]  jstar_q;
  logic [3:0]  sram_q;
  logic [7:0]  first_q;
  logic [7:0]  count_q;
  logic        refused_q;
  logic [3:0]  source_q;
  logic        start_toggle_q;
  logic        done_seen;
  logic        busy_seen;
  logic        busy;
  logic        core_reset;
  logic        refuse;
  logic [3:0]  table_bits;
  logic        jstar_fits;
  logic        in_range;
  logic        write_config;
  logic        write_load;
  logic        write_start;
  logic        write_status;
  logic        refusal;
  logic        start_seen;
  logic        start_taken_q;
  logic        done_toggle_q;

  // ring_core_rst_n is the core reset taken into ring_clk by a two-stage
  // synchronizer, so it asserts and releases at ring_clk edges. It clears the ring
  // end of every crossing, and the core reset clears the core end. A ring reset
  // clears neither: a START that the node has accepted reaches the core domain and
  // is taken there, and busy still shows the operation that it starts.

  // west input register
  // The synchronized reset is low through the second edge after ring_rst_n rises, and
  // ring_open_q holds the third edge back, so the first flit taken is the one
  // sampled at the fourth edge.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_open_q <= 1'b0;
      ring_in_q <= '0;
    end else begin
      ring_open_q <= 1'b1;
      ring_in_q <= ring_open_q ? ring_in : '0;
    end
  end

  assign ring_to_tiles = ring_in_q;

  // flit fields
  assign flit_valid = ring_from_tiles[14];
  assign flit_header = ring_from_tiles[15];
  assign flit_hop = ring_from_tiles[13:10];
  assign flit_command = ring_from_tiles[9:8];
  assign flit_byte = ring_from_tiles[7:0];

  // node
  always_comb begin
    node_d = node_q;
    ring_out_d = '0;
    take_read = 1'b0;
    take_write = 1'b0;
    take_report = 1'b0;
    if (!flit_valid) begin
      node_d = NODE_IDLE;
    end else if (flit_header) begin
      case (flit_command)
        COMMAND_WRITE,
        COMMAND_READ: begin
          if (flit_hop != 4'd0) begin
            node_d = NODE_PASS;
            ring_out_d = {2'b11, flit_hop - 4'd1, flit_command, flit_byte};
          end else if (flit_command == COMMAND_WRITE) begin
            node_d = NODE_WRITE;
          end else begin
            node_d = NODE_READ;
            take_read = 1'b1;
            ring_out_d = {2'b11, 4'd0, COMMAND_RESPONSE, flit_byte};
          end
        end
        COMMAND_RESPONSE: begin
          node_d = NODE_PASS;
          ring_out_d = ring_from_tiles;
        end
        default: begin
          node_d = NODE_IDLE;
          take_report = 1'b1;
        end
      endcase
    end else begin
      case (node_q)
        NODE_PASS: begin
          ring_out_d = ring_from_tiles;
        end
        NODE_WRITE: begin
          if (flit_count_q == 2'd3) begin
            node_d = NODE_IDLE;
            take_write = 1'b1;
          end
        end
        NODE_READ: begin
          ring_out_d = {2'b01, 6'd0, reply_q[7:0]};
          if (flit_count_q == 2'd3) begin
            node_d = NODE_IDLE;
          end
        end
        default: begin
          node_d = NODE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      node_q <= NODE_IDLE;
      flit_count_q <= '0;
      address_q <= '0;
      data_q <= '0;
      reply_q <= '0;
      ring_out_q <= '0;
    end else begin
      node_q <= node_d;
      ring_out_q <= ring_out_d;
      if (flit_valid && flit_header) begin
        flit_count_q <= '0;
        address_q <= flit_byte;
      end else if (flit_valid) begin
        flit_count_q <= flit_count_q + 2'd1;
        data_q <= {flit_byte, data_q[23:8]};
      end
      if (take_read) begin
        reply_q <= register_value;
      end else if (flit_valid && node_q == NODE_READ) begin
        reply_q <= {8'd0, reply_q[31:8]};
      end
    end
  end

  assign ring_out = ring_out_q;

  // registers
  // The ring end of the crossings is cleared one edge after ring_core_rst_n falls,
  // while the synchronizers may already show the core end's reset values, so busy
  // is qualified by the same level.
  assign busy = ring_core_rst_n & ((start_toggle_q != done_seen) | busy_seen);
  assign core_reset = ~ring_core_rst_n;
  assign refuse = busy | core_reset;

  // A START is in flight from the edge that accepts it until the core domain shows
  // it busy or done. CONFIG and LOAD are held through a ring reset while it is, so
  // the core captures the configuration that the START was written with. An
  // operation runs on captured copies, so a ring reset clears them once the core
  // has taken the START, within a few cycles of the minimum reset.
  assign config_hold = ((start_toggle_q != done_seen) & ~busy_seen) | (write_start & ~refusal);

  always_comb begin
    case (flit_byte)
      ADDRESS_CONFIG: register_value = {8'd0, jstar_q, 3'd0, size_q, 6'd0, op_q};
      ADDRESS_LOAD: register_value = {8'd0, count_q, first_q, 4'd0, sram_q};
      ADDRESS_STATUS: register_value = {24'd0, source_q, 1'b0, refused_q, core_reset, busy};
      default: register_value = '0;
    endcase
  end

  assign write_value = {flit_byte, data_q};
  assign write_config = take_write & (address_q == ADDRESS_CONFIG);
  assign write_load = take_write & (address_q == ADDRESS_LOAD);
  assign write_start = take_write & (address_q == ADDRESS_START);
  assign write_status = take_write & (address_q == ADDRESS_STATUS);

  // start range check
  assign table_bits = (size_q >= 5'd11) ? 4'd8 : size_q[3:0] - 4'd3;
  assign jstar_fits = (jstar_q >> table_bits) == 8'd0;

  always_comb begin
    case (op_q)
      OP_LOAD: in_range = sram_q <= 4'd9;
      OP_EXPAND: in_range = (size_q >= 5'd3) & (size_q <= 5'd19) & jstar_fits;
      OP_EVALUATE: in_range = (size_q >= 5'd9) & (size_q <= 5'd22);
      default: in_range = 1'b0;
    endcase
  end

  assign refusal = ((write_config | write_load | write_start) & refuse) | (write_start & ~in_range);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n && !config_hold) begin
      op_q <= '0;
      size_q <= '0;
      jstar_q <= '0;
    end else if (write_config && !refuse) begin
      op_q <= write_value[1:0];
      size_q <= write_value[12:8];
      jstar_q <= write_value[23:16];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n && !config_hold) begin
      sram_q <= '0;
      first_q <= '0;
      count_q <= '0;
    end else if (write_load && !refuse) begin
      sram_q <= write_value[3:0];
      first_q <= write_value[15:8];
      count_q <= write_value[23:16];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      refused_q <= 1'b0;
      source_q <= '0;
    end else if (take_report) begin
      refused_q <= 1'b1;
      source_q <= 4'd7 - flit_hop;
    end else if (refusal) begin
      refused_q <= 1'b1;
      source_q <= SOURCE_TOP;
    end else if (write_status && write_value[2]) begin
      refused_q <= 1'b0;
      source_q <= '0;
    end
  end

  assign config_op = op_q;
  assign config_size = size_q;
  assign config_jstar = jstar_q;
  assign load_sram = sram_q;
  assign load_first = first_q;
  assign load_count = count_q;

  // start toggle, ring side
  // A START whose last flit is sampled at an edge in a ring reset is dropped: the
  // toggle flips only while ring_rst_n is high, the one register of the START that
  // samples it. config_hold may keep CONFIG and LOAD at that edge, and they are
  // cleared at the next.
  always_ff @(posedge ring_clk) begin
    if (!ring_core_rst_n) begin
      start_toggle_q <= 1'b0;
    end else if (write_start && !refusal && ring_rst_n) begin
      start_toggle_q <= ~start_toggle_q;
    end
  end

  skarn_sync #(
    .WIDTH (1)
  ) u_done_sync (
    .clk      (ring_clk),
    .rst_n    (ring_core_rst_n),
    .async_in (done_toggle_q),
    .sync_out (done_seen)
  );

  skarn_sync #(
    .WIDTH (1)
  ) u_busy_sync (
    .clk      (ring_clk),
    .rst_n    (ring_core_rst_n),
    .async_in (core_busy),
    .sync_out (busy_seen)
  );

  // start toggle, core side
  skarn_sync #(
    .WIDTH (1)
  ) u_start_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (start_toggle_q),
    .sync_out (start_seen)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      start_taken_q <= 1'b0;
    end else begin
      start_taken_q <= start_seen;
    end
  end

  assign start = start_seen ^ start_taken_q;

  // the done flag copies the toggle of the start that began the operation
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      done_toggle_q <= 1'b0;
    end else if (done) begin
      done_toggle_q <= start_taken_q;
    end
  end

endmodule
