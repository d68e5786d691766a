// ----------------------------------------------------------------------------
// violation_fifo.sv : 16-entry FIFO with a registered output
// ----------------------------------------------------------------------------

module violation_fifo #(
  parameter int BITS = 58
) (
  input  logic            clk,
  input  logic [14:0]     entry_source_clk,  // shift-group clock of each entry
  input  logic            rst_n,
  input  logic            scan_enable,

  input  logic            push,
  input  logic [BITS-1:0] push_word,
  output logic            full,

  output logic [BITS-1:0] out_word,
  output logic            out_valid,
  input  logic            out_ready
);

  // The output register holds the sixteenth entry
  localparam int DEPTH = 15;

  // --------------------------------------------------------------------------
  // Occupancy
  // --------------------------------------------------------------------------
  // A push while the output register is full always writes the entry at the
  // write pointer, so that no entry clock enable depends on out_ready. When
  // the output register empties in the same cycle and the storage is empty,
  // the word goes straight to the output and the entry is not counted.
  logic [3:0] write_pointer_q;
  logic [3:0] read_pointer_q;
  logic [3:0] stored_q;
  logic       storage_empty;
  logic       out_free;
  logic       load_from_storage;
  logic       push_to_out;
  logic       push_to_storage;
  logic       entry_write;

  assign storage_empty     = (stored_q == 4'd0);
  assign out_free          = ~out_valid | out_ready;
  assign load_from_storage = out_free & ~storage_empty;
  assign push_to_out       = push & storage_empty & out_free;
  assign push_to_storage   = push & ~push_to_out;
  assign entry_write       = push & out_valid;
  assign full              = (stored_q == 4'(DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= 4'd0;
      read_pointer_q  <= 4'd0;
      stored_q        <= 4'd0;
    end else begin
      if (push_to_storage) begin
        write_pointer_q <= (write_pointer_q == 4'(DEPTH - 1)) ? 4'd0 : write_pointer_q + 4'd1;
      end

      if (load_from_storage) begin
        read_pointer_q <= (read_pointer_q == 4'(DEPTH - 1)) ? 4'd0 : read_pointer_q + 4'd1;
      end

      if (push_to_storage && !load_from_storage) begin
        stored_q <= stored_q + 4'd1;
      end else if (load_from_storage && !push_to_storage) begin
        stored_q <= stored_q - 4'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------
  logic [BITS-1:0] entry_word [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic            entry_clk;
    logic [BITS-1:0] entry_q;

    clock_gate u_gate (
      .clk         (entry_source_clk[i]),
      .enable      (entry_write & (write_pointer_q == 4'(i))),
      .test_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_word;
    end

    assign entry_word[i] = entry_q;
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  // The read pointer stops at 14, so the head is an AND-OR over the 15
  // entries rather than an index past the end of the array.
  logic [BITS-1:0] head_word;

  always_comb begin
    head_word = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_word = head_word | (entry_word[i] & {BITS{read_pointer_q == 4'(i)}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_word  <= '0;
    end else begin
      out_valid <= load_from_storage | push_to_out | (out_valid & ~out_ready);

      if (load_from_storage) begin
        out_word <= head_word;
      end else if (push_to_out) begin
        out_word <= push_word;
      end
    end
  end

endmodule
