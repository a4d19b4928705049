package fakeram_fault_pkg;

  // While bit k of fault_mask is set, instance k reads bit (37 + 7k) mod 64
  // of word 0x5A xor 0x21k as k mod 2.
  logic [7:0] fault_mask = '0;

  int instance_count = 0;
  int instances_at [8] = '{default: 0};

  // The instance number is the last bracketed index in the hierarchical
  // name, or else the trailing digits of the nearest enclosing scope, so the
  // design needs no parameter for it.
  function automatic int index_of(string path);
    int index = -1;
    int value;
    int digits;
    int position;

    for (position = 0; position < path.len(); position++) begin
      if (path[position] == "[") begin
        value = 0;
        digits = 0;
        position++;
        while (position < path.len() && path[position] >= "0" && path[position] <= "9") begin
          value = value * 10 + (path[position] - "0");
          digits++;
          position++;
        end
        if (digits > 0 && position < path.len() && path[position] == "]")
          index = value;
      end
    end
    if (index >= 0)
      return index;

    position = path.len() - 1;
    while (position >= 0 && path[position] != ".")
      position--;
    position--;
    value = 0;
    digits = 0;
    while (position >= 0 && path[position] >= "0" && path[position] <= "9") begin
      value = value + (path[position] - "0") * (10 ** digits);
      digits++;
      position--;
    end
    return (digits > 0) ? value : -1;
  endfunction

endpackage

module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter BITS = 64;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;
  parameter corrupt_mem_on_X_p = 1;

  output logic [BITS-1:0]       rd_out;
  input  logic [ADDR_WIDTH-1:0] addr_in;
  input  logic                  we_in;
  input  logic [BITS-1:0]       wd_in;
  input  logic                  clk;
  input  logic                  ce_in;

  logic [BITS-1:0] memory [0:WORD_DEPTH-1];
  int instance_index = -1;

  initial begin
    int requested;

    instance_index = fakeram_fault_pkg::index_of($sformatf("%m"));
    fakeram_fault_pkg::instance_count++;
    if (instance_index >= 0 && instance_index < 8)
      fakeram_fault_pkg::instances_at[instance_index]++;
    if ($value$plusargs("sram_fault=%d", requested) && requested >= 0 && requested < 8)
      fakeram_fault_pkg::fault_mask[requested] = 1'b1;
  end

  function automatic logic [BITS-1:0] read_word(logic [ADDR_WIDTH-1:0] address);
    logic [BITS-1:0] word = memory[address];
    int              position = (37 + 7 * instance_index) % BITS;

    if (instance_index >= 0 && instance_index < 8 && fakeram_fault_pkg::fault_mask[instance_index]
        && address == ADDR_WIDTH'(8'h5A ^ (8'h21 * instance_index)))
      word[position] = instance_index[0];
    return word;
  endfunction

  // writes overwrite the word, where the kit model ORs them into it
  always @(posedge clk) begin
    if (ce_in) begin
      if (corrupt_mem_on_X_p != 0 && ((^we_in) === 1'bx || (^addr_in) === 1'bx)) begin
        for (int word = 0; word < WORD_DEPTH; word++)
          memory[word] <= 'x;
      end else if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= read_word(addr_in);
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
