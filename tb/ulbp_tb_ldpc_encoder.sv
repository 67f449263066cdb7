// LDPC encoder stand-in

module ulbp_tb_ldpc_encoder
  import ulbp_tb_pkg::*;
(
  input  logic        clk,
  input  int          seed,
  input  logic        rst_n,
  input  int          ready_percent,
  input  int          valid_percent,
  input  int          latency_min,
  input  int          latency_max,
  input  logic        keep_beat,
  input  int          stray_requests,
  input  logic [4:0]  stray_context,

  input  logic        cb_valid,
  output logic        cb_ready,
  input  logic [63:0] cb_data,
  input  logic [4:0]  cb_ctx,
  input  logic        cb_last,
  input  logic [9:0]  cb_info,

  output logic        cw_valid,
  input  logic        cw_ready,
  output logic [63:0] cw_data,
  output logic [4:0]  cw_ctx,
  output logic        cw_last
);

  int unsigned random_state;
  int          block_job;
  int          cb_block [0:127];
  int          cb_word [0:127];
  int          queue_job [0:63];
  int          queue_block [0:63];
  longint      queue_due [0:63];
  int          queue_head;
  int          queue_tail;
  int          cw_word;
  bit          stale;
  bit          stray;
  longint      stale_cycle;
  int          stray_transfers;

  initial begin
    stale_cycle = -1;
    stray_transfers = 0;
  end

  // Check a code-block beat
  function automatic void check_beat(input int job);
    int block;
    int word;
    int words;
    logic [63:0] expected;
    logic [9:0] info;
    block = cb_block[job];
    word = cb_word[job];
    words = job_field(job, JOB_CB_WORDS);
    info = {job_beat0[job][76], job_beat0[job][75:67]};
    if (block >= job_field(job, JOB_BLOCKS)) begin
      fail($sformatf("cb: %s sends code block %0d of %0d", job_name(job), block, job_field(job, JOB_BLOCKS)));
      return;
    end
    expected = cb_words[job_field(job, JOB_CB_OFFSET) + block * words + word];
    if (cb_data != expected) begin
      fail($sformatf("cb: %s code block %0d word %0d: expected %h, got %h", job_name(job), block, word, expected,
                     cb_data));
    end
    if (cb_last != (word == words - 1)) begin
      fail($sformatf("cb: %s code block %0d word %0d of %0d: cb_last %0d", job_name(job), block, word, words,
                     cb_last));
    end
    if (cb_info != info) begin
      fail($sformatf("cb: %s cb_info %h, expected %h", job_name(job), cb_info, info));
    end
  endfunction

  // Take blocks, return codewords
  always @(posedge clk) begin
    if (!rst_n) begin
      random_state = seed_for(seed, 3);
      block_job = -1;
      queue_head = 0;
      queue_tail = 0;
      cw_word = 0;
      stray = 0;
      for (int index = 0; index < 128; index++) begin
        cb_block[index] = 0;
        cb_word[index] = 0;
      end
      cb_ready <= 0;

      // Hold the beat on cw_ through the reset, or raise the last one again
      stale = keep_beat;
      cw_valid <= keep_beat;
    end else begin
      // Take code-block beats
      if (cb_valid && cb_ready) begin
        last_transfer_cycle = cycle;
        if (context_job[cb_ctx] < 0) begin
          fail($sformatf("cb: context %0d has no accepted job", cb_ctx));
        end else if (block_job >= 0 && context_job[cb_ctx] != block_job) begin
          fail($sformatf("cb: context %0d interleaves with the code block of %s", cb_ctx, job_name(block_job)));
        end else begin
          block_job = context_job[cb_ctx];
          check_beat(block_job);
          cb_beats[block_job]++;
          cb_word[block_job]++;
          if (cb_last) begin
            queue_job[queue_tail % 64] = block_job;
            queue_block[queue_tail % 64] = cb_block[block_job];
            random_state = next_random(random_state);
            queue_due[queue_tail % 64] = cycle + latency_min + random_state % (latency_max - latency_min + 1);
            queue_tail++;
            cb_block[block_job]++;
            cb_word[block_job] = 0;
            block_job = -1;
          end
        end
      end
      random_state = next_random(random_state);
      cb_ready <= hit(random_state, ready_percent);

      // Send codeword beats
      if (cw_valid && cw_ready) begin
        last_transfer_cycle = cycle;
        if (stale) begin
          stale_cycle = cycle;
          stale = 0;
          expect_drop();
        end else if (stray) begin
          stray_transfers++;
          stray = 0;
          expect_drop();
        end else begin
          int job;
          job = queue_job[queue_head % 64];
          cw_cycle[job_field(job, JOB_CW_OFFSET) + queue_block[queue_head % 64] * job_field(job, JOB_CW_WORDS) +
                   cw_word] = cycle;
          cw_beats[job]++;
          cw_last_cycle[job] = cycle;
          check_end(job);
          cw_word++;
          if (cw_word == job_field(job, JOB_CW_WORDS)) begin
            cw_word = 0;
            queue_head++;
          end
        end
      end
      random_state = next_random(random_state);
      if (!cw_valid || cw_ready) begin
        cw_valid <= 0;
        if (stray_transfers < stray_requests && queue_head == queue_tail && cw_word == 0) begin
          stray = 1;
          cw_valid <= 1;
          cw_data <= 0;
          cw_ctx <= stray_context;
          cw_last <= 1;
        end else if (queue_head != queue_tail && cycle >= queue_due[queue_head % 64] &&
                     hit(random_state, valid_percent)) begin
          int job;
          int block;
          job = queue_job[queue_head % 64];
          block = queue_block[queue_head % 64];
          cw_valid <= 1;
          cw_data <= cw_words[job_field(job, JOB_CW_OFFSET) + block * job_field(job, JOB_CW_WORDS) + cw_word];
          cw_ctx <= job_field(job, JOB_CONTEXT);
          cw_last <= cw_word == job_field(job, JOB_CW_WORDS) - 1;
        end
      end
    end
  end

endmodule
