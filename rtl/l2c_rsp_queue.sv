// ----------------------------------------------------------------------------
// l2c_rsp_queue.sv  --  Response queue and request credit counter
// ----------------------------------------------------------------------------

module l2c_rsp_queue
  import l2c_pkg::*;
#(
  parameter int DEPTH = RSP_DEPTH
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic                 accept,
  output logic                 credit,
  input  logic                 push,
  input  logic                 push_hit,
  input  logic [1:0]           push_state,
  input  logic [LINE_BITS-1:0] push_data,
  output logic                 rsp_valid,
  input  logic                 rsp_ready,
  output logic                 rsp_hit,
  output logic [1:0]           rsp_state,
  output logic [LINE_BITS-1:0] rsp_data
);

  // The two port slots are entries and the buffer behind them holds the
  // others, so DEPTH responses fit in all
  localparam int BUFFER_DEPTH  = DEPTH - 2;
  localparam int RESPONSE_BITS = 1 + 2 + LINE_BITS;

  function automatic int count_bits(input int largest);
    int bits;
    bits = 1;
    while ((1 << bits) <= largest) begin
      bits++;
    end
    return bits;
  endfunction

  localparam int CREDIT_BITS = count_bits(DEPTH);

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
  // Request credits
  // --------------------------------------------------------------------------

  logic                   pop;
  logic [CREDIT_BITS-1:0] outstanding;
  logic [CREDIT_BITS-1:0] outstanding_next;

  assign pop              = rsp_valid & rsp_ready;
  assign outstanding_next = outstanding + CREDIT_BITS'(accept) - CREDIT_BITS'(pop);
  assign credit           = outstanding_next < CREDIT_BITS'(DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_copy_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding_next;
    end
  end

  // --------------------------------------------------------------------------
  // Port slots
  // --------------------------------------------------------------------------

  // Two port slots in turn drive the response port through a two-way select
  // whose select is a register. rsp_ready only moves the slot read pointer
  // and clears a valid bit: no data register loads or holds on it, so its
  // fan-out is a few control registers. A slot is loaded only while its
  // registered valid bit is clear, so a slot freed by a pop refills on the
  // next edge while the other slot drives the port.
  logic [1:0] slot_valid;
  logic       slot_read;
  logic       slot_write;
  logic       slot_free;
  logic       load_slot;
  logic [1:0] slot_valid_next;
  logic       slot_read_next;

  assign slot_free       = ~slot_valid[slot_write];
  assign slot_valid_next = (slot_valid & ~(2'(pop) << slot_read)) | (2'(load_slot) << slot_write);
  assign slot_read_next  = slot_read ^ pop;

  always_ff @(posedge clk) begin
    if (!rst_copy_n) begin
      slot_valid <= '0;
      slot_read  <= 1'b0;
      slot_write <= 1'b0;
    end else begin
      slot_valid <= slot_valid_next;
      slot_read  <= slot_read_next;
      slot_write <= slot_write ^ load_slot;
    end
  end

  // rsp_valid also clears on the pin, so it is low from the first edge that
  // samples rst_n low. With the copy alone, a slot loaded at that edge would
  // reach the port.
  always_ff @(posedge clk) begin
    if (!rst_n || !rst_copy_n)
      rsp_valid <= 1'b0;
    else
      rsp_valid <= slot_valid_next[slot_read_next];
  end

  // --------------------------------------------------------------------------
  // Buffer control
  // --------------------------------------------------------------------------

  // One-hot pointers: the write pointer selects the entry's clock gate, the
  // read pointer drives an AND-OR select into the free port slot. A push
  // always writes the entry under the write pointer, which is free, so the
  // clock-gate enables do not wait for rsp_ready.
  logic [BUFFER_DEPTH-1:0] entry_valid;
  logic [BUFFER_DEPTH-1:0] write_pointer;
  logic [BUFFER_DEPTH-1:0] read_pointer;
  logic                    buffer_empty;
  logic                    write_buffer;
  logic                    read_buffer;

  assign buffer_empty = ~|entry_valid;
  assign load_slot    = slot_free & (push | ~buffer_empty);
  assign read_buffer  = slot_free & ~buffer_empty;
  assign write_buffer = push & ~(slot_free & buffer_empty);

  always_ff @(posedge clk) begin
    if (!rst_copy_n) begin
      entry_valid   <= '0;
      write_pointer <= BUFFER_DEPTH'(1);
      read_pointer  <= BUFFER_DEPTH'(1);
    end else begin
      entry_valid <= (entry_valid & ~({BUFFER_DEPTH{read_buffer}} & read_pointer))
                   | ({BUFFER_DEPTH{write_buffer}} & write_pointer);
      if (write_buffer) begin
        write_pointer <= {write_pointer[BUFFER_DEPTH-2:0], write_pointer[BUFFER_DEPTH-1]};
      end
      if (read_buffer) begin
        read_pointer <= {read_pointer[BUFFER_DEPTH-2:0], read_pointer[BUFFER_DEPTH-1]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Buffer entries
  // --------------------------------------------------------------------------

  logic [RESPONSE_BITS-1:0] entry [BUFFER_DEPTH];
  logic [RESPONSE_BITS-1:0] oldest;

  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_entry
    logic                     entry_clk;
    logic [RESPONSE_BITS-1:0] held;

    l2c_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & write_pointer[i]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      held <= {push_hit, push_state, push_data};
    end

    assign entry[i] = held;
  end

  always_comb begin
    oldest = '0;
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      oldest |= {RESPONSE_BITS{read_pointer[i]}} & entry[i];
    end
  end

  // --------------------------------------------------------------------------
  // Port slot registers and the port select
  // --------------------------------------------------------------------------

  logic [RESPONSE_BITS-1:0] slot_next;
  logic [RESPONSE_BITS-1:0] slot [2];

  assign slot_next = buffer_empty ? {push_hit, push_state, push_data} : oldest;

  for (genvar i = 0; i < 2; i++) begin : g_slot
    logic                     slot_clk;
    logic [RESPONSE_BITS-1:0] held;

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

  assign {rsp_hit, rsp_state, rsp_data} = slot_read ? slot[1] : slot[0];

`ifndef SYNTHESIS
  // The port shows the slot under the read pointer, and rsp_valid is its
  // valid bit
  assert property (@(posedge clk) disable iff (!rst_copy_n) rsp_valid == slot_valid[slot_read]);
  // Slots are taken in order, so the slot under the read pointer is never
  // empty while the other one holds a response
  assert property (@(posedge clk) disable iff (!rst_copy_n) slot_valid[slot_read] || !slot_valid[~slot_read]);
  // A slot is refilled on the edge after it is freed, so the buffer holds
  // responses only while at least one slot is taken
  assert property (@(posedge clk) disable iff (!rst_copy_n) buffer_empty || (|slot_valid));
  // The credit count keeps the buffer from overflowing
  assert property (@(posedge clk) disable iff (!rst_copy_n) !(write_buffer && (&entry_valid) && !read_buffer));
`endif

endmodule
