// ULBP testbench case data and run state

package ulbp_tb_pkg;

  // Case files, sized to the generator's maxima
  logic [31:0]  run_info [0:15];
  logic [63:0]  register_writes [0:31];
  logic [255:0] grant_beats [0:255];
  logic [31:0]  job_table [0:4095];
  logic [31:0]  block_table [0:4095];
  logic [63:0]  tb_words [0:16383];
  logic [63:0]  cb_words [0:16383];
  logic [63:0]  cw_words [0:32767];
  logic [31:0]  uci_words [0:8191];
  logic [63:0]  mod_words [0:65535];
  logic [31:0]  mod_blocks [0:65535];
  logic [63:0]  mod_uci [0:65535];

  // Case sizes
  int grant_count;
  int job_count;
  int register_count;

  // Job fields
  localparam int JOB_CONTEXT = 0;
  localparam int JOB_ENGINE = 2;
  localparam int JOB_FOLLOWS = 3;
  localparam int JOB_QM = 4;
  localparam int JOB_CARRIER = 5;
  localparam int JOB_FIRST_BLOCK = 6;
  localparam int JOB_BLOCKS = 7;
  localparam int JOB_TB_OFFSET = 8;
  localparam int JOB_CB_OFFSET = 10;
  localparam int JOB_CB_WORDS = 11;
  localparam int JOB_CW_OFFSET = 12;
  localparam int JOB_CW_WORDS = 13;
  localparam int JOB_UCI_OFFSET = 14;
  localparam int JOB_MOD_OFFSET = 20;
  localparam int JOB_MOD_WORDS = 21;
  localparam int JOB_URLLC = 23;
  localparam int JOB_DEADLINE = 24;
  localparam int JOB_TB_FAULT = 26;
  localparam int JOB_UCI_FAULT = 27;
  localparam int JOB_PREEMPTS = 28;
  localparam int JOB_AIMED_AT = 29;
  localparam int JOB_RATE_CHECK = 30;
  localparam int JOB_HOLDS = 31;

  // Faulty responses and preemption expectations
  localparam int SHORT = 1;
  localparam int LONG = 2;
  localparam int MISTAGGED = 3;
  localparam int MUST_PREEMPT = 1;
  localparam int MUST_WAIT = 2;
  localparam int MUST_START = 3;

  // Code-block fields
  localparam int BLOCK_DIRECT = 1;
  localparam int BLOCK_TB_WORD = 5;
  localparam int BLOCK_TB_COUNT = 6;

  // Field value for none
  localparam int NONE = 32'hFFFF_FFFF;

  // Descriptor beats of each job
  logic [127:0] job_beat0 [0:127];
  logic [127:0] job_beat1 [0:127];

  // Bits per engine cycle, as CONFIG gives it
  int lanes;

  // Run state shared by the neighbour models
  longint cycle;
  longint last_transfer_cycle;
  int context_job [0:31];
  bit job_accepted [0:127];
  bit job_finished [0:127];
  bit job_ended [0:127];
  bit job_interrupted [0:127];
  int job_port [0:127];
  int cb_beats [0:127];
  int cw_beats [0:127];
  int mod_beats [0:127];
  int presented_words [0:127];
  longint grant_cycle [0:127];
  longint request_cycle [0:127];
  longint end_cycle [0:127];
  longint mod_cycle [0:65535];
  longint cw_cycle [0:32767];
  int uci_pieces [0:127];
  int uci_refills [0:127];
  int refill_words [0:127];
  int refill_beats [0:127];
  longint uci_beat_cycle [0:127];
  longint cw_last_cycle [0:127];
  int port_preemptions;
  int engine_requests_checked;
  int engine_kept_resumes_checked;
  int engine_kept_direct_resumes_checked;
  int engine_register_takes_checked;
  int mux_last_words_checked;
  int mux_loads_checked;
  int uci_writes_held_by_other_slot;
  int tb_faults;
  int uci_faults;

  // Last words that the modulator ports hold for a timed grant, and their release
  int hold_last_job [0:1];
  bit release_last [0:1];

  // CONTEXT_DONE as expected, with the bits that a register reset leaves open
  logic [31:0] done_mask;
  logic [31:0] done_unsure;
  int register_window;
  int unrecorded_ends;

  // CW_DROP_COUNT and STATUS.cw_dropped as expected
  int expected_drops;
  int status_drops;

  // Failures
  localparam int PRINTED_ERRORS = 50;
  int error_count;
  longint first_error_cycle;
  string first_error;
  bit verdict_given;

  // Report a failure
  function automatic void fail(input string message);
    if (verdict_given) begin
      return;
    end
    if (error_count < PRINTED_ERRORS) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end else if (error_count == PRINTED_ERRORS) begin
      $display("ERROR cycle %0d: further errors are counted, not printed", cycle);
    end
    if (error_count == 0) begin
      first_error = message;
      first_error_cycle = cycle;
    end
    error_count++;
  endfunction

  // Step a xorshift generator
  //
  // Models assign the new state in a statement of its own. Verilator lost the update of a state passed as an
  // inout argument from the right-hand side of a nonblocking assignment.
  function automatic int unsigned next_random(input int unsigned state);
    int unsigned next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // Draw with a percentage
  function automatic bit hit(input int unsigned state, input int percent);
    return state % 100 < percent;
  endfunction

  // Seed a model
  function automatic int unsigned seed_for(input int seed, input int model);
    int unsigned state;
    state = 32'h9E37_79B9 * (seed + 1) + 32'h85EB_CA6B * (model + 1);
    if (state == 0) begin
      state = 1;
    end
    return state;
  endfunction

  // Find a case file
  function automatic bit case_file_present(input string path);
    int file;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("case file %s is missing", path));
      return 0;
    end
    $fclose(file);
    return 1;
  endfunction

  // Load a case set
  function automatic void load_cases(input string folder);
    string names [12];
    names = '{"run", "registers", "grants", "jobs", "blocks", "tb", "cb", "cw", "uci", "mod", "mod_blocks", "mod_uci"};
    foreach (names[i]) begin
      if (!case_file_present({folder, "/", names[i], ".hex"})) begin
        return;
      end
    end

    $readmemh({folder, "/run.hex"}, run_info);
    if (run_info[0] != 1) begin
      fail($sformatf("%s has case format version %0d, the bench reads version 1", folder, run_info[0]));
      return;
    end
    grant_count = run_info[1];
    job_count = run_info[2];
    register_count = run_info[3];
    if (grant_count > 256 || job_count > 128 || register_count > 32 || run_info[4] > 512 ||
        run_info[5] > 16384 || run_info[6] > 16384 || run_info[7] > 32768 || run_info[8] > 8192 ||
        run_info[9] > 65536) begin
      fail($sformatf("%s exceeds the case format's maxima", folder));
      return;
    end

    $readmemh({folder, "/registers.hex"}, register_writes);
    $readmemh({folder, "/grants.hex"}, grant_beats);
    $readmemh({folder, "/jobs.hex"}, job_table);
    $readmemh({folder, "/blocks.hex"}, block_table);
    $readmemh({folder, "/tb.hex"}, tb_words);
    $readmemh({folder, "/cb.hex"}, cb_words);
    $readmemh({folder, "/cw.hex"}, cw_words);
    $readmemh({folder, "/uci.hex"}, uci_words);
    $readmemh({folder, "/mod.hex"}, mod_words);
    $readmemh({folder, "/mod_blocks.hex"}, mod_blocks);
    $readmemh({folder, "/mod_uci.hex"}, mod_uci);

    // Index both beats by job
    for (int beat = 0; beat < grant_count; beat++) begin
      int job;
      job = grant_beats[beat][167:152];
      if (job != 16'hFFFF && job < job_count) begin
        if (grant_beats[beat][136]) begin
          job_beat1[job] = grant_beats[beat][127:0];
        end else begin
          job_beat0[job] = grant_beats[beat][127:0];
        end
      end
    end
    $display("cases: %s, %0d grant beats, %0d jobs, %0d register writes", folder, grant_count, job_count,
             register_count);
  endfunction

  // Read a job field
  function automatic int job_field(input int job, input int field);
    return job_table[32 * job + field];
  endfunction

  // Read the cycles by which the UCI encoder delays each answer to a job, 0 for the run's latency
  function automatic int uci_delay(input int job);
    return job_field(job, JOB_HOLDS) & 32'hFFFF;
  endfunction

  // Read the job until whose end a job's port stays stopped after its first word, -1 for none
  function automatic int port_held_until(input int job);
    return (job_field(job, JOB_HOLDS) >> 16) - 1;
  endfunction

  // Read a block field
  function automatic int block_field(input int job, input int block, input int field);
    return block_table[8 * (job_field(job, JOB_FIRST_BLOCK) + block) + field];
  endfunction

  // Forget every job
  function automatic void clear_jobs();
    foreach (context_job[i]) begin
      context_job[i] = -1;
    end
    for (int job = 0; job < 128; job++) begin
      job_accepted[job] = 0;
      job_finished[job] = 0;
      job_ended[job] = 0;
      job_interrupted[job] = 0;
      job_port[job] = -1;
      cb_beats[job] = 0;
      cw_beats[job] = 0;
      mod_beats[job] = 0;
      presented_words[job] = 0;
      grant_cycle[job] = 0;
      request_cycle[job] = -1;
      end_cycle[job] = 0;
      uci_pieces[job] = 0;
      uci_refills[job] = 0;
      refill_words[job] = 0;
      refill_beats[job] = 0;
      uci_beat_cycle[job] = -1;
      cw_last_cycle[job] = -1;
    end
    hold_last_job = '{-1, -1};
    release_last = '{0, 0};
    port_preemptions = 0;
    resume_count = 0;
    tb_faults = 0;
    uci_faults = 0;
  endfunction

  // Count a dropped beat
  function automatic void expect_drop();
    expected_drops++;
    status_drops++;
  endfunction

  // End a job once its last word is sent and its last codeword has arrived
  function automatic void check_end(input int job);
    int context_number;
    if (job_ended[job] || !job_finished[job] ||
        cw_beats[job] < job_field(job, JOB_BLOCKS) * job_field(job, JOB_CW_WORDS)) begin
      return;
    end
    job_ended[job] = 1;
    end_cycle[job] = cycle;
    context_number = job_field(job, JOB_CONTEXT);
    case (register_window)
      0: done_mask[context_number] = 1;
      1: done_unsure[context_number] = 1;
      default: unrecorded_ends++;
    endcase
  endfunction

  // Resumes at the modulator ports
  localparam int RESUME_CHECKED = 0;
  localparam int RESUME_NEW_BLOCK = 1;
  localparam int RESUME_BEFORE_END = 2;
  localparam int RESUME_CODEWORD = 3;
  localparam int RESUME_UCI = 4;
  int resume_count;
  int resume_job [0:63];
  int resume_port [0:63];
  int resume_word [0:63];
  int resume_after [0:63];
  longint resume_latency [0:63];
  int resume_limit [0:63];
  int resume_kind [0:63];

  // Bound a resume by the sum of its steps
  // The plan term follows the allocation's symbols and the placement levels that have bits. A direct-mode
  // block of the word adds the lead that bit selection writes before the reader starts.
  function automatic int resume_bound(input int job, input int word);
    logic [127:0] beat0;
    logic [127:0] beat1;
    logic [31:0] indices;
    int symbols;
    int levels;
    int scaled;
    int plan;
    int bound;
    int qm;
    beat0 = job_beat0[job];
    beat1 = job_beat1[job];
    symbols = beat1[70:67];
    if (beat1[35:20] != 0) begin
      levels = 1 + (beat1[95:80] != 0);
      scaled = 13;
    end else begin
      levels = beat1[95:80] != 0;
      scaled = 0;
    end
    levels += (beat1[111:96] != 0) + (beat1[127:112] != 0);
    plan = 67 + 4 * symbols + levels * (29 + lanes) + scaled;
    bound = 54 + plan;

    // Add the direct-mode lead of each block with bits in the word
    qm = beat0[80:77];
    indices = mod_blocks[job_field(job, JOB_MOD_OFFSET) + word];
    if (indices[16]) begin
      for (int block = indices[7:0]; block <= indices[15:8]; block++) begin
        int e;
        int row_words;
        int lead;
        int direct;
        if (!block_field(job, block, BLOCK_DIRECT)) begin
          continue;
        end
        e = block < beat1[47:40] ? beat1[19:0] : beat1[19:0] + (beat0[82:81] + 1) * qm;
        row_words = (e / qm + 63) / 64;
        lead = qm * (row_words < 32 ? row_words : 32);
        direct = 104 + 5 * qm + lead * 64 / lanes;
        bound = direct > bound ? direct : bound;
      end
    end
    return bound;
  endfunction

  // Test whether every code block of a word has bits in an earlier word
  function automatic bit blocks_started(input int job, input int word);
    logic [31:0] indices;
    indices = mod_blocks[job_field(job, JOB_MOD_OFFSET) + word];
    if (!indices[16]) begin
      return 1;
    end
    for (int earlier = word - 1; earlier >= 0; earlier--) begin
      logic [31:0] earlier_indices;
      earlier_indices = mod_blocks[job_field(job, JOB_MOD_OFFSET) + earlier];
      if (earlier_indices[16]) begin
        return earlier_indices[15:8] >= indices[15:8];
      end
    end
    return 0;
  endfunction

  // Time a resume from the end of the context before it on the port to its next word in the port register
  // The limit applies when the word holds bits of started code blocks only and no codeword or UCI beat of the
  // resumed context arrived after that end.
  function automatic void note_resume(input int job, input int port, input int previous, input int word,
                                      input longint presented);
    int kind;
    int limit;
    longint latency;
    latency = -1;
    limit = resume_bound(job, word);
    if (previous < 0 || !job_ended[previous]) begin
      kind = RESUME_BEFORE_END;
    end else begin
      latency = presented - end_cycle[previous];
      if (!blocks_started(job, word)) begin
        kind = RESUME_NEW_BLOCK;
      end else if (cw_last_cycle[job] >= end_cycle[previous]) begin
        kind = RESUME_CODEWORD;
      end else if (uci_beat_cycle[job] >= end_cycle[previous]) begin
        kind = RESUME_UCI;
      end else begin
        kind = RESUME_CHECKED;
        if (latency > limit) begin
          fail($sformatf("mod%0d: %s resumes at word %0d %0d cycles after %s ended, limit %0d", port, job_name(job),
                         word, latency, previous < 0 ? "none" : job_name(previous), limit));
        end
      end
    end
    if (resume_count < 64) begin
      resume_job[resume_count] = job;
      resume_port[resume_count] = port;
      resume_word[resume_count] = word;
      resume_after[resume_count] = previous;
      resume_latency[resume_count] = latency;
      resume_limit[resume_count] = limit;
      resume_kind[resume_count] = kind;
    end
    resume_count++;
  endfunction

  // Name a job
  function automatic string job_name(input int job);
    return $sformatf("job %0d (context %0d)", job, job_field(job, JOB_CONTEXT));
  endfunction

endpackage
