// ----------------------------------------------------------------------------
// window_3x3.sv : two-line store and 3x3 windows of a pair
// ----------------------------------------------------------------------------

module window_3x3
  import aralia_pkg::*;
#(
  parameter int PREVIOUS_STAGE = 0,
  parameter bit END_MARKS      = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // Without END_MARKS the image holds no marks, and bit 7 is stored as 0.
  /* verilator lint_off UNUSEDSIGNAL */
  input  pair_bus_t            in_pairs,
  /* verilator lint_on UNUSEDSIGNAL */

  // Line store, word p holds pair p of the two previous lines
  output logic                 read_enable,
  output logic [8:0]           read_address,
  input  logic [31:0]          read_data,
  output logic [31:0]          read_q,
  output logic                 write_enable,
  output logic [8:0]           write_address,
  output logic [31:0]          write_data,

  // Window of the centre pair, [row][column], row 0 on top, column 0 on the left
  output logic                 window_valid,
  output logic                 window_line_start,
  output line_tag_t            centre_tag,
  output logic                 centre_background,
  output logic [2:0][3:0]      window_conductor,
  output logic [2:0][3:0]      window_alive,
  output logic [2:0][3:0]      window_deleted,
  output logic [2:0][3:0]      window_outside,
  output logic [2:0][3:0][3:0] window_layer,
  output logic [2:0][3:0]      window_end_mark,
  output logic [1:0]           centre_mask,
  output logic [1:0][3:0]      centre_layer
);

  localparam line_tag_t RESET_TAG = '{
    background: 1'b1,
    first_line: 1'b0,
    last_line:  1'b0,
    swath:      8'd0,
    line:       16'd0
  };

  // --------------------------------------------------------------------------
  // Input delay, aligned with the read register
  // --------------------------------------------------------------------------
  logic       input_valid;
  logic [8:0] input_pair;
  logic [7:0] input_left;
  logic [7:0] input_right;

  logic       column_valid;
  logic [8:0] column_pair;
  logic       column_line_start;
  logic       column_centre_first;
  logic       column_line_end;
  logic [7:0] column_left;
  logic [7:0] column_right;
  logic       line_end_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid         <= 1'b0;
      column_valid        <= 1'b0;
      column_line_start   <= 1'b0;
      column_centre_first <= 1'b0;
      column_line_end     <= 1'b0;
      line_end_q          <= 1'b0;
    end else begin
      input_valid         <= in_pairs.valid;
      column_valid        <= input_valid;
      column_line_start   <= input_valid & (input_pair == 9'd0);
      column_centre_first <= input_valid & (input_pair == 9'd1);
      column_line_end     <= input_valid & (input_pair == 9'd511);
      line_end_q          <= column_line_end;
    end
  end

  always_ff @(posedge clk) begin
    input_pair   <= in_pairs.pair;
    input_left   <= {in_pairs.left.end_mark & END_MARKS, in_pairs.left[6:0]};
    input_right  <= {in_pairs.right.end_mark & END_MARKS, in_pairs.right[6:0]};
    column_pair  <= input_pair;
    column_left  <= input_left;
    column_right <= input_right;
  end

  // --------------------------------------------------------------------------
  // Line store access
  // --------------------------------------------------------------------------
  assign read_enable  = in_pairs.valid;
  assign read_address = in_pairs.pair;

  always_ff @(posedge clk) begin
    read_q <= read_data;
  end

  // Word p is rewritten two cycles after its read, so a word is never read
  // and written in one cycle.
  assign write_enable  = column_valid;
  assign write_address = column_pair;
  assign write_data    = {column_right, column_left, read_q[31:16]};

  // --------------------------------------------------------------------------
  // Column of the newest pair, [row][pixel]
  // --------------------------------------------------------------------------
  pixel_t [2:0][1:0]      column_pixel;
  logic   [2:0][1:0]      column_conductor;
  logic   [2:0][1:0]      column_alive;
  logic   [2:0][1:0]      column_deleted;
  logic   [2:0][1:0][3:0] column_layer;
  logic   [2:0][1:0]      column_end_mark;

  assign column_pixel[0][0] = read_q[7:0];
  assign column_pixel[0][1] = read_q[15:8];
  assign column_pixel[1][0] = read_q[23:16];
  assign column_pixel[1][1] = read_q[31:24];
  assign column_pixel[2][0] = column_left;
  assign column_pixel[2][1] = column_right;

  // Only pixels deleted by the previous stage (layer PREVIOUS_STAGE) can raise
  // the layer of an alive neighbour here. Earlier deletions have raised it in
  // the stages that followed them, and layers never fall.
  for (genvar row = 0; row < 3; row++) begin : g_column_row
    for (genvar pixel = 0; pixel < 2; pixel++) begin : g_column_pixel
      assign column_conductor[row][pixel] = column_pixel[row][pixel].conductor;
      assign column_alive[row][pixel]     = column_pixel[row][pixel].alive;
      assign column_layer[row][pixel]     = column_pixel[row][pixel].layer;
      assign column_end_mark[row][pixel]  = column_pixel[row][pixel].end_mark & END_MARKS;
      if (PREVIOUS_STAGE > 0) begin : g_deletion
        assign column_deleted[row][pixel] = ~column_pixel[row][pixel].alive
                                          & (column_pixel[row][pixel].layer == 4'(PREVIOUS_STAGE));
      end else begin : g_no_deletion
        assign column_deleted[row][pixel] = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Columns 0 to 2 of the next window
  // --------------------------------------------------------------------------
  logic [2:0][2:0]      stored_conductor;
  logic [2:0][2:0]      stored_alive;
  logic [2:0][2:0]      stored_deleted;
  logic [2:0][2:0][3:0] stored_layer;
  logic [2:0][2:0]      stored_end_mark;
  logic [1:0]           stored_mask;

  always_ff @(posedge clk) begin
    if (column_valid) begin
      for (int row = 0; row < 3; row++) begin
        stored_conductor[row] <= {column_conductor[row], stored_conductor[row][2]};
        stored_alive[row]     <= {column_alive[row], stored_alive[row][2]};
        stored_deleted[row]   <= {column_deleted[row], stored_deleted[row][2]};
        stored_layer[row]     <= {column_layer[row], stored_layer[row][2]};
        stored_end_mark[row]  <= {column_end_mark[row], stored_end_mark[row][2]};
      end
      stored_mask <= {column_pixel[1][1].mask, column_pixel[1][0].mask};
    end
  end

  // --------------------------------------------------------------------------
  // Line tags and background rows
  // --------------------------------------------------------------------------
  // centre_tag holds the last complete input line, which is the centre line
  // from its first window on. The row flags change at pair 0 of a new input
  // line, after the last window of the previous centre line.
  logic input_background;
  logic input_first_line;
  logic top_outside;
  logic bottom_outside;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      centre_tag        <= RESET_TAG;
      input_background  <= 1'b1;
      input_first_line  <= 1'b0;
      top_outside       <= 1'b1;
      centre_background <= 1'b1;
      bottom_outside    <= 1'b1;
    end else begin
      if (in_pairs.valid && in_pairs.pair == 9'd0) begin
        input_background <= in_pairs.tag.background;
        input_first_line <= in_pairs.tag.first_line;
      end
      if (in_pairs.valid && in_pairs.pair == 9'd511) begin
        centre_tag <= in_pairs.tag;
      end
      if (column_line_start) begin
        top_outside       <= centre_background | centre_tag.first_line;
        centre_background <= centre_tag.background;
        bottom_outside    <= input_background | input_first_line;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Window
  // --------------------------------------------------------------------------
  // The window of centre pair 511 follows pair 511 by one cycle, with column
  // 1024 outside the line. A pair 0 arriving in that cycle only fills the store.
  logic [2:0]           row_inside;
  logic [3:0]           column_inside;
  logic [2:0][3:0][3:0] row_layer;

  assign window_valid      = (column_valid & ~column_line_start) | line_end_q;
  assign window_line_start = column_centre_first;

  assign row_inside    = {~bottom_outside, ~centre_background, ~top_outside};
  assign column_inside = {~line_end_q, 2'b11, ~column_centre_first};

  for (genvar row = 0; row < 3; row++) begin : g_window_row
    assign row_layer[row]        = {column_layer[row][0], stored_layer[row]};
    assign window_outside[row]   = ~(column_inside & {4{row_inside[row]}});
    assign window_conductor[row] = {column_conductor[row][0], stored_conductor[row]};
    assign window_alive[row]     = {column_alive[row][0], stored_alive[row]}
                                 & ~window_outside[row];
    assign window_deleted[row]   = {column_deleted[row][0], stored_deleted[row]}
                                 & ~window_outside[row];

    for (genvar column = 0; column < 4; column++) begin : g_window_column
      assign window_layer[row][column] = row_layer[row][column] & {4{~window_outside[row][column]}};
    end

    assign window_end_mark[row] = {column_end_mark[row][0], stored_end_mark[row]} & ~window_outside[row];
  end

  assign centre_mask  = stored_mask;
  assign centre_layer = {stored_layer[1][2], stored_layer[1][1]};

endmodule
