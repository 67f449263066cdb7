// Macros with free read data

// The proofs leave each macro's read data free in every cycle and assume it equal in the two
// copies. The miter checks that both copies give their macros the same commands, so both macros
// hold the same words and this covers every value that a real read can return.

module fakeram_256x128 (
  input  logic           clk,
  input  logic           ce_in,
  input  logic           we_in,
  input  logic [7:0]     addr_in,
  input  logic [127:0]   wd_in,
  output logic [127:0]   rd_out
);

  logic [127:0] read_value;

  assign rd_out = read_value;

endmodule

module fakeram7_128x64 (
  input  logic           clk,
  input  logic           ce_in,
  input  logic           we_in,
  input  logic [6:0]     addr_in,
  input  logic [63:0]    wd_in,
  output logic [63:0]    rd_out
);

  logic [63:0] read_value;

  assign rd_out = read_value;

endmodule

module fakeram7_64x256 (
  input  logic           clk,
  input  logic           ce_in,
  input  logic           we_in,
  input  logic [5:0]     addr_in,
  input  logic [255:0]   wd_in,
  output logic [255:0]   rd_out
);

  logic [255:0] read_value;

  assign rd_out = read_value;

endmodule
