// Engine UCI fetch

module ulbp_engine_fetch (
  input  logic             clk,
  input  logic             rst_n,

  // Fetch job for one context
  input  logic             job_valid,
  output logic             job_ready,
  input  logic [4:0]       job_ctx,
  input  logic             job_slot,
  input  logic [7:0]       job_base,
  input  logic [15:0]      job_ack,
  input  logic [15:0]      job_csi1,
  input  logic [15:0]      job_csi2,
  input  logic             job_restore,
  input  logic             job_pieces_valid,
  input  logic [2:0][1:0]  job_pieces,
  output logic             busy,
  output logic             done,
  output logic             done_slot,
  output logic [2:0][1:0]  pieces,

  // Refill from the multiplexer's committed counts
  input  logic             refill_enable,
  input  logic [2:0][15:0] committed,

  // Ring layout and written entries, for the multiplexer's reads
  output logic             ring,
  output logic [2:0][7:0]  ring_base,
  output logic [2:0][9:0]  written,

  // UCI port
  output logic             uci_req_valid,
  input  logic             uci_req_ready,
  output logic [4:0]       uci_req_ctx,
  output logic [1:0]       uci_req_stream,
  output logic [10:0]      uci_req_offset,
  output logic [11:0]      uci_req_data,
  input  logic             uci_valid,
  input  logic [31:0]      uci_data,
  input  logic             uci_last,

  // Slot writes
  output logic             write_valid,
  output logic             write_slot,
  output logic [7:0]       write_address,
  output logic [127:0]     write_data,
  input  logic             write_grant
);

  typedef enum logic [2:0] {
    FETCH_IDLE,
    FETCH_PLAN,
    FETCH_SELECT,
    FETCH_REQUEST,
    FETCH_RECEIVE,
    FETCH_FILL,
    FETCH_DRAIN
  } fetch_t;

  fetch_t           state;
  logic [4:0]       ctx;
  logic             slot;
  logic [7:0]       base;
  logic             restore;
  logic [1:0]       stream;
  logic [2:0][11:0] stream_words;
  logic [2:0][9:0]  stream_entries;
  logic [10:0]      entry_sum;
  logic             overflow;
  logic [2:0]       more;
  logic [2:0]       in_flight;
  logic [2:0][9:0]  entries_written;
  logic [7:0]       entry_address;
  logic [2:0][6:0]  requested;
  logic [2:0][5:0]  committed_pieces;
  logic [2:0]       due;
  logic             due_any;
  logic [1:0]       due_stream;
  logic [1:0]       due_turn;
  logic [6:0]       due_requested;
  logic [2:0][6:0]  restored;
  logic             refill;
  logic             restore_pending;
  logic [11:0]      words;
  logic [11:0]      received;
  logic [9:0]       entry;
  logic [9:0]       entry_end;
  logic [1:0]       lane;
  logic [95:0]      entry_data;
  logic [11:0]      due_words;
  logic             entry_complete;
  logic             beat_used;

  assign job_ready = state == FETCH_IDLE;
  assign busy = state != FETCH_IDLE;
  assign beat_used = uci_valid && received < words;
  assign entry_complete = beat_used && lane == 2'd3;

  assign uci_req_valid = state == FETCH_REQUEST;
  assign uci_req_ctx = ctx;
  assign uci_req_stream = stream;
  assign uci_req_data = words;
  assign write_slot = slot;

  // Count the entries of each stream and whether all fit after the codeword
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      logic [11:0] count;
      count = stream_words[s];
      stream_entries[s] = 10'(count[11:2]) + 10'(count[1:0] != 2'd0);
      more[s] = {requested[s], 5'd0} < count;
    end
    entry_sum = 11'(stream_entries[0]) + 11'(stream_entries[1]) + 11'(stream_entries[2]);
    overflow = 11'(base) + entry_sum > 11'd256;
  end

  // Address the next entry of the stream in its place
  assign entry_address = ring_base[stream] + (ring ? {4'd0, entry[3:0]} : entry[7:0]);

  // Count the entries of each stream in the slot, registered for the multiplexer's reads
  // The stream being fetched counts every entry before the next one. An entry whose write still
  // waits counts too, because the slot serves a waiting UCI write before any UCI read. A resumed
  // ring context has no entries until its pieces are restored. The count only grows while a
  // context runs, so the registered copy can hold a read back but never lets one out early.
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      in_flight[s] = stream == 2'(s) && (state == FETCH_REQUEST || state == FETCH_RECEIVE || state == FETCH_FILL);
      if (restore_pending) begin
        entries_written[s] = '0;
      end else if (in_flight[s]) begin
        entries_written[s] = entry;
      end else if (more[s]) begin
        entries_written[s] = {requested[s], 3'd0};
      end else begin
        entries_written[s] = stream_entries[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
    end else begin
      written <= entries_written;
    end
  end

  // Keep the pieces requested modulo 4 for the record, and restore them from it
  // The pieces requested run at most two ahead of the piece that holds the first uncommitted
  // bit, so the two saved bits recover the count.
  // Copy each count before a select, because Icarus rejects a variable index followed by a second select.
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      logic [6:0] count;
      logic [5:0] held;
      count = requested[s];
      held = committed_pieces[s];
      pieces[s] = count[1:0];
      restored[s] = 7'(held) + 7'(2'(count[1:0] - held[1:0]));
    end
  end

  // Pick a stream with a piece due, round robin from the one after the last piece
  always_comb begin
    due_any = due != 3'b000;
    due_stream = 2'd0;
    for (int k = 2; k >= 0; k--) begin
      if (due[(32'(due_turn) + 32'(k)) % 3]) begin
        due_stream = 2'((32'(due_turn) + 32'(k)) % 3);
      end
    end
    due_requested = requested[due_stream];
    due_words = stream_words[due_stream];
  end

  // Find due pieces a cycle ahead, from the committed counts of the cycle before
  // A piece is due once its ring half holds no bit that the port register still lacks, and the
  // late count can only hold a piece back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      committed_pieces <= '0;
      due <= '0;
    end else begin
      for (int s = 0; s < 3; s++) begin
        committed_pieces[s] <= 6'(committed[s] >> 10);
        due[s] <= refill_enable && ring && !restore_pending
               && requested[s] <= 7'(committed_pieces[s]) + 7'd1
               && more[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= FETCH_IDLE;
      ctx <= '0;
      slot <= 1'b0;
      base <= '0;
      restore <= 1'b0;
      stream <= '0;
      stream_words <= '0;
      requested <= '0;
      refill <= 1'b0;
      due_turn <= '0;
      restore_pending <= 1'b0;
      ring <= 1'b0;
      ring_base <= '0;
      words <= '0;
      uci_req_offset <= '0;
      received <= '0;
      entry <= '0;
      entry_end <= '0;
      lane <= '0;
      entry_data <= '0;
      write_valid <= 1'b0;
      write_address <= '0;
      write_data <= '0;
      done <= 1'b0;
      done_slot <= 1'b0;
    end else begin
      done <= 1'b0;

      // Retire a granted write
      if (write_valid && write_grant) begin
        write_valid <= 1'b0;
      end

      // Restore the pieces of a resumed ring context once its committed counts are in
      if (restore_pending && refill_enable) begin
        requested <= restored;
        restore_pending <= 1'b0;
      end

      case (state)
        FETCH_IDLE: begin
          if (job_valid) begin
            // Keep the context's sizes, because a preemption replaces the descriptor while the
            // first requests of this job may still be running
            ctx <= job_ctx;
            slot <= job_slot;
            base <= job_base;
            restore <= job_restore;
            stream_words[0] <= 12'(job_ack[15:5]) + 12'(job_ack[4:0] != 5'd0);
            stream_words[1] <= 12'(job_csi1[15:5]) + 12'(job_csi1[4:0] != 5'd0);
            stream_words[2] <= 12'(job_csi2[15:5]) + 12'(job_csi2[4:0] != 5'd0);
            restore_pending <= 1'b0;
            state <= FETCH_PLAN;
          end else if (due_any && refill_enable) begin
            stream <= due_stream;
            uci_req_offset <= {due_requested[5:0], 5'd0};
            words <= (due_requested < 7'(due_words[11:5])) ? 12'd32 : 12'(due_words[4:0]);
            entry <= {1'b0, due_requested[5:0], 3'd0};
            requested[due_stream] <= due_requested + 7'd1;
            due_turn <= (due_stream == 2'd2) ? 2'd0 : due_stream + 2'd1;
            refill <= 1'b1;
            state <= FETCH_REQUEST;
          end
        end

        // Lay out the UCI region: whole streams when they fit, else a ring of 16 entries each
        // A whole-layout stream counts as all pieces requested, so that its entries count in full.
        FETCH_PLAN: begin
          ring <= overflow;
          ring_base[0] <= base;
          if (overflow) begin
            ring_base[1] <= base + 8'd16;
            ring_base[2] <= base + 8'd32;
          end else begin
            ring_base[1] <= base + 8'(stream_entries[0]);
            ring_base[2] <= base + 8'(stream_entries[0]) + 8'(stream_entries[1]);
          end

          // Take a resumed context's streams as the slot holds them
          if (restore) begin
            for (int s = 0; s < 3; s++) begin
              if (!overflow) begin
                requested[s] <= 7'd64;
              end else if (job_pieces_valid) begin
                requested[s] <= {5'd0, job_pieces[s]};
              end else begin
                requested[s] <= (stream_words[s] > 12'd32) ? 7'd2 : 7'(stream_words[s] != '0);
              end
            end
            restore_pending <= overflow;
            state <= FETCH_IDLE;
          end else begin
            requested <= '0;
            stream <= '0;
            state <= FETCH_SELECT;
          end
        end

        // Request each stream from word 0, at most two pieces in the ring layout
        FETCH_SELECT: begin
          if (stream == 2'd3) begin
            state <= FETCH_DRAIN;
          end else if (stream_words[stream] == '0) begin
            stream <= stream + 2'd1;
          end else begin
            uci_req_offset <= '0;
            words <= (ring && stream_words[stream] > 12'd64) ? 12'd64 : stream_words[stream];
            entry <= '0;
            if (!ring) begin
              requested[stream] <= 7'd64;
            end else begin
              requested[stream] <= (stream_words[stream] > 12'd32) ? 7'd2 : 7'd1;
            end
            refill <= 1'b0;
            state <= FETCH_REQUEST;
          end
        end

        FETCH_REQUEST: begin
          received <= '0;
          lane <= '0;
          entry_data <= '0;
          entry_end <= entry + 10'(words[11:2]) + 10'(words[1:0] != 2'd0);
          if (uci_req_ready) begin
            state <= FETCH_RECEIVE;
          end
        end

        // Pack words into entries, dropping beats beyond the request
        FETCH_RECEIVE: begin
          if (beat_used) begin
            received <= received + 12'd1;
            lane <= lane + 2'd1;
            // Write each lane by a constant select, because a variable part-select
            // written back by Yosys reads as zero above lane 0 in the mutant netlist
            // The fourth beat goes straight into the write, so the entry keeps three lanes.
            for (int index = 0; index < 3; index++) begin
              if (lane == index[1:0]) begin
                entry_data[32 * index +: 32] <= uci_data;
              end
            end
            if (entry_complete) begin
              write_valid <= 1'b1;
              write_address <= entry_address;
              write_data <= {uci_data, entry_data};
              entry <= entry + 10'd1;
              entry_data <= '0;
            end
          end
          if (uci_valid && uci_last) begin
            state <= FETCH_FILL;
          end
        end

        // Write the partial entry and those a short response left out
        FETCH_FILL: begin
          if (!write_valid || write_grant) begin
            if (entry != entry_end) begin
              write_valid <= 1'b1;
              write_address <= entry_address;
              write_data <= {32'd0, entry_data};
              entry <= entry + 10'd1;
              entry_data <= '0;
            end else if (refill) begin
              state <= FETCH_IDLE;
            end else begin
              stream <= stream + 2'd1;
              state <= FETCH_SELECT;
            end
          end
        end

        FETCH_DRAIN: begin
          if (!write_valid || write_grant) begin
            done <= 1'b1;
            done_slot <= slot;
            state <= FETCH_IDLE;
          end
        end

        default: state <= FETCH_IDLE;
      endcase
    end
  end

endmodule
