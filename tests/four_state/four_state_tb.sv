// ----------------------------------------------------------------------------
// four_state_tb.sv  --  Unknown-value check of the control outputs
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module four_state_tb;

  localparam real         CLK_HALF_NS       = 0.4685;
  localparam real         PCLK_HALF_NS      = 2.5;
  localparam real         PCLK_OFFSET_NS    = 1.25;
  localparam int          READY_TIMEOUT     = 200;
  localparam int          RSP_TIMEOUT       = 100;
  localparam int          APB_TIMEOUT       = 200;
  localparam logic [31:0] ID_VALUE          = 32'h04404008;
  localparam logic [1:0]  OP_READ           = 2'd0;
  localparam logic [1:0]  STATE_E           = 2'd2;
  localparam logic [1:0]  STATE_I           = 2'd0;

  // Long enough for an APB request to reach the core while it is held
  localparam int          CORE_RESET_CYCLES = 24;

  // --------------------------------------------------------------------------
  // Bank
  // --------------------------------------------------------------------------

  logic         clk          = 1'b0;
  logic         pclk         = 1'b0;
  logic         rst_n        = 1'b0;
  logic         presetn      = 1'b0;
  logic         req_valid    = 1'b0;
  logic [1:0]   req_op       = '0;
  logic [29:0]  req_addr     = '0;
  logic [511:0] req_wdata    = '0;
  logic [63:0]  req_be       = '0;
  logic         rsp_ready    = 1'b0;
  logic         fill_valid   = 1'b0;
  logic [29:0]  fill_addr    = '0;
  logic [1:0]   fill_state   = '0;
  logic [511:0] fill_data    = '0;
  logic         victim_ready = 1'b0;
  logic         psel         = 1'b0;
  logic         penable      = 1'b0;
  logic         pwrite       = 1'b0;
  logic [11:0]  paddr        = '0;
  logic [31:0]  pwdata       = '0;

  wire          req_ready;
  wire          rsp_valid;
  wire          rsp_hit;
  wire  [1:0]   rsp_state;
  wire  [511:0] rsp_data;
  wire          fill_ready;
  wire          victim_valid;
  wire  [29:0]  victim_addr;
  wire          victim_dirty;
  wire  [511:0] victim_data;
  wire  [31:0]  prdata;
  wire          pready;
  wire          pslverr;
  wire  [15:0]  scan_out;

  l2c_bank dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_op       (req_op),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .req_be       (req_be),
    .rsp_valid    (rsp_valid),
    .rsp_ready    (rsp_ready),
    .rsp_hit      (rsp_hit),
    .rsp_state    (rsp_state),
    .rsp_data     (rsp_data),
    .fill_valid   (fill_valid),
    .fill_ready   (fill_ready),
    .fill_addr    (fill_addr),
    .fill_state   (fill_state),
    .fill_data    (fill_data),
    .victim_valid (victim_valid),
    .victim_ready (victim_ready),
    .victim_addr  (victim_addr),
    .victim_dirty (victim_dirty),
    .victim_data  (victim_data),
    .pclk         (pclk),
    .presetn      (presetn),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .paddr        (paddr),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .scan_en      (1'b0),
    .scan_in      (16'b0),
    .scan_out     (scan_out)
  );

  always #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #(PCLK_OFFSET_NS);
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  // --------------------------------------------------------------------------
  // Unknown-value monitors
  // --------------------------------------------------------------------------

  // Each output is sampled between the edges of its clock, from the time its
  // reset has acted to the end
  localparam int CONTROLS = 7;

  bit    core_armed = 1'b0;
  bit    apb_armed  = 1'b0;

  string names   [CONTROLS] = '{"req_ready", "rsp_valid", "fill_ready", "victim_valid", "scan_out",
                                "pready", "pslverr"};
  int    samples [CONTROLS];
  int    unknown [CONTROLS];
  int    passed  = 0;
  int    failed  = 0;

  task automatic sample(input int index, input logic [15:0] value);
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] < 3)
        $display("ERROR %t: %s is %b", $realtime, names[index], value);
      unknown[index]++;
    end
  endtask

  // Outputs low from the first edge that samples a reset low
  bit core_reset_edge = 1'b0;
  bit apb_reset_edge  = 1'b0;
  int core_reset_samples;
  int core_reset_errors;
  int apb_reset_samples;
  int apb_reset_errors;

  always @(posedge clk) begin
    core_reset_edge = !rst_n;
    core_armed     |= !rst_n;
  end

  always @(posedge pclk) begin
    apb_reset_edge = !presetn;
    apb_armed     |= !presetn;
  end

  always @(negedge clk)
    if (core_armed) begin
      sample(0, req_ready);
      sample(1, rsp_valid);
      sample(2, fill_ready);
      sample(3, victim_valid);
      sample(4, scan_out);
      if (core_reset_edge) begin
        core_reset_samples++;
        if ({req_ready, rsp_valid, fill_ready, victim_valid} !== 4'b0)
          core_reset_errors++;
      end
    end

  always @(negedge pclk)
    if (apb_armed) begin
      sample(5, pready);
      sample(6, pslverr);
      if (apb_reset_edge) begin
        apb_reset_samples++;
        if ({pready, pslverr} !== 2'b0)
          apb_reset_errors++;
      end
    end

  task automatic verdict(input string name, input bit ok, input string detail);
    $display("%s  %-34s %s", ok ? "PASS" : "FAIL", name, detail);
    if (ok)
      passed++;
    else
      failed++;
  endtask

  // --------------------------------------------------------------------------
  // Transfers
  // --------------------------------------------------------------------------

  task automatic wait_ready(output bit ok);
    int cycles = 0;
    ok = 1'b0;
    while (cycles < READY_TIMEOUT) begin
      @(negedge clk);
      if (req_ready === 1'b1 && fill_ready === 1'b1) begin
        ok = 1'b1;
        return;
      end
      cycles++;
    end
  endtask

  task automatic fill(input logic [29:0] addr, input logic [1:0] state, input logic [511:0] data, output bit ok);
    int cycles = 0;
    @(negedge clk);
    fill_addr  = addr;
    fill_state = state;
    fill_data  = data;
    fill_valid = 1'b1;
    ok = 1'b0;
    while (cycles < READY_TIMEOUT && !ok) begin
      ok = fill_ready === 1'b1;
      @(negedge clk);
      cycles++;
    end
    fill_valid = 1'b0;
  endtask

  task automatic request(input logic [1:0] op, input logic [29:0] addr, output bit ok);
    int cycles = 0;
    @(negedge clk);
    req_op    = op;
    req_addr  = addr;
    req_valid = 1'b1;
    ok = 1'b0;
    while (cycles < READY_TIMEOUT && !ok) begin
      ok = req_ready === 1'b1;
      @(negedge clk);
      cycles++;
    end
    req_valid = 1'b0;
  endtask

  // rsp_ready is high only while a response is awaited, so that a valid
  // flip-flop that missed its reset cannot be cleared by a transfer
  task automatic response(output bit ok, output logic hit, output logic [1:0] state, output logic [511:0] data);
    int cycles = 0;
    ok = 1'b0;
    @(negedge clk);
    rsp_ready = 1'b1;
    while (cycles < RSP_TIMEOUT && !ok) begin
      if (rsp_valid === 1'b1) begin
        ok    = 1'b1;
        hit   = rsp_hit;
        state = rsp_state;
        data  = rsp_data;
      end
      @(negedge clk);
      cycles++;
    end
    rsp_ready = 1'b0;
  endtask

  task automatic drain_responses();
    @(negedge clk);
    rsp_ready = 1'b1;
    repeat (RSP_TIMEOUT) @(negedge clk);
    rsp_ready = 1'b0;
  endtask

  // The setup phase starts at the next falling edge of pclk, or at once when
  // called at one
  task automatic apb_read(input logic [11:0] addr, output bit ok, output logic [31:0] data, output logic error,
                          input bit at_once = 1'b0);
    int cycles = 0;
    if (!at_once)
      @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = addr;
    @(negedge pclk);
    penable = 1'b1;
    ok = 1'b0;
    while (cycles < APB_TIMEOUT) begin
      if (pready === 1'b1) begin
        ok    = 1'b1;
        data  = prdata;
        error = pslverr;
        break;
      end
      @(negedge pclk);
      cycles++;
    end
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  logic [29:0]  line_a = 30'h0123_4567;
  logic [29:0]  line_b = 30'h0765_4321;
  logic [511:0] data_a;
  logic [511:0] data_b;

  initial begin
    bit          ok;
    bit          apb_ok;
    bit          ready;
    logic        hit;
    logic [1:0]  state;
    logic [511:0] data;
    logic [31:0] register;
    logic        error;

    $timeformat(-9, 3, " ns", 0);
    for (int i = 0; i < 16; i++) begin
      data_a[32*i +: 32] = (i + 1) * 32'h9e3779b9;
      data_b[32*i +: 32] = (i + 17) * 32'h85ebca6b;
    end

    // Both resets from power-up; each monitor starts at the first edge of its
    // clock that samples its reset low
    repeat (4) @(negedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    wait_ready(ready);
    verdict("ready after initialization", ready, "req_ready and fill_ready high");

    // Traffic: register read, fill, read hit. victim_ready stays low, and no
    // line is evicted.
    apb_read(12'h000, ok, register, error);
    verdict("APB read of ID", ok && register === ID_VALUE && error === 1'b0,
            $sformatf("prdata %h, pslverr %b", register, error));
    fill(line_a, STATE_E, data_a, ok);
    verdict("fill accepted", ok, "");
    request(OP_READ, line_a, ok);
    response(ready, hit, state, data);
    verdict("read hit after the fill", ok && ready && hit === 1'b1 && state === STATE_E && data === data_a,
            $sformatf("rsp_hit %b, rsp_state %0d, rsp_data %0s", hit, state,
                      data === data_a ? "as filled" : "wrong or unknown"));

    // Core reset alone, with a fill and a read in flight and an APB access
    // arriving while the core is held
    fork
      begin
        fill(line_b, STATE_E, data_b, ok);
        request(OP_READ, line_b, ok);
      end
      begin
        repeat (3) @(negedge clk);
        rst_n = 1'b0;
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
      apb_read(12'h008, apb_ok, register, error);
    join
    verdict("APB read across a core reset", apb_ok && !$isunknown(register) && error === 1'b0,
            $sformatf("STATUS %h", register));
    drain_responses();
    wait_ready(ready);
    verdict("ready after a core reset", ready, "");
    request(OP_READ, line_a, ok);
    response(ready, hit, state, data);
    verdict("read miss after a core reset", ok && ready && hit === 1'b0 && state === STATE_I,
            $sformatf("rsp_hit %b, rsp_state %0d", hit, state));

    // APB reset alone, with core traffic running, and an APB read in the
    // first cycle after it
    fork
      begin
        fill(line_a, STATE_E, data_a, ok);
        request(OP_READ, line_a, ok);
        response(ready, hit, state, data);
      end
      begin
        @(negedge pclk);
        presetn = 1'b0;
        repeat (2) @(negedge pclk);
        presetn = 1'b1;
        apb_read(12'h000, apb_ok, register, error, 1'b1);
      end
    join
    verdict("read hit across an APB reset", ready && hit === 1'b1 && state === STATE_E && data === data_a,
            $sformatf("rsp_hit %b, rsp_state %0d", hit, state));
    verdict("APB read after an APB reset", apb_ok && register === ID_VALUE && error === 1'b0,
            $sformatf("prdata %h, pslverr %b", register, error));
    repeat (10) @(negedge pclk);

    // Verdict per control output
    verdict("core outputs low in rst_n", core_reset_samples > 0 && core_reset_errors == 0,
            $sformatf("%0d samples, %0d not low", core_reset_samples, core_reset_errors));
    verdict("APB outputs low in presetn", apb_reset_samples > 0 && apb_reset_errors == 0,
            $sformatf("%0d samples, %0d not low", apb_reset_samples, apb_reset_errors));
    for (int i = 0; i < CONTROLS; i++)
      verdict({names[i], " known"}, unknown[i] == 0,
              $sformatf("%0d samples, %0d unknown", samples[i], unknown[i]));
    $display("four_state: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    $display("ERROR watchdog at %t", $realtime);
    $display("four_state: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
