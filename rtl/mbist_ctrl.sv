module mbist_ctrl (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       mbist_run_tck,
  input  logic       datapath_idle,
  input  logic [7:0] fail,

  output logic       mbist_active,
  output logic       collar_select,
  output logic [1:0] mb_cmd,
  output logic [7:0] mb_addr,
  output logic       mb_checker,
  output logic       mb_invert,
  output logic       mb_clear,
  output logic       mbist_exit,
  output logic       done_core,
  output logic [7:0] fail_core,

  input  logic       scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic       test_mode
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam logic [1:0] CMD_IDLE = 2'd0;
  localparam logic [1:0] CMD_WRITE = 2'd1;
  localparam logic [1:0] CMD_READ = 2'd2;

  // Beats accepted before ro_ready fell are inside the datapath within a few
  // cycles, so datapath_idle is trusted only after this many cycles.
  localparam logic [3:0] SETTLE_CYCLES = 4'd7;

  // The last read reaches the farthest collar through two slices, the SRAM
  // and the collar read register, and its fail flag comes back through the
  // same two slices, 7 cycles in all. The wait leaves room for a collar input
  // register.
  localparam logic [3:0] TAIL_CYCLES = 4'd15;

  // collars leave the BIST port before the core restarts
  localparam logic [3:0] LEAVE_CYCLES = 4'd3;

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    CLEAR,
    MARCH,
    TAIL,
    DONE,
    LEAVE
  } state_t;

  state_t     state;
  logic [3:0] wait_count;
  logic       run;
  logic       idle_seen;

  logic [2:0] element;
  logic       second;
  logic       two_ops;
  logic       down;
  logic       op_last;
  logic       address_last;
  logic       march_last;

  logic [2:0] element_next;
  logic       second_next;
  logic       checker_next;
  logic [7:0] addr_next;
  logic [1:0] cmd_next;
  logic       invert_next;

  logic       sequence_enable;
  logic       sequence_clk;

  bit_sync u_run_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mbist_run_tck),
    .q     (run)
  );

  // test control
  // Once started, the test runs to its end even if run falls, so a TAP
  // reset does not cut it short. Leaving waits for run to be low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      idle_seen <= 1'b0;
      mbist_active <= 1'b0;
      collar_select <= 1'b0;
      mb_clear <= 1'b0;
      mbist_exit <= 1'b0;
      done_core <= 1'b0;
      fail_core <= '0;
    end else begin
      idle_seen <= datapath_idle;
      mb_clear <= 1'b0;
      mbist_exit <= 1'b0;

      case (state)
        IDLE: begin
          if (run) begin
            state <= SETTLE;
            wait_count <= '0;
            mbist_active <= 1'b1;
            done_core <= 1'b0;
          end
        end

        SETTLE: begin
          if (wait_count != SETTLE_CYCLES) begin
            wait_count <= wait_count + 4'd1;
          end else if (idle_seen) begin
            state <= CLEAR;
            collar_select <= 1'b1;
            mb_clear <= 1'b1;
          end
        end

        CLEAR: begin
          state <= MARCH;
        end

        MARCH: begin
          if (march_last) begin
            state <= TAIL;
            wait_count <= '0;
          end
        end

        TAIL: begin
          if (wait_count != TAIL_CYCLES) begin
            wait_count <= wait_count + 4'd1;
          end else begin
            state <= DONE;
            done_core <= 1'b1;
            fail_core <= fail;
          end
        end

        DONE: begin
          if (!run) begin
            state <= LEAVE;
            wait_count <= '0;
            collar_select <= 1'b0;
          end
        end

        LEAVE: begin
          if (wait_count != LEAVE_CYCLES) begin
            wait_count <= wait_count + 4'd1;
          end else begin
            state <= IDLE;
            mbist_active <= 1'b0;
            mbist_exit <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // March C- element table
  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign down = (element == 3'd3) || (element == 3'd4);
  assign op_last = !two_ops || second;
  assign address_last = down ? (mb_addr == 8'h00) : (mb_addr == 8'hFF);

  always_comb begin
    element_next = element;
    second_next = 1'b0;
    checker_next = mb_checker;
    addr_next = mb_addr;
    march_last = 1'b0;

    if (state != MARCH) begin
      element_next = 3'd0;
      checker_next = 1'b0;
      addr_next = 8'h00;
    end else if (!op_last) begin
      second_next = 1'b1;
    end else if (!address_last) begin
      addr_next = down ? mb_addr - 8'd1 : mb_addr + 8'd1;
    end else if (element != 3'd5) begin
      element_next = element + 3'd1;
      addr_next = (element == 3'd2) || (element == 3'd3) ? 8'hFF : 8'h00;
    end else if (!mb_checker) begin
      element_next = 3'd0;
      checker_next = 1'b1;
      addr_next = 8'h00;
    end else begin
      march_last = 1'b1;
    end
  end

  // element 0 writes, every element reads first and then writes
  always_comb begin
    if (march_last || (state != CLEAR && state != MARCH)) begin
      cmd_next = CMD_IDLE;
    end else if (element_next == 3'd0 || second_next) begin
      cmd_next = CMD_WRITE;
    end else begin
      cmd_next = CMD_READ;
    end

    case (element_next)
      3'd1: invert_next = second_next;
      3'd2: invert_next = !second_next;
      3'd3: invert_next = second_next;
      3'd4: invert_next = !second_next;
      default: invert_next = 1'b0;
    endcase
  end

  // sequencer, clocked only around a test
  assign sequence_enable = (state == CLEAR) || (state == MARCH) || !rst_n;

  clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (sequence_enable),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (!rst_n) begin
      mb_cmd <= CMD_IDLE;
    end else begin
      mb_cmd <= cmd_next;
    end
  end

  always_ff @(posedge sequence_clk) begin
    element <= element_next;
    second <= second_next;
    mb_checker <= checker_next;
    mb_addr <= addr_next;
    mb_invert <= invert_next;
  end

endmodule
