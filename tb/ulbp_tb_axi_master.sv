// AXI4-Lite register master

module ulbp_tb_axi_master
  import ulbp_tb_pkg::*;
(
  input  logic        clk,
  input  int          seed,
  input  logic        rst_n,
  input  logic        s_axi_aresetn,
  input  logic        reg_clk_phase,
  input  int          ready_percent,

  output logic        s_axi_awvalid,
  input  logic        s_axi_awready,
  output logic [11:0] s_axi_awaddr,
  output logic        s_axi_wvalid,
  input  logic        s_axi_wready,
  output logic [31:0] s_axi_wdata,
  output logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_bvalid,
  output logic        s_axi_bready,
  input  logic [1:0]  s_axi_bresp,
  output logic        s_axi_arvalid,
  input  logic        s_axi_arready,
  output logic [11:0] s_axi_araddr,
  input  logic        s_axi_rvalid,
  output logic        s_axi_rready,
  input  logic [31:0] s_axi_rdata,
  input  logic [1:0]  s_axi_rresp
);

  localparam int SLOTS = 4096;

  int unsigned random_state;
  int          reg_edges;
  int          release_edge;
  bit          reset_before;
  bit          both_reset_seen;
  bit          released;

  // Transactions
  int          next_id;
  logic [11:0] address [0:SLOTS-1];
  logic [31:0] data [0:SLOTS-1];
  logic [3:0]  strobe [0:SLOTS-1];
  logic [1:0]  response [0:SLOTS-1];
  bit          done [0:SLOTS-1];
  int          accept_edge [0:SLOTS-1];

  // Channel queues and state
  int          read_queue [0:SLOTS-1];
  int          read_head;
  int          read_tail;
  int          write_queue [0:SLOTS-1];
  int          write_head;
  int          write_tail;
  int          read_id;
  bit          address_read_done;
  int          write_id;
  bit          address_write_done;
  bit          data_write_done;
  int          address_write_edge;
  int          data_write_edge;

  // Block outputs at the previous clk edge
  logic [40:0] outputs_before;
  logic        phase_before;
  bit          register_reset_seen;
  bit          watching;

  initial begin
    reg_edges = 0;
    release_edge = 0;
    reset_before = 0;
    both_reset_seen = 0;
    released = 0;
    next_id = 0;
    read_head = 0;
    read_tail = 0;
    write_head = 0;
    write_tail = 0;
    read_id = -1;
    write_id = -1;
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    s_axi_bready = 0;
    s_axi_rready = 0;
    register_reset_seen = 0;
    watching = 0;
  end

  // Check that the block's outputs change only after the clk edges that reg_clk_phase marks, from the release
  // of the first register reset on, because the phase can settle during that reset
  always @(posedge clk) begin
    logic [40:0] outputs;
    outputs = {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_bresp, s_axi_rvalid, s_axi_rresp,
               s_axi_rdata};
    if (watching && outputs != outputs_before && !phase_before) begin
      fail($sformatf("s_axi: outputs changed after a clk edge that reg_clk_phase does not mark (aw %0d w %0d ar %0d b %0d r %0d)",
                     s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
    end
    outputs_before = outputs;
    phase_before = reg_clk_phase;
    if (!s_axi_aresetn) begin
      register_reset_seen = 1;
    end else if (register_reset_seen) begin
      watching = 1;
    end
  end

  // Read a register
  task automatic read(input logic [11:0] read_address, output logic [31:0] read_data, output logic [1:0] resp,
                      output int id);
    id = next_id;
    next_id = (next_id + 1) % SLOTS;
    address[id] = read_address;
    done[id] = 0;
    read_queue[read_tail % SLOTS] = id;
    read_tail++;
    wait (done[id]);
    read_data = data[id];
    resp = response[id];
  endtask

  // Write a register
  task automatic write(input logic [11:0] write_address, input logic [31:0] write_data, input logic [3:0] write_strobe,
                       output logic [1:0] resp, output int id);
    id = next_id;
    next_id = (next_id + 1) % SLOTS;
    address[id] = write_address;
    data[id] = write_data;
    strobe[id] = write_strobe;
    done[id] = 0;
    write_queue[write_tail % SLOTS] = id;
    write_tail++;
    wait (done[id]);
    resp = response[id];
  endtask

  // Abort transfers in flight, answering them with response 3 so that no check takes them as served
  function automatic void abort_transfers();
    if (read_id >= 0) begin
      data[read_id] = 0;
      response[read_id] = 2'b11;
      done[read_id] = 1;
      read_id = -1;
    end
    if (write_id >= 0) begin
      response[write_id] = 2'b11;
      done[write_id] = 1;
      write_id = -1;
    end
  endfunction

  // Act on reg_clk edges
  always @(posedge clk) begin
    // Abort when reg_clk stops
    if (!rst_n && !s_axi_aresetn) begin
      both_reset_seen = 1;
      released = 0;
      abort_transfers();
      s_axi_awvalid <= 0;
      s_axi_wvalid <= 0;
      s_axi_arvalid <= 0;
    end
    if (reg_clk_phase && register_reset_seen) begin
      reg_edges++;

      // Check outputs in reset
      if (reset_before && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)) begin
        fail($sformatf("s_axi: ready or response valid high in register reset (aw %0d w %0d ar %0d b %0d r %0d)",
                       s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      end

      if (!s_axi_aresetn) begin
        random_state = seed_for(seed, 6);
        released = 0;
        abort_transfers();
        s_axi_awvalid <= 0;
        s_axi_wvalid <= 0;
        s_axi_arvalid <= 0;
        s_axi_bready <= 0;
        s_axi_rready <= 0;
        reset_before = 1;
      end else begin
        if (!released) begin
          release_edge = reg_edges;
          released = 1;
        end

        // Extend the reset after both resets
        reset_before = both_reset_seen;
        both_reset_seen = 0;

        // Read channel
        if (s_axi_rvalid && !(read_id >= 0 && address_read_done)) begin
          fail("s_axi: rvalid with no read address taken");
        end
        if (read_id >= 0 && s_axi_arvalid && s_axi_arready) begin
          last_transfer_cycle = cycle;
          address_read_done = 1;
          accept_edge[read_id] = reg_edges;
          s_axi_arvalid <= 0;
        end
        if (read_id >= 0 && s_axi_rvalid && s_axi_rready) begin
          data[read_id] = s_axi_rdata;
          response[read_id] = s_axi_rresp;
          done[read_id] = 1;
          read_id = -1;
        end
        if (read_id < 0 && read_head != read_tail) begin
          read_id = read_queue[read_head % SLOTS];
          read_head++;
          address_read_done = 0;
          s_axi_arvalid <= 1;
          s_axi_araddr <= address[read_id];
        end
        random_state = next_random(random_state);
        s_axi_rready <= hit(random_state, ready_percent);

        // Write channel
        if (s_axi_bvalid && !(write_id >= 0 && address_write_done && data_write_done)) begin
          fail("s_axi: bvalid before both write address and data were taken");
        end
        if (write_id >= 0 && s_axi_awvalid && s_axi_awready) begin
          last_transfer_cycle = cycle;
          address_write_done = 1;
          address_write_edge = reg_edges;
          s_axi_awvalid <= 0;
        end
        if (write_id >= 0 && s_axi_wvalid && s_axi_wready) begin
          data_write_done = 1;
          data_write_edge = reg_edges;
          s_axi_wvalid <= 0;
        end
        if (write_id >= 0 && s_axi_bvalid && s_axi_bready) begin
          response[write_id] = s_axi_bresp;
          accept_edge[write_id] = address_write_edge > data_write_edge ? address_write_edge : data_write_edge;
          done[write_id] = 1;
          write_id = -1;
        end
        if (write_id < 0 && write_head != write_tail) begin
          write_id = write_queue[write_head % SLOTS];
          write_head++;
          address_write_done = 0;
          data_write_done = 0;
          s_axi_awvalid <= 1;
          s_axi_awaddr <= address[write_id];
          s_axi_wvalid <= 1;
          s_axi_wdata <= data[write_id];
          s_axi_wstrb <= strobe[write_id];
        end
        random_state = next_random(random_state);
        s_axi_bready <= hit(random_state, ready_percent);
      end
    end
  end

endmodule
