// ----------------------------------------------------------------------------
// rule_evaluator.sv : limit banks, record checks and violation output
// ----------------------------------------------------------------------------

module rule_evaluator
  import aralia_pkg::*;
#(
  parameter int K = 10
) (
  input  logic           clk,
  input  logic [14:0]    fifo_entry_clk,   // shift-group clock of each FIFO entry
  input  logic           rst_n,
  input  logic           scan_enable,

  input  limits_t        shadow,
  input  logic           swath_start,
  // verilator lint_off UNUSEDSIGNAL
  // Only the parity of the swath number selects a bank.
  input  logic [7:0]     swath_number,
  // verilator lint_on UNUSEDSIGNAL
  input  closed_branch_t closed,

  output logic [63:0]    m_axis_tdata,
  output logic           m_axis_tvalid,
  input  logic           m_axis_tready,

  output logic           record_written,
  output logic           record_dropped
);

  localparam int RECORD_BITS = 58;

  // --------------------------------------------------------------------------
  // Limit banks
  // --------------------------------------------------------------------------
  limits_t bank_limits [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic    bank_clk;
    limits_t bank_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (swath_start & (swath_number[0] == 1'(b))),
      .test_enable (scan_enable),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_q <= '0;
      end else begin
        bank_q <= shadow;
      end
    end

    assign bank_limits[b] = bank_q;
  end

  // --------------------------------------------------------------------------
  // Limits of the record's class
  // --------------------------------------------------------------------------
  limits_t     bank;
  logic [3:0]  min_width;
  logic [11:0] min_spur;
  logic [11:0] min_break;

  assign bank = bank_limits[closed.swath[0]];

  always_comb begin
    if (closed.conductor) begin
      min_width = bank.cond_width;
      min_spur  = bank.cond_spur;
      min_break = bank.cond_break;
    end else begin
      min_width = bank.space_width;
      min_spur  = bank.space_spur;
      min_break = bank.space_break;
    end
  end

  // --------------------------------------------------------------------------
  // Rules
  // --------------------------------------------------------------------------
  // A zero limit disables its rule without a separate test, since no field
  // is below zero. The mask bit is only reported, because an end inside the
  // reference mask already carries no endpoint weight.
  logic [4:0] width;
  logic       free_ends;
  logic       width_broken;
  logic       spur_broken;
  logic       break_broken;
  logic       violation;

  // Width codes above K belong to branches marked everywhere, and the top
  // code stands for a marked layer too large to hold, so it breaks no limit.
  always_comb begin
    if (closed.min_layer == 4'd15) begin
      width = 5'd15;
    end else if (closed.min_layer > 4'(K)) begin
      width = {1'b0, closed.min_layer} - 5'(K);
    end else begin
      width = {1'b0, closed.min_layer} + 5'd1;
    end
  end

  assign free_ends    = ~closed.at_edge;
  assign width_broken = (width < {1'b0, min_width});
  assign spur_broken  = free_ends & (closed.endpoints == 2'd1) & (closed.length < min_spur);
  assign break_broken = free_ends & closed.endpoints[1] & (closed.length < min_break);
  assign violation    = closed.valid & ~closed.overflow & (width_broken | spur_broken | break_broken);

  // --------------------------------------------------------------------------
  // Violation record register
  // --------------------------------------------------------------------------
  // The zero bits of the record format are not stored.
  logic [RECORD_BITS-1:0] record_q;
  logic                   record_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid_q <= 1'b0;
      record_q       <= '0;
    end else begin
      record_valid_q <= violation;
      record_q       <= {break_broken,
                         spur_broken,
                         width_broken,
                         closed.at_edge,
                         closed.mask,
                         closed.conductor,
                         closed.endpoints,
                         width[3:0],
                         closed.length,
                         closed.swath,
                         closed.line,
                         closed.column};
    end
  end

  // --------------------------------------------------------------------------
  // Violation FIFO
  // --------------------------------------------------------------------------
  logic                   push;
  logic                   full;
  logic [RECORD_BITS-1:0] out_word;
  violation_t             out_record;

  assign push = record_valid_q & ~full;

  violation_fifo #(
    .BITS (RECORD_BITS)
  ) u_fifo (
    .clk              (clk),
    .entry_source_clk (fifo_entry_clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .push        (push),
    .push_word   (record_q),
    .full        (full),
    .out_word    (out_word),
    .out_valid   (m_axis_tvalid),
    .out_ready   (m_axis_tready)
  );

  always_comb begin
    out_record            = '0;
    out_record.column     = out_word[9:0];
    out_record.line       = out_word[25:10];
    out_record.swath      = out_word[33:26];
    out_record.length     = out_word[45:34];
    out_record.width      = out_word[49:46];
    out_record.endpoints  = out_word[51:50];
    out_record.conductor  = out_word[52];
    out_record.mask       = out_word[53];
    out_record.at_edge    = out_word[54];
    out_record.rule_width = out_word[55];
    out_record.rule_spur  = out_word[56];
    out_record.rule_break = out_word[57];
  end

  assign m_axis_tdata = out_record;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_written <= 1'b0;
      record_dropped <= 1'b0;
    end else begin
      record_written <= push;
      record_dropped <= record_valid_q & full;
    end
  end

endmodule
