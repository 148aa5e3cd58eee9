// Vectoring CORDIC for the slope angle. A start loads a 24-bit vector, folded onto the right
// half-plane, and 14 micro-rotations of three cycles each turn it onto the positive x axis while
// z sums the rotation angles. done marks the cycle, 43 cycles after the start, in which angle
// holds the result as a 16-bit binary angle.
module top_delay_cordic (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic signed [23:0] in_re,
  input  logic signed [23:0] in_im,
  output logic done,
  output logic [15:0] angle
);

  localparam int LAST_ITERATION = 13;

  logic signed [26:0] x;
  logic signed [26:0] y;
  logic [15:0] z;
  logic [3:0] iteration;
  logic busy;
  logic [1:0] phase;

  // Left half-plane folded onto the right
  logic in_negative;
  logic signed [26:0] load_x;
  logic signed [26:0] load_y;

  assign in_negative = in_re[23];
  assign load_x = in_negative ? -27'(in_re) : 27'(in_re);
  assign load_y = in_negative ? -27'(in_im) : 27'(in_im);

  // Micro-rotation
  // The shift and a 27-bit add do not fit one cycle, so each iteration takes three: we register
  // the shifted operands, then add the low halves and keep the carry, then add the high halves.
  // y changes its sign only in the last of these, so rotate_up holds over all three.
  localparam logic [1:0] SHIFT = 2'd0;
  localparam logic [1:0] ADD_LOW = 2'd1;
  localparam logic [1:0] ADD_HIGH = 2'd2;

  logic rotate_up;
  logic [15:0] step_angle;
  logic [26:0] x_term;
  logic [26:0] y_term;
  logic [15:0] z_term;

  assign rotate_up = y[26];

  always_comb begin
    case (iteration)
      4'd0: step_angle = 16'd8192;
      4'd1: step_angle = 16'd4836;
      4'd2: step_angle = 16'd2555;
      4'd3: step_angle = 16'd1297;
      4'd4: step_angle = 16'd651;
      4'd5: step_angle = 16'd326;
      4'd6: step_angle = 16'd163;
      4'd7: step_angle = 16'd81;
      4'd8: step_angle = 16'd41;
      4'd9: step_angle = 16'd20;
      4'd10: step_angle = 16'd10;
      4'd11: step_angle = 16'd5;
      4'd12: step_angle = 16'd3;
      default: step_angle = 16'd1;
    endcase
  end

  // The shifts stay in their own signals, because an unsigned operand anywhere in the
  // expression would make them logical shifts.
  logic signed [26:0] x_shifted;
  logic signed [26:0] y_shifted;

  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;

  always_ff @(posedge clk) begin
    if (phase == SHIFT) begin
      x_term <= y_shifted ^ {27{rotate_up}};
      y_term <= x_shifted ^ {27{!rotate_up}};
      z_term <= step_angle ^ {16{rotate_up}};
    end
  end

  // A subtract uses the inverted operand, and its carry in enters through an extra low bit
  // that is 1 on the left operand.
  logic [15:0] x_low_sum;
  logic [15:0] y_low_sum;
  logic [9:0] z_low_sum;
  logic x_carry;
  logic y_carry;
  logic z_carry;

  assign x_low_sum = {1'b0, x[13:0], 1'b1} + {1'b0, x_term[13:0], rotate_up};
  assign y_low_sum = {1'b0, y[13:0], 1'b1} + {1'b0, y_term[13:0], !rotate_up};
  assign z_low_sum = {1'b0, z[7:0], 1'b1} + {1'b0, z_term[7:0], rotate_up};

  always_ff @(posedge clk) begin
    if (phase == ADD_LOW) begin
      x_carry <= x_low_sum[15];
      y_carry <= y_low_sum[15];
      z_carry <= z_low_sum[9];
    end
  end

  logic [13:0] x_high_sum;
  logic [13:0] y_high_sum;
  logic [8:0] z_high_sum;

  assign x_high_sum = {x[26:14], 1'b1} + {x_term[26:14], x_carry};
  assign y_high_sum = {y[26:14], 1'b1} + {y_term[26:14], y_carry};
  assign z_high_sum = {z[15:8], 1'b1} + {z_term[15:8], z_carry};

  always_ff @(posedge clk) begin
    if (start) begin
      x <= load_x;
      y <= load_y;
      z <= {in_negative, 15'd0};
    end else if (busy && phase == ADD_LOW) begin
      x[13:0] <= x_low_sum[14:1];
      y[13:0] <= y_low_sum[14:1];
      z[7:0] <= z_low_sum[8:1];
    end else if (busy && phase == ADD_HIGH) begin
      x[26:14] <= x_high_sum[13:1];
      y[26:14] <= y_high_sum[13:1];
      z[15:8] <= z_high_sum[8:1];
    end
  end

  // Sequence
  logic last_add;

  assign last_add = busy && phase == ADD_HIGH && iteration == 4'(LAST_ITERATION);

  always_ff @(posedge clk) begin
    if (start) begin
      iteration <= 4'd0;
    end else if (busy && phase == ADD_HIGH) begin
      iteration <= iteration + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      phase <= SHIFT;
      done <= 1'b0;
    end else begin
      busy <= start || (busy && !last_add);
      done <= !start && last_add;
      if (start || phase == ADD_HIGH) begin
        phase <= SHIFT;
      end else if (busy) begin
        phase <= phase + 2'd1;
      end
    end
  end

  assign angle = z;

endmodule
