// Engine mutant miter

module engine_miter
  import ulbp_pkg::*;
(
  input  logic                    clk,
  input  logic                    clock_enable,
  input  logic                    rst_n,
  input  logic                    start_valid,
  input  logic        [1:0]       start_kind,
  input  logic        [4:0]       start_ctx,
  input  descriptor_t             start_descriptor,
  input  logic                    record_write_valid,
  input  logic        [4:0]       record_write_ctx,
  input  logic        [255:0]     record_write_data,
  input  logic                    seg_req_ready,
  input  logic                    cw_valid,
  input  logic        [63:0]      cw_data,
  input  logic        [4:0]       cw_ctx,
  input  logic                    cw_last,
  input  logic                    uci_req_ready,
  input  logic                    uci_valid,
  input  logic        [31:0]      uci_data,
  input  logic                    uci_last,
  input  logic                    mod_ready,
  input  logic        [3:0][15:0] rnti,
  input  logic        [3:0][9:0]  nid_data,
  input  logic        [3:0][9:0]  nid_cell
);

  logic initial_cycle = 1'b1;

  always_ff @(posedge clk) begin
    initial_cycle <= 1'b0;
  end

  // Carrier registers as arrays
  logic [15:0] carrier_rnti [4];
  logic [9:0]  carrier_nid_data [4];
  logic [9:0]  carrier_nid_cell [4];

  always_comb begin
    for (int carrier = 0; carrier < 4; carrier++) begin
      carrier_rnti[carrier] = rnti[carrier];
      carrier_nid_data[carrier] = nid_data[carrier];
      carrier_nid_cell[carrier] = nid_cell[carrier];
    end
  end

  // Outputs of the two copies
  logic [1:0]        running;
  logic [1:0][4:0]   running_ctx;
  logic [1:0]        displaced;
  logic [1:0][4:0]   displaced_ctx;
  logic [1:0]        done_valid;
  logic [1:0][4:0]   done_ctx;
  logic [1:0]        first_read;
  logic [1:0]        clock_request;
  logic [1:0]        record_write_ready;
  logic [1:0]        seg_req_valid;
  logic [1:0][4:0]   seg_req_ctx;
  logic [1:0]        seg_req_slot;
  logic [1:0]        seg_req_first;
  logic [1:0]        seg_req_urgent;
  logic [1:0][20:0]  seg_req_tbs;
  logic [1:0][7:0]   seg_req_cb_count;
  logic [1:0][13:0]  seg_req_k_prime;
  logic [1:0][8:0]   seg_req_zc;
  logic [1:0]        seg_req_bg;
  logic [1:0]        cw_claim;
  logic [1:0]        uci_req_valid;
  logic [1:0][4:0]   uci_req_ctx;
  logic [1:0][1:0]   uci_req_stream;
  logic [1:0][11:0]  uci_req_data;
  logic [1:0]        mod_valid;
  logic [1:0][63:0]  mod_data;
  logic [1:0][4:0]   mod_ctx;
  logic [1:0]        mod_last;
  logic [1:0][3:0]   mod_qm;

  ulbp_engine #(
    .ENGINE (1)
  ) original (
    .clk                (clk),
    .rst_n              (rst_n),
    .start_valid        (start_valid),
    .start_kind         (start_kind),
    .start_ctx          (start_ctx),
    .start_descriptor   (start_descriptor),
    .running            (running[0]),
    .running_ctx        (running_ctx[0]),
    .displaced          (displaced[0]),
    .displaced_ctx      (displaced_ctx[0]),
    .done_valid         (done_valid[0]),
    .done_ctx           (done_ctx[0]),
    .first_read         (first_read[0]),
    .clock_request      (clock_request[0]),
    .record_write_valid (record_write_valid),
    .record_write_ready (record_write_ready[0]),
    .record_write_ctx   (record_write_ctx),
    .record_write_data  (record_write_data),
    .seg_req_valid      (seg_req_valid[0]),
    .seg_req_ready      (seg_req_ready),
    .seg_req_ctx        (seg_req_ctx[0]),
    .seg_req_slot       (seg_req_slot[0]),
    .seg_req_first      (seg_req_first[0]),
    .seg_req_urgent     (seg_req_urgent[0]),
    .seg_req_tbs        (seg_req_tbs[0]),
    .seg_req_cb_count   (seg_req_cb_count[0]),
    .seg_req_k_prime    (seg_req_k_prime[0]),
    .seg_req_zc         (seg_req_zc[0]),
    .seg_req_bg         (seg_req_bg[0]),
    .cw_valid           (cw_valid),
    .cw_data            (cw_data),
    .cw_ctx             (cw_ctx),
    .cw_last            (cw_last),
    .cw_claim           (cw_claim[0]),
    .uci_req_valid      (uci_req_valid[0]),
    .uci_req_ready      (uci_req_ready),
    .uci_req_ctx        (uci_req_ctx[0]),
    .uci_req_stream     (uci_req_stream[0]),
    .uci_req_data       (uci_req_data[0]),
    .uci_valid          (uci_valid),
    .uci_data           (uci_data),
    .uci_last           (uci_last),
    .carrier_rnti       (carrier_rnti),
    .carrier_nid_data   (carrier_nid_data),
    .carrier_nid_cell   (carrier_nid_cell),
    .mod_valid          (mod_valid[0]),
    .mod_ready          (mod_ready),
    .mod_data           (mod_data[0]),
    .mod_ctx            (mod_ctx[0]),
    .mod_last           (mod_last[0]),
    .mod_qm             (mod_qm[0])
  );

  ulbp_engine_mutant #(
    .ENGINE (1)
  ) mutant (
    .clk                (clk),
    .rst_n              (rst_n),
    .start_valid        (start_valid),
    .start_kind         (start_kind),
    .start_ctx          (start_ctx),
    .start_descriptor   (start_descriptor),
    .running            (running[1]),
    .running_ctx        (running_ctx[1]),
    .displaced          (displaced[1]),
    .displaced_ctx      (displaced_ctx[1]),
    .done_valid         (done_valid[1]),
    .done_ctx           (done_ctx[1]),
    .first_read         (first_read[1]),
    .clock_request      (clock_request[1]),
    .record_write_valid (record_write_valid),
    .record_write_ready (record_write_ready[1]),
    .record_write_ctx   (record_write_ctx),
    .record_write_data  (record_write_data),
    .seg_req_valid      (seg_req_valid[1]),
    .seg_req_ready      (seg_req_ready),
    .seg_req_ctx        (seg_req_ctx[1]),
    .seg_req_slot       (seg_req_slot[1]),
    .seg_req_first      (seg_req_first[1]),
    .seg_req_urgent     (seg_req_urgent[1]),
    .seg_req_tbs        (seg_req_tbs[1]),
    .seg_req_cb_count   (seg_req_cb_count[1]),
    .seg_req_k_prime    (seg_req_k_prime[1]),
    .seg_req_zc         (seg_req_zc[1]),
    .seg_req_bg         (seg_req_bg[1]),
    .cw_valid           (cw_valid),
    .cw_data            (cw_data),
    .cw_ctx             (cw_ctx),
    .cw_last            (cw_last),
    .cw_claim           (cw_claim[1]),
    .uci_req_valid      (uci_req_valid[1]),
    .uci_req_ready      (uci_req_ready),
    .uci_req_ctx        (uci_req_ctx[1]),
    .uci_req_stream     (uci_req_stream[1]),
    .uci_req_data       (uci_req_data[1]),
    .uci_valid          (uci_valid),
    .uci_data           (uci_data),
    .uci_last           (uci_last),
    .carrier_rnti       (carrier_rnti),
    .carrier_nid_data   (carrier_nid_data),
    .carrier_nid_cell   (carrier_nid_cell),
    .mod_valid          (mod_valid[1]),
    .mod_ready          (mod_ready),
    .mod_data           (mod_data[1]),
    .mod_ctx            (mod_ctx[1]),
    .mod_last           (mod_last[1]),
    .mod_qm             (mod_qm[1])
  );

  // Resume only a context whose record is saved
  // The scheduler resumes a displaced context once the preempting one has ended, and the engine
  // loads the preempting context's multiplexer only after the record is saved. The miter takes
  // this as given.
  always_comb begin
    assume (!(start_valid && start_kind == 2'd2 && original.save_pending));
  end

  // Open the clock gate in reset
  // The proof script gates every flop of both copies with clock_enable, which is otherwise free.
  always_comb begin
    if (!rst_n) begin
      assume (clock_enable);
    end
  end

  // Start both copies in one state, in reset
  // The other registers are shared by the two copies.
  always_comb begin
    if (initial_cycle) begin
      assume (!rst_n);
      assume (original.locate_start_last == mutant.locate_start_last);
      assume (original.locate_block == mutant.locate_block);
      assume (original.locate_block_start == mutant.locate_block_start);
      assume (original.locate_offset == mutant.locate_offset);
      assume (original.locate_kept == mutant.locate_kept);
      assume (original.first_read_armed == mutant.first_read_armed);
    end
  end

  // Give both copies the same read data
  always_comb begin
    assume (original.u_slot0.u_macro.read_value == mutant.u_slot0.u_macro.read_value);
    assume (original.u_slot1.u_macro.read_value == mutant.u_slot1.u_macro.read_value);
    assume (original.u_bank0.u_macro.read_value == mutant.u_bank0.u_macro.read_value);
    assume (original.u_bank1.u_macro.read_value == mutant.u_bank1.u_macro.read_value);
    assume (original.u_bank2.u_macro.read_value == mutant.u_bank2.u_macro.read_value);
    assume (original.u_bank3.u_macro.read_value == mutant.u_bank3.u_macro.read_value);
    assume (original.u_bank4.u_macro.read_value == mutant.u_bank4.u_macro.read_value);
    assume (original.u_bank5.u_macro.read_value == mutant.u_bank5.u_macro.read_value);
    assume (original.u_bank6.u_macro.read_value == mutant.u_bank6.u_macro.read_value);
    assume (original.u_bank7.u_macro.read_value == mutant.u_bank7.u_macro.read_value);
    assume (original.u_context_store.u_macro.read_value == mutant.u_context_store.u_macro.read_value);
  end

  // Compare every output and every macro command in every cycle
  always_comb begin
    assert (running[0] == running[1]);
    assert (running_ctx[0] == running_ctx[1]);
    assert (displaced[0] == displaced[1]);
    assert (displaced_ctx[0] == displaced_ctx[1]);
    assert (done_valid[0] == done_valid[1]);
    assert (done_ctx[0] == done_ctx[1]);
    assert (first_read[0] == first_read[1]);
    assert (clock_request[0] == clock_request[1]);
    assert (record_write_ready[0] == record_write_ready[1]);
    assert (seg_req_valid[0] == seg_req_valid[1]);
    assert (seg_req_ctx[0] == seg_req_ctx[1]);
    assert (seg_req_slot[0] == seg_req_slot[1]);
    assert (seg_req_first[0] == seg_req_first[1]);
    assert (seg_req_urgent[0] == seg_req_urgent[1]);
    assert (seg_req_tbs[0] == seg_req_tbs[1]);
    assert (seg_req_cb_count[0] == seg_req_cb_count[1]);
    assert (seg_req_k_prime[0] == seg_req_k_prime[1]);
    assert (seg_req_zc[0] == seg_req_zc[1]);
    assert (seg_req_bg[0] == seg_req_bg[1]);
    assert (cw_claim[0] == cw_claim[1]);
    assert (uci_req_valid[0] == uci_req_valid[1]);
    assert (uci_req_ctx[0] == uci_req_ctx[1]);
    assert (uci_req_stream[0] == uci_req_stream[1]);
    assert (uci_req_data[0] == uci_req_data[1]);
    assert (mod_valid[0] == mod_valid[1]);
    assert (mod_data[0] == mod_data[1]);
    assert (mod_ctx[0] == mod_ctx[1]);
    assert (mod_last[0] == mod_last[1]);
    assert (mod_qm[0] == mod_qm[1]);
  end

  always_comb begin
    assert (original.u_slot0.enable == mutant.u_slot0.enable);
    if (original.u_slot0.enable) begin
      assert (original.u_slot0.write == mutant.u_slot0.write);
      assert (original.u_slot0.address == mutant.u_slot0.address);
    end
    if (original.u_slot0.enable && original.u_slot0.write) begin
      assert (original.u_slot0.write_data == mutant.u_slot0.write_data);
    end
  end

  always_comb begin
    assert (original.u_slot1.enable == mutant.u_slot1.enable);
    if (original.u_slot1.enable) begin
      assert (original.u_slot1.write == mutant.u_slot1.write);
      assert (original.u_slot1.address == mutant.u_slot1.address);
    end
    if (original.u_slot1.enable && original.u_slot1.write) begin
      assert (original.u_slot1.write_data == mutant.u_slot1.write_data);
    end
  end

  always_comb begin
    assert (original.u_bank0.enable == mutant.u_bank0.enable);
    if (original.u_bank0.enable) begin
      assert (original.u_bank0.write == mutant.u_bank0.write);
      assert (original.u_bank0.address == mutant.u_bank0.address);
    end
    if (original.u_bank0.enable && original.u_bank0.write) begin
      assert (original.u_bank0.write_data == mutant.u_bank0.write_data);
    end
  end

  always_comb begin
    assert (original.u_bank1.enable == mutant.u_bank1.enable);
    if (original.u_bank1.enable) begin
      assert (original.u_bank1.write == mutant.u_bank1.write);
      assert (original.u_bank1.address == mutant.u_bank1.address);
    end
    if (original.u_bank1.enable && original.u_bank1.write) begin
      assert (original.u_bank1.write_data == mutant.u_bank1.write_data);
    end
  end

  always_comb begin
    assert (original.u_bank2.enable == mutant.u_bank2.enable);
    if (original.u_bank2.enable) begin
      assert (original.u_bank2.write == mutant.u_bank2.write);
      assert (original.u_bank2.address == mutant.u_bank2.address);
    end
    if (original.u_bank2.enable && original.u_bank2.write) begin
      assert (original.u_bank2.write_data == mutant.u_bank2.write_data);
    end
  end

  always_comb begin
    assert (original.u_bank3.enable == mutant.u_bank3.enable);
    if (original.u_bank3.enable) begin
      assert (original.u_bank3.write == mutant.u_bank3.write);
      assert (original.u_bank3.address == mutant.u_bank3.address);
    end
    if (original.u_bank3.enable && original.u_bank3.write) begin
      assert (original.u_bank3.write_data == mutant.u_bank3.write_data);
    end
  end

  always_comb begin
    assert (original.u_bank4.enable == mutant.u_bank4.enable);
    if (original.u_bank4.enable) begin
      assert (original.u_bank4.write == mutant.u_bank4.write);
      assert (original.u_bank4.address == mutant.u_bank4.address);
    end
    if (original.u_bank4.enable && original.u_bank4.write) begin
      assert (original.u_bank4.write_data == mutant.u_bank4.write_data);
    end
  end

  always_comb begin
    assert (original.u_bank5.enable == mutant.u_bank5.enable);
    if (original.u_bank5.enable) begin
      assert (original.u_bank5.write == mutant.u_bank5.write);
      assert (original.u_bank5.address == mutant.u_bank5.address);
    end
    if (original.u_bank5.enable && original.u_bank5.write) begin
      assert (original.u_bank5.write_data == mutant.u_bank5.write_data);
    end
  end

  always_comb begin
    assert (original.u_bank6.enable == mutant.u_bank6.enable);
    if (original.u_bank6.enable) begin
      assert (original.u_bank6.write == mutant.u_bank6.write);
      assert (original.u_bank6.address == mutant.u_bank6.address);
    end
    if (original.u_bank6.enable && original.u_bank6.write) begin
      assert (original.u_bank6.write_data == mutant.u_bank6.write_data);
    end
  end

  always_comb begin
    assert (original.u_bank7.enable == mutant.u_bank7.enable);
    if (original.u_bank7.enable) begin
      assert (original.u_bank7.write == mutant.u_bank7.write);
      assert (original.u_bank7.address == mutant.u_bank7.address);
    end
    if (original.u_bank7.enable && original.u_bank7.write) begin
      assert (original.u_bank7.write_data == mutant.u_bank7.write_data);
    end
  end

  always_comb begin
    assert (original.u_context_store.enable == mutant.u_context_store.enable);
    if (original.u_context_store.enable) begin
      assert (original.u_context_store.write == mutant.u_context_store.write);
      assert (original.u_context_store.address == mutant.u_context_store.address);
    end
    if (original.u_context_store.enable && original.u_context_store.write) begin
      assert (original.u_context_store.write_data == mutant.u_context_store.write_data);
    end
  end

  // Leave the relations out of a search for a bad mutant's first difference
`ifndef DIFFERENCE_SEARCH
`ifdef RELATE_FIRST_READ

  // Relate the two first-read flags
  // The flags differ only from a reset to the next start, while the engine has no context and bit
  // selection neither holds a block nor reads the slot.
  logic idle_since_reset;

  always_ff @(posedge clk) begin
    if (clock_enable) begin
      if (!rst_n) begin
        idle_since_reset <= 1'b1;
      end else if (start_valid) begin
        idle_since_reset <= 1'b0;
      end
    end
  end

  always_comb begin
    if (!initial_cycle) begin
      if (original.first_read_armed != mutant.first_read_armed) begin
        assert (idle_since_reset);
      end
      if (idle_since_reset) begin
        assert (!original.running);
        assert (!original.u_select.issue_active);
        assert (original.u_select.read_stage_level == '0);
      end
    end
  end

`else

  // Relate the registers that the mutation can change
  // The block start of the last request is read in the saved record, in the set-up after a
  // preemption that took a snapshot, and in the resume steps and the first resumed block. The
  // locate registers follow it one cycle later, and the offset two cycles later. A pending save
  // belongs to a preemption in which both copies wrote the block start, and it holds off both
  // a resume and the end of the preempting context, so the engine keeps running until the save.
  // A preempt start on an idle engine, where only the mutant writes the block start, therefore
  // never meets a pending save. The load states are numbered as the engine's enumeration numbers
  // them, which the proof script checks.
  localparam logic [4:0] LOAD_SETUP_FILLERS = 5'd5;
  localparam logic [4:0] LOAD_SETUP_BUFFER = 5'd6;
  localparam logic [4:0] LOAD_RESUME_SIZES = 5'd8;
  localparam logic [4:0] LOAD_RESUME_LOCATE = 5'd9;
  localparam logic [4:0] LOAD_RESUME_POSITION = 5'd11;
  localparam logic [4:0] LOAD_RESUME_COUNTERS = 5'd16;
  localparam logic [4:0] LOAD_RUN = 5'd17;

  logic start_equal;
  logic start_equal_before;
  logic start_equal_earlier;

  assign start_equal = original.locate_start_last == mutant.locate_start_last;

  always_ff @(posedge clk) begin
    if (clock_enable) begin
      start_equal_before <= start_equal;
      start_equal_earlier <= start_equal_before;
    end
  end

  always_comb begin
    if (!initial_cycle) begin
      assert (original.load_state <= LOAD_RUN);
      if (original.save_pending) begin
        assert (original.running);
        assert (!original.ending);
        assert (original.kind != 2'd2);
      end
      if (original.save_pending || original.save_ready || original.snapshot_taken) begin
        assert (start_equal);
      end
      if (original.snapshot_taken && (original.load_state == LOAD_SETUP_FILLERS || original.load_state == LOAD_SETUP_BUFFER)) begin
        assert (start_equal_before);
      end
      if ((original.load_state >= LOAD_RESUME_SIZES && original.load_state <= LOAD_RESUME_COUNTERS) || original.resume_first) begin
        assert (start_equal);
      end
      if ((original.load_state >= LOAD_RESUME_LOCATE && original.load_state <= LOAD_RESUME_COUNTERS) || original.resume_first) begin
        assert (start_equal_before);
      end
      if ((original.load_state >= LOAD_RESUME_POSITION && original.load_state <= LOAD_RESUME_COUNTERS) || original.resume_first) begin
        assert (start_equal_earlier);
      end
      if (start_equal_before) begin
        assert (original.locate_block == mutant.locate_block);
        assert (original.locate_block_start == mutant.locate_block_start);
        assert (original.locate_kept == mutant.locate_kept);
      end
      if (start_equal_before && start_equal_earlier) begin
        assert (original.locate_offset == mutant.locate_offset);
      end
    end
  end

`endif
`endif

endmodule
