// ----------------------------------------------------------------------------
// reset_skew_tb.sv : commit met by a late hresetn at the request
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module reset_skew_tb;

  localparam real PIX_PERIOD    = 8.51;
  localparam real FABRIC_PERIOD = 10.0;
  localparam real RESET_LENGTH  = 8 * FABRIC_PERIOD;

  // A pix_clk edge inside the request pulse, which the late reset of the
  // request flop ends 0.2 ns after the launch edge
  localparam real PIX_LEAD   = 0.05;
  localparam real PULSE      = 0.2;
  localparam int  SETTLE     = 60;
  localparam int  ROUNDS     = 2;
  localparam real OFFSETS [ROUNDS] = '{-0.1, 0.1};

  localparam logic [11:0] REG_COND_WIDTH = 12'h010;
  localparam logic [11:0] REG_COMMIT     = 12'h030;

  localparam logic [3:0] KEPT_WIDTH      = 4'd5;
  localparam logic [3:0] COMMITTED_WIDTH = 4'd9;

  logic        pix_clk   = 1'b0;
  logic        hclk      = 1'b0;
  logic        test_clk  = 1'b0;
  logic        pix_rst_n = 1'b1;
  logic        hresetn   = 1'b1;

  logic [7:0]  s_axis_tdata  = 8'd0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tlast  = 1'b0;
  logic [1:0]  s_axis_tuser  = 2'd0;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;

  logic        hsel   = 1'b0;
  logic [11:0] haddr  = 12'd0;
  logic [1:0]  htrans = 2'd0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize  = 3'd2;
  logic [31:0] hwdata = 32'd0;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;

  logic        test_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic [7:0]  scan_in   = 8'd0;
  logic [7:0]  scan_out;

  aralia_src dut (.*);

  assign hready = hreadyout;

  // --------------------------------------------------------------------------
  // Probes
  // --------------------------------------------------------------------------
  // The netlist keeps the register names of the RTL as flat net names.
`ifdef NETLIST
  wire       config_req   = dut.\u_csr.u_config_sender.req ;
  wire [3:0] shadow_width = {dut.\u_csr.shadow[55] , dut.\u_csr.shadow[54] ,
                             dut.\u_csr.shadow[53] , dut.\u_csr.shadow[52] };
`else
  wire       config_req   = dut.u_csr.u_config_sender.req;
  wire [3:0] shadow_width = dut.u_csr.shadow.cond_width;
`endif

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // pix_align stretches one low phase of pix_clk so that its next rising edge
  // falls at that time. It is set two to three periods ahead.
  real pix_align = -1.0;

  always #(FABRIC_PERIOD / 2) hclk = ~hclk;

  initial begin
    forever begin
      if (pix_align >= $realtime + PIX_PERIOD / 2) begin
        #(pix_align - $realtime);
        pix_align = -1.0;
      end else begin
        #(PIX_PERIOD / 2);
      end
      pix_clk = 1'b1;
      #(PIX_PERIOD / 2);
      pix_clk = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------
  int failures = 0;

  function automatic void report(string text);
    failures++;
    $display("reset_skew: FAIL %s", text);
  endfunction

  // --------------------------------------------------------------------------
  // Bus
  // --------------------------------------------------------------------------
  // One write, address phase from a falling edge of hclk
  task automatic write_word(input logic [11:0] address, input logic [31:0] data);
    @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = address;
    hwrite = 1'b1;
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
    while (hreadyout !== 1'b1) @(negedge hclk);
  endtask

  task automatic settle();
    repeat (SETTLE) @(negedge hclk);
  endtask

  // --------------------------------------------------------------------------
  // Rounds
  // --------------------------------------------------------------------------
  // COND_WIDTH 5 is committed, then 9 is written and committed, and hresetn
  // alone falls at the given offset from the hclk edge that launches the
  // commit. The commit's address phase starts at falling edge N, so the
  // pending bit loads at N + 15 ns and the launch edge is N + 25 ns.
  task automatic round(input int number, input real offset);
    real launch;
    bit  emulate;
    bit  request_seen;
    bit  edge_inside;

    emulate = 1'b0;
`ifndef NETLIST
    // Zero-delay RTL resets the request with the staging registers, so the
    // request is forced high across the pix_clk edge and the send registers
    // to the reset staging values, as a reset that reaches the request flop
    // late leaves them.
    emulate = (offset < 0.0);
`endif

    @(negedge hclk);
    pix_rst_n = 1'b0;
    hresetn   = 1'b0;
    #(RESET_LENGTH);
    pix_rst_n = 1'b1;
    hresetn   = 1'b1;
    settle();
    write_word(REG_COND_WIDTH, 32'(KEPT_WIDTH));
    write_word(REG_COMMIT, 32'h1);
    settle();
    if (shadow_width !== KEPT_WIDTH) report($sformatf("round %0d: shadow cond_width %0d after the first commit, %0d expected", number, shadow_width, KEPT_WIDTH));
    write_word(REG_COND_WIDTH, 32'(COMMITTED_WIDTH));
    settle();

    // Commit, with pix_clk aligned to the launch edge
    @(negedge hclk);
    launch    = $realtime + 2.5 * FABRIC_PERIOD;
    pix_align = launch + PIX_LEAD;
    hsel      = 1'b1;
    htrans    = 2'b10;
    haddr     = REG_COMMIT;
    hwrite    = 1'b1;
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = 32'h1;
    fork
      begin
        #(launch + offset - $realtime);
        hresetn = 1'b0;
        #(RESET_LENGTH);
        hresetn = 1'b1;
      end
      begin
        #(launch - $realtime);
`ifndef NETLIST
        if (emulate) begin
          force dut.u_csr.u_config_sender.req = 1'b1;
          force dut.u_csr.send_q = '0;
        end
`endif
        #(PIX_LEAD * 0.8);
        request_seen = (config_req === 1'b1);
        edge_inside  = (pix_clk === 1'b0);
        #(PIX_LEAD * 0.4);
        edge_inside  = edge_inside && (pix_clk === 1'b1);
        #(PULSE - PIX_LEAD * 1.2);
`ifndef NETLIST
        if (emulate) begin
          release dut.u_csr.u_config_sender.req;
          release dut.u_csr.send_q;
        end
`endif
      end
    join
    if (!request_seen) report($sformatf("round %0d: the configuration request is not high at the launch edge", number));
    if (!edge_inside) report($sformatf("round %0d: no pix_clk edge %0.3f ns after the launch edge", number, PIX_LEAD));

    settle();
    if (shadow_width !== KEPT_WIDTH && shadow_width !== COMMITTED_WIDTH) begin
      report($sformatf("round %0d: hresetn %0.3f ns from the launch edge, shadow cond_width %0d, %0d or %0d expected",
                       number, offset, shadow_width, KEPT_WIDTH, COMMITTED_WIDTH));
    end else begin
      $display("reset_skew: round %0d, hresetn %0.3f ns from the launch edge%s, shadow cond_width %0d",
               number, offset, emulate ? ", request forced" : "", shadow_width);
    end
  endtask

  initial begin
    #(3.0);
    for (int r = 0; r < ROUNDS; r++) round(r, OFFSETS[r]);
    if (failures != 0) begin
      $display("reset_skew: FAIL %0d failures", failures);
      $error("reset_skew: the pixel side took a configuration that was not written");
    end else begin
      $display("reset_skew: pass, %0d rounds", ROUNDS);
    end
    $finish;
  end

endmodule
