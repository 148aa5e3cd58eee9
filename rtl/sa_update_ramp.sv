// Ramp factor R = W_128^e = C - jS for exponent e, from a quarter-wave sine table, registered
module sa_update_ramp (
  input  logic               clk,
  input  logic [6:0]         exponent,
  output logic signed [15:0] cos_value,
  output logic signed [15:0] sin_value
);

  // Quadrant symmetry
  logic [4:0]         angle;
  logic [14:0]        rising_magnitude;
  logic [14:0]        falling_magnitude;
  logic signed [15:0] rising;
  logic signed [15:0] falling;

  assign angle = exponent[4:0];

  sa_quarter_wave u_table (
    .angle(angle),
    .rising(rising_magnitude),
    .falling(falling_magnitude)
  );

  assign rising = 16'(rising_magnitude);
  assign falling = 16'(falling_magnitude);

  always_ff @(posedge clk) begin
    case (exponent[6:5])
      2'd0: begin
        cos_value <= falling;
        sin_value <= rising;
      end
      2'd1: begin
        cos_value <= -rising;
        sin_value <= falling;
      end
      2'd2: begin
        cos_value <= -falling;
        sin_value <= -rising;
      end
      default: begin
        cos_value <= rising;
        sin_value <= -falling;
      end
    endcase
  end

endmodule
