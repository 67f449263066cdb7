// Modulator model, one per engine port

module ulbp_tb_modulator
  import ulbp_tb_pkg::*;
(
  input  logic        clk,
  input  int          seed,
  input  logic        rst_n,
  input  logic        port,
  input  int          ready_percent,
  input  logic        hold,
  input  int          end_lead,
  input  int          end_window,
  input  int          end_gap,

  input  logic        mod_valid,
  output logic        mod_ready,
  input  logic [63:0] mod_data,
  input  logic [4:0]  mod_ctx,
  input  logic        mod_last,
  input  logic [3:0]  mod_qm
);

  int unsigned random_state;
  int          previous_job;
  bit          previous_last;
  bit          waiting;
  longint      presented_cycle;
  int          throttle_left;
  int          throttles;

  // Check a beat
  function automatic void check_beat(input int job);
    int word;
    int words;
    int follows;
    int engine;
    logic [63:0] expected;
    word = mod_beats[job];
    words = job_field(job, JOB_MOD_WORDS);
    engine = job_field(job, JOB_ENGINE);
    follows = job_field(job, JOB_FOLLOWS);
    if (job_finished[job] || word >= words) begin
      fail($sformatf("mod%0d: %s sends a beat after its last", port, job_name(job)));
      return;
    end
    if (engine != NONE && engine != port) begin
      fail($sformatf("mod%0d: %s runs on this port, expected mod%0d", port, job_name(job), engine));
    end
    if (job_port[job] >= 0 && job_port[job] != port) begin
      fail($sformatf("mod%0d: %s moved from mod%0d", port, job_name(job), job_port[job]));
    end
    job_port[job] = port;
    if (word == 0 && follows != NONE && (previous_job != follows || !previous_last)) begin
      fail($sformatf("mod%0d: %s starts, expected right after the last beat of %s", port, job_name(job),
                     job_name(follows)));
    end
    expected = mod_words[job_field(job, JOB_MOD_OFFSET) + word];
    if (mod_data != expected) begin
      fail($sformatf("mod%0d: %s word %0d of %0d: expected %h, got %h", port, job_name(job), word, words, expected,
                     mod_data));
    end
    if (mod_qm != job_field(job, JOB_QM)) begin
      fail($sformatf("mod%0d: %s word %0d: mod_qm %0d, expected %0d", port, job_name(job), word, mod_qm,
                     job_field(job, JOB_QM)));
    end
    if (mod_last != (word == words - 1)) begin
      fail($sformatf("mod%0d: %s word %0d of %0d: mod_last %0d", port, job_name(job), word, words, mod_last));
    end
    if (word > 0 && previous_job != job) begin
      note_resume(job, port, previous_job, word, presented_cycle);
    end
    if (previous_job >= 0 && previous_job != job && !previous_last) begin
      port_preemptions++;
      job_interrupted[previous_job] = 1;
      $display("cycle %0d: mod%0d: %s stops after word %0d, %s follows at word %0d", cycle, port,
               job_name(previous_job), mod_beats[previous_job] - 1, job_name(job), word);
    end
    mod_cycle[job_field(job, JOB_MOD_OFFSET) + word] = cycle;
    mod_beats[job] = word + 1;
    if (word == words - 1) begin
      job_finished[job] = 1;
      check_end(job);
      $display("cycle %0d: mod%0d: %s done, %0d words", cycle, port, job_name(job), words);
    end
  endfunction

  // Throttle the port ahead of a word that straddles two code blocks
  // The port then takes one word every end_gap cycles for end_window cycles, so the next code block
  // is loaded while the words of the current one still wait at the port.
  function automatic void throttle_before_straddle(input int job);
    int ahead;
    logic [31:0] indices;
    ahead = mod_beats[job] + end_lead;
    if (end_window == 0 || throttle_left > 0 || ahead >= job_field(job, JOB_MOD_WORDS)) begin
      return;
    end
    indices = mod_blocks[job_field(job, JOB_MOD_OFFSET) + ahead];
    if (indices[16] && indices[7:0] != indices[15:8]) begin
      throttle_left = end_window;
      throttles++;
    end
  endfunction

  // Hold the port for the case: ahead of a last word that a grant is timed against, or while a stopped
  // context waits for the end of another one
  function automatic bit held_by_case();
    int victim;
    int awaited;
    victim = hold_last_job[port];
    if (victim >= 0 && !job_finished[victim] && mod_beats[victim] == job_field(victim, JOB_MOD_WORDS) - 1) begin
      return 1;
    end
    if (previous_job < 0 || job_finished[previous_job]) begin
      return 0;
    end
    awaited = port_held_until(previous_job);
    return awaited >= 0 && !job_ended[awaited];
  endfunction

  // Take beats with random ready
  always @(posedge clk) begin
    if (!rst_n) begin
      random_state = seed_for(seed, 4 + port);
      previous_job = -1;
      previous_last = 1;
      waiting = 0;
      throttle_left = 0;
      throttles = 0;
    end else begin
      if (throttle_left > 0) begin
        throttle_left--;
      end

      // Note the cycle in which each beat is first presented
      if (mod_valid && !waiting) begin
        presented_cycle = cycle;
        if (context_job[mod_ctx] >= 0) begin
          presented_words[context_job[mod_ctx]] = mod_beats[context_job[mod_ctx]] + 1;
          throttle_before_straddle(context_job[mod_ctx]);
        end
      end
      waiting = mod_valid && !mod_ready;
    end
    if (rst_n && mod_valid && mod_ready) begin
      last_transfer_cycle = cycle;
      if (context_job[mod_ctx] < 0) begin
        fail($sformatf("mod%0d: context %0d has no accepted job", port, mod_ctx));
      end else begin
        check_beat(context_job[mod_ctx]);
        previous_job = context_job[mod_ctx];
        previous_last = mod_last;
      end
    end
    random_state = next_random(random_state);
    if (release_last[port]) begin
      mod_ready <= 1;
    end else if (rst_n && held_by_case()) begin
      mod_ready <= 0;
    end else if (throttle_left > 0) begin
      mod_ready <= !hold && throttle_left % end_gap == 0;
    end else begin
      mod_ready <= !hold && hit(random_state, ready_percent);
    end
  end

endmodule
