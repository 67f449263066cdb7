// Engine code-block request spacing

module ulbp_engine_request_check
  import ulbp_tb_pkg::*;
#(
  parameter int ENGINE = 0
) (
  input logic        clk,
  input logic        rst_n,
  input logic        request_fire,
  input logic        request_small,
  input logic [19:0] e_small
);

  logic        armed;
  logic        fired_before;
  logic        small_before;
  logic [19:0] e_small_before;

  // Check each request against the cycle before it
  // The engine registers the request size one cycle after the flag that selects it, so a request in the
  // cycle after another request, or after the flag or e_small changed, would use a stale size.
  always @(posedge clk) begin
    if (!rst_n) begin
      armed <= 0;
      fired_before <= 0;
    end else begin
      if (request_fire && armed) begin
        engine_requests_checked++;
        if (fired_before) begin
          fail($sformatf("engine %0d: code-block requests in two consecutive cycles", ENGINE));
        end else if (request_small != small_before || e_small != e_small_before) begin
          fail($sformatf("engine %0d: code-block request in the cycle after its size changed", ENGINE));
        end
      end
      armed <= 1;
      fired_before <= request_fire;
      small_before <= request_small;
      e_small_before <= e_small;
    end
  end

endmodule

bind ulbp_engine ulbp_engine_request_check #(.ENGINE(ENGINE)) u_request_check (
  .clk,
  .rst_n,
  .request_fire,
  .request_small,
  .e_small (descriptor.e_small)
);
