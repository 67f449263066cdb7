// UCI stream fetch from the slot

module ulbp_uci_fetch (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             init,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0][7:0]  first_entry,
  input  logic [2:0][7:0]  end_entry,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0][8:0]  first_index,
  input  logic [2:0][6:0]  first_offset,
  input  logic             ring,
  input  logic [2:0][7:0]  ring_base,
  input  logic [2:0][9:0]  written,
  input  logic             run,
  input  logic             consume,
  input  logic [2:0][6:0]  consume_bits,
  input  logic [2:0][6:0]  next_bits,
  output logic             available,
  output logic [2:0][63:0] window,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [7:0]       rd_addr,
  input  logic             rd_data_valid,
  input  logic [127:0]     rd_data
);

  // Four entries a stream hide about six cycles of slot read latency at full rate
  localparam int DEPTH = 4;

  logic [2:0][DEPTH-1:0][127:0] entry;
  logic [2:0][1:0] head;
  logic [2:0][1:0] tail;
  logic [2:0][2:0] filled;
  logic [2:0][2:0] pending;
  logic [2:0][6:0] offset;
  logic [2:0][9:0] next_index;

  // Streams of the reads in flight, in order
  logic [15:0][1:0] order;
  logic [3:0]  order_head;
  logic [3:0]  order_tail;
  logic [4:0]  discard;
  logic [4:0]  in_flight;
  logic [1:0]  request_stream;
  logic [1:0]  turn;

  logic [2:0]  wants;
  logic        choose;
  logic [1:0]  chosen;
  logic [9:0]  chosen_index;
  logic [7:0]  chosen_address;
  logic        chosen_valid;
  logic        accepted;
  logic        returned;
  logic [1:0]  return_stream;
  logic [2:0][7:0] need_total;
  logic [2:0][2:0] filled_next;
  logic [2:0][6:0] offset_next;
  logic [2:0]  next_available;
  logic [2:0][63:0] low_half;
  logic [2:0][63:0] high_half;

  // Take 64 bits from a pair at an offset, largest step first so that unused bits fall away
  function automatic logic [63:0] take_window(input logic [127:0] pair, input logic [5:0] amount);
    logic [127:0] result;
    result = pair;
    for (int k = 5; k >= 0; k--) begin
      for (int i = 0; i < 128; i++) begin
        if (amount[k]) begin
          result[i] = (i + (1 << k) < 128) ? result[(i + (1 << k)) % 128] : 1'b0;
        end
      end
    end
    return result[63:0];
  endfunction

  // Extract each stream's next 64 bits from the two halves at the offset
  // Copy each stream's entries and offset before a select, because Icarus rejects a variable index followed by a second select.
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      logic [DEPTH-1:0][127:0] stream_entry;
      logic [127:0] head_entry;
      logic [127:0] following_entry;
      logic [6:0] stream_offset;
      stream_entry = entry[s];
      head_entry = stream_entry[head[s]];
      following_entry = stream_entry[head[s] + 2'd1];
      stream_offset = offset[s];
      low_half[s] = stream_offset[6] ? head_entry[127:64] : head_entry[63:0];
      high_half[s] = stream_offset[6] ? following_entry[63:0] : head_entry[127:64];
      window[s] = take_window({high_half[s], low_half[s]}, stream_offset[5:0]);
      need_total[s] = 8'(offset[s]) + 8'(consume_bits[s]);
    end
  end


  // Pick a stream with room whose next entry is in the slot, round robin
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      wants[s] = run && (filled[s] + pending[s] < 3'(DEPTH)) && next_index[s] < written[s];
    end
    chosen_valid = 1'b0;
    chosen = 2'd0;
    for (int k = 2; k >= 0; k--) begin
      if (wants[(32'(turn) + 32'(k)) % 3]) begin
        chosen_valid = 1'b1;
        chosen = 2'((32'(turn) + 32'(k)) % 3);
      end
    end
  end

  // Place the chosen stream's entry in its ring
  assign chosen_index = next_index[chosen];
  assign chosen_address = ring_base[chosen] + (ring ? {4'd0, chosen_index[3:0]} : chosen_index[7:0]);

  assign accepted = rd_valid && rd_ready;
  assign choose = (!rd_valid || rd_ready) && chosen_valid && !clear && !init;
  assign returned = rd_data_valid && discard == 5'd0;
  assign return_stream = order[order_head];

  // Check a cycle ahead that the next pass finds its bits, from the next entry counts and offsets
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      logic freed;
      logic arrived;
      freed = consume && need_total[s] >= 8'd128;
      arrived = returned && return_stream == 2'(s);
      filled_next[s] = filled[s] + (arrived ? 3'd1 : 3'd0) - (freed ? 3'd1 : 3'd0);
      offset_next[s] = consume ? 7'(need_total[s]) : offset[s];
      next_available[s] = next_bits[s] == 7'd0 || {1'b0, filled_next[s], 7'd0} >= 11'(8'(offset_next[s]) + 8'(next_bits[s]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      filled <= '0;
      pending <= '0;
      offset <= '0;
      next_index <= '0;
      order_head <= 4'd0;
      order_tail <= 4'd0;
      discard <= 5'd0;
      in_flight <= 5'd0;
      rd_valid <= 1'b0;
      rd_addr <= 8'd0;
      request_stream <= 2'd0;
      turn <= 2'd0;
      available <= 1'b0;
    end else if (clear || init) begin
      available <= 1'b0;
      // Drop the buffers and discard the returns of reads already accepted
      discard <= discard + in_flight + (accepted ? 5'd1 : 5'd0) - (rd_data_valid ? 5'd1 : 5'd0);
      in_flight <= 5'd0;
      order_head <= 4'd0;
      order_tail <= 4'd0;
      rd_valid <= 1'b0;
      head <= '0;
      tail <= '0;
      filled <= '0;
      pending <= '0;
      turn <= 2'd0;
      if (init) begin
        offset <= first_offset;
        for (int s = 0; s < 3; s++) begin
          next_index[s] <= 10'(first_index[s]);
        end
      end
    end else begin
      available <= &next_available;

      // Issue a read
      if (choose) begin
        rd_valid <= 1'b1;
        rd_addr <= chosen_address;
        request_stream <= chosen;
        next_index[chosen] <= chosen_index + 10'd1;
        turn <= (chosen == 2'd2) ? 2'd0 : chosen + 2'd1;
      end else if (accepted) begin
        rd_valid <= 1'b0;
      end

      if (accepted) begin
        order_tail <= order_tail + 4'd1;
      end

      if (rd_data_valid && discard != 5'd0) begin
        discard <= discard - 5'd1;
      end

      if (returned) begin
        order_head <= order_head + 4'd1;
        tail[return_stream] <= tail[return_stream] + 2'd1;
      end

      in_flight <= in_flight + (accepted ? 5'd1 : 5'd0) - (returned ? 5'd1 : 5'd0);

      // Account entries per stream
      for (int s = 0; s < 3; s++) begin
        logic requested;
        requested = choose && chosen == 2'(s);
        filled[s] <= filled_next[s];
        pending[s] <= pending[s] + (requested ? 3'd1 : 3'd0) - (returned && return_stream == 2'(s) ? 3'd1 : 3'd0);
        offset[s] <= offset_next[s];
        if (consume && need_total[s] >= 8'd128) begin
          head[s] <= head[s] + 2'd1;
        end
      end
    end
  end

  // Write returned entries and the order of reads, read only where counted valid
  always_ff @(posedge clk) begin
    for (int s = 0; s < 3; s++) begin
      logic [DEPTH-1:0][127:0] stream_entry;
      stream_entry = entry[s];
      for (int e = 0; e < DEPTH; e++) begin
        if (returned && return_stream == 2'(s) && tail[s] == 2'(e)) begin
          stream_entry[e] = rd_data;
        end
      end
      entry[s] <= stream_entry;
    end
    if (accepted) begin
      order[order_tail] <= request_stream;
    end
  end

endmodule
