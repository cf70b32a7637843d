// Cosine and sine of a table point, angle (index + 1/2) 2 pi / 256.
module trl_lookup (
  input  logic [7:0]  index,
  output logic [11:0] cosine,
  output logic [11:0] sine
);

  // round(2047 sin((m + 1/2) 2 pi / 256)), first quadrant
  function automatic logic [10:0] quarter(input logic [5:0] m);
    case (m)
      6'd0: quarter = 11'd25;
      6'd1: quarter = 11'd75;
      6'd2: quarter = 11'd126;
      6'd3: quarter = 11'd176;
      6'd4: quarter = 11'd226;
      6'd5: quarter = 11'd275;
      6'd6: quarter = 11'd325;
      6'd7: quarter = 11'd375;
      6'd8: quarter = 11'd424;
      6'd9: quarter = 11'd473;
      6'd10: quarter = 11'd522;
      6'd11: quarter = 11'd570;
      6'd12: quarter = 11'd618;
      6'd13: quarter = 11'd666;
      6'd14: quarter = 11'd713;
      6'd15: quarter = 11'd760;
      6'd16: quarter = 11'd807;
      6'd17: quarter = 11'd852;
      6'd18: quarter = 11'd898;
      6'd19: quarter = 11'd943;
      6'd20: quarter = 11'd987;
      6'd21: quarter = 11'd1031;
      6'd22: quarter = 11'd1074;
      6'd23: quarter = 11'd1116;
      6'd24: quarter = 11'd1158;
      6'd25: quarter = 11'd1199;
      6'd26: quarter = 11'd1239;
      6'd27: quarter = 11'd1279;
      6'd28: quarter = 11'd1318;
      6'd29: quarter = 11'd1356;
      6'd30: quarter = 11'd1393;
      6'd31: quarter = 11'd1430;
      6'd32: quarter = 11'd1465;
      6'd33: quarter = 11'd1500;
      6'd34: quarter = 11'd1533;
      6'd35: quarter = 11'd1566;
      6'd36: quarter = 11'd1598;
      6'd37: quarter = 11'd1629;
      6'd38: quarter = 11'd1659;
      6'd39: quarter = 11'd1688;
      6'd40: quarter = 11'd1716;
      6'd41: quarter = 11'd1743;
      6'd42: quarter = 11'd1769;
      6'd43: quarter = 11'd1793;
      6'd44: quarter = 11'd1817;
      6'd45: quarter = 11'd1840;
      6'd46: quarter = 11'd1861;
      6'd47: quarter = 11'd1881;
      6'd48: quarter = 11'd1901;
      6'd49: quarter = 11'd1919;
      6'd50: quarter = 11'd1936;
      6'd51: quarter = 11'd1951;
      6'd52: quarter = 11'd1966;
      6'd53: quarter = 11'd1979;
      6'd54: quarter = 11'd1992;
      6'd55: quarter = 11'd2003;
      6'd56: quarter = 11'd2012;
      6'd57: quarter = 11'd2021;
      6'd58: quarter = 11'd2028;
      6'd59: quarter = 11'd2035;
      6'd60: quarter = 11'd2039;
      6'd61: quarter = 11'd2043;
      6'd62: quarter = 11'd2046;
      6'd63: quarter = 11'd2047;
      default: quarter = 11'd0;
    endcase
  endfunction

  logic [1:0]  quadrant;
  logic [10:0] direct_entry;
  logic [10:0] mirror_entry;
  logic [10:0] sine_entry;
  logic [10:0] cosine_entry;
  logic        sine_negative;
  logic        cosine_negative;

  // Both quarter-table reads start from the low index bits, and the
  // quadrant bits, the last of a sum to settle, only choose between them.
  assign quadrant     = index[7:6];
  assign direct_entry = quarter(index[5:0]);
  assign mirror_entry = quarter(~index[5:0]);
  assign sine_entry   = quadrant[0] ? mirror_entry : direct_entry;
  assign cosine_entry = quadrant[0] ? direct_entry : mirror_entry;

  // Negative values are the one's complement of the entry, so no adder is
  // needed and the range stays within 12 bits.
  assign sine_negative   = quadrant[1];
  assign cosine_negative = quadrant[1] ^ quadrant[0];
  assign sine            = {1'b0, sine_entry} ^ {12{sine_negative}};
  assign cosine          = {1'b0, cosine_entry} ^ {12{cosine_negative}};

endmodule
