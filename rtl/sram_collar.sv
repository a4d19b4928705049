module sram_collar (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        status_rst_n,

  // functional port from the ring controller
  input  logic        func_enable,
  input  logic        func_write,
  input  logic [7:0]  func_address,
  input  logic [63:0] func_write_data,
  input  logic        func_last,

  // weight load to the tile
  output logic        wl_valid,
  input  logic        wl_ready,
  output logic [63:0] wl_data,
  output logic        wl_last,

  // MBIST bus
  input  logic        collar_select,
  input  logic [1:0]  mb_cmd,
  input  logic [7:0]  mb_addr,
  input  logic        mb_checker,
  input  logic        mb_invert,
  input  logic        mb_clear,
  output logic        fail,

  // memory
  output logic        ram_enable,
  output logic        ram_write,
  output logic [7:0]  ram_address,
  output logic [63:0] ram_write_data,
  input  logic [63:0] ram_read_data
);

  localparam logic [1:0] CmdWrite = 2'd1;
  localparam logic [1:0] CmdRead = 2'd2;

  logic        bist_even;
  logic        bist_odd;
  logic        read_issued;
  logic        func_read;
  logic        last_read;
  logic        bist_read;
  logic        bist_compare;
  logic        expect_even;
  logic        expect_odd;
  logic        expect_even_q;
  logic        expect_odd_q;
  logic [63:0] read_data;
  logic        load_valid;
  logic        load_last;
  logic [63:0] expected;
  logic        mismatch;

  // background bits for even and odd data bits
  assign bist_even = mb_invert ^ (mb_checker & ~mb_addr[0]);
  assign bist_odd = mb_invert ^ (mb_checker & mb_addr[0]);

  // functional or BIST port
  assign ram_enable = collar_select ? (mb_cmd == CmdWrite || mb_cmd == CmdRead) : func_enable;
  assign ram_write = collar_select ? (mb_cmd == CmdWrite) : func_write;
  assign ram_address = collar_select ? mb_addr : func_address;
  assign ram_write_data = collar_select ? {32{bist_odd, bist_even}} : func_write_data;

  // read tracking, data is valid only in the cycle after a read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      func_read <= 1'b0;
      bist_read <= 1'b0;
      bist_compare <= 1'b0;
    end else begin
      read_issued <= ram_enable & ~ram_write;
      func_read <= ~collar_select & func_enable & ~func_write;
      bist_read <= collar_select & (mb_cmd == CmdRead);
      bist_compare <= bist_read;
    end
  end

  always_ff @(posedge clk) begin
    last_read <= func_last;
    expect_even <= bist_even;
    expect_odd <= bist_odd;
  end

  // read register
  always_ff @(posedge clk) begin
    if (read_issued) begin
      read_data <= ram_read_data;
      load_last <= last_read;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
    end else if (func_read) begin
      load_valid <= 1'b1;
    end else if (wl_ready) begin
      load_valid <= 1'b0;
    end
  end

  assign wl_valid = load_valid;
  assign wl_data = read_data;
  assign wl_last = load_last;

  // compare against the expected word and keep a sticky flag
  always_ff @(posedge clk) begin
    expect_even_q <= expect_even;
    expect_odd_q <= expect_odd;
  end

  assign expected = {32{expect_odd_q, expect_even_q}};
  assign mismatch = |(read_data ^ expected);

  always_ff @(posedge clk) begin
    if (!status_rst_n) begin
      fail <= 1'b0;
    end else if (mb_clear) begin
      fail <= 1'b0;
    end else if (bist_compare && mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
