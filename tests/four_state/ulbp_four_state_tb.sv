// ULBP four-state reset bench

`timescale 1ps / 1ps

module ulbp_four_state_tb;

  localparam int PERIOD = 1250;
  localparam int RESET_CYCLES = 8;
  localparam int RESTART_CYCLES = 4;
  localparam int WATCH_CYCLES = 40;
  localparam int ERROR_PRINT_LIMIT = 3;
  localparam int CONTROL_COUNT = 18;

  // Clock, resets and scan
  logic         clk;
  logic         rst_n;
  logic         s_axi_aresetn;
  logic         scan_en;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;
  wire          reg_clk_phase;

  // Grants
  logic         grant_valid;
  wire          grant_ready;
  logic [127:0] grant_data;
  logic [4:0]   grant_ctx;
  logic         grant_last;

  // Transport blocks
  wire          tb_req_valid;
  logic         tb_req_ready;
  wire  [4:0]   tb_req_ctx;
  wire  [23:0]  tb_req_data;
  logic         tb_valid;
  wire          tb_ready;
  logic [63:0]  tb_data;
  logic [4:0]   tb_ctx;
  logic         tb_last;

  // Code blocks and codewords
  wire          cb_valid;
  logic         cb_ready;
  wire  [63:0]  cb_data;
  wire  [4:0]   cb_ctx;
  wire          cb_last;
  wire  [9:0]   cb_info;
  logic         cw_valid;
  wire          cw_ready;
  logic [63:0]  cw_data;
  logic [4:0]   cw_ctx;
  logic         cw_last;

  // UCI
  wire          uci_req_valid;
  logic         uci_req_ready;
  wire  [4:0]   uci_req_ctx;
  wire  [1:0]   uci_req_stream;
  wire  [11:0]  uci_req_data;
  wire  [10:0]  uci_req_offset;
  logic         uci_valid;
  wire          uci_ready;
  logic [31:0]  uci_data;
  logic [4:0]   uci_ctx;
  logic         uci_last;

  // Modulator
  wire          mod0_valid;
  logic         mod0_ready;
  wire  [63:0]  mod0_data;
  wire  [4:0]   mod0_ctx;
  wire          mod0_last;
  wire  [3:0]   mod0_qm;
  wire          mod1_valid;
  logic         mod1_ready;
  wire  [63:0]  mod1_data;
  wire  [4:0]   mod1_ctx;
  wire          mod1_last;
  wire  [3:0]   mod1_qm;

  // AXI4-Lite
  logic         s_axi_awvalid;
  wire          s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  wire          s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  wire          s_axi_bvalid;
  logic         s_axi_bready;
  wire  [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  wire          s_axi_arready;
  logic [11:0]  s_axi_araddr;
  wire          s_axi_rvalid;
  logic         s_axi_rready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;

  ulbp dut (.*);

  // Control outputs, named in the same order
  wire [0:CONTROL_COUNT-1] control = {
    grant_ready, tb_req_valid, tb_ready, cb_valid, cb_last, cw_ready, uci_req_valid, uci_ready,
    mod0_valid, mod0_last, mod1_valid, mod1_last, reg_clk_phase,
    s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid
  };

  string control_name [CONTROL_COUNT] = '{
    "grant_ready", "tb_req_valid", "tb_ready", "cb_valid", "cb_last", "cw_ready", "uci_req_valid", "uci_ready",
    "mod0_valid", "mod0_last", "mod1_valid", "mod1_last", "reg_clk_phase",
    "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid"
  };

  // Core clock
  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD / 2);
      clk = !clk;
    end
  end

  // Keep every neighbour quiet and ready
  initial begin
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    grant_valid = 1'b0;
    grant_data = '0;
    grant_ctx = '0;
    grant_last = 1'b0;
    tb_req_ready = 1'b1;
    tb_valid = 1'b0;
    tb_data = '0;
    tb_ctx = '0;
    tb_last = 1'b0;
    cb_ready = 1'b1;
    cw_valid = 1'b0;
    cw_data = '0;
    cw_ctx = '0;
    cw_last = 1'b0;
    uci_req_ready = 1'b1;
    uci_valid = 1'b0;
    uci_data = '0;
    uci_ctx = '0;
    uci_last = 1'b0;
    mod0_ready = 1'b1;
    mod1_ready = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b1;
  end

  // Checks in the middle of each cycle
  bit checking;
  bit phase_checking;
  int errors;
  int checked_cycles;
  int unknown_cycles [CONTROL_COUNT];
  int phase_errors;
  int phase_toggles;
  logic previous_phase;

  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      for (int index = 0; index < CONTROL_COUNT; index++) begin
        if (control[index] !== 1'b0 && control[index] !== 1'b1) begin
          errors++;
          unknown_cycles[index]++;
          if (unknown_cycles[index] == 1) begin
            $display("  error at %0t ps: %s is %b", $time, control_name[index], control[index]);
          end
        end
      end
    end
    if (phase_checking) begin
      if (reg_clk_phase === previous_phase || (reg_clk_phase !== 1'b0 && reg_clk_phase !== 1'b1)) begin
        errors++;
        phase_errors++;
        if (phase_errors <= ERROR_PRINT_LIMIT) begin
          $display("  error at %0t ps: reg_clk_phase is %b after %b, so reg_clk does not run", $time, reg_clk_phase, previous_phase);
        end
      end else begin
        phase_toggles++;
      end
    end
    previous_phase = reg_clk_phase;
  end

  // Step to just after a rising edge of clk
  task automatic cycles(input int count);
    repeat (count) begin
      @(posedge clk);
    end
    #(PERIOD / 10);
  endtask

  // Step to just after a rising edge of reg_clk, which ends a cycle with reg_clk_phase high
  task automatic register_edge();
    bit found;
    found = 1'b0;
    while (!found) begin
      @(negedge clk);
      found = reg_clk_phase === 1'b1;
      @(posedge clk);
    end
    #(PERIOD / 10);
  endtask

  // Watch the outputs for a while and report the toggles of reg_clk_phase
  task automatic watch(input string label, input bit expect_toggles);
    int errors_before;
    errors_before = errors;
    phase_toggles = 0;
    phase_checking = expect_toggles;
    cycles(WATCH_CYCLES);
    $display("  %s: %0d cycles, reg_clk_phase toggled %0d times, %0d errors", label, WATCH_CYCLES, phase_toggles,
             errors - errors_before);
  endtask

  // Check that the response valids are low while a reset holds the register domain
  // AXI4-Lite requires BVALID and RVALID low during reset. The check starts at the third rising
  // edge of clk, by which the core reset stage is low and reg_clk has had an edge or is stopped.
  bit response_checking;
  int response_errors;
  always @(negedge clk) begin
    if (response_checking && (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)) begin
      errors++;
      response_errors++;
      if (response_errors <= ERROR_PRINT_LIMIT) begin
        $display("  error at %0t ps: s_axi_bvalid is %b and s_axi_rvalid is %b during reset", $time, s_axi_bvalid,
                 s_axi_rvalid);
      end
    end
  end

  // Check that the core ports are idle from the first rising edge of clk with rst_n low
  // The interface holds every core valid and ready low from that edge until rst_n is released,
  // whatever state the registers powered up in.
  bit core_port_checking;
  int core_port_errors;
  wire [8:0] core_ports = {grant_ready, tb_req_valid, tb_ready, cb_valid, cw_ready, uci_req_valid, uci_ready,
                           mod0_valid, mod1_valid};
  always @(negedge clk) begin
    if (core_port_checking && core_ports !== 9'b0) begin
      errors++;
      core_port_errors++;
      if (core_port_errors <= ERROR_PRINT_LIMIT) begin
        $display("  error at %0t ps: core ports %b in core reset (grant_ready, tb_req_valid, tb_ready, cb_valid, cw_ready, uci_req_valid, uci_ready, mod0_valid, mod1_valid)",
                 $time, core_ports);
      end
    end
  end

  // Set the power-up state in which both resets stop reg_clk before its first edge
  // The core reset stage is low, the divider's toggle is 0 and the sampled register reset is 1, so
  // reg_clk stays stopped from the first edge of clk, and both response registers power up set.
  task automatic stopped_power_up();
    $display("power-up state: reg_clk stopped, response registers set");
    dut.u_core_reset.reset_n = 1'b0;
    dut.u_clock_divider.toggle = 1'b0;
    dut.u_regs.register_reset = 1'b1;
    dut.u_regs.write_response_valid = 1'b1;
    dut.u_regs.read_valid = 1'b1;
  endtask

  // Reset both domains from power-up, in the order the case asks
  // The order "stopped" releases both together from the power-up state above.
  task automatic power_up(input string order);
    $display("resetting both domains for %0d cycles from power-up, releasing %s", RESET_CYCLES, order);
    if (order == "stopped") begin
      #1;
      stopped_power_up();
      order = "together";
    end
    cycles(1);
    core_port_checking = 1'b1;
    cycles(1);
    response_checking = 1'b1;
    cycles(RESET_CYCLES - 2);
    if (order == "together") begin
      core_port_checking = 1'b0;
      rst_n = 1'b1;
      s_axi_aresetn = 1'b1;
      checking = 1'b1;
    end else if (order == "core_first") begin
      core_port_checking = 1'b0;
      rst_n = 1'b1;
      checking = 1'b1;
      cycles(3);
      s_axi_aresetn = 1'b1;
    end else if (order == "register_first") begin
      s_axi_aresetn = 1'b1;
      checking = 1'b1;
      cycles(3);
      core_port_checking = 1'b0;
      rst_n = 1'b1;
    end else begin
      $display("unknown reset order %s", order);
      errors++;
    end
    response_checking = 1'b0;
    $display("  during the power-up reset: %0d cycles with a response valid not low, %0d with a core port not low",
             response_errors, core_port_errors);

    // Expect reg_clk to have restarted a few cycles after the last release
    cycles(RESTART_CYCLES);
    watch("after both resets", 1'b1);
  endtask

  // Reset the core domain alone
  task automatic core_reset();
    $display("resetting the core domain alone for %0d cycles", RESET_CYCLES);
    rst_n = 1'b0;
    phase_toggles = 0;
    core_port_errors = 0;
    cycles(1);
    core_port_checking = 1'b1;
    cycles(RESET_CYCLES - 1);
    core_port_checking = 1'b0;
    $display("  during the core reset: reg_clk_phase toggled %0d times, %0d cycles with a core port not low",
             phase_toggles, core_port_errors);
    rst_n = 1'b1;
    watch("after the core reset", 1'b1);
  endtask

  // Reset the register domain alone, on reg_clk edges
  task automatic register_reset();
    $display("resetting the register domain alone for %0d reg_clk edges", RESET_CYCLES / 2);
    register_edge();
    s_axi_aresetn = 1'b0;
    phase_toggles = 0;
    repeat (RESET_CYCLES / 2) begin
      register_edge();
    end
    $display("  during the register reset: reg_clk_phase toggled %0d times", phase_toggles);
    s_axi_aresetn = 1'b1;
    watch("after the register reset", 1'b1);
  endtask

  // Stop the run if it hangs
  initial begin
    #(PERIOD * 2000);
    $display("FOUR-STATE FAIL: watchdog expired at %0t ps", $time);
    $finish;
  end

  // Run the case named on the command line
  initial begin
    string order;
    if (!$value$plusargs("order=%s", order)) begin
      order = "together";
    end
    checking = 1'b0;
    phase_checking = 1'b0;
    response_checking = 1'b0;
    response_errors = 0;
    core_port_checking = 1'b0;
    core_port_errors = 0;
    errors = 0;
    power_up(order);
    core_reset();
    register_reset();
    core_reset();

    // Summarize the unknown outputs and the stopped register clock
    if (phase_errors != 0) begin
      $display("  reg_clk_phase failed to toggle in %0d cycles", phase_errors);
    end
    for (int index = 0; index < CONTROL_COUNT; index++) begin
      if (unknown_cycles[index] != 0) begin
        $display("  %s was unknown in %0d of %0d checked cycles", control_name[index], unknown_cycles[index], checked_cycles);
      end
    end
    if (errors == 0) begin
      $display("FOUR-STATE PASS: release %s", order);
    end else begin
      $display("FOUR-STATE FAIL: release %s, %0d errors", order, errors);
    end
    $finish;
  end

endmodule
