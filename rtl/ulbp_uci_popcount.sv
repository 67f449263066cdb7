// Population count

module ulbp_uci_popcount #(
  parameter int LANES = 64,
  parameter int CW = $clog2(LANES) + 1
) (
  input  logic [LANES-1:0] bits,
  output logic [CW-1:0]    count
);

  logic [LANES-1:0][CW-1:0] sum;

  // Add pairs as a balanced tree
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      sum[i] = CW'(bits[i]);
    end
    for (int width = LANES / 2; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        sum[i] = sum[2 * i] + sum[2 * i + 1];
      end
    end
  end

  assign count = sum[0];

endmodule
