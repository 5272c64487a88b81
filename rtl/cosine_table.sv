// ============================================================================
// cosine_table.sv : COS(m) from the quarter-wave table
// ============================================================================
module cosine_table (
  input  logic [6:0]         phase,
  output logic signed [11:0] value
);

  logic [5:0]  offset;
  logic        upper_half;
  logic [5:0]  index;
  logic        negative;
  logic [10:0] magnitude;

  // Fold onto the first quarter
  assign offset     = phase[5:0];
  assign upper_half = offset[5] & (offset[4:0] != 5'd0);
  assign index      = upper_half ? 6'd0 - offset : offset;
  assign negative   = phase[6] ^ upper_half;

  // Q(m) = round(2047 cos(pi m / 64)), m = 0 to 32
  always_comb begin
    case (index)
      6'd0:    magnitude = 11'd2047;
      6'd1:    magnitude = 11'd2045;
      6'd2:    magnitude = 11'd2037;
      6'd3:    magnitude = 11'd2025;
      6'd4:    magnitude = 11'd2008;
      6'd5:    magnitude = 11'd1986;
      6'd6:    magnitude = 11'd1959;
      6'd7:    magnitude = 11'd1927;
      6'd8:    magnitude = 11'd1891;
      6'd9:    magnitude = 11'd1850;
      6'd10:   magnitude = 11'd1805;
      6'd11:   magnitude = 11'd1756;
      6'd12:   magnitude = 11'd1702;
      6'd13:   magnitude = 11'd1644;
      6'd14:   magnitude = 11'd1582;
      6'd15:   magnitude = 11'd1517;
      6'd16:   magnitude = 11'd1447;
      6'd17:   magnitude = 11'd1375;
      6'd18:   magnitude = 11'd1299;
      6'd19:   magnitude = 11'd1219;
      6'd20:   magnitude = 11'd1137;
      6'd21:   magnitude = 11'd1052;
      6'd22:   magnitude = 11'd965;
      6'd23:   magnitude = 11'd875;
      6'd24:   magnitude = 11'd783;
      6'd25:   magnitude = 11'd690;
      6'd26:   magnitude = 11'd594;
      6'd27:   magnitude = 11'd497;
      6'd28:   magnitude = 11'd399;
      6'd29:   magnitude = 11'd300;
      6'd30:   magnitude = 11'd201;
      6'd31:   magnitude = 11'd100;
      default: magnitude = 11'd0;
    endcase
  end

  assign value = negative ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});

endmodule
