// Four shift groups, one register on each chain
module aralia_src (pix_clk, pix_rst_n, s_axis_tdata, s_axis_tvalid, s_axis_tready, s_axis_tlast,
    s_axis_tuser, m_axis_tdata, m_axis_tvalid, m_axis_tready, hclk, hresetn, hsel, haddr, htrans,
    hwrite, hsize, hwdata, hready, hrdata, hreadyout, hresp, irq, test_clk, test_mode, scan_en,
    scan_in, scan_out);
 input pix_clk;
 input pix_rst_n;
 input [7:0] s_axis_tdata;
 input s_axis_tvalid;
 output s_axis_tready;
 input s_axis_tlast;
 input [1:0] s_axis_tuser;
 output [63:0] m_axis_tdata;
 output m_axis_tvalid;
 input m_axis_tready;
 input hclk;
 input hresetn;
 input hsel;
 input [11:0] haddr;
 input [1:0] htrans;
 input hwrite;
 input [2:0] hsize;
 input [31:0] hwdata;
 input hready;
 output [31:0] hrdata;
 output hreadyout;
 output hresp;
 output irq;
 input test_clk;
 input test_mode;
 input scan_en;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire pix_root;
 wire fabric_root;
 wire gates_open;
 wire enable;
 wire reset_n;
 wire [3:0] group_clk;
 wire fabric_clk;
 wire [7:0] chain_q;

 sg13g2_mux2_2 \u_clock.u_pix_mux.u_cell  (.A0(pix_clk), .A1(test_clk), .S(test_mode), .X(pix_root));
 sg13g2_mux2_2 \u_clock.u_fabric_mux.u_cell  (.A0(hclk), .A1(test_clk), .S(test_mode), .X(fabric_root));
 sg13g2_nand2_1 gates_open_nand (.A(test_mode), .B(scan_en), .Y(gates_open));
 sg13g2_tiehi enable_tie (.L_HI(enable));
 sg13g2_buf_4 reset_buffer (.A(pix_rst_n), .X(reset_n));
 sg13g2_slgcp_1 \u_clock.g_group[0].u_gate.u_cell  (.CLK(pix_root), .GATE(enable), .SCE(gates_open), .GCLK(group_clk[0]));
 sg13g2_slgcp_1 \u_clock.g_group[1].u_gate.u_cell  (.CLK(pix_root), .GATE(enable), .SCE(gates_open), .GCLK(group_clk[1]));
 sg13g2_slgcp_1 \u_clock.g_group[2].u_gate.u_cell  (.CLK(pix_root), .GATE(enable), .SCE(gates_open), .GCLK(group_clk[2]));
 sg13g2_slgcp_1 \u_clock.g_group[3].u_gate.u_cell  (.CLK(pix_root), .GATE(enable), .SCE(gates_open), .GCLK(group_clk[3]));
 sg13g2_slgcp_1 \u_clock.u_fabric_gate.u_cell  (.CLK(fabric_root), .GATE(enable), .SCE(gates_open), .GCLK(fabric_clk));
 sg13g2_sdfrbpq_1 \chain_q[0]$_DFF_P_  (.CLK(group_clk[0]), .D(scan_out[0]), .RESET_B(reset_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(chain_q[0]));
 sg13g2_buf_2 scan_out_buffer_0 (.A(chain_q[0]), .X(scan_out[0]));
 sg13g2_sdfrbpq_1 \chain_q[1]$_DFF_P_  (.CLK(group_clk[0]), .D(scan_out[1]), .RESET_B(reset_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(chain_q[1]));
 sg13g2_buf_2 scan_out_buffer_1 (.A(chain_q[1]), .X(scan_out[1]));
 sg13g2_sdfrbpq_1 \chain_q[2]$_DFF_P_  (.CLK(group_clk[1]), .D(scan_out[2]), .RESET_B(reset_n), .SCD(scan_in[2]), .SCE(scan_en), .Q(chain_q[2]));
 sg13g2_buf_2 scan_out_buffer_2 (.A(chain_q[2]), .X(scan_out[2]));
 sg13g2_sdfrbpq_1 \chain_q[3]$_DFF_P_  (.CLK(group_clk[1]), .D(scan_out[3]), .RESET_B(reset_n), .SCD(scan_in[3]), .SCE(scan_en), .Q(chain_q[3]));
 sg13g2_buf_2 scan_out_buffer_3 (.A(chain_q[3]), .X(scan_out[3]));
 sg13g2_sdfrbpq_1 \chain_q[4]$_DFF_P_  (.CLK(group_clk[2]), .D(scan_out[4]), .RESET_B(reset_n), .SCD(scan_in[4]), .SCE(scan_en), .Q(chain_q[4]));
 sg13g2_buf_2 scan_out_buffer_4 (.A(chain_q[4]), .X(scan_out[4]));
 sg13g2_sdfrbpq_1 \chain_q[5]$_DFF_P_  (.CLK(group_clk[2]), .D(scan_out[5]), .RESET_B(reset_n), .SCD(scan_in[5]), .SCE(scan_en), .Q(chain_q[5]));
 sg13g2_buf_2 scan_out_buffer_5 (.A(chain_q[5]), .X(scan_out[5]));
 sg13g2_sdfrbpq_1 \chain_q[6]$_DFF_P_  (.CLK(group_clk[3]), .D(scan_out[6]), .RESET_B(reset_n), .SCD(scan_in[6]), .SCE(scan_en), .Q(chain_q[6]));
 sg13g2_buf_2 scan_out_buffer_6 (.A(chain_q[6]), .X(scan_out[6]));
 sg13g2_sdfrbpq_1 \chain_q[7]$_DFF_P_  (.CLK(fabric_clk), .D(scan_out[7]), .RESET_B(reset_n), .SCD(scan_in[7]), .SCE(scan_en), .Q(chain_q[7]));
 sg13g2_buf_2 scan_out_buffer_7 (.A(chain_q[7]), .X(scan_out[7]));
endmodule
