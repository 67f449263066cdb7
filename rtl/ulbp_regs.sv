// ULBP register file

module ulbp_regs (
  // Core-domain events
  input  logic              clk,
  input  logic              core_reset_n,
  input  logic              register_edge,
  input  logic              reject_valid,
  input  logic [4:0]        reject_ctx,
  input  logic [2:0]        reject_cause,
  input  logic              cw_drop,
  input  logic              tb_error,
  input  logic              uci_error,
  input  logic [31:0]       context_done,
  input  logic [31:0]       context_active,
  input  logic [1:0]        preempt_valid,
  input  logic [1:0][7:0]   preempt_latency,

  // Register domain and its reset
  input  logic              reg_clk,
  input  logic              s_axi_aresetn,
  input  logic              register_hold,
  input  logic              register_hold_next,
  output logic              register_reset,

  // AXI4-Lite slave
  input  logic              s_axi_awvalid,
  output logic              s_axi_awready,
  input  logic [11:2]       s_axi_awaddr,
  input  logic              s_axi_wvalid,
  output logic              s_axi_wready,
  input  logic [31:0]       s_axi_wdata,
  input  logic [3:0]        s_axi_wstrb,
  output logic              s_axi_bvalid,
  input  logic              s_axi_bready,
  output logic [1:0]        s_axi_bresp,
  input  logic              s_axi_arvalid,
  output logic              s_axi_arready,
  input  logic [11:2]       s_axi_araddr,
  output logic              s_axi_rvalid,
  input  logic              s_axi_rready,
  output logic [31:0]       s_axi_rdata,
  output logic [1:0]        s_axi_rresp,

  // Carrier configuration
  output logic [15:0]       carrier_rnti [4],
  output logic [9:0]        carrier_nid_data [4],
  output logic [9:0]        carrier_nid_cell [4]
);

  localparam logic [31:0] ID_VALUE = 32'h554C_4250;
  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  // Word addresses
  localparam logic [9:0] ADDRESS_ID = 10'd0;
  localparam logic [9:0] ADDRESS_STATUS = 10'd1;
  localparam logic [9:0] ADDRESS_REJECT_INFO = 10'd2;
  localparam logic [9:0] ADDRESS_CW_DROP_COUNT = 10'd3;
  localparam logic [9:0] ADDRESS_ENGINE0_PREEMPT = 10'd4;
  localparam logic [9:0] ADDRESS_ENGINE1_PREEMPT = 10'd5;
  localparam logic [9:0] ADDRESS_CONTEXT_ACTIVE = 10'd6;
  localparam logic [9:0] ADDRESS_CONTEXT_DONE = 10'd7;
  localparam logic [9:0] ADDRESS_CONFIG = 10'd24;

  // Add an event count, holding at the top
  function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [1:0] increment);
    logic [16:0] sum;
    sum = {1'b0, count} + {15'd0, increment};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // Events collected on clk between two reg_clk edges
  logic [3:0]       pending_status;
  logic [1:0]       pending_reject_count;
  logic [4:0]       pending_reject_ctx;
  logic [2:0]       pending_reject_cause;
  logic [1:0]       pending_drop_count;
  logic [31:0]      pending_done;
  logic [1:0][1:0]  pending_preempt_count;
  logic [1:0][7:0]  pending_preempt_latency;

  // Register file
  logic [3:0]       status;
  logic [4:0]       last_reject_ctx;
  logic [2:0]       last_reject_cause;
  logic [15:0]      reject_count;
  logic [15:0]      drop_count;
  logic [1:0][7:0]  last_preempt_latency;
  logic [1:0][15:0] preempt_count;
  logic [31:0]      done_flags;

  // AXI4-Lite state
  logic             file_reset;
  logic             interface_ready;
  logic             interface_open;
  logic             write_response_valid;
  logic             read_valid;
  logic             write_address_held;
  logic [9:0]       write_address_stored;
  logic             write_data_held;
  logic [31:0]      write_data_stored;
  logic [3:0]       write_strobe_stored;
  logic             write_address_taken;
  logic             write_data_taken;
  logic             write_fire;
  logic [9:0]       write_address;
  logic [31:0]      write_data;
  logic [3:0]       write_strobe;
  logic [31:0]      strobe_mask;
  logic [31:0]      write_mask;
  logic [31:0]      write_ones;
  logic             read_fire;
  logic [9:0]       read_address;
  logic [31:0]      read_value;
  logic             read_in_map;
  logic             write_in_map;
  logic [3:0]       write_carrier_word;
  logic [3:0]       read_carrier_word;

  // Collect events until the next reg_clk edge takes them
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      pending_status <= '0;
      pending_reject_count <= '0;
      pending_reject_ctx <= '0;
      pending_reject_cause <= '0;
      pending_drop_count <= '0;
      pending_done <= '0;
      pending_preempt_count <= '0;
      pending_preempt_latency <= '0;
    end else begin
      if (register_edge) begin
        pending_status <= {uci_error, tb_error, cw_drop, reject_valid};
        pending_reject_count <= {1'b0, reject_valid};
        pending_drop_count <= {1'b0, cw_drop};
        pending_done <= context_done;
      end else begin
        pending_status <= pending_status | {uci_error, tb_error, cw_drop, reject_valid};
        pending_reject_count <= pending_reject_count + {1'b0, reject_valid};
        pending_drop_count <= pending_drop_count + {1'b0, cw_drop};
        pending_done <= pending_done | context_done;
      end
      if (reject_valid) begin
        pending_reject_ctx <= reject_ctx;
        pending_reject_cause <= reject_cause;
      end
      for (int engine = 0; engine < 2; engine++) begin
        if (register_edge) begin
          pending_preempt_count[engine] <= {1'b0, preempt_valid[engine]};
        end else begin
          pending_preempt_count[engine] <= pending_preempt_count[engine] + {1'b0, preempt_valid[engine]};
        end
        if (preempt_valid[engine]) begin
          pending_preempt_latency[engine] <= preempt_latency[engine];
        end
      end
    end
  end

  // Sample the register-domain reset
  always_ff @(posedge reg_clk) begin
    register_reset <= !s_axi_aresetn;
  end

  assign file_reset = register_reset || register_hold;

  // Open the port one edge after the reset ends
  always_ff @(posedge reg_clk) begin
    interface_ready <= s_axi_aresetn && !register_hold_next;
  end

  // Hold the port's valids and readies low while the sampled reset is set
  // Both resets together stop reg_clk, so the port's registers keep their power-up values until
  // reg_clk runs again. AXI4-Lite requires BVALID and RVALID low during reset, and a ready left
  // high would take a transfer in the first cycle after the reset that the held file then drops.
  // reg_clk stops only with the sampled reset set, and its first edge after a stop clears that
  // reset and, through register_hold, the port's registers. The mask is a register_reset alone,
  // so that the outputs stay timed from reg_clk.
  assign interface_open = interface_ready && !register_reset;
  assign s_axi_bvalid = write_response_valid && !register_reset;
  assign s_axi_rvalid = read_valid && !register_reset;

  assign s_axi_awready = interface_open && !write_address_held && !s_axi_bvalid;
  assign s_axi_wready = interface_open && !write_data_held && !s_axi_bvalid;
  assign s_axi_arready = interface_open && !s_axi_rvalid;

  // Pair write address and data
  assign write_address_taken = s_axi_awvalid && s_axi_awready;
  assign write_data_taken = s_axi_wvalid && s_axi_wready;
  assign write_fire = (write_address_held || write_address_taken) && (write_data_held || write_data_taken);
  assign write_address = write_address_held ? write_address_stored : s_axi_awaddr;
  assign write_data = write_data_held ? write_data_stored : s_axi_wdata;
  assign write_strobe = write_data_held ? write_strobe_stored : s_axi_wstrb;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      strobe_mask[lane * 8 +: 8] = {8{write_strobe[lane]}};
    end
  end

  assign write_mask = write_fire ? strobe_mask : '0;
  assign write_ones = write_data & write_mask;

  // Decode the map, carriers in blocks of four words from word 8
  assign write_carrier_word = write_address[3:0] - 4'd8;
  assign read_carrier_word = read_address[3:0] - 4'd8;

  always_comb begin
    write_in_map = write_address < 10'd8 || write_address == ADDRESS_CONFIG;
    if (write_address >= 10'd8 && write_address < 10'd24 && write_carrier_word[1:0] != 2'd3) begin
      write_in_map = 1'b1;
    end
  end

  // Handle the write channel
  always_ff @(posedge reg_clk) begin
    if (!s_axi_aresetn || register_hold) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      write_response_valid <= 1'b0;
      s_axi_bresp <= RESPONSE_OKAY;
    end else begin
      if (write_fire) begin
        write_address_held <= 1'b0;
        write_data_held <= 1'b0;
        write_response_valid <= 1'b1;
        s_axi_bresp <= write_in_map ? RESPONSE_OKAY : RESPONSE_SLVERR;
      end else begin
        if (write_address_taken) begin
          write_address_held <= 1'b1;
        end
        if (write_data_taken) begin
          write_data_held <= 1'b1;
        end
        if (s_axi_bvalid && s_axi_bready) begin
          write_response_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (write_address_taken) begin
      write_address_stored <= s_axi_awaddr;
    end
    if (write_data_taken) begin
      write_data_stored <= s_axi_wdata;
      write_strobe_stored <= s_axi_wstrb;
    end
  end

  // Read the addressed register
  assign read_fire = s_axi_arvalid && s_axi_arready;
  assign read_address = s_axi_araddr;

  always_comb begin
    read_value = '0;
    read_in_map = 1'b1;
    case (read_address)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_STATUS: read_value = {28'd0, status};
      ADDRESS_REJECT_INFO: read_value = {reject_count, 5'd0, last_reject_cause, 3'd0, last_reject_ctx};
      ADDRESS_CW_DROP_COUNT: read_value = {16'd0, drop_count};
      ADDRESS_ENGINE0_PREEMPT: read_value = {preempt_count[0], 8'd0, last_preempt_latency[0]};
      ADDRESS_ENGINE1_PREEMPT: read_value = {preempt_count[1], 8'd0, last_preempt_latency[1]};
      ADDRESS_CONTEXT_ACTIVE: read_value = context_active;
      ADDRESS_CONTEXT_DONE: read_value = done_flags;
      ADDRESS_CONFIG: read_value = 32'(ulbp_pkg::LANES);
      default: begin
        read_in_map = 1'b0;
        if (read_address >= 10'd8 && read_address < 10'd24) begin
          read_in_map = read_carrier_word[1:0] != 2'd3;
          case (read_carrier_word[1:0])
            2'd0: read_value = {16'd0, carrier_rnti[read_carrier_word[3:2]]};
            2'd1: read_value = {22'd0, carrier_nid_data[read_carrier_word[3:2]]};
            2'd2: read_value = {22'd0, carrier_nid_cell[read_carrier_word[3:2]]};
            default: read_value = '0;
          endcase
        end
      end
    endcase
  end

  always_ff @(posedge reg_clk) begin
    if (!s_axi_aresetn || register_hold) begin
      read_valid <= 1'b0;
      s_axi_rdata <= '0;
      s_axi_rresp <= RESPONSE_OKAY;
    end else if (read_fire) begin
      read_valid <= 1'b1;
      s_axi_rdata <= read_value;
      s_axi_rresp <= read_in_map ? RESPONSE_OKAY : RESPONSE_SLVERR;
    end else if (s_axi_rready) begin
      read_valid <= 1'b0;
    end
  end

  // Apply writes and collected events, an event winning over a clear
  always_ff @(posedge reg_clk) begin
    if (file_reset) begin
      status <= '0;
      last_reject_ctx <= '0;
      last_reject_cause <= '0;
      reject_count <= '0;
      drop_count <= '0;
      last_preempt_latency <= '0;
      preempt_count <= '0;
      done_flags <= '0;
    end else begin
      if (write_address == ADDRESS_STATUS) begin
        status <= (status & ~write_ones[3:0]) | pending_status;
      end else begin
        status <= status | pending_status;
      end
      if (write_address == ADDRESS_CONTEXT_DONE) begin
        done_flags <= (done_flags & ~write_ones) | pending_done;
      end else begin
        done_flags <= done_flags | pending_done;
      end
      if (pending_reject_count != 2'd0) begin
        last_reject_ctx <= pending_reject_ctx;
        last_reject_cause <= pending_reject_cause;
      end
      reject_count <= saturating_add(reject_count, pending_reject_count);
      drop_count <= saturating_add(drop_count, pending_drop_count);
      for (int engine = 0; engine < 2; engine++) begin
        if (pending_preempt_count[engine] != 2'd0) begin
          last_preempt_latency[engine] <= pending_preempt_latency[engine];
        end
        preempt_count[engine] <= saturating_add(preempt_count[engine], pending_preempt_count[engine]);
      end
    end
  end

  // Write carrier registers by byte lane
  always_ff @(posedge reg_clk) begin
    if (file_reset) begin
      for (int carrier = 0; carrier < 4; carrier++) begin
        carrier_rnti[carrier] <= '0;
        carrier_nid_data[carrier] <= '0;
        carrier_nid_cell[carrier] <= '0;
      end
    end else if (write_address >= 10'd8 && write_address < 10'd24) begin
      for (int carrier = 0; carrier < 4; carrier++) begin
        if (write_carrier_word[3:2] == carrier[1:0]) begin
          case (write_carrier_word[1:0])
            2'd0: carrier_rnti[carrier] <= (carrier_rnti[carrier] & ~write_mask[15:0]) | write_ones[15:0];
            2'd1: carrier_nid_data[carrier] <= (carrier_nid_data[carrier] & ~write_mask[9:0]) | write_ones[9:0];
            2'd2: carrier_nid_cell[carrier] <= (carrier_nid_cell[carrier] & ~write_mask[9:0]) | write_ones[9:0];
            default: ;
          endcase
        end
      end
    end
  end

endmodule
