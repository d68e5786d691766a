// ----------------------------------------------------------------------------
// mbist_checker.sv : read data compare for one SRAM
// ----------------------------------------------------------------------------

module mbist_checker #(
  parameter int BITS  = 32,
  parameter int WORDS = 512
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            check_valid,
  input  logic            check_data,
  input  logic            clear_fail,
  input  logic [8:0]      check_address,
  input  logic [BITS-1:0] read_q,
  output logic            fail
);

  logic in_range;
  logic mismatch;
  logic fail_q;

  assign in_range = (32'(check_address) < WORDS);
  assign mismatch = (read_q != {BITS{check_data}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_q <= 1'b0;
    end else if (clear_fail) begin
      fail_q <= 1'b0;
    end else if (check_valid && in_range && mismatch) begin
      fail_q <= 1'b1;
    end
  end

  assign fail = fail_q;

endmodule
