// ----------------------------------------------------------------------------
// scan_shift_tb.sv  --  Shift test through every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real SHIFT_HALF_NS = 5.0;
  localparam int  WALK_CYCLES   = 2 * CHAIN_COUNT;
  localparam int  RANDOM_CYCLES = MAX_LENGTH + 16;
  localparam int  LOAD_CYCLES   = WALK_CYCLES + RANDOM_CYCLES;
  localparam int  TOTAL_CYCLES  = LOAD_CYCLES + MAX_LENGTH;
  localparam int  SHOWN_ERRORS  = 4;

  // --------------------------------------------------------------------------
  // Bank in shift mode
  // --------------------------------------------------------------------------

  logic        clk     = 1'b0;
  logic        pclk    = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // Functional inputs are held at 0 and both resets asserted; with scan_en
  // high every scan flip-flop takes SI, so none of them matters.
  l2c_bank dut (
    .clk          (clk),
    .rst_n        (1'b0),
    .req_valid    (1'b0),
    .req_ready    (),
    .req_op       (2'b0),
    .req_addr     (30'b0),
    .req_wdata    (512'b0),
    .req_be       (64'b0),
    .rsp_valid    (),
    .rsp_ready    (1'b0),
    .rsp_hit      (),
    .rsp_state    (),
    .rsp_data     (),
    .fill_valid   (1'b0),
    .fill_ready   (),
    .fill_addr    (30'b0),
    .fill_state   (2'b0),
    .fill_data    (512'b0),
    .victim_valid (),
    .victim_ready (1'b0),
    .victim_addr  (),
    .victim_dirty (),
    .victim_data  (),
    .pclk         (pclk),
    .presetn      (1'b0),
    .psel         (1'b0),
    .penable      (1'b0),
    .pwrite       (1'b0),
    .paddr        (12'b0),
    .pwdata       (32'b0),
    .prdata       (),
    .pready       (),
    .pslverr      (),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // --------------------------------------------------------------------------
  // Shift patterns
  // --------------------------------------------------------------------------

  // Each chain gets a walking one at its own cycle, then its own
  // pseudo-random sequence, then zeros until everything has left the chain
  bit stream [CHAIN_COUNT][TOTAL_CYCLES];

  initial begin
    logic [31:0] state;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      state = 32'h9e3779b9 ^ (chain * 32'h01000193);
      for (int k = 0; k < TOTAL_CYCLES; k++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        if (k < WALK_CYCLES)
          stream[chain][k] = (k == 2 * chain);
        else if (k < LOAD_CYCLES)
          stream[chain][k] = state[0];
        else
          stream[chain][k] = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  int mismatches   [CHAIN_COUNT];
  int compared     [CHAIN_COUNT];
  int walk_seen    [CHAIN_COUNT];
  int probe_errors [CHAIN_COUNT];
  int probed       [CHAIN_COUNT];
  int probe_edge;

  // After edge k, the bit shifted in at edge k - length + 1 is at scan_out,
  // inverted once per flip-flop
  function automatic logic expected_out(input int chain, input int k);
    int source = k - chain_length(chain) + 1;
    return stream[chain][source] ^ logic'(chain_length(chain) % 2);
  endfunction

  task automatic check_outputs(input int k);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int source = k - chain_length(chain) + 1;
      if (source < 0)
        continue;
      compared[chain]++;
      if (scan_out[chain] !== expected_out(chain, k)) begin
        if (mismatches[chain] < SHOWN_ERRORS)
          $display("ERROR chain %0d edge %0d: scan_out %b, expected %b", chain, k, scan_out[chain],
                   expected_out(chain, k));
        mismatches[chain]++;
      end
      if (source < WALK_CYCLES && stream[chain][source] && scan_out[chain] === expected_out(chain, k))
        walk_seen[chain] = k;
    end
  endtask

  task automatic probe(input int chain, input int position, input logic qn);
    logic wanted = stream[chain][probe_edge - position] ^ logic'((position + 1) % 2);
    probed[chain]++;
    if (qn !== wanted) begin
      if (probe_errors[chain] < SHOWN_ERRORS)
        $display("ERROR chain %0d position %0d: QN %b, expected %b from the chain report", chain, position,
                 qn, wanted);
      probe_errors[chain]++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Shift sequence
  // --------------------------------------------------------------------------

  initial begin
    int passed = 0;
    int failed = 0;
    int length;
    bit ok;

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      mismatches[chain]   = 0;
      compared[chain]     = 0;
      walk_seen[chain]    = -1;
      probe_errors[chain] = 0;
      probed[chain]       = 0;
    end
    #1;

    // Both clocks at the shift rate, in phase; scan_in changes and scan_out
    // is sampled at the falling edge
    for (int k = 0; k < TOTAL_CYCLES; k++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++)
        scan_in[chain] = stream[chain][k];
      #(SHIFT_HALF_NS) clk = 1'b1;
      pclk = 1'b1;
      #(SHIFT_HALF_NS) clk = 1'b0;
      pclk = 1'b0;
      check_outputs(k);
      if (k == LOAD_CYCLES - 1) begin
        probe_edge = k;
        probe_flops();
      end
    end

    // Verdict per chain
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      length = chain_length(chain);
      ok = mismatches[chain] == 0 && probe_errors[chain] == 0 && compared[chain] > 0
           && walk_seen[chain] == 2 * chain + length - 1 && probed[chain] == length;
      $write("%s  chain %2d  length %5d  %s  outputs %5d compared, %0d wrong  ", ok ? "PASS" : "FAIL", chain,
             length, length % 2 ? "inverting    " : "non-inverting", compared[chain], mismatches[chain]);
      $display("flip-flops %5d probed, %0d wrong  walking one out at edge %0d", probed[chain], probe_errors[chain],
               walk_seen[chain]);
      if (ok)
        passed++;
      else
        failed++;
    end
    $display("FIGURE scan_flip_flops %0d", FLOP_COUNT);
    $display("FIGURE scan_shift_cycles %0d", TOTAL_CYCLES);
    $display("scan_sim: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
