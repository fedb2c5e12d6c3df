module skarn_tile_ring (
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         core_busy,
  input  logic [15:0]  ring_in,
  output logic [15:0]  ring_out,
  output logic [127:0] coefficient,
  output logic         coefficient_load
);

  localparam logic [1:0]  COMMAND_WRITE = 2'd0;
  localparam logic [1:0]  COMMAND_READ = 2'd1;
  localparam logic [1:0]  COMMAND_RESPONSE = 2'd2;
  localparam logic [1:0]  COMMAND_REPORT = 2'd3;
  localparam logic [15:0] IDLE_FLIT = 16'h0000;
  localparam logic [15:0] ZERO_DATA_FLIT = 16'h4000;
  localparam logic [15:0] REFUSAL_REPORT = 16'hc301;

  typedef enum logic [1:0] {
    PACKET_NONE,
    PACKET_PASS,
    PACKET_WRITE,
    PACKET_READ
  } packet_state_t;

  logic          flit_header;
  logic          flit_data;
  logic [3:0]    flit_hop;
  logic [1:0]    flit_command;
  logic [7:0]    flit_byte;
  logic [3:0]    hop_lowered;
  logic [3:0]    hop_raised;
  logic          core_reset_ring_n;
  logic          ring_reset_core_n;
  logic          ring_reset_late_n;
  logic          crossing_ring_rst_n;
  logic          crossing_core_rst_n;
  logic          core_busy_ring;
  logic          refuse;
  packet_state_t packet_q;
  packet_state_t packet_next;
  logic [3:0]    flit_count_q;
  logic          coefficient_write_q;
  logic [15:0]   ring_out_q;
  logic [15:0]   ring_next;
  logic          last_coefficient_flit;
  logic          shift_coefficient;
  logic          latch_coefficient;
  logic          coefficient_pending_q;
  logic          assembly_clock;
  logic          hold_clock;
  logic [119:0]  coefficient_assembly_q;
  logic [127:0]  coefficient_hold_q;
  logic          coefficient_toggle_q;
  logic          coefficient_toggle_core;
  logic          coefficient_seen_q;

  // flit fields
  assign flit_header = ring_in[15] & ring_in[14];
  assign flit_data = ~ring_in[15] & ring_in[14];
  assign flit_hop = ring_in[13:10];
  assign flit_command = ring_in[9:8];
  assign flit_byte = ring_in[7:0];
  assign hop_lowered = flit_hop - 4'd1;
  assign hop_raised = (flit_hop == 4'd15) ? flit_hop : flit_hop + 4'd1;

  // resets of the crossing
  // Each domain takes the other's reset as a level through a two-stage
  // synchronizer, so its registers sample that reset at one register on their own
  // clock. Both ends of the toggle are reset by either reset. At a ring reset the
  // ring end, and the hold register's reload, wait for ring_reset_late_n, one
  // ring_clk edge after the node's reset, so the core end is reset before the
  // cleared toggle or a reloaded hold register can reach it. At a core reset the
  // core end is reset at once and the ring end two ring_clk edges later, and the
  // core end samples the toggle again only after the reset, which lasts longer.
  skarn_sync #(
    .WIDTH (1)
  ) core_reset_ring (
    .clk      (ring_clk),
    .rst_n    (1'b1),
    .async_in (core_rst_n),
    .sync_out (core_reset_ring_n)
  );

  skarn_sync #(
    .WIDTH (1)
  ) ring_reset_core (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (ring_rst_n),
    .sync_out (ring_reset_core_n)
  );

  always_ff @(posedge ring_clk) begin
    ring_reset_late_n <= ring_rst_n;
  end

  assign crossing_ring_rst_n = ring_reset_late_n & core_reset_ring_n;
  assign crossing_core_rst_n = core_rst_n & ring_reset_core_n;

  // busy as seen by the ring
  skarn_sync #(
    .WIDTH (1)
  ) busy_sync (
    .clk      (ring_clk),
    .rst_n    (crossing_ring_rst_n),
    .async_in (core_busy),
    .sync_out (core_busy_ring)
  );

  // the synchronizer reads 0 while the core is in reset, so the reset copy refuses too
  assign refuse = core_busy_ring | ~core_reset_ring_n;

  // node
  assign last_coefficient_flit = flit_data & (packet_q == PACKET_WRITE) & coefficient_write_q & (flit_count_q == 4'd15);
  assign shift_coefficient = flit_data & (packet_q == PACKET_WRITE) & coefficient_write_q & (flit_count_q != 4'd15);
  // a write whose last flit is sampled in a ring reset is dropped
  assign latch_coefficient = last_coefficient_flit & ~refuse & ring_rst_n;

  always_comb begin
    ring_next = IDLE_FLIT;
    packet_next = PACKET_NONE;
    if (flit_header) begin
      case (flit_command)
        COMMAND_WRITE,
        COMMAND_READ: begin
          if (flit_hop != 4'd0) begin
            packet_next = PACKET_PASS;
            ring_next = {2'b11, hop_lowered, flit_command, flit_byte};
          end else if (flit_command == COMMAND_READ) begin
            packet_next = PACKET_READ;
            ring_next = {2'b11, 4'd0, COMMAND_RESPONSE, flit_byte};
          end else begin
            packet_next = PACKET_WRITE;
          end
        end
        COMMAND_RESPONSE: begin
          packet_next = PACKET_PASS;
          ring_next = ring_in;
        end
        default: begin
          ring_next = {2'b11, hop_raised, COMMAND_REPORT, flit_byte};
        end
      endcase
    end else if (flit_data) begin
      case (packet_q)
        PACKET_PASS: begin
          packet_next = PACKET_PASS;
          ring_next = ring_in;
        end
        PACKET_WRITE: begin
          if (flit_count_q != 4'd15) begin
            packet_next = PACKET_WRITE;
          end
          if (last_coefficient_flit & refuse) begin
            ring_next = REFUSAL_REPORT;
          end
        end
        PACKET_READ: begin
          if (flit_count_q != 4'd3) begin
            packet_next = PACKET_READ;
          end
          ring_next = ZERO_DATA_FLIT;
        end
        default: begin
          packet_next = PACKET_NONE;
        end
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_q <= IDLE_FLIT;
      packet_q <= PACKET_NONE;
      flit_count_q <= '0;
      coefficient_write_q <= 1'b0;
    end else begin
      ring_out_q <= ring_next;
      packet_q <= packet_next;
      if (flit_header) begin
        flit_count_q <= '0;
        coefficient_write_q <= (flit_command == COMMAND_WRITE) & (flit_hop == 4'd0) & (flit_byte == 8'd0);
      end else if (flit_data) begin
        flit_count_q <= flit_count_q + 4'd1;
      end
    end
  end

  assign ring_out = ring_out_q;

  // coefficient assembly, byte 0 first
  skarn_clock_gate assembly_gate (
    .clk         (ring_clk),
    .enable      (shift_coefficient | ~ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (assembly_clock)
  );

  always_ff @(posedge assembly_clock) begin
    coefficient_assembly_q <= {flit_byte, coefficient_assembly_q[119:8]};
  end

  // A completed write's copy stays pending in the ring domain for one ring_clk cycle and
  // is passed to the core end at the next edge only if that edge samples ring_rst_n high,
  // so a ring reset that falls in that cycle drops it whatever the core end's
  // synchronizers resolve.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      coefficient_pending_q <= 1'b0;
    end else begin
      coefficient_pending_q <= latch_coefficient;
    end
  end

  // hold register and toggle
  skarn_clock_gate hold_gate (
    .clk         (ring_clk),
    .enable      (latch_coefficient | ~ring_reset_late_n),
    .test_enable (scan_en),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    coefficient_hold_q <= {flit_byte, coefficient_assembly_q};
  end

  always_ff @(posedge ring_clk) begin
    if (!crossing_ring_rst_n) begin
      coefficient_toggle_q <= 1'b0;
    end else if (coefficient_pending_q & ring_rst_n) begin
      coefficient_toggle_q <= ~coefficient_toggle_q;
    end
  end

  // core side of the crossing
  skarn_sync #(
    .WIDTH (1)
  ) toggle_sync (
    .clk      (core_clk),
    .rst_n    (crossing_core_rst_n),
    .async_in (coefficient_toggle_q),
    .sync_out (coefficient_toggle_core)
  );

  // a toggle that arrives while busy waits until busy falls, and the hold register
  // stays stable meanwhile because later writes are refused; no copy is made once the
  // core end has taken a ring reset
  assign coefficient_load = (coefficient_toggle_core ^ coefficient_seen_q) & ~core_busy & ring_reset_core_n;

  always_ff @(posedge core_clk) begin
    if (!crossing_core_rst_n) begin
      coefficient_seen_q <= 1'b0;
    end else if (coefficient_load) begin
      coefficient_seen_q <= coefficient_toggle_core;
    end
  end

  assign coefficient = coefficient_hold_q;

endmodule
