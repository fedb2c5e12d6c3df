module skid_check (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic [1:0]        config_op,
  input  logic [4:0]        config_size,
  input  logic [7:0]        config_jstar,
  input  logic [3:0]        load_sram,
  input  logic [7:0]        load_first,
  input  logic [7:0]        load_count,
  input  logic              wit_valid,
  input  logic [63:0]       wit_data,
  input  logic              out_ready,
  input  logic [7:0][127:0] result_data,
  input  logic [7:0][127:0] read_data,
  input  logic              load_writing
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] LOAD = 3'd1;
  localparam logic [2:0] EXPAND_SETUP = 3'd2;
  localparam logic [2:0] EXPAND = 3'd3;
  localparam logic [2:0] EVALUATE_SETUP = 3'd4;
  localparam logic [2:0] EVALUATE = 3'd5;
  localparam logic [2:0] DRAIN = 3'd6;
  localparam logic [2:0] FINISH = 3'd7;

  logic        done;
  logic        witness_valid;
  logic        pop;
  logic [2:0]  phase;
  logic [15:0] counter;
  logic [15:0] mask;
  logic        beat_valid;
  logic        broadcast_valid;
  logic [2:0]  broadcast_op;
  logic [4:0]  beat_pipe;
  logic [4:0]  drain_pipe;
  logic        ready;
  logic [16:0] remaining;
  logic        in_valid;
  logic [1:0]  skid_valid;
  logic [7:0]  load_remaining;
  logic        load_high;
  logic        load_finished;
  logic        lookup_valid;
  logic        read_valid;
  logic        out_valid;
  logic        reduce;
  logic [1:0]  out_skid_valid;
  logic        advance;
  logic        new_wit_ready;
  logic        new_head_valid;
  logic [63:0] new_head_data;
  logic        old_wit_ready;
  logic [63:0] old_head_data;
  logic        new_ready;
  logic [16:0] new_remaining;
  logic        new_in_valid;
  logic [63:0] new_in_data;
  logic [63:0] old_in_data;

  skid_core core (
    .clk(clk), .rst_n(rst_n), .start(start), .config_op(config_op), .config_size(config_size),
    .config_jstar(config_jstar), .load_sram(load_sram), .load_first(load_first),
    .load_count(load_count), .wit_valid(wit_valid), .wit_data(wit_data), .out_ready(out_ready),
    .result_data(result_data), .read_data(read_data), .load_writing(load_writing),
    .done(done), .witness_valid(witness_valid), .pop(pop),
`ifdef EQUIV
    .new_wit_ready(new_wit_ready), .new_head_valid(new_head_valid), .new_head_data(new_head_data),
    .old_wit_ready(old_wit_ready), .old_head_data(old_head_data),
    .\u_new.ready_q (new_ready), .\u_new.remaining_q (new_remaining), .\u_new.in_valid_q (new_in_valid),
    .\u_new.in_data_q (new_in_data), .\u_witness.in_data_q (old_in_data),
`endif
    .\u_sequencer.phase_q (phase),
    .\u_sequencer.counter_q (counter),
    .\u_sequencer.mask_q (mask),
    .\u_sequencer.beat_valid_q (beat_valid),
    .\u_sequencer.broadcast_valid_q (broadcast_valid),
    .\u_sequencer.broadcast_op_q (broadcast_op),
    .\u_sequencer.beat_pipe_q (beat_pipe),
    .\u_sequencer.drain_pipe_q (drain_pipe),
    .\u_witness.ready_q (ready),
    .\u_witness.remaining_q (remaining),
    .\u_witness.in_valid_q (in_valid),
    .\u_witness.skid_valid_q (skid_valid),
    .\u_load.remaining_q (load_remaining),
    .\u_load.high_q (load_high),
    .\u_load.finished_q (load_finished),
    .\u_lookup.lookup_valid_q (lookup_valid),
    .\u_lookup.read_valid_q (read_valid),
    .\u_output.out_valid_q (out_valid),
    .\u_output.reduce_q (reduce),
    .\u_output.skid_valid_q (out_skid_valid),
    .\u_output.advance_q (advance)
  );

  // the core starts in reset
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;
  always_comb if (!started) assume (!rst_n);

  // The ring node takes START only while STATUS.busy is low, which needs the
  // done of the last START, or a core reset that dropped it, and it refuses
  // an evaluation size outside 9 to 22.
  logic pending = 1'b0;
  always_ff @(posedge clk) pending <= rst_n & ((pending & ~done) | start);
  always_comb if (rst_n) assume (!(start && pending));
  always_comb if (start && config_op == 2'd2) assume (config_size >= 5'd9 && config_size <= 5'd22);

  // invariants
  logic quiet_phase;
  assign quiet_phase = phase != EXPAND && phase != FINISH;

  always_comb begin
    if (started) begin
      assert (pending == (phase != IDLE));
      assert (!out_skid_valid[1] || out_skid_valid[0]);
      if (quiet_phase) begin
        assert (!out_valid && !reduce && out_skid_valid == 2'b00 && advance);
        assert (!beat_valid && beat_pipe == '0 && drain_pipe == '0);
        assert (!(broadcast_valid && broadcast_op == 3'd6));
      end
      if (phase != LOAD && phase != EVALUATE) begin
        assert (!in_valid && !ready);
      end
      if (phase != LOAD && phase != EVALUATE_SETUP && phase != EVALUATE) begin
        assert (remaining == '0);
      end
      if (phase != EVALUATE) begin
        assert (!lookup_valid && !read_valid);
      end
      if (ready) begin
        assert (remaining != '0);
      end
      if (phase == EVALUATE_SETUP || phase == EVALUATE || phase == DRAIN) begin
        assert (mask == 16'h0007 || mask == 16'h000f || mask == 16'h001f || mask == 16'h003f || mask == 16'h007f || mask == 16'h00ff || mask == 16'h01ff || mask == 16'h03ff || mask == 16'h07ff || mask == 16'h0fff || mask == 16'h1fff || mask == 16'h3fff || mask == 16'h7fff || mask == 16'hffff);
      end
      if (phase == EVALUATE_SETUP) begin
        assert (counter == '0 && remaining == {1'b0, mask} + 17'd1);
      end
      if (phase == EVALUATE) begin
        assert (counter <= mask && remaining <= {1'b0, mask} + 17'd1);
        assert ({2'b0, counter} + lookup_valid + read_valid + in_valid + {1'b0, remaining} == {2'b0, mask} + 18'd1);
      end
      if (phase == LOAD) begin
        if (load_finished) begin
          assert (remaining == '0 && !in_valid);
        end else begin
          assert (remaining <= 17'd512);
          assert ({1'b0, remaining} + in_valid == ({9'd0, load_remaining, 1'b0} + 18'd2 - load_high));
        end
      end

      // the claim
      assert (skid_valid == 2'b00);
      if (rst_n) begin
        assert (!witness_valid || pop);
      end
    end
  end

`ifdef EQUIV
  // the buffer without skid entries against the one with them
  always_comb if (started) begin
    assert (new_ready == ready && new_remaining == remaining && new_in_valid == in_valid && new_in_data == old_in_data);
    // wit_ready is gated by the core reset, which the older buffer did not do
    assert (new_wit_ready == (old_wit_ready & rst_n));
    assert (new_head_valid == witness_valid);
    assert (new_head_data == old_head_data);
  end
`endif

`ifdef COVER
  // reachability of the cases that matter
  always_comb if (started && rst_n) begin
    cover (phase == EVALUATE && pop);
    cover (phase == LOAD && pop && load_high);
  end
`endif

endmodule
