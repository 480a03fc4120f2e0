// ----------------------------------------------------------------------------
// l2c_input_queue.sv  --  Two-entry in-order input queue
// ----------------------------------------------------------------------------

module l2c_input_queue #(
  parameter int WIDTH      = 8,
  parameter int ARRAY_BITS = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             allow,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop,
  output logic [1:0]       count
);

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
  // Occupancy
  // --------------------------------------------------------------------------

  // The head entry drives out_data. A second entry moves up when the head is
  // taken, so the head is always the older one. in_ready is low while two
  // entries are held, so no transfer arrives when the queue is full.
  logic head_valid;
  logic tail_valid;
  logic push;
  logic head_valid_next;
  logic tail_valid_next;

  assign push = in_valid & in_ready;

  assign head_valid_next = tail_valid | push | (head_valid & ~out_pop);
  assign tail_valid_next = head_valid & ~out_pop & (tail_valid | push);

  always_ff @(posedge clk) begin
    if (!rst_copy_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
    end
  end

  // in_ready also clears on the pin, so it is low from the first edge that
  // samples rst_n low, and on the copy until the entries have been cleared
  always_ff @(posedge clk) begin
    if (!rst_n || !rst_copy_n)
      in_ready <= 1'b0;
    else
      in_ready <= allow & ~tail_valid_next;
  end

  assign out_valid = head_valid;
  assign count     = {tail_valid, head_valid & ~tail_valid};

  // --------------------------------------------------------------------------
  // Head and tail entries
  // --------------------------------------------------------------------------

  // The upper HEAD_BITS of an entry (address and operation) move from tail
  // to head, so the head drives them straight from a register. in_valid and
  // out_pop arrive late, so no clock-gate enable depends on them. The tail is
  // free whenever in_ready is high and takes in_data in every such cycle, and
  // tail_valid decides whether it counts. The head is clocked whenever it may
  // change and picks its next value through its data input. An empty head
  // takes in_data, which counts only if a transfer takes place.
  localparam int HEAD_BITS = WIDTH - ARRAY_BITS;

  logic                 head_clk;
  logic                 tail_clk;
  logic [HEAD_BITS-1:0] head;
  logic [HEAD_BITS-1:0] tail;
  logic [HEAD_BITS-1:0] head_kept;
  logic [HEAD_BITS-1:0] head_taken;

  l2c_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (in_ready | tail_valid),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  l2c_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (in_ready),
    .test_enable (test_enable),
    .gated_clk   (tail_clk)
  );

  assign head_kept  = head_valid ? head : in_data[WIDTH-1 -: HEAD_BITS];
  assign head_taken = tail_valid ? tail : in_data[WIDTH-1 -: HEAD_BITS];

  always_ff @(posedge head_clk) begin
    head <= out_pop ? head_taken : head_kept;
  end

  always_ff @(posedge tail_clk) begin
    tail <= in_data[WIDTH-1 -: HEAD_BITS];
  end

  // --------------------------------------------------------------------------
  // Array entries
  // --------------------------------------------------------------------------

  // The lower ARRAY_BITS (line data and byte enables) stay in one of two
  // entries from the transfer until the pop. A pop only moves the read
  // pointer, so out_pop, which comes from the issue decision, loads no data
  // register. The entry under the write pointer is free whenever in_ready is
  // high and takes in_data in every such cycle.
  if (ARRAY_BITS > 0) begin : g_array
    logic                  write_entry;
    logic                  read_entry;
    logic [ARRAY_BITS-1:0] entry [2];

    always_ff @(posedge clk) begin
      if (!rst_copy_n) begin
        write_entry <= 1'b0;
        read_entry  <= 1'b0;
      end else begin
        write_entry <= write_entry ^ push;
        read_entry  <= read_entry ^ (out_pop & head_valid);
      end
    end

    for (genvar i = 0; i < 2; i++) begin : g_entry
      logic                  entry_clk;
      logic [ARRAY_BITS-1:0] held;

      l2c_clock_gate u_gate (
        .clk         (clk),
        .enable      (in_ready & (write_entry == 1'(i))),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        held <= in_data[ARRAY_BITS-1:0];
      end

      assign entry[i] = held;
    end

    assign out_data = {head, read_entry ? entry[1] : entry[0]};

`ifndef SYNTHESIS
    // The pointers differ exactly when one entry is held
    assert property (@(posedge clk) disable iff (!rst_copy_n) (write_entry != read_entry) == (head_valid & ~tail_valid));
`endif
  end else begin : g_head_only
    assign out_data = head;
  end

endmodule
