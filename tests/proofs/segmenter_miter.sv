// Segmenter mutant miter

module segmenter_miter (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [1:0]        request_valid,
  input  logic [1:0][4:0]   request_ctx,
  input  logic [1:0]        request_slot,
  input  logic [1:0]        request_first,
  input  logic [1:0]        request_urgent,
  input  logic [1:0][20:0]  request_tbs,
  input  logic [1:0][7:0]   request_cb_count,
  input  logic [1:0][13:0]  request_k_prime,
  input  logic [1:0][8:0]   request_zc,
  input  logic [1:0]        request_bg,
  input  logic              tb_req_ready,
  input  logic              tb_valid,
  input  logic [63:0]       tb_data,
  input  logic [4:0]        tb_ctx,
  input  logic              tb_last,
  input  logic              cb_ready
);

  logic initial_cycle = 1'b1;

  always_ff @(posedge clk) begin
    initial_cycle <= 1'b0;
  end

  // Outputs of the two copies
  logic [1:0][1:0]   request_ready;
  logic [1:0]        tb_req_valid;
  logic [1:0][4:0]   tb_req_ctx;
  logic [1:0][23:0]  tb_req_data;
  logic [1:0]        tb_ready;
  logic [1:0]        tb_error;
  logic [1:0]        cb_valid;
  logic [1:0][63:0]  cb_data;
  logic [1:0][4:0]   cb_ctx;
  logic [1:0]        cb_last;
  logic [1:0][9:0]   cb_info;

  ulbp_segmenter original (
    .clk              (clk),
    .rst_n            (rst_n),
    .request_valid    (request_valid),
    .request_ready    (request_ready[0]),
    .request_ctx      (request_ctx),
    .request_slot     (request_slot),
    .request_first    (request_first),
    .request_urgent   (request_urgent),
    .request_tbs      (request_tbs),
    .request_cb_count (request_cb_count),
    .request_k_prime  (request_k_prime),
    .request_zc       (request_zc),
    .request_bg       (request_bg),
    .tb_req_valid     (tb_req_valid[0]),
    .tb_req_ready     (tb_req_ready),
    .tb_req_ctx       (tb_req_ctx[0]),
    .tb_req_data      (tb_req_data[0]),
    .tb_valid         (tb_valid),
    .tb_ready         (tb_ready[0]),
    .tb_data          (tb_data),
    .tb_ctx           (tb_ctx),
    .tb_last          (tb_last),
    .tb_error         (tb_error[0]),
    .cb_valid         (cb_valid[0]),
    .cb_ready         (cb_ready),
    .cb_data          (cb_data[0]),
    .cb_ctx           (cb_ctx[0]),
    .cb_last          (cb_last[0]),
    .cb_info          (cb_info[0])
  );

  ulbp_segmenter_mutant mutant (
    .clk              (clk),
    .rst_n            (rst_n),
    .request_valid    (request_valid),
    .request_ready    (request_ready[1]),
    .request_ctx      (request_ctx),
    .request_slot     (request_slot),
    .request_first    (request_first),
    .request_urgent   (request_urgent),
    .request_tbs      (request_tbs),
    .request_cb_count (request_cb_count),
    .request_k_prime  (request_k_prime),
    .request_zc       (request_zc),
    .request_bg       (request_bg),
    .tb_req_valid     (tb_req_valid[1]),
    .tb_req_ready     (tb_req_ready),
    .tb_req_ctx       (tb_req_ctx[1]),
    .tb_req_data      (tb_req_data[1]),
    .tb_valid         (tb_valid),
    .tb_ready         (tb_ready[1]),
    .tb_data          (tb_data),
    .tb_ctx           (tb_ctx),
    .tb_last          (tb_last),
    .tb_error         (tb_error[1]),
    .cb_valid         (cb_valid[1]),
    .cb_ready         (cb_ready),
    .cb_data          (cb_data[1]),
    .cb_ctx           (cb_ctx[1]),
    .cb_last          (cb_last[1]),
    .cb_info          (cb_info[1])
  );

  // Start both copies in one state, in reset
  // The other registers are shared by the two copies.
  always_comb begin
    if (initial_cycle) begin
      assume (!rst_n);
      assume (original.word_count == mutant.word_count);
      assume (original.word_last == mutant.word_last);
    end
  end

  // Compare every output in every cycle
  always_comb begin
    assert (request_ready[0] == request_ready[1]);
    assert (tb_req_valid[0] == tb_req_valid[1]);
    assert (tb_req_ctx[0] == tb_req_ctx[1]);
    assert (tb_req_data[0] == tb_req_data[1]);
    assert (tb_ready[0] == tb_ready[1]);
    assert (tb_error[0] == tb_error[1]);
    assert (cb_valid[0] == cb_valid[1]);
    assert (cb_data[0] == cb_data[1]);
    assert (cb_ctx[0] == cb_ctx[1]);
    assert (cb_last[0] == cb_last[1]);
    assert (cb_info[0] == cb_info[1]);
  end

  // Leave the relations out of a search for a bad mutant's first difference
`ifndef DIFFERENCE_SEARCH

  // Relate the registers that the mutation can change
  // The word count is read only in the run state, and the last flag only while its word is valid.
  // In the run state the original holds the count that the planning state loaded from the lifting
  // size, which no state after sizing changes.
  localparam logic [1:0] SEGMENT_RUN = 2'd3;

  always_comb begin
    if (!initial_cycle && original.state == SEGMENT_RUN) begin
      assert (original.word_count == mutant.word_count);
      assert (original.word_count == 8'(({1'b0, original.lifting_k} + 15'd63) >> 6));
    end
    if (!initial_cycle && original.word_valid) begin
      assert (original.word_last == mutant.word_last);
    end
  end

`endif

endmodule
