// ----------------------------------------------------------------------------
// shift_tb.sv : random pattern through every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module shift_tb;

  localparam real TEST_PERIOD = 10.0;
  localparam int  CHAINS      = 8;
  localparam int  GROUPS      = 4;
  localparam int  EXTRA_BITS  = 100;

  logic        pix_clk  = 1'b0;
  logic        hclk     = 1'b0;
  logic        test_clk = 1'b0;
  logic        pix_rst_n = 1'b0;
  logic        hresetn   = 1'b0;

  logic [7:0]  s_axis_tdata  = 8'd0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tlast  = 1'b0;
  logic [1:0]  s_axis_tuser  = 2'd0;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;

  logic        hsel   = 1'b0;
  logic [11:0] haddr  = 12'd0;
  logic [1:0]  htrans = 2'd0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize  = 3'd2;
  logic [31:0] hwdata = 32'd0;
  logic        hready = 1'b1;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;

  logic        test_mode = 1'b1;
  logic        scan_en   = 1'b0;
  logic [7:0]  scan_in   = 8'd0;
  logic [7:0]  scan_out;

  aralia_src dut (.*);

  always #(TEST_PERIOD / 2) test_clk = ~test_clk;

  // --------------------------------------------------------------------------
  // Chain lengths
  // --------------------------------------------------------------------------
  int length [CHAINS];
  int longest = 0;

  initial begin
    foreach (length[c]) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) || length[c] < 1) begin
        $display("shift: FAIL no length given for chain %0d", c);
        $fatal(1, "shift: chain lengths missing");
      end
      longest = (length[c] > longest) ? length[c] : longest;
    end
  end

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------
  // Chains 2g and 2g+1 shift on the test_clk edges where the phase counter,
  // cleared while scan_en is low, reads g. Each chain's input changes and its
  // output is sampled on the falling edge ahead of its group's rising edge.
  bit pattern     [CHAINS][$];
  int compared    [CHAINS];
  int wrong       [CHAINS];
  int first_wrong [CHAINS];
  int failures    = 0;

  initial begin
    int   shifts;
    int   group;
    int   shift;
    logic expected;

    foreach (first_wrong[c]) begin
      first_wrong[c] = -1;
    end

    // Resets from the ports in test mode clear the chains' control state
    // while scan_en is low, and the phase counter clears.
    repeat (4) @(negedge test_clk);
    pix_rst_n = 1'b1;
    hresetn   = 1'b1;
    @(negedge test_clk);
    scan_en = 1'b1;

    shifts = longest + EXTRA_BITS;
    for (int edge_index = 0; edge_index < GROUPS * shifts; edge_index++) begin
      group = edge_index % GROUPS;
      shift = edge_index / GROUPS;
      for (int c = 2 * group; c < 2 * group + 2; c++) begin
        if (shift >= length[c]) begin
          expected = pattern[c][shift - length[c]];
          compared[c]++;
          if (scan_out[c] !== expected) begin
            wrong[c]++;
            if (first_wrong[c] < 0) begin
              first_wrong[c] = shift;
            end
          end
        end
        pattern[c].push_back(1'($urandom()));
        scan_in[c] = pattern[c][shift];
      end
      @(posedge test_clk);
      @(negedge test_clk);
    end

    foreach (length[c]) begin
      $display("shift: chain %0d group %0d length %5d: %5d bits compared, %0d wrong%s", c, c / 2,
               length[c], compared[c], wrong[c],
               (wrong[c] != 0) ? $sformatf(", first after shift %0d", first_wrong[c]) : "");
      if (wrong[c] != 0 || compared[c] < EXTRA_BITS) begin
        failures++;
      end
    end
    if (failures != 0) begin
      $display("shift: FAIL %0d of %0d chains", failures, CHAINS);
      $error("shift: scan_out differs from the pattern shifted in");
    end else begin
      $display("shift: pass, %0d chains, %0d shifts of each group", CHAINS, shifts);
    end
    $finish;
  end

endmodule
