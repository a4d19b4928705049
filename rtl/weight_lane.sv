module weight_lane (
  input  logic       clk,
  input  logic [7:0] llr,
  input  logic [7:0] cal,
  output logic       hard,
  output logic [7:0] weight
);

  logic [3:0] band;
  logic [6:0] soft_weight;
  logic [6:0] soft_weight_q;
  logic [7:0] cal_q;
  logic [8:0] difference;
  logic [5:0] distance;
  logic [7:0] smaller;
  logic [2:0] correction;

  // magnitude bits [6:3], with -128 taken as 127
  always_comb begin
    if (!llr[7]) begin
      band = llr[6:3];
    end else if (llr[6:0] == 7'd0) begin
      band = 4'd15;
    end else begin
      band = ~llr[6:3] + {3'd0, llr[2:0] == 3'd0};
    end
  end

  // soft-weight table
  always_comb begin
    case (band)
      4'd0: soft_weight = 7'd1;
      4'd1: soft_weight = 7'd6;
      4'd2: soft_weight = 7'd13;
      4'd3: soft_weight = 7'd21;
      4'd4: soft_weight = 7'd29;
      4'd5: soft_weight = 7'd37;
      4'd6: soft_weight = 7'd45;
      4'd7: soft_weight = 7'd53;
      4'd8: soft_weight = 7'd61;
      4'd9: soft_weight = 7'd69;
      4'd10: soft_weight = 7'd77;
      4'd11: soft_weight = 7'd85;
      4'd12: soft_weight = 7'd93;
      4'd13: soft_weight = 7'd101;
      4'd14: soft_weight = 7'd109;
      default: soft_weight = 7'd117;
    endcase
  end

  // stage 1
  always_ff @(posedge clk) begin
    hard <= llr[7];
    soft_weight_q <= soft_weight;
    cal_q <= cal;
  end

  // box-plus with the calibrated weight
  assign difference = {2'b00, soft_weight_q} - {1'b0, cal_q};
  assign distance = difference[8] ? ~difference[8:3] + {5'd0, difference[2:0] == 3'd0} : difference[8:3];
  assign smaller = difference[8] ? {1'b0, soft_weight_q} : cal_q;

  always_comb begin
    case (distance)
      6'd0: correction = 3'd4;
      6'd1: correction = 3'd2;
      6'd2: correction = 3'd1;
      default: correction = 3'd0;
    endcase
  end

  // stage 2
  always_ff @(posedge clk) begin
    if (smaller > {5'd0, correction}) begin
      weight <= smaller - {5'd0, correction};
    end else begin
      weight <= 8'd0;
    end
  end

endmodule
