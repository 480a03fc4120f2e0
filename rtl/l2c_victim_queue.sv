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

  // Line looked up at S2 by a request or fill, checked against the entries
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                 lookup_valid,
  input  logic [ADDR_BITS-1:0] lookup_addr,
  /* verilator lint_on UNUSEDSIGNAL */

  // Entry reservation
  input  logic                 reserve,
  input  logic [2:0]           release_count,
  input  logic                 release_pair,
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

  // The port register is one entry and a ring behind it holds the others
  localparam int RING_DEPTH = VICTIM_DEPTH - 1;

  // --------------------------------------------------------------------------
  // Occupancy and reservations
  // --------------------------------------------------------------------------

  // count holds every entry in use, the port register included
  logic [2:0] count;
  logic [2:0] reserved;
  logic       pop;
  logic       popped;
  logic [2:0] held_early;
  logic [2:0] reserved_early;
  logic [2:0] total_early;
  logic [3:0] room_plain;
  logic [3:0] room_reserve;
  logic       free_kept;
  logic       free_popped;

  assign pop = victim_valid & victim_ready;

  // victim_ready, the S2 release and the issue reservation arrive late in the
  // cycle, so every outcome is formed from the early terms and they only
  // select one
  assign held_early     = count + 3'(push);
  assign reserved_early = reserved - release_count - 3'(push);
  assign total_early    = held_early + reserved_early;

  for (genvar k = 0; k < 4; k++) begin : g_room
    logic [2:0] total;

    assign total           = total_early - 3'(k % 2) - 3'(2 * (k / 2));
    assign room_plain[k]   = total <= 3'd2;
    assign room_reserve[k] = total == 3'd0;
  end

  // Both outcomes of the pop are registered and the registered pop picks one,
  // so victim_ready does not pass through the room selects
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count       <= '0;
      reserved    <= '0;
      popped      <= 1'b0;
      free_kept   <= 1'b0;
      free_popped <= 1'b0;
    end else begin
      count <= held_early - 3'(pop);
      case ({reserve, release_pair})
        2'b01:   reserved <= reserved_early - 3'd2;
        2'b10:   reserved <= reserved_early + 3'd2;
        default: reserved <= reserved_early;
      endcase
      popped      <= pop;
      free_kept   <= reserve ? room_reserve[{release_pair, 1'b0}] : room_plain[{release_pair, 1'b0}];
      free_popped <= reserve ? room_reserve[{release_pair, 1'b1}] : room_plain[{release_pair, 1'b1}];
    end
  end

  assign free_pair = popped ? free_popped : free_kept;

  // --------------------------------------------------------------------------
  // Ring control
  // --------------------------------------------------------------------------

  // Entries never move. One-hot pointers pick the entry written by a push and
  // the oldest entry, which refills the port register.
  logic [RING_DEPTH-1:0] ring_valid;
  logic [RING_DEPTH-1:0] write_pointer;
  logic [RING_DEPTH-1:0] read_pointer;
  logic                  ring_empty;

  assign ring_empty = ~|ring_valid;

  function automatic logic [RING_DEPTH-1:0] rotate(input logic [RING_DEPTH-1:0] pointer);
    return {pointer[RING_DEPTH-2:0], pointer[RING_DEPTH-1]};
  endfunction

  // Valid bits and pointers after this cycle, for a free or a busy port
  function automatic logic [3*RING_DEPTH-1:0] ring_after(input logic free);
    logic                  read_ring;
    logic                  write_ring;
    logic [RING_DEPTH-1:0] valid_next;
    logic [RING_DEPTH-1:0] write_next;
    logic [RING_DEPTH-1:0] read_next;

    read_ring  = free & ~ring_empty;
    write_ring = push & ~(free & ring_empty);
    valid_next = (ring_valid & ~({RING_DEPTH{read_ring}} & read_pointer))
               | ({RING_DEPTH{write_ring}} & write_pointer);
    write_next = write_ring ? rotate(write_pointer) : write_pointer;
    read_next  = read_ring ? rotate(read_pointer) : read_pointer;
    return {valid_next, write_next, read_next};
  endfunction

  // victim_ready arrives late, so both outcomes are formed from the early
  // terms and victim_ready selects one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_valid    <= '0;
      write_pointer <= RING_DEPTH'(1);
      read_pointer  <= RING_DEPTH'(1);
      victim_valid  <= 1'b0;
    end else begin
      {ring_valid, write_pointer, read_pointer} <= victim_ready ? ring_after(1'b1) : ring_after(~victim_valid);
      victim_valid <= (victim_valid & ~victim_ready) | push | ~ring_empty;
    end
  end

  // --------------------------------------------------------------------------
  // Ring entries
  // --------------------------------------------------------------------------

  // Every push writes the entry under the write pointer, which is free. A
  // push that goes straight to the port register leaves the entry invalid,
  // so the clock-gate enable does not wait for victim_ready.
  logic [ENTRY_BITS_TOTAL-1:0] entry [RING_DEPTH];
  logic [ENTRY_BITS_TOTAL-1:0] oldest;

  for (genvar i = 0; i < RING_DEPTH; i++) begin : g_entry
    logic                        entry_clk;
    logic [ENTRY_BITS_TOTAL-1:0] held;

    l2c_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & write_pointer[i]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      held <= {push_addr, push_dirty, push_data};
    end

    assign entry[i] = held;
  end

  always_comb begin
    oldest = '0;
    for (int i = 0; i < RING_DEPTH; i++) begin
      oldest |= {ENTRY_BITS_TOTAL{read_pointer[i]}} & entry[i];
    end
  end

  // --------------------------------------------------------------------------
  // Victim port register
  // --------------------------------------------------------------------------

  // The clock gate opens whenever there is something to load, and the port
  // register holds through its data input while the port is busy. The hold
  // is decided from victim_valid first, so victim_ready is the last select.
  logic                        port_clk;
  logic [ENTRY_BITS_TOTAL-1:0] port_next;

  l2c_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (push | ~ring_empty),
    .test_enable (test_enable),
    .gated_clk   (port_clk)
  );

  logic [ENTRY_BITS_TOTAL-1:0] port_kept;

  assign port_next = ring_empty ? {push_addr, push_dirty, push_data} : oldest;
  assign port_kept = victim_valid ? {victim_addr, victim_dirty, victim_data} : port_next;

  always_ff @(posedge port_clk) begin
    {victim_addr, victim_dirty, victim_data} <= victim_ready ? port_next : port_kept;
  end

  // --------------------------------------------------------------------------
  // Address compare
  // --------------------------------------------------------------------------

  function automatic logic queued(input logic [ADDR_BITS-1:0] addr);
    logic found;
    found = victim_valid & (victim_addr == addr);
    for (int i = 0; i < RING_DEPTH; i++) begin
      found |= ring_valid[i] & (entry[i][ENTRY_BITS_TOTAL-1 -: ADDR_BITS] == addr);
    end
    return found;
  endfunction

  assign match_request = queued(compare_request);
  assign match_fill    = queued(compare_fill);

`ifndef SYNTHESIS
  // Pushes only ever use reserved entries
  assert property (@(posedge clk) disable iff (!rst_n) !(push && count == 3'(VICTIM_DEPTH) && !pop));
  assert property (@(posedge clk) disable iff (!rst_n) (4'(count) + 4'(reserved)) <= 4'(VICTIM_DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n)
    4'(reserved) >= 4'(release_count) + 4'(push) + (release_pair ? 4'd2 : 4'd0));

  // The port register is refilled whenever it is free, so it is never empty
  // while the ring holds entries
  assert property (@(posedge clk) disable iff (!rst_n) victim_valid || ring_empty);
  assert property (@(posedge clk) disable iff (!rst_n)
    count == 3'(victim_valid) + 3'($countones(ring_valid)));

  // An evicted line stays the bank's until its victim transfer: a request or
  // fill passes issue only once its line has left the queue and no evicting
  // operation on its set is still before its last push, so its lookup never
  // finds the line waiting here
  assert property (@(posedge clk) disable iff (!rst_n) !(lookup_valid && queued(lookup_addr)));
`endif

endmodule
