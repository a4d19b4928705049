module jtag_tap (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,

  output logic       mbist_run_tck,
  input  logic       done_core,
  input  logic [7:0] fail_core
);

  localparam logic [31:0] IDCODE_VALUE = 32'h0DEC_0A57;

  localparam logic [3:0] INSTR_IDCODE = 4'b0001;
  localparam logic [3:0] INSTR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] INSTR_MBIST_STATUS = 4'b1001;

  // IEEE 1149.1 state codes
  localparam logic [3:0] EXIT2_DR = 4'h0;
  localparam logic [3:0] EXIT1_DR = 4'h1;
  localparam logic [3:0] SHIFT_DR = 4'h2;
  localparam logic [3:0] PAUSE_DR = 4'h3;
  localparam logic [3:0] SELECT_IR = 4'h4;
  localparam logic [3:0] UPDATE_DR = 4'h5;
  localparam logic [3:0] CAPTURE_DR = 4'h6;
  localparam logic [3:0] SELECT_DR = 4'h7;
  localparam logic [3:0] EXIT2_IR = 4'h8;
  localparam logic [3:0] EXIT1_IR = 4'h9;
  localparam logic [3:0] SHIFT_IR = 4'hA;
  localparam logic [3:0] PAUSE_IR = 4'hB;
  localparam logic [3:0] RUN_IDLE = 4'hC;
  localparam logic [3:0] UPDATE_IR = 4'hD;
  localparam logic [3:0] CAPTURE_IR = 4'hE;
  localparam logic [3:0] TEST_RESET = 4'hF;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  ir_shift;
  logic [3:0]  instruction;
  logic [31:0] dr_shift;
  logic [31:0] dr_capture;
  logic [31:0] dr_shifted;
  logic        done_sync;
  logic [9:0]  status;

  bit_sync u_done_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     (done_core),
    .q     (done_sync)
  );

  // controller
  always_comb begin
    case (state)
      TEST_RESET: state_next = tms ? TEST_RESET : RUN_IDLE;
      RUN_IDLE:   state_next = tms ? SELECT_DR : RUN_IDLE;
      SELECT_DR:  state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:   state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:   state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:   state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:   state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:  state_next = tms ? SELECT_DR : RUN_IDLE;
      SELECT_IR:  state_next = tms ? TEST_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:   state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:   state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:   state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:   state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:  state_next = tms ? SELECT_DR : RUN_IDLE;
      default:    state_next = TEST_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= INSTR_IDCODE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= INSTR_IDCODE;
    end else if (state == TEST_RESET) begin
      instruction <= INSTR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // data registers share one shift register
  // fail is steady while done is high, so done_sync qualifies it
  assign status = {fail_core & {8{done_sync}}, (|fail_core) && done_sync, done_sync};

  always_comb begin
    case (instruction)
      INSTR_IDCODE:       dr_capture = IDCODE_VALUE;
      INSTR_MBIST_CTRL:   dr_capture = {31'b0, mbist_run_tck};
      INSTR_MBIST_STATUS: dr_capture = {22'b0, status};
      default:            dr_capture = '0;
    endcase
  end

  always_comb begin
    dr_shifted = {tdi, dr_shift[31:1]};
    if (instruction == INSTR_MBIST_STATUS) begin
      dr_shifted[9] = tdi;
    end else if (instruction != INSTR_IDCODE) begin
      dr_shifted[0] = tdi;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_shifted;
    end
  end

  // MBIST run, updated like the instruction on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_run_tck <= 1'b0;
    end else if (state == TEST_RESET) begin
      mbist_run_tck <= 1'b0;
    end else if (state == UPDATE_DR && instruction == INSTR_MBIST_CTRL) begin
      mbist_run_tck <= dr_shift[0];
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
