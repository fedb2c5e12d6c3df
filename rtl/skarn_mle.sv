module skarn_mle (
  input  logic          core_clk,
  input  logic          ring_clk,
  input  logic          core_rst_n,
  input  logic          ring_rst_n,
  input  logic          wit_valid,
  input  logic [63:0]   wit_data,
  output logic          wit_ready,
  output logic          out_valid,
  output logic [1023:0] out_data,
  input  logic          out_ready,
  input  logic [15:0]   ring_in,
  output logic [15:0]   ring_out,
  input  logic          scan_en,
  input  logic [38:0]   scan_in,
  output logic [38:0]   scan_out
);

  logic              core_rst_sync_n;
  logic              ring_rst_sync_n;
  logic              ring_core_rst_n;
  logic              tile_core_rst_n_q;
  logic              tile_ring_rst_n_q;
  logic              start;
  logic              done;
  logic              core_busy;
  logic [1:0]        config_op;
  logic [4:0]        config_size;
  logic [7:0]        config_jstar;
  logic [3:0]        load_sram;
  logic [7:0]        load_first;
  logic [7:0]        load_count;
  logic [15:0]       ring_to_tiles;
  logic [15:0]       ring_from_tiles;
  logic [7:0][15:0]  tile_ring_in;
  logic [7:0][15:0]  tile_ring_out;
  logic [16:0]       witness_budget;
  logic              witness_open;
  logic              witness_valid;
  logic [63:0]       witness_data;
  logic              load_pop;
  logic              word_pop;
  logic              word_ready;
  logic              write_enable;
  logic [3:0]        write_target;
  logic [7:0]        write_address;
  logic              load_finished;
  logic              sram_write;
  logic [127:0]      sram_write_data;
  logic [9:0]        sram_enable;
  logic [9:0][7:0]   sram_address;
  logic [9:0][127:0] sram_read_data;
  logic              weight_request;
  logic [15:0]       weight_data;
  logic              weight_shift;
  logic [127:0]      factor_data;
  logic [127:0]      sum_data;
  logic [7:0]        cmd_valid;
  logic [7:0][2:0]   cmd_op;
  logic              advance;
  logic [7:0][127:0] result_data;
  logic [7:0]        result_valid;
  logic              push_beat;
  logic              push_drain;
  logic              output_empty;
  logic [7:0][4:0]   tile_scan_in;
  logic [7:0][4:0]   tile_scan_out;

  // resets
  // The core domain keeps the ring reset out of its logic altogether. The ring
  // domain sees the core reset through a two-stage synchronizer, so its logic
  // samples that level at one register, and it asserts and releases on ring_clk.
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

  skarn_sync #(
    .WIDTH (1)
  ) u_ring_core_sync (
    .clk      (ring_clk),
    .rst_n    (1'b1),
    .async_in (core_rst_n),
    .sync_out (ring_core_rst_n)
  );

  // one register per domain, so every tile leaves reset in the same cycle
  always_ff @(posedge core_clk) begin
    tile_core_rst_n_q <= core_rst_sync_n;
  end

  always_ff @(posedge ring_clk) begin
    tile_ring_rst_n_q <= ring_rst_sync_n;
  end

  // ring node and configuration
  skarn_top_ring u_ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_sync_n),
    .ring_core_rst_n (ring_core_rst_n),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_sync_n),
    .ring_in         (ring_in),
    .ring_to_tiles   (ring_to_tiles),
    .ring_from_tiles (ring_from_tiles),
    .ring_out        (ring_out),
    .core_busy       (core_busy),
    .done            (done),
    .start           (start),
    .config_op       (config_op),
    .config_size     (config_size),
    .config_jstar    (config_jstar),
    .load_sram       (load_sram),
    .load_first      (load_first),
    .load_count      (load_count)
  );

  // ring order: tiles 0, 1, 2, 3, 7, 6, 5, 4, then the top node
  assign tile_ring_in[0] = ring_to_tiles;
  assign tile_ring_in[1] = tile_ring_out[0];
  assign tile_ring_in[2] = tile_ring_out[1];
  assign tile_ring_in[3] = tile_ring_out[2];
  assign tile_ring_in[7] = tile_ring_out[3];
  assign tile_ring_in[6] = tile_ring_out[7];
  assign tile_ring_in[5] = tile_ring_out[6];
  assign tile_ring_in[4] = tile_ring_out[5];
  assign ring_from_tiles = tile_ring_out[4];

  // operation control
  skarn_sequencer u_sequencer (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .advance        (advance),
    .start          (start),
    .config_op      (config_op),
    .config_size    (config_size),
    .config_jstar   (config_jstar),
    .load_count     (load_count),
    .witness_valid  (witness_valid),
    .word_ready     (word_ready),
    .load_finished  (load_finished),
    .load_writing   (sram_write),
    .write_enable   (write_enable),
    .write_target   (write_target),
    .write_address  (write_address),
    .output_empty   (output_empty),
    .busy           (core_busy),
    .done           (done),
    .witness_budget (witness_budget),
    .witness_open   (witness_open),
    .load_pop       (load_pop),
    .word_pop       (word_pop),
    .weight_request (weight_request),
    .cmd_valid      (cmd_valid),
    .cmd_op         (cmd_op),
    .factor_enable  (sram_enable[8]),
    .factor_address (sram_address[8]),
    .push_beat      (push_beat),
    .push_drain     (push_drain)
  );

  // witness input
  skarn_witness_buffer u_witness (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .wit_valid  (wit_valid),
    .wit_data   (wit_data),
    .wit_ready  (wit_ready),
    .start      (start),
    .budget     (witness_budget),
    .open       (witness_open),
    .pop        (load_pop | word_pop),
    .head_valid (witness_valid),
    .head_data  (witness_data)
  );

  // table load
  skarn_table_load u_table_load (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .advance       (advance),
    .start         (start),
    .load_sram     (load_sram),
    .load_first    (load_first),
    .load_count    (load_count),
    .beat_pop      (load_pop),
    .beat          (witness_data),
    .write_enable  (write_enable),
    .write_target  (write_target),
    .write_address (write_address),
    .write         (sram_write),
    .write_data    (sram_write_data),
    .finished      (load_finished)
  );

  // byte lookups and sum
  skarn_lookup u_lookup (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .advance       (advance),
    .word_pop      (word_pop),
    .word          (witness_data),
    .write_enable  (write_enable),
    .write_target  (write_target),
    .write_address (write_address),
    .read_data     (sram_read_data[7:0]),
    .sram_enable   (sram_enable[7:0]),
    .sram_address  (sram_address[7:0]),
    .word_ready    (word_ready),
    .sum_data      (sum_data)
  );

  // weights from SRAM 9
  skarn_weight_shifter u_weight (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .advance       (advance),
    .start         (start),
    .request       (weight_request),
    .write_enable  (write_enable),
    .write_target  (write_target),
    .write_address (write_address),
    .read_data     (sram_read_data[9]),
    .sram_enable   (sram_enable[9]),
    .sram_address  (sram_address[9]),
    .weight_data   (weight_data),
    .weight_shift  (weight_shift)
  );

  // the factor bus leaves SRAM 8 with no gate before its buffers
  assign factor_data = sram_read_data[8];

  // output
  skarn_output_buffer u_output (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .push_beat   (push_beat),
    .push_drain  (push_drain),
    .result_data (result_data),
    .out_ready   (out_ready),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .advance     (advance),
    .empty       (output_empty)
  );

  // memories
  skarn_sram u_sram0 (
    .clk        (core_clk),
    .enable     (sram_enable[0]),
    .write      (sram_write),
    .address    (sram_address[0]),
    .write_data (sram_write_data),
    .read_data  (sram_read_data[0])
  );

  skarn_sram u_sram1 (
    .clk        (core_clk),
    .enable     (sram_enable[1]),
    .write      (sram_write),
    .address    (sram_address[1]),
    .write_data (sram_write_data),
    .read_data  (sram_read_data[1])
  );

  skarn_sram u_sram2 (
    .clk        (core_clk),
    .enable     (sram_enable[2]),
    .write      (sram_write),
    .address    (sram_address[2]),
    .write_data (sram_write_data),
    .read_data  (sram_read_data[2])
  );

  skarn_sram u_sram3 (
    .clk        (core_clk),
    .enable     (sram_enable[3]),
    .write      (sram_write),
    .address    (sram_address[3]),
    .write_data (sram_write_data),
    .read_data  (sram_read_data[3])
  );

  skarn_sram u_sram4 (
    .clk        (core_clk),
    .enable     (sram_enable[4]),
    .write      (sram_write),
    .address    (sram_address[4]),
    .write_data (sram_write_data),
    .read_data  (sram_read_data[4])
  );

  skarn_sram u_sram5 (
    .clk        (core_clk),
    .enable     (sram_enable[5]),
    .write      (sram_write),
    .address    (sram_address[5]),
    .write_data (sram_write_data),
    .read_data  (sram_read_data[5])
  );

  skarn_sram u_sram6 (
    .clk        (core_clk),
    .enable     (sram_enable[6]),
    .write      (sram_write),
    .address    (sram_address[6]),
    .write_data (sram_write_data),
    .read_data  (sram_read_data[6])
  );

  skarn_sram u_sram7 (
    .clk        (core_clk),
    .enable     (sram_enable[7]),
    .write      (sram_write),
    .address    (sram_address[7]),
    .write_data (sram_write_data),
    .read_data  (sram_read_data[7])
  );

  skarn_sram u_sram8 (
    .clk        (core_clk),
    .enable     (sram_enable[8]),
    .write      (sram_write),
    .address    (sram_address[8]),
    .write_data (sram_write_data),
    .read_data  (sram_read_data[8])
  );

  skarn_sram u_sram9 (
    .clk        (core_clk),
    .enable     (sram_enable[9]),
    .write      (sram_write),
    .address    (sram_address[9]),
    .write_data (sram_write_data),
    .read_data  (sram_read_data[9])
  );

  // tiles
  skarn_tile u_tile0 (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .core_rst_n       (tile_core_rst_n_q),
    .ring_rst_n       (tile_ring_rst_n_q),
    .factor_data      (factor_data),
    .sum_data         (sum_data),
    .weight_data      (weight_data),
    .cmd_valid        (cmd_valid[0]),
    .cmd_op           (cmd_op[0]),
    .cmd_weight_shift (weight_shift),
    .cmd_advance      (advance),
    .core_busy        (core_busy),
    .result_data      (result_data[0]),
    .result_valid     (result_valid[0]),
    .ring_in          (tile_ring_in[0]),
    .ring_out         (tile_ring_out[0]),
    .scan_en          (scan_en),
    .scan_in          (tile_scan_in[0]),
    .scan_out         (tile_scan_out[0])
  );

  skarn_tile u_tile1 (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .core_rst_n       (tile_core_rst_n_q),
    .ring_rst_n       (tile_ring_rst_n_q),
    .factor_data      (factor_data),
    .sum_data         (sum_data),
    .weight_data      (weight_data),
    .cmd_valid        (cmd_valid[1]),
    .cmd_op           (cmd_op[1]),
    .cmd_weight_shift (weight_shift),
    .cmd_advance      (advance),
    .core_busy        (core_busy),
    .result_data      (result_data[1]),
    .result_valid     (result_valid[1]),
    .ring_in          (tile_ring_in[1]),
    .ring_out         (tile_ring_out[1]),
    .scan_en          (scan_en),
    .scan_in          (tile_scan_in[1]),
    .scan_out         (tile_scan_out[1])
  );

  skarn_tile u_tile2 (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .core_rst_n       (tile_core_rst_n_q),
    .ring_rst_n       (tile_ring_rst_n_q),
    .factor_data      (factor_data),
    .sum_data         (sum_data),
    .weight_data      (weight_data),
    .cmd_valid        (cmd_valid[2]),
    .cmd_op           (cmd_op[2]),
    .cmd_weight_shift (weight_shift),
    .cmd_advance      (advance),
    .core_busy        (core_busy),
    .result_data      (result_data[2]),
    .result_valid     (result_valid[2]),
    .ring_in          (tile_ring_in[2]),
    .ring_out         (tile_ring_out[2]),
    .scan_en          (scan_en),
    .scan_in          (tile_scan_in[2]),
    .scan_out         (tile_scan_out[2])
  );

  skarn_tile u_tile3 (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .core_rst_n       (tile_core_rst_n_q),
    .ring_rst_n       (tile_ring_rst_n_q),
    .factor_data      (factor_data),
    .sum_data         (sum_data),
    .weight_data      (weight_data),
    .cmd_valid        (cmd_valid[3]),
    .cmd_op           (cmd_op[3]),
    .cmd_weight_shift (weight_shift),
    .cmd_advance      (advance),
    .core_busy        (core_busy),
    .result_data      (result_data[3]),
    .result_valid     (result_valid[3]),
    .ring_in          (tile_ring_in[3]),
    .ring_out         (tile_ring_out[3]),
    .scan_en          (scan_en),
    .scan_in          (tile_scan_in[3]),
    .scan_out         (tile_scan_out[3])
  );

  skarn_tile u_tile4 (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .core_rst_n       (tile_core_rst_n_q),
    .ring_rst_n       (tile_ring_rst_n_q),
    .factor_data      (factor_data),
    .sum_data         (sum_data),
    .weight_data      (weight_data),
    .cmd_valid        (cmd_valid[4]),
    .cmd_op           (cmd_op[4]),
    .cmd_weight_shift (weight_shift),
    .cmd_advance      (advance),
    .core_busy        (core_busy),
    .result_data      (result_data[4]),
    .result_valid     (result_valid[4]),
    .ring_in          (tile_ring_in[4]),
    .ring_out         (tile_ring_out[4]),
    .scan_en          (scan_en),
    .scan_in          (tile_scan_in[4]),
    .scan_out         (tile_scan_out[4])
  );

  skarn_tile u_tile5 (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .core_rst_n       (tile_core_rst_n_q),
    .ring_rst_n       (tile_ring_rst_n_q),
    .factor_data      (factor_data),
    .sum_data         (sum_data),
    .weight_data      (weight_data),
    .cmd_valid        (cmd_valid[5]),
    .cmd_op           (cmd_op[5]),
    .cmd_weight_shift (weight_shift),
    .cmd_advance      (advance),
    .core_busy        (core_busy),
    .result_data      (result_data[5]),
    .result_valid     (result_valid[5]),
    .ring_in          (tile_ring_in[5]),
    .ring_out         (tile_ring_out[5]),
    .scan_en          (scan_en),
    .scan_in          (tile_scan_in[5]),
    .scan_out         (tile_scan_out[5])
  );

  skarn_tile u_tile6 (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .core_rst_n       (tile_core_rst_n_q),
    .ring_rst_n       (tile_ring_rst_n_q),
    .factor_data      (factor_data),
    .sum_data         (sum_data),
    .weight_data      (weight_data),
    .cmd_valid        (cmd_valid[6]),
    .cmd_op           (cmd_op[6]),
    .cmd_weight_shift (weight_shift),
    .cmd_advance      (advance),
    .core_busy        (core_busy),
    .result_data      (result_data[6]),
    .result_valid     (result_valid[6]),
    .ring_in          (tile_ring_in[6]),
    .ring_out         (tile_ring_out[6]),
    .scan_en          (scan_en),
    .scan_in          (tile_scan_in[6]),
    .scan_out         (tile_scan_out[6])
  );

  skarn_tile u_tile7 (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .core_rst_n       (tile_core_rst_n_q),
    .ring_rst_n       (tile_ring_rst_n_q),
    .factor_data      (factor_data),
    .sum_data         (sum_data),
    .weight_data      (weight_data),
    .cmd_valid        (cmd_valid[7]),
    .cmd_op           (cmd_op[7]),
    .cmd_weight_shift (weight_shift),
    .cmd_advance      (advance),
    .core_busy        (core_busy),
    .result_data      (result_data[7]),
    .result_valid     (result_valid[7]),
    .ring_in          (tile_ring_in[7]),
    .ring_out         (tile_ring_out[7]),
    .scan_en          (scan_en),
    .scan_in          (tile_scan_in[7]),
    .scan_out         (tile_scan_out[7])
  );

  // scan, tile chains
  // Every tile core chain has a port of its own, since two of them would
  // exceed 1,200 flops. The top's own chains are stitched after synthesis, so
  // their outputs are tied here.
  for (genvar t = 0; t < 8; t++) begin : g_core_chain
    assign tile_scan_in[t][3:0] = scan_in[5 + 4 * t +: 4];
    assign scan_out[5 + 4 * t +: 4] = tile_scan_out[t][3:0];
  end

  assign tile_scan_in[0][4] = scan_in[37];
  assign tile_scan_in[1][4] = tile_scan_out[0][4];
  assign tile_scan_in[2][4] = tile_scan_out[1][4];
  assign tile_scan_in[3][4] = tile_scan_out[2][4];
  assign scan_out[37] = tile_scan_out[3][4];
  assign tile_scan_in[4][4] = scan_in[38];
  assign tile_scan_in[5][4] = tile_scan_out[4][4];
  assign tile_scan_in[6][4] = tile_scan_out[5][4];
  assign tile_scan_in[7][4] = tile_scan_out[6][4];
  assign scan_out[38] = tile_scan_out[7][4];
  assign scan_out[4:0] = '0;

endmodule
