// ULBP shared parameters and descriptor fields

package ulbp_pkg;

  // Sizing
  localparam int LANES = 32;
  localparam int CONTEXTS = 32;
  localparam int ENGINES = 2;

  // Memories
  localparam int SLOT_ENTRIES = 256;
  localparam int BANKS = 8;
  localparam int BANK_ENTRIES = 128;

  // Descriptor, beat 0 in bits 127:0 and beat 1 in bits 255:128
  typedef struct packed {
    // beat 1
    logic [15:0] g_csi2;
    logic [15:0] g_csi1;
    logic [15:0] g_ack;
    logic [8:0]  prbs;
    logic [3:0]  symbols;
    logic [3:0]  first_symbol;
    logic        dmrs_data;
    logic [13:0] dmrs_mask;
    logic [7:0]  c0;
    logic [3:0]  reserved_high;
    logic [15:0] g_ack_reserved;
    logic [19:0] e_small;
    // beat 0
    logic [8:0]  reserved;
    logic [1:0]  csi2_ph;
    logic [1:0]  csi1_ph;
    logic [1:0]  ack_ph;
    logic [14:0] k0;
    logic [14:0] ncb;
    logic [1:0]  layers;
    logic [3:0]  qm;
    logic        bg;
    logic [8:0]  zc;
    logic [13:0] k_prime;
    logic [7:0]  cb_count;
    logic [20:0] tbs;
    logic        nid_select;
    logic [1:0]  carrier;
    logic        urllc;
    logic [19:0] deadline;
  } descriptor_t;

  // Deadline a beats deadline b, modulo 2^20
  function automatic logic deadline_beats(input logic [19:0] a, input logic [19:0] b);
    logic [19:0] difference;
    difference = a - b;
    return difference[19];
  endfunction

endpackage
