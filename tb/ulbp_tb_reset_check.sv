// Port states in reset and register clock phase

module ulbp_tb_reset_check
  import ulbp_tb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic s_axi_aresetn,
  input  logic reg_clk_phase,
  input  logic grant_ready,
  input  logic tb_ready,
  input  logic cw_ready,
  input  logic uci_ready,
  input  logic tb_req_valid,
  input  logic cb_valid,
  input  logic uci_req_valid,
  input  logic mod0_valid,
  input  logic mod1_valid
);

  int   edges;
  logic core_reset_before;
  logic phase_before;
  bit   stopped;
  int   stopped_edges;
  int   running_edges;
  bit   core_released;

  // Check reg_clk_phase from the first release of rst_n on, because a register reset that powers up asserted
  // stops reg_clk until then
  initial begin
    core_released = 0;
    edges = 0;
    stopped = 0;
    stopped_edges = 0;
    running_edges = 0;
  end

  // List active ports
  function automatic string active_ports();
    string names;
    names = "";
    if (grant_ready) names = {names, " grant_ready"};
    if (tb_ready) names = {names, " tb_ready"};
    if (cw_ready) names = {names, " cw_ready"};
    if (uci_ready) names = {names, " uci_ready"};
    if (tb_req_valid) names = {names, " tb_req_valid"};
    if (cb_valid) names = {names, " cb_valid"};
    if (uci_req_valid) names = {names, " uci_req_valid"};
    if (mod0_valid) names = {names, " mod0_valid"};
    if (mod1_valid) names = {names, " mod1_valid"};
    return names;
  endfunction

  // Check the past cycle
  always @(posedge clk) begin
    if (edges > 0 && core_reset_before && active_ports() != "") begin
      fail($sformatf("core reset: high in reset:%s", active_ports()));
    end
    if (edges > 0 && !core_reset_before && !cw_ready) begin
      fail("cw_ready low outside core reset");
    end

    // Check reg_clk_phase, which stops with both resets low until rst_n rises
    if (core_released && running_edges >= 4 && reg_clk_phase == phase_before) begin
      fail("reg_clk_phase did not alternate while reg_clk ran");
    end
    if (core_released && stopped_edges >= 3 && reg_clk_phase) begin
      fail("reg_clk_phase high while reg_clk was stopped");
    end

    if (rst_n) begin
      core_released = 1;
    end
    if (!rst_n && !s_axi_aresetn || !core_released) begin
      stopped = 1;
    end else if (rst_n) begin
      stopped = 0;
    end
    if (stopped) begin
      stopped_edges <= stopped_edges + 1;
      running_edges <= 0;
    end else begin
      stopped_edges <= 0;
      running_edges <= running_edges + 1;
    end
    core_reset_before <= !rst_n;
    phase_before <= reg_clk_phase;
    edges <= edges + 1;
  end

endmodule
