module skarn_witness_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        wit_valid,
  input  logic [63:0] wit_data,
  output logic        wit_ready,
  input  logic        start,
  input  logic [16:0] budget,
  input  logic        open,
  input  logic        pop,
  output logic        head_valid,
  output logic [63:0] head_data
);

  logic        ready_q;
  logic        ready_d;
  logic [16:0] remaining_q;
  logic [16:0] remaining_d;
  logic        take;
  logic        in_valid_q;
  logic [63:0] in_data_q;
  logic [1:0]  skid_valid_q;
  logic [1:0]  skid_valid_d;
  logic [63:0] skid_first_q;
  logic [63:0] skid_second_q;
  logic        first_load;
  logic        first_from_second;
  logic        second_load;
  logic        in_clk;
  logic        first_clk;
  logic        second_clk;

  assign take = wit_valid & ready_q;
  assign head_valid = skid_valid_q[0] | in_valid_q;
  assign head_data = skid_valid_q[0] ? skid_first_q : in_data_q;

  // A word in the input register moves to the skid at the next edge unless it
  // is popped there, so the input register is free for every beat taken.
  always_comb begin
    first_load = 1'b0;
    first_from_second = 1'b0;
    second_load = 1'b0;
    skid_valid_d = skid_valid_q;
    if (!skid_valid_q[0]) begin
      first_load = in_valid_q & ~pop;
      skid_valid_d[0] = in_valid_q & ~pop;
    end else if (pop) begin
      first_load = skid_valid_q[1] | in_valid_q;
      first_from_second = skid_valid_q[1];
      second_load = skid_valid_q[1] & in_valid_q;
      skid_valid_d[0] = skid_valid_q[1] | in_valid_q;
      skid_valid_d[1] = skid_valid_q[1] & in_valid_q;
    end else begin
      second_load = in_valid_q;
      skid_valid_d[1] = skid_valid_q[1] | in_valid_q;
    end
  end

  // Ready only while at most one word is held after this edge. A beat taken at the
  // next edge then still finds the skid room it needs if that edge pops nothing.
  assign remaining_d = start ? budget : remaining_q - {16'd0, take};
  assign ready_d = open & (remaining_d != '0) & ~skid_valid_d[1] & ~(skid_valid_d[0] & take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      remaining_q <= '0;
      in_valid_q <= 1'b0;
      skid_valid_q <= '0;
    end else begin
      ready_q <= ready_d;
      remaining_q <= remaining_d;
      in_valid_q <= take;
      skid_valid_q <= skid_valid_d;
    end
  end

  assign wit_ready = ready_q;

  // data
  skarn_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (take | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data_q <= wit_data;
  end

  skarn_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    skid_first_q <= first_from_second ? skid_second_q : in_data_q;
  end

  skarn_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    skid_second_q <= in_data_q;
  end

endmodule
