// UCI lane deposit network

module ulbp_uci_deposit #(
  parameter int LANES = 64
) (
  input  logic [LANES-1:0]       source,
  input  logic [LANES-1:0]       mask,
  output logic [LANES-1:0]       deposited,
  output logic [$clog2(LANES):0] count
);

  if (LANES == 1) begin : g_lane
    assign deposited = source & mask;
    assign count = mask;
  end else begin : g_halves
    localparam int HALF = LANES / 2;

    logic [HALF-1:0]       low_deposited;
    logic [HALF-1:0]       high_deposited;
    logic [HALF-1:0]       high_source;
    logic [$clog2(HALF):0] low_count;
    logic [$clog2(HALF):0] high_count;

    ulbp_uci_deposit #(
      .LANES (HALF)
    ) u_low (
      .source    (source[HALF-1:0]),
      .mask      (mask[HALF-1:0]),
      .deposited (low_deposited),
      .count     (low_count)
    );

    // Start the high half at the first bit that the low half leaves
    assign high_source = HALF'(source >> low_count);

    ulbp_uci_deposit #(
      .LANES (HALF)
    ) u_high (
      .source    (high_source),
      .mask      (mask[LANES-1:HALF]),
      .deposited (high_deposited),
      .count     (high_count)
    );

    assign deposited = {high_deposited, low_deposited};
    assign count = {1'b0, low_count} + {1'b0, high_count};
  end

endmodule
