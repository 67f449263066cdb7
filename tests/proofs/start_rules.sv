// Scheduler start rules for one engine

// The rules hold the starts that the scheduler gives one engine to its own conditions: a new
// context only while no context runs, a resume only of the displaced context while none runs,
// and a preemption only of a running context while none is displaced and no end is reported.
// The registers hold the scheduler's view one cycle late, in which it decided the start now seen.
// The engine proof assumes the rules (CHECK = 0), and the scheduler proof asserts them (CHECK = 1).

module start_rules #(
  parameter bit CHECK = 1'b0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start_valid,
  input  logic [1:0] start_kind,
  input  logic [4:0] start_ctx,
  input  logic       done_valid,
  input  logic [4:0] done_ctx,
  output logic       seen_running,
  output logic       seen_displaced,
  output logic [4:0] seen_running_ctx,
  output logic [4:0] seen_displaced_ctx
);

  logic       reset_before = 1'b1;
  logic       done_before = 1'b0;
  logic [4:0] done_ctx_before;
  logic       running = 1'b0;
  logic       displaced = 1'b0;
  logic [4:0] running_ctx;
  logic [4:0] displaced_ctx;
  logic       rule;
  logic       displaced_end;
  logic       view_running;
  logic       view_displaced;
  logic [4:0] view_running_ctx;
  logic [4:0] view_displaced_ctx;

  // Give the view that the engine has seen, which includes every start before this cycle's
  assign seen_running = running && !reset_before;
  assign seen_displaced = displaced && !reset_before;
  assign seen_running_ctx = running_ctx;
  assign seen_displaced_ctx = displaced_ctx;

  // Judge the start against the view in which it was decided
  always_comb begin
    rule = 1'b1;
    if (reset_before) begin
      rule = !start_valid;
    end else if (start_valid) begin
      case (start_kind)
        2'd0: rule = !running && !(displaced && start_ctx == displaced_ctx);
        2'd1: rule = running && !displaced && !done_before && start_ctx != running_ctx;
        2'd2: rule = !running && displaced && start_ctx == displaced_ctx;
        default: rule = 1'b0;
      endcase
    end
  end

  if (CHECK) begin : checked
    always_comb begin
      assert (rule);
    end
  end else begin : assumed
    always_comb begin
      assume (rule);
    end
  end

  // Follow the scheduler's view: the end reported a cycle earlier, then the start
  assign displaced_end = displaced && done_ctx_before == displaced_ctx && !(running && done_ctx_before == running_ctx);

  always_comb begin
    view_running = running;
    view_displaced = displaced;
    view_running_ctx = running_ctx;
    view_displaced_ctx = displaced_ctx;
    if (reset_before) begin
      view_running = 1'b0;
      view_displaced = 1'b0;
    end else begin
      if (done_before && displaced_end) begin
        view_displaced = 1'b0;
      end else if (done_before) begin
        view_running = 1'b0;
      end
      if (start_valid) begin
        case (start_kind)
          2'd0: begin
            view_running = 1'b1;
            view_running_ctx = start_ctx;
          end
          2'd1: begin
            view_displaced = 1'b1;
            view_displaced_ctx = running_ctx;
            view_running_ctx = start_ctx;
          end
          default: begin
            view_running = 1'b1;
            view_displaced = 1'b0;
            view_running_ctx = start_ctx;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    reset_before <= !rst_n;
    done_before <= done_valid;
    done_ctx_before <= done_ctx;
    running <= view_running;
    displaced <= view_displaced;
    running_ctx <= view_running_ctx;
    displaced_ctx <= view_displaced_ctx;
  end

endmodule
