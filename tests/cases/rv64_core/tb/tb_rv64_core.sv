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
  logic                   bus_req_ready;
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
  int          midreset_cycles = 20;
  bit          midreset_waiting;
  bit          midreset_done;
  event        midreset;
  longint      cycles = 0;
  int          irq_expected = 1;
  bit          skip_events;

  // Images may be sparse, so every load starts from a cleared memory
  task automatic load_image();
    for (int index = 0; index < WORDS; index++) memory[index] = '0;
    $readmemh(image_file, memory);
  endtask

  initial begin
    void'($value$plusargs("timeout=%d", timeout_cycles));
    trace = $test$plusargs("trace");
    void'($value$plusargs("midreset=%d", midreset_after));
    void'($value$plusargs("midreset_cycles=%d", midreset_cycles));
    midreset_waiting = $test$plusargs("midreset_waiting");
    void'($value$plusargs("irq_requests=%d", irq_expected));
    skip_events = $test$plusargs("skip_events");
    if (!$value$plusargs("image=%s", image_file) || !$value$plusargs("signature=%s", signature_file)) begin
      stop_failed("+image= and +signature= must both be given");
    end else if (midreset_cycles < 1) begin
      stop_failed($sformatf("bad +midreset_cycles=%0d", midreset_cycles));
    end else begin
      load_image();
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

  // Reset epochs. Every rise of rst_n starts a new one, and a request or read
  // that belongs to an older epoch is void, so it is never accepted or answered.
  int reset_epoch = 0;

  always @(posedge rst_n) reset_epoch++;

  // Requests are sampled mid-cycle on the falling edge, where they are stable
  // whichever way the simulator orders the clock tree against the flops.
  logic              sample_valid, sample_write;
  logic [ADDR_W-1:0] sample_addr;
  logic [63:0]       sample_wdata;
  logic [7:0]        sample_wstrb;
  int                sample_epoch = -1;

  always @(negedge clk_bus_out) begin
    sample_valid <= bus_req_valid;
    sample_write <= bus_req_write;
    sample_addr  <= bus_req_addr;
    sample_wdata <= bus_req_wdata;
    sample_wstrb <= bus_req_wstrb;
    sample_epoch <= rst_n ? reset_epoch : -1;
  end

  // Ready is high from the rise of rst_n until the first request of the epoch
  // is accepted, then random. A mid-traffic reset with +midreset_waiting holds
  // reads off from the trigger on, so that one is waiting when rst_n falls.
  logic random_ready = 1'b0;
  int   accepted_epoch = 0;
  int   hold_epoch = -1;
  logic accept;

  assign bus_req_ready = rst_n && (accepted_epoch != reset_epoch ||
                                   (random_ready && !(hold_epoch == reset_epoch && !sample_write)));
  assign accept = rst_n && sample_valid && sample_epoch == reset_epoch && bus_req_ready;

  // Read responses in order, one to four bus cycles late
  logic [63:0] pending_data [$];
  int          pending_delay [$];
  int          pending_epoch [$];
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
    while (pending_epoch.size() != 0 && pending_epoch[0] != reset_epoch) begin
      void'(pending_data.pop_front());
      void'(pending_delay.pop_front());
      void'(pending_epoch.pop_front());
    end
    if (rst_n && pending_delay.size() != 0) begin
      if (pending_delay[0] == 0) begin
        bus_resp_valid <= 1'b1;
        bus_resp_data  <= pending_data.pop_front();
        void'(pending_delay.pop_front());
        void'(pending_epoch.pop_front());
      end else begin
        pending_delay[0] = pending_delay[0] - 1;
      end
    end

    if (accept) begin
      accepted_epoch <= reset_epoch;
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
        pending_epoch.push_back(reset_epoch);
      end
    end
    random_ready <= lfsr[4:2] != 3'b000;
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
        // Only the first run is reset, the run from the fresh image goes to the end
        if (received_count == midreset_after && !midreset_done) begin
          midreset_done = 1'b1;
          if (midreset_waiting) hold_epoch = reset_epoch;
          -> midreset;
        end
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
  // fresh image, and only that run is judged. With +midreset_waiting, rst_n
  // falls while a read is held off by bus_req_ready.

  initial begin
    @(midreset);
    if (midreset_waiting) begin
      do @(negedge clk_bus_out);
      while (!(sample_valid && !sample_write && sample_epoch == reset_epoch));
      @(negedge clk_bus_out);
    end
    #(1.3 + 0.7 * lfsr[2:0]);
    rst_n = 1'b0;
    $display("reset asserted at %0t after %0d signature words%s", $time, received_count,
             midreset_waiting ? $sformatf(", read of %h waiting", sample_addr) : "");
    repeat (midreset_cycles) @(posedge clk_core);
    #(6.1);
    load_image();
    received_count = 0;
    irq_requests   = 0;
    irq            = 1'b0;
    rst_n          = 1'b1;
  end

  // No unknown control output from the rise of rst_n on. Icarus 13 reports
  // $isunknown of a concatenation as true, so a reduction is used.

  always @(negedge clk_core) begin
    if (rst_n === 1'b1 && !finished &&
        ((^{bus_req_valid, clk_bus_out, scan_out}) === 1'bx ||
         (bus_req_valid && (^{bus_req_write, bus_req_addr, bus_req_wstrb}) === 1'bx))) begin
      stop_failed($sformatf("unknown control output at %0t", $time));
    end
  end

  // Bus port around reset: no request while rst_n is low, and the first one
  // after each rise is the fetch of the reset-vector line. Sampling at the
  // falling edge of clk_core sees every value that a clk_bus edge can take.
  // These errors do not stop the run, so that one run shows what follows
  // them. Each kind is reported once per edge of rst_n.
  int port_errors = 0;
  bit first_request_due;
  bit [2:0] port_reported;

  always @(rst_n) port_reported = '0;

  always @(posedge rst_n) first_request_due = 1'b1;

  task automatic port_failed(int kind, string reason);
    if (!port_reported[kind]) $display("FAIL: %s at %0t", reason, $time);
    port_reported[kind] = 1'b1;
    port_errors++;
  endtask

  always @(negedge clk_core) begin
    if (rst_n === 1'b0 && bus_req_valid !== 1'b0) begin
      port_failed(0, $sformatf("bus_req_valid %b while rst_n is low", bus_req_valid));
    end else if (rst_n === 1'b1 && first_request_due && bus_req_valid === 1'b1) begin
      first_request_due = 1'b0;
      if (bus_req_write !== 1'b0 || bus_req_addr[ADDR_W-1:5] !== '0)
        port_failed(1, $sformatf("first request after reset is a %0s of %h, a read of the reset-vector line expected",
                                 bus_req_write === 1'b0 ? "read" : "write", bus_req_addr));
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
  // No request before the core logic is released
  always @(negedge clk_core) begin
    if (bus_req_valid === 1'b1 && dut.core_release_rise !== 1'b1)
      port_failed(2, "bus_req_valid before the core logic is released");
  end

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

  initial for (int index = 0; index < Events; index++) event_counts[index] = 0;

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
      if (irq_requests != irq_expected) begin
        $display("FAIL: %0d interrupt requests, %0d expected", irq_requests, irq_expected);
        errors++;
      end
      if (port_errors != 0) begin
        $display("FAIL: bus port errors around reset in %0d samples", port_errors);
        errors++;
      end
`ifndef GATE_LEVEL
      if (!skip_events) errors += missing_events();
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
