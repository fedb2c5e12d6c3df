module skarn_output_buffer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              push_beat,
  input  logic              push_drain,
  input  logic [7:0][127:0] result_data,
  input  logic              out_ready,
  output logic              out_valid,
  output logic [1023:0]     out_data,
  output logic              advance,
  output logic              empty
);

  logic          out_valid_q;
  logic          out_valid_d;
  logic          reduce_q;
  logic [1:0]    skid_valid_q;
  logic [1:0]    skid_valid_d;
  logic          advance_q;
  logic          head_full;
  logic          pop;
  logic          push;
  logic          head_from_skid;
  logic          head_from_result;
  logic          head_may_load;
  logic          first_may_load;
  logic          first_from_second;
  logic          first_from_result;
  logic          second_from_result;
  logic [1023:0] incoming;
  logic [127:0]  lane_sum;
  logic [1023:0] out_data_q;
  logic [1023:0] skid_first_q;
  logic [1023:0] skid_second_q;
  logic          head_clk;
  logic          first_clk;
  logic          second_clk;

  // occupancy, head then first then second skid entry
  assign head_full = out_valid_q | reduce_q;
  // rst_n asserts at once, and out_valid falls with it, so no beat is taken at an
  // edge while the core domain is in reset; out_valid_q itself is a scan register
  // with a synchronous reset
  assign out_valid = out_valid_q & rst_n;
  assign pop = out_valid & out_ready;
  assign push = advance_q & (push_beat | push_drain);
  assign incoming = result_data;

  // push lands in the first free entry after the pop
  assign head_from_skid = pop & skid_valid_q[0];
  assign head_from_result = push & (~head_full | (pop & ~skid_valid_q[0]));
  assign head_may_load = skid_valid_q[0] | push | reduce_q;
  assign first_may_load = skid_valid_q[1] | push;
  assign first_from_second = pop & skid_valid_q[1];
  assign first_from_result = push & ((head_full & ~skid_valid_q[0] & ~pop) | (pop & skid_valid_q[0] & ~skid_valid_q[1]));
  assign second_from_result = push & ((skid_valid_q[0] & ~skid_valid_q[1] & ~pop) | (pop & skid_valid_q[1]));

  always_comb begin
    out_valid_d = out_valid_q;
    if (reduce_q || head_from_skid) begin
      out_valid_d = 1'b1;
    end else if (head_from_result) begin
      out_valid_d = ~push_drain;
    end else if (pop) begin
      out_valid_d = 1'b0;
    end
  end

  assign skid_valid_d[0] = (skid_valid_q[0] & ~(pop & ~skid_valid_q[1])) | first_from_result;
  assign skid_valid_d[1] = (skid_valid_q[1] & ~pop) | second_from_result;

  // Advance may stay high only if the beats that can still be pushed, at the
  // coming edge and the one after, fit in the three entries.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      reduce_q <= 1'b0;
      skid_valid_q <= '0;
      advance_q <= 1'b1;
    end else begin
      out_valid_q <= out_valid_d;
      reduce_q <= head_from_result & push_drain;
      skid_valid_q <= skid_valid_d;
      advance_q <= ~skid_valid_q[1] & ~(skid_valid_q[0] & advance_q);
    end
  end

  assign advance = advance_q;
  assign empty = ~head_full & ~skid_valid_q[0];

  // Drain results are XORed in the head the cycle after they land, so the
  // result buses reach the output register through no logic but its muxes.
  always_comb begin
    lane_sum = '0;
    for (int lane = 0; lane < 8; lane++) begin
      lane_sum = lane_sum ^ out_data_q[128 * lane +: 128];
    end
  end

  // head
  // The gates open on any entry that may move, whatever out_ready says, and
  // the data muxes hold an entry that does not. out_ready arrives late, and
  // it would leave no margin at an enable, whose gate is clocked early.
  skarn_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_may_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (reduce_q) begin
      out_data_q <= {896'd0, lane_sum};
    end else if (head_from_skid) begin
      out_data_q <= skid_first_q;
    end else if (head_from_result) begin
      out_data_q <= incoming;
    end
  end

  assign out_data = out_data_q;

  // skid
  skarn_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_may_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    if (first_from_second) begin
      skid_first_q <= skid_second_q;
    end else if (first_from_result) begin
      skid_first_q <= incoming;
    end
  end

  skarn_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (push | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    if (second_from_result) begin
      skid_second_q <= incoming;
    end
  end

endmodule
