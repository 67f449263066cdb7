// Rate-matching engine

module ulbp_engine
  import ulbp_pkg::*;
#(
  parameter int ENGINE = 0
) (
  input  logic         clk,
  input  logic         rst_n,

  // Start and stop from the scheduler
  input  logic         start_valid,
  input  logic [1:0]   start_kind,
  input  logic [4:0]   start_ctx,
  input  descriptor_t  start_descriptor,
  output logic         running,
  output logic [4:0]   running_ctx,
  output logic         displaced,
  output logic [4:0]   displaced_ctx,
  output logic         done_valid,
  output logic [4:0]   done_ctx,
  output logic         first_read,
  output logic         clock_request,

  // Record word 0 from the scheduler
  input  logic         record_write_valid,
  output logic         record_write_ready,
  input  logic [4:0]   record_write_ctx,
  input  logic [255:0] record_write_data,

  // Code-block requests
  output logic         seg_req_valid,
  input  logic         seg_req_ready,
  output logic [4:0]   seg_req_ctx,
  output logic         seg_req_slot,
  output logic         seg_req_first,
  output logic         seg_req_urgent,
  output logic [20:0]  seg_req_tbs,
  output logic [7:0]   seg_req_cb_count,
  output logic [13:0]  seg_req_k_prime,
  output logic [8:0]   seg_req_zc,
  output logic         seg_req_bg,

  // Codewords
  input  logic         cw_valid,
  input  logic [63:0]  cw_data,
  input  logic [4:0]   cw_ctx,
  input  logic         cw_last,
  output logic         cw_claim,

  // UCI fetch
  output logic         uci_req_valid,
  input  logic         uci_req_ready,
  output logic [4:0]   uci_req_ctx,
  output logic [1:0]   uci_req_stream,
  output logic [10:0]  uci_req_offset,
  output logic [11:0]  uci_req_data,
  input  logic         uci_valid,
  input  logic [31:0]  uci_data,
  input  logic         uci_last,

  // Carrier registers
  input  logic [15:0]  carrier_rnti [4],
  input  logic [9:0]   carrier_nid_data [4],
  input  logic [9:0]   carrier_nid_cell [4],

  // Modulator port
  output logic         mod_valid,
  input  logic         mod_ready,
  output logic [63:0]  mod_data,
  output logic [4:0]   mod_ctx,
  output logic         mod_last,
  output logic [3:0]   mod_qm
);

  localparam int STATE_W = 192;
  localparam int COUNT_W = $clog2(LANES) + 1;

  // Take boundaries of Qm 6 in each 32 columns, as the reader cuts them
  // Icarus rejects an array parameter, so the boundaries are a function of the take.
  localparam int Q6_TAKES = (LANES >= 64) ? 3 : 6;
  function automatic int q6_start(input int phase);
    if (LANES >= 64) begin
      case (phase)
        0: return 0;
        1: return 11;
        2: return 22;
        default: return 32;
      endcase
    end else begin
      case (phase)
        0: return 0;
        1: return 6;
        2: return 11;
        3: return 17;
        4: return 22;
        default: return 27;
      endcase
    end
  endfunction

  typedef enum logic [4:0] {
    LOAD_IDLE,
    LOAD_DESCRIPTOR_READ,
    LOAD_DESCRIPTOR_WAIT,
    LOAD_PROGRESS_WAIT,
    LOAD_SETUP_SIZES,
    LOAD_SETUP_FILLERS,
    LOAD_SETUP_BUFFER,
    LOAD_RESUME_BOUNDS,
    LOAD_RESUME_SIZES,
    LOAD_RESUME_LOCATE,
    LOAD_RESUME_SEARCH,
    LOAD_RESUME_POSITION,
    LOAD_RESUME_OFFSET,
    LOAD_RESUME_DIVIDE_START,
    LOAD_RESUME_DIVIDE,
    LOAD_RESUME_COLUMN,
    LOAD_RESUME_COUNTERS,
    LOAD_RUN
  } load_t;

  // Context and its sizes
  load_t        load_state;
  logic [1:0]   kind;
  logic         preempting;
  descriptor_t  descriptor;
  logic [3:0]   qm;
  logic [7:0]   codeword_units;
  logic [5:0]   bits_per_re;
  logic [8:0]   e_large_low;
  logic [19:0]  e_large;
  logic [14:0]  filler_start_raw;
  logic [14:0]  filler_end_raw;
  logic [14:0]  filler_start;
  logic [14:0]  filler_count;
  logic [14:0]  buffer_length;
  logic [14:0]  start_position;
  logic         third_carry_small;
  logic         third_carry_large;
  logic [19:0]  row_small;
  logic [19:0]  row_large;
  logic [14:0]  words_small;
  logic [14:0]  words_large;
  logic         words_ready;
  logic [19:0]  rows_small;
  logic [19:0]  rows_large;
  logic [19:0]  words_source_small;
  logic [19:0]  words_source_large;
  logic [14:0]  filler_end;
  logic         request_small;
  logic [19:0]  request_size;
  logic         request_direct;
  logic         last_direct;
  logic         generate_small;
  logic         consume_small;
  logic         locate_small_last;
  logic         locate_small_previous;
  logic         short_blocks;
  logic         short_half;
  logic [7:0]   reading_block;
  logic [6:0]   resume_columns;
  logic [6:0]   resume_bits;
  logic         direct_small;
  logic         direct_large;
  logic [30:0]  c_init;
  logic         c_init_loaded;

  // Code-block progress of the running context
  logic [7:0]   request_next;
  logic [7:0]   generate_next;
  logic [7:0]   loaded_next;
  logic [7:0]   generated_next;
  logic [7:0]   consume_next;
  logic [7:0]   pushed_next;
  logic [23:0]  start_previous;
  logic [23:0]  start_last;
  logic [23:0]  end_last;
  logic         single_half;
  logic         fixed_half;
  logic         base_half;
  logic         mux_loaded;
  logic         fetch_pending;
  logic         save_pending;
  logic         save_ready;
  logic         flush;
  logic         first_read_armed;
  logic         first_read_seen;

  // Slots
  logic         run_slot;
  logic [1:0]   owned;
  logic [1:0][4:0] owner_ctx;
  logic [1:0][7:0] owner_units;
  logic [1:0]   uci_ready_slot;
  logic [1:0]   uci_started;
  logic         resuming;
  logic         snapshot_taken;
  logic         progress_held;
  logic         ending;
  logic         displaced_ending;
  logic         finishing;
  logic [1:0]   codeword_end;
  logic [1:0][2:0] outstanding;
  logic [1:0]   slot_restart;
  logic [1:0]   slot_take_over;
  logic         displaced_slot;

  // Location of the first unsent UL-SCH bit
  logic [23:0]  locate_committed;
  logic [23:0]  locate_start_previous;
  logic [23:0]  locate_start_last;
  logic [23:0]  locate_end_last;
  logic [7:0]   locate_request;
  logic         locate_loaded_last;
  logic         locate_base;
  logic         locate_direct_last;
  logic         locate_mux_started;
  logic [30:0]  locate_c_init;
  logic         locate_c_init_valid;
  logic [7:0]   locate_block;
  logic [23:0]  locate_block_start;
  logic [19:0]  locate_offset;
  logic         locate_kept;
  logic         locate_short;
  logic [7:0]   search_block;
  logic [23:0]  search_start;
  logic         search_small;
  logic         displaced_kept;
  logic         displaced_half;
  logic [19:0]  resume_column;
  logic [6:0]   resume_skip;

  // Block sizes by index
  logic         direct_generate;
  logic         direct_consume;
  logic [19:0]  row_generate;
  logic [19:0]  row_consume;
  logic [14:0]  words_generate;
  logic [14:0]  words_consume;

  // Sequencing
  logic         run_active;
  logic         request_allowed;
  logic         generate_allowed;
  logic         consume_allowed;
  logic         generate_order;
  logic         consume_ready;
  logic [23:0]  left_last;
  logic         request_fire;
  logic         generate_fire;
  logic         consume_fire;
  logic         resume_first;
  logic [14:0]  resume_word;

  // Context store
  logic         store_enable;
  logic         store_write;
  logic [5:0]   store_address;
  logic [255:0] store_write_data;
  logic [255:0] store_read_data;
  logic         store_engine;

  // Codeword slot macros
  logic [1:0]        slot_enable;
  logic [1:0]        slot_write;
  logic [1:0][7:0]   slot_address;
  logic [1:0][127:0] slot_write_data;
  logic [1:0][127:0] slot_read_data;
  logic [1:0][8:0]   progress;
  logic [127:0]      slot_data;

  // Interleave bank macros
  logic [7:0]        bank_enable;
  logic [7:0]        bank_write;
  logic [7:0][6:0]   bank_address;
  logic [7:0][6:0]   reader_address;
  logic [7:0][63:0]  bank_write_data;
  logic [7:0][63:0]  bank_read_data;

  // Bit selection
  logic         select_ready;
  logic         select_read_request;
  logic         select_read_valid;
  logic [7:0]   select_read_address;
  logic         select_read_grant;
  logic         deposit_valid;
  logic         deposit_ready;
  logic [2:0]   deposit_bank;
  logic [6:0]   deposit_address;
  logic [63:0]  deposit_data;
  logic         deposit_direct;
  logic         deposit_last;
  logic         deposit_word_end;
  logic         deposit_full;
  logic         written_loaded;
  logic         written_counted;
  logic         generated;
  logic [14:0]  direct_written;

  // Reader
  logic         reader_ready;
  logic         issue_busy;
  logic         reader_direct;
  logic [14:0]  reader_word;
  logic         pushed_end;
  logic         output_empty;

  // UCI fetch
  logic         fetch_job_ready;
  logic         fetch_busy;
  logic         fetch_done;
  logic         fetch_done_slot;
  logic         fetch_write_valid;
  logic         fetch_write_slot;
  logic [7:0]   fetch_write_address;
  logic [127:0] fetch_write_data;
  logic         fetch_write_grant;
  logic         fetch_refill_enable;
  logic [2:0][1:0] fetch_pieces;
  logic         fetch_ring;
  logic [2:0][7:0] fetch_ring_base;
  logic [2:0][9:0] fetch_written;
  logic [2:0][15:0] committed_uci;
  logic [2:0][1:0] locate_pieces;
  logic [1:0]   fetch_holds;

  // Multiplexer
  logic         mux_load;
  logic         mux_resume;
  logic         mux_stop;
  logic         mux_idle;
  logic [STATE_W-1:0] mux_state_out;
  logic [23:0]  committed;
  logic [23:0]  committed_held;
  logic [1:0]   load_delay;
  logic         ulsch_valid;
  logic         ulsch_ready;
  logic [LANES-1:0] ulsch_data;
  logic [COUNT_W-1:0] ulsch_count;
  logic         ulsch_end;
  logic         uci_read_valid;
  logic         uci_read_grant;
  logic [7:0]   uci_read_address;
  logic         uci_read_return;
  logic         mux_done;

  // Divider for the resume column
  logic         divide_start;
  logic         resume_dividing;
  logic         select_divide_start;
  logic [20:0]  select_dividend;
  logic         divide_busy;
  logic         divide_done;
  logic [20:0]  divide_quotient;
  logic [14:0]  divide_remainder;

  // Divide E / 2 by 3 from bit low up to bit high - 1, carrying between set-up cycles
  // E / 2 is a multiple of 3 at Qm 6, so the row length q solves q + 2q = E / 2 modulo 2^19.
  // Each bit of q follows from the bit below and the carry, and the set-up spreads the chain
  // over three cycles to keep each one short.
  function automatic logic [19:0] divide_three(input logic [18:0] dividend, input logic [18:0] quotient, input logic carry, input int low, input int high);
    logic [18:0] result;
    logic        previous;
    logic        sum_carry;
    result = quotient;
    previous = (low == 0) ? 1'b0 : quotient[low - 1];
    sum_carry = carry;
    for (int index = low; index < high; index++) begin
      result[index] = dividend[index] ^ previous ^ sum_carry;
      sum_carry = (result[index] & previous) | (result[index] & sum_carry) | (previous & sum_carry);
      previous = result[index];
    end
    return {sum_carry, result};
  endfunction

  // Drop the fields that only the scheduler uses
  function automatic descriptor_t context_fields(input descriptor_t value);
    descriptor_t fields;
    fields = value;
    fields.deadline = '0;
    fields.urllc = 1'b0;
    fields.reserved = '0;
    fields.reserved_high = '0;
    return fields;
  endfunction

  // Memories
  ulbp_sram_256x128 u_slot0 (
    .clk        (clk),
    .enable     (slot_enable[0]),
    .write      (slot_write[0]),
    .address    (slot_address[0]),
    .write_data (slot_write_data[0]),
    .read_data  (slot_read_data[0])
  );

  ulbp_sram_256x128 u_slot1 (
    .clk        (clk),
    .enable     (slot_enable[1]),
    .write      (slot_write[1]),
    .address    (slot_address[1]),
    .write_data (slot_write_data[1]),
    .read_data  (slot_read_data[1])
  );

  ulbp_sram_128x64 u_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0]),
    .read_data  (bank_read_data[0])
  );

  ulbp_sram_128x64 u_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1]),
    .read_data  (bank_read_data[1])
  );

  ulbp_sram_128x64 u_bank2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (bank_write_data[2]),
    .read_data  (bank_read_data[2])
  );

  ulbp_sram_128x64 u_bank3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (bank_write_data[3]),
    .read_data  (bank_read_data[3])
  );

  ulbp_sram_128x64 u_bank4 (
    .clk        (clk),
    .enable     (bank_enable[4]),
    .write      (bank_write[4]),
    .address    (bank_address[4]),
    .write_data (bank_write_data[4]),
    .read_data  (bank_read_data[4])
  );

  ulbp_sram_128x64 u_bank5 (
    .clk        (clk),
    .enable     (bank_enable[5]),
    .write      (bank_write[5]),
    .address    (bank_address[5]),
    .write_data (bank_write_data[5]),
    .read_data  (bank_read_data[5])
  );

  ulbp_sram_128x64 u_bank6 (
    .clk        (clk),
    .enable     (bank_enable[6]),
    .write      (bank_write[6]),
    .address    (bank_address[6]),
    .write_data (bank_write_data[6]),
    .read_data  (bank_read_data[6])
  );

  ulbp_sram_128x64 u_bank7 (
    .clk        (clk),
    .enable     (bank_enable[7]),
    .write      (bank_write[7]),
    .address    (bank_address[7]),
    .write_data (bank_write_data[7]),
    .read_data  (bank_read_data[7])
  );

  ulbp_sram_64x256 u_context_store (
    .clk        (clk),
    .enable     (store_enable),
    .write      (store_write),
    .address    (store_address),
    .write_data (store_write_data),
    .read_data  (store_read_data)
  );

  // Codeword slot ports
  ulbp_engine_slots u_slots (
    .clk                 (clk),
    .rst_n               (rst_n),
    .owned               (owned),
    .owner_ctx           (owner_ctx),
    .codeword_entries    (owner_units),
    .restart             (slot_restart),
    .take_over           (slot_take_over),
    .cw_valid            (cw_valid),
    .cw_data             (cw_data),
    .cw_ctx              (cw_ctx),
    .cw_last             (cw_last),
    .cw_claim            (cw_claim),
    .progress            (progress),
    .codeword_end        (codeword_end),
    .fetch_valid         (fetch_write_valid),
    .fetch_slot          (fetch_write_slot),
    .fetch_address       (fetch_write_address),
    .fetch_data          (fetch_write_data),
    .fetch_grant         (fetch_write_grant),
    .read_slot           (run_slot),
    .uci_read_valid      (uci_read_valid),
    .uci_read_grant      (uci_read_grant),
    .uci_read_address    (uci_read_address),
    .uci_read_return     (uci_read_return),
    .select_read_valid   (select_read_valid),
    .select_read_grant   (select_read_grant),
    .select_read_address (select_read_address),
    .read_data           (slot_data),
    .slot_enable         (slot_enable),
    .slot_write          (slot_write),
    .slot_address        (slot_address),
    .slot_write_data     (slot_write_data),
    .slot_read_data      (slot_read_data)
  );

  // UCI fetch
  ulbp_engine_fetch u_fetch (
    .clk            (clk),
    .rst_n          (rst_n),
    .job_valid      (fetch_pending),
    .job_ready      (fetch_job_ready),
    .job_ctx        (running_ctx),
    .job_slot       (run_slot),
    .job_base       (codeword_units),
    .job_ack        (descriptor.g_ack),
    .job_csi1       (descriptor.g_csi1),
    .job_csi2       (descriptor.g_csi2),
    .job_restore    (kind == 2'd2 && uci_started[run_slot]),
    .job_pieces_valid (store_read_data[247]),
    .job_pieces     (store_read_data[253:248]),
    .busy           (fetch_busy),
    .done           (fetch_done),
    .done_slot      (fetch_done_slot),
    .pieces         (fetch_pieces),
    .refill_enable  (fetch_refill_enable),
    .committed      (committed_uci),
    .ring           (fetch_ring),
    .ring_base      (fetch_ring_base),
    .written        (fetch_written),
    .uci_req_valid  (uci_req_valid),
    .uci_req_ready  (uci_req_ready),
    .uci_req_ctx    (uci_req_ctx),
    .uci_req_stream (uci_req_stream),
    .uci_req_offset (uci_req_offset),
    .uci_req_data   (uci_req_data),
    .uci_valid      (uci_valid),
    .uci_data       (uci_data),
    .uci_last       (uci_last),
    .write_valid    (fetch_write_valid),
    .write_slot     (fetch_write_slot),
    .write_address  (fetch_write_address),
    .write_data     (fetch_write_data),
    .write_grant    (fetch_write_grant)
  );

  // Bit selection
  ulbp_engine_select #(
    .LANES (LANES)
  ) u_select (
    .clk              (clk),
    .rst_n            (rst_n),
    .flush            (flush),
    .qm               (qm),
    .filler_start     (filler_start),
    .buffer_length    (buffer_length),
    .buffer_end       (descriptor.ncb),
    .start_position   (start_position),
    .block_valid      (generate_allowed),
    .block_ready      (select_ready),
    .block_row_length (row_generate),
    .block_words      (words_generate),
    .block_direct     (direct_generate),
    .block_half       (single_half ? fixed_half : base_half ^ generate_next[0]),
    .block_first_word ((resume_first && generate_next == locate_block) ? resume_word : 15'd0),
    .read_request     (select_read_request),
    .read_valid       (select_read_valid),
    .read_address     (select_read_address),
    .read_grant       (select_read_grant),
    .write_progress   (progress[run_slot]),
    .read_data        (slot_data),
    .uci_read_valid   (uci_read_valid),
    .uci_read_grant   (uci_read_grant),
    .deposit_valid    (deposit_valid),
    .deposit_ready    (deposit_ready),
    .deposit_bank     (deposit_bank),
    .deposit_address  (deposit_address),
    .deposit_data     (deposit_data),
    .deposit_direct   (deposit_direct),
    .deposit_last     (deposit_last),
    .deposit_word_end (deposit_word_end),
    .deposit_full     (deposit_full),
    .written_word_end (written_counted),
    .generated        (generated),
    .divide_start     (select_divide_start),
    .divide_dividend  (select_dividend),
    .divide_done      (divide_done),
    .divide_remainder (divide_remainder),
    .reader_direct    (reader_direct),
    .reader_word      (reader_word),
    .direct_written   (direct_written)
  );

  // Interleave reader
  ulbp_engine_reader #(
    .LANES (LANES)
  ) u_reader (
    .clk                (clk),
    .rst_n              (rst_n),
    .flush              (flush),
    .qm                 (qm),
    .block_valid        (consume_allowed),
    .block_ready        (reader_ready),
    .block_row_length   (row_consume),
    .block_words        (words_consume),
    .block_direct       (direct_consume && !(resume_first && locate_kept)),
    .block_half         (single_half ? fixed_half : base_half ^ consume_next[0]),
    .block_first_column (resume_first ? resume_column : 20'd0),
    .block_skip         (resume_first ? resume_skip : 7'd0),
    .issue_busy         (issue_busy),
    .direct_written     (direct_written),
    .direct_active      (reader_direct),
    .direct_word        (reader_word),
    .deposit_valid      (deposit_valid),
    .deposit_ready      (deposit_ready),
    .deposit_bank       (deposit_bank),
    .deposit_address    (deposit_address),
    .deposit_data       (deposit_data),
    .deposit_loaded     (deposit_last && !deposit_direct),
    .deposit_counted    (deposit_word_end),
    .written_loaded     (written_loaded),
    .written_counted    (written_counted),
    .bank_enable        (bank_enable),
    .bank_write         (bank_write),
    .bank_address       (reader_address),
    .bank_write_data    (bank_write_data),
    .bank_read_data     (bank_read_data),
    .ulsch_valid        (ulsch_valid),
    .ulsch_ready        (ulsch_ready),
    .ulsch_data         (ulsch_data),
    .ulsch_count        (ulsch_count),
    .pushed_end         (pushed_end),
    .output_empty       (output_empty)
  );

  // UCI multiplexer, scrambler and port register
  // The store output holds record word 1 from the resume read to the load, because the
  // context store is read only when a context starts.
  ulbp_uci_mux #(
    .LANES   (LANES),
    .STATE_W (STATE_W)
  ) u_uci_mux (
    .clk               (clk),
    .rst_n             (rst_n),
    .load              (mux_load),
    .resume            (mux_resume),
    .descriptor        (descriptor),
    .ctx               (running_ctx),
    .uci_base          (codeword_units),
    .c_init            (c_init),
    .state_in          (store_read_data[STATE_W-1:0]),
    .stop              (mux_stop),
    .idle              (mux_idle),
    .state_out         (mux_state_out),
    .committed_ulsch   (committed),
    .committed_uci     (committed_uci),
    .uci_ring          (fetch_ring),
    .uci_ring_base     (fetch_ring_base),
    .uci_written       (fetch_written),
    .ulsch_valid       (ulsch_valid),
    .ulsch_ready       (ulsch_ready),
    .ulsch_data        (ulsch_data),
    .ulsch_count       (ulsch_count),
    .ulsch_end         (ulsch_end),
    .uci_rd_valid      (uci_read_valid),
    .uci_rd_ready      (uci_read_grant),
    .uci_rd_addr       (uci_read_address),
    .uci_rd_data_valid (uci_read_return),
    .uci_rd_data       (slot_data),
    .mod_valid         (mod_valid),
    .mod_ready         (mod_ready),
    .mod_data          (mod_data),
    .mod_ctx           (mod_ctx),
    .mod_last          (mod_last),
    .mod_qm            (mod_qm),
    .done              (mux_done)
  );

  // Divider, shared by the resume column and the row starts of bit selection
  // Bit selection is idle while a resumed context is loaded, so the two never overlap.
  assign resume_dividing = load_state == LOAD_RESUME_DIVIDE_START || load_state == LOAD_RESUME_DIVIDE;

  ulbp_engine_divider u_divider (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (divide_start || select_divide_start),
    .dividend  (resume_dividing ? 21'(locate_offset) : select_dividend),
    .divisor   (resume_dividing ? 15'(qm) : buffer_length),
    .busy      (divide_busy),
    .done      (divide_done),
    .quotient  (divide_quotient),
    .remainder (divide_remainder)
  );

  // Derive the larger E as e_small + NL x Qm
  // The first divide step of the set-up takes its low bits straight from the sum, because the
  // register that holds the sum is written in that same cycle.
  assign bits_per_re = (6'(descriptor.layers) + 6'd1) * 6'(descriptor.qm);
  assign e_large_low = descriptor.e_small[8:0] + 9'(bits_per_re);

  // Divide E by Qm 1, 2, 4 or 8
  always_comb begin
    case (qm)
      4'd1: begin
        rows_small = descriptor.e_small;
        rows_large = e_large;
      end
      4'd2: begin
        rows_small = {1'b0, descriptor.e_small[19:1]};
        rows_large = {1'b0, e_large[19:1]};
      end
      4'd4: begin
        rows_small = {2'b0, descriptor.e_small[19:2]};
        rows_large = {2'b0, e_large[19:2]};
      end
      default: begin
        rows_small = {3'b0, descriptor.e_small[19:3]};
        rows_large = {3'b0, e_large[19:3]};
      end
    endcase
  end

  // Round row lengths up to whole 64-bit row words
  // Qm 6 counts from its row length registers once the run starts, the other orders from the
  // shifted E at set-up, through the same adders.
  assign words_source_small = (load_state == LOAD_RUN) ? row_small : rows_small;
  assign words_source_large = (load_state == LOAD_RUN) ? row_large : rows_large;

  // Size code blocks by index
  assign request_direct = request_small ? direct_small : direct_large;
  assign direct_generate = generate_small ? direct_small : direct_large;
  assign direct_consume = consume_small ? direct_small : direct_large;
  assign row_generate = generate_small ? row_small : row_large;
  assign row_consume = consume_small ? row_small : row_large;
  assign words_generate = generate_small ? words_small : words_large;
  assign words_consume = consume_small ? words_small : words_large;

  assign run_active = running && !ending && load_state == LOAD_RUN && !flush;
  assign resuming = kind == 2'd2 && !mux_loaded;
  assign finishing = ending || (mux_done && running && !save_pending);

  // Take the committed count a cycle late for the request decision
  // The multiplexer's count comes through an adder, and the compares behind it do not fit in the
  // same cycle. The count only grows during a run, so the late copy can hold a request back by a
  // cycle but never lets one out early. Until the multiplexer is loaded its count still belongs to
  // the context that ran before, so the copy takes the context's own count then, which is 0 for a
  // new context and the saved count for a resumed one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      committed_held <= '0;
      load_delay <= '0;
    end else begin
      committed_held <= mux_loaded ? committed : (kind == 2'd2 ? locate_committed : 24'd0);
      load_delay <= {load_delay[0], mux_load};
    end
  end

  // Request the next code block
  assign left_last = end_last - committed_held;

  always_comb begin
    request_allowed = 1'b0;
    if (run_active && request_next < descriptor.cb_count) begin
      if (request_next == '0) begin
        request_allowed = 1'b1;
      end else if (last_direct) begin
        request_allowed = pushed_next == request_next && left_last < 24'd64;
      end else if (short_blocks) begin
        request_allowed = loaded_next == request_next && committed_held + 24'd62 >= start_last;
      end else begin
        request_allowed = loaded_next == request_next && committed_held >= start_last;
      end
    end
  end

  assign request_fire = seg_req_valid && seg_req_ready;

  // Give the request fields straight from the context, which holds while a request waits
  assign seg_req_ctx = running_ctx;
  assign seg_req_slot = run_slot;
  assign seg_req_first = request_next == '0;
  assign seg_req_urgent = request_next == '0 && preempting;
  assign seg_req_tbs = descriptor.tbs;
  assign seg_req_cb_count = descriptor.cb_count;
  assign seg_req_k_prime = descriptor.k_prime;
  assign seg_req_zc = descriptor.zc;
  assign seg_req_bg = descriptor.bg;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seg_req_valid <= 1'b0;
    end else if (start_valid || mux_done) begin
      seg_req_valid <= 1'b0;
    end else if (request_fire) begin
      seg_req_valid <= 1'b0;
    end else if (!seg_req_valid && request_allowed) begin
      seg_req_valid <= 1'b1;
    end
  end

  // Order generation behind the reads of the half it overwrites
  always_comb begin
    if (direct_generate || single_half) begin
      generate_order = (consume_next > generate_next) || (consume_next == generate_next && !issue_busy);
    end else begin
      generate_order = generate_next == '0 || (consume_next >= generate_next) || (consume_next == generate_next - 8'd1 && !issue_busy);
    end
  end

  assign generate_allowed = run_active && words_ready && generate_next < descriptor.cb_count && (generate_next == '0 || generate_next < request_next) && select_ready && generate_order;
  assign generate_fire = generate_allowed;

  // Start reading a block once it is loaded
  // A direct-mode block starts once its codeword is in the slot and the row-word queue is full.
  always_comb begin
    if (direct_consume) begin
      consume_ready = generated_next > consume_next || (generate_next > consume_next && deposit_full && progress[run_slot] == {1'b0, owner_units[run_slot]});
    end else begin
      consume_ready = loaded_next > consume_next;
    end
  end

  assign consume_allowed = run_active && words_ready && consume_next < descriptor.cb_count && reader_ready && consume_ready;
  assign consume_fire = consume_allowed;

  assign ulsch_end = run_active && mux_loaded && pushed_next == descriptor.cb_count && output_empty;

  // Locate the first unsent bit of a displaced context
  always_ff @(posedge clk) begin
    if (locate_request == '0) begin
      locate_block <= '0;
      locate_block_start <= '0;
      locate_kept <= 1'b0;
    end else if (locate_committed >= locate_end_last) begin
      locate_block <= locate_request;
      locate_block_start <= locate_end_last;
      locate_kept <= 1'b0;
    end else if (locate_committed >= locate_start_last) begin
      locate_block <= locate_request - 8'd1;
      locate_block_start <= locate_start_last;
      locate_kept <= !locate_direct_last && locate_loaded_last;
    end else begin
      // A block whose successor was requested was written in full, in direct mode too, so its last
      // row words stay in its half until the block two on is made. Short blocks can lie further back,
      // where the resume search finds them.
      locate_block <= locate_short ? search_block : locate_request - 8'd2;
      locate_block_start <= locate_short ? search_start : locate_start_previous;
      locate_kept <= 1'b1;
    end
    locate_offset <= 20'(locate_committed - locate_block_start);
  end

  // Follow the request size one cycle behind its block index
  // Requests are at least two cycles apart and start after the set-up, so the size is settled.
  always_ff @(posedge clk) begin
    request_size <= request_small ? descriptor.e_small : e_large;
  end

  // Load, set up and resume contexts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_state <= LOAD_IDLE;
      kind <= '0;
      preempting <= 1'b0;
      running <= 1'b0;
      running_ctx <= '0;
      displaced <= 1'b0;
      displaced_ctx <= '0;
      displaced_slot <= 1'b0;
      displaced_kept <= 1'b0;
      displaced_half <= 1'b0;
      run_slot <= 1'b0;
      owned <= '0;
      owner_ctx <= '0;
      qm <= 4'd2;
      words_ready <= 1'b0;
      request_small <= 1'b0;
      last_direct <= 1'b0;
      generate_small <= 1'b0;
      consume_small <= 1'b0;
      direct_small <= 1'b0;
      direct_large <= 1'b0;
      single_half <= 1'b0;
      fixed_half <= 1'b0;
      base_half <= 1'b0;
      fetch_pending <= 1'b0;
      save_pending <= 1'b0;
      save_ready <= 1'b0;
      mux_loaded <= 1'b0;
      flush <= 1'b0;
      done_valid <= 1'b0;
      first_read_armed <= 1'b0;
      first_read_seen <= 1'b0;
      locate_request <= '0;
      locate_loaded_last <= 1'b0;
      locate_base <= 1'b0;
      locate_direct_last <= 1'b0;
      locate_mux_started <= 1'b0;
      locate_c_init_valid <= 1'b0;
      c_init_loaded <= 1'b0;
      locate_pieces <= '0;
      locate_small_last <= 1'b0;
      locate_small_previous <= 1'b0;
      resume_first <= 1'b0;
      request_next <= '0;
      generate_next <= '0;
      loaded_next <= '0;
      generated_next <= '0;
      consume_next <= '0;
      pushed_next <= '0;
      uci_ready_slot <= '0;
      uci_started <= '0;
      snapshot_taken <= 1'b0;
      progress_held <= 1'b0;
      ending <= 1'b0;
      displaced_ending <= 1'b0;
      outstanding <= '0;
      slot_restart <= '0;
      slot_take_over <= '0;
    end else begin
      flush <= 1'b0;
      done_valid <= 1'b0;
      slot_restart <= '0;
      slot_take_over <= '0;

      // Count words per row for sizes the set-up leaves open
      if (load_state == LOAD_RUN && !words_ready) begin
        words_small <= 15'((words_source_small + 20'd63) >> 6);
        words_large <= 15'((words_source_large + 20'd63) >> 6);
        words_ready <= 1'b1;
      end

      // Track code blocks of the running context
      if (run_active) begin
        if (request_fire) begin
          request_next <= request_next + 8'd1;
          start_previous <= start_last;
          start_last <= end_last;
          end_last <= end_last + 24'(request_size);
          request_small <= (request_next + 8'd1) < descriptor.c0;
          last_direct <= request_direct;
          slot_restart[run_slot] <= 1'b1;
        end
        if (generate_fire) begin
          generate_next <= generate_next + 8'd1;
          generate_small <= (generate_next + 8'd1) < descriptor.c0;
          first_read_armed <= preempting && !first_read_seen;
        end
        if (written_loaded) begin
          loaded_next <= loaded_next + 8'd1;
        end
        if (generated) begin
          generated_next <= generated_next + 8'd1;
        end
        if (consume_fire) begin
          consume_next <= consume_next + 8'd1;
          reading_block <= consume_next;
          consume_small <= (consume_next + 8'd1) < descriptor.c0;
          resume_first <= 1'b0;
        end
        if (pushed_end) begin
          pushed_next <= pushed_next + 8'd1;
        end
      end

      // Note the first codeword read of a preempting context
      if (first_read) begin
        first_read_armed <= 1'b0;
        first_read_seen <= 1'b1;
      end

      // Count codewords requested and not yet complete per slot
      for (int slot = 0; slot < 2; slot++) begin
        if (request_fire && run_slot == 1'(slot) && !codeword_end[slot]) begin
          outstanding[slot] <= outstanding[slot] + 3'd1;
        end else if (codeword_end[slot] && !(request_fire && run_slot == 1'(slot))) begin
          outstanding[slot] <= outstanding[slot] - 3'd1;
        end
        if (slot_take_over[slot]) begin
          outstanding[slot] <= '0;
        end
      end

      // Track UCI fetches per slot
      if (fetch_pending && fetch_job_ready) begin
        fetch_pending <= 1'b0;
        uci_started[run_slot] <= 1'b1;
      end
      if (fetch_done) begin
        uci_ready_slot[fetch_done_slot] <= 1'b1;
      end

      // Save the displaced record once the multiplexer has stopped
      save_ready <= save_pending && (mux_idle || !locate_mux_started) && !save_ready && !mux_done;
      if (save_ready) begin
        save_pending <= 1'b0;
      end

      // Load the multiplexer
      if (mux_load) begin
        mux_loaded <= 1'b1;
      end

      // End a context once its last beat is sent and its codewords are in
      // After a stop, the last beat of the displaced context can still leave the port register.
      // A displaced context ends only beside a running one. On an idle engine the scheduler resumes
      // it instead, and it then ends as the running context, so its end never meets that resume.
      if (mux_done && save_pending) begin
        displaced_ending <= 1'b1;
        save_pending <= 1'b0;
      end else if (mux_done && running) begin
        ending <= 1'b1;
        mux_loaded <= 1'b0;
        flush <= 1'b1;
        load_state <= LOAD_IDLE;
      end
      if (ending && outstanding[run_slot] == '0 && !fetch_holds[run_slot] && !mux_done && !start_valid) begin
        done_valid <= 1'b1;
        done_ctx <= running_ctx;
        running <= 1'b0;
        ending <= 1'b0;
        owned[run_slot] <= 1'b0;
      end else if (displaced_ending && running && outstanding[displaced_slot] == '0 && !fetch_holds[displaced_slot]) begin
        done_valid <= 1'b1;
        done_ctx <= displaced_ctx;
        displaced <= 1'b0;
        displaced_ending <= 1'b0;
        owned[displaced_slot] <= 1'b0;
      end

      // Take a start
      if (start_valid) begin
        kind <= start_kind;
        preempting <= start_kind == 2'd1;
        first_read_armed <= 1'b0;
        first_read_seen <= 1'b0;
        flush <= 1'b1;
        running <= 1'b1;
        running_ctx <= start_ctx;
        request_next <= '0;
        generate_next <= '0;
        loaded_next <= '0;
        generated_next <= '0;
        consume_next <= '0;
        pushed_next <= '0;
        start_previous <= '0;
        start_last <= '0;
        end_last <= '0;
        resume_first <= 1'b0;
        words_ready <= 1'b0;
        last_direct <= 1'b0;
        fetch_pending <= 1'b0;
        c_init_loaded <= 1'b0;
        case (start_kind)
          2'd1: begin
            descriptor <= context_fields(start_descriptor);
            load_state <= LOAD_SETUP_SIZES;
            run_slot <= !run_slot;
            owned[!run_slot] <= 1'b1;
            owner_ctx[!run_slot] <= start_ctx;
            slot_take_over[!run_slot] <= 1'b1;
            uci_ready_slot[!run_slot] <= 1'b0;
            uci_started[!run_slot] <= 1'b0;
            single_half <= running;
            mux_loaded <= 1'b0;
            base_half <= 1'b0;
            ending <= 1'b0;

            // Take a preemption whose victim ended in this cycle as a plain start
            // The scheduler counts that end and keeps no displaced context, so the engine keeps none
            // either.
            if (running) begin
              displaced <= 1'b1;
              displaced_ctx <= running_ctx;
              displaced_slot <= run_slot;
              displaced_ending <= finishing;
            end
            if (finishing) begin
              displaced_kept <= 1'b0;
            end

            // Keep the stored record of a context stopped before its resume loaded the multiplexer,
            // because its multiplexer state there is still the one to resume from. Such a context can
            // request code blocks before that load, so its block progress is taken as for any victim
            // and held here for its resume. A stop before its resume set the counters keeps the
            // progress already held or stored.
            save_pending <= running && !finishing && !resuming;
            snapshot_taken <= running && !finishing && !resuming;
            progress_held <= running && !finishing && resuming && (load_state == LOAD_RUN || progress_held);
            if (running && !finishing && (!resuming || load_state == LOAD_RUN)) begin
              locate_short <= short_blocks;
              locate_request <= request_next + 8'(request_fire);
              locate_start_previous <= request_fire ? start_last : start_previous;
              locate_start_last <= request_fire ? end_last : start_last;
              locate_end_last <= request_fire ? end_last + 24'(request_size) : end_last;
              locate_loaded_last <= loaded_next == request_next + 8'(request_fire);
              locate_base <= base_half;
              locate_direct_last <= request_fire ? request_direct : last_direct;
            end
            if (running && !finishing && !resuming) begin
              locate_mux_started <= mux_loaded;
              locate_committed <= mux_loaded ? committed : 24'd0;

              // Keep the victim's c_init, because the preempting context's set-up replaces it
              // before the record is written
              locate_c_init <= c_init;
              locate_c_init_valid <= c_init_loaded && !mux_loaded;
            end
          end
          2'd2: begin
            load_state <= load_t'(displaced_ending ? LOAD_IDLE : LOAD_DESCRIPTOR_READ);
            ending <= displaced_ending;
            displaced_ending <= 1'b0;
            run_slot <= displaced_slot;
            single_half <= 1'b0;
            displaced <= 1'b0;
          end
          default: begin
            load_state <= LOAD_DESCRIPTOR_READ;
            run_slot <= displaced ? !displaced_slot : 1'b0;
            owned[displaced ? !displaced_slot : 1'b0] <= 1'b1;
            owner_ctx[displaced ? !displaced_slot : 1'b0] <= start_ctx;
            slot_take_over[displaced ? !displaced_slot : 1'b0] <= 1'b1;
            uci_ready_slot[displaced ? !displaced_slot : 1'b0] <= 1'b0;
            uci_started[displaced ? !displaced_slot : 1'b0] <= 1'b0;
            single_half <= displaced;
            fixed_half <= displaced_kept ? !displaced_half : 1'b0;
            base_half <= 1'b0;
          end
        endcase
      end else begin
        case (load_state)

          // Read record words from the context store
          LOAD_DESCRIPTOR_READ: begin
            load_state <= LOAD_DESCRIPTOR_WAIT;
          end
          LOAD_DESCRIPTOR_WAIT: begin
            descriptor <= context_fields(store_read_data);
            load_state <= load_t'((kind == 2'd2) ? LOAD_PROGRESS_WAIT : LOAD_SETUP_SIZES);
          end
          LOAD_PROGRESS_WAIT: begin
            load_state <= LOAD_SETUP_SIZES;

            // Run a context displaced before its first load as a new one, because nothing of it
            // was requested or sent. Its later preemptions then save c_init like any other.
            if (!store_read_data[254] && !store_read_data[247]) begin
              kind <= 2'd0;
              base_half <= 1'b0;
            end
          end

          // Derive sizes from the descriptor
          LOAD_SETUP_SIZES: begin
            qm <= descriptor.qm;
            codeword_units <= 8'((descriptor.ncb + 15'd127) >> 7);
            filler_start_raw <= 15'(descriptor.k_prime) - {5'd0, descriptor.zc, 1'b0};
            filler_end_raw <= descriptor.bg ? {3'd0, descriptor.zc, 3'd0} : 15'({descriptor.zc, 4'd0} + {descriptor.zc, 2'd0});
            {third_carry_small, row_small[18:0]} <= divide_three(descriptor.e_small[19:1], row_small[18:0], 1'b0, 0, 7);
            e_large <= descriptor.e_small + 20'(bits_per_re);
            {third_carry_large, row_large[18:0]} <= divide_three(19'(e_large_low[8:1]), row_large[18:0], 1'b0, 0, 7);
            direct_small <= (descriptor.qm == 4'd6) ? descriptor.e_small > 20'd24576 : descriptor.e_small > 20'd32768;
            c_init <= {carrier_rnti[descriptor.carrier], 5'd0, descriptor.nid_select ? carrier_nid_data[descriptor.carrier] : carrier_nid_cell[descriptor.carrier]};
            c_init_loaded <= 1'b1;
            request_small <= descriptor.c0 != '0;
            generate_small <= descriptor.c0 != '0;
            consume_small <= descriptor.c0 != '0;
            owner_units[run_slot] <= 8'((descriptor.ncb + 15'd127) >> 7);
            load_state <= LOAD_SETUP_FILLERS;
          end
          LOAD_SETUP_FILLERS: begin
            if (filler_start_raw >= descriptor.ncb) begin
              filler_start <= descriptor.ncb;
              filler_count <= '0;
            end else begin
              filler_start <= filler_start_raw;
              filler_count <= ((filler_end_raw < descriptor.ncb) ? filler_end_raw : descriptor.ncb) - filler_start_raw;
            end
            filler_end <= (filler_start_raw >= descriptor.ncb || filler_end_raw >= descriptor.ncb) ? descriptor.ncb : filler_end_raw;
            {third_carry_small, row_small[18:0]} <= divide_three(descriptor.e_small[19:1], row_small[18:0], third_carry_small, 7, 13);
            {third_carry_large, row_large[18:0]} <= divide_three(e_large[19:1], row_large[18:0], third_carry_large, 7, 13);
            direct_large <= (qm == 4'd6) ? e_large > 20'd24576 : e_large > 20'd32768;
            fetch_pending <= 1'b1;
            load_state <= LOAD_SETUP_BUFFER;
          end
          LOAD_SETUP_BUFFER: begin
            buffer_length <= descriptor.ncb - filler_count;
            if (descriptor.k0 < filler_start) begin
              start_position <= descriptor.k0;
            end else if (descriptor.k0 < filler_end) begin
              start_position <= (filler_end == descriptor.ncb) ? 15'd0 : filler_start;
            end else begin
              start_position <= descriptor.k0 - filler_count;
            end
            words_ready <= qm != 4'd6;
            words_small <= 15'((words_source_small + 20'd63) >> 6);
            words_large <= 15'((words_source_large + 20'd63) >> 6);
            if (qm == 4'd6) begin
              row_small <= {1'b0, 19'(divide_three(descriptor.e_small[19:1], row_small[18:0], third_carry_small, 13, 19))};
              row_large <= {1'b0, 19'(divide_three(e_large[19:1], row_large[18:0], third_carry_large, 13, 19))};
            end else begin
              row_small <= rows_small;
              row_large <= rows_large;
            end
            if (kind == 2'd2) begin
              load_state <= LOAD_RESUME_BOUNDS;
            end else begin
              if (kind == 2'd1 && (snapshot_taken || progress_held)) begin
                displaced_kept <= locate_kept;
                displaced_half <= locate_short ? locate_base : locate_base ^ locate_block[0];
                fixed_half <= (locate_kept && displaced) ? !(locate_short ? locate_base : locate_base ^ locate_block[0]) : 1'b0;
              end else if (kind == 2'd1) begin
                fixed_half <= (displaced_kept && displaced) ? !displaced_half : 1'b0;
              end
              load_state <= LOAD_RUN;
            end
          end

          // Restore block progress from record word 1
          LOAD_RESUME_BOUNDS: begin
            locate_committed <= 24'(store_read_data[236:216]);
            locate_mux_started <= store_read_data[247];

            // Take the block progress from the record unless newer progress is held
            if (!progress_held) begin
              locate_start_last <= store_read_data[215:192];
              locate_request <= store_read_data[244:237];
              locate_loaded_last <= store_read_data[245];
              locate_base <= store_read_data[246];
            end

            // Take c_init from the record of a context that was loaded before it was displaced
            if (store_read_data[254]) begin
              c_init <= store_read_data[30:0];
            end
            load_state <= LOAD_RESUME_SIZES;
          end
          LOAD_RESUME_SIZES: begin
            locate_small_last <= (locate_request - 8'd1) < descriptor.c0;
            locate_small_previous <= (locate_request - 8'd2) < descriptor.c0;
            locate_direct_last <= ((locate_request - 8'd1) < descriptor.c0) ? direct_small : direct_large;
            locate_short <= short_blocks;
            request_small <= locate_request < descriptor.c0;
            load_state <= LOAD_RESUME_LOCATE;
          end
          LOAD_RESUME_LOCATE: begin
            locate_end_last <= (locate_request == '0) ? 24'd0 : locate_start_last + 24'(locate_small_last ? descriptor.e_small : e_large);
            locate_start_previous <= (locate_request < 8'd2) ? 24'd0 : locate_start_last - 24'(locate_small_previous ? descriptor.e_small : e_large);
            last_direct <= locate_direct_last;
            search_block <= locate_request - 8'd2;
            search_start <= (locate_request < 8'd2) ? 24'd0 : locate_start_last - 24'(locate_small_previous ? descriptor.e_small : e_large);
            search_small <= (locate_request - 8'd3) < descriptor.c0;
            load_state <= load_t'(locate_short ? LOAD_RESUME_SEARCH : LOAD_RESUME_POSITION);
          end

          // Step back to the short block that holds the first unsent bit, one block a cycle
          LOAD_RESUME_SEARCH: begin
            if (search_block == '0 || locate_committed >= search_start) begin
              load_state <= LOAD_RESUME_POSITION;
            end else begin
              search_block <= search_block - 8'd1;
              search_start <= search_start - 24'(search_small ? descriptor.e_small : e_large);
              search_small <= (search_block - 8'd2) < descriptor.c0;
            end
          end
          LOAD_RESUME_POSITION: begin
            load_state <= LOAD_RESUME_OFFSET;
          end
          LOAD_RESUME_OFFSET: begin
            load_state <= LOAD_RESUME_DIVIDE_START;
          end
          LOAD_RESUME_DIVIDE_START: begin
            load_state <= LOAD_RESUME_DIVIDE;
          end
          LOAD_RESUME_DIVIDE: begin
            if (divide_done) begin
              load_state <= LOAD_RESUME_COLUMN;
            end
          end

          // Start at the take boundary at or before the first unsent column
          LOAD_RESUME_COLUMN: begin
            if (qm == 4'd6) begin
              resume_column <= {divide_quotient[19:5], 5'd0};
              for (int phase = 1; phase < Q6_TAKES; phase++) begin
                if (divide_quotient[4:0] >= 5'(q6_start(phase))) begin
                  resume_column <= {divide_quotient[19:5], 5'(q6_start(phase))};
                end
              end
            end else begin
              case (qm)
                4'd1: resume_column <= divide_quotient[19:0] & ~20'(LANES - 1);
                4'd2: resume_column <= divide_quotient[19:0] & ~20'(LANES / 2 - 1);
                4'd4: resume_column <= divide_quotient[19:0] & ~20'(LANES / 4 - 1);
                default: resume_column <= divide_quotient[19:0] & ~20'(LANES / 8 - 1);
              endcase
            end
            load_state <= LOAD_RESUME_COUNTERS;
          end
          LOAD_RESUME_COUNTERS: begin
            resume_skip <= resume_bits + 7'(3'(divide_remainder));
            resume_word <= 15'(resume_column >> 6);
            resume_first <= locate_block < descriptor.cb_count;
            request_next <= locate_request;
            start_previous <= locate_start_previous;
            start_last <= locate_start_last;
            end_last <= locate_end_last;
            consume_next <= locate_block;
            pushed_next <= locate_block;
            consume_small <= locate_block < descriptor.c0;
            generate_small <= locate_block < descriptor.c0;
            base_half <= locate_base;
            if (locate_block >= descriptor.cb_count) begin
              generate_next <= locate_block;
              generated_next <= locate_block;
              loaded_next <= locate_block;
            end else if (locate_kept && locate_short) begin
              // Every short block from the located one to the last requested one is in the half, the
              // last requested one only once it was loaded
              generate_next <= locate_request - 8'(!locate_loaded_last);
              generate_small <= (locate_request - 8'(!locate_loaded_last)) < descriptor.c0;
              generated_next <= locate_request - 8'(!locate_loaded_last);
              loaded_next <= locate_request - 8'(!locate_loaded_last);
            end else if (locate_kept) begin
              generate_next <= locate_block + 8'd1;
              generate_small <= (locate_block + 8'd1) < descriptor.c0;
              generated_next <= locate_block + 8'd1;
              loaded_next <= locate_block + 8'd1;
            end else begin
              generate_next <= locate_block;
              generated_next <= locate_block;
              loaded_next <= locate_block;
            end
            load_state <= LOAD_RUN;
          end
          default: begin
          end
        endcase
      end

      // Take the committed count again once the stop has settled
      if (load_state == LOAD_SETUP_SIZES && kind == 2'd1 && snapshot_taken && locate_mux_started) begin
        locate_committed <= committed;
      end

      // Take the displaced context's UCI pieces before the new context's fetch job replaces them
      if (load_state == LOAD_SETUP_SIZES && kind == 2'd1 && snapshot_taken) begin
        locate_pieces <= fetch_pieces;
      end
    end
  end

  // Note short blocks, whose rows fit in one row word
  always_ff @(posedge clk) begin
    short_blocks <= row_large <= 20'd64;
  end

  // Place short blocks by index in one half
  // Every row word of a short block has address 0 in its half, so the low address bits are free to
  // keep up to 64 blocks apart. A write belongs to the block being loaded and a read to the block
  // being read, since the banks take row words in order and the reader takes a block only after
  // the last read of the one before.
  assign short_half = single_half ? fixed_half : base_half;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      if (short_blocks) begin
        bank_address[bank] = {short_half, 6'(bank_write[bank] ? loaded_next : reading_block)};
      end else begin
        bank_address[bank] = reader_address[bank];
      end
    end
  end

  // Count the bits of the columns between the take boundary and the first unsent column
  assign resume_columns = 7'(divide_quotient - resume_column);

  always_comb begin
    case (qm)
      4'd1: resume_bits = resume_columns;
      4'd2: resume_bits = resume_columns << 1;
      4'd4: resume_bits = resume_columns << 2;
      4'd6: resume_bits = (resume_columns << 2) + (resume_columns << 1);
      default: resume_bits = resume_columns << 3;
    endcase
  end

  // Divide the block offset by Qm
  assign divide_start = load_state == LOAD_RESUME_DIVIDE_START;

  // Stop the multiplexer on a preemption
  // A stop in the cycle in which the modulator takes the last word finds the multiplexer's
  // pipeline already empty, so it is not held back then. That keeps mod_ready off the flush of
  // the multiplexer's pipeline.
  assign mux_stop = start_valid && start_kind == 2'd1 && mux_loaded;

  // Load the multiplexer once the UCI is in the slot and the old record is saved
  assign mux_load = running && load_state == LOAD_RUN && !mux_loaded && uci_ready_slot[run_slot] && !fetch_pending && !fetch_busy && mux_idle && !save_pending && !flush && !start_valid;
  assign mux_resume = kind == 2'd2 && locate_mux_started;

  // Refill UCI rings once the multiplexer's committed counts belong to the running context
  assign fetch_refill_enable = running && mux_loaded && load_delay == 2'b00 && !ending;

  // Hold a slot while a UCI piece for it is still arriving
  assign fetch_holds[0] = fetch_busy && !fetch_write_slot;
  assign fetch_holds[1] = fetch_busy && fetch_write_slot;

  // Report the first codeword read of a preempting context
  assign first_read = first_read_armed && select_read_request;

  // Share the context store, engine first
  assign store_engine = load_state == LOAD_DESCRIPTOR_READ || (load_state == LOAD_DESCRIPTOR_WAIT && kind == 2'd2) || save_ready;
  assign record_write_ready = !store_engine;

  always_comb begin
    store_enable = 1'b0;
    store_write = 1'b0;
    store_address = {running_ctx, 1'b0};
    if (load_state == LOAD_DESCRIPTOR_READ) begin
      store_enable = 1'b1;
    end else if (load_state == LOAD_DESCRIPTOR_WAIT && kind == 2'd2) begin
      store_enable = 1'b1;
      store_address = {running_ctx, 1'b1};
    end else if (save_ready) begin
      store_enable = 1'b1;
      store_write = 1'b1;
      store_address = {displaced_ctx, 1'b1};
    end else if (record_write_valid) begin
      store_enable = 1'b1;
      store_write = 1'b1;
      store_address = {record_write_ctx, 1'b0};
    end
  end

  // Pick the write data by the save alone, because the store ignores it on a read
  // Write the multiplexer state as it stands above bit 30, because a resume reads it only when the
  // multiplexer had started. Before that, bits 30:0 keep c_init. The UL-SCH count keeps 21 bits,
  // since the UL-SCH of one codeword stays below 2^21 bits.
  assign store_write_data = save_ready ? {1'b0, locate_c_init_valid, locate_pieces, locate_mux_started, locate_base, locate_loaded_last, locate_request, locate_mux_started ? committed[20:0] : 21'd0, locate_start_last, mux_state_out[STATE_W-1:31], locate_mux_started ? mux_state_out[30:0] : locate_c_init} : record_write_data;

  assign clock_request = running || displaced || fetch_busy || fetch_pending || save_pending || load_state != LOAD_IDLE;

endmodule
