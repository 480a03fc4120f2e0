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

  // The response port register is one entry and the buffer behind it holds
  // the others, so DEPTH responses fit in all
  localparam int BUFFER_DEPTH  = DEPTH - 1;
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
  // Request credits
  // --------------------------------------------------------------------------

  logic                   pop;
  logic [CREDIT_BITS-1:0] outstanding;
  logic [CREDIT_BITS-1:0] outstanding_next;

  assign pop              = rsp_valid & rsp_ready;
  assign outstanding_next = outstanding + CREDIT_BITS'(accept) - CREDIT_BITS'(pop);
  assign credit           = outstanding_next < CREDIT_BITS'(DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding_next;
    end
  end

  // --------------------------------------------------------------------------
  // Buffer control
  // --------------------------------------------------------------------------

  // One-hot pointers: the write pointer selects the entry's clock gate, the
  // read pointer drives an AND-OR select into the port register. A push
  // always writes the entry under the write pointer, which is free, so the
  // clock-gate enables do not wait for rsp_ready.
  logic [BUFFER_DEPTH-1:0] entry_valid;
  logic [BUFFER_DEPTH-1:0] write_pointer;
  logic [BUFFER_DEPTH-1:0] read_pointer;
  logic                    buffer_empty;
  logic                    port_free;
  logic                    write_buffer;
  logic                    read_buffer;

  assign buffer_empty = ~|entry_valid;
  assign port_free    = ~rsp_valid | rsp_ready;
  assign read_buffer  = port_free & ~buffer_empty;
  assign write_buffer = push & ~(port_free & buffer_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid   <= '0;
      write_pointer <= BUFFER_DEPTH'(1);
      read_pointer  <= BUFFER_DEPTH'(1);
      rsp_valid     <= 1'b0;
    end else begin
      entry_valid <= (entry_valid & ~({BUFFER_DEPTH{read_buffer}} & read_pointer))
                   | ({BUFFER_DEPTH{write_buffer}} & write_pointer);
      if (write_buffer) begin
        write_pointer <= {write_pointer[BUFFER_DEPTH-2:0], write_pointer[BUFFER_DEPTH-1]};
      end
      if (read_buffer) begin
        read_pointer <= {read_pointer[BUFFER_DEPTH-2:0], read_pointer[BUFFER_DEPTH-1]};
      end
      rsp_valid <= (rsp_valid & ~rsp_ready) | push | ~buffer_empty;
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
  // Response port register
  // --------------------------------------------------------------------------

  // The port register holds through its data input while the port is busy.
  // The hold is decided from rsp_valid first, so rsp_ready is the last select.
  logic                     port_clk;
  logic [RESPONSE_BITS-1:0] port_next;
  logic [RESPONSE_BITS-1:0] port_kept;

  l2c_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (push | ~buffer_empty),
    .test_enable (test_enable),
    .gated_clk   (port_clk)
  );

  assign port_next = buffer_empty ? {push_hit, push_state, push_data} : oldest;
  assign port_kept = rsp_valid ? {rsp_hit, rsp_state, rsp_data} : port_next;

  always_ff @(posedge port_clk) begin
    {rsp_hit, rsp_state, rsp_data} <= rsp_ready ? port_next : port_kept;
  end

endmodule
