// ----------------------------------------------------------------------------
// thin_rule.sv : deletion test of one thinning subiteration
// ----------------------------------------------------------------------------

module thin_rule #(
  parameter int SUBITERATION = 1
) (
  input  logic [3:0] sides,             // P2, P4, P6, P8 in bits 0 to 3
  input  logic [3:0] set_count,
  input  logic [2:0] transition_count,
  output logic       deletable
);

  logic north;
  logic east;
  logic south;
  logic west;
  logic count_ok;
  logic side_ok;

  assign north = sides[0];
  assign east  = sides[1];
  assign south = sides[2];
  assign west  = sides[3];

  assign count_ok = (set_count >= 4'd2) & (set_count <= 4'd6) & (transition_count == 3'd1);

  if (SUBITERATION == 1) begin : g_first
    assign side_ok = ~(north & east & south) & ~(east & south & west);
  end else begin : g_second
    assign side_ok = ~(north & east & west) & ~(north & south & west);
  end

  assign deletable = count_ok & side_ok;

endmodule
