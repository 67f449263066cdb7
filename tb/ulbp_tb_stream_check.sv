// Valid/ready rule checker

module ulbp_tb_stream_check
  import ulbp_tb_pkg::*;
(
  input  logic         clk,
  input  logic         sample,
  input  logic         active,
  input  logic [7:0]   port,
  input  logic         valid,
  input  logic         ready,
  input  logic [255:0] payload
);

  logic         waiting;
  logic [255:0] held_payload;
  bit           armed;

  // Check from the first reset on, because the ports hold power-up values until then
  initial begin
    armed = 0;
  end

  // Name the checked port
  function automatic string port_name(input logic [7:0] number);
    case (number)
      0: return "grant";
      1: return "tb_req";
      2: return "tb";
      3: return "cb";
      4: return "cw";
      5: return "uci_req";
      6: return "uci";
      7: return "mod0";
      8: return "mod1";
      9: return "s_axi_aw";
      10: return "s_axi_w";
      11: return "s_axi_b";
      12: return "s_axi_ar";
      13: return "s_axi_r";
      default: return "unknown";
    endcase
  endfunction

  // Check held beats
  always @(posedge clk) begin
    if (!active) begin
      armed = 1;
      waiting <= 0;
    end else if (sample && armed) begin
      if (waiting && !valid) begin
        fail($sformatf("%s: valid fell before a transfer", port_name(port)));
      end else if (waiting && payload != held_payload) begin
        fail($sformatf("%s: payload changed while valid waited for ready", port_name(port)));
      end
      waiting <= valid && !ready;
      held_payload <= payload;
    end
  end

endmodule
