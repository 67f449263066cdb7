// Grant scheduler

module ulbp_scheduler
  import ulbp_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // Grant port
  input  logic              grant_valid,
  output logic              grant_ready,
  input  logic [127:0]      grant_data,
  input  logic [4:0]        grant_ctx,
  input  logic              grant_last,

  // Engine control
  output logic [1:0]        start_valid,
  output logic [1:0][1:0]   start_kind,
  output logic [1:0][4:0]   start_ctx,
  output descriptor_t       start_descriptor,
  input  logic [1:0]        done_valid,
  input  logic [1:0][4:0]   done_ctx,
  input  logic [1:0]        first_read,

  // Record word 0 into both context stores
  output logic [1:0]        record_write_valid,
  input  logic [1:0]        record_write_ready,
  output logic [4:0]        record_write_ctx,
  output logic [255:0]      record_write_data,

  // Events and status
  output logic              reject_valid,
  output logic [4:0]        reject_ctx,
  output logic [2:0]        reject_cause,
  output logic [31:0]       context_active,
  output logic [31:0]       context_done,
  output logic [1:0]        preempt_valid,
  output logic [1:0][7:0]   preempt_latency
);

  localparam logic [1:0] KIND_NEW = 2'd0;
  localparam logic [1:0] KIND_PREEMPT = 2'd1;
  localparam logic [1:0] KIND_RESUME = 2'd2;
  localparam int GROUPS = 16;

  typedef enum logic [1:0] {
    GRANT_EMPTY,
    GRANT_CHECK,
    GRANT_WRITE
  } grant_state_t;

  typedef struct packed {
    logic        valid;
    logic        urllc;
    logic [19:0] deadline;
    logic [4:0]  ctx;
  } candidate_t;

  // Earlier deadline wins, the lower context number on a tie
  function automatic logic replaces(input candidate_t first, input candidate_t second);
    logic second_first;
    second_first = deadline_beats(second.deadline, first.deadline)
                || (second.deadline == first.deadline && second.ctx < first.ctx);
    return second.valid && (!first.valid || second_first);
  endfunction

  function automatic candidate_t earliest(input candidate_t first, input candidate_t second);
    return replaces(first, second) ? second : first;
  endfunction

  // Grant input register
  (* fsm_encoding = "none" *)
  grant_state_t  grant_state;
  logic [127:0]  beat0_data;
  logic [127:0]  beat1_data;
  logic [4:0]    beat0_ctx;
  logic [4:0]    beat1_ctx;
  logic          beat0_valid;
  logic          beat0_missing;
  logic          grant_taken;
  descriptor_t   descriptor;

  // Checks
  logic          beat0_field_error;
  logic [14:0]   lifting_k;
  logic [15:0]   buffer_length;
  logic          qm_error;
  logic          in_use;
  logic          framing_error;
  logic          field_error;
  logic [2:0]    cause;
  logic          accept;

  // Preemption
  logic [1:0]    eligible;
  logic          preempt;
  logic          preempt_engine;
  logic          check_started;
  logic [1:0]    staying_free;
  logic [1:0]    open;
  logic          direct;
  logic          direct_engine;

  // Engines as the scheduler has started them
  logic [1:0]        running;
  logic [1:0][4:0]   running_ctx;
  logic [1:0][19:0]  running_deadline;
  logic [1:0]        displaced;
  logic [1:0][4:0]   displaced_ctx;
  logic [1:0][19:0]  displaced_deadline;

  // Waiting table and the search for its earliest context
  logic [31:0]       waiting;
  logic [31:0]       waiting_urllc;
  logic [19:0]       waiting_deadline [32];
  candidate_t        arriving;
  candidate_t        even_entry;
  candidate_t        odd_entry;
  candidate_t        group_best;
  logic              group_best_valid;
  candidate_t        search_best;
  candidate_t        search_merged;
  logic              group_replaces;
  logic              arriving_replaces;
  logic              searching;
  logic [15:0]       search_select;
  logic              search_reading;
  candidate_t        head;
  logic              settled;
  logic              table_insert;
  logic              table_remove;

  // Normal starts and resumes
  logic [1:0]        free;
  logic [1:0]        ending;
  logic [1:0]        head_beats_displaced;
  logic [1:0]        take_head;
  logic [1:0]        resume;
  logic              grant_pending;

  // Preempt latency
  logic [1:0]        latency_active;
  logic [1:0][7:0]   latency_count;

  // Take beats while no descriptor is held
  assign grant_ready = rst_n && grant_state == GRANT_EMPTY;
  assign grant_taken = grant_valid && grant_ready;
  assign descriptor = {beat1_data, beat0_data};

  // Take beat 1 on grant_last without grant_valid, which keeps the two wide enables apart. A
  // value taken without valid is replaced by the real beat 1, in the cycle that ends the wait.
  always_ff @(posedge clk) begin
    if (grant_taken && !grant_last) begin
      beat0_data <= grant_data;
      beat0_ctx <= grant_ctx;
    end
    if (grant_ready && grant_last) begin
      beat1_data <= grant_data;
      beat1_ctx <= grant_ctx;
    end
  end

  // Check the beat-0 fields in the cycle after beat 0
  assign lifting_k = descriptor.bg ? ({6'd0, descriptor.zc} * 15'd10) : ({6'd0, descriptor.zc} * 15'd22);

  // Form N (66 Zc or 50 Zc) from shifts with one three-input add
  assign buffer_length = ({7'd0, descriptor.zc} << 1) + ({7'd0, descriptor.zc} << 5)
                       + (descriptor.bg ? {7'd0, descriptor.zc} << 4 : {7'd0, descriptor.zc} << 5);

  always_comb begin
    case (descriptor.qm)
      4'd1, 4'd2, 4'd4, 4'd6, 4'd8: qm_error = 1'b0;
      default: qm_error = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    beat0_field_error <= qm_error
                      || descriptor.cb_count == 8'd0
                      || descriptor.zc == 9'd0
                      || descriptor.ncb == 15'd0
                      || descriptor.ncb > 15'd25344
                      || {1'b0, descriptor.ncb} > buffer_length
                      || descriptor.k0 >= descriptor.ncb
                      || {1'b0, descriptor.k_prime} > lifting_k;
  end

  // Check the whole descriptor in the cycle beat 1 is held (T0)
  assign in_use = context_active[beat1_ctx];
  assign framing_error = beat0_missing || beat0_ctx != beat1_ctx;
  assign field_error = beat0_field_error
                    || descriptor.c0 > descriptor.cb_count
                    || descriptor.symbols == 4'd0
                    || {1'b0, descriptor.first_symbol} + {1'b0, descriptor.symbols} > 5'd14
                    || descriptor.prbs == 9'd0
                    || descriptor.prbs > 9'd273;

  // Report framing ahead of the field checks, which need both beats
  always_comb begin
    if (in_use) begin
      cause = 3'd1;
    end else if (framing_error) begin
      cause = 3'd3;
    end else if (field_error) begin
      cause = 3'd4;
    end else begin
      cause = 3'd0;
    end
  end

  assign accept = grant_state == GRANT_CHECK && cause == 3'd0;

  // Preempt the engine with the latest running deadline that the grant beats
  always_comb begin
    for (int engine = 0; engine < 2; engine++) begin
      eligible[engine] = running[engine] && !displaced[engine] && !done_valid[engine]
                      && deadline_beats(descriptor.deadline, running_deadline[engine]);
    end
  end

  // Leave the grant to an engine that holds nothing after this cycle only while no other context
  // waits, because such an engine takes the earliest waiting context first once the hold on table
  // starts ends. An engine whose only context ends now counts as well.
  always_comb begin
    for (int engine = 0; engine < 2; engine++) begin
      staying_free[engine] = (free[engine] || (running[engine] && !displaced[engine] && done_valid[engine]))
                          && waiting == 32'd0;
    end
  end

  // Start a URLLC grant at once on an engine that holds nothing after this cycle, when it beats
  // every waiting context. From the table its first codeword read would follow T0 by 12 cycles,
  // beyond the preempt budget. It takes the preempt start, which the engine runs as a plain start
  // because nothing runs there, and it displaces nothing.
  always_comb begin
    for (int engine = 0; engine < 2; engine++) begin
      open[engine] = free[engine] || (running[engine] && !displaced[engine] && done_valid[engine]);
    end
  end

  assign direct = accept && descriptor.urllc && settled && open != 2'b00 && replaces(head, arriving);
  assign direct_engine = !open[0];

  assign preempt = accept && descriptor.urllc && !direct && eligible != 2'b00 && staying_free == 2'b00;
  assign preempt_engine = eligible[1] && (!eligible[0] || deadline_beats(running_deadline[0], running_deadline[1]));

  // Step the grant register through check and record writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_state <= GRANT_EMPTY;
      beat0_valid <= 1'b0;
      beat0_missing <= 1'b0;
      check_started <= 1'b0;
      record_write_valid <= '0;
      reject_valid <= 1'b0;
      reject_ctx <= '0;
      reject_cause <= '0;
    end else begin
      reject_valid <= 1'b0;
      case (grant_state)
        GRANT_EMPTY: begin
          if (grant_taken && !grant_last) begin
            beat0_valid <= 1'b1;
          end
          if (grant_taken && grant_last) begin
            beat0_valid <= 1'b0;
            beat0_missing <= !beat0_valid;
            grant_state <= GRANT_CHECK;
          end
        end
        GRANT_CHECK: begin
          if (accept) begin
            grant_state <= GRANT_WRITE;
            record_write_valid <= 2'b11;
            check_started <= preempt || direct;
          end else begin
            grant_state <= GRANT_EMPTY;
            reject_valid <= 1'b1;
            reject_ctx <= beat1_ctx;
            reject_cause <= cause;
          end
        end
        GRANT_WRITE: begin
          record_write_valid <= record_write_valid & ~record_write_ready;
          if ((record_write_valid & ~record_write_ready) == 2'b00) begin
            grant_state <= GRANT_EMPTY;
          end
        end
        default: grant_state <= GRANT_EMPTY;
      endcase
    end
  end

  assign record_write_ctx = beat1_ctx;
  assign record_write_data = descriptor;
  assign start_descriptor = descriptor;
  assign table_insert = grant_state == GRANT_WRITE && !check_started && (record_write_valid & ~record_write_ready) == 2'b00;

  // Mark contexts in use from acceptance to their last beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_active <= '0;
      context_done <= '0;
    end else begin
      context_done <= '0;
      for (int engine = 0; engine < 2; engine++) begin
        if (done_valid[engine]) begin
          context_active[done_ctx[engine]] <= 1'b0;
          context_done[done_ctx[engine]] <= 1'b1;
        end
      end
      if (accept) begin
        context_active[beat1_ctx] <= 1'b1;
      end
    end
  end

  // Keep waiting contexts by context number
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
    end else begin
      if (table_remove) begin
        waiting[head.ctx] <= 1'b0;
      end
      if (table_insert) begin
        waiting[beat1_ctx] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (table_insert) begin
      waiting_urllc[beat1_ctx] <= descriptor.urllc;
      waiting_deadline[beat1_ctx] <= descriptor.deadline;
    end
  end

  // Keep the earliest context as the head. An arriving context is compared
  // with it at once. Taking the head starts a search of the table, two
  // entries a cycle, with the read and the merge in successive cycles.
  assign arriving.valid = 1'b1;
  assign arriving.urllc = descriptor.urllc;
  assign arriving.deadline = descriptor.deadline;
  assign arriving.ctx = beat1_ctx;

  always_comb begin
    // Read the pair through a one-hot select, which keeps the select fanout low
    even_entry = '0;
    odd_entry = '0;
    for (int group = 0; group < GROUPS; group++) begin
      even_entry = even_entry | ({$bits(candidate_t){search_select[group]}}
                 & {waiting[2 * group], waiting_urllc[2 * group], waiting_deadline[2 * group], 5'(2 * group)});
      odd_entry = odd_entry | ({$bits(candidate_t){search_select[group]}}
                & {waiting[2 * group + 1], waiting_urllc[2 * group + 1], waiting_deadline[2 * group + 1], 5'(2 * group + 1)});
    end
    // Compare the three candidates in pairs at once, rather than in a chain
    group_replaces = group_best_valid && replaces(search_best, group_best);
    if (group_replaces) begin
      arriving_replaces = replaces(group_best, arriving);
    end else begin
      arriving_replaces = replaces(search_best, arriving);
    end
    search_merged = group_replaces ? group_best : search_best;
    if (table_insert && arriving_replaces) begin
      search_merged = arriving;
    end
  end

  always_ff @(posedge clk) begin
    group_best <= earliest(even_entry, odd_entry);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      searching <= 1'b0;
      search_reading <= 1'b0;
      search_select <= 16'd1;
      group_best_valid <= 1'b0;
      search_best.valid <= 1'b0;
      head.valid <= 1'b0;
    end else if (table_remove) begin
      searching <= 1'b1;
      search_reading <= 1'b1;
      search_select <= 16'd1;
      group_best_valid <= 1'b0;
      search_best <= table_insert ? arriving : '0;
      head.valid <= 1'b0;
    end else if (searching) begin
      group_best_valid <= search_reading;
      search_best <= search_merged;
      if (search_reading) begin
        search_select <= {search_select[14:0], search_select[15]};
        search_reading <= !search_select[GROUPS - 1];
      end
      if (!search_reading && group_best_valid) begin
        searching <= 1'b0;
        head <= search_merged;
      end
    end else if (table_insert) begin
      head <= earliest(head, arriving);
    end
  end

  assign settled = !searching;

  // Hold starts while a descriptor is checked, and while an accepted grant that did not preempt
  // waits for its table insert. The grant then competes by the table's order, because an engine
  // that started in the check cycle could be neither free nor preempted by it. Registers alone
  // decide the hold, to keep it off the check path.
  assign grant_pending = grant_state == GRANT_CHECK || (grant_state == GRANT_WRITE && !check_started);

  // Start the head on a free engine, or decide between it and a displaced context
  always_comb begin
    free = ~running & ~displaced;
    ending = ~running & displaced;
    take_head = '0;
    resume = '0;
    for (int engine = 0; engine < 2; engine++) begin
      head_beats_displaced[engine] = head.valid && head.urllc && deadline_beats(head.deadline, displaced_deadline[engine]);
    end
    // Resume a displaced context while the other engine is free, which takes the head instead
    if (settled && !grant_pending) begin
      if (ending[0]) begin
        take_head[0] = head_beats_displaced[0] && !free[1];
        resume[0] = !take_head[0];
      end else if (free[0] && head.valid) begin
        take_head[0] = 1'b1;
      end else if (ending[1]) begin
        take_head[1] = head_beats_displaced[1] && !free[0];
        resume[1] = !take_head[1];
      end else if (free[1] && head.valid) begin
        take_head[1] = 1'b1;
      end
    end
  end

  assign table_remove = take_head != 2'b00;

  // Issue starts and track what each engine holds
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_valid <= '0;
      running <= '0;
      displaced <= '0;
    end else begin
      start_valid <= '0;
      for (int engine = 0; engine < 2; engine++) begin
        // A context can end in the cycle that its preemption is issued, and
        // then its end names the context just displaced
        if (done_valid[engine] && displaced[engine] && done_ctx[engine] == displaced_ctx[engine]
            && !(running[engine] && done_ctx[engine] == running_ctx[engine])) begin
          displaced[engine] <= 1'b0;
        end else if (done_valid[engine]) begin
          running[engine] <= 1'b0;
        end
        if (take_head[engine]) begin
          start_valid[engine] <= 1'b1;
          running[engine] <= 1'b1;
        end
        if (resume[engine]) begin
          start_valid[engine] <= 1'b1;
          running[engine] <= 1'b1;
          displaced[engine] <= 1'b0;
        end
        if (preempt && preempt_engine == engine[0]) begin
          start_valid[engine] <= 1'b1;
          displaced[engine] <= 1'b1;
        end
        if (direct && direct_engine == engine[0]) begin
          start_valid[engine] <= 1'b1;
          running[engine] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < 2; engine++) begin
      if (take_head[engine]) begin
        start_kind[engine] <= KIND_NEW;
        running_ctx[engine] <= head.ctx;
        running_deadline[engine] <= head.deadline;
      end
      if (resume[engine]) begin
        start_kind[engine] <= KIND_RESUME;
        running_ctx[engine] <= displaced_ctx[engine];
        running_deadline[engine] <= displaced_deadline[engine];
      end
      if (preempt && preempt_engine == engine[0]) begin
        start_kind[engine] <= KIND_PREEMPT;
        running_ctx[engine] <= beat1_ctx;
        running_deadline[engine] <= descriptor.deadline;
        displaced_ctx[engine] <= running_ctx[engine];
        displaced_deadline[engine] <= running_deadline[engine];
      end
      if (direct && direct_engine == engine[0]) begin
        start_kind[engine] <= KIND_PREEMPT;
        running_ctx[engine] <= beat1_ctx;
        running_deadline[engine] <= descriptor.deadline;
      end
    end
  end

  // Name the started context, which is the one the engine now runs
  assign start_ctx = running_ctx;

  // Count from the decision (T0) to the engine's first codeword read (T1)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      latency_active <= '0;
      latency_count <= '0;
      preempt_valid <= '0;
      preempt_latency <= '0;
    end else begin
      preempt_valid <= '0;
      for (int engine = 0; engine < 2; engine++) begin
        if (preempt && preempt_engine == engine[0]) begin
          latency_active[engine] <= 1'b1;
          latency_count[engine] <= 8'd1;
        end else if (latency_active[engine]) begin
          if (first_read[engine]) begin
            latency_active[engine] <= 1'b0;
            preempt_valid[engine] <= 1'b1;
            preempt_latency[engine] <= latency_count[engine];
          end else if (latency_count[engine] != 8'hFF) begin
            latency_count[engine] <= latency_count[engine] + 8'd1;
          end
        end
      end
    end
  end

endmodule
