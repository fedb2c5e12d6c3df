module reset_domains_bad (
  input  logic core_clk,
  input  logic ring_clk,
  input  logic core_rst_n,
  input  logic ring_rst_n,
  input  logic core_enable,
  input  logic core_in,
  input  logic ring_in,
  output logic core_out,
  output logic ring_out
);

  logic core_rst_sync_n;
  logic ring_rst_sync_n;
  logic core_ring_rst_n;
  logic ring_core_rst_n;
  logic core_gated_clk;
  logic core_q;
  logic ring_q;

  // resets
  skarn_reset_sync u_core_reset (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_rst_sync_n)
  );

  skarn_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .sync_rst_n  (ring_rst_sync_n)
  );

  skarn_reset_sync u_core_ring_reset (
    .clk         (core_clk),
    .async_rst_n (ring_rst_n),
    .sync_rst_n  (core_ring_rst_n)
  );

  skarn_sync #(
    .WIDTH (1)
  ) u_ring_core_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_sync_n),
    .async_in (core_rst_n),
    .sync_out (ring_core_rst_n)
  );

  // core register, reset by the ring reset copy as well
  skarn_clock_gate u_core_gate (
    .clk         (core_clk),
    .enable      (core_enable),
    .test_enable (1'b0),
    .gated_clk   (core_gated_clk)
  );

  always_ff @(posedge core_gated_clk) begin
    if (!core_rst_sync_n || !core_ring_rst_n) begin
      core_q <= 1'b0;
    end else begin
      core_q <= core_in;
    end
  end

  assign core_out = core_q;

  // ring register, enabled by the core reset port
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      ring_q <= 1'b0;
    end else if (core_rst_n && ring_core_rst_n) begin
      ring_q <= ring_in;
    end
  end

  assign ring_out = ring_q;

endmodule
