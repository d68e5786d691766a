// ----------------------------------------------------------------------------
// sram_2p.sv : two-port SRAM wrapper, write on A, read on B
// ----------------------------------------------------------------------------

module sram_2p
  import aralia_pkg::*;
#(
  parameter int WORDS = 512,
  parameter int BITS  = 32,
  localparam int ADDRESS_BITS = $clog2(WORDS)
) (
  input  logic                    clk,
  input  logic                    rst_n,           // assertions only
  input  logic                    hold_off,        // scan shift: no access

  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [BITS-1:0]         write_data,

  input  logic                    read_enable,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [BITS-1:0]         read_data,

  input  bist_cmd_t               bist
);

  // Port enables
  logic in_range;
  logic a_men;
  logic b_men;
  logic a_bist_men;
  logic b_bist_men;

  assign in_range   = (32'(bist.address) < WORDS);
  assign a_men      = write_enable & ~hold_off;
  assign b_men      = read_enable & ~hold_off;
  assign a_bist_men = bist.write & in_range & ~hold_off;
  assign b_bist_men = bist.read & in_range & ~hold_off;

  // No word read and written in one cycle, once out of reset
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(a_men && b_men && (write_address == read_address)));
      assert (!(a_bist_men && b_bist_men));
    end
  end

  // Macro by size. Port A only writes, so its read data is left open.
  /* verilator lint_off PINCONNECTEMPTY */
  generate
    if (WORDS == 512 && BITS == 32) begin : g_512x32
      RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (a_men),
        .A_WEN       (a_men),
        .A_REN       (1'b0),
        .A_ADDR      (write_address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (),
        .A_BM        ({BITS{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist.enable),
        .A_BIST_MEN  (a_bist_men),
        .A_BIST_WEN  (a_bist_men),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (bist.address[ADDRESS_BITS-1:0]),
        .A_BIST_DIN  ({BITS{bist.data}}),
        .A_BIST_BM   ({BITS{1'b1}}),
        .B_CLK       (clk),
        .B_MEN       (b_men),
        .B_WEN       (1'b0),
        .B_REN       (b_men),
        .B_ADDR      (read_address),
        .B_DIN       ({BITS{1'b0}}),
        .B_DLY       (1'b1),
        .B_DOUT      (read_data),
        .B_BM        ({BITS{1'b0}}),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (bist.enable),
        .B_BIST_MEN  (b_bist_men),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (b_bist_men),
        .B_BIST_ADDR (bist.address[ADDRESS_BITS-1:0]),
        .B_BIST_DIN  ({BITS{1'b0}}),
        .B_BIST_BM   ({BITS{1'b0}})
      );
    end else if (WORDS == 512 && BITS == 16) begin : g_512x16
      RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (a_men),
        .A_WEN       (a_men),
        .A_REN       (1'b0),
        .A_ADDR      (write_address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (),
        .A_BM        ({BITS{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist.enable),
        .A_BIST_MEN  (a_bist_men),
        .A_BIST_WEN  (a_bist_men),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (bist.address[ADDRESS_BITS-1:0]),
        .A_BIST_DIN  ({BITS{bist.data}}),
        .A_BIST_BM   ({BITS{1'b1}}),
        .B_CLK       (clk),
        .B_MEN       (b_men),
        .B_WEN       (1'b0),
        .B_REN       (b_men),
        .B_ADDR      (read_address),
        .B_DIN       ({BITS{1'b0}}),
        .B_DLY       (1'b1),
        .B_DOUT      (read_data),
        .B_BM        ({BITS{1'b0}}),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (bist.enable),
        .B_BIST_MEN  (b_bist_men),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (b_bist_men),
        .B_BIST_ADDR (bist.address[ADDRESS_BITS-1:0]),
        .B_BIST_DIN  ({BITS{1'b0}}),
        .B_BIST_BM   ({BITS{1'b0}})
      );
    end else begin : g_256x32
      RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (a_men),
        .A_WEN       (a_men),
        .A_REN       (1'b0),
        .A_ADDR      (write_address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (),
        .A_BM        ({BITS{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist.enable),
        .A_BIST_MEN  (a_bist_men),
        .A_BIST_WEN  (a_bist_men),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (bist.address[ADDRESS_BITS-1:0]),
        .A_BIST_DIN  ({BITS{bist.data}}),
        .A_BIST_BM   ({BITS{1'b1}}),
        .B_CLK       (clk),
        .B_MEN       (b_men),
        .B_WEN       (1'b0),
        .B_REN       (b_men),
        .B_ADDR      (read_address),
        .B_DIN       ({BITS{1'b0}}),
        .B_DLY       (1'b1),
        .B_DOUT      (read_data),
        .B_BM        ({BITS{1'b0}}),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (bist.enable),
        .B_BIST_MEN  (b_bist_men),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (b_bist_men),
        .B_BIST_ADDR (bist.address[ADDRESS_BITS-1:0]),
        .B_BIST_DIN  ({BITS{1'b0}}),
        .B_BIST_BM   ({BITS{1'b0}})
      );
    end
  endgenerate
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
