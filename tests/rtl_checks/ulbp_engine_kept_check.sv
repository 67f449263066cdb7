// Kept bank half of a displaced context

module ulbp_engine_kept_check
  import ulbp_tb_pkg::*;
#(
  parameter int ENGINE = 0
) (
  input logic           clk,
  input logic           rst_n,
  input logic           snapshot,
  input logic           kept_take,
  input logic           direct,
  input logic           first_take,
  input logic           kept_half,
  input logic           displaced_kept,
  input logic           displaced_half,
  input logic [7:0]     bank_write,
  input logic [7:0][6:0] bank_address
);

  logic watching;
  int   half_writes [2];

  // Count bank writes to each half from a preemption with a snapshot to the resume's first take
  // The resumed block's last columns are read from the half that it was written into before the
  // preemption, so that half must see no write in between.
  always @(posedge clk) begin
    if (!rst_n) begin
      watching <= 0;
    end else if (snapshot) begin
      watching <= 1;
      half_writes[0] = 0;
      half_writes[1] = 0;
    end else if (watching) begin
      for (int bank = 0; bank < 8; bank++) begin
        if (bank_write[bank]) begin
          half_writes[bank_address[bank][6]] = half_writes[bank_address[bank][6]] + 1;
        end
      end
      if (kept_take) begin
        engine_kept_resumes_checked++;
        if (direct) begin
          engine_kept_direct_resumes_checked++;
        end
        if (!displaced_kept || kept_half != displaced_half) begin
          fail($sformatf("engine %0d: resume reads kept half %0d, the displacement kept %0s", ENGINE, kept_half,
                         displaced_kept ? $sformatf("half %0d", displaced_half) : "none"));
        end else if (half_writes[kept_half] != 0) begin
          fail($sformatf("engine %0d: kept half %0d was written %0d times before the resume read it", ENGINE,
                         kept_half, half_writes[kept_half]));
        end
      end
      if (first_take) begin
        watching <= 0;
      end
    end
  end

endmodule

bind ulbp_engine ulbp_engine_kept_check #(.ENGINE(ENGINE)) u_kept_check (
  .clk,
  .rst_n,
  .snapshot       (start_valid && start_kind == 2'd1 && !finishing && !resuming),
  .kept_take      (consume_fire && resume_first && locate_kept),
  .direct         (direct_consume),
  .first_take     (consume_fire && resume_first),
  .kept_half      (locate_short ? locate_base : locate_base ^ locate_block[0]),
  .displaced_kept,
  .displaced_half,
  .bank_write,
  .bank_address
);
