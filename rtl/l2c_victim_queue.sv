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
  input  logic [1:0]           release_lookup,
  input  logic [1:0]           release_now,
  output logic                 free_pair,

  // Push from the pipeline
  input  logic                 push,
  input  logic [ADDR_BITS-1:0] push_addr,
  input  logic                 push_dirty,
  input  logic [LINE_BITS-1:0] push_data,
  input  logic                 push_tentative,
  input  logic [1:0]           push_mark,

  // Tentative entries of the oldest unsettled fill, kept or dropped
  input  logic                 settle,
  input  logic                 settle_keep,

  // Victim port
  output logic                 victim_valid,
  input  logic                 victim_ready,
  output logic [ADDR_BITS-1:0] victim_addr,
  output logic                 victim_dirty,
  output logic [LINE_BITS-1:0] victim_data
);

  localparam int ENTRY_BITS_TOTAL = ADDR_BITS + 1 + LINE_BITS;

  // The two port slots are entries and a ring behind them holds the others
  localparam int RING_DEPTH = VICTIM_DEPTH - 2;

  // --------------------------------------------------------------------------
  // Reset copy
  // --------------------------------------------------------------------------

  // Registered copy of rst_n for this queue, kept apart from the other units'
  // copies by the keep attribute
  logic rst_copy_n;

  (* keep *)
  always_ff @(posedge clk) begin
    rst_copy_n <= rst_n;
  end

  // --------------------------------------------------------------------------
  // Occupancy and reservations
  // --------------------------------------------------------------------------

  // count holds every entry in use, the port register included
  logic [2:0] count;
  logic [2:0] reserved;
  logic       pop;
  logic       drop;
  logic       popped;
  logic [2:0] held_early;
  logic [2:0] reserved_early;
  logic [2:0] total_early;
  logic       free_kept;
  logic       free_popped;
  logic       single_kept;
  logic       single_popped;

  assign pop = victim_valid & victim_ready;

  // victim_ready, the S2 release and the issue reservation arrive late in the
  // cycle, so every outcome is formed from the early terms and they only
  // select one
  assign held_early     = count + 3'(push) - 3'(drop);
  assign reserved_early = reserved - release_count - 3'(push);
  assign total_early    = held_early + reserved_early;

  // Outcome k counts k / 2 entries returned by the lookup and k % 2 popped.
  // A reservation takes two entries on top of the outcome.
  logic [5:0] room_plain;
  logic [5:0] room_reserve;
  logic [5:0] one_plain;
  logic [5:0] one_reserve;

  for (genvar k = 0; k < 6; k++) begin : g_room
    logic [2:0] total;

    assign total           = total_early - 3'(k % 2) - 3'(k / 2);
    assign room_plain[k]   = total <= 3'(VICTIM_DEPTH - 2);
    assign room_reserve[k] = total <= 3'(VICTIM_DEPTH - 4);
    assign one_plain[k]    = total <= 3'(VICTIM_DEPTH - 1);
    assign one_reserve[k]  = total <= 3'(VICTIM_DEPTH - 3);
  end

  // Reservations after the cycle, for k / 3 taking a pair and k % 3 entries
  // returned by the lookup
  logic [2:0] reserved_after [6];

  for (genvar k = 0; k < 6; k++) begin : g_reserved
    assign reserved_after[k] = reserved_early - 3'(k % 3) + 3'(2 * (k / 3));
  end

  // Both outcomes of the pop are registered and the registered pop picks one,
  // so victim_ready does not pass through the room selects
  always_ff @(posedge clk) begin
    if (!rst_copy_n) begin
      count       <= '0;
      reserved    <= '0;
      popped      <= 1'b0;
      free_kept   <= 1'b0;
      free_popped <= 1'b0;
      single_kept   <= 1'b0;
      single_popped <= 1'b0;
    end else begin
      count       <= held_early - 3'(pop);
      reserved    <= reserve ? reserved_after[3'd3 + 3'(release_lookup)] : reserved_after[3'(release_lookup)];
      popped      <= pop;
      free_kept   <= reserve ? room_reserve[{release_lookup, 1'b0}] : room_plain[{release_lookup, 1'b0}];
      free_popped <= reserve ? room_reserve[{release_lookup, 1'b1}] : room_plain[{release_lookup, 1'b1}];
      single_kept   <= reserve ? one_reserve[{release_lookup, 1'b0}] : one_plain[{release_lookup, 1'b0}];
      single_popped <= reserve ? one_reserve[{release_lookup, 1'b1}] : one_plain[{release_lookup, 1'b1}];
    end
  end

  // Entries that a fill returns in this cycle count at once. Its count
  // comes from registers, so it only gates the registered outcomes.
  logic free_registered;
  logic single_registered;

  assign free_registered   = popped ? free_popped : free_kept;
  assign single_registered = popped ? single_popped : single_kept;
  assign free_pair         = free_registered | (single_registered & (|release_now)) | release_now[1];

  // --------------------------------------------------------------------------
  // Entry flags
  // --------------------------------------------------------------------------

  // A tentative entry is not offered at the port until its fill settles it.
  // A dropped entry leaves through the port slot without a transfer. Fills
  // settle in issue order, so a settle applies to the entries whose mark
  // equals the settle count.
  typedef struct packed {
    logic       wait_settle;
    logic       dropped;
    logic [1:0] mark;
  } flags_t;

  logic [1:0] settle_mark;

  always_ff @(posedge clk) begin
    if (!rst_copy_n)
      settle_mark <= '0;
    else if (settle)
      settle_mark <= settle_mark + 2'd1;
  end

  function automatic flags_t settled(input flags_t flags);
    flags_t result;
    result = flags;
    if (settle && flags.wait_settle && flags.mark == settle_mark) begin
      result.wait_settle = 1'b0;
      result.dropped     = ~settle_keep;
    end
    return result;
  endfunction

  flags_t push_flags;

  assign push_flags = '{wait_settle: push_tentative, dropped: 1'b0, mark: push_mark};

  // --------------------------------------------------------------------------
  // Port slots
  // --------------------------------------------------------------------------

  // Two port slots in turn drive the victim port through a two-way select
  // whose select is a register. victim_ready only moves the slot read pointer
  // and clears a valid bit: no data register loads or holds on it. A slot is
  // loaded only while its registered valid bit is clear, so a slot freed by
  // a pop refills on the next edge while the other slot drives the port.
  logic [1:0] slot_valid;
  flags_t     slot_flags [2];
  flags_t     slot_flags_next [2];
  flags_t     load_flags;
  logic       slot_read;
  logic       slot_write;
  logic       slot_free;
  logic       load_slot;
  logic [1:0] slot_valid_next;
  logic [1:0] slot_offered_next;
  logic       slot_read_next;
  logic       leave;

  assign drop            = slot_valid[slot_read] & slot_flags[slot_read].dropped;
  assign leave           = pop | drop;
  assign slot_free       = ~slot_valid[slot_write];
  assign slot_valid_next = (slot_valid & ~(2'(leave) << slot_read)) | (2'(load_slot) << slot_write);
  assign slot_read_next  = slot_read ^ leave;

  for (genvar i = 0; i < 2; i++) begin : g_slot_flags
    assign slot_flags_next[i]   = (load_slot && slot_write == 1'(i)) ? load_flags : settled(slot_flags[i]);
    assign slot_offered_next[i] = slot_valid_next[i] & ~slot_flags_next[i].wait_settle & ~slot_flags_next[i].dropped;
  end

  always_ff @(posedge clk) begin
    if (!rst_copy_n) begin
      slot_valid <= '0;
      slot_read  <= 1'b0;
      slot_write <= 1'b0;
      slot_flags <= '{default: '0};
    end else begin
      slot_valid <= slot_valid_next;
      slot_read  <= slot_read_next;
      slot_write <= slot_write ^ load_slot;
      slot_flags <= slot_flags_next;
    end
  end

  // victim_valid also clears on the pin, so it is low from the first edge
  // that samples rst_n low. With the copy alone, a slot loaded at that edge
  // would reach the port.
  always_ff @(posedge clk) begin
    if (!rst_n || !rst_copy_n)
      victim_valid <= 1'b0;
    else
      victim_valid <= slot_offered_next[slot_read_next];
  end

  // --------------------------------------------------------------------------
  // Ring control
  // --------------------------------------------------------------------------

  // Entries never move. One-hot pointers pick the entry written by a push and
  // the oldest entry, which refills the free port slot.
  logic [RING_DEPTH-1:0] ring_valid;
  logic [RING_DEPTH-1:0] write_pointer;
  logic [RING_DEPTH-1:0] read_pointer;
  logic                  ring_empty;
  logic                  read_ring;
  logic                  write_ring;

  assign ring_empty = ~|ring_valid;
  assign load_slot  = slot_free & (push | ~ring_empty);
  assign read_ring  = slot_free & ~ring_empty;
  assign write_ring = push & ~(slot_free & ring_empty);

  function automatic logic [RING_DEPTH-1:0] rotate(input logic [RING_DEPTH-1:0] pointer);
    return {pointer[RING_DEPTH-2:0], pointer[RING_DEPTH-1]};
  endfunction

  flags_t ring_flags [RING_DEPTH];
  flags_t oldest_flags;

  always_ff @(posedge clk) begin
    if (!rst_copy_n) begin
      ring_valid    <= '0;
      write_pointer <= RING_DEPTH'(1);
      read_pointer  <= RING_DEPTH'(1);
      ring_flags    <= '{default: '0};
    end else begin
      ring_valid <= (ring_valid & ~({RING_DEPTH{read_ring}} & read_pointer))
                  | ({RING_DEPTH{write_ring}} & write_pointer);
      if (write_ring) begin
        write_pointer <= rotate(write_pointer);
      end
      if (read_ring) begin
        read_pointer <= rotate(read_pointer);
      end
      for (int i = 0; i < RING_DEPTH; i++) begin
        ring_flags[i] <= (write_ring && write_pointer[i]) ? push_flags : settled(ring_flags[i]);
      end
    end
  end

  always_comb begin
    oldest_flags = '0;
    for (int i = 0; i < RING_DEPTH; i++) begin
      if (read_pointer[i])
        oldest_flags = settled(ring_flags[i]);
    end
  end

  assign load_flags = ring_empty ? push_flags : oldest_flags;

  // --------------------------------------------------------------------------
  // Ring entries
  // --------------------------------------------------------------------------

  // Every push writes the entry under the write pointer, which is free. A
  // push that goes straight to a port slot leaves the entry invalid, so the
  // clock-gate enable does not wait for the slot's state.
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
  // Port slot registers and the port select
  // --------------------------------------------------------------------------

  logic [ENTRY_BITS_TOTAL-1:0] slot_next;
  logic [ENTRY_BITS_TOTAL-1:0] slot [2];

  assign slot_next = ring_empty ? {push_addr, push_dirty, push_data} : oldest;

  for (genvar i = 0; i < 2; i++) begin : g_slot
    logic                        slot_clk;
    logic [ENTRY_BITS_TOTAL-1:0] held;

    l2c_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_slot & (slot_write == 1'(i))),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      held <= slot_next;
    end

    assign slot[i] = held;
  end

  assign {victim_addr, victim_dirty, victim_data} = slot_read ? slot[1] : slot[0];

  // --------------------------------------------------------------------------
  // Address compare
  // --------------------------------------------------------------------------

  function automatic logic queued(input logic [ADDR_BITS-1:0] addr);
    logic found;
    found = 1'b0;
    for (int i = 0; i < 2; i++) begin
      found |= slot_valid[i] & ~slot_flags[i].dropped & (slot[i][ENTRY_BITS_TOTAL-1 -: ADDR_BITS] == addr);
    end
    for (int i = 0; i < RING_DEPTH; i++) begin
      found |= ring_valid[i] & ~ring_flags[i].dropped & (entry[i][ENTRY_BITS_TOTAL-1 -: ADDR_BITS] == addr);
    end
    return found;
  endfunction

  assign match_request = queued(compare_request);
  assign match_fill    = queued(compare_fill);

`ifndef SYNTHESIS
  // Pushes only ever use reserved entries
  assert property (@(posedge clk) disable iff (!rst_copy_n) !(push && count == 3'(VICTIM_DEPTH) && !pop));
  assert property (@(posedge clk) disable iff (!rst_copy_n) (4'(count) + 4'(reserved)) <= 4'(VICTIM_DEPTH));
  assert property (@(posedge clk) disable iff (!rst_copy_n)
    4'(reserved) >= 4'(release_count) + 4'(push) + 4'(release_lookup));

  // A port slot is refilled on the edge after it is freed, so the ring holds
  // entries only while at least one slot is taken, and the port shows the
  // slot under the read pointer
  assert property (@(posedge clk) disable iff (!rst_copy_n) ring_empty || (|slot_valid));
  assert property (@(posedge clk) disable iff (!rst_copy_n)
    victim_valid == (slot_valid[slot_read] & ~slot_flags[slot_read].wait_settle & ~slot_flags[slot_read].dropped));
  assert property (@(posedge clk) disable iff (!rst_copy_n) slot_valid[slot_read] || !slot_valid[~slot_read]);
  assert property (@(posedge clk) disable iff (!rst_copy_n)
    count == 3'($countones(slot_valid)) + 3'($countones(ring_valid)));

  // An evicted line stays the bank's until its victim transfer: a request or
  // fill passes issue only once its line has left the queue and no evicting
  // operation on its set is still before its last push, so its lookup never
  // finds the line waiting here
  assert property (@(posedge clk) disable iff (!rst_copy_n) !(lookup_valid && queued(lookup_addr)));
`endif

endmodule
