// Population count

module ulbp_uci_popcount #(
  parameter int LANES = 64
) (
  input  logic [LANES-1:0]       bits,
  output logic [$clog2(LANES):0] count
);

  if (LANES == 1) begin : g_lane
    assign count = bits;
  end else begin : g_halves
    localparam int HALF = LANES / 2;

    logic [$clog2(HALF):0] low_count;
    logic [$clog2(HALF):0] high_count;

    ulbp_uci_popcount #(
      .LANES (HALF)
    ) u_low (
      .bits  (bits[HALF-1:0]),
      .count (low_count)
    );

    ulbp_uci_popcount #(
      .LANES (HALF)
    ) u_high (
      .bits  (bits[LANES-1:HALF]),
      .count (high_count)
    );

    assign count = {1'b0, low_count} + {1'b0, high_count};
  end

endmodule
