  // JTAG driver
  // tms and tdi change on the falling edge of tck, and tdo, which the TAP
  // changes on the falling edge, is captured on the rising edge.
  localparam logic [3:0]  IR_IDCODE = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h0DEC_0A57;

  // cleared when trst_n or tms may have left the TAP outside Run-Test/Idle
  bit jtag_in_idle = 0;
  bit tdo_reported [string];

  task automatic jtag_step(bit mode, bit data_in, output bit data_out);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  // a step taken outside Shift-IR and Shift-DR, where tdo is 0
  task automatic jtag_move(bit mode, string state = "Run-Test/Idle");
    bit data_out;

    jtag_step(mode, 0, data_out);
    if (data_out !== 1'b0 && !tdo_reported.exists(state)) begin
      fail($sformatf("JTAG: tdo is 1 in %s", state));
      tdo_reported[state] = 1;
    end
  endtask

  task automatic jtag_enter_idle();
    if (!jtag_in_idle)
      jtag_move(0, "Test-Logic-Reset");
    jtag_in_idle = 1;
  endtask

  // One process drives the TAP and the tasks below hand it their requests.
  localparam int JTAG_IDLE = 0;
  localparam int JTAG_RESET = 1;
  localparam int JTAG_IR = 2;
  localparam int JTAG_DR = 3;
  localparam int JTAG_IR_PAUSED = 4;
  localparam int JTAG_DR_PAUSED = 5;
  localparam int JTAG_IR_EMPTY = 6;
  localparam int JTAG_DR_EMPTY = 7;

  int          jtag_requests = 0;
  int          jtag_served = 0;
  int          jtag_kind = JTAG_IDLE;
  int          jtag_length = 0;
  logic [63:0] jtag_in = '0;
  logic [63:0] jtag_out = '0;
  int          jtag_split = 0;

  initial forever begin
    wait (jtag_requests != jtag_served);
    jtag_out = '0;
    case (jtag_kind)
      JTAG_IDLE:
        repeat (jtag_length)
          jtag_move(0);
      JTAG_RESET: begin
        repeat (5)
          jtag_move(1, "a state left by tms high");
        jtag_move(0, "Test-Logic-Reset");
        jtag_in_idle = 1;
      end
      default: begin
        bit    ir;
        bit    paused;
        string register_name;

        // static variables of this process, so they are set at each request
        ir = jtag_kind == JTAG_IR || jtag_kind == JTAG_IR_PAUSED || jtag_kind == JTAG_IR_EMPTY;
        paused = jtag_kind == JTAG_IR_PAUSED || jtag_kind == JTAG_DR_PAUSED;
        register_name = ir ? "IR" : "DR";
        jtag_enter_idle();
        jtag_move(1);
        if (ir)
          jtag_move(1, "Select-DR-Scan");
        jtag_move(0, ir ? "Select-IR-Scan" : "Select-DR-Scan");
        if (jtag_kind == JTAG_IR_EMPTY || jtag_kind == JTAG_DR_EMPTY) begin
          // capture, then through Exit1, Pause and Exit2 to Update with nothing shifted
          jtag_move(1, {"Capture-", register_name});
          jtag_move(0, {"Exit1-", register_name});
          jtag_move(1, {"Pause-", register_name});
          jtag_move(1, {"Exit2-", register_name});
        end else begin
          jtag_move(0, {"Capture-", register_name});
          for (int i = 0; i < jtag_length; i++) begin
            jtag_step(i == jtag_length - 1 || (paused && i == jtag_split - 1), jtag_in[i], jtag_out[i]);
            if (paused && i == jtag_split - 1) begin
              jtag_move(0, {"Exit1-", register_name});
              jtag_move(0, {"Pause-", register_name});
              jtag_move(1, {"Pause-", register_name});
              jtag_move(0, {"Exit2-", register_name});
            end
          end
          jtag_move(1, {"Exit1-", register_name});
        end
        jtag_move(0, {"Update-", register_name});
      end
    endcase
    jtag_served++;
  end

  task automatic jtag_request(int kind, int length, logic [63:0] data_in, output logic [63:0] data_out);
    jtag_kind = kind;
    jtag_length = length;
    jtag_in = data_in;
    jtag_requests++;
    wait (jtag_served == jtag_requests);
    data_out = jtag_out;
  endtask

  // a scan that stops in Pause after split bits and then goes on
  task automatic jtag_scan_paused(bit ir, int length, int split, logic [63:0] data_in, output logic [63:0] data_out);
    jtag_split = split;
    jtag_request(ir ? JTAG_IR_PAUSED : JTAG_DR_PAUSED, length, data_in, data_out);
  endtask

  // a scan that captures and updates with nothing shifted
  task automatic jtag_scan_empty(bit ir);
    logic [63:0] unused;

    jtag_request(ir ? JTAG_IR_EMPTY : JTAG_DR_EMPTY, 0, '0, unused);
  endtask

  task automatic jtag_idle(int cycles);
    logic [63:0] unused;

    jtag_request(JTAG_IDLE, cycles, '0, unused);
  endtask

  // five cycles with tms high reach Test-Logic-Reset from any state
  task automatic jtag_reset_by_tms();
    logic [63:0] unused;

    jtag_request(JTAG_RESET, 0, '0, unused);
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
  task automatic jtag_shift_ir(logic [3:0] instruction, output logic [3:0] captured);
    logic [63:0] value;

    jtag_request(JTAG_IR, 4, {60'b0, instruction}, value);
    captured = value[3:0];
  endtask

  task automatic jtag_shift_dr(int length, logic [63:0] data_in, output logic [63:0] data_out);
    jtag_request(JTAG_DR, length, data_in, data_out);
  endtask

  task automatic jtag_load(logic [3:0] instruction);
    logic [3:0] captured;

    jtag_shift_ir(instruction, captured);
    if (captured !== 4'b0001)
      fail($sformatf("JTAG: instruction register captured %b, expected 0001", captured));
  endtask

  task automatic jtag_check_idcode(string when);
    logic [63:0] value;

    jtag_shift_dr(32, '0, value);
    if (value[31:0] !== IDCODE_VALUE)
      fail($sformatf("JTAG %s: IDCODE shifted out %h, expected %h", when, value[31:0], IDCODE_VALUE));
  endtask

  task automatic jtag_check_bypass(logic [3:0] instruction);
    logic [63:0] pattern = 64'h0000_0000_0000_B3A5;
    logic [63:0] value;

    jtag_load(instruction);
    jtag_shift_dr(17, pattern, value);
    if (value[16:0] !== {pattern[15:0], 1'b0})
      fail($sformatf("JTAG: instruction %b shifted %h out of %h, expected the one-bit bypass",
                     instruction, value[16:0], pattern[16:0]));
  endtask

  // MBIST through the TAP
  task automatic mbist_run(bit run);
    logic [63:0] unused;

    jtag_load(IR_MBIST_CTRL);
    jtag_shift_dr(1, {63'b0, run}, unused);
  endtask

  task automatic mbist_status(output logic [9:0] status);
    logic [63:0] value;

    jtag_load(IR_MBIST_STATUS);
    jtag_shift_dr(10, '0, value);
    status = value[9:0];
  endtask

  task automatic mbist_wait_done(output logic [9:0] status);
    logic [63:0] value;
    int          polls = 0;

    jtag_load(IR_MBIST_STATUS);
    do begin
      jtag_shift_dr(10, '0, value);
      polls++;
    end while (!value[0] && polls < 100 && !finished);
    status = value[9:0];
    if (!value[0])
      fail("MBIST: done never rose");
  endtask
