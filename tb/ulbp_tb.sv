// ULBP top-level testbench

module ulbp_tb;

  import ulbp_tb_pkg::*;

  // Register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] REJECT_INFO = 12'h008;
  localparam logic [11:0] CW_DROP_COUNT = 12'h00C;
  localparam logic [11:0] ENGINE0_PREEMPT = 12'h010;
  localparam logic [11:0] ENGINE1_PREEMPT = 12'h014;
  localparam logic [11:0] CONTEXT_ACTIVE = 12'h018;
  localparam logic [11:0] CONTEXT_DONE = 12'h01C;
  localparam logic [11:0] CARRIER_BASE = 12'h020;
  localparam logic [11:0] CONFIG = 12'h060;
  localparam logic [31:0] ID_VALUE = 32'h554C_4250;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  // Limits
  localparam int PREEMPT_LIMIT = 10;
  localparam int IDLE_LIMIT = 5000;
  localparam int CHECK_DELAY = 16;
  localparam int LANES_MIN = 32;
  localparam int LANES_MAX = 64;
  localparam int WITH_LAST_WORD = 7;
  localparam int AFTER_END = 8;
  localparam int AFTER_GRANT = 9;
  localparam logic [31:0] REWRITE_PATTERN = 32'hFFFF_FFFF;
  localparam logic [31:0] REWRITE_AGAIN_PATTERN = 32'h0000_5555;

  // Clock, resets and scan
  logic         clk;
  logic         rst_n;
  logic         s_axi_aresetn;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         reg_clk_phase;

  // Grants
  logic         grant_valid;
  logic         grant_ready;
  logic [127:0] grant_data;
  logic [4:0]   grant_ctx;
  logic         grant_last;

  // Transport blocks
  logic         tb_req_valid;
  logic         tb_req_ready;
  logic [4:0]   tb_req_ctx;
  logic [23:0]  tb_req_data;
  logic         tb_valid;
  logic         tb_ready;
  logic [63:0]  tb_data;
  logic [4:0]   tb_ctx;
  logic         tb_last;

  // Code blocks and codewords
  logic         cb_valid;
  logic         cb_ready;
  logic [63:0]  cb_data;
  logic [4:0]   cb_ctx;
  logic         cb_last;
  logic [9:0]   cb_info;
  logic         cw_valid;
  logic         cw_ready;
  logic [63:0]  cw_data;
  logic [4:0]   cw_ctx;
  logic         cw_last;

  // UCI
  logic         uci_req_valid;
  logic         uci_req_ready;
  logic [4:0]   uci_req_ctx;
  logic [1:0]   uci_req_stream;
  logic [11:0]  uci_req_data;
  logic [10:0]  uci_req_offset;
  logic         uci_valid;
  logic         uci_ready;
  logic [31:0]  uci_data;
  logic [4:0]   uci_ctx;
  logic         uci_last;

  // Modulator outputs
  logic         mod0_valid;
  logic         mod0_ready;
  logic [63:0]  mod0_data;
  logic [4:0]   mod0_ctx;
  logic         mod0_last;
  logic [3:0]   mod0_qm;
  logic         mod1_valid;
  logic         mod1_ready;
  logic [63:0]  mod1_data;
  logic [4:0]   mod1_ctx;
  logic         mod1_last;
  logic [3:0]   mod1_qm;

  // AXI4-Lite
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  // Neighbour settings
  int   mac_ready_percent;
  int   mac_valid_percent;
  int   mac_latency;
  int   uci_ready_percent;
  int   uci_valid_percent;
  int   uci_latency;
  int   ldpc_ready_percent;
  int   ldpc_valid_percent;
  int   ldpc_latency_min;
  int   ldpc_latency_max;
  int   mod_ready_percent;
  int   axi_ready_percent;
  logic mod_hold [0:1];
  int   mod_end_lead;
  int   mod_end_window;
  int   mod_end_gap;
  logic uci_hold;
  int   uci_hold_releases;
  logic mac_hold;
  logic keep_codeword_beat;
  int   stray_requests;
  logic [4:0] stray_context;

  // Run state
  int     seed;
  string  test;
  real    period_ns;
  bit     traffic_expected;
  bit     finishing;
  longint grant_transfer_cycle;
  longint reset_edge_cycle;
  longint cycle_limit;
  int     hold_releases [0:1];
  int     pending_checks;
  int     background_tasks;
  logic [31:0] carrier_value [0:15];
  int     rejected_count;
  bit     rejected_status;
  int     preempt_count [0:1];
  int     preemptions;
  int     preempt_job [0:63];
  int     preempt_engine [0:63];
  int     preempt_latency [0:63];
  bit     hold_grants;
  int     rewritten_carrier;
  int     rewrite_victim;
  int     rewrite_displacements;
  int     rewrite_flagged;

  // Design under test
  ulbp dut (.*);

  // Neighbours
  ulbp_tb_mac_buffer u_mac (
    .clk, .seed, .rst_n,
    .ready_percent (mac_ready_percent),
    .valid_percent (mac_valid_percent),
    .latency       (mac_latency),
    .hold          (mac_hold),
    .tb_req_valid, .tb_req_ready, .tb_req_ctx, .tb_req_data,
    .tb_valid, .tb_ready, .tb_data, .tb_ctx, .tb_last
  );

  ulbp_tb_uci_encoder u_uci (
    .clk, .seed, .rst_n,
    .ready_percent (uci_ready_percent),
    .valid_percent (uci_valid_percent),
    .latency       (uci_latency),
    .hold          (uci_hold),
    .uci_req_valid, .uci_req_ready, .uci_req_ctx, .uci_req_stream, .uci_req_data, .uci_req_offset,
    .uci_valid, .uci_ready, .uci_data, .uci_ctx, .uci_last
  );

  ulbp_tb_ldpc_encoder u_ldpc (
    .clk, .seed, .rst_n,
    .ready_percent (ldpc_ready_percent),
    .valid_percent (ldpc_valid_percent),
    .latency_min   (ldpc_latency_min),
    .latency_max   (ldpc_latency_max),
    .keep_beat     (keep_codeword_beat),
    .stray_requests, .stray_context,
    .cb_valid, .cb_ready, .cb_data, .cb_ctx, .cb_last, .cb_info,
    .cw_valid, .cw_ready, .cw_data, .cw_ctx, .cw_last
  );

  ulbp_tb_modulator u_mod0 (
    .clk, .seed, .rst_n,
    .port          (1'b0),
    .ready_percent (mod_ready_percent),
    .hold          (mod_hold[0]),
    .end_lead      (mod_end_lead),
    .end_window    (mod_end_window),
    .end_gap       (mod_end_gap),
    .mod_valid     (mod0_valid),
    .mod_ready     (mod0_ready),
    .mod_data      (mod0_data),
    .mod_ctx       (mod0_ctx),
    .mod_last      (mod0_last),
    .mod_qm        (mod0_qm)
  );

  ulbp_tb_modulator u_mod1 (
    .clk, .seed, .rst_n,
    .port          (1'b1),
    .ready_percent (mod_ready_percent),
    .hold          (mod_hold[1]),
    .end_lead      (mod_end_lead),
    .end_window    (mod_end_window),
    .end_gap       (mod_end_gap),
    .mod_valid     (mod1_valid),
    .mod_ready     (mod1_ready),
    .mod_data      (mod1_data),
    .mod_ctx       (mod1_ctx),
    .mod_last      (mod1_last),
    .mod_qm        (mod1_qm)
  );

  ulbp_tb_axi_master u_axi (
    .clk, .seed, .rst_n, .s_axi_aresetn, .reg_clk_phase,
    .ready_percent (axi_ready_percent),
    .s_axi_awvalid, .s_axi_awready, .s_axi_awaddr,
    .s_axi_wvalid, .s_axi_wready, .s_axi_wdata, .s_axi_wstrb,
    .s_axi_bvalid, .s_axi_bready, .s_axi_bresp,
    .s_axi_arvalid, .s_axi_arready, .s_axi_araddr,
    .s_axi_rvalid, .s_axi_rready, .s_axi_rdata, .s_axi_rresp
  );

  // Port rules
  ulbp_tb_reset_check u_reset_check (
    .clk, .rst_n, .s_axi_aresetn, .reg_clk_phase,
    .grant_ready, .tb_ready, .cw_ready, .uci_ready,
    .tb_req_valid, .cb_valid, .uci_req_valid, .mod0_valid, .mod1_valid
  );

  ulbp_tb_stream_check u_grant_check (
    .clk, .sample (1'b1), .active (rst_n), .port (8'd0),
    .valid (grant_valid), .ready (grant_ready), .payload (256'({grant_data, grant_ctx, grant_last}))
  );

  ulbp_tb_stream_check u_tb_req_check (
    .clk, .sample (1'b1), .active (rst_n), .port (8'd1),
    .valid (tb_req_valid), .ready (tb_req_ready), .payload (256'({tb_req_ctx, tb_req_data}))
  );

  ulbp_tb_stream_check u_tb_check (
    .clk, .sample (1'b1), .active (rst_n), .port (8'd2),
    .valid (tb_valid), .ready (tb_ready), .payload (256'({tb_data, tb_ctx, tb_last}))
  );

  ulbp_tb_stream_check u_cb_check (
    .clk, .sample (1'b1), .active (rst_n), .port (8'd3),
    .valid (cb_valid), .ready (cb_ready), .payload (256'({cb_data, cb_ctx, cb_last, cb_info}))
  );

  ulbp_tb_stream_check u_cw_check (
    .clk, .sample (1'b1), .active (rst_n), .port (8'd4),
    .valid (cw_valid), .ready (cw_ready), .payload (256'({cw_data, cw_ctx, cw_last}))
  );

  ulbp_tb_stream_check u_uci_req_check (
    .clk, .sample (1'b1), .active (rst_n), .port (8'd5),
    .valid (uci_req_valid), .ready (uci_req_ready),
    .payload (256'({uci_req_ctx, uci_req_stream, uci_req_data, uci_req_offset}))
  );

  ulbp_tb_stream_check u_uci_check (
    .clk, .sample (1'b1), .active (rst_n), .port (8'd6),
    .valid (uci_valid), .ready (uci_ready), .payload (256'({uci_data, uci_ctx, uci_last}))
  );

  ulbp_tb_stream_check u_mod0_check (
    .clk, .sample (1'b1), .active (rst_n), .port (8'd7),
    .valid (mod0_valid), .ready (mod0_ready), .payload (256'({mod0_data, mod0_ctx, mod0_last, mod0_qm}))
  );

  ulbp_tb_stream_check u_mod1_check (
    .clk, .sample (1'b1), .active (rst_n), .port (8'd8),
    .valid (mod1_valid), .ready (mod1_ready), .payload (256'({mod1_data, mod1_ctx, mod1_last, mod1_qm}))
  );

  ulbp_tb_stream_check u_aw_check (
    .clk, .sample (reg_clk_phase), .active (s_axi_aresetn), .port (8'd9),
    .valid (s_axi_awvalid), .ready (s_axi_awready), .payload (256'(s_axi_awaddr))
  );

  ulbp_tb_stream_check u_w_check (
    .clk, .sample (reg_clk_phase), .active (s_axi_aresetn), .port (8'd10),
    .valid (s_axi_wvalid), .ready (s_axi_wready), .payload (256'({s_axi_wdata, s_axi_wstrb}))
  );

  ulbp_tb_stream_check u_b_check (
    .clk, .sample (reg_clk_phase), .active (s_axi_aresetn), .port (8'd11),
    .valid (s_axi_bvalid), .ready (s_axi_bready), .payload (256'(s_axi_bresp))
  );

  ulbp_tb_stream_check u_ar_check (
    .clk, .sample (reg_clk_phase), .active (s_axi_aresetn), .port (8'd12),
    .valid (s_axi_arvalid), .ready (s_axi_arready), .payload (256'(s_axi_araddr))
  );

  ulbp_tb_stream_check u_r_check (
    .clk, .sample (reg_clk_phase), .active (s_axi_aresetn), .port (8'd13),
    .valid (s_axi_rvalid), .ready (s_axi_rready), .payload (256'({s_axi_rdata, s_axi_rresp}))
  );

  // Run the core clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.25;
    end
    clk = 0;
    forever #(period_ns * 0.5ns) clk = ~clk;
  end

  // Count cycles
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Stop hung or failed runs
  always @(posedge clk) begin
    if (!finishing && traffic_expected && cycle - last_transfer_cycle > IDLE_LIMIT) begin
      fail($sformatf("watchdog: no transfer on any port for %0d cycles", IDLE_LIMIT));
      report_progress();
      finish_run();
    end
    if (!finishing && traffic_expected && cycle > cycle_limit) begin
      fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
      report_progress();
      finish_run();
    end
    if (!finishing && error_count > 0 && cycle > first_error_cycle + 200) begin
      finish_run();
    end
  end

  // Print unfinished jobs
  function automatic void report_progress();
    for (int job = 0; job < job_count; job++) begin
      if (job_accepted[job] && !job_ended[job]) begin
        $display("%s: %0d of %0d code-block beats taken, %0d of %0d codeword beats returned, %0d of %0d words sent",
                 job_name(job), cb_beats[job], job_field(job, JOB_BLOCKS) * job_field(job, JOB_CB_WORDS),
                 cw_beats[job], job_field(job, JOB_BLOCKS) * job_field(job, JOB_CW_WORDS), mod_beats[job],
                 job_field(job, JOB_MOD_WORDS));
      end
    end
  endfunction

  // Print the verdict
  task automatic finish_run();
    finishing = 1;
    verdict_given = 1;
    if (error_count > 0) begin
      $display("BENCH FAIL %s (%0d errors)", first_error, error_count);
    end else begin
      $display("BENCH PASS");
    end
    $finish(0);
  endtask

  // Wait core cycles
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Wait for background tasks
  task automatic wait_background();
    while (background_tasks > 0 || pending_checks > 0) begin
      @(posedge clk);
    end
  endtask

  // Present a beat in the background
  task automatic present_in_background(input int beat);
    background_tasks++;
    present_grants(beat, beat + 1, 1);
    background_tasks--;
  endtask

  // Read in the background
  task automatic read_in_background(input logic [11:0] address, output logic [31:0] value, output logic [1:0] resp,
                                    output int id);
    background_tasks++;
    u_axi.read(address, value, resp, id);
    background_tasks--;
  endtask

  // Drive the resets
  task automatic drive_resets(input logic core, input logic register);
    @(negedge clk);
    rst_n = core;
    s_axi_aresetn = register;
    reset_edge_cycle = cycle;
  endtask

  // Wait for a reg_clk edge
  task automatic wait_reg_edge();
    do @(posedge clk); while (!reg_clk_phase);
  endtask

  // Print a phase
  function automatic void phase(input string name);
    $display("cycle %0d: phase %s", cycle, name);
  endfunction

  // Read a register
  task automatic read_register(input logic [11:0] address, output logic [31:0] value, output logic [1:0] resp);
    int id;
    u_axi.read(address, value, resp, id);
  endtask

  // Compare a register
  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                 input string what);
    logic [31:0] value;
    logic [1:0] resp;
    read_register(address, value, resp);
    if (resp != OKAY) begin
      fail($sformatf("read of %s at 0x%03h: response %0d, expected OKAY", what, address, resp));
    end else if ((value & mask) != (expected & mask)) begin
      fail($sformatf("read of %s at 0x%03h: got 0x%08h, expected 0x%08h (mask 0x%08h)", what, address, value,
                     expected, mask));
    end
  endtask

  // Write a register
  task automatic write_register(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe,
                                input string what);
    logic [1:0] resp;
    int id;
    u_axi.write(address, value, strobe, resp, id);
    if (resp != OKAY) begin
      fail($sformatf("write of %s at 0x%03h: response %0d, expected OKAY", what, address, resp));
    end
  endtask

  // Check STATUS
  task automatic expect_status(input string what);
    logic [31:0] value;
    logic [1:0] resp;
    read_register(STATUS, value, resp);
    if (value[31:2] != 0 || value[0] != rejected_status) begin
      fail($sformatf("read of %s: got 0x%08h, expected grant_rejected %0d and no other bit but cw_dropped", what, value,
                     rejected_status));
    end
    if (value[1] != (status_drops > 0)) begin
      fail($sformatf("read of %s: cw_dropped %0d after %0d beats for contexts without a slot", what, value[1],
                     status_drops));
    end
  endtask

  // Check CONTEXT_DONE
  task automatic expect_context_done(input string what);
    logic [31:0] value;
    logic [1:0] resp;
    logic [31:0] open_bits;
    longint start;
    start = cycle;
    read_register(CONTEXT_DONE, value, resp);
    open_bits = done_unsure;
    for (int job = 0; job < job_count; job++) begin
      if (job_ended[job] && end_cycle[job] >= start - CHECK_DELAY) begin
        open_bits[job_field(job, JOB_CONTEXT)] = 1;
      end
    end
    if ((value & ~open_bits) != (done_mask & ~open_bits)) begin
      fail($sformatf("read of %s: got 0x%08h, expected 0x%08h (bits 0x%08h open)", what, value, done_mask, open_bits));
    end
  endtask

  // Mask a carrier register
  function automatic logic [31:0] carrier_mask(input int index);
    return index % 4 == 0 ? 32'h0000_FFFF : 32'h0000_03FF;
  endfunction

  // Write a carrier's three registers, XORed with a pattern
  task automatic write_carrier(input int carrier, input logic [31:0] pattern, input string what);
    for (int index = 4 * carrier; index < 4 * carrier + 3; index++) begin
      write_register(CARRIER_BASE + 4 * index, carrier_value[index] ^ pattern, 4'hF, what);
    end
  endtask

  // Write the carrier registers
  task automatic write_case_registers();
    for (int index = 0; index < register_count; index++) begin
      logic [11:0] address;
      address = register_writes[index][43:32];
      write_register(address, register_writes[index][31:0], 4'hF, "carrier register");
      carrier_value[(address - CARRIER_BASE) / 4] = register_writes[index][31:0] & carrier_mask((address - CARRIER_BASE) / 4);
    end
    $display("cycle %0d: %0d carrier registers written", cycle, register_count);
  endtask

  // Check the reset values
  task automatic expect_reset_values();
    expect_register(ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    expect_register(STATUS, 0, 32'hFFFF_FFFF, "STATUS");
    expect_register(REJECT_INFO, 0, 32'hFFFF_FFFF, "REJECT_INFO");
    expect_register(CW_DROP_COUNT, 0, 32'hFFFF_FFFF, "CW_DROP_COUNT");
    expect_register(ENGINE0_PREEMPT, 0, 32'hFFFF_FFFF, "ENGINE0_PREEMPT");
    expect_register(ENGINE1_PREEMPT, 0, 32'hFFFF_FFFF, "ENGINE1_PREEMPT");
    expect_register(CONFIG, lanes, 32'hFFFF_FFFF, "CONFIG");
    expect_context_done("CONTEXT_DONE after a register reset");
    for (int index = 0; index < 16; index++) begin
      if (index % 4 != 3) begin
        expect_register(CARRIER_BASE + 4 * index, 0, 32'hFFFF_FFFF, "carrier register");
        carrier_value[index] = 0;
      end
    end
  endtask

  // Forget the register events
  function automatic void clear_register_expectations();
    rejected_count = 0;
    expected_drops = 0;
    status_drops = 0;
    rejected_status = 0;
    preempt_count[0] = 0;
    preempt_count[1] = 0;
    done_mask = 0;
  endfunction

  // Move the trigger of a grant aimed at a context's last word to as many cycles before it as at 64 lanes
  // The case set counts the words before the last one for an engine that sends one word a cycle. With fewer
  // lanes each word takes 64 / LANES cycles, so the grant waits for proportionally fewer words.
  function automatic int aimed_count(input int beat, input int job, input int count);
    int aimed_job;
    int words;
    aimed_job = grant_beats[beat][167:152];
    if (aimed_job == 16'hFFFF || aimed_job >= job_count || job_field(aimed_job, JOB_AIMED_AT) != job + 1) begin
      return count;
    end
    words = job_field(job, JOB_MOD_WORDS);
    return words - ((words - count) * lanes + 63) / 64;
  endfunction

  // Evaluate a beat's trigger
  function automatic bit trigger_holds(input int beat);
    int kind;
    int job;
    int count;
    kind = grant_beats[beat][175:168];
    job = grant_beats[beat][191:176];
    count = grant_beats[beat][223:192];
    case (kind)
      0: return 1;
      1: return mod_beats[job] >= aimed_count(beat, job, count);
      2: return cw_beats[job] >= count;
      3: return cb_beats[job] >= count;
      5: begin
        if (uci_refills[job] < count && job_finished[job]) begin
          fail($sformatf("grant beat %0d waits for UCI refill %0d of %s, which sent its last word after %0d refills",
                         beat, count, job_name(job), uci_refills[job]));
          return 1;
        end
        return uci_refills[job] > count || (uci_refills[job] == count && refill_beats[job] >= 1);
      end
      6: return uci_pieces[job] >= count;
      WITH_LAST_WORD: return 1;
      AFTER_END: return job_ended[job];
      4: begin
        for (int index = 0; index < job_count; index++) begin
          if (job_accepted[index] && !job_ended[index]) begin
            return 0;
          end
        end
        return 1;
      end
      default: begin
        fail($sformatf("grant beat %0d has trigger kind %0d", beat, kind));
        return 1;
      end
    endcase
  endfunction

  // Hold modulator and UCI request readies low
  function automatic void start_holds(input logic [7:0] flags);
    for (int port = 0; port < 2; port++) begin
      if (flags[port]) begin
        mod_hold[port] = 1;
        hold_releases[port]++;
      end
    end
    if (flags[2]) begin
      uci_hold = 1;
      uci_hold_releases++;
    end
  endfunction

  // Release modulator and UCI request holds
  task automatic release_holds(input logic [7:0] flags);
    wait_cycles(20);
    for (int port = 0; port < 2; port++) begin
      if (flags[port]) begin
        hold_releases[port]--;
        if (hold_releases[port] == 0) begin
          mod_hold[port] = 0;
        end
      end
    end
    if (flags[2]) begin
      uci_hold_releases--;
      if (uci_hold_releases == 0) begin
        uci_hold = 0;
      end
    end
  endtask

  // Check a rejection
  task automatic check_rejection(input int job, input int cause, input logic [4:0] context_number);
    logic [31:0] value;
    logic [1:0] resp;
    wait_cycles(CHECK_DELAY);
    rejected_count++;
    read_register(REJECT_INFO, value, resp);
    if (value[10:8] != cause || value[4:0] != context_number || value[31:16] != rejected_count) begin
      fail($sformatf("REJECT_INFO after job %0d: context %0d cause %0d count %0d, expected context %0d cause %0d count %0d",
                     job, value[4:0], value[10:8], value[31:16], context_number, cause, rejected_count));
    end
    expect_register(STATUS, 32'h1, 32'h1, "STATUS.grant_rejected");
    write_register(STATUS, 32'h1, 4'hF, "STATUS");
    rejected_status = 0;
    $display("cycle %0d: job %0d (context %0d) rejected with cause %0d", cycle, job, context_number, cause);
  endtask

  // Check a preemption
  task automatic check_preemption(input int job);
    logic [31:0] value;
    logic [1:0] resp;
    int preempted;
    preempted = -1;
    pending_checks++;
    if (rewrite_victim >= 0 && job_field(job, JOB_PREEMPTS) == MUST_PREEMPT &&
        job_field(job, JOB_ENGINE) == job_field(rewrite_victim, JOB_ENGINE)) begin
      note_displacement(job);
    end
    wait_cycles(CHECK_DELAY);
    for (int engine = 0; engine < 2; engine++) begin
      read_register(engine == 0 ? ENGINE0_PREEMPT : ENGINE1_PREEMPT, value, resp);
      if (value[31:16] != preempt_count[engine]) begin
        preempted = engine;
        if (value[31:16] != preempt_count[engine] + 1) begin
          fail($sformatf("ENGINE%0d_PREEMPT counts %0d preemptions, the bench expected at most %0d", engine,
                         value[31:16], preempt_count[engine] + 1));
        end
        preempt_count[engine] = value[31:16];
        $display("cycle %0d: %s preempted engine %0d, T1 - T0 = %0d cycles", cycle, job_name(job), engine,
                 value[7:0]);
        if (value[7:0] > PREEMPT_LIMIT) begin
          fail($sformatf("engine %0d preemption by %s took %0d cycles, limit %0d", engine, job_name(job), value[7:0],
                         PREEMPT_LIMIT));
        end
        if (preemptions < 64) begin
          preempt_job[preemptions] = job;
          preempt_engine[preemptions] = engine;
          preempt_latency[preemptions] = value[7:0];
        end
        preemptions++;
      end
    end

    // Compare with the preemption that the case expects
    if (job_field(job, JOB_PREEMPTS) == MUST_PREEMPT && preempted < 0) begin
      fail($sformatf("%s preempted no engine, its deadline beats a running context that can be preempted",
                     job_name(job)));
    end else if (job_field(job, JOB_PREEMPTS) == MUST_PREEMPT && job_field(job, JOB_ENGINE) != NONE &&
                 preempted != job_field(job, JOB_ENGINE)) begin
      fail($sformatf("%s preempted engine %0d, expected engine %0d", job_name(job), preempted,
                     job_field(job, JOB_ENGINE)));
    end else if (job_field(job, JOB_PREEMPTS) == MUST_WAIT && preempted >= 0) begin
      fail($sformatf("%s preempted engine %0d, the case expects no preemption", job_name(job), preempted));
    end else if (job_field(job, JOB_PREEMPTS) == MUST_START && preempted < 0) begin
      check_start_order(job);
    end
    pending_checks--;
  endtask

  // Print when a URLLC context presents its first code-block request
  task automatic report_first_request(input int job);
    while (request_cycle[job] < 0 && !job_ended[job]) begin
      @(posedge clk);
    end
    if (request_cycle[job] >= 0) begin
      $display("cycle %0d: %s presented its first code-block request %0d cycles after its beat 1", cycle,
               job_name(job), request_cycle[job] - grant_cycle[job]);
    end
  endtask

  // Test whether deadline a beats deadline b
  function automatic bit beats_deadline(input int a, input int b);
    return ((a - b) & 32'hF_FFFF) >= 32'h8_0000;
  endfunction

  // Check that a URLLC context that preempted nothing started ahead of the contexts that its deadline beats
  // A context that was accepted before its beat 1 and had presented no code-block request by then waits, and none
  // of those that it beats may present its first request before it.
  task automatic check_start_order(input int job);
    longint start;
    start = grant_cycle[job];
    while (request_cycle[job] < 0 && !job_ended[job]) begin
      @(posedge clk);
    end
    for (int other = 0; other < job_count; other++) begin
      if (other != job && job_accepted[other] && grant_cycle[other] < start && request_cycle[other] >= start &&
          beats_deadline(job_field(job, JOB_DEADLINE), job_field(other, JOB_DEADLINE)) &&
          (request_cycle[job] < 0 || request_cycle[other] < request_cycle[job])) begin
        fail($sformatf("%s preempted nothing and presented its first code-block request %0d cycles after its beat 1, behind %s, whose deadline it beats",
                       job_name(job), request_cycle[job] - start, job_name(other)));
      end
    end
  endtask

  // Count a displacement of the context whose carrier is rewritten, which must come before its first word
  function automatic void note_displacement(input int job);
    rewrite_displacements++;
    if (presented_words[rewrite_victim] > 0) begin
      fail($sformatf("%s took beat 1 after %s had a word in its port register", job_name(job),
                     job_name(rewrite_victim)));
    end
  endfunction

  // Rewrite the carrier registers of a context while a URLLC grant keeps it displaced
  // The victim is the trigger job of a flagged beat 0. The writes must be done before the grant's context ends,
  // so that the victim resumes with the new values present. Grants on that carrier wait until the victim has
  // ended and the values are written back.
  task automatic rewrite_displaced_carrier(input int beat);
    int job;
    int victim;
    int carrier;
    job = grant_beats[beat][167:152];
    victim = grant_beats[beat][191:176];
    carrier = job_field(victim, JOB_CARRIER);
    pending_checks++;
    while (!job_accepted[job]) begin
      @(posedge clk);
    end

    // Write the inverse values
    rewrite_victim = victim;
    rewrite_displacements = 0;
    rewrite_flagged = 1;
    note_displacement(job);
    rewritten_carrier = carrier;
    write_carrier(carrier, REWRITE_PATTERN, "carrier register while displaced");
    if (presented_words[victim] > 0 || job_ended[job]) begin
      fail($sformatf("carrier %0d rewritten after %s ended or %s sent a word", carrier, job_name(job),
                     job_name(victim)));
    end
    $display("cycle %0d: carrier %0d registers rewritten while %s is displaced", cycle, carrier, job_name(victim));

    // Write the values back once the victim has ended
    while (!job_ended[victim]) begin
      @(posedge clk);
    end
    $display("cycle %0d: %s displaced %0d times before its first word, carrier %0d written back", cycle,
             job_name(victim), rewrite_displacements, carrier);
    if (rewrite_displacements < rewrite_flagged) begin
      fail($sformatf("%s was displaced %0d times before its first word, the case set flags %0d displacements",
                     job_name(victim), rewrite_displacements, rewrite_flagged));
    end
    rewrite_victim = -1;
    write_carrier(carrier, 0, "carrier register");
    rewritten_carrier = -1;
    pending_checks--;
  endtask

  // Rewrite the carrier once more while a later URLLC grant displaces the same context again
  // The victim has resumed and loaded since its first displacement, so it must keep the values of that load.
  task automatic rewrite_carrier_again(input int beat);
    int job;
    job = grant_beats[beat][167:152];
    pending_checks++;
    while (!job_accepted[job]) begin
      @(posedge clk);
    end
    if (rewrite_victim < 0) begin
      fail($sformatf("grant beat %0d rewrites a carrier again while no context is displaced", beat));
      pending_checks--;
      return;
    end
    rewrite_flagged++;
    write_carrier(rewritten_carrier, REWRITE_AGAIN_PATTERN, "carrier register while displaced again");
    if (presented_words[rewrite_victim] > 0 || job_ended[job]) begin
      fail($sformatf("carrier %0d rewritten again after %s ended or %s sent a word", rewritten_carrier,
                     job_name(job), job_name(rewrite_victim)));
    end
    $display("cycle %0d: carrier %0d registers rewritten again while %s is displaced", cycle, rewritten_carrier,
             job_name(rewrite_victim));
    pending_checks--;
  endtask

  // Wait until a beat driven at the next falling edge can transfer the trigger count of cycles after a job's beat 1
  // At a falling edge the cycle count already names the cycle that the next rising edge ends.
  task automatic wait_after_grant(input int beat);
    int job;
    int count;
    job = grant_beats[beat][191:176];
    count = grant_beats[beat][223:192];
    while (!(job_accepted[job] && cycle >= grant_cycle[job] + count)) begin
      @(negedge clk);
    end
  endtask

  // Check that a beat transferred the number of cycles after a job's beat 1 that its trigger gives
  function automatic void check_grant_timing(input int beat, input longint transfer);
    int job;
    int count;
    job = grant_beats[beat][191:176];
    count = grant_beats[beat][223:192];
    if (transfer - grant_cycle[job] != count) begin
      fail($sformatf("grant beat %0d transferred %0d cycles after beat 1 of %s, the case needs %0d", beat,
                     transfer - grant_cycle[job], job_name(job), count));
    end else begin
      $display("cycle %0d: grant beat %0d transferred %0d cycles after beat 1 of %s", transfer, beat, count,
               job_name(job));
    end
  endfunction

  // Check and clear a STATUS bit that a faulty response sets
  task automatic check_response_error(input int bit_index, input string name);
    logic [31:0] value;
    logic [1:0] resp;
    pending_checks++;
    wait_cycles(CHECK_DELAY);
    read_register(STATUS, value, resp);
    if (!value[bit_index]) begin
      fail($sformatf("STATUS.%s is 0 after a faulty response, STATUS 0x%08h", name, value));
    end
    write_register(STATUS, 1 << bit_index, 4'hF, $sformatf("STATUS.%s", name));
    read_register(STATUS, value, resp);
    if (value[bit_index]) begin
      fail($sformatf("STATUS.%s is still 1 after writing 1 to it", name));
    end
    $display("cycle %0d: STATUS.%s set by a faulty response and cleared", cycle, name);
    pending_checks--;
  endtask

  // Watch for faulty responses
  task automatic watch_response_errors();
    int tb_checked;
    int uci_checked;
    tb_checked = 0;
    uci_checked = 0;
    forever begin
      @(posedge clk);
      if (tb_faults < tb_checked || uci_faults < uci_checked) begin
        tb_checked = tb_faults;
        uci_checked = uci_faults;
      end else if (tb_faults > tb_checked) begin
        tb_checked++;
        check_response_error(2, "tb_error");
      end else if (uci_faults > uci_checked) begin
        uci_checked++;
        check_response_error(3, "uci_error");
      end
    end
  endtask

  // Count the faulty responses that the case set asks for
  function automatic void check_fault_counts();
    int tb_expected;
    int uci_expected;
    tb_expected = 0;
    uci_expected = 0;
    for (int job = 0; job < job_count; job++) begin
      if (job_accepted[job]) begin
        tb_expected += job_field(job, JOB_TB_FAULT) != 0;
        uci_expected += job_field(job, JOB_UCI_FAULT) != 0;
      end
    end
    if (tb_faults != tb_expected || uci_faults != uci_expected) begin
      fail($sformatf("%0d faulty tb_ and %0d faulty uci_ responses sent, the case set has %0d and %0d", tb_faults,
                     uci_faults, tb_expected, uci_expected));
    end
  endfunction

  // Take a descriptor
  task automatic take_descriptor(input int beat);
    int job;
    int outcome;
    logic [4:0] context_number;
    job = grant_beats[beat][167:152];
    outcome = grant_beats[beat][151:144];
    context_number = grant_beats[beat][132:128];
    if (outcome == 0) begin
      job_accepted[job] = 1;
      context_job[context_number] = job;
      grant_cycle[job] = grant_transfer_cycle;
      if (!job_field(job, JOB_URLLC)) begin
        $display("cycle %0d: %s granted", grant_transfer_cycle, job_name(job));
      end else begin
        $display("cycle %0d: %s granted, URLLC", grant_transfer_cycle, job_name(job));
        fork
          check_preemption(job);
        join_none
        fork
          report_first_request(job);
        join_none
      end
    end else begin
      grant_valid = 0;
      check_rejection(job, outcome, context_number);
      @(negedge clk);
    end
  endtask

  // Hold a context's last word in its port register and time a grant beat against its transfer
  // The beat is driven at the falling edge on return. The port is released so that the modulator takes the word
  // the trigger count of cycles after the beat transfers, which can be 0 or negative.
  task automatic align_with_last_word(input int beat);
    int victim;
    int offset;
    int port;
    int release_wait;
    victim = grant_beats[beat][191:176];
    offset = int'($signed(grant_beats[beat][223:192]));
    port = job_port[victim];
    if (port < 0 || mod_beats[victim] >= job_field(victim, JOB_MOD_WORDS) - 1) begin
      fail($sformatf("grant beat %0d: %s had sent %0d of %0d words when its last word was to be held", beat,
                     job_name(victim), mod_beats[victim], job_field(victim, JOB_MOD_WORDS)));
      return;
    end

    // Wait for the held word and a free grant register
    hold_last_job[port] = victim;
    while (presented_words[victim] < job_field(victim, JOB_MOD_WORDS)) begin
      @(posedge clk);
    end
    @(negedge clk);
    while (!grant_ready) begin
      @(negedge clk);
    end

    // Release the word and wait for the beat's cycle
    release_wait = (offset > 1 ? offset : 1) - 1;
    fork
      begin
        repeat (release_wait) @(negedge clk);
        release_last[port] = 1;
        @(negedge clk);
        release_last[port] = 0;
        hold_last_job[port] = -1;
      end
    join_none
    repeat (release_wait + 1 - offset) @(negedge clk);
  endtask

  // Compare the transfer of a timed beat with the last word it was timed against
  task automatic check_last_word_timing(input int beat, input longint transfer);
    int victim;
    int offset;
    longint taken;
    pending_checks++;
    victim = grant_beats[beat][191:176];
    offset = int'($signed(grant_beats[beat][223:192]));
    while (!job_finished[victim]) begin
      @(posedge clk);
    end
    taken = mod_cycle[job_field(victim, JOB_MOD_OFFSET) + job_field(victim, JOB_MOD_WORDS) - 1];
    if (taken - transfer != offset) begin
      fail($sformatf("grant beat %0d transferred at cycle %0d and the last word of %s at cycle %0d, the case needs %0d cycles between them",
                     beat, transfer, job_name(victim), taken, offset));
    end else begin
      $display("cycle %0d: grant beat %0d transferred at cycle %0d, the last word of %s at cycle %0d", cycle, beat,
               transfer, job_name(victim), taken);
    end
    pending_checks--;
  endtask

  // Test whether a beat's job uses a carrier that is rewritten while a context is displaced
  function automatic bit on_rewritten_carrier(input int beat);
    int job;
    job = grant_beats[beat][167:152];
    return rewritten_carrier >= 0 && job < job_count && job_field(job, JOB_CARRIER) == rewritten_carrier;
  endfunction

  // Present grant beats
  //
  // Sequences drive the block's inputs on the falling edge of clk. Verilator applies a nonblocking assignment
  // made by a process that resumes on a rising edge before the registers clocked by that edge sample it.
  task automatic present_grants(input int first, input int stop, input bit at_once);
    @(negedge clk);
    for (int beat = first; beat < stop; beat++) begin
      logic [7:0] flags;
      flags = grant_beats[beat][247:240];

      // Wait for the trigger and gap
      if (grant_beats[beat][175:168] == WITH_LAST_WORD) begin
        grant_valid = 0;
        align_with_last_word(beat);
      end else if (grant_beats[beat][175:168] == AFTER_GRANT) begin
        grant_valid = 0;
        wait_after_grant(beat);
        start_holds(flags);
      end else if (!(at_once && beat == first) && (!trigger_holds(beat) || grant_beats[beat][239:224] != 0 || flags != 0)) begin
        grant_valid = 0;
        while (!trigger_holds(beat)) begin
          @(posedge clk);
        end
        start_holds(flags);
        wait_cycles(grant_beats[beat][239:224]);
        @(negedge clk);
      end

      // Wait for carrier register writes
      if (hold_grants || on_rewritten_carrier(beat)) begin
        grant_valid = 0;
        while (hold_grants || on_rewritten_carrier(beat)) begin
          @(posedge clk);
        end
        @(negedge clk);
      end

      // Drive the beat
      grant_valid = 1;
      grant_data = grant_beats[beat][127:0];
      grant_ctx = grant_beats[beat][132:128];
      grant_last = grant_beats[beat][136];
      do @(posedge clk); while (!(grant_ready && rst_n));
      grant_transfer_cycle = cycle;
      last_transfer_cycle = cycle;
      if (grant_beats[beat][175:168] == WITH_LAST_WORD) begin
        fork
          check_last_word_timing(beat, grant_transfer_cycle);
        join_none
      end
      if (grant_beats[beat][175:168] == AFTER_GRANT) begin
        check_grant_timing(beat, grant_transfer_cycle);
      end
      @(negedge clk);

      if (grant_beats[beat][136]) begin
        take_descriptor(beat);
      end
      if (flags[3]) begin
        fork
          rewrite_displaced_carrier(beat);
        join_none
      end
      if (flags[4]) begin
        fork
          rewrite_carrier_again(beat);
        join_none
      end
      if (flags != 0) begin
        fork
          release_holds(flags);
        join_none
      end
    end
    grant_valid = 0;
  endtask

  // Test for completion
  function automatic bit all_jobs_done();
    for (int job = 0; job < job_count; job++) begin
      if (job_accepted[job] && !job_ended[job]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Wait for completion
  task automatic wait_jobs_done();
    while (!all_jobs_done() || pending_checks > 0) begin
      @(posedge clk);
    end
  endtask

  // Count accepted jobs
  function automatic int accepted_jobs();
    int count;
    count = 0;
    for (int job = 0; job < job_count; job++) begin
      count += job_accepted[job];
    end
    return count;
  endfunction

  // Load and reset
  task automatic start_run(input string folder);
    phase("reset");
    load_cases({"tests/cases/", folder});
    cycle_limit = 20000 + 3 * (run_info[7] + run_info[9]);
    if (test == "reg_reset") begin
      power_up_resets_apart();
    end else begin
      wait_cycles(16);
      drive_resets(1, 1);
    end
    traffic_expected = 1;
    last_transfer_cycle = cycle;
  endtask

  // Power up with the resets apart, rst_n first, and read ID
  // reg_clk runs throughout, so reg_clk_phase must follow it from the state that the block powered up in.
  task automatic power_up_resets_apart();
    phase("power-up with the resets apart");
    wait_cycles(8);
    drive_resets(1, 1);
    $display("cycle %0d: rst_n released, s_axi_aresetn not asserted since power-up", cycle);
    wait_cycles(8);
    wait_reg_edge();
    drive_resets(1, 0);
    wait_cycles(8);
    wait_reg_edge();
    drive_resets(1, 1);
    $display("cycle %0d: s_axi_aresetn released after 8 cycles", cycle);

    // Read ID at the marked edges, under the watchdog
    traffic_expected = 1;
    last_transfer_cycle = cycle;
    repeat (3) wait_reg_edge();
    for (int read = 0; read < 8; read++) begin
      expect_register(ID, ID_VALUE, 32'hFFFF_FFFF, "ID after the resets apart");
    end
    $display("cycle %0d: 8 reads of ID after the resets apart", cycle);
  endtask

  // Read the lane count
  // Every rate and aim of the run follows from it, so a value outside the accepted range fails the run and
  // the run goes on at 64 lanes.
  task automatic read_lanes();
    logic [31:0] value;
    logic [1:0] resp;
    phase("configuration");
    read_register(CONFIG, value, resp);
    if (resp != OKAY || value[31:7] != 0 || value[6:0] < LANES_MIN || value[6:0] > LANES_MAX) begin
      fail($sformatf("read of CONFIG: got 0x%08h response %0d, expected LANES from %0d to %0d and OKAY", value, resp,
                     LANES_MIN, LANES_MAX));
      lanes = LANES_MAX;
    end else begin
      lanes = value[6:0];
    end
    $display("cycle %0d: CONFIG gives %0d lanes, one word every %0d cycles", cycle, lanes, 64 / lanes);
  endtask

  // Check the final registers
  task automatic check_final_registers();
    logic [31:0] value;
    logic [1:0] resp;
    phase("final registers");
    expect_register(CONTEXT_ACTIVE, 0, 32'hFFFF_FFFF, "CONTEXT_ACTIVE");
    expect_status("STATUS");
    expect_register(CW_DROP_COUNT, expected_drops, 32'hFFFF_FFFF, "CW_DROP_COUNT");
    expect_register(REJECT_INFO, rejected_count << 16, 32'hFFFF_0000, "REJECT_INFO count");
    expect_context_done("CONTEXT_DONE");
    for (int engine = 0; engine < 2; engine++) begin
      read_register(engine == 0 ? ENGINE0_PREEMPT : ENGINE1_PREEMPT, value, resp);
      if (value[31:16] != preempt_count[engine]) begin
        fail($sformatf("ENGINE%0d_PREEMPT counts %0d preemptions, %0d were seen after URLLC grants", engine,
                       value[31:16], preempt_count[engine]));
      end
    end
    if (port_preemptions > preempt_count[0] + preempt_count[1]) begin
      fail($sformatf("%0d preemptions seen at the modulator ports, %0d counted in ENGINEn_PREEMPT",
                     port_preemptions, preempt_count[0] + preempt_count[1]));
    end
  endtask

  // Print preemption figures
  task automatic report_preemptions();
    int worst_register;
    int worst_full;
    worst_register = 0;
    worst_full = 0;
    for (int index = 0; index < preemptions && index < 64; index++) begin
      int job;
      int k0;
      int k_prime;
      int zc;
      int k;
      int first_bit;
      int beat;
      int full;
      job = preempt_job[index];
      k0 = job_beat0[job][112:98];
      k_prime = job_beat0[job][66:53];
      zc = job_beat0[job][75:67];
      k = job_beat0[job][76] ? 10 * zc : 22 * zc;
      first_bit = k0 >= k_prime - 2 * zc && k0 < k - 2 * zc ? k - 2 * zc : k0;
      beat = 2 * (first_bit / 128) + 1;
      if (beat >= job_field(job, JOB_CW_WORDS)) begin
        beat = job_field(job, JOB_CW_WORDS) - 1;
      end
      full = cw_cycle[job_field(job, JOB_CW_OFFSET) + beat] + 1 - grant_cycle[job];
      $display("preemption of engine %0d by %s: T1 - T0 = %0d cycles, T0 to the first codeword data read about %0d cycles",
               preempt_engine[index], job_name(job), preempt_latency[index], full);
      worst_register = preempt_latency[index] > worst_register ? preempt_latency[index] : worst_register;
      worst_full = full > worst_full ? full : worst_full;
    end
    if (preemptions > 0) begin
      $display("neighbour latencies: MAC %0d cycles, LDPC encoder %0d to %0d cycles after a code block, ready %0d%%",
               mac_latency, ldpc_latency_min, ldpc_latency_max, ldpc_ready_percent);
      $display("FIGURE preempt_cycles %0d", worst_register);
      $display("FIGURE preempt_full_cycles %0d", worst_full);
    end
  endtask

  // Print resume times
  task automatic report_resumes();
    string kinds [5];
    longint worst;
    longint margin;
    kinds = '{"checked", "first word of a code block", "before the previous context ended",
              "codeword beats after the end", "UCI beats after the end"};
    worst = -1;
    margin = -1;
    for (int index = 0; index < resume_count && index < 64; index++) begin
      $display("resume of %s on mod%0d at word %0d: %0d cycles after %s ended, limit %0d (%s)",
               job_name(resume_job[index]), resume_port[index], resume_word[index], resume_latency[index],
               resume_after[index] < 0 ? "no context" : job_name(resume_after[index]), resume_limit[index],
               kinds[resume_kind[index]]);
      if (resume_kind[index] == RESUME_CHECKED && resume_latency[index] > worst) begin
        worst = resume_latency[index];
      end
      if (resume_kind[index] == RESUME_CHECKED &&
          (margin < 0 || resume_limit[index] - resume_latency[index] < margin)) begin
        margin = resume_limit[index] - resume_latency[index];
      end
    end
    if (worst >= 0) begin
      $display("smallest margin of a bounded resume: %0d cycles", margin);
      $display("FIGURE resume_cycles %0d", worst);
    end
  endtask

  // Print preemptions aimed at the last word of a context
  // T0 begins at the transfer of beat 1, so the modulator takes the last word in T0 when that transfer is one
  // cycle later. The run fails unless one grant hits that cycle.
  task automatic report_aimed_preemptions();
    int aimed;
    int hits;
    aimed = 0;
    hits = 0;
    for (int job = 0; job < job_count; job++) begin
      int target;
      longint last_cycle;
      if (!job_accepted[job] || job_field(job, JOB_AIMED_AT) == 0) begin
        continue;
      end
      target = job_field(job, JOB_AIMED_AT) - 1;
      last_cycle = mod_cycle[job_field(target, JOB_MOD_OFFSET) + job_field(target, JOB_MOD_WORDS) - 1];
      aimed++;
      hits += last_cycle == grant_cycle[job] + 1;
      $display("%s: beat 1 taken at cycle %0d, last word of %s taken at cycle %0d (%0d)%s", job_name(job),
               grant_cycle[job], job_name(target), last_cycle, last_cycle - grant_cycle[job],
               job_interrupted[target] ? ", preempted before it" : "");
    end
    if (aimed > 0) begin
      $display("aimed grants: %0d of %0d took beat 1 in the cycle before the last word of their context", hits, aimed);
    end
    if (aimed > 0 && hits == 0) begin
      fail($sformatf("none of %0d grants aimed at the last word of a context arrived in the cycle that takes it",
                     aimed));
    end
  endtask

  // Check the rate of marked contexts that were not preempted, from their first UL-SCH word
  // A word needs 64 / LANES passes, and only the two words of the output queue can leave closer together,
  // so a faster job means that CONFIG gives fewer lanes than the engines have.
  task automatic check_rates();
    for (int job = 0; job < job_count; job++) begin
      int offset;
      int first;
      int last;
      longint span;
      if (!job_finished[job] || job_interrupted[job] || job_field(job, JOB_RATE_CHECK) == 0) begin
        continue;
      end
      offset = job_field(job, JOB_MOD_OFFSET);
      first = 0;
      last = job_field(job, JOB_MOD_WORDS) - 1;
      while (first < last && !mod_blocks[offset + first][16]) begin
        first++;
      end
      span = mod_cycle[offset + last] - mod_cycle[offset + first] + 1;
      $display("rate of %s on mod%0d: words %0d to %0d in %0d cycles", job_name(job), job_port[job], first, last,
               span);
      if ((last - first + 1) * 64 < span * lanes) begin
        fail($sformatf("%s sends %0d words in %0d cycles, below one word every %0d cycles", job_name(job),
                       last - first + 1, span, 64 / lanes));
      end
      if ((last - first - 2) * 64 > (span - 1) * lanes) begin
        fail($sformatf("%s sends %0d words in %0d cycles, faster than %0d lanes allow", job_name(job),
                       last - first + 1, span, lanes));
      end
    end
  endtask

  // Note a preempted job
  function automatic string preempted_note(input int job);
    if (job_interrupted[job]) begin
      return ", preempted";
    end
    return "";
  endfunction

  // Print rates and figures
  //
  // A code block's words run from the first word that holds one of its bits to the last word that holds none of
  // a later block, as the block indices of every modulator word in the case set give them.
  task automatic report_rates(input bit direct_only);
    real lowest;
    string lowest_block;
    int first_word [0:255];
    int last_word [0:255];
    lowest = 1.0e9;
    lowest_block = "none";
    for (int job = 0; job < job_count; job++) begin
      int offset;
      int words;
      longint span;
      if (!job_finished[job]) begin
        continue;
      end
      offset = job_field(job, JOB_MOD_OFFSET);
      words = job_field(job, JOB_MOD_WORDS);

      // Find each block's words
      for (int block = 0; block < 256; block++) begin
        first_word[block] = -1;
        last_word[block] = -1;
      end
      for (int word = 0; word < words; word++) begin
        logic [31:0] indices;
        indices = mod_blocks[offset + word];
        if (indices[16]) begin
          for (int block = indices[7:0]; block <= indices[15:8]; block++) begin
            if (first_word[block] < 0) begin
              first_word[block] = word;
            end
          end
          last_word[indices[15:8]] = word;
        end
      end

      for (int block = 0; block < job_field(job, JOB_BLOCKS); block++) begin
        int first;
        int last;
        real rate;
        first = first_word[block];
        last = last_word[block];
        if (first < 0 || last < first || (direct_only && !block_field(job, block, BLOCK_DIRECT))) begin
          continue;
        end
        span = mod_cycle[offset + last] - mod_cycle[offset + first] + 1;
        rate = real'(last - first + 1) / real'(span);
        if (direct_only) begin
          $display("rate of direct-mode code block %0d of %s: %0d words in %0d cycles, %.3f words per cycle, %s%s",
                   block, job_name(job), last - first + 1, span, rate,
                   $sformatf("%.3f of the target", rate * 64.0 / real'(lanes)), preempted_note(job));
        end
        if (rate < lowest && !job_interrupted[job]) begin
          int gap;
          int gap_word;
          gap = 0;
          gap_word = first;
          for (int word = first + 1; word <= last; word++) begin
            if (mod_cycle[offset + word] - mod_cycle[offset + word - 1] > gap) begin
              gap = mod_cycle[offset + word] - mod_cycle[offset + word - 1];
              gap_word = word;
            end
          end
          lowest = rate;
          lowest_block = $sformatf("code block %0d of %s on mod%0d, words %0d to %0d, longest wait %0d cycles before word %0d",
                                   block, job_name(job), job_port[job], first, last, gap, gap_word);
        end
      end
      span = mod_cycle[offset + words - 1] - mod_cycle[offset] + 1;
      $display("rate over the transport block of %s on mod%0d: %0d words in %0d cycles, %.3f words per cycle%s",
               job_name(job), job_port[job], words, span, real'(words) / real'(span), preempted_note(job));
    end
    $display("lowest code-block rate of a context that was not preempted: %.3f, %s", lowest, lowest_block);
    if (!direct_only) begin
      $display("FIGURE engine_words_per_cycle %.3f", lowest);
      $display("FIGURE lanes %0d", lanes);
    end else if (lowest_block == "none") begin
      fail("no direct-mode code block of a context that was not preempted was measured");
    end else begin
      $display("FIGURE direct_words_per_cycle %.4f", lowest);
    end
  endtask

  // Set the neighbours
  function automatic void set_neighbours(input int ready, input int latency, input int ldpc_max);
    mac_ready_percent = ready;
    mac_valid_percent = ready;
    mac_latency = latency;
    uci_ready_percent = ready;
    uci_valid_percent = ready;
    uci_latency = latency;
    ldpc_ready_percent = ready;
    ldpc_valid_percent = ready;
    ldpc_latency_min = latency;
    ldpc_latency_max = ldpc_max;
    mod_ready_percent = ready;
    axi_ready_percent = ready;
  endfunction

  // Test whether a job runs alone, granted when idle and followed by a grant that waits for idle
  function automatic bit runs_alone(input int job);
    int first_beat;
    int next_beat;
    first_beat = -1;
    next_beat = -1;
    for (int beat = 0; beat < grant_count; beat++) begin
      if (grant_beats[beat][167:152] == job && first_beat < 0) begin
        first_beat = beat;
      end
      if (grant_beats[beat][167:152] == job + 1 && next_beat < 0) begin
        next_beat = beat;
      end
    end
    return first_beat >= 0 && grant_beats[first_beat][175:168] == 4 &&
           (job + 1 >= job_count || (next_beat >= 0 && grant_beats[next_beat][175:168] == 4));
  endfunction

  // Rewrite a running context's carrier registers, which it read when it started
  task automatic write_carrier_while_running();
    for (int job = 0; job < job_count; job++) begin
      int carrier;
      if (!runs_alone(job) || job_field(job, JOB_BLOCKS) == 0) begin
        continue;
      end
      while (!(job_accepted[job] && cb_beats[job] > 0)) begin
        @(posedge clk);
      end
      carrier = job_field(job, JOB_CARRIER);
      hold_grants = 1;
      write_carrier(carrier, REWRITE_PATTERN, "carrier register while running");
      $display("cycle %0d: carrier %0d registers rewritten while %s runs", cycle, carrier, job_name(job));
      while (!job_ended[job]) begin
        @(posedge clk);
      end
      write_carrier(carrier, 0, "carrier register");
      hold_grants = 0;
    end
  endtask

  // Run all traffic
  task automatic run_traffic();
    phase("registers");
    write_case_registers();
    phase("traffic");
    if (test == "stalls") begin
      fork
        write_carrier_while_running();
      join_none
    end
    present_grants(0, grant_count, 0);
    wait_jobs_done();
    $display("cycle %0d: %0d jobs done", cycle, accepted_jobs());
  endtask

  // Require a preemption
  function automatic void expect_preemptions();
    if (preempt_count[0] + preempt_count[1] == 0) begin
      fail("no preemption was counted in ENGINEn_PREEMPT");
    end
  endfunction

  // Run the core reset
  task automatic run_core_reset();
    logic [31:0] value;
    logic [1:0] resp;
    longint reset_cycle;
    int drops_before;
    logic [31:0] rnti;
    logic [1:0] rnti_resp;
    int read_id;

    // Reset with a transport-block request held
    // Hold tb_req_ready low until a request waits, so that the reset check sees tb_req_valid in the first cycle
    // of the reset.
    phase("core reset with a transport-block request held");
    mac_hold = 1;
    present_grants(0, 2, 0);
    while (!tb_req_valid) begin
      @(posedge clk);
    end
    $display("cycle %0d: tb_req_valid high for context %0d with tb_req_ready held low", cycle, tb_req_ctx);
    drive_resets(0, 1);
    reset_cycle = cycle;
    @(posedge clk);
    clear_jobs();
    while (cycle < reset_cycle + 16) begin
      @(posedge clk);
    end
    drive_resets(1, 1);
    mac_hold = 0;
    $display("cycle %0d: rst_n released", cycle);

    run_traffic_until_codeword();

    // Reset during a read
    phase("core reset");
    keep_codeword_beat = 1;
    fork
      read_in_background(CARRIER_BASE, rnti, rnti_resp, read_id);
    join_none
    drive_resets(0, 1);
    reset_cycle = cycle;
    @(posedge clk);
    clear_jobs();
    fork
      present_in_background(0);
    join_none
    wait_cycles(8);
    expect_register(CONTEXT_ACTIVE, 0, 32'hFFFF_FFFF, "CONTEXT_ACTIVE in core reset");
    read_register(CW_DROP_COUNT, value, resp);
    drops_before = value[15:0];
    while (cycle < reset_cycle + 32) begin
      @(posedge clk);
    end
    drive_resets(1, 1);
    keep_codeword_beat = 0;

    // Check the first cycle
    wait_cycles(2);
    wait_background();
    if (rnti != carrier_value[0] || rnti_resp != OKAY) begin
      fail($sformatf("CARRIER0_RNTI read across rst_n: got 0x%08h response %0d, expected 0x%08h", rnti, rnti_resp,
                     carrier_value[0]));
    end
    check_first_cycle("grant", grant_transfer_cycle);
    check_first_cycle("cw", u_ldpc.stale_cycle);
    expect_register(CONTEXT_ACTIVE, 0, 32'hFFFF_FFFF, "CONTEXT_ACTIVE after core reset");
    expect_register(CW_DROP_COUNT, drops_before + 1, 32'hFFFF, "CW_DROP_COUNT after a stale codeword beat");

    phase("traffic after core reset");
    present_grants(1, grant_count, 0);
    wait_jobs_done();
    $display("cycle %0d: %0d jobs done after the core reset", cycle, accepted_jobs());
  endtask

  // Check a held beat
  function automatic void check_first_cycle(input string port, input longint transfer);
    if (transfer != reset_edge_cycle + 1) begin
      fail($sformatf("%s: the beat held through the reset transferred at cycle %0d, expected %0d", port, transfer,
                     reset_edge_cycle + 1));
    end else begin
      $display("cycle %0d: %s beat held through the reset transferred in the first cycle after it", transfer, port);
    end
  endfunction

  // Run to mid-traffic
  task automatic run_traffic_until_codeword();
    phase("registers");
    write_case_registers();
    phase("traffic");
    present_grants(0, grant_count, 0);
    while (!(cw_valid && total_mod_beats() >= 64)) begin
      if (all_jobs_done()) begin
        fail("mid-traffic point not reached: no codeword beat on cw_ after 64 modulator beats");
        return;
      end
      @(posedge clk);
    end
  endtask

  // Count modulator beats
  function automatic int total_mod_beats();
    int count;
    count = 0;
    for (int job = 0; job < job_count; job++) begin
      count += mod_beats[job];
    end
    return count;
  endfunction

  // Run the register checks
  task automatic run_registers();
    phase("reset values");
    expect_reset_values();
    expect_register(CONTEXT_ACTIVE, 0, 32'hFFFF_FFFF, "CONTEXT_ACTIVE");
    phase("register map");
    check_register_map();
    run_traffic_watching_active();
    phase("write-1-to-clear");
    check_write_one_to_clear();
  endtask

  // Run traffic, watch CONTEXT_ACTIVE
  task automatic run_traffic_watching_active();
    bit seen;
    phase("registers");
    write_case_registers();
    phase("traffic");
    fork
      begin
        background_tasks++;
        present_grants(0, grant_count, 0);
        background_tasks--;
      end
    join_none
    seen = 0;
    while (!seen) begin
      for (int job = 0; job < job_count && !seen; job++) begin
        if (job_accepted[job] && mod_beats[job] > 0 && job_field(job, JOB_MOD_WORDS) - mod_beats[job] > 64) begin
          seen = 1;
          expect_register(CONTEXT_ACTIVE, 1 << job_field(job, JOB_CONTEXT), 1 << job_field(job, JOB_CONTEXT),
                          $sformatf("CONTEXT_ACTIVE while %s runs", job_name(job)));
        end
      end
      @(posedge clk);
    end
    wait_background();
    wait_jobs_done();
    $display("cycle %0d: %0d jobs done", cycle, accepted_jobs());
  endtask

  // Check the register map
  task automatic check_register_map();
    logic [31:0] value;
    logic [1:0] resp;
    logic [31:0] old_value;
    logic [11:0] read_only [7];
    logic [11:0] outside [5];
    int read_id;
    int write_id;
    logic [1:0] write_resp;

    // Set and clear every carrier field
    for (int index = 0; index < 16; index++) begin
      if (index % 4 != 3) begin
        write_register(CARRIER_BASE + 4 * index, 32'hFFFF_FFFF, 4'hF, "carrier register");
        expect_register(CARRIER_BASE + 4 * index, carrier_mask(index), 32'hFFFF_FFFF, "carrier register, all ones");
        write_register(CARRIER_BASE + 4 * index, 32'h0, 4'hF, "carrier register");
        expect_register(CARRIER_BASE + 4 * index, 0, 32'hFFFF_FFFF, "carrier register, zeros");
      end
    end

    // Write single bytes
    write_register(CARRIER_BASE, 32'hA5A5_C3C3, 4'b0001, "CARRIER0_RNTI byte 0");
    expect_register(CARRIER_BASE, 32'h0000_00C3, 32'hFFFF_FFFF, "CARRIER0_RNTI after a byte 0 write");
    write_register(CARRIER_BASE, 32'h0000_1200, 4'b0010, "CARRIER0_RNTI byte 1");
    expect_register(CARRIER_BASE, 32'h0000_12C3, 32'hFFFF_FFFF, "CARRIER0_RNTI after a byte 1 write");
    write_register(CARRIER_BASE, 32'hFFFF_0000, 4'b1100, "CARRIER0_RNTI bytes 3:2");
    expect_register(CARRIER_BASE, 32'h0000_12C3, 32'hFFFF_FFFF, "CARRIER0_RNTI after a reserved-byte write");
    write_register(CARRIER_BASE + 12'h018, 32'h0000_0300, 4'b0010, "CARRIER1_NID_CELL byte 1");
    expect_register(CARRIER_BASE + 12'h018, 32'h0000_0300, 32'hFFFF_FFFF, "CARRIER1_NID_CELL after a byte 1 write");

    // Ignore address bits 1:0
    expect_register(ID + 3, ID_VALUE, 32'hFFFF_FFFF, "ID at byte address 3");
    write_register(CARRIER_BASE + 12'h016, 32'h0000_0155, 4'hF, "CARRIER1_NID_DATA at byte address 2");
    expect_register(CARRIER_BASE + 12'h004 + 12'h010, 32'h0000_0155, 32'hFFFF_FFFF, "CARRIER1_NID_DATA");

    // Leave read-only registers unchanged by writes
    read_only = '{ID, REJECT_INFO, CW_DROP_COUNT, ENGINE0_PREEMPT, ENGINE1_PREEMPT, CONTEXT_ACTIVE, CONFIG};
    foreach (read_only[index]) begin
      read_register(read_only[index], old_value, resp);
      write_register(read_only[index], 32'hFFFF_FFFF, 4'hF, "read-only register");
      expect_register(read_only[index], old_value, 32'hFFFF_FFFF, "read-only register after a write");
    end
    write_register(CONFIG, 32'h0, 4'hF, "CONFIG");
    expect_register(CONFIG, lanes, 32'hFFFF_FFFF, "CONFIG after writes of ones and zeros");

    // Answer addresses outside the map with SLVERR
    outside = '{12'h02C, 12'h05C, 12'h064, 12'h800, 12'hFFC};
    foreach (outside[index]) begin
      read_register(outside[index], value, resp);
      if (resp != SLVERR || value != 0) begin
        fail($sformatf("read of unmapped 0x%03h: response %0d data 0x%08h, expected SLVERR and 0", outside[index],
                       resp, value));
      end
      u_axi.write(outside[index], 32'hFFFF_FFFF, 4'hF, resp, write_id);
      if (resp != SLVERR) begin
        fail($sformatf("write of unmapped 0x%03h: response %0d, expected SLVERR", outside[index], resp));
      end
    end
    expect_register(CARRIER_BASE, 32'h0000_12C3, 32'hFFFF_FFFF, "CARRIER0_RNTI after unmapped writes");
    expect_register(CARRIER_BASE + 12'h030, 0, 32'hFFFF_FFFF, "CARRIER3_RNTI after unmapped writes");
    expect_register(CARRIER_BASE + 12'h038, 0, 32'hFFFF_FFFF, "CARRIER3_NID_CELL after unmapped writes");
    expect_register(STATUS, 0, 32'hFFFF_FFFF, "STATUS after unmapped writes");
    expect_register(CONTEXT_DONE, 0, 32'hFFFF_FFFF, "CONTEXT_DONE after unmapped writes");

    // Serve a read and a write of one register in the same cycle
    fork
      u_axi.write(CARRIER_BASE + 12'h020, 32'h0000_BEEF, 4'hF, write_resp, write_id);
      u_axi.read(CARRIER_BASE + 12'h020, value, resp, read_id);
    join
    if (u_axi.accept_edge[read_id] != u_axi.accept_edge[write_id]) begin
      fail($sformatf("read and write presented together were taken at reg_clk edges %0d and %0d",
                     u_axi.accept_edge[read_id], u_axi.accept_edge[write_id]));
    end else if (value != 0 || resp != OKAY || write_resp != OKAY) begin
      fail($sformatf("read in the cycle of a write: got 0x%08h response %0d, expected the old value 0", value, resp));
    end else begin
      $display("cycle %0d: read and write in one reg_clk cycle, the read returned the old value", cycle);
    end
    expect_register(CARRIER_BASE + 12'h020, 32'h0000_BEEF, 32'hFFFF_FFFF, "CARRIER2_RNTI after the write");
  endtask

  // Check write-1-to-clear
  task automatic check_write_one_to_clear();
    logic [31:0] value;
    logic [1:0] resp;
    logic [4:0] lone_context;
    logic [4:0] clear_context;

    // Clear one CONTEXT_DONE bit
    clear_context = job_field(0, JOB_CONTEXT);
    wait_cycles(CHECK_DELAY);
    expect_context_done("CONTEXT_DONE after the traffic");
    write_register(CONTEXT_DONE, 0, 4'hF, "CONTEXT_DONE zeros");
    expect_context_done("CONTEXT_DONE after writing zeros");
    write_register(CONTEXT_DONE, 1 << clear_context, 4'hF, "CONTEXT_DONE one bit");
    done_mask[clear_context] = 0;
    expect_context_done("CONTEXT_DONE after clearing one bit");

    // Reject a beat 1 that has no beat 0
    lone_context = 5'd7;
    @(negedge clk);
    grant_valid = 1;
    grant_data = 0;
    grant_ctx = lone_context;
    grant_last = 1;
    do @(posedge clk); while (!grant_ready);
    last_transfer_cycle = cycle;
    @(negedge clk);
    grant_valid = 0;
    wait_cycles(CHECK_DELAY);
    rejected_count++;
    rejected_status = 1;
    expect_register(REJECT_INFO, {16'(rejected_count), 5'b0, 3'd3, 3'b0, lone_context}, 32'hFFFF_07FF,
                    "REJECT_INFO after a beat 1 alone");
    expect_register(STATUS, 32'h1, 32'h1, "STATUS after a rejection");
    write_register(STATUS, 32'hE, 4'hF, "STATUS other bits");
    status_drops = 0;
    expect_register(STATUS, 32'h1, 32'hF, "STATUS after writing 1 to other bits");
    write_register(STATUS, 32'h1, 4'hF, "STATUS.grant_rejected");
    rejected_status = 0;
    expect_register(STATUS, 32'h0, 32'hF, "STATUS after clearing grant_rejected");

    // Drop a codeword beat for a context that owns no slot
    stray_context = 5'd9;
    stray_requests++;
    while (u_ldpc.stray_transfers < stray_requests) begin
      @(posedge clk);
    end
    wait_cycles(CHECK_DELAY);
    expect_register(CW_DROP_COUNT, expected_drops, 32'hFFFF_FFFF, "CW_DROP_COUNT after a beat with no slot");
    expect_register(STATUS, 32'h2, 32'hF, "STATUS after a dropped beat");
    write_register(STATUS, 32'h2, 4'hF, "STATUS.cw_dropped");
    status_drops = 0;
    expect_register(STATUS, 32'h0, 32'hF, "STATUS after clearing cw_dropped");
    read_register(REJECT_INFO, value, resp);
    $display("cycle %0d: write-1-to-clear checks done, REJECT_INFO 0x%08h", cycle, value);
  endtask

  // Run the register reset
  task automatic run_reg_reset();
    int split;
    int target;
    int read_id;
    logic [31:0] value;
    logic [1:0] resp;

    // Leave no context waiting
    split = 4;
    phase("registers");
    write_case_registers();
    phase("traffic before the register reset");
    present_grants(0, split, 0);

    // Wait for a context's end
    target = -1;
    while (target < 0) begin
      if (all_jobs_done()) begin
        fail("mid-traffic point not reached: no context 20 to 40 words from its end");
        return;
      end
      for (int job = 0; job < job_count; job++) begin
        if (job_accepted[job] && !job_ended[job] && cb_beats[job] == 0) begin
          target = -2;
        end
      end
      for (int job = 0; job < job_count && target == -1; job++) begin
        if (job_accepted[job] && !job_finished[job] && job_field(job, JOB_MOD_WORDS) - mod_beats[job] <= 40 &&
            job_field(job, JOB_MOD_WORDS) - mod_beats[job] >= 20 && pending_checks == 0) begin
          target = job;
        end
      end
      if (target < 0) begin
        target = -1;
        @(posedge clk);
      end
    end

    // Reset across the end
    phase("register reset");
    $display("cycle %0d: s_axi_aresetn low, %s has %0d words left", cycle, job_name(target),
             job_field(target, JOB_MOD_WORDS) - mod_beats[target]);
    register_window = 1;
    wait_reg_edge();
    drive_resets(1, 0);
    wait_cycles(8);
    done_mask = 0;
    register_window = 2;
    while (!job_ended[target]) begin
      @(posedge clk);
    end
    wait_cycles(8);
    register_window = 1;
    fork
      read_in_background(CARRIER_BASE, value, resp, read_id);
    join_none
    wait_reg_edge();
    drive_resets(1, 1);
    wait_background();
    clear_register_expectations();
    if (unrecorded_ends == 0) begin
      fail("no context ended while the register domain was in reset");
    end

    // Check the first access
    if (u_axi.accept_edge[read_id] < u_axi.release_edge + 1) begin
      fail($sformatf("the first read was taken at reg_clk edge %0d, before edge %0d after the reset",
                     u_axi.accept_edge[read_id], u_axi.release_edge + 1));
    end else begin
      $display("cycle %0d: first read after the register reset taken %0d reg_clk edges after the reset ended",
               cycle, u_axi.accept_edge[read_id] - u_axi.release_edge);
    end
    if (value != 0 || resp != OKAY) begin
      fail($sformatf("first read after the register reset: CARRIER0_RNTI 0x%08h response %0d, expected 0 and OKAY",
                     value, resp));
    end
    wait_cycles(8);
    register_window = 0;
    expect_reset_values();

    phase("traffic after the register reset");
    write_case_registers();
    present_grants(split, grant_count, 0);
    wait_jobs_done();
    $display("cycle %0d: %0d jobs done", cycle, accepted_jobs());
  endtask

  // Run both resets
  task automatic run_both_reset();
    int read_id;
    logic [31:0] value;
    logic [1:0] resp;
    phase("registers");
    write_case_registers();
    phase("traffic before both resets");
    present_grants(0, grant_count, 0);
    while (total_mod_beats() < job_field(0, JOB_MOD_WORDS) / 2) begin
      @(posedge clk);
    end

    // Assert both resets
    phase("both resets");
    register_window = 1;
    wait_background();
    wait_reg_edge();
    drive_resets(0, 0);
    @(posedge clk);
    clear_jobs();
    wait_cycles(8);
    done_mask = 0;
    register_window = 2;
    fork
      read_in_background(CARRIER_BASE, value, resp, read_id);
      present_in_background(0);
    join_none
    wait_cycles(24);
    drive_resets(1, 1);
    register_window = 1;

    // Check the third edge
    wait_background();
    clear_register_expectations();
    if (u_axi.accept_edge[read_id] != u_axi.release_edge + 2) begin
      fail($sformatf("first read after both resets taken at reg_clk edge %0d after the release, expected edge 3",
                     u_axi.accept_edge[read_id] - u_axi.release_edge + 1));
    end else begin
      $display("cycle %0d: first read after both resets taken at the third reg_clk edge", cycle);
    end
    if (value != 0 || resp != OKAY) begin
      fail($sformatf("first read after both resets: CARRIER0_RNTI 0x%08h response %0d, expected 0 and OKAY", value,
                     resp));
    end
    check_first_cycle("grant", grant_transfer_cycle);
    wait_cycles(8);
    register_window = 0;
    expect_reset_values();
    expect_register(CONTEXT_ACTIVE, 0, 32'hFFFF_FFFF, "CONTEXT_ACTIVE after both resets");

    phase("traffic after both resets");
    write_case_registers();
    present_grants(1, grant_count, 0);
    wait_jobs_done();
    $display("cycle %0d: %0d jobs done after both resets", cycle, accepted_jobs());
    wait_cycles(CHECK_DELAY);
    check_final_registers();

    // Release s_axi_aresetn first, which leaves reg_clk stopped until rst_n rises
    phase("both resets, s_axi_aresetn released first");
    register_window = 1;
    wait_reg_edge();
    drive_resets(0, 0);
    wait_cycles(8);
    register_window = 2;
    wait_cycles(8);
    drive_resets(0, 1);
    fork
      read_in_background(CARRIER_BASE, value, resp, read_id);
    join_none
    wait_cycles(16);
    if (background_tasks == 0) begin
      fail("a read was answered while rst_n held reg_clk stopped");
    end
    drive_resets(1, 1);
    register_window = 1;
    wait_background();
    clear_register_expectations();
    if (u_axi.accept_edge[read_id] != u_axi.release_edge + 2) begin
      fail($sformatf("first read after rst_n rose taken at reg_clk edge %0d after the release, expected edge 3",
                     u_axi.accept_edge[read_id] - u_axi.release_edge + 1));
    end
    if (value != 0 || resp != OKAY) begin
      fail($sformatf("first read after rst_n rose: CARRIER0_RNTI 0x%08h response %0d, expected 0 and OKAY", value,
                     resp));
    end
    wait_cycles(8);
    register_window = 0;
    expect_reset_values();
  endtask

  // Run the test
  initial begin
    string folder;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    error_count = 0;
    engine_requests_checked = 0;
    engine_kept_resumes_checked = 0;
    engine_kept_direct_resumes_checked = 0;
    engine_register_takes_checked = 0;
    mux_last_words_checked = 0;
    mux_loads_checked = 0;
    uci_writes_held_by_other_slot = 0;
    first_error = "";
    verdict_given = 0;
    cycle = 0;
    last_transfer_cycle = 0;
    traffic_expected = 0;
    finishing = 0;
    pending_checks = 0;
    background_tasks = 0;
    preemptions = 0;
    hold_releases = '{0, 0};
    uci_hold_releases = 0;
    hold_grants = 0;
    rewritten_carrier = -1;
    rewrite_victim = -1;
    rewrite_flagged = 0;
    register_window = 0;
    unrecorded_ends = 0;
    done_unsure = 0;
    lanes = LANES_MAX;
    clear_register_expectations();
    clear_jobs();

    // Quiet every input
    rst_n = 0;
    s_axi_aresetn = test == "reg_reset";
    scan_en = 0;
    scan_in = 0;
    grant_valid = 0;
    grant_data = 0;
    grant_ctx = 0;
    grant_last = 0;
    mod_hold = '{0, 0};
    mod_end_lead = 0;
    mod_end_window = 0;
    mod_end_gap = 1;
    uci_hold = 0;
    mac_hold = 0;
    keep_codeword_beat = 0;
    stray_requests = 0;
    stray_context = 0;

    case (test)
      "workload": folder = "workload";
      "coding", "direct", "preempt", "schedule", "stalls", "straddles", "uci": folder = test;
      "core_reset", "reg_reset", "both_reset", "registers": folder = "basic";
      default: begin
        fail($sformatf("unknown test %s", test));
        finish_run();
      end
    endcase
    case (test)
      "workload", "uci": set_neighbours(100, 2, 2);
      "stalls": set_neighbours(50, 0, 40);
      default: set_neighbours(85, 1, 24);
    endcase

    // Throttle the modulator from 20 words before each straddling word
    if (test == "straddles") begin
      mod_end_lead = 20;
      mod_end_window = 200;
      mod_end_gap = 16;
    end

    // Keep direct mode's modulator ready
    if (test == "direct") begin
      mod_ready_percent = 100;
    end
    $display("test %s, seed %0d, clock period %.3f ns, neighbours ready %0d%%", test, seed, period_ns,
             mac_ready_percent);

    start_run(folder);
    if (error_count > 0) begin
      finish_run();
    end
    read_lanes();
    fork
      watch_response_errors();
    join_none
    case (test)
      "core_reset": run_core_reset();
      "reg_reset": run_reg_reset();
      "both_reset": run_both_reset();
      "registers": run_registers();
      default: run_traffic();
    endcase

    traffic_expected = 0;
    wait_cycles(64);
    check_final_registers();
    if (test != "core_reset" && test != "both_reset") begin
      check_fault_counts();
    end
    if (test == "preempt" || test == "direct" || test == "schedule" || test == "uci") begin
      expect_preemptions();
    end
    report_preemptions();
    report_resumes();
    report_aimed_preemptions();
    if (test == "uci") begin
      check_rates();
    end
    if (test == "straddles") begin
      $display("modulator throttles before a straddling word: %0d on mod0, %0d on mod1", u_mod0.throttles,
               u_mod1.throttles);
      if (u_mod0.throttles == 0 || u_mod1.throttles == 0) begin
        fail("a port was never throttled before a straddling word");
      end
    end
    if (test == "workload" || test == "direct") begin
      report_rates(test == "direct");
    end
    $display("code-block requests checked inside the engines: %0d", engine_requests_checked);
    $display("takes from the slot read register checked inside the engines: %0d", engine_register_takes_checked);
    $display("resumes from a kept bank half checked inside the engines: %0d", engine_kept_resumes_checked);
    $display("resumes from a kept bank half in direct mode: %0d", engine_kept_direct_resumes_checked);
    $display("UCI writes held by a codeword write to the other slot, cycles: %0d", uci_writes_held_by_other_slot);
    $display("last words checked inside the multiplexers: %0d", mux_last_words_checked);
    $display("loads checked inside the multiplexers: %0d", mux_loads_checked);
    $display("FIGURE cycles %0d", cycle);
    finish_run();
  end

endmodule
