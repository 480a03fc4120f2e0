// ----------------------------------------------------------------------------
// l2c_victim_queue.sv  --  Victim queue, reservations and address compare
// ----------------------------------------------------------------------------

module l2c_victim_queue
  import l2c_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  // Address compare for the issue candidates
  input  logic [ADDR_BITS-1:0] compare_request,
  input  logic [ADDR_BITS-1:0] compare_fill,
  output logic                 match_request,
  output logic                 match_fill,

  // Line found valid in the tags, checked against the entries
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                 lookup_hit,
  input  logic [ADDR_BITS-1:0] lookup_addr,
  /* verilator lint_on UNUSEDSIGNAL */

  // Entry reservation
  input  logic                 reserve,
  input  logic [2:0]           release_count,
  output logic                 free_pair,

  // Push from the pipeline
  input  logic                 push,
  input  logic [ADDR_BITS-1:0] push_addr,
  input  logic                 push_dirty,
  input  logic [LINE_BITS-1:0] push_data,

  // Victim port
  output logic                 victim_valid,
  input  logic                 victim_ready,
  output logic [ADDR_BITS-1:0] victim_addr,
  output logic                 victim_dirty,
  output logic [LINE_BITS-1:0] victim_data
);

  localparam int ENTRY_BITS_TOTAL = ADDR_BITS + 1 + LINE_BITS;

  // --------------------------------------------------------------------------
  // Occupancy
  // --------------------------------------------------------------------------

  // Entries move toward entry 0, which drives the victim port
  logic [VICTIM_DEPTH-1:0] valid;
  logic [2:0]              count;
  logic [2:0]              count_next;
  logic [2:0]              reserved;
  logic [2:0]              reserved_next;
  logic [2:0]              target;
  logic                    pop;

  assign pop        = valid[0] & victim_ready;
  assign count_next = count + 3'(push) - 3'(pop);
  assign target     = count - 3'(pop);

  // An issue that reserves adds two, so only the case without it is added up here
  assign reserved_next = reserved - release_count - 3'(push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid     <= '0;
      count     <= '0;
      reserved  <= '0;
      free_pair <= 1'b0;
    end else begin
      for (int i = 0; i < VICTIM_DEPTH; i++) begin
        valid[i] <= 3'(i) < count_next;
      end
      count <= count_next;
      if (reserve) begin
        reserved  <= reserved_next + 3'd2;
        free_pair <= (count_next + reserved_next) == 3'd0;
      end else begin
        reserved  <= reserved_next;
        free_pair <= (count_next + reserved_next) <= 3'd2;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  logic [ENTRY_BITS_TOTAL-1:0] entry [VICTIM_DEPTH];

  for (genvar i = 0; i < VICTIM_DEPTH; i++) begin : g_entry
    logic                        take_push;
    logic                        take_next;
    logic                        entry_clk;
    logic [ENTRY_BITS_TOTAL-1:0] next_entry;
    logic [ENTRY_BITS_TOTAL-1:0] held;

    assign take_push = push & (target == 3'(i));

    if (i == VICTIM_DEPTH - 1) begin : g_last
      assign take_next  = 1'b0;
      assign next_entry = '0;
    end else begin : g_inner
      assign take_next  = pop & valid[i+1];
      assign next_entry = entry[i+1];
    end

    l2c_clock_gate u_gate (
      .clk         (clk),
      .enable      (take_push | take_next),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      held <= take_push ? {push_addr, push_dirty, push_data} : next_entry;
    end

    assign entry[i] = held;
  end

  assign victim_valid                             = valid[0];
  assign {victim_addr, victim_dirty, victim_data} = entry[0];

  // --------------------------------------------------------------------------
  // Address compare
  // --------------------------------------------------------------------------

  always_comb begin
    match_request = 1'b0;
    match_fill    = 1'b0;
    for (int i = 0; i < VICTIM_DEPTH; i++) begin
      match_request |= valid[i] & (entry[i][ENTRY_BITS_TOTAL-1 -: ADDR_BITS] == compare_request);
      match_fill    |= valid[i] & (entry[i][ENTRY_BITS_TOTAL-1 -: ADDR_BITS] == compare_fill);
    end
  end

`ifndef SYNTHESIS
  // Pushes only ever use reserved entries
  assert property (@(posedge clk) disable iff (!rst_n) !(push && count == 3'(VICTIM_DEPTH) && !pop));
  assert property (@(posedge clk) disable iff (!rst_n) (4'(count) + 4'(reserved)) <= 4'(VICTIM_DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n) 4'(reserved) >= 4'(release_count) + 4'(push));

  // A line is never both valid in the tags and waiting here
  logic lookup_queued;

  always_comb begin
    lookup_queued = 1'b0;
    for (int i = 0; i < VICTIM_DEPTH; i++) begin
      lookup_queued |= valid[i] & (entry[i][ENTRY_BITS_TOTAL-1 -: ADDR_BITS] == lookup_addr);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(lookup_hit && lookup_queued));
`endif

endmodule
