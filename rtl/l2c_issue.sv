// ----------------------------------------------------------------------------
// l2c_issue.sv  --  Issue choice, reservation table and set interlock
// ----------------------------------------------------------------------------

module l2c_issue
  import l2c_pkg::*;
#(
  parameter int COMP_LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                init_busy,

  // Request and fill queue heads
  input  logic                request_valid,
  input  logic [1:0]          request_op,
  input  logic [SET_BITS-1:0] request_set,
  input  logic                request_accept,
  input  logic                fill_valid,
  input  logic [SET_BITS-1:0] fill_set,
  input  logic                fill_accept,

  // Victim queue
  input  logic                request_queued,
  input  logic                fill_queued,
  input  logic                victim_free_pair,

  // Split engine
  input  logic                split_pending,
  input  logic                split_claimed,
  input  logic [SET_BITS-1:0] split_set,

  // Flush walker
  input  logic                step_valid,
  input  logic                step_urgent,
  input  logic [SET_BITS-1:0] step_set,

  // Choice
  output logic                issue_request,
  output logic                issue_fill,
  output logic                issue_split,
  output logic                issue_step,
  output logic                candidate,
  output logic [SET_BITS-1:0] candidate_set,
  output logic                fill_first,
  output logic                reserve_victims
);

  // Table length in cycles, and the commit offset of fills and WRITEs
  localparam int SLOTS  = 10;
  localparam int COMMIT = 9;

  // --------------------------------------------------------------------------
  // Slot masks, bit k is the cycle k after issue
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [SLOTS-1:0] tag;
    logic [SLOTS-1:0] data;
    logic [SLOTS-1:0] compress;
    logic [SLOTS-1:0] decompress;
  } slots_t;

  function automatic logic [SLOTS-1:0] at(input int offset);
    return SLOTS'(1) << offset;
  endfunction

  localparam slots_t SLOTS_READ = '{
    tag:        at(0),
    data:       at(2),
    compress:   '0,
    decompress: at(4)
  };

  localparam slots_t SLOTS_SNOOP = '{
    tag:        at(0) | at(3),
    data:       at(2),
    compress:   '0,
    decompress: at(4)
  };

  // Fills and WRITEs take the same tag, data and stage-1 slots. Each of those
  // resources is full in a stream of either kind issued every second cycle,
  // so any other offset would collide for some order of the two.
  localparam logic [SLOTS-1:0] COMPRESS_SLOTS = (COMP_LANES == 8) ? at(7) : (at(6) | at(7));

  localparam slots_t SLOTS_WRITE = '{
    tag:        at(0) | at(COMMIT),
    data:       at(2) | at(COMMIT),
    compress:   COMPRESS_SLOTS,
    decompress: at(4)
  };

  localparam slots_t SLOTS_FILL = '{
    tag:        at(0) | at(COMMIT),
    data:       at(2) | at(COMMIT),
    compress:   COMPRESS_SLOTS,
    decompress: at(4) | at(5)
  };

  localparam slots_t SLOTS_SPLIT = '{
    tag:        at(0) | at(3) | at(4),
    data:       at(2) | at(3) | at(4),
    compress:   '0,
    decompress: at(4) | at(5)
  };

  localparam slots_t SLOTS_STEP = '{
    tag:        at(0) | at(3),
    data:       at(2),
    compress:   '0,
    decompress: at(4) | at(5)
  };

  // --------------------------------------------------------------------------
  // Age of the two queue heads
  // --------------------------------------------------------------------------

  // One bit per queued transfer in arrival order, 1 for a fill. A fill and a
  // request accepted in the same cycle are entered fill first.
  logic [3:0] order;
  logic [2:0] order_count;
  logic       order_pop;
  logic [2:0] order_base;
  logic       fill_older;

  assign order_pop  = issue_request | issue_fill;
  assign order_base = order_count - 3'(order_pop);
  assign fill_older = fill_valid & (~request_valid | order[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order       <= '0;
      order_count <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        logic shifted;
        shifted = (i < 3) ? order[(i + 1) % 4] : 1'b0;
        if (fill_accept && 3'(i) == order_base)
          order[i] <= 1'b1;
        else if (request_accept && 3'(i) == order_base + 3'(fill_accept))
          order[i] <= 1'b0;
        else if (order_pop)
          order[i] <= shifted;
      end
      order_count <= order_base + 3'(fill_accept) + 3'(request_accept);
    end
  end

  // --------------------------------------------------------------------------
  // Reservation table
  // --------------------------------------------------------------------------

  slots_t busy;
  slots_t request_slots;
  slots_t issued_slots;

  always_comb begin
    case (request_op)
      OP_READ:  request_slots = SLOTS_READ;
      OP_WRITE: request_slots = SLOTS_WRITE;
      default:  request_slots = SLOTS_SNOOP;
    endcase
  end

  function automatic logic slots_free(input slots_t table_busy, input slots_t need);
    return ~|(table_busy & need);
  endfunction

  always_comb begin
    issued_slots = '0;
    if (issue_request)
      issued_slots = request_slots;
    if (issue_fill)
      issued_slots = SLOTS_FILL;
    if (issue_split)
      issued_slots = SLOTS_SPLIT;
    if (issue_step)
      issued_slots = SLOTS_STEP;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      busy.tag        <= (busy.tag        | issued_slots.tag)        >> 1;
      busy.data       <= (busy.data       | issued_slots.data)       >> 1;
      busy.compress   <= (busy.compress   | issued_slots.compress)   >> 1;
      busy.decompress <= (busy.decompress | issued_slots.decompress) >> 1;
    end
  end

  // --------------------------------------------------------------------------
  // Set interlock
  // --------------------------------------------------------------------------

  // Entry k holds the set of the tag-writing operation issued k+1 cycles ago
  // while that operation has not passed its last action
  localparam int LOCK_DEPTH = COMMIT;

  logic [LOCK_DEPTH-1:0] lock_valid;
  logic [3:0]            lock_last [LOCK_DEPTH];
  logic [SET_BITS-1:0]   lock_set  [LOCK_DEPTH];
  logic                  issue_writer;
  logic [3:0]            issue_last;
  logic [SET_BITS-1:0]   issue_set;

  always_comb begin
    issue_writer = 1'b1;
    issue_last   = 4'd6;
    if (issue_fill)
      issue_last = 4'(COMMIT);
    if (issue_request) begin
      case (request_op)
        OP_READ:  issue_writer = 1'b0;
        OP_WRITE: issue_last   = 4'(COMMIT);
        default:  issue_last   = 4'd3;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_valid <= '0;
    end else begin
      lock_valid[0] <= (issue_request & issue_writer) | issue_fill | issue_split | issue_step;
      for (int k = 1; k < LOCK_DEPTH; k++) begin
        lock_valid[k] <= lock_valid[k-1] & (lock_last[k-1] > 4'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    lock_last[0] <= issue_last;
    lock_set[0]  <= issue_set;
    for (int k = 1; k < LOCK_DEPTH; k++) begin
      lock_last[k] <= lock_last[k-1];
      lock_set[k]  <= lock_set[k-1];
    end
  end

  // A split issues inside the interlock that its engine holds, so it is not checked
  function automatic logic set_locked(input logic [SET_BITS-1:0] set);
    logic locked;
    locked = split_claimed & (split_set == set);
    for (int k = 0; k < LOCK_DEPTH; k++) begin
      locked |= lock_valid[k] & (lock_set[k] == set);
    end
    return locked;
  endfunction

  // --------------------------------------------------------------------------
  // Issue conditions
  // --------------------------------------------------------------------------

  logic write_or_fill_last;
  logic request_ok;
  logic fill_ok;
  logic split_ok;
  logic step_ok;
  logic request_write;

  assign request_write = request_op == OP_WRITE;

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_or_fill_last <= 1'b0;
    else
      write_or_fill_last <= (issue_request & request_write) | issue_fill;
  end

  assign request_ok = ~init_busy
                    & slots_free(busy, request_slots)
                    & ~set_locked(request_set)
                    & ~request_queued
                    & (~request_write | (victim_free_pair & ~write_or_fill_last & ~split_claimed));

  assign fill_ok = ~init_busy
                 & slots_free(busy, SLOTS_FILL)
                 & ~set_locked(fill_set)
                 & ~fill_queued
                 & victim_free_pair & ~write_or_fill_last & ~split_claimed;

  assign split_ok = slots_free(busy, SLOTS_SPLIT);

  assign step_ok = slots_free(busy, SLOTS_STEP)
                 & ~set_locked(step_set)
                 & victim_free_pair;

  // --------------------------------------------------------------------------
  // Choice
  // --------------------------------------------------------------------------

  // Strict priority: a pending split, then a walker step that has waited too
  // long, then the older queue head, then a walker step. The chosen
  // candidate depends on flip-flops only, so the tag address does too. A
  // candidate that cannot issue holds back every one below it.
  logic choose_split;
  logic choose_step;
  logic choose_head;

  assign choose_split = split_pending;
  assign choose_step  = ~split_pending & step_valid & (step_urgent | ~(request_valid | fill_valid));
  assign choose_head  = ~split_pending & ~(step_valid & step_urgent) & (request_valid | fill_valid);

  assign issue_split   = choose_split & split_ok;
  assign issue_step    = choose_step & step_ok;
  assign issue_fill    = choose_head & fill_older & fill_ok;
  assign issue_request = choose_head & ~fill_older & request_ok;

  assign candidate  = split_pending | step_valid | request_valid | fill_valid;
  assign fill_first = fill_older;

  always_comb begin
    if (choose_split)
      candidate_set = split_set;
    else if (choose_step)
      candidate_set = step_set;
    else if (fill_older)
      candidate_set = fill_set;
    else
      candidate_set = request_set;
  end

  assign issue_set       = candidate_set;
  assign reserve_victims = (issue_request & request_write) | issue_fill | issue_step;

`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0({issue_request, issue_fill, issue_split, issue_step}));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(issue_request || issue_fill) || (order[0] == issue_fill && order_count != 3'd0));
  assert property (@(posedge clk) disable iff (!rst_n) order_count <= 3'd4);
`endif

endmodule
