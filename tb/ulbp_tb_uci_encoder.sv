// UCI encoder model

module ulbp_tb_uci_encoder
  import ulbp_tb_pkg::*;
(
  input  logic        clk,
  input  int          seed,
  input  logic        rst_n,
  input  int          ready_percent,
  input  int          valid_percent,
  input  int          latency,
  input  logic        hold,

  input  logic        uci_req_valid,
  output logic        uci_req_ready,
  input  logic [4:0]  uci_req_ctx,
  input  logic [1:0]  uci_req_stream,
  input  logic [11:0] uci_req_data,
  input  logic [10:0] uci_req_offset,

  output logic        uci_valid,
  input  logic        uci_ready,
  output logic [31:0] uci_data,
  output logic [4:0]  uci_ctx,
  output logic        uci_last
);

  int unsigned random_state;
  bit          busy;
  int          job;
  int          next_word;
  int          words_left;
  int          wait_cycles;
  int          stream_end;
  bit          mistag_next;
  bit          faulty;
  bit          fault_sent [0:127];
  int          fetched [0:127][0:2];

  // Choose the ring layout when the streams' entries do not fit behind the codeword
  function automatic bit ring_layout(input int job_number);
    int entries;
    int ncb;
    ncb = job_beat0[job_number][97:83];
    entries = 0;
    for (int stream = 0; stream < 3; stream++) begin
      entries += (job_field(job_number, JOB_UCI_OFFSET + 2 * stream + 1) + 3) / 4;
    end
    return entries > 256 - (ncb + 127) / 128;
  endfunction

  // Find how far a stream has passed the port register, bits under HARQ-ACK included
  function automatic int stream_position(input int job_number, input int stream);
    int word;
    word = presented_words[job_number];
    if (word == 0) begin
      return 0;
    end
    return int'(mod_uci[job_field(job_number, JOB_MOD_OFFSET) + word - 1][16 * stream +: 16]);
  endfunction

  // Check a request against the layouts and the refill rule
  function automatic void check_request(input int job_number, input int stream, input int offset, input int count);
    int words;
    int expected;
    int piece;
    if (stream > 2) begin
      fail($sformatf("uci_req: %s asks for stream %0d", job_name(job_number), stream));
      return;
    end
    words = job_field(job_number, JOB_UCI_OFFSET + 2 * stream + 1);
    if (count == 0 || offset + count > words) begin
      fail($sformatf("uci_req: %s stream %0d asks for words %0d to %0d, the stream has %0d words", job_name(job_number),
                     stream, offset, offset + count - 1, words));
    end
    if (offset != fetched[job_number][stream]) begin
      fail($sformatf("uci_req: %s stream %0d asks for words from %0d, expected from %0d, every word once and in order",
                     job_name(job_number), stream, offset, fetched[job_number][stream]));
    end

    // Check the size that the layout gives
    piece = offset / 32;
    if (!ring_layout(job_number)) begin
      expected = words;
    end else if (offset == 0) begin
      expected = words < 64 ? words : 64;
    end else begin
      expected = words - offset < 32 ? words - offset : 32;
    end
    if (count != expected || offset % 32 != 0) begin
      fail($sformatf("uci_req: %s stream %0d asks for %0d words from %0d, expected %0d in the %s layout",
                     job_name(job_number), stream, count, offset, expected,
                     ring_layout(job_number) ? "ring" : "whole"));
    end

    // Check the order of first requests and that a refill waits for the piece it overwrites
    if (offset == 0) begin
      for (int earlier = 0; earlier < stream; earlier++) begin
        if (job_field(job_number, JOB_UCI_OFFSET + 2 * earlier + 1) > 0 && fetched[job_number][earlier] == 0) begin
          fail($sformatf("uci_req: %s asks for stream %0d before stream %0d", job_name(job_number), stream, earlier));
        end
      end
    end
    if (piece >= 2 && stream_position(job_number, stream) < 1024 * (piece - 1)) begin
      fail($sformatf("uci_req: %s stream %0d asks for piece %0d with %0d bits of the stream past the port register, %0d needed",
                     job_name(job_number), stream, piece, stream_position(job_number, stream), 1024 * (piece - 1)));
    end

    fetched[job_number][stream] = offset + count;
    uci_pieces[job_number]++;
    if (mod_beats[job_number] > 0) begin
      uci_refills[job_number]++;
      refill_words[job_number] = count;
      refill_beats[job_number] = 0;
    end
  endfunction

  // Answer requests
  always @(posedge clk) begin
    if (!rst_n) begin
      random_state = seed_for(seed, 2);
      busy = 0;
      faulty = 0;
      mistag_next = 0;
      for (int index = 0; index < 128; index++) begin
        fetched[index] = '{0, 0, 0};
        fault_sent[index] = 0;
      end
      uci_valid <= 0;
      uci_req_ready <= 0;
    end else begin
      if (uci_ready && !busy) begin
        fail("uci_ready high with no response due");
      end

      // Send response beats
      if (uci_valid && uci_ready) begin
        last_transfer_cycle = cycle;
        uci_beat_cycle[job] = cycle;
        if (uci_refills[job] > 0) begin
          refill_beats[job]++;
        end
        next_word++;
        words_left--;
        if (words_left == 0) begin
          busy = 0;
          if (faulty) begin
            faulty = 0;
            uci_faults++;
          end
        end
      end
      random_state = next_random(random_state);
      if (!uci_valid || uci_ready) begin
        uci_valid <= 0;
        if (busy && wait_cycles > 0) begin
          wait_cycles--;
        end else if (busy && hit(random_state, valid_percent)) begin
          uci_valid <= 1;
          uci_data <= uci_words[next_word];
          if (next_word >= stream_end) begin
            uci_data <= ~uci_words[next_word];
          end
          uci_ctx <= job_field(job, JOB_CONTEXT);
          if (mistag_next) begin
            uci_ctx <= job_field(job, JOB_CONTEXT) ^ 5'd1;
            mistag_next = 0;
          end
          uci_last <= words_left == 1;
        end
      end

      // Take a request
      if (uci_req_valid && uci_req_ready) begin
        last_transfer_cycle = cycle;
        if (busy) begin
          fail("uci_req: a request was taken while a response was due");
        end else if (context_job[uci_req_ctx] < 0) begin
          fail($sformatf("uci_req: context %0d has no accepted job", uci_req_ctx));
        end else begin
          job = context_job[uci_req_ctx];
          check_request(job, uci_req_stream, uci_req_offset, uci_req_data);
          next_word = uci_req_stream > 2 ? 0 : job_field(job, JOB_UCI_OFFSET + 2 * uci_req_stream) + uci_req_offset;
          words_left = uci_req_data;
          stream_end = next_word + words_left;

          // Answer the first piece of one stream short, long or mistagged when the case says so
          if (job_field(job, JOB_UCI_FAULT) != 0 && uci_req_stream == ((job_field(job, JOB_UCI_FAULT) >> 4) & 3) &&
              words_left > 0 && !fault_sent[job]) begin
            fault_sent[job] = 1;
            faulty = 1;
            case (job_field(job, JOB_UCI_FAULT) & 3)
              SHORT: words_left -= job_field(job, JOB_UCI_FAULT) >> 8;
              LONG: words_left += job_field(job, JOB_UCI_FAULT) >> 8;
              default: mistag_next = 1;
            endcase
            $display("cycle %0d: uci_: %s stream %0d asks for %0d words from word %0d, the answer has %0d%s", cycle,
                     job_name(job), uci_req_stream, uci_req_data, uci_req_offset, words_left,
                     mistag_next ? ", the first one mistagged" : "");
          end
          busy = words_left > 0;
          wait_cycles = uci_delay(job) > 0 ? uci_delay(job) : latency;
        end
      end
      random_state = next_random(random_state);
      uci_req_ready <= !hold && hit(random_state, ready_percent);
    end
  end

endmodule
