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
  logic [2:0] held_early;
  logic [2:0] reserved_early;
  logic [2:0] total_early;
  logic [3:0] room_plain;
  logic [3:0] room_reserve;
  logic [1:0] late_select;

  assign pop = victim_valid & victim_ready;

  // victim_ready, the S2 release and the issue reservation arrive late in the
  // cycle, so every outcome is formed from the early terms and they only
  // select one
  assign held_early     = count + 3'(push);
  assign reserved_early = reserved - release_count - 3'(push);
  assign total_early    = held_early + reserved_early;
  assign late_select    = {release_pair, pop};

  for (genvar k = 0; k < 4; k++) begin : g_room
    logic [2:0] total;

    assign total           = total_early - 3'(k % 2) - 3'(2 * (k / 2));
    assign room_plain[k]   = total <= 3'd2;
    assign room_reserve[k] = total == 3'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count     <= '0;
      reserved  <= '0;
      free_pair <= 1'b0;
    end else begin
      count <= held_early - 3'(pop);
      case ({reserve, release_pair})
        2'b01:   reserved <= reserved_early - 3'd2;
        2'b10:   reserved <= reserved_early + 3'd2;
        default: reserved <= reserved_early;
      endcase
      free_pair <= reserve ? room_reserve[late_select] : room_plain[late_select];
    end
  end

  // --------------------------------------------------------------------------
  // Ring control
  // --------------------------------------------------------------------------

  // Entries never move. One-hot pointers pick the entry written by a push and
  // the oldest entry, which refills the port register.
  logic [RING_DEPTH-1:0] ring_valid;
  logic [RING_DEPTH-1:0] write_pointer;
  logic [RING_DEPTH-1:0] read_pointer;
  logic                  ring_empty;
  logic                  port_free;
  logic                  write_ring;
  logic                  read_ring;
  logic                  load_port;

  assign ring_empty = ~|ring_valid;
  assign port_free  = ~victim_valid | victim_ready;
  assign read_ring  = port_free & ~ring_empty;
  assign write_ring = push & ~(port_free & ring_empty);
  assign load_port  = port_free & (push | ~ring_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_valid    <= '0;
      write_pointer <= RING_DEPTH'(1);
      read_pointer  <= RING_DEPTH'(1);
      victim_valid  <= 1'b0;
    end else begin
      ring_valid <= (ring_valid & ~({RING_DEPTH{read_ring}} & read_pointer))
                  | ({RING_DEPTH{write_ring}} & write_pointer);
      if (write_ring)
        write_pointer <= {write_pointer[RING_DEPTH-2:0], write_pointer[RING_DEPTH-1]};
      if (read_ring)
        read_pointer <= {read_pointer[RING_DEPTH-2:0], read_pointer[RING_DEPTH-1]};
      victim_valid <= (victim_valid & ~victim_ready) | push | ~ring_empty;
    end
  end

  // --------------------------------------------------------------------------
  // Ring entries
  // --------------------------------------------------------------------------

  logic [ENTRY_BITS_TOTAL-1:0] entry [RING_DEPTH];
  logic [ENTRY_BITS_TOTAL-1:0] oldest;

  for (genvar i = 0; i < RING_DEPTH; i++) begin : g_entry
    logic                        entry_clk;
    logic [ENTRY_BITS_TOTAL-1:0] held;

    l2c_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_ring & write_pointer[i]),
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

  logic port_clk;

  l2c_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (load_port),
    .test_enable (test_enable),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (ring_empty)
      {victim_addr, victim_dirty, victim_data} <= {push_addr, push_dirty, push_data};
    else
      {victim_addr, victim_dirty, victim_data} <= oldest;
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
