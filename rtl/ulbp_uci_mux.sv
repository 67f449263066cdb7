// UCI multiplexer and modulator port

module ulbp_uci_mux #(
  parameter int LANES = ulbp_pkg::LANES,
  parameter int STATE_W = 192
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   load,
  input  logic                   resume,
  /* verilator lint_off UNUSEDSIGNAL */
  input  ulbp_pkg::descriptor_t  descriptor,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [4:0]             ctx,
  input  logic [7:0]             uci_base,
  input  logic [30:0]            c_init,
  input  logic [STATE_W-1:0]     state_in,
  input  logic                   stop,
  output logic                   idle,
  output logic [STATE_W-1:0]     state_out,
  output logic [23:0]            committed_ulsch,
  output logic [2:0][15:0]       committed_uci,
  input  logic                   uci_ring,
  input  logic [2:0][7:0]        uci_ring_base,
  input  logic [2:0][9:0]        uci_written,
  input  logic                   ulsch_valid,
  output logic                   ulsch_ready,
  input  logic [LANES-1:0]       ulsch_data,
  input  logic [$clog2(LANES):0] ulsch_count,
  input  logic                   ulsch_end,
  output logic                   uci_rd_valid,
  input  logic                   uci_rd_ready,
  output logic [7:0]             uci_rd_addr,
  input  logic                   uci_rd_data_valid,
  input  logic [127:0]           uci_rd_data,
  output logic                   mod_valid,
  input  logic                   mod_ready,
  output logic [63:0]            mod_data,
  output logic [4:0]             mod_ctx,
  output logic                   mod_last,
  output logic [3:0]             mod_qm,
  output logic                   done
);

  // Saved state layout
  localparam int SYMBOL_AT = 0;
  localparam int POSITION_AT = 4;
  localparam int PLACED_AT = 21;
  localparam int ULSCH_AT = 69;
  localparam int X1_AT = 93;
  localparam int X2_AT = 124;
  localparam int LAST_BIT_AT = 155;
  localparam int WORDS_AT = 156;

  localparam logic [1:0] ULSCH = 2'd0;
  localparam logic [1:0] ACK = 2'd1;
  localparam logic [1:0] CSI1 = 2'd2;
  localparam logic [1:0] CSI2 = 2'd3;

  typedef struct packed {
    logic [5:0]  origin;
    logic [6:0]  boundary;
    logic [6:0]  finish;
    logic        crossing;
    logic [3:0]  current_symbol;
    logic [3:0]  next_symbol;
    logic [1:0]  kind;
    logic        complete;
    logic        last;
    logic [3:0]  end_symbol;
    logic [16:0] end_position;
  } pass_t;

  typedef struct packed {
    logic        crossing;
    logic [3:0]  current_symbol;
    logic [3:0]  next_symbol;
    logic [1:0]  kind;
    logic [5:0]  origin;
    logic [6:0]  finish;
    logic        complete;
    logic        last;
    logic [3:0]  end_symbol;
    logic [16:0] end_position;
    logic [6:0]  current_length;
  } list_pass_t;

  typedef struct packed {
    logic [5:0]  origin;
    logic [6:0]  finish;
    logic        complete;
    logic        last;
    logic [3:0]  end_symbol;
    logic [16:0] end_position;
  } word_pass_t;

  typedef struct packed {
    logic [63:0]      data;
    logic [63:0]      x;
    logic [63:0]      y;
    logic             last;
    logic [6:0]       fill;
    logic [3:0][6:0]  counts;
    logic [3:0]       end_symbol;
    logic [16:0]      end_position;
  } word_t;

  // Context
  logic        active;
  logic        starting;
  logic        planned;
  logic        resuming;
  logic [4:0]  context_number;
  logic [3:0]  qm;
  logic [1:0]  layers;
  logic [8:0]  prbs;
  logic [3:0]  symbols;
  logic [3:0]  first_symbol;
  logic [13:0] dmrs_mask;
  logic        dmrs_data;
  logic [2:0][15:0] stream_bits;
  logic [2:0][1:0]  placeholder;
  logic [7:0]  base;
  logic [30:0] sequence_init;
  logic [3:0]  saved_symbol;
  logic [16:0] saved_position;
  logic [2:0][15:0] saved_placed;
  logic [23:0] saved_ulsch;
  logic [30:0] saved_x1;
  logic [30:0] saved_x2;
  logic        saved_last_bit;
  logic [15:0] saved_words;

  // Plan
  logic        plan_finished;
  logic [5:0]  bits_per_re;
  logic [16:0] symbol_bits;
  logic [13:0] symbol_used;
  logic [13:0] symbol_dmrs;
  logic [2:0][13:0][1:0] mode;
  logic [2:0][16:0] period;
  logic [2:0][16:0] stream_end;
  logic [2:0][63:0] pattern;
  logic [2:0][16:0] start_distance;
  logic [2:0][16:0] start_end;
  logic [3:0]  first_used;
  logic        walk;

  // Scrambler
  logic [63:0] scrambling;
  logic [30:0] x1;
  logic [30:0] x2;

  // Pipeline
  logic        front_enable;
  logic        back_enable;
  logic        take;
  logic [3:0][6:0] next_counts;
  logic        flush;
  logic        issue;
  pass_t       pass_next;
  logic        stage1_valid;
  logic        stage2_valid;
  logic        stage3_valid;
  logic        stage4_valid;
  logic        stage5_valid;
  logic        stage6_valid;
  logic        stage7_valid;
  logic        stage8_valid;
  logic        stage9_valid;
  logic        stage10_valid;
  logic        stage11_valid;
  pass_t       stage1_pass;
  pass_t       stage2_pass;
  list_pass_t  stage3_pass;
  list_pass_t  stage4_pass;
  list_pass_t  stage5_pass;
  word_pass_t  stage6_pass;
  word_pass_t  stage7_pass;
  word_pass_t  stage8_pass;
  word_pass_t  stage9_pass;
  word_pass_t  stage10_pass;
  word_pass_t  stage11_pass;
  logic [63:0] stage2_ack_mask;
  logic [63:0] stage3_ack_mask;
  logic [6:0]  stage3_lane_length;
  logic [6:0]  stage3_length;
  logic [63:0] stage4_ack_mask;
  logic [6:0]  stage4_ack_count;
  logic [63:0] stage4_csi1_mask;
  logic [6:0]  stage4_length;
  logic [63:0] stage5_ack_mask;
  logic [6:0]  stage5_ack_count;
  logic [63:0] stage5_csi1_mask;
  logic [6:0]  stage5_list1_length;
  logic [6:0]  stage5_length;
  logic [63:0] stage6_ack_mask;
  logic [63:0] stage6_csi1_mask;
  logic [63:0] stage6_csi2_mask;
  logic [1:0][6:0] stage6_counts;
  logic [6:0]  stage6_length;
  logic [63:0] stage7_ack_mask;
  logic [63:0] stage7_csi1_mask;
  logic [63:0] stage7_csi2_mask;
  logic [3:0][6:0] stage7_counts;
  logic [63:0] stage8_ack_mask;
  logic [63:0] stage8_csi1_mask;
  logic [63:0] stage8_csi2_mask;
  logic [3:0][6:0] stage8_counts;
  logic [2:0][63:0] stage8_window;
  logic [63:0] stage8_ulsch_window;
  logic [7:0][6:0] stage8_csi2_blocks;
  logic [63:0] stage9_ack_mask;
  logic [63:0] stage9_csi1_mask;
  logic [3:0][6:0] stage9_counts;
  logic [63:0] stage9_ack_window;
  logic [63:0] stage9_csi1_window;
  logic [63:0] stage9_data;
  logic [63:0][1:0] stage9_stream;
  logic [7:0][6:0] stage9_csi1_blocks;
  logic [63:0] stage10_ack_mask;
  logic [3:0][6:0] stage10_counts;
  logic [63:0] stage10_ack_window;
  logic [63:0] stage10_data;
  logic [63:0][1:0] stage10_stream;
  logic [7:0][6:0] stage10_ack_blocks;
  logic [3:0][6:0] stage11_counts;
  logic [63:0] stage11_data;
  logic [63:0][1:0] stage11_stream;

  // Stream stages
  logic [63:0] ack_mask;
  logic [63:0] csi1_mask;
  logic [63:0] csi2_mask;
  logic [63:0] lane_span;
  logic [63:0] lane_current_span;
  logic [6:0]  list1_length;
  logic [6:0]  list1_current;
  logic [6:0]  list2_length;
  logic [6:0]  list2_current;
  logic [6:0]  csi2_count;
  logic [6:0]  ulsch_bits;
  logic [7:0][6:0] csi2_blocks;
  logic [7:0][6:0] csi1_blocks;
  logic [7:0][6:0] ack_blocks;

  // Sources
  logic        fetch_available;
  logic [2:0][63:0] uci_window;
  logic        ulsch_available;
  logic [63:0] ulsch_window;
  logic [2:0][7:0] first_entry;
  logic [2:0][7:0] end_entry;
  logic [2:0][6:0] first_offset;
  logic [2:0][8:0] first_index;
  logic [2:0][7:0] entries;

  // Merges and word assembly
  logic [63:0] merged2_data;
  logic [63:0][1:0] merged2_stream;
  logic [63:0] merged1_data;
  logic [63:0][1:0] merged1_stream;
  logic [63:0] merged0_data;
  logic [63:0][1:0] merged0_stream;
  logic [63:0] pass_lanes;
  logic [63:0] word_data;
  logic [63:0][1:0] word_stream;
  logic [3:0][6:0] word_counts;
  logic [63:0] assembled_data;
  logic [63:0][1:0] assembled_stream;
  logic [3:0][6:0] assembled_counts;
  logic [1:0]  word_phase;
  logic [63:0] x_lanes;
  logic [63:0] y_lanes;
  word_t       assembled;

  // Output queue and port register
  word_t       source;
  logic        word_finished;
  logic [63:0] plain;
  logic [63:0] scrambled;
  logic        scrambled_last_bit;
  logic        port_free;
  logic        port_load;
  logic [1:0][63:0] queue_data;
  logic [1:0]       queue_last;
  logic [1:0][3:0][6:0] queue_counts;
  logic [1:0][3:0]  queue_symbol;
  logic [1:0][16:0] queue_position;
  logic        queue_head;
  logic        queue_tail;
  logic [1:0]  queue_count;
  logic        queue_full;
  logic        queue_room;
  logic [1:0]  queue_next;

  // Committed state, at the first word not yet in the port register
  logic        accepted;
  logic        accepted_slot;
  logic [3:0]  held_symbol;
  logic [16:0] held_position;
  logic [2:0][15:0] held_placed;
  logic [23:0] held_ulsch;
  logic        held_last_bit;
  logic [15:0] held_words;
  logic [3:0]  commit_symbol;
  logic [16:0] commit_position;
  logic [2:0][15:0] commit_placed;
  logic [23:0] commit_ulsch;
  logic        commit_last_bit;
  logic [15:0] commit_words;
  logic [3:0][6:0] accepted_counts;
  logic [63:0] accepted_data;
  logic        empty_done;

  // Lanes below a bound, saturating at 64, built as a thermometer code one bound bit at a time
  function automatic logic [63:0] below(input logic [7:0] bound);
    logic [63:0] result;
    result = 64'd0;
    result[0] = bound[0];
    for (int k = 1; k < 6; k++) begin
      for (int i = 0; i < (1 << k); i++) begin
        result[(1 << k) + i] = bound[k] && result[i];
        result[i] = bound[k] || result[i];
      end
    end
    return (bound[7:6] != 2'd0) ? 64'hFFFF_FFFF_FFFF_FFFF : result;
  endfunction

  // Words sent modulo 3, for the Qm = 6 placeholder phase
  function automatic logic [1:0] modulo_three(input logic [15:0] value);
    logic [5:0] digits;
    digits = 6'd0;
    for (int k = 0; k < 8; k++) begin
      digits = digits + {4'd0, value[2 * k +: 2]};
    end
    return 2'(digits % 6'd3);
  endfunction

  // Take the context
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_number <= 5'd0;
      qm <= 4'd0;
      layers <= 2'd0;
      prbs <= 9'd0;
      symbols <= 4'd0;
      first_symbol <= 4'd0;
      dmrs_mask <= 14'd0;
      dmrs_data <= 1'b0;
      stream_bits <= '0;
      placeholder <= '0;
      base <= 8'd0;
      sequence_init <= 31'd0;
      resuming <= 1'b0;
      saved_symbol <= 4'd0;
      saved_position <= 17'd0;
      saved_placed <= '0;
      saved_ulsch <= 24'd0;
      saved_x1 <= 31'd0;
      saved_x2 <= 31'd0;
      saved_last_bit <= 1'b0;
      saved_words <= 16'd0;
    end else if (load) begin
      context_number <= ctx;
      qm <= descriptor.qm;
      layers <= descriptor.layers;
      prbs <= descriptor.prbs;
      symbols <= descriptor.symbols;
      first_symbol <= descriptor.first_symbol;
      dmrs_mask <= descriptor.dmrs_mask;
      dmrs_data <= descriptor.dmrs_data;
      stream_bits <= {descriptor.g_csi2, descriptor.g_csi1, descriptor.g_ack};
      placeholder <= {descriptor.csi2_ph, descriptor.csi1_ph, descriptor.ack_ph};
      base <= uci_base;
      sequence_init <= c_init;
      resuming <= resume;
      saved_symbol <= resume ? state_in[SYMBOL_AT +: 4] : 4'd0;
      saved_position <= resume ? state_in[POSITION_AT +: 17] : 17'd0;
      saved_placed <= resume ? state_in[PLACED_AT +: 48] : 48'd0;
      saved_ulsch <= resume ? state_in[ULSCH_AT +: 24] : 24'd0;
      saved_x1 <= state_in[X1_AT +: 31];
      saved_x2 <= state_in[X2_AT +: 31];
      saved_last_bit <= resume && state_in[LAST_BIT_AT];
      saved_words <= resume ? state_in[WORDS_AT +: 16] : 16'd0;
    end
  end

  // Sequence the context: plan, then walk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      starting <= 1'b0;
      planned <= 1'b0;
      empty_done <= 1'b0;
    end else begin
      starting <= load;
      empty_done <= 1'b0;
      if (load) begin
        active <= 1'b1;
        planned <= 1'b0;
      end else if (stop) begin
        active <= 1'b0;
        planned <= 1'b0;
      end else begin
        // Ignore the end of a plan that a stop cut short, seen as the new one starts
        if (plan_finished && active && !starting) begin
          planned <= 1'b1;
        end
        if (walk) begin
          planned <= 1'b0;
          if (symbol_used == 14'd0) begin
            active <= 1'b0;
            empty_done <= 1'b1;
          end
        end
        if (port_load && queue_last[queue_head]) begin
          active <= 1'b0;
        end
      end
    end
  end

  assign walk = planned && !starting;
  assign flush = load || stop;

  ulbp_uci_plan u_plan (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (starting),
    .qm              (qm),
    .layers          (layers),
    .prbs            (prbs),
    .symbols         (symbols),
    .first_symbol    (first_symbol),
    .dmrs_mask       (dmrs_mask),
    .dmrs_data       (dmrs_data),
    .stream_bits     (stream_bits),
    .resume_symbol   (saved_symbol),
    .resume_position (saved_position),
    .resume_placed   (saved_placed),
    .finished        (plan_finished),
    .bits_per_re     (bits_per_re),
    .symbol_bits     (symbol_bits),
    .symbol_used     (symbol_used),
    .symbol_dmrs     (symbol_dmrs),
    .mode            (mode),
    .period          (period),
    .stream_end      (stream_end),
    .pattern         (pattern),
    .start_distance  (start_distance),
    .start_end       (start_end)
  );

  ulbp_scrambler u_scrambler (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (starting && !resuming),
    .c_init     (sequence_init),
    .restore    (starting && resuming),
    .restore_x1 (saved_x1),
    .restore_x2 (saved_x2),
    .advance    (word_finished),
    .commit     (accepted),
    .chips      (scrambling),
    .x1         (x1),
    .x2         (x2)
  );

  // Start at the saved symbol, or at the first one with data after it
  always_comb begin
    first_used = 4'd0;
    for (int l = 13; l >= 0; l--) begin
      if (symbol_used[l] && 4'(l) >= saved_symbol) begin
        first_used = 4'(l);
      end
    end
  end

  // Walk the resource elements pass by pass
  // The front stages wait only for the sources of the pass in stage 7. The back stages wait only
  // for room in the output queue, so that every word whose bits are present reaches the port.
  // Both enables come from registers through a few gates. A flush clears every valid and source
  // with priority, so it stays off these nets.
  assign back_enable = queue_room;
  assign take = stage7_valid && fetch_available && ulsch_available && !queue_full;
  assign front_enable = !stage7_valid || take;

  // Give the sources the counts of the pass that stage 7 holds next, so that they register its check
  assign next_counts = (!stage7_valid || take) ? {ulsch_bits, csi2_count, stage6_counts[1], stage6_counts[0]} : stage7_counts;

  ulbp_uci_pass #(
    .LANES (LANES)
  ) u_pass (
    .clk            (clk),
    .rst_n          (rst_n),
    .init           (walk && symbol_used != 14'd0 && !flush),
    .clear          (flush),
    .init_symbol    (first_used),
    .init_position  (saved_position),
    .enable         (front_enable),
    .symbol_bits    (symbol_bits),
    .symbol_used    (symbol_used),
    .symbol_dmrs    (symbol_dmrs),
    .issue          (issue),
    .origin         (pass_next.origin),
    .boundary       (pass_next.boundary),
    .finish         (pass_next.finish),
    .crossing       (pass_next.crossing),
    .current_symbol (pass_next.current_symbol),
    .next_symbol    (pass_next.next_symbol),
    .kind           (pass_next.kind),
    .complete       (pass_next.complete),
    .last           (pass_next.last),
    .end_symbol     (pass_next.end_symbol),
    .end_position   (pass_next.end_position)
  );

  // Place HARQ-ACK in the lanes
  ulbp_uci_stream u_ack (
    .clk            (clk),
    .rst_n          (rst_n),
    .init           (walk),
    .init_distance  (start_distance[0]),
    .init_end       (start_end[0]),
    .advance        (front_enable && stage1_valid),
    .origin         (stage1_pass.origin),
    .length         (stage1_pass.finish - 7'(stage1_pass.origin)),
    .current_length (stage1_pass.boundary - 7'(stage1_pass.origin)),
    .crossing       (stage1_pass.crossing),
    .kind           (stage1_pass.kind),
    .current_mode   (mode[0][stage1_pass.current_symbol]),
    .next_mode      (mode[0][stage1_pass.next_symbol]),
    .bits_per_re    (bits_per_re),
    .period         (period[0]),
    .stream_end     (stream_end[0]),
    .pattern        (pattern[0]),
    .mask           (ack_mask)
  );

  // Count the lanes HARQ-ACK leaves, in all and before the symbol boundary
  assign lane_span = below(8'(stage2_pass.finish)) & ~below(8'(stage2_pass.origin));
  assign lane_current_span = below(8'(stage2_pass.boundary)) & ~below(8'(stage2_pass.origin));

  ulbp_uci_popcount u_list1_count (
    .bits  (~stage2_ack_mask & lane_span),
    .count (list1_length)
  );

  ulbp_uci_popcount u_list1_current_count (
    .bits  (~stage2_ack_mask & lane_current_span),
    .count (list1_current)
  );

  // Place CSI part 1 in what HARQ-ACK left
  ulbp_uci_stream u_csi1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .init           (walk),
    .init_distance  (start_distance[1]),
    .init_end       (start_end[1]),
    .advance        (front_enable && stage3_valid),
    .origin         (6'd0),
    .length         (stage3_length),
    .current_length (stage3_pass.current_length),
    .crossing       (stage3_pass.crossing),
    .kind           (stage3_pass.kind),
    .current_mode   (mode[1][stage3_pass.current_symbol]),
    .next_mode      (mode[1][stage3_pass.next_symbol]),
    .bits_per_re    (bits_per_re),
    .period         (period[1]),
    .stream_end     (stream_end[1]),
    .pattern        (pattern[1]),
    .mask           (csi1_mask)
  );

  // Count the positions CSI part 1 leaves
  ulbp_uci_popcount u_list2_count (
    .bits  (~stage4_csi1_mask & below(8'(stage4_length))),
    .count (list2_length)
  );

  ulbp_uci_popcount u_list2_current_count (
    .bits  (~stage4_csi1_mask & below(8'(stage4_pass.current_length))),
    .count (list2_current)
  );

  // Place CSI part 2 in what CSI part 1 left
  ulbp_uci_stream u_csi2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .init           (walk),
    .init_distance  (start_distance[2]),
    .init_end       (start_end[2]),
    .advance        (front_enable && stage5_valid),
    .origin         (6'd0),
    .length         (stage5_length),
    .current_length (stage5_pass.current_length),
    .crossing       (stage5_pass.crossing),
    .kind           (stage5_pass.kind),
    .current_mode   (mode[2][stage5_pass.current_symbol]),
    .next_mode      (mode[2][stage5_pass.next_symbol]),
    .bits_per_re    (bits_per_re),
    .period         (period[2]),
    .stream_end     (stream_end[2]),
    .pattern        (pattern[2]),
    .mask           (csi2_mask)
  );

  // Count CSI part 2 and the UL-SCH positions it leaves
  ulbp_uci_popcount u_csi2_count (
    .bits  (stage6_csi2_mask),
    .count (csi2_count)
  );

  // Take UL-SCH as the rest of the list, since CSI part 2 lies inside it
  assign ulsch_bits = stage6_length - csi2_count;

  // Fetch the coded UCI streams from the slot
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      entries[s] = 8'((17'(stream_bits[s]) + 17'd127) >> 7);
    end
    first_entry[0] = base + 8'(saved_placed[0] >> 7);
    first_entry[1] = base + entries[0] + 8'(saved_placed[1] >> 7);
    first_entry[2] = base + entries[0] + entries[1] + 8'(saved_placed[2] >> 7);
    end_entry[0] = base + entries[0];
    end_entry[1] = base + entries[0] + entries[1];
    end_entry[2] = base + entries[0] + entries[1] + entries[2];
    for (int s = 0; s < 3; s++) begin
      logic [15:0] stream_placed;
      stream_placed = saved_placed[s];
      first_offset[s] = stream_placed[6:0];
      first_index[s] = stream_placed[15:7];
    end
  end

  ulbp_uci_fetch u_fetch (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (flush),
    .init          (starting),
    .first_entry   (first_entry),
    .end_entry     (end_entry),
    .first_offset  (first_offset),
    .first_index   (first_index),
    .ring          (uci_ring),
    .ring_base     (uci_ring_base),
    .written       (uci_written),
    .run           (active),
    .consume       (take),
    .consume_bits  (stage7_counts[2:0]),
    .next_bits     (next_counts[2:0]),
    .available     (fetch_available),
    .window        (uci_window),
    .rd_valid      (uci_rd_valid),
    .rd_ready      (uci_rd_ready),
    .rd_addr       (uci_rd_addr),
    .rd_data_valid (uci_rd_data_valid),
    .rd_data       (uci_rd_data)
  );

  ulbp_uci_ulsch #(
    .LANES (LANES)
  ) u_ulsch (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (flush),
    .run          (active),
    .in_valid     (ulsch_valid),
    .in_ready     (ulsch_ready),
    .in_data      (ulsch_data),
    .in_count     (ulsch_count),
    .in_end       (ulsch_end),
    .consume      (take),
    .consume_bits (stage7_counts[3]),
    .next_bits    (next_counts[3]),
    .available    (ulsch_available),
    .window       (ulsch_window)
  );

  // Sum each merge's selected positions by blocks, a stage ahead of it
  ulbp_uci_blocks u_csi2_blocks (
    .select       (stage7_csi2_mask),
    .block_prefix (csi2_blocks)
  );

  ulbp_uci_blocks u_csi1_blocks (
    .select       (stage8_csi1_mask),
    .block_prefix (csi1_blocks)
  );

  ulbp_uci_blocks u_ack_blocks (
    .select       (stage9_ack_mask),
    .block_prefix (ack_blocks)
  );

  // Merge CSI part 2 with UL-SCH, then CSI part 1, then HARQ-ACK
  ulbp_uci_merge #(
    .STREAM (CSI2)
  ) u_merge2 (
    .select       (stage8_csi2_mask),
    .block_prefix (stage8_csi2_blocks),
    .origin       (6'd0),
    .stream_data  (stage8_window[2]),
    .other_data   (stage8_ulsch_window),
    .other_stream ('0),
    .data         (merged2_data),
    .stream       (merged2_stream)
  );

  ulbp_uci_merge #(
    .STREAM (CSI1)
  ) u_merge1 (
    .select       (stage9_csi1_mask),
    .block_prefix (stage9_csi1_blocks),
    .origin       (6'd0),
    .stream_data  (stage9_csi1_window),
    .other_data   (stage9_data),
    .other_stream (stage9_stream),
    .data         (merged1_data),
    .stream       (merged1_stream)
  );

  ulbp_uci_merge #(
    .STREAM (ACK)
  ) u_merge0 (
    .select       (stage10_ack_mask),
    .block_prefix (stage10_ack_blocks),
    .origin       (stage10_pass.origin),
    .stream_data  (stage10_ack_window),
    .other_data   (stage10_data),
    .other_stream (stage10_stream),
    .data         (merged0_data),
    .stream       (merged0_stream)
  );

  // Step the pipeline valids
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
      stage6_valid <= 1'b0;
      stage7_valid <= 1'b0;
      stage8_valid <= 1'b0;
      stage9_valid <= 1'b0;
      stage10_valid <= 1'b0;
      stage11_valid <= 1'b0;
    end else begin
      if (front_enable) begin
        stage1_valid <= issue;
        stage2_valid <= stage1_valid;
        stage3_valid <= stage2_valid;
        stage4_valid <= stage3_valid;
        stage5_valid <= stage4_valid;
        stage6_valid <= stage5_valid;
        stage7_valid <= stage6_valid;
      end
      if (back_enable) begin
        stage8_valid <= take;
        stage9_valid <= stage8_valid;
        stage10_valid <= stage9_valid;
        stage11_valid <= stage10_valid;
      end
    end
  end

  // Step the pipeline data, read only under its valid
  always_ff @(posedge clk) begin
    if (front_enable) begin
      stage1_pass <= pass_next;

      stage2_pass <= stage1_pass;
      stage2_ack_mask <= ack_mask;

      stage3_pass <= {stage2_pass.crossing, stage2_pass.current_symbol, stage2_pass.next_symbol, stage2_pass.kind,
                      stage2_pass.origin, stage2_pass.finish, stage2_pass.complete, stage2_pass.last,
                      stage2_pass.end_symbol, stage2_pass.end_position, list1_current};
      stage3_ack_mask <= stage2_ack_mask;
      stage3_lane_length <= stage2_pass.finish - 7'(stage2_pass.origin);
      stage3_length <= list1_length;

      stage4_pass <= stage3_pass;
      stage4_ack_mask <= stage3_ack_mask;
      stage4_ack_count <= stage3_lane_length - stage3_length;
      stage4_csi1_mask <= csi1_mask;
      stage4_length <= stage3_length;

      stage5_pass <= {stage4_pass[$bits(list_pass_t) - 1:7], list2_current};
      stage5_ack_mask <= stage4_ack_mask;
      stage5_ack_count <= stage4_ack_count;
      stage5_csi1_mask <= stage4_csi1_mask;
      stage5_list1_length <= stage4_length;
      stage5_length <= list2_length;

      stage6_pass <= {stage5_pass.origin, stage5_pass.finish, stage5_pass.complete, stage5_pass.last,
                      stage5_pass.end_symbol, stage5_pass.end_position};
      stage6_ack_mask <= stage5_ack_mask;
      stage6_csi1_mask <= stage5_csi1_mask;
      stage6_csi2_mask <= csi2_mask;
      stage6_counts <= {stage5_list1_length - stage5_length, stage5_ack_count};
      stage6_length <= stage5_length;

      stage7_pass <= stage6_pass;
      stage7_ack_mask <= stage6_ack_mask;
      stage7_csi1_mask <= stage6_csi1_mask;
      stage7_csi2_mask <= stage6_csi2_mask;
      stage7_counts <= {ulsch_bits, csi2_count, stage6_counts[1], stage6_counts[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (back_enable) begin
      stage8_pass <= stage7_pass;
      stage8_ack_mask <= stage7_ack_mask;
      stage8_csi1_mask <= stage7_csi1_mask;
      stage8_csi2_mask <= stage7_csi2_mask;
      stage8_counts <= stage7_counts;
      stage8_window <= uci_window;
      stage8_ulsch_window <= ulsch_window;
      stage8_csi2_blocks <= csi2_blocks;

      stage9_pass <= stage8_pass;
      stage9_ack_mask <= stage8_ack_mask;
      stage9_csi1_mask <= stage8_csi1_mask;
      stage9_counts <= stage8_counts;
      stage9_ack_window <= stage8_window[0];
      stage9_csi1_window <= stage8_window[1];
      stage9_data <= merged2_data;
      stage9_stream <= merged2_stream;
      stage9_csi1_blocks <= csi1_blocks;

      stage10_pass <= stage9_pass;
      stage10_ack_mask <= stage9_ack_mask;
      stage10_counts <= stage9_counts;
      stage10_ack_window <= stage9_ack_window;
      stage10_data <= merged1_data;
      stage10_stream <= merged1_stream;
      stage10_ack_blocks <= ack_blocks;

      stage11_pass <= stage10_pass;
      stage11_counts <= stage10_counts;
      stage11_data <= merged0_data;
      stage11_stream <= merged0_stream;
    end
  end

  // Assemble the word from its passes
  assign pass_lanes = below(8'(stage11_pass.finish)) & ~below(8'(stage11_pass.origin));

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      assembled_data[i] = pass_lanes[i] ? stage11_data[i] : (stage11_pass.origin != 6'd0 && word_data[i]);
      assembled_stream[i] = pass_lanes[i] ? stage11_stream[i] : (stage11_pass.origin != 6'd0 ? word_stream[i] : ULSCH);
    end
    for (int s = 0; s < 4; s++) begin
      assembled_counts[s] = stage11_counts[s] + (stage11_pass.origin != 6'd0 ? word_counts[s] : 7'd0);
    end
  end

  // Mark placeholders by the lane's position in its resource element
  always_comb begin
    logic [63:0] x_pattern;
    logic [63:0] y_pattern;
    logic [2:0]  lane_phase;
    for (int i = 0; i < 64; i++) begin
      case (qm)
        4'd2: lane_phase = 3'(i % 2);
        4'd4: lane_phase = 3'(i % 4);
        4'd8: lane_phase = 3'(i % 8);
        4'd6: begin
          case (word_phase)
            2'd1: lane_phase = 3'((i + 4) % 6);
            2'd2: lane_phase = 3'((i + 2) % 6);
            default: lane_phase = 3'(i % 6);
          endcase
        end
        default: lane_phase = 3'd0;
      endcase
      x_pattern[i] = lane_phase >= 3'd2;
      y_pattern[i] = lane_phase == 3'd1;
    end
    for (int i = 0; i < 64; i++) begin
      logic [1:0] pattern_kind;
      case (assembled_stream[i])
        ACK: pattern_kind = placeholder[0];
        CSI1: pattern_kind = placeholder[1];
        CSI2: pattern_kind = placeholder[2];
        default: pattern_kind = 2'd0;
      endcase
      x_lanes[i] = x_pattern[i] && pattern_kind != 2'd0;
      y_lanes[i] = y_pattern[i] && pattern_kind == 2'd1;
    end
  end

  assign assembled.data = assembled_data;
  assign assembled.x = x_lanes;
  assign assembled.y = y_lanes;
  assign assembled.last = stage11_pass.last;
  assign assembled.fill = stage11_pass.finish;
  assign assembled.counts = assembled_counts;
  assign assembled.end_symbol = stage11_pass.end_symbol;
  assign assembled.end_position = stage11_pass.end_position;

  always_ff @(posedge clk) begin
    if (back_enable && stage11_valid && !stage11_pass.complete) begin
      word_data <= assembled_data;
      word_stream <= assembled_stream;
      word_counts <= assembled_counts;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_phase <= 2'd0;
    end else begin
      if (walk) begin
        word_phase <= modulo_three(saved_words);
      end else if (word_finished) begin
        word_phase <= (word_phase == 2'd2) ? 2'd0 : word_phase + 2'd1;
      end
    end
  end

  // Scramble the finished word, x as 1 and y as the bit before it
  assign source = assembled;
  assign word_finished = !queue_full && stage11_valid && stage11_pass.complete;

  // Copy the x and y masks before a select, because Icarus rejects a variable index into a structure member.
  always_comb begin
    logic [63:0] source_x;
    logic [63:0] source_y;
    source_x = source.x;
    source_y = source.y;
    plain = source.data ^ scrambling;
    for (int i = 0; i < 64; i++) begin
      if (source_x[i]) begin
        scrambled[i] = 1'b1;
      end else if (source_y[i]) begin
        scrambled[i] = (i == 0) ? scrambled_last_bit : plain[(i + 63) % 64];
      end else begin
        scrambled[i] = plain[i];
      end
      if (source.last && 7'(i) >= source.fill) begin
        scrambled[i] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scrambled_last_bit <= 1'b0;
    end else if (starting) begin
      scrambled_last_bit <= saved_last_bit;
    end else if (word_finished) begin
      scrambled_last_bit <= scrambled[63];
    end
  end

  // Queue two words behind the port register
  // The fullness is kept twice, in opposite senses so that synthesis keeps both. The room copy
  // enables the back stages, and the full copy drives the short paths to the stage 7 hand-off and
  // the queue write, which must not wait behind the back stages' buffer tree.
  assign port_free = !mod_valid || mod_ready;
  assign queue_next = queue_count + (word_finished ? 2'd1 : 2'd0) - (port_load ? 2'd1 : 2'd0);
  assign port_load = queue_count != 2'd0 && port_free;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
      queue_count <= 2'd0;
      queue_full <= 1'b0;
      queue_room <= 1'b1;
    end else begin
      if (word_finished) begin
        queue_tail <= !queue_tail;
      end
      if (port_load) begin
        queue_head <= !queue_head;
      end
      queue_count <= queue_next;
      queue_full <= queue_next == 2'd2;
      queue_room <= queue_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (word_finished) begin
      queue_data[queue_tail] <= scrambled;
      queue_last[queue_tail] <= source.last;
      queue_counts[queue_tail] <= source.counts;
      queue_symbol[queue_tail] <= source.end_symbol;
      queue_position[queue_tail] <= source.end_position;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mod_valid <= 1'b0;
      mod_data <= 64'd0;
      mod_ctx <= 5'd0;
      mod_last <= 1'b0;
      mod_qm <= 4'd0;
    end else if (port_load) begin
      mod_valid <= 1'b1;
      mod_data <= queue_data[queue_head];
      mod_ctx <= context_number;
      mod_last <= queue_last[queue_head];
      mod_qm <= qm;
    end else if (mod_ready) begin
      mod_valid <= 1'b0;
    end
  end

  assign done = (mod_valid && mod_ready && mod_last) || empty_done;
  assign idle = !active && !mod_valid;

  // Register the acceptance and its queue slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= 1'b0;
      accepted_slot <= 1'b0;
    end else begin
      accepted <= port_load;
      accepted_slot <= queue_head;
    end
  end

  // Take the accepted word apart outside the register block, because Icarus rejects a variable index followed by a second select.
  assign accepted_counts = queue_counts[accepted_slot];
  assign accepted_data = queue_data[accepted_slot];

  // Track the state at the first word not yet in the port register
  // The held state lags by the word accepted in the previous cycle, and the committed value adds
  // it. This keeps the port ready input off these registers. The slot stays intact for that cycle,
  // because a full queue takes no write and a shorter one writes behind the head. A word taken in
  // the cycle of a stop is therefore in state_out the cycle after the stop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_symbol <= 4'd0;
      held_position <= 17'd0;
      held_placed <= '0;
      held_ulsch <= 24'd0;
      held_last_bit <= 1'b0;
      held_words <= 16'd0;
    end else if (starting) begin
      held_symbol <= saved_symbol;
      held_position <= saved_position;
      held_placed <= saved_placed;
      held_ulsch <= saved_ulsch;
      held_last_bit <= saved_last_bit;
      held_words <= saved_words;
    end else begin
      held_symbol <= commit_symbol;
      held_position <= commit_position;
      held_placed <= commit_placed;
      held_ulsch <= commit_ulsch;
      held_last_bit <= commit_last_bit;
      held_words <= commit_words;
    end
  end

  always_comb begin
    commit_symbol = held_symbol;
    commit_position = held_position;
    commit_placed = held_placed;
    commit_ulsch = held_ulsch;
    commit_last_bit = held_last_bit;
    commit_words = held_words;
    if (accepted) begin
      commit_symbol = queue_symbol[accepted_slot];
      commit_position = queue_position[accepted_slot];
      for (int s = 0; s < 3; s++) begin
        commit_placed[s] = held_placed[s] + 16'(accepted_counts[s]);
      end
      commit_ulsch = held_ulsch + 24'(accepted_counts[3]);
      commit_last_bit = accepted_data[63];
      commit_words = held_words + 16'd1;
    end
  end

  always_comb begin
    state_out = '0;
    state_out[SYMBOL_AT +: 4] = commit_symbol;
    state_out[POSITION_AT +: 17] = commit_position;
    state_out[PLACED_AT +: 48] = commit_placed;
    state_out[ULSCH_AT +: 24] = commit_ulsch;
    state_out[X1_AT +: 31] = x1;
    state_out[X2_AT +: 31] = x2;
    state_out[LAST_BIT_AT] = commit_last_bit;
    state_out[WORDS_AT +: 16] = commit_words;
  end

  assign committed_ulsch = commit_ulsch;
  assign committed_uci = commit_placed;

endmodule
