// ----------------------------------------------------------------------------
// clock_control.sv : clock muxes, shift-group gates, reset synchronizers
// ----------------------------------------------------------------------------

module clock_control #(
  parameter int FABRIC_GROUP = 3
) (
  input  logic       pix_clk,
  input  logic       hclk,
  input  logic       test_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       pix_rst_n,
  input  logic       hresetn,
  output logic       ram_clk,
  output logic [3:0] group_clk,
  output logic       fabric_clk,
  output logic       pix_reset_n,
  output logic       fabric_reset_n,
  output logic       ram_hold_off
);

  localparam int GROUPS = 4;

  logic              pix_root;
  logic              fabric_root;
  logic              shift_mode;
  logic              gates_open;
  logic [1:0]        phase_q;
  logic [GROUPS-1:0] phase_open;

  // Clock selection
  clock_mux u_pix_mux (
    .clk0   (pix_clk),
    .clk1   (test_clk),
    .select (test_mode),
    .clk    (pix_root)
  );

  clock_mux u_fabric_mux (
    .clk0   (hclk),
    .clk1   (test_clk),
    .select (test_mode),
    .clk    (fabric_root)
  );

  assign ram_clk = pix_root;

  // Shift phase counter
  always_ff @(posedge test_clk) begin
    if (!scan_en) begin
      phase_q <= 2'd0;
    end else begin
      phase_q <= phase_q + 2'd1;
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      phase_open[g] = (phase_q == 2'(g));
    end
  end

  // Group clock gates
  // The test enable pin keeps every gate open outside shift, so the phase
  // decode only steers the gates while the chains shift.
  assign shift_mode   = test_mode & scan_en;
  assign gates_open   = ~shift_mode;
  assign ram_hold_off = shift_mode;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    clock_gate u_gate (
      .clk         (pix_root),
      .enable      (phase_open[g]),
      .test_enable (gates_open),
      .gated_clk   (group_clk[g])
    );
  end

  clock_gate u_fabric_gate (
    .clk         (fabric_root),
    .enable      (phase_open[FABRIC_GROUP]),
    .test_enable (gates_open),
    .gated_clk   (fabric_clk)
  );

  // Reset synchronizers
  reset_sync u_pix_reset_sync (
    .clk       (pix_root),
    .rst_n_in  (pix_rst_n),
    .bypass    (test_mode),
    .rst_n_out (pix_reset_n)
  );

  reset_sync u_fabric_reset_sync (
    .clk       (fabric_root),
    .rst_n_in  (hresetn),
    .bypass    (test_mode),
    .rst_n_out (fabric_reset_n)
  );

endmodule
