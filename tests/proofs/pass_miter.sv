// UCI pass mutant miter

module pass_miter
  import ulbp_pkg::*;
#(
  parameter int CW = $clog2(LANES) + 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init,
  input  logic        clear,
  input  logic [3:0]  init_symbol,
  input  logic [16:0] init_position,
  input  logic        enable,
  input  logic [16:0] symbol_bits,
  input  logic [13:0] symbol_used,
  input  logic [13:0] symbol_dmrs
);

  logic initial_cycle = 1'b1;

  always_ff @(posedge clk) begin
    initial_cycle <= 1'b0;
  end

  // Outputs of the two copies
  logic [1:0]          issue;
  logic [1:0][CW-1:0]  origin;
  logic [1:0][CW-1:0]  boundary;
  logic [1:0][CW-1:0]  finish;
  logic [1:0][3:0]     current_symbol;
  logic [1:0][3:0]     next_symbol;
  logic [1:0][1:0]     kind;
  logic [1:0]          complete;
  logic [1:0]          last;
  logic [1:0][3:0]     end_symbol;
  logic [1:0][16:0]    end_position;

  ulbp_uci_pass #(
    .LANES (LANES)
  ) original (
    .clk            (clk),
    .rst_n          (rst_n),
    .init           (init),
    .clear          (clear),
    .init_symbol    (init_symbol),
    .init_position  (init_position),
    .enable         (enable),
    .symbol_bits    (symbol_bits),
    .symbol_used    (symbol_used),
    .symbol_dmrs    (symbol_dmrs),
    .issue          (issue[0]),
    .origin         (origin[0]),
    .boundary       (boundary[0]),
    .finish         (finish[0]),
    .current_symbol (current_symbol[0]),
    .next_symbol    (next_symbol[0]),
    .kind           (kind[0]),
    .complete       (complete[0]),
    .last           (last[0]),
    .end_symbol     (end_symbol[0]),
    .end_position   (end_position[0])
  );

  ulbp_uci_pass_mutant #(
    .LANES (LANES)
  ) mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .init           (init),
    .clear          (clear),
    .init_symbol    (init_symbol),
    .init_position  (init_position),
    .enable         (enable),
    .symbol_bits    (symbol_bits),
    .symbol_used    (symbol_used),
    .symbol_dmrs    (symbol_dmrs),
    .issue          (issue[1]),
    .origin         (origin[1]),
    .boundary       (boundary[1]),
    .finish         (finish[1]),
    .current_symbol (current_symbol[1]),
    .next_symbol    (next_symbol[1]),
    .kind           (kind[1]),
    .complete       (complete[1]),
    .last           (last[1]),
    .end_symbol     (end_symbol[1]),
    .end_position   (end_position[1])
  );

  // Start both copies in one state, in reset
  // The other registers are shared by the two copies.
  always_comb begin
    if (initial_cycle) begin
      assume (!rst_n);
      assume (original.remaining == mutant.remaining);
    end
  end

  // Compare the issue and the symbols in every cycle, and the pass in every cycle that issues it
  // The multiplexer takes the pass outputs into its first stage with the issue as their valid, and
  // reads them only under that valid, so a pass that is not issued is never seen.
  always_comb begin
    assert (issue[0] == issue[1]);
    assert (current_symbol[0] == current_symbol[1]);
    assert (next_symbol[0] == next_symbol[1]);
    if (issue[0]) begin
      assert (origin[0] == origin[1]);
      assert (boundary[0] == boundary[1]);
      assert (finish[0] == finish[1]);
      assert (kind[0] == kind[1]);
      assert (complete[0] == complete[1]);
      assert (last[0] == last[1]);
      assert (end_symbol[0] == end_symbol[1]);
      assert (end_position[0] == end_position[1]);
    end
  end

  // Leave the relation out of a search for a bad mutant's first difference
`ifndef DIFFERENCE_SEARCH

  // Relate the mutated register
  // Only the reset writes the mutated value, and the pass runs only after an init has loaded the
  // register in both copies.
  always_comb begin
    if (!initial_cycle && original.running) begin
      assert (original.remaining == mutant.remaining);
    end
  end

`endif

endmodule
