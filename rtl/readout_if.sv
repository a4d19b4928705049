module readout_if (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_enable,

  // readout stream
  input  logic        ro_valid,
  output logic        ro_ready,
  input  logic [63:0] ro_data,
  input  logic [1:0]  ro_patch,
  input  logic [7:0]  ro_round,

  // input holds
  input  logic        shadow_enable,
  input  logic        apply_needed,
  input  logic        mbist_active,
  input  logic        mbist_exit,
  input  logic [7:0]  ring_low,
  input  logic        hold_req,
  output logic        hold_ack,

  // classified beat
  output logic        beat_valid,
  output logic        beat_store,
  output logic [1:0]  beat_patch,
  output logic [2:0]  beat_index,
  output logic [2:0]  beat_count,
  output logic        beat_restart,
  output logic [7:0]  beat_round,
  output logic [63:0] beat_data,

  // status events
  output logic        seq_error,
  output logic        incomplete
);

  typedef enum logic [1:0] {
    Empty,
    Drop,
    Prime,
    Run
  } patch_state_t;

  typedef enum logic [1:0] {
    Open,
    Stop,
    Check,
    Held
  } hold_state_t;

  logic                    ready_q;
  logic                    in_valid;
  logic [63:0]             in_data;
  logic [1:0]              in_patch;
  logic [7:0]              in_round;
  patch_state_t [3:0]      state;
  patch_state_t [3:0]      state_next;
  logic [3:0][7:0]         last_round;
  logic [3:0][7:0]         last_next;
  logic [3:0][2:0]         count;
  logic [3:0][2:0]         count_next;
  logic                    change;
  logic [3:0]              boundary;
  logic [3:0]              boundary_next;
  logic [3:0]              last_beat_next;
  logic [3:0]              only_open;
  logic                    stop_point;
  hold_state_t             hold_state;
  hold_state_t             hold_next;
  logic                    ready_next;
  logic                    accept;
  logic                    skid_valid;
  logic [63:0]             skid_data;
  logic [1:0]              skid_patch;
  logic [7:0]              skid_round;
  logic                    stall;
  logic                    x_written;
  logic [1:0]              x_patch;

  // readout register, with a skid for the beat accepted during a stall
  assign ro_ready = ready_q & port_enable;
  assign accept = ro_valid & ro_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (stall) begin
      skid_valid <= accept;
    end else begin
      in_valid <= skid_valid | accept;
      skid_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stall) begin
      skid_data <= ro_data;
      skid_patch <= ro_patch;
      skid_round <= ro_round;
    end else if (skid_valid) begin
      in_data <= skid_data;
      in_patch <= skid_patch;
      in_round <= skid_round;
    end else begin
      in_data <= ro_data;
      in_patch <= ro_patch;
      in_round <= ro_round;
    end
  end

  // An X tile writes word 3 in the cycle after its beat 2. Only the same
  // patch's next round can want that ring in that cycle, after a round whose
  // Z beats never came, so that beat waits one cycle here.
  assign stall = in_valid && x_written && (x_patch == in_patch) && change;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_written <= 1'b0;
    end else begin
      x_written <= beat_store && (beat_index == 3'd2);
    end
  end

  always_ff @(posedge clk) begin
    x_patch <= in_patch;
  end

  // beat classification per patch
  assign change = in_round != last_round[in_patch];

  always_comb begin
    state_next = state;
    last_next = last_round;
    count_next = count;
    beat_valid = 1'b0;
    beat_store = 1'b0;
    beat_index = 3'd0;
    seq_error = 1'b0;
    incomplete = 1'b0;
    if (in_valid && !stall) begin
      case (state[in_patch])
        Empty: begin
          last_next[in_patch] = in_round;
          state_next[in_patch] = Drop;
        end
        Drop: begin
          if (change) begin
            last_next[in_patch] = in_round;
            state_next[in_patch] = Prime;
            count_next[in_patch] = 3'd1;
            beat_valid = 1'b1;
          end
        end
        default: begin
          if (change) begin
            incomplete = count[in_patch] != 3'd6;
            seq_error = (state[in_patch] == Run) && (in_round != last_round[in_patch] + 8'd1);
            last_next[in_patch] = in_round;
            state_next[in_patch] = Run;
            count_next[in_patch] = 3'd1;
            beat_valid = 1'b1;
            beat_store = 1'b1;
          end else if (count[in_patch] == 3'd6) begin
            incomplete = 1'b1;
          end else begin
            count_next[in_patch] = count[in_patch] + 3'd1;
            beat_index = count[in_patch];
            beat_valid = 1'b1;
            beat_store = state[in_patch] == Run;
          end
        end
      endcase
    end
  end

  assign beat_count = count[in_patch];
  assign beat_restart = change;
  assign beat_patch = in_patch;
  assign beat_round = in_round;
  assign beat_data = in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= {4{Empty}};
      last_round <= '0;
      count <= '0;
    end else begin
      state <= state_next;
      last_round <= last_next;
      count <= count_next;
    end
  end

  // round boundaries, now and after the beat in the register
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      boundary[p] = (state[p] == Empty) || (state[p] == Drop) || (count[p] == 3'd6);
      boundary_next[p] = (state_next[p] == Empty) || (state_next[p] == Drop) || (count_next[p] == 3'd6);
      last_beat_next[p] = !boundary_next[p] && (count_next[p] == 3'd5);
    end
    for (int p = 0; p < 4; p++) begin
      only_open[p] = last_beat_next[p] && ((boundary_next | (4'b0001 << p)) == 4'b1111);
    end
  end

  // The beat accepted in this cycle is not yet classified, so the input stops
  // where that beat can close the last open round, and the stop is checked two
  // cycles later. A stop that missed the boundary reopens and tries again.
  assign stop_point = ((&boundary_next) && !(ro_valid && ro_ready)) || (|only_open);

  always_comb begin
    hold_next = hold_state;
    case (hold_state)
      Open: begin
        if (hold_req && stop_point) begin
          hold_next = Stop;
        end
      end
      Stop: begin
        hold_next = Check;
      end
      Check: begin
        if (in_valid || skid_valid) begin
          hold_next = Check;
        end else if (hold_req && (&boundary)) begin
          hold_next = Held;
        end else begin
          hold_next = Open;
        end
      end
      default: begin
        if (!hold_req) begin
          hold_next = Open;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_state <= Open;
    end else begin
      hold_state <= hold_next;
    end
  end

  assign hold_ack = hold_state == Held;

  // registered ready, kept low through the reset that follows an MBIST exit
  assign ready_next = shadow_enable && !apply_needed && !mbist_active && !mbist_exit && !(|ring_low) && !stall &&
                      (hold_next == Open);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

endmodule
