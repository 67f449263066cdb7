// ULBP top level

module ulbp
  import ulbp_pkg::*;
(
  // Clock, resets and scan
  input  logic         clk,
  input  logic         rst_n,
  input  logic         s_axi_aresetn,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  output logic         reg_clk_phase,

  // Grants (south)
  input  logic         grant_valid,
  output logic         grant_ready,
  input  logic [127:0] grant_data,
  input  logic [4:0]   grant_ctx,
  input  logic         grant_last,

  // Transport block requests and data (west)
  output logic         tb_req_valid,
  input  logic         tb_req_ready,
  output logic [4:0]   tb_req_ctx,
  output logic [23:0]  tb_req_data,
  input  logic         tb_valid,
  output logic         tb_ready,
  input  logic [63:0]  tb_data,
  input  logic [4:0]   tb_ctx,
  input  logic         tb_last,

  // Code blocks to the LDPC encoder (north)
  output logic         cb_valid,
  input  logic         cb_ready,
  output logic [63:0]  cb_data,
  output logic [4:0]   cb_ctx,
  output logic         cb_last,
  output logic [9:0]   cb_info,

  // Codewords from the LDPC encoder (north)
  input  logic         cw_valid,
  output logic         cw_ready,
  input  logic [63:0]  cw_data,
  input  logic [4:0]   cw_ctx,
  input  logic         cw_last,

  // UCI requests and coded UCI bits (north)
  output logic         uci_req_valid,
  input  logic         uci_req_ready,
  output logic [4:0]   uci_req_ctx,
  output logic [1:0]   uci_req_stream,
  output logic [10:0]  uci_req_offset,
  output logic [11:0]  uci_req_data,
  input  logic         uci_valid,
  output logic         uci_ready,
  input  logic [31:0]  uci_data,
  input  logic [4:0]   uci_ctx,
  input  logic         uci_last,

  // Modulator outputs (east)
  output logic         mod0_valid,
  input  logic         mod0_ready,
  output logic [63:0]  mod0_data,
  output logic [4:0]   mod0_ctx,
  output logic         mod0_last,
  output logic [3:0]   mod0_qm,
  output logic         mod1_valid,
  input  logic         mod1_ready,
  output logic [63:0]  mod1_data,
  output logic [4:0]   mod1_ctx,
  output logic         mod1_last,
  output logic [3:0]   mod1_qm,

  // AXI4-Lite register port (south, on reg_clk)
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp
);

  // Core reset, registered once for the top and once for each unit
  // Each unit gets a stage of its own, so that its reset tree starts beside it. One register for
  // the whole core put a reset path of 14 stages across the die (-99.8 ps placed). The stages
  // are separate modules because synthesis merges equal registers inside one module.
  logic core_reset_n;
  logic scheduler_reset_n;
  logic segmenter_reset_n;
  logic uci_port_reset_n;
  logic regs_reset_n;
  logic [1:0] engine_reset_n;

  ulbp_reset_stage u_core_reset (
    .clk     (clk),
    .rst_n   (rst_n),
    .reset_n (core_reset_n)
  );

  ulbp_reset_stage u_scheduler_reset (
    .clk     (clk),
    .rst_n   (rst_n),
    .reset_n (scheduler_reset_n)
  );

  ulbp_reset_stage u_segmenter_reset (
    .clk     (clk),
    .rst_n   (rst_n),
    .reset_n (segmenter_reset_n)
  );

  ulbp_reset_stage u_uci_port_reset (
    .clk     (clk),
    .rst_n   (rst_n),
    .reset_n (uci_port_reset_n)
  );

  ulbp_reset_stage u_regs_reset (
    .clk     (clk),
    .rst_n   (rst_n),
    .reset_n (regs_reset_n)
  );

  ulbp_reset_stage u_engine0_reset (
    .clk     (clk),
    .rst_n   (rst_n),
    .reset_n (engine_reset_n[0])
  );

  ulbp_reset_stage u_engine1_reset (
    .clk     (clk),
    .rst_n   (rst_n),
    .reset_n (engine_reset_n[1])
  );

  // Register clock and register-domain reset
  logic reg_clk;
  logic register_reset;
  logic register_edge;
  logic register_hold;
  logic register_hold_next;

  ulbp_clock_divider u_clock_divider (
    .clk                (clk),
    .core_reset_n       (core_reset_n),
    .register_reset     (register_reset),
    .scan_en            (scan_en),
    .reg_clk            (reg_clk),
    .reg_clk_phase      (reg_clk_phase),
    .register_edge      (register_edge),
    .register_hold      (register_hold),
    .register_hold_next (register_hold_next)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Scheduler and engine control
  logic [1:0]         start_valid;
  logic [1:0][1:0]    start_kind;
  logic [1:0][4:0]    start_ctx;
  descriptor_t        start_descriptor;
  logic [1:0]         done_valid;
  logic [1:0][4:0]    done_ctx;
  logic [1:0]         first_read;
  logic [1:0]         clock_request;
  logic [1:0]         record_write_valid;
  logic [1:0]         record_write_ready;
  logic [4:0]         record_write_ctx;
  logic [255:0]       record_write_data;
  logic               reject_valid;
  logic [4:0]         reject_ctx;
  logic [2:0]         reject_cause;
  logic [31:0]        context_active;
  logic [31:0]        context_done;
  logic [1:0]         preempt_valid;
  logic [1:0][7:0]    preempt_latency;

  ulbp_scheduler u_scheduler (
    .clk                (clk),
    .rst_n              (scheduler_reset_n),
    .grant_valid        (grant_valid),
    .grant_ready        (grant_ready),
    .grant_data         (grant_data),
    .grant_ctx          (grant_ctx),
    .grant_last         (grant_last),
    .start_valid        (start_valid),
    .start_kind         (start_kind),
    .start_ctx          (start_ctx),
    .start_descriptor   (start_descriptor),
    .done_valid         (done_valid),
    .done_ctx           (done_ctx),
    .first_read         (first_read),
    .record_write_valid (record_write_valid),
    .record_write_ready (record_write_ready),
    .record_write_ctx   (record_write_ctx),
    .record_write_data  (record_write_data),
    .reject_valid       (reject_valid),
    .reject_ctx         (reject_ctx),
    .reject_cause       (reject_cause),
    .context_active     (context_active),
    .context_done       (context_done),
    .preempt_valid      (preempt_valid),
    .preempt_latency    (preempt_latency)
  );

  // Code-block requests and the segmenter
  logic [1:0]         seg_req_valid;
  logic [1:0]         seg_req_ready;
  logic [1:0][4:0]    seg_req_ctx;
  logic [1:0]         seg_req_slot;
  logic [1:0]         seg_req_first;
  logic [1:0]         seg_req_urgent;
  logic [1:0][20:0]   seg_req_tbs;
  logic [1:0][7:0]    seg_req_cb_count;
  logic [1:0][13:0]   seg_req_k_prime;
  logic [1:0][8:0]    seg_req_zc;
  logic [1:0]         seg_req_bg;
  logic               tb_error;

  ulbp_segmenter u_segmenter (
    .clk              (clk),
    .rst_n            (segmenter_reset_n),
    .request_valid    (seg_req_valid),
    .request_ready    (seg_req_ready),
    .request_ctx      (seg_req_ctx),
    .request_slot     (seg_req_slot),
    .request_first    (seg_req_first),
    .request_urgent   (seg_req_urgent),
    .request_tbs      (seg_req_tbs),
    .request_cb_count (seg_req_cb_count),
    .request_k_prime  (seg_req_k_prime),
    .request_zc       (seg_req_zc),
    .request_bg       (seg_req_bg),
    .tb_req_valid     (tb_req_valid),
    .tb_req_ready     (tb_req_ready),
    .tb_req_ctx       (tb_req_ctx),
    .tb_req_data      (tb_req_data),
    .tb_valid         (tb_valid),
    .tb_ready         (tb_ready),
    .tb_data          (tb_data),
    .tb_ctx           (tb_ctx),
    .tb_last          (tb_last),
    .tb_error         (tb_error),
    .cb_valid         (cb_valid),
    .cb_ready         (cb_ready),
    .cb_data          (cb_data),
    .cb_ctx           (cb_ctx),
    .cb_last          (cb_last),
    .cb_info          (cb_info)
  );

  // UCI requests and response beats
  logic [1:0]         uci_fetch_valid;
  logic [1:0]         uci_fetch_ready;
  logic [1:0][4:0]    uci_fetch_ctx;
  logic [1:0][1:0]    uci_fetch_stream;
  logic [1:0][10:0]   uci_fetch_offset;
  logic [1:0][11:0]   uci_fetch_data;
  logic [1:0]         uci_beat_valid;
  logic [31:0]        uci_beat_data;
  logic               uci_beat_last;
  logic               uci_error;

  ulbp_uci_port u_uci_port (
    .clk               (clk),
    .rst_n             (uci_port_reset_n),
    .engine_req_valid  (uci_fetch_valid),
    .engine_req_ready  (uci_fetch_ready),
    .engine_req_ctx    (uci_fetch_ctx),
    .engine_req_stream (uci_fetch_stream),
    .engine_req_offset (uci_fetch_offset),
    .engine_req_data   (uci_fetch_data),
    .engine_valid      (uci_beat_valid),
    .engine_data       (uci_beat_data),
    .engine_last       (uci_beat_last),
    .uci_req_valid     (uci_req_valid),
    .uci_req_ready     (uci_req_ready),
    .uci_req_ctx       (uci_req_ctx),
    .uci_req_stream    (uci_req_stream),
    .uci_req_offset    (uci_req_offset),
    .uci_req_data      (uci_req_data),
    .uci_valid         (uci_valid),
    .uci_ready         (uci_ready),
    .uci_data          (uci_data),
    .uci_ctx           (uci_ctx),
    .uci_last          (uci_last),
    .uci_error         (uci_error)
  );

  // Register the codeword port, which never blocks outside reset
  logic               codeword_valid;
  logic [63:0]        codeword_data;
  logic [4:0]         codeword_ctx;
  logic               codeword_last;
  logic [1:0]         cw_claim;
  logic               cw_drop;

  assign cw_ready = core_reset_n;

  always_ff @(posedge clk) begin
    codeword_valid <= cw_valid && cw_ready;
    codeword_data <= cw_data;
    codeword_ctx <= cw_ctx;
    codeword_last <= cw_last;
  end

  // Count a beat that no engine's slot owns
  assign cw_drop = codeword_valid && cw_claim == 2'b00;

  // Registers
  logic [15:0]        carrier_rnti [4];
  logic [9:0]         carrier_nid_data [4];
  logic [9:0]         carrier_nid_cell [4];

  ulbp_regs u_regs (
    .clk                (clk),
    .core_reset_n       (regs_reset_n),
    .register_edge      (register_edge),
    .reject_valid       (reject_valid),
    .reject_ctx         (reject_ctx),
    .reject_cause       (reject_cause),
    .cw_drop            (cw_drop),
    .tb_error           (tb_error),
    .uci_error          (uci_error),
    .context_done       (context_done),
    .context_active     (context_active),
    .preempt_valid      (preempt_valid),
    .preempt_latency    (preempt_latency),
    .reg_clk            (reg_clk),
    .s_axi_aresetn      (s_axi_aresetn),
    .register_hold      (register_hold),
    .register_hold_next (register_hold_next),
    .register_reset     (register_reset),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr[11:2]),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr[11:2]),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .carrier_rnti       (carrier_rnti),
    .carrier_nid_data   (carrier_nid_data),
    .carrier_nid_cell   (carrier_nid_cell)
  );

  // Open each engine clock for a context, a start, a record write or the
  // reset. Keep it open one edge after a pulse too, so that the pulse falls.
  logic [1:0]         engine_clock_enable;
  logic [1:0]         engine_clk;

  always_comb begin
    for (int engine = 0; engine < 2; engine++) begin
      engine_clock_enable[engine] = clock_request[engine] || !core_reset_n || record_write_valid[engine]
                                 || start_valid[engine] || done_valid[engine] || first_read[engine];
    end
  end

  ulbp_clock_gate u_engine0_gate (
    .clk         (clk),
    .enable      (engine_clock_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (engine_clk[0])
  );

  ulbp_clock_gate u_engine1_gate (
    .clk         (clk),
    .enable      (engine_clock_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (engine_clk[1])
  );

  // Rate-matching engines
  logic [1:0]         mod_valid;

  ulbp_engine #(.ENGINE(0)) u_engine0 (
    .clk                (engine_clk[0]),
    .rst_n              (engine_reset_n[0]),
    .start_valid        (start_valid[0]),
    .start_kind         (start_kind[0]),
    .start_ctx          (start_ctx[0]),
    .start_descriptor   (start_descriptor),
    .running            (),
    .running_ctx        (),
    .displaced          (),
    .displaced_ctx      (),
    .done_valid         (done_valid[0]),
    .done_ctx           (done_ctx[0]),
    .first_read         (first_read[0]),
    .clock_request      (clock_request[0]),
    .record_write_valid (record_write_valid[0]),
    .record_write_ready (record_write_ready[0]),
    .record_write_ctx   (record_write_ctx),
    .record_write_data  (record_write_data),
    .seg_req_valid      (seg_req_valid[0]),
    .seg_req_ready      (seg_req_ready[0]),
    .seg_req_ctx        (seg_req_ctx[0]),
    .seg_req_slot       (seg_req_slot[0]),
    .seg_req_first      (seg_req_first[0]),
    .seg_req_urgent     (seg_req_urgent[0]),
    .seg_req_tbs        (seg_req_tbs[0]),
    .seg_req_cb_count   (seg_req_cb_count[0]),
    .seg_req_k_prime    (seg_req_k_prime[0]),
    .seg_req_zc         (seg_req_zc[0]),
    .seg_req_bg         (seg_req_bg[0]),
    .cw_valid           (codeword_valid),
    .cw_data            (codeword_data),
    .cw_ctx             (codeword_ctx),
    .cw_last            (codeword_last),
    .cw_claim           (cw_claim[0]),
    .uci_req_valid      (uci_fetch_valid[0]),
    .uci_req_ready      (uci_fetch_ready[0]),
    .uci_req_ctx        (uci_fetch_ctx[0]),
    .uci_req_stream     (uci_fetch_stream[0]),
    .uci_req_offset     (uci_fetch_offset[0]),
    .uci_req_data       (uci_fetch_data[0]),
    .uci_valid          (uci_beat_valid[0]),
    .uci_data           (uci_beat_data),
    .uci_last           (uci_beat_last),
    .carrier_rnti       (carrier_rnti),
    .carrier_nid_data   (carrier_nid_data),
    .carrier_nid_cell   (carrier_nid_cell),
    .mod_valid          (mod_valid[0]),
    .mod_ready          (mod0_ready),
    .mod_data           (mod0_data),
    .mod_ctx            (mod0_ctx),
    .mod_last           (mod0_last),
    .mod_qm             (mod0_qm)
  );

  ulbp_engine #(.ENGINE(1)) u_engine1 (
    .clk                (engine_clk[1]),
    .rst_n              (engine_reset_n[1]),
    .start_valid        (start_valid[1]),
    .start_kind         (start_kind[1]),
    .start_ctx          (start_ctx[1]),
    .start_descriptor   (start_descriptor),
    .running            (),
    .running_ctx        (),
    .displaced          (),
    .displaced_ctx      (),
    .done_valid         (done_valid[1]),
    .done_ctx           (done_ctx[1]),
    .first_read         (first_read[1]),
    .clock_request      (clock_request[1]),
    .record_write_valid (record_write_valid[1]),
    .record_write_ready (record_write_ready[1]),
    .record_write_ctx   (record_write_ctx),
    .record_write_data  (record_write_data),
    .seg_req_valid      (seg_req_valid[1]),
    .seg_req_ready      (seg_req_ready[1]),
    .seg_req_ctx        (seg_req_ctx[1]),
    .seg_req_slot       (seg_req_slot[1]),
    .seg_req_first      (seg_req_first[1]),
    .seg_req_urgent     (seg_req_urgent[1]),
    .seg_req_tbs        (seg_req_tbs[1]),
    .seg_req_cb_count   (seg_req_cb_count[1]),
    .seg_req_k_prime    (seg_req_k_prime[1]),
    .seg_req_zc         (seg_req_zc[1]),
    .seg_req_bg         (seg_req_bg[1]),
    .cw_valid           (codeword_valid),
    .cw_data            (codeword_data),
    .cw_ctx             (codeword_ctx),
    .cw_last            (codeword_last),
    .cw_claim           (cw_claim[1]),
    .uci_req_valid      (uci_fetch_valid[1]),
    .uci_req_ready      (uci_fetch_ready[1]),
    .uci_req_ctx        (uci_fetch_ctx[1]),
    .uci_req_stream     (uci_fetch_stream[1]),
    .uci_req_offset     (uci_fetch_offset[1]),
    .uci_req_data       (uci_fetch_data[1]),
    .uci_valid          (uci_beat_valid[1]),
    .uci_data           (uci_beat_data),
    .uci_last           (uci_beat_last),
    .carrier_rnti       (carrier_rnti),
    .carrier_nid_data   (carrier_nid_data),
    .carrier_nid_cell   (carrier_nid_cell),
    .mod_valid          (mod_valid[1]),
    .mod_ready          (mod1_ready),
    .mod_data           (mod1_data),
    .mod_ctx            (mod1_ctx),
    .mod_last           (mod1_last),
    .mod_qm             (mod1_qm)
  );

  // Withdraw modulator words from the first edge of the core reset
  assign mod0_valid = mod_valid[0] && core_reset_n;
  assign mod1_valid = mod_valid[1] && core_reset_n;

endmodule
