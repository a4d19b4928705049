module weight_unit (
  input  logic          clk,
  input  logic          rst_n,

  // classified beat
  input  logic          beat_valid,
  input  logic          beat_store,
  input  logic [1:0]    beat_patch,
  input  logic [2:0]    beat_index,
  input  logic [2:0]    beat_count,
  input  logic          beat_restart,
  input  logic [7:0]    beat_round,
  input  logic [63:0]   beat_data,

  // calibrated weights, index 24 tile + ancilla
  input  logic [1535:0] shadow_cal,

  // write bus
  output logic [7:0]    bus_enable,
  output logic [1:0]    bus_word,
  output logic [7:0]    bus_round,
  output logic [63:0]   bus_weights,
  output logic [7:0]    bus_defects
);

  logic [23:0][63:0] cal_words;
  logic [4:0]        group;
  logic [4:0]        group_next;
  logic [4:0]        group_first;
  logic              upper;
  logic              stage1_valid;
  logic              stage1_store;
  logic [4:0]        stage1_group;
  logic [2:0]        stage1_tile;
  logic [1:0]        stage1_word;
  logic [7:0]        stage1_round;
  logic [7:0]        hard;
  logic [23:0][7:0]  previous;
  logic [63:0]       cal_word;

  // Beat k of patch p holds group 6p + k of eight ancillas. The calibrated
  // word is chosen for both outcomes of the round compare, which then only
  // picks one of the two, so the compare stays off the select of the wide mux.
  assign group_first = {beat_patch, 2'b00} + {1'b0, beat_patch, 1'b0};
  assign group_next = group_first + {2'b00, beat_count};
  assign group = group_first + {2'b00, beat_index};
  assign upper = beat_index >= 3'd3;

  assign cal_words = shadow_cal;
  assign cal_word = beat_restart ? cal_words[group_first] : cal_words[group_next];

  // stage 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_store <= 1'b0;
    end else begin
      stage1_valid <= beat_valid;
      stage1_store <= beat_store;
    end
  end

  always_ff @(posedge clk) begin
    stage1_group <= group;
    stage1_tile <= {beat_patch, upper};
    stage1_word <= upper ? beat_index[1:0] - 2'd3 : beat_index[1:0];
    stage1_round <= beat_round;
  end

  // lanes
  for (genvar i = 0; i < 8; i++) begin : g_lane
    weight_lane u_lane (
      .clk    (clk),
      .llr    (beat_data[8*i +: 8]),
      .cal    (cal_word[8*i +: 8]),
      .hard   (hard[i]),
      .weight (bus_weights[8*i +: 8])
    );
  end

  // previous hard decisions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous <= '0;
    end else if (stage1_valid) begin
      previous[stage1_group] <= hard;
    end
  end

  // stage 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_enable <= 8'd0;
    end else if (stage1_store) begin
      bus_enable <= 8'd1 << stage1_tile;
    end else begin
      bus_enable <= 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    bus_word <= stage1_word;
    bus_round <= stage1_round;
    bus_defects <= hard ^ previous[stage1_group];
  end

endmodule
