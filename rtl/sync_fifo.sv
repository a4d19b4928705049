module sync_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             push_valid,
  output logic             push_ready,
  input  logic [WIDTH-1:0] push_data,

  output logic             pop_valid,
  input  logic             pop_ready,
  output logic [WIDTH-1:0] pop_data
);

  // the oldest entry sits in the output register, so pop_valid and pop_data
  // come from flops. DEPTH counts it, and the store holds the other DEPTH-1.
  localparam int STORE = DEPTH - 1;
  localparam int POINTER_BITS = STORE > 1 ? $clog2(STORE) : 1;
  localparam int COUNT_BITS = $clog2(STORE + 1);

  logic [WIDTH-1:0]        store_q [STORE];
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [COUNT_BITS-1:0]   count_q;
  logic [COUNT_BITS-1:0]   count_next;
  logic                    full_q;
  logic                    head_valid_q;
  logic [WIDTH-1:0]        head_q;

  logic push;
  logic head_open;
  logic store_empty;
  logic from_store;
  logic bypass;
  logic store_write;

  assign push = push_valid && !full_q;
  assign head_open = !head_valid_q || pop_ready;
  assign store_empty = count_q == '0;
  assign from_store = head_open && !store_empty;
  assign bypass = head_open && store_empty && push;
  assign store_write = push && !bypass;

  always_comb begin
    count_next = count_q;
    if (store_write && !from_store) begin
      count_next = count_q + 1'b1;
    end else if (from_store && !store_write) begin
      count_next = count_q - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
      full_q <= 1'b0;
      head_valid_q <= 1'b0;
    end else begin
      count_q <= count_next;
      full_q <= count_next == COUNT_BITS'(STORE);

      if (head_open) begin
        head_valid_q <= !store_empty || push;
      end

      if (store_write) begin
        write_pointer_q <= write_pointer_q == POINTER_BITS'(STORE - 1) ? '0 : write_pointer_q + 1'b1;
      end

      if (from_store) begin
        read_pointer_q <= read_pointer_q == POINTER_BITS'(STORE - 1) ? '0 : read_pointer_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store_write) begin
      store_q[write_pointer_q] <= push_data;
    end

    if (from_store) begin
      head_q <= store_q[read_pointer_q];
    end else if (bypass) begin
      head_q <= push_data;
    end
  end

  assign push_ready = !full_q;
  assign pop_valid = head_valid_q;
  assign pop_data = head_q;

endmodule
