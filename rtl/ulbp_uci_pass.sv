// Resource-element pass sequencer

module ulbp_uci_pass #(
  parameter int LANES = 64,
  parameter int CW = $clog2(LANES) + 1
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          init,
  input  logic          clear,
  input  logic [3:0]    init_symbol,
  input  logic [16:0]   init_position,
  input  logic          enable,
  input  logic [16:0]   symbol_bits,
  input  logic [13:0]   symbol_used,
  input  logic [13:0]   symbol_dmrs,
  output logic          issue,
  output logic [CW-1:0] origin,
  output logic [CW-1:0] boundary,
  output logic [CW-1:0] finish,
  output logic [3:0]    current_symbol,
  output logic [3:0]    next_symbol,
  output logic [1:0]    kind,
  output logic          complete,
  output logic          last,
  output logic [3:0]    end_symbol,
  output logic [16:0]   end_position
);

  localparam logic [1:0] STAY = 2'd0;
  localparam logic [1:0] NEXT = 2'd1;
  localparam logic [1:0] FRESH = 2'd2;

  logic          running;
  logic [16:0]   position;
  logic [16:0]   remaining;

  logic [CW-1:0] room;
  logic          fits;
  logic          has_next;
  logic          has_after;
  logic [3:0]    after_symbol;
  logic [16:0]   next_bits;
  logic [16:0]   after_bits;
  logic [17:0]   second_end;
  logic [16:0]   end_remaining;
  logic [CW-1:0] end_origin;
  logic          end_running;

  // Bits of a symbol with data
  function automatic logic [16:0] symbol_length(input logic [3:0] index);
    if (!symbol_used[index]) begin
      return 17'd0;
    end
    return symbol_dmrs[index] ? {1'b0, symbol_bits[16:1]} : symbol_bits;
  endfunction

  // First symbol with data after a given one
  function automatic logic [4:0] used_after(input logic [3:0] index);
    logic [4:0] found;
    found = 5'd0;
    for (int l = 13; l >= 0; l--) begin
      if (symbol_used[l] && 4'(l) > index) begin
        found = {1'b1, 4'(l)};
      end
    end
    return found;
  endfunction

  assign room = CW'(LANES) - origin;
  assign fits = remaining <= 17'(room);
  assign {has_next, next_symbol} = used_after(current_symbol);
  assign {has_after, after_symbol} = used_after(next_symbol);
  assign next_bits = symbol_length(next_symbol);
  assign after_bits = symbol_length(after_symbol);
  assign second_end = 18'(boundary) + 18'(next_bits);

  // Cut the pass at the slice end or after the second symbol
  always_comb begin
    boundary = origin + CW'(remaining);
    finish = CW'(LANES);
    kind = STAY;
    complete = 1'b1;
    last = 1'b0;
    end_symbol = current_symbol;
    end_position = position + 17'(room);
    end_remaining = remaining - 17'(room);
    end_origin = '0;
    end_running = 1'b1;
    if (!fits) begin
      boundary = CW'(LANES);
    end else if (!has_next) begin
      finish = boundary;
      kind = FRESH;
      last = 1'b1;
      end_running = 1'b0;
    end else if (boundary == CW'(LANES)) begin
      kind = FRESH;
      end_symbol = next_symbol;
      end_position = 17'd0;
      end_remaining = next_bits;
    end else if (second_end > 18'(LANES)) begin
      kind = NEXT;
      end_symbol = next_symbol;
      end_position = 17'(CW'(LANES) - boundary);
      end_remaining = next_bits - 17'(CW'(LANES) - boundary);
    end else begin
      kind = FRESH;
      finish = CW'(second_end);
      end_symbol = after_symbol;
      end_position = 17'd0;
      end_remaining = after_bits;
      if (!has_after) begin
        last = 1'b1;
        end_running = 1'b0;
      end else if (second_end != 18'(LANES)) begin
        complete = 1'b0;
        end_origin = CW'(second_end);
      end
    end
  end

  assign issue = running && enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      origin <= '0;
      current_symbol <= 4'd0;
      position <= 17'd0;
      remaining <= 17'd0;
    end else if (init) begin
      running <= 1'b1;
      origin <= '0;
      current_symbol <= init_symbol;
      position <= init_position;
      remaining <= symbol_length(init_symbol) - init_position;
    end else if (clear) begin
      running <= 1'b0;
    end else if (issue) begin
      running <= end_running;
      origin <= end_origin;
      current_symbol <= end_symbol;
      position <= end_position;
      remaining <= end_remaining;
    end
  end

endmodule
