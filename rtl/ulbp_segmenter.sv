// Code-block segmenter

module ulbp_segmenter (
  input  logic              clk,
  input  logic              rst_n,

  // Code-block requests of the two engines
  input  logic [1:0]        request_valid,
  output logic [1:0]        request_ready,
  input  logic [1:0][4:0]   request_ctx,
  input  logic [1:0]        request_slot,
  input  logic [1:0]        request_first,
  input  logic [1:0]        request_urgent,
  input  logic [1:0][20:0]  request_tbs,
  input  logic [1:0][7:0]   request_cb_count,
  input  logic [1:0][13:0]  request_k_prime,
  input  logic [1:0][8:0]   request_zc,
  input  logic [1:0]        request_bg,

  // Transport-block port
  output logic              tb_req_valid,
  input  logic              tb_req_ready,
  output logic [4:0]        tb_req_ctx,
  output logic [23:0]       tb_req_data,
  input  logic              tb_valid,
  output logic              tb_ready,
  input  logic [63:0]       tb_data,
  input  logic [4:0]        tb_ctx,
  input  logic              tb_last,
  output logic              tb_error,

  // Code-block port
  output logic              cb_valid,
  input  logic              cb_ready,
  output logic [63:0]       cb_data,
  output logic [4:0]        cb_ctx,
  output logic              cb_last,
  output logic [9:0]        cb_info
);

  typedef enum logic [1:0] {
    SEGMENT_IDLE,
    SEGMENT_SIZE,
    SEGMENT_PLAN,
    SEGMENT_RUN
  } segment_state_t;

  // What follows the transport-block bits of a block
  typedef enum logic [1:0] {
    TAIL_DATA,
    TAIL_TB_PARITY,
    TAIL_CB_PARITY,
    TAIL_DONE
  } tail_phase_t;

  (* fsm_encoding = "none" *)
  segment_state_t state;

  // Request arbitration
  logic        choice;
  logic        last_engine;
  logic        request_taken;
  logic        fetch_request;

  // Block parameters
  logic [1:0]  slot_index;
  logic [4:0]  ctx;
  logic [20:0] tbs;
  logic [7:0]  cb_count;
  logic [13:0] k_prime;
  logic [8:0]  zc;
  logic        bg;
  logic [7:0]  block_index;
  logic [21:0] position;
  logic [3:0]  size_step;
  logic        size_done;
  logic [22:0] tb_difference;
  logic [6:0]  offset_round;
  logic [13:0] lifting_k;
  logic        short_crc;
  logic        multiple;
  logic        final_block;
  logic [13:0] payload;
  logic [21:0] tb_remaining;
  logic [13:0] tb_bits;
  logic [7:0]  word_count;
  logic [14:0] fetch_end;
  logic [7:0]  fetch_count;
  logic        fetch_pending;

  // Per-slot progress through the transport block
  logic [7:0]  slot_block [4];
  logic [23:0] slot_remainder [4];

  // Response receiver
  logic        response_due;
  logic [4:0]  response_ctx;
  logic [7:0]  response_total;
  logic [7:0]  response_received;
  logic [7:0]  total_next;
  logic [7:0]  received_next;
  logic        response_complete;
  logic        response_fill;
  logic        beat_taken;
  logic        raw_push;
  logic [63:0] raw_push_data;
  logic        raw_valid;
  logic [63:0] raw_data;
  logic        raw_take;
  logic        raw_free;
  logic        spare_valid;
  logic [63:0] spare_data;

  // Word generator
  logic [7:0]  word_index;
  logic [63:0] held;
  logic        held_valid;
  logic [7:0]  raw_consumed;
  logic        raw_pending;
  logic        tb_done;
  logic [13:0] tb_left;
  logic [6:0]  tb_step;
  logic        emit;
  logic [7:0]  shift_bytes;
  logic [7:0]  shift_bits;
  logic [127:0] joined;
  logic [70:0] byte_shifted;
  logic [63:0] aligned;
  logic [63:0] tb_mask;

  // Transport-block CRC
  logic [23:0] tb_remainder;
  logic [23:0] tb_word_next;
  logic [23:0] tb_byte_next;
  logic [23:0] tb_bit_next;

  // Word stage: code-block CRC and parity bits
  logic        word_valid;
  logic [63:0] word_data;
  logic [6:0]  word_tb_bits;
  logic        word_last;
  logic [6:0]  cursor;
  (* fsm_encoding = "none" *)
  tail_phase_t tail_phase;
  logic [4:0]  parity_index;
  logic [4:0]  parity_length;
  logic [23:0] parity_stream;
  logic [63:0] parity_write;
  logic [6:0]  cursor_next;
  tail_phase_t phase_next;
  logic [4:0]  index_next;
  logic        leave_ready;
  logic        word_full;
  logic        word_leave;
  logic        word_accept;
  logic        data_left;
  logic        parity_phase;
  logic        byte_aligned;
  logic        parity_crc;
  logic        step_byte;
  logic        step_bit;
  logic [7:0]  step_byte_data;
  logic        step_bit_data;
  logic [2:0]  cursor_lane;
  logic [7:0]  data_byte;
  logic        data_bit;
  logic [23:0] cb_remainder;
  logic [23:0] cb_word_next;
  logic [23:0] cb_byte_next;
  logic [23:0] cb_bit_next;

  // Output queue of two words
  logic [1:0]        queue_count;
  logic              queue_full;
  logic              queue_read;
  logic [1:0][63:0]  queue_data;
  logic [1:0]        queue_last;
  logic              queue_write_pointer;
  logic              queue_read_pointer;

  // Reverse a remainder into stream order, highest bit first
  function automatic logic [23:0] parity_bits(input logic [23:0] remainder);
    for (int index = 0; index < 24; index++) begin
      parity_bits[index] = remainder[23 - index];
    end
  endfunction

  // Serve an urgent request first, else alternate
  always_comb begin
    choice = 1'b0;
    if (request_valid == 2'b11) begin
      if (request_urgent[0] != request_urgent[1]) begin
        choice = request_urgent[1];
      end else begin
        choice = !last_engine;
      end
    end else if (request_valid[1]) begin
      choice = 1'b1;
    end
  end

  // Take the next block once the last one has left, so that the port's
  // context and block information stay those of the words queued
  assign request_ready[0] = rst_n && state == SEGMENT_IDLE && queue_count == 2'd0 && !choice;
  assign request_ready[1] = rst_n && state == SEGMENT_IDLE && queue_count == 2'd0 && choice;
  assign request_taken = rst_n && state == SEGMENT_IDLE && queue_count == 2'd0 && request_valid != 2'b00;

  // Size the block from the descriptor fields
  always_ff @(posedge clk) begin
    if (request_taken) begin
      slot_index <= {choice, request_slot[choice]};
      ctx <= request_ctx[choice];
      tbs <= request_tbs[choice];
      cb_count <= request_cb_count[choice];
      k_prime <= request_k_prime[choice];
      zc <= request_zc[choice];
      bg <= request_bg[choice];
      block_index <= request_first[choice] ? 8'd0 : slot_block[{choice, request_slot[choice]}];
      position <= '0;
    end
    // Add r (K' - 24) into the position, one bit of r a cycle, highest first
    if (state == SEGMENT_SIZE && size_step != 4'd0 && size_step != 4'd9) begin
      position <= {position[20:0], 1'b0} + (block_index[3'(4'd8 - size_step)] ? {8'd0, payload} : 22'd0);
    end
    if (state == SEGMENT_SIZE && size_step == 4'd0) begin
      lifting_k <= ({5'd0, zc} << 1) + (bg ? {5'd0, zc} << 3 : ({5'd0, zc} << 4) + ({5'd0, zc} << 2));
      short_crc <= tbs <= 21'd3824;
      multiple <= cb_count > 8'd1;
      final_block <= {1'b0, block_index} + 9'd1 >= {1'b0, cb_count};
      payload <= cb_count > 8'd1 ? k_prime - 14'd24 : k_prime;
    end
    if (state == SEGMENT_SIZE) begin
      tb_remaining <= tb_difference[22] ? 22'd0 : tb_difference[21:0];
    end
  end

  // Count the sizing steps
  // Sizing takes one cycle for block 0 and ten for any other block, which is far shorter than
  // the block's codeword on the cw_ port.
  assign size_done = size_step == 4'd9 || (size_step == 4'd0 && block_index == 8'd0);
  assign tb_difference = {2'b0, tbs} - {1'b0, position};

  always_ff @(posedge clk) begin
    if (state != SEGMENT_SIZE) begin
      size_step <= '0;
    end else begin
      size_step <= size_step + 4'd1;
    end
  end

  // Plan the fetch, clipped to the block
  always_comb begin
    if (final_block) begin
      tb_bits = tb_remaining > {8'd0, lifting_k} ? lifting_k : tb_remaining[13:0];
    end else begin
      tb_bits = payload > lifting_k ? lifting_k : payload;
    end
  end

  assign offset_round = {1'b0, position[5:0]} + 7'd63;
  assign fetch_end = {1'b0, tb_bits} + {8'd0, offset_round};

  always_ff @(posedge clk) begin
    if (state == SEGMENT_PLAN) begin
      word_count <= 8'(({1'b0, lifting_k} + 15'd63) >> 6);
      fetch_count <= tb_bits == 14'd0 ? 8'd0 : 8'(fetch_end >> 6);
    end
  end

  // Step through sizing, planning and the block itself
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SEGMENT_IDLE;
      last_engine <= 1'b1;
      fetch_pending <= 1'b0;
    end else begin
      case (state)
        SEGMENT_IDLE: begin
          if (request_taken) begin
            state <= SEGMENT_SIZE;
            last_engine <= choice;
          end
        end
        SEGMENT_SIZE: begin
          if (size_done) begin
            state <= SEGMENT_PLAN;
          end
        end
        SEGMENT_PLAN: begin
          state <= SEGMENT_RUN;
          fetch_pending <= tb_bits != 14'd0;
        end
        SEGMENT_RUN: begin
          if (fetch_pending && !fetch_request && !response_due) begin
            fetch_pending <= 1'b0;
          end
          if (word_leave && word_last) begin
            state <= SEGMENT_IDLE;
          end
        end
        default: state <= SEGMENT_IDLE;
      endcase
    end
  end

  // Record where the next block of the slot starts
  // The record is written in every cycle that the block's last word is held, so its enable comes
  // from registers. The write in the cycle that the word leaves is the one that stays.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 4; slot++) begin
        slot_block[slot] <= '0;
        slot_remainder[slot] <= '0;
      end
    end else if (state == SEGMENT_RUN && word_valid && word_last) begin
      slot_block[slot_index] <= block_index + 8'd1;
      slot_remainder[slot_index] <= tb_remainder;
    end
  end

  // Request the words that hold the block's transport-block bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_request <= 1'b0;
    end else if (fetch_request) begin
      if (tb_req_ready) begin
        fetch_request <= 1'b0;
      end
    end else if (state == SEGMENT_RUN && fetch_pending && !response_due) begin
      fetch_request <= 1'b1;
      tb_req_ctx <= ctx;
      tb_req_data <= {fetch_count, position[21:6]};
    end
  end

  // Hold the request low from the first edge of a core reset
  // The unit's reset comes through a register stage, so the request register clears one edge
  // after the reset stage does, and it may power up set.
  assign tb_req_valid = rst_n && fetch_request;

  // Take response beats, drop extra ones and fill missing ones with zeros
  // A beat goes to the spare register when the raw word is still held, so that tb_ready comes
  // from registers alone and not from the word generator behind them.
  assign tb_ready = rst_n && response_due && (!spare_valid || response_complete);
  assign beat_taken = tb_valid && tb_ready;

  always_comb begin
    raw_push = 1'b0;
    raw_push_data = tb_data;
    if (beat_taken && !response_complete) begin
      raw_push = 1'b1;
    end
    if (response_fill && !spare_valid) begin
      raw_push = 1'b1;
      raw_push_data = '0;
    end
  end

  // Count the beats of the response
  always_comb begin
    total_next = response_total;
    received_next = response_received;
    if (fetch_request && tb_req_ready) begin
      total_next = tb_req_data[23:16];
      received_next = '0;
    end
    if (raw_push) begin
      received_next = response_received + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_due <= 1'b0;
      response_fill <= 1'b0;
      response_received <= '0;
      response_total <= '0;
      response_complete <= 1'b1;
      tb_error <= 1'b0;
    end else begin
      tb_error <= 1'b0;
      response_received <= received_next;
      response_total <= total_next;
      response_complete <= received_next >= total_next;
      if (fetch_request && tb_req_ready) begin
        response_due <= 1'b1;
        response_ctx <= tb_req_ctx;
      end
      if (response_fill && raw_push && response_received + 8'd1 == response_total) begin
        response_fill <= 1'b0;
      end
      if (beat_taken) begin
        if (tb_ctx != response_ctx || (!tb_last && response_complete)) begin
          tb_error <= 1'b1;
        end
        if (tb_last) begin
          response_due <= 1'b0;
          if (response_received + 8'd1 != response_total) begin
            tb_error <= 1'b1;
          end
          if (response_received + 8'd1 < response_total) begin
            response_fill <= 1'b1;
          end
        end
      end
    end
  end

  // Hold response words in the raw register, then in the spare register behind it
  assign raw_free = !raw_valid || raw_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (raw_free) begin
      raw_valid <= spare_valid || raw_push;
      spare_valid <= spare_valid && raw_push;
    end else if (raw_push) begin
      spare_valid <= 1'b1;
    end
  end

  // Move the data apart from the flags, with registers alone in the wide enables
  // A beat can arrive only while the spare register is empty, so the empty spare register takes
  // the port's data in every cycle, and the raw register takes the spare or the beat whenever it
  // is free. What they take without a beat is never marked valid.
  always_ff @(posedge clk) begin
    if (raw_free) begin
      raw_data <= spare_valid ? spare_data : raw_push_data;
    end
    if (!spare_valid) begin
      spare_data <= raw_push_data;
    end
  end

  // Generate the block's words, realigned to its first bit, whenever the
  // word stage can take one
  assign tb_step = tb_left > 14'd64 ? 7'd64 : tb_left[6:0];

  always_comb begin
    raw_take = 1'b0;
    emit = 1'b0;
    if (state == SEGMENT_RUN && word_accept && word_index < word_count) begin
      if (tb_done) begin
        emit = 1'b1;
      end else if (!held_valid) begin
        raw_take = raw_valid;
      end else if (raw_pending) begin
        raw_take = raw_valid;
        emit = raw_valid;
      end else begin
        emit = 1'b1;
      end
    end
  end

  // Decode the block's bit offset into one-hot byte and bit selects
  always_ff @(posedge clk) begin
    if (state == SEGMENT_SIZE) begin
      shift_bytes <= 8'd1 << position[5:3];
      shift_bits <= 8'd1 << position[2:0];
    end
  end

  // Shift the raw word in whether or not it is taken, by bytes and then by bits
  // Once the fetched words are used up, the block's last bits lie in held, and the mask clears
  // whatever the shift brings in from raw_data.
  assign joined = {raw_data, held};

  always_comb begin
    byte_shifted = '0;
    for (int step = 0; step < 8; step++) begin
      byte_shifted = byte_shifted | ({71{shift_bytes[step]}} & joined[8 * step +: 71]);
    end
    aligned = '0;
    for (int step = 0; step < 8; step++) begin
      aligned = aligned | ({64{shift_bits[step]}} & byte_shifted[step +: 64]);
    end
  end

  // Keep whole words, and the first bits of the last one
  assign tb_mask = {64{tb_left[13:6] != 8'd0}} | ~(64'hFFFF_FFFF_FFFF_FFFF << tb_left[5:0]);

  // Keep the ends of the fetched words and of the block's bits as flags, off the accept path
  always_ff @(posedge clk) begin
    if (state == SEGMENT_PLAN) begin
      word_index <= '0;
      held_valid <= 1'b0;
      raw_consumed <= '0;
      raw_pending <= tb_bits != 14'd0;
      tb_left <= tb_bits;
      tb_done <= tb_bits == 14'd0;
    end else begin
      if (raw_take) begin
        held <= raw_data;
        held_valid <= 1'b1;
        raw_consumed <= raw_consumed + 8'd1;
        raw_pending <= raw_consumed + 8'd1 < fetch_count;
      end
      if (emit) begin
        word_index <= word_index + 8'd1;
        tb_left <= tb_left - {7'd0, tb_step};
        tb_done <= tb_left <= 14'd64;
      end
    end
  end

  // Walk the bits after the last whole data word of the block. The rest of
  // the data goes through the CRCs in bytes and bits, then each parity field
  // is written after it.
  assign word_full = cursor == 7'd0 && word_tb_bits == 7'd64;
  assign data_left = cursor < word_tb_bits;
  assign parity_phase = !data_left && (tail_phase == TAIL_TB_PARITY || tail_phase == TAIL_CB_PARITY);
  assign parity_stream = parity_bits(tail_phase == TAIL_TB_PARITY ? tb_remainder : cb_remainder);
  assign parity_crc = tail_phase == TAIL_TB_PARITY && multiple;
  assign byte_aligned = cursor[2:0] == 3'd0 && !cursor[6];
  assign cursor_lane = cursor[5:3];
  assign data_byte = word_data[{cursor_lane, 3'd0} +: 8];
  assign data_bit = word_data[cursor[5:0]];

  always_comb begin
    word_leave = 1'b0;
    step_byte = 1'b0;
    step_bit = 1'b0;
    step_byte_data = data_byte;
    step_bit_data = data_bit;
    if (word_valid && !queue_full) begin
      word_leave = leave_ready;
    end
    if (word_valid && !word_full && cursor != 7'd64) begin
      if (data_left) begin
        step_byte = byte_aligned && word_tb_bits - cursor >= 7'd8;
        step_bit = !step_byte;
      end
      if (parity_phase) begin
        step_byte = byte_aligned && parity_index[2:0] == 3'd0 && parity_length - parity_index >= 5'd8;
        step_bit = !step_byte;
        step_byte_data = parity_stream[{parity_index[4:3], 3'd0} +: 8];
        step_bit_data = parity_stream[parity_index];
      end
    end
  end

  // Add parity bits by OR, because every bit from the cursor up is still zero
  // The byte goes through a fixed lane select. Yosys writes a part-select at a variable base out
  // as one that starts below bit 0, which Verilator reads as zero for every lane above the first.
  always_comb begin
    parity_write = '0;
    for (int lane = 0; lane < 8; lane++) begin
      if (step_byte && cursor_lane == lane[2:0]) begin
        parity_write[8 * lane +: 8] = step_byte_data;
      end
    end
    for (int index = 0; index < 64; index++) begin
      if (step_bit && cursor[5:0] == index[5:0]) begin
        parity_write[index] = step_bit_data;
      end
    end
  end

  // Accept a generated word when the stage is empty or its word leaves
  assign word_accept = !word_valid || word_leave;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (word_accept) begin
      word_valid <= emit;
      word_data <= aligned & tb_mask;
      word_tb_bits <= tb_step;
      word_last <= word_index + 8'd1 == word_count;
    end else if (parity_phase) begin
      word_data <= word_data | parity_write;
    end
  end

  // Move to the parity fields once the data of the block has ended
  always_comb begin
    cursor_next = cursor;
    phase_next = tail_phase;
    index_next = parity_index;
    if (word_accept) begin
      cursor_next = '0;
    end else if (step_byte) begin
      cursor_next = cursor + 7'd8;
    end else if (step_bit) begin
      cursor_next = cursor + 7'd1;
    end
    if (state == SEGMENT_PLAN) begin
      phase_next = TAIL_DATA;
      index_next = '0;
    end else if (word_valid && !word_accept) begin
      if (tail_phase == TAIL_DATA && !data_left) begin
        if (final_block) begin
          phase_next = TAIL_TB_PARITY;
        end else if (multiple) begin
          phase_next = TAIL_CB_PARITY;
        end else begin
          phase_next = TAIL_DONE;
        end
        index_next = '0;
      end
      if (parity_phase && (step_byte || step_bit)) begin
        if (parity_index + (step_byte ? 5'd8 : 5'd1) == parity_length) begin
          if (tail_phase == TAIL_TB_PARITY && multiple) begin
            phase_next = TAIL_CB_PARITY;
          end else begin
            phase_next = TAIL_DONE;
          end
          index_next = '0;
        end else begin
          index_next = parity_index + (step_byte ? 5'd8 : 5'd1);
        end
      end
    end
  end

  // Decide a cycle ahead whether the word is complete and can leave
  always_ff @(posedge clk) begin
    cursor <= cursor_next;
    tail_phase <= phase_next;
    parity_index <= index_next;
    if (word_accept) begin
      leave_ready <= tb_step == 7'd64 || (tb_step == 7'd0 && tail_phase == TAIL_DONE);
    end else begin
      leave_ready <= word_full || cursor_next == 7'd64 || (cursor_next >= word_tb_bits && phase_next == TAIL_DONE);
    end
  end

  assign parity_length = tail_phase == TAIL_TB_PARITY && short_crc ? 5'd16 : 5'd24;

  // Run CRC24A or CRC16 over the transport-block bits of every block
  ulbp_crc_step #(
    .STEP             (64),
    .LONG_POLYNOMIAL  (24'h864CFB),
    .SHORT_POLYNOMIAL (16'h1021)
  ) u_tb_word_crc (
    .remainder      (tb_remainder),
    .data           (word_data),
    .short_select   (short_crc),
    .next_remainder (tb_word_next)
  );

  ulbp_crc_step #(
    .STEP             (8),
    .LONG_POLYNOMIAL  (24'h864CFB),
    .SHORT_POLYNOMIAL (16'h1021)
  ) u_tb_byte_crc (
    .remainder      (tb_remainder),
    .data           (step_byte_data),
    .short_select   (short_crc),
    .next_remainder (tb_byte_next)
  );

  ulbp_crc_step #(
    .STEP             (1),
    .LONG_POLYNOMIAL  (24'h864CFB),
    .SHORT_POLYNOMIAL (16'h1021)
  ) u_tb_bit_crc (
    .remainder      (tb_remainder),
    .data           (step_bit_data),
    .short_select   (short_crc),
    .next_remainder (tb_bit_next)
  );

  always_ff @(posedge clk) begin
    if (request_taken) begin
      tb_remainder <= request_first[choice] ? 24'd0 : slot_remainder[{choice, request_slot[choice]}];
    end else if (data_left) begin
      if (word_leave && word_full) begin
        tb_remainder <= tb_word_next;
      end else if (step_byte) begin
        tb_remainder <= tb_byte_next;
      end else if (step_bit) begin
        tb_remainder <= tb_bit_next;
      end
    end
  end

  // Run CRC24B over the code block's share of b
  ulbp_crc_step #(
    .STEP             (64),
    .LONG_POLYNOMIAL  (24'h800063),
    .SHORT_POLYNOMIAL (16'h0000)
  ) u_cb_word_crc (
    .remainder      (cb_remainder),
    .data           (word_data),
    .short_select   (1'b0),
    .next_remainder (cb_word_next)
  );

  ulbp_crc_step #(
    .STEP             (8),
    .LONG_POLYNOMIAL  (24'h800063),
    .SHORT_POLYNOMIAL (16'h0000)
  ) u_cb_byte_crc (
    .remainder      (cb_remainder),
    .data           (step_byte_data),
    .short_select   (1'b0),
    .next_remainder (cb_byte_next)
  );

  ulbp_crc_step #(
    .STEP             (1),
    .LONG_POLYNOMIAL  (24'h800063),
    .SHORT_POLYNOMIAL (16'h0000)
  ) u_cb_bit_crc (
    .remainder      (cb_remainder),
    .data           (step_bit_data),
    .short_select   (1'b0),
    .next_remainder (cb_bit_next)
  );

  always_ff @(posedge clk) begin
    if (state == SEGMENT_PLAN) begin
      cb_remainder <= '0;
    end else if (multiple && (data_left || parity_crc)) begin
      if (word_leave && word_full) begin
        cb_remainder <= cb_word_next;
      end else if (step_byte) begin
        cb_remainder <= cb_byte_next;
      end else if (step_bit) begin
        cb_remainder <= cb_bit_next;
      end
    end
  end

  // Queue words for the LDPC encoder
  assign queue_full = queue_count == 2'd2;
  assign queue_read = cb_valid && cb_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_write_pointer <= 1'b0;
      queue_read_pointer <= 1'b0;
    end else begin
      queue_count <= queue_count + {1'b0, word_leave} - {1'b0, queue_read};
      if (word_leave) begin
        queue_write_pointer <= !queue_write_pointer;
      end
      if (queue_read) begin
        queue_read_pointer <= !queue_read_pointer;
      end
    end
  end

  // Write the held word into the free entry in every cycle, so that word_leave stays off the
  // wide enable. The pointer moves only when the word leaves.
  always_ff @(posedge clk) begin
    if (!queue_full) begin
      queue_data[queue_write_pointer] <= word_data;
    end
  end

  // Reset the last flags, so that cb_last is known while cb_valid is low
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_last <= '0;
    end else if (word_leave) begin
      queue_last[queue_write_pointer] <= word_last;
    end
  end

  assign cb_valid = rst_n && queue_count != 2'd0;
  assign cb_data = queue_data[queue_read_pointer];
  assign cb_last = queue_last[queue_read_pointer];
  assign cb_ctx = ctx;
  assign cb_info = {bg, zc};

endmodule
