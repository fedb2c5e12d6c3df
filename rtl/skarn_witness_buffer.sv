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
  logic        in_clk;

  // A load or an evaluation leaves the output queue empty, so advance stays high
  // and the sequencer pops every word at the edge after it is taken. pop is
  // therefore not needed here, and the input register is the only entry.
  // rst_n asserts at once, and wit_ready falls with it, so no word is taken at an
  // edge while the core domain is in reset; ready_q itself is a scan register
  // with a synchronous reset
  assign wit_ready = ready_q & rst_n;
  assign take = wit_valid & wit_ready;
  assign head_valid = in_valid_q;
  assign head_data = in_data_q;

  assign remaining_d = start ? budget : remaining_q - {16'd0, take};
  assign ready_d = open & (remaining_d != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      remaining_q <= '0;
      in_valid_q <= 1'b0;
    end else begin
      ready_q <= ready_d;
      remaining_q <= remaining_d;
      in_valid_q <= take;
    end
  end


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

endmodule
