// UCI pattern generator of one level

module ulbp_uci_pattern #(
  parameter int LANES = 64,
  parameter int CW = $clog2(LANES) + 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             init,
  input  logic [16:0]      init_distance,
  input  logic [16:0]      init_end,
  input  logic             advance,
  input  logic [CW-1:0]    origin,
  input  logic [CW-1:0]    length,
  input  logic [CW-1:0]    boundary,
  input  logic [1:0]       kind,
  input  logic [1:0]       current_mode,
  input  logic [1:0]       next_mode,
  input  logic [5:0]       bits_per_re,
  input  logic [16:0]      period,
  input  logic [16:0]      run_end,
  input  logic [LANES-1:0] pattern,
  output logic [LANES-1:0] mask
);

  localparam logic [1:0] WHOLE = 2'd1;
  localparam logic [1:0] RUNS = 2'd2;
  localparam logic [1:0] STAY = 2'd0;
  localparam logic [1:0] NEXT = 2'd1;

  // Bits to the next run start and to the end of the last run, in the list
  logic [16:0] distance;
  logic [16:0] remaining;

  logic             runs_current;
  logic             runs_next;
  logic [16:0]      shift;
  logic [LANES-1:0] shifted;
  logic [17:0]      tail_sum;
  logic [CW-1:0]    tail;
  logic [16:0]      current_limit;
  logic [CW-1:0]    used;
  logic [16:0]      current_room;
  logic [LANES-1:0] below_origin;
  logic [17:0]      next_end;
  logic [LANES-1:0] below_boundary;
  logic [LANES-1:0] current_part;
  logic [LANES-1:0] next_part;
  logic [LANES-1:0] starts;
  logic [LANES-1:0] later;
  logic [CW-1:0]    used_next;
  logic [16:0]      moved;
  logic [16:0]      next_distance;
  logic [16:0]      next_remaining;

  // Lanes below a bound of 0 to LANES, built as a thermometer one bound bit at a time
  function automatic logic [LANES-1:0] below(input logic [CW-1:0] bound);
    logic [LANES-1:0] result;
    result = '0;
    result[0] = bound[0];
    for (int k = 1; k < CW - 1; k++) begin
      for (int i = 0; i < (1 << k); i++) begin
        result[(1 << k) + i] = bound[k] && result[i];
        result[i] = bound[k] || result[i];
      end
    end
    return bound[CW-1] ? '1 : result;
  endfunction

  // Clip a bit count to the lanes
  function automatic logic [CW-1:0] clip(input logic [17:0] value);
    return (value > 18'(LANES)) ? CW'(LANES) : CW'(value);
  endfunction

  // Index of the lowest set lane, as a tree of halves
  function automatic logic [CW-2:0] lowest_set(input logic [LANES-1:0] value);
    logic [LANES-1:0]         any;
    logic [LANES-1:0][CW-2:0] index;
    for (int i = 0; i < LANES; i++) begin
      any[i] = value[i];
      index[i] = '0;
    end
    for (int level = 0; level < CW - 1; level++) begin
      for (int node = 0; node < (LANES >> (level + 1)); node++) begin
        index[node] = any[2 * node] ? index[2 * node] : index[2 * node + 1] | (CW-1)'(1 << level);
        any[node] = any[2 * node] || any[2 * node + 1];
      end
    end
    return index[0];
  endfunction

  // Index of the highest set lane, as a tree of halves
  function automatic logic [CW-2:0] highest_set(input logic [LANES-1:0] value);
    logic [LANES-1:0]         any;
    logic [LANES-1:0][CW-2:0] index;
    for (int i = 0; i < LANES; i++) begin
      any[i] = value[i];
      index[i] = '0;
    end
    for (int level = 0; level < CW - 1; level++) begin
      for (int node = 0; node < (LANES >> (level + 1)); node++) begin
        index[node] = any[2 * node + 1] ? index[2 * node + 1] | (CW-1)'(1 << level) : index[2 * node];
        any[node] = any[2 * node] || any[2 * node + 1];
      end
    end
    return index[0];
  endfunction

  assign runs_current = current_mode == RUNS;
  assign runs_next = next_mode == RUNS;

  // Shift the runs to the current phase, or to the boundary when the next symbol holds them
  // The list of the pass runs from lane origin to lane length, and the next symbol starts at the boundary.
  assign shift = runs_current ? distance + 17'(origin) : 17'(boundary);
  assign shifted = (shift >= 17'(LANES)) ? '0 : pattern << shift[CW-2:0];

  // Finish a run that started before the pass
  assign tail_sum = {1'b0, distance} + 18'(bits_per_re);
  assign tail = (tail_sum > {1'b0, period}) ? CW'(tail_sum - {1'b0, period}) : '0;

  assign used = length - origin;
  assign current_room = 17'(boundary - origin);
  assign current_limit = 17'(origin) + ((remaining < current_room) ? remaining : current_room);
  assign below_origin = below(origin);
  assign next_end = 18'(boundary) + {1'b0, run_end};
  assign below_boundary = below(boundary);

  // Mark the current symbol's part, then the next symbol's part
  always_comb begin
    case (current_mode)
      WHOLE: current_part = below_boundary & ~below_origin;
      RUNS: current_part = (shifted | (below(clip(18'(origin) + 18'(tail))) & ~below_origin)) & below(clip({1'b0, current_limit}));
      default: current_part = '0;
    endcase
    case (next_mode)
      WHOLE: next_part = ~below_boundary;
      RUNS: next_part = shifted & ~below_boundary & below(clip(next_end));
      default: next_part = '0;
    endcase
  end

  assign mask = (current_part | next_part) & below(length);

  // Find the next run start past the pass from the run starts in the window
  assign starts = shifted & ~(shifted << 1);
  assign later = starts & ~below(length);

  always_comb begin
    if (period == 17'(bits_per_re)) begin
      // Runs that touch (d = 1) have no gap, and any phase places them alike
      moved = '0;
    end else if (later != '0) begin
      moved = 17'(lowest_set(later)) - 17'(length);
    end else if (starts != '0) begin
      moved = 17'(highest_set(starts)) + period - 17'(length);
    end else begin
      moved = shift - 17'(length);
    end
  end

  // Step the position by the list length of the pass
  assign used_next = length - boundary;

  always_comb begin
    case (kind)
      STAY: begin
        next_distance = runs_current ? moved : '0;
        next_remaining = (remaining > 17'(used)) ? remaining - 17'(used) : '0;
      end
      NEXT: begin
        next_distance = runs_next ? moved : '0;
        next_remaining = (run_end > 17'(used_next)) ? run_end - 17'(used_next) : '0;
      end
      default: begin
        next_distance = '0;
        next_remaining = run_end;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      distance <= '0;
      remaining <= '0;
    end else if (init) begin
      distance <= init_distance;
      remaining <= init_end;
    end else if (advance) begin
      distance <= next_distance;
      remaining <= next_remaining;
    end
  end

endmodule
