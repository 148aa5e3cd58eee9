// Sine of k * pi / 64 for k = angle and k = 32 - angle, in 1.14 format
module sa_quarter_wave (
  input  logic [4:0]  angle,
  output logic [14:0] rising,
  output logic [14:0] falling
);

  function automatic logic [14:0] quarter_wave(input logic [5:0] k);
    case (k)
      6'd0: quarter_wave = 15'd0;
      6'd1: quarter_wave = 15'd804;
      6'd2: quarter_wave = 15'd1606;
      6'd3: quarter_wave = 15'd2404;
      6'd4: quarter_wave = 15'd3196;
      6'd5: quarter_wave = 15'd3981;
      6'd6: quarter_wave = 15'd4756;
      6'd7: quarter_wave = 15'd5520;
      6'd8: quarter_wave = 15'd6270;
      6'd9: quarter_wave = 15'd7005;
      6'd10: quarter_wave = 15'd7723;
      6'd11: quarter_wave = 15'd8423;
      6'd12: quarter_wave = 15'd9102;
      6'd13: quarter_wave = 15'd9760;
      6'd14: quarter_wave = 15'd10394;
      6'd15: quarter_wave = 15'd11003;
      6'd16: quarter_wave = 15'd11585;
      6'd17: quarter_wave = 15'd12140;
      6'd18: quarter_wave = 15'd12665;
      6'd19: quarter_wave = 15'd13160;
      6'd20: quarter_wave = 15'd13623;
      6'd21: quarter_wave = 15'd14053;
      6'd22: quarter_wave = 15'd14449;
      6'd23: quarter_wave = 15'd14811;
      6'd24: quarter_wave = 15'd15137;
      6'd25: quarter_wave = 15'd15426;
      6'd26: quarter_wave = 15'd15679;
      6'd27: quarter_wave = 15'd15893;
      6'd28: quarter_wave = 15'd16069;
      6'd29: quarter_wave = 15'd16207;
      6'd30: quarter_wave = 15'd16305;
      6'd31: quarter_wave = 15'd16364;
      6'd32: quarter_wave = 15'd16384;
      default: quarter_wave = 15'd0;
    endcase
  endfunction

  assign rising = quarter_wave({1'b0, angle});
  assign falling = quarter_wave(6'd32 - {1'b0, angle});

endmodule
