// UCI lane deposit network

module ulbp_uci_deposit #(
  parameter int LANES = 64,
  parameter int LEVELS = $clog2(LANES),
  parameter int CW = LEVELS + 1,
  // Levels whose parts are 16 lanes or more take counts registered with the mask
  parameter int EARLY = LEVELS - 3
) (
  input  logic             clk,
  input  logic             load,
  input  logic [LANES-1:0] next_mask,
  input  logic [LANES-1:0] source,
  input  logic [LANES-1:0] mask,
  output logic [LANES-1:0] deposited
);

  // Source bits of each part at each level, a part of LANES >> level lanes taking the first ones
  logic [LANES-1:0] part_source [LEVELS + 1];

  // Picked lanes in each part of 2^level lanes, of the mask and of the next mask
  logic [CW-1:0] part_count [LEVELS][LANES];
  logic [CW-1:0] next_count [LEVELS][LANES];

  assign part_source[0] = source;

  // Count the picked lanes of parts of 1, 2, 4 and so on lanes
  for (genvar i = 0; i < LANES; i++) begin : g_lane_count
    assign part_count[0][i] = CW'(mask[i]);
    assign next_count[0][i] = CW'(next_mask[i]);
  end

  for (genvar level = 1; level < LEVELS; level++) begin : g_count
    for (genvar part = 0; part < (LANES >> level); part++) begin : g_part
      assign part_count[level][part] = part_count[level - 1][2 * part] + part_count[level - 1][2 * part + 1];
      assign next_count[level][part] = next_count[level - 1][2 * part] + next_count[level - 1][2 * part + 1];
    end
  end

  // Split each part in halves: the low half takes the part's first bits, the high half the bits
  // that follow the low half's picked lanes
  // The wide levels shift by counts taken a cycle early with the mask, because a count of 32
  // lanes ahead of 21 multiplexer levels does not fit in a cycle.
  for (genvar level = 0; level < LEVELS; level++) begin : g_split
    localparam int SIZE = LANES >> level;
    localparam int HALF = SIZE / 2;
    for (genvar part = 0; part < (1 << level); part++) begin : g_part
      logic [SIZE-1:0] bits;
      logic [SIZE-1:0] rest;
      logic [CW-1:0]   shift;
      if (level < EARLY) begin : g_early
        always_ff @(posedge clk) begin
          if (load) begin
            shift <= next_count[LEVELS - 1 - level][2 * part];
          end
        end
      end else begin : g_late
        assign shift = part_count[LEVELS - 1 - level][2 * part];
      end
      assign bits = part_source[level][part * SIZE +: SIZE];
      assign rest = bits >> shift;
      assign part_source[level + 1][2 * part * HALF +: HALF] = bits[HALF-1:0];
      assign part_source[level + 1][(2 * part + 1) * HALF +: HALF] = rest[HALF-1:0];
    end
  end

  assign deposited = part_source[LEVELS] & mask;

endmodule
