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

  output reg [BITS-1:0]       rd_out;
  input      [ADDR_WIDTH-1:0] addr_in;
  input                       we_in;
  input      [BITS-1:0]       wd_in;
  input                       clk;
  input                       ce_in;

  reg [BITS-1:0] memory [0:WORD_DEPTH-1];

  // The stuck cell is the bench model's: with +sram_fault=k, instance k
  // reads bit (37 + 7k) mod 64 of word 0x5A xor 0x21k as k mod 2.
  integer instance_index = -1;
  integer requested = -1;
  reg     faulty = 1'b0;
  integer fault_bit = 0;
  reg [ADDR_WIDTH-1:0] fault_address = '0;
  string  path;

  // The index is the last bracketed number in the instance name, which is
  // how both a flat and a hierarchical netlist keep the generate index.
  function automatic integer index_of(input string name);
    integer index;
    integer value;
    integer digits;
    integer position;

    index = -1;
    for (position = 0; position < name.len(); position++) begin
      if (name[position] == "[") begin
        value = 0;
        digits = 0;
        position++;
        while (position < name.len() && name[position] >= "0" && name[position] <= "9") begin
          value = value * 10 + (name[position] - "0");
          digits++;
          position++;
        end
        if (digits > 0 && position < name.len() && name[position] == "]")
          index = value;
      end
    end
    return index;
  endfunction

  initial begin
    path = $sformatf("%m");
    instance_index = index_of(path);
    mbist_netlist_tb.sram_count = mbist_netlist_tb.sram_count + 1;
    if (instance_index >= 0 && instance_index < 8)
      mbist_netlist_tb.sram_seen[instance_index] = mbist_netlist_tb.sram_seen[instance_index] + 1;
    if ($value$plusargs("sram_fault=%d", requested) && requested == instance_index && instance_index >= 0) begin
      faulty = 1'b1;
      fault_bit = (37 + 7 * instance_index) % BITS;
      fault_address = ADDR_WIDTH'(8'h5A ^ (8'h21 * instance_index));
      $display("MBIST stuck cell in SRAM %0d (%s): word %h bit %0d reads %0d",
               instance_index, path, fault_address, fault_bit, instance_index % 2);
    end
  end

  function automatic [BITS-1:0] read_word(input [ADDR_WIDTH-1:0] address);
    reg [BITS-1:0] word;

    word = memory[address];
    if (faulty && address == fault_address)
      word[fault_bit] = instance_index[0];
    return word;
  endfunction

  // writes overwrite the word, where the kit model ORs them into it
  integer word;

  always @(posedge clk) begin
    if (ce_in) begin
      if (corrupt_mem_on_X_p != 0 && ((^we_in) === 1'bx || (^addr_in) === 1'bx)) begin
        for (word = 0; word < WORD_DEPTH; word = word + 1)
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
