// MAC uplink buffer model

module ulbp_tb_mac_buffer
  import ulbp_tb_pkg::*;
(
  input  logic        clk,
  input  int          seed,
  input  logic        rst_n,
  input  int          ready_percent,
  input  int          valid_percent,
  input  int          latency,
  input  logic        hold,

  input  logic        tb_req_valid,
  output logic        tb_req_ready,
  input  logic [4:0]  tb_req_ctx,
  input  logic [23:0] tb_req_data,

  output logic        tb_valid,
  input  logic        tb_ready,
  output logic [63:0] tb_data,
  output logic [4:0]  tb_ctx,
  output logic        tb_last
);

  int unsigned random_state;
  bit          busy;
  int          job;
  int          next_word;
  int          words_left;
  int          wait_cycles;
  int          requested_words;
  bit          mistag_next;
  bit          faulty;
  bit          fault_sent [0:127];
  bit          fetch_started [0:127];
  int          fetch_block [0:127];
  int          fetch_word [0:127];
  int          order_job;
  int          order_block;

  initial begin
    order_job = -1;
  end

  // Advance to the next block
  function automatic void advance_block(input int job_number, input int block);
    while (block < job_field(job_number, JOB_BLOCKS) && block_field(job_number, block, BLOCK_TB_COUNT) == 0) begin
      block++;
    end
    fetch_block[job_number] = block;
    if (block < job_field(job_number, JOB_BLOCKS)) begin
      fetch_word[job_number] = block_field(job_number, block, BLOCK_TB_WORD);
    end
  endfunction

  // Check a request
  function automatic void check_request(input int job_number, input int word, input int count);
    int block;
    int block_end;
    if (!fetch_started[job_number]) begin
      fetch_started[job_number] = 1;
      advance_block(job_number, 0);
    end
    block = fetch_block[job_number];
    if (block >= 2 && block < job_field(job_number, JOB_BLOCKS) && word == block_field(job_number, block, BLOCK_TB_WORD) &&
        word == fetch_word[job_number]) begin
      order_job = job_number;
      order_block = block;
    end
    if (count < 1) begin
      fail($sformatf("tb_req: %s asks for 0 words", job_name(job_number)));
    end else if (block >= job_field(job_number, JOB_BLOCKS)) begin
      fail($sformatf("tb_req: %s asks for words %0d to %0d after its last code block's words",
                     job_name(job_number), word, word + count - 1));
    end else if (word != fetch_word[job_number]) begin
      fail($sformatf("tb_req: %s code block %0d asks from word %0d, expected %0d",
                     job_name(job_number), block, word, fetch_word[job_number]));
    end else begin
      block_end = block_field(job_number, block, BLOCK_TB_WORD) + block_field(job_number, block, BLOCK_TB_COUNT);
      if (word + count > block_end) begin
        fail($sformatf("tb_req: %s code block %0d asks up to word %0d, its words end at %0d",
                       job_name(job_number), block, word + count - 1, block_end - 1));
      end else if (word + count == block_end) begin
        advance_block(job_number, block + 1);
      end else begin
        fetch_word[job_number] = word + count;
      end
    end
  endfunction

  // Check that a code block is requested only once the port register has taken every word that holds a bit of
  // a block two or more before it, but for words that also hold a bit of the requested block
  function automatic void check_block_order(input int job_number, input int block);
    int offset;
    int needed;
    offset = job_field(job_number, JOB_MOD_OFFSET);
    needed = 0;
    for (int word = 0; word < job_field(job_number, JOB_MOD_WORDS); word++) begin
      logic [31:0] indices;
      indices = mod_blocks[offset + word];
      if (indices[16] && indices[7:0] <= block - 2 && indices[15:8] < block) begin
        needed = word + 1;
      end
    end
    if (presented_words[job_number] < needed) begin
      fail($sformatf("tb_req: %s requests code block %0d with %0d words in the port register so far, the bits of code block %0d run to word %0d",
                     job_name(job_number), block, presented_words[job_number], block - 2, needed - 1));
    end
  endfunction

  // Check request order after the rising edge, once the modulator models have counted its words
  always @(negedge clk) begin
    if (order_job >= 0) begin
      check_block_order(order_job, order_block);
      order_job = -1;
    end
  end

  // Answer requests
  always @(posedge clk) begin
    if (!rst_n) begin
      random_state = seed_for(seed, 1);
      busy = 0;
      for (int index = 0; index < 128; index++) begin
        fetch_started[index] = 0;
        fault_sent[index] = 0;
      end
      faulty = 0;
      mistag_next = 0;
      tb_valid <= 0;
      tb_req_ready <= 0;
    end else begin
      // Check the response rules
      if (busy && tb_req_valid) begin
        fail("tb_req: a request was issued while a response was due");
      end
      if (tb_ready && !busy) begin
        fail("tb_ready high with no response due");
      end

      // Send response beats
      if (tb_valid && tb_ready) begin
        last_transfer_cycle = cycle;
        next_word++;
        words_left--;
        if (words_left == 0) begin
          busy = 0;
          if (faulty) begin
            faulty = 0;
            tb_faults++;
          end
        end
      end
      random_state = next_random(random_state);
      if (!tb_valid || tb_ready) begin
        tb_valid <= 0;
        if (busy && wait_cycles > 0) begin
          wait_cycles--;
        end else if (busy && hit(random_state, valid_percent)) begin
          tb_valid <= 1;
          tb_data <= tb_words[job_field(job, JOB_TB_OFFSET) + next_word];
          if (next_word >= requested_words) begin
            tb_data <= ~tb_words[job_field(job, JOB_TB_OFFSET) + next_word];
          end
          tb_ctx <= job_field(job, JOB_CONTEXT);
          if (mistag_next) begin
            tb_ctx <= job_field(job, JOB_CONTEXT) ^ 5'd1;
            mistag_next = 0;
          end
          tb_last <= words_left == 1;
        end
      end

      // Note the cycle in which each job's first request is presented
      if (tb_req_valid && context_job[tb_req_ctx] >= 0 && request_cycle[context_job[tb_req_ctx]] < 0) begin
        request_cycle[context_job[tb_req_ctx]] = cycle;
      end

      // Take a request
      if (tb_req_valid && tb_req_ready) begin
        last_transfer_cycle = cycle;
        if (context_job[tb_req_ctx] < 0) begin
          fail($sformatf("tb_req: context %0d has no accepted job", tb_req_ctx));
        end else if (!busy) begin
          job = context_job[tb_req_ctx];
          check_request(job, tb_req_data[15:0], tb_req_data[23:16]);
          next_word = tb_req_data[15:0];
          words_left = tb_req_data[23:16];
          requested_words = next_word + words_left;

          // Answer the job's first request short, long or mistagged when its case says so
          if (!fault_sent[job] && job_field(job, JOB_TB_FAULT) != 0 && words_left > 0) begin
            fault_sent[job] = 1;
            faulty = 1;
            case (job_field(job, JOB_TB_FAULT) & 3)
              SHORT: words_left -= job_field(job, JOB_TB_FAULT) >> 8;
              LONG: words_left += job_field(job, JOB_TB_FAULT) >> 8;
              default: mistag_next = 1;
            endcase
            $display("cycle %0d: tb_: %s asks for %0d words, the answer has %0d%s", cycle, job_name(job),
                     tb_req_data[23:16], words_left, mistag_next ? ", the first one mistagged" : "");
          end
          busy = words_left > 0;
          wait_cycles = latency;
        end
      end
      random_state = next_random(random_state);
      tb_req_ready <= !hold && hit(random_state, ready_percent);
    end
  end

endmodule
