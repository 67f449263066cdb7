// Register clock divider

module ulbp_clock_divider (
  input  logic clk,
  input  logic core_reset_n,
  input  logic register_reset,
  input  logic scan_en,
  output logic reg_clk,
  output logic reg_clk_phase,
  output logic register_edge,
  output logic register_hold,
  output logic register_hold_next
);

  logic       both_reset;
  logic       toggle;
  logic       toggle_next;
  logic [1:0] hold_count;

  // Stop reg_clk only while both domains are in reset
  assign both_reset = !core_reset_n && register_reset;
  assign toggle_next = !both_reset && !toggle;

  always_ff @(posedge clk) begin
    toggle <= toggle_next;
  end

  // Copy the toggle for the port, so the gate enable drives nothing else
  // The copy takes toggle_next with its own state as an extra term, because synthesis merges a
  // copy of toggle_next alone with the toggle, and the port then hangs on the gate enable. The
  // term changes nothing while the two agree, and from any power-up state it brings the copy into
  // line with the toggle within two cycles, whatever the resets do.
  always_ff @(posedge clk) begin
    reg_clk_phase <= toggle_next && !reg_clk_phase;
  end

  // Gate every second clk pulse through to reg_clk
  ulbp_clock_gate u_gate (
    .clk         (clk),
    .enable      (toggle),
    .test_enable (scan_en),
    .gated_clk   (reg_clk)
  );

  // Hold the register domain in reset for two reg_clk edges after a restart
  always_ff @(posedge clk) begin
    if (both_reset) begin
      hold_count <= 2'd2;
    end else if (toggle && hold_count != 2'd0) begin
      hold_count <= hold_count - 2'd1;
    end
  end

  assign register_edge = toggle;
  assign register_hold = hold_count != 2'd0;
  assign register_hold_next = hold_count == 2'd2;

endmodule
