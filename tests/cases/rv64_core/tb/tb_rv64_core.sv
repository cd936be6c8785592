// Self-checking smoke test of rv64_core. The bus memory model answers on
// clk_bus_out with random stalls and latencies, the IO words at the top of the
// physical space collect the signature and drive irq, and reset and irq change
// off the clock edges. The configuration comes from the RV64_CORE_CONFIG
// define, in the RTL and here. GATE_LEVEL leaves out every probe inside the
// design.
`timescale 1ns / 1ps

`ifndef RV64_CORE_CONFIG
`define RV64_CORE_CONFIG 0
`endif

module tb_rv64_core;

  localparam int CONFIG = `RV64_CORE_CONFIG;

  localparam int ADDR_W      = CONFIG == 0 ? 32 : 24;
  localparam int SCAN_CHAINS = CONFIG == 0 ? 16 : 4;
  localparam int WORDS       = 8192;
  localparam int MAX_SIGNATURE = 256;

  logic                   clk_core = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   irq = 1'b0;
  logic                   bus_req_valid;
  logic                   bus_req_ready = 1'b0;
  logic                   bus_req_write;
  logic [ADDR_W-1:0]      bus_req_addr;
  logic [63:0]            bus_req_wdata;
  logic [7:0]             bus_req_wstrb;
  logic                   bus_resp_valid = 1'b0;
  logic [63:0]            bus_resp_data = '0;
  logic                   clk_bus_out;
  logic [SCAN_CHAINS-1:0] scan_out;

  rv64_core dut (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .irq           (irq),
    .bus_req_valid (bus_req_valid),
    .bus_req_ready (bus_req_ready),
    .bus_req_write (bus_req_write),
    .bus_req_addr  (bus_req_addr),
    .bus_req_wdata (bus_req_wdata),
    .bus_req_wstrb (bus_req_wstrb),
    .bus_resp_valid(bus_resp_valid),
    .bus_resp_data (bus_resp_data),
    .clk_bus_out   (clk_bus_out),
    .scan_clk      (1'b0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // Any failure ends the run
  task automatic stop_failed(string reason);
    $display("FAIL: %s", reason);
    $display("BENCH FAIL");
    $finish;
  endtask

  // Core clock, 10 ns unless +period_ns= is given
  real core_period = 10.0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    if (!(core_period > 0.0)) stop_failed($sformatf("bad +period_ns=%f", core_period));
    else forever #(core_period / 2) clk_core = !clk_core;
  end

  // Memory and expected signature
  logic [63:0] memory [WORDS];
  logic [63:0] expected [MAX_SIGNATURE + 1];
  logic [63:0] received [MAX_SIGNATURE];
  int          received_count = 0;
  int          expected_count;
  string       image_file, signature_file;
  longint      timeout_cycles = 60000;
  bit          trace;
  int          midreset_after = -1;
  event        midreset;
  longint      cycles = 0;

  initial begin
    void'($value$plusargs("timeout=%d", timeout_cycles));
    trace = $test$plusargs("trace");
    void'($value$plusargs("midreset=%d", midreset_after));
    if (!$value$plusargs("image=%s", image_file) || !$value$plusargs("signature=%s", signature_file)) begin
      stop_failed("+image= and +signature= must both be given");
    end else begin
      for (int index = 0; index < WORDS; index++) memory[index] = '0;
      $readmemh(image_file, memory);
      $readmemh(signature_file, expected);
      expected_count = int'(expected[0]);
      if (expected_count <= 0 || expected_count > MAX_SIGNATURE)
        stop_failed($sformatf("bad signature file %s", signature_file));
    end
  end

  // Pseudo-random stalls and latencies
  logic [31:0] lfsr = 32'hace1_2345;

  function automatic logic [31:0] next_lfsr(logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  // Requests are sampled mid-cycle on the falling edge, where they are stable
  // whichever way the simulator orders the clock tree against the flops.
  logic              sample_valid, sample_write;
  logic [ADDR_W-1:0] sample_addr;
  logic [63:0]       sample_wdata;
  logic [7:0]        sample_wstrb;

  always @(negedge clk_bus_out) begin
    sample_valid <= bus_req_valid;
    sample_write <= bus_req_write;
    sample_addr  <= bus_req_addr;
    sample_wdata <= bus_req_wdata;
    sample_wstrb <= bus_req_wstrb;
  end

  // Read responses in order, one to four bus cycles late
  logic [63:0] pending_data [$];
  int          pending_delay [$];
  logic        io_space;
  int          word_index;
  logic        finished = 1'b0;
  logic [63:0] tohost;
  int          irq_requests = 0;

  assign io_space   = sample_addr[ADDR_W-1];
  assign word_index = int'(sample_addr[15:3]);

  always @(posedge clk_bus_out) begin
    lfsr <= next_lfsr(lfsr);
    bus_resp_valid <= 1'b0;
    if (!rst_n) begin
      pending_data.delete();
      pending_delay.delete();
    end else if (pending_delay.size() != 0) begin
      if (pending_delay[0] == 0) begin
        bus_resp_valid <= 1'b1;
        bus_resp_data  <= pending_data.pop_front();
        void'(pending_delay.pop_front());
      end else begin
        pending_delay[0] = pending_delay[0] - 1;
      end
    end

    if (rst_n && sample_valid && bus_req_ready) begin
      if (trace) $display("%0t bus %s %h %h %b", $time, sample_write ? "write" : "read ", sample_addr, sample_wdata, sample_wstrb);
      if (sample_addr[2:0] != 3'b000) stop_failed($sformatf("unaligned bus address %h", sample_addr));
      if (sample_write) begin
        if (io_space) io_write(sample_addr[7:0], sample_wdata);
        else begin
          for (int lane = 0; lane < 8; lane++)
            if (sample_wstrb[lane]) memory[word_index][lane*8 +: 8] = sample_wdata[lane*8 +: 8];
        end
      end else begin
        pending_data.push_back(io_space ? {63'b0, irq} : memory[word_index]);
        pending_delay.push_back(int'(lfsr[1:0]));
      end
    end
    bus_req_ready <= lfsr[4:2] != 3'b000;
  end

  task automatic io_write(logic [7:0] offset, logic [63:0] data);
    case (offset)
      8'h00: begin
        tohost   = data;
        finished = 1'b1;
      end
      8'h08: begin
        if (received_count < MAX_SIGNATURE) received[received_count] = data;
        received_count++;
        if (received_count == midreset_after) -> midreset;
      end
      8'h10: begin
        if (data != 0) begin
          irq_requests++;
          fork
            begin
              #(37.3 + 2.9 * (lfsr[3:0]));
              irq = 1'b1;
            end
          join_none
        end else begin
          fork
            begin
              #(4.1);
              irq = 1'b0;
            end
          join_none
        end
      end
      default: stop_failed($sformatf("write to unknown IO offset %h", offset));
    endcase
  endtask

  // Reset released off the clock edge
  initial begin
    rst_n = 1'b0;
    repeat (13) @(posedge clk_core);
    #(3.7);
    rst_n = 1'b1;
  end

  // Optional second reset in mid-traffic: the program then runs again from a
  // fresh image, and only that run is judged

  initial begin
    @(midreset);
    #(1.3 + 0.7 * lfsr[2:0]);
    rst_n = 1'b0;
    $display("reset asserted at %0t after %0d signature words", $time, received_count);
    repeat (20) @(posedge clk_core);
    #(6.1);
    $readmemh(image_file, memory);
    received_count = 0;
    irq_requests   = 0;
    irq            = 1'b0;
    rst_n          = 1'b1;
  end

  // No unknown control output once both domains are out of reset. Icarus 13
  // reports $isunknown of a concatenation as true, so a reduction is used.

  always @(negedge clk_core) begin
    if (cycles > 40 && !finished &&
        ((^{bus_req_valid, clk_bus_out, scan_out}) === 1'bx ||
         (bus_req_valid && (^{bus_req_write, bus_req_addr, bus_req_wstrb}) === 1'bx))) begin
      stop_failed($sformatf("unknown control output at %0t", $time));
    end
  end

  // clk_bus_out runs at half the core clock. It stops while the core domain is
  // in reset, so the first edge after each reset starts a new measurement.
  realtime bus_edge = -1.0;

  always @(posedge rst_n) bus_edge = -1.0;

  always @(posedge clk_bus_out) begin
    if (rst_n && bus_edge >= 0.0 && ($realtime - bus_edge < 1.999 * core_period || $realtime - bus_edge > 2.001 * core_period))
      stop_failed($sformatf("clk_bus_out period %0.3f ns at %0t, %0.3f ns expected", $realtime - bus_edge, $time, 2 * core_period));
    bus_edge = $realtime;
  end

`ifndef GATE_LEVEL
  // Commit trace
  always @(posedge clk_core)
    if (trace && dut.u_core.mem_commit)
      $display("%0t commit %h", $time, dut.u_core.mem_pc);

  // Events that the program must reach
  localparam int Events = 9;
  string event_names [Events] = '{"icache refill", "dcache writeback", "dcache refill", "page walk",
                                  "predicted taken", "return predicted", "mispredict", "interrupt",
                                  "muldiv op"};
  int event_counts [Events];

  always @(posedge dut.clk_core_root) begin
    if (dut.u_core.ic_fill) event_counts[0]++;
    if (dut.u_core.data_state == 3'd3 && dut.u_core.bus_done[0] && dut.u_core.data_word == 2'd3) event_counts[1]++;
    if (dut.u_core.dc_fill) event_counts[2]++;
    if (dut.u_core.walk_inst_done || dut.u_core.walk_data_done) event_counts[3]++;
    if (dut.u_core.if_deliver && dut.u_core.fetch_predict_taken) event_counts[4]++;
    if (dut.u_core.if_deliver && dut.u_core.fetch_predict_taken &&
        dut.u_core.u_predictor.fetch_kind == 2'd3) event_counts[5]++;
    if (dut.u_core.ex_redirect) event_counts[6]++;
    if (dut.u_core.interrupt_take) event_counts[7]++;
    if (dut.u_core.muldiv_done && dut.u_core.ex_advance) event_counts[8]++;
  end

  function automatic int missing_events();
    int missing = 0;
    for (int index = 0; index < Events; index++) begin
      $display("event %-18s %0d", event_names[index], event_counts[index]);
      if (event_counts[index] == 0) begin
        $display("FAIL: the program never reached: %s", event_names[index]);
        missing++;
      end
    end
    return missing;
  endfunction
`endif

  // Verdict
  int errors;

  always @(posedge clk_core) begin
    cycles++;
    if (finished) begin
      errors = 0;
      if (tohost != 64'd1) begin
        $display("FAIL: tohost %0d", tohost);
        errors++;
      end
      if (received_count != expected_count) begin
        $display("FAIL: %0d signature words, %0d expected", received_count, expected_count);
        errors++;
      end
      for (int index = 0; index < expected_count && index < received_count; index++) begin
        if (received[index] !== expected[index + 1]) begin
          $display("FAIL: signature word %0d is %h, %h expected", index, received[index], expected[index + 1]);
          errors++;
        end
      end
      if (irq_requests != 1) begin
        $display("FAIL: %0d interrupt requests", irq_requests);
        errors++;
      end
`ifndef GATE_LEVEL
      errors += missing_events();
`endif
      if (errors == 0) begin
        $display("PASS: %0d signature words match after %0d core cycles", received_count, cycles);
        $display("BENCH PASS");
        $finish;
      end else begin
        stop_failed($sformatf("%0d mismatches", errors));
      end
    end else if (cycles > timeout_cycles) begin
      stop_failed($sformatf("timeout after %0d core cycles, %0d signature words", cycles, received_count));
    end
  end

endmodule
