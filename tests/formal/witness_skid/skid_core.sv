module skid_core (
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
  input  logic              load_writing,
  output logic              done,
  output logic              witness_valid,
  output logic              pop
);

  logic        advance;
  logic [63:0] witness_data;
  logic        wit_ready;
  logic [16:0] witness_budget;
  logic        witness_open;
  logic        load_pop;
  logic        word_pop;
  logic        word_ready;
  logic        load_finished;
  logic        write_enable;
  logic [3:0]  write_target;
  logic [7:0]  write_address;
  logic        push_beat;
  logic        push_drain;
  logic        output_empty;
  logic        out_valid;
  logic [1023:0] out_data;

  skarn_sequencer u_sequencer (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .advance(advance), .start(start),
    .config_op(config_op), .config_size(config_size), .config_jstar(config_jstar),
    .load_count(load_count), .witness_valid(witness_valid), .word_ready(word_ready),
    .load_finished(load_finished), .load_writing(load_writing), .write_enable(write_enable),
    .write_target(write_target), .write_address(write_address), .output_empty(output_empty),
    .busy(), .done(done), .witness_budget(witness_budget), .witness_open(witness_open),
    .load_pop(load_pop), .word_pop(word_pop), .weight_request(), .cmd_valid(), .cmd_op(),
    .factor_enable(), .factor_address(), .push_beat(push_beat), .push_drain(push_drain)
  );

  assign pop = load_pop | word_pop;

  skarn_witness_buffer u_witness (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .wit_valid(wit_valid), .wit_data(wit_data),
    .wit_ready(wit_ready), .start(start), .budget(witness_budget), .open(witness_open),
    .pop(load_pop | word_pop), .head_valid(witness_valid), .head_data(witness_data)
  );

  skarn_table_load u_load (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .advance(advance), .start(start),
    .load_sram(load_sram), .load_first(load_first), .load_count(load_count),
    .beat_pop(load_pop), .beat(witness_data), .write_enable(write_enable),
    .write_target(write_target), .write_address(write_address), .write(),
    .write_data(), .finished(load_finished)
  );

  skarn_lookup u_lookup (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .advance(advance), .word_pop(word_pop),
    .word(witness_data), .write_enable(write_enable), .write_target(write_target),
    .write_address(write_address), .read_data(read_data), .sram_enable(),
    .sram_address(), .word_ready(word_ready), .sum_data()
  );

  skarn_output_buffer u_output (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .push_beat(push_beat), .push_drain(push_drain),
    .result_data(result_data), .out_ready(out_ready), .out_valid(out_valid),
    .out_data(out_data), .advance(advance), .empty(output_empty)
  );

endmodule
