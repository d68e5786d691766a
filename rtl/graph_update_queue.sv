// ----------------------------------------------------------------------------
// graph_update_queue.sv : record update queue of one class
// ----------------------------------------------------------------------------

module graph_update_queue #(
  parameter  int WIDTH      = 38,
  parameter  int DEPTH      = 4,
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [1:0]            push_count,    // entries taken this cycle, first before second
  input  logic [WIDTH-1:0]      first_data,
  input  logic [WIDTH-1:0]      second_data,

  input  logic                  pop,
  output logic [WIDTH-1:0]      head,
  output logic [COUNT_BITS-1:0] count
);

  logic [WIDTH-1:0]      entries      [DEPTH];
  logic [WIDTH-1:0]      entries_next [DEPTH];
  logic [COUNT_BITS-1:0] kept;

  assign head = entries[0];
  assign kept = count - COUNT_BITS'(pop);

  // Shift on pop, append behind the kept entries
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pop && i < DEPTH - 1) begin
        entries_next[i] = entries[i + 1];
      end else begin
        entries_next[i] = entries[i];
      end
      if (push_count != 2'd0 && i == int'(kept)) begin
        entries_next[i] = first_data;
      end
      if (push_count == 2'd2 && i == int'(kept) + 1) begin
        entries_next[i] = second_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    entries <= entries_next;
  end

  // The label stage reserves room before it pushes. The checks wait for the
  // end of reset, since the bench starts from a random state.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= kept + COUNT_BITS'(push_count);
      assert (int'(kept) + int'(push_count) <= DEPTH);
      assert (!pop || count != '0);
    end
  end

endmodule
