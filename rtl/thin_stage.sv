// ----------------------------------------------------------------------------
// thin_stage.sv : one subiteration of two-pass thinning
// ----------------------------------------------------------------------------

module thin_stage
  import aralia_pkg::*;
#(
  parameter int STAGE = 1,
  parameter int K     = 10
) (
  input  logic        clk,
  input  logic        ram_clk,
  input  logic        rst_n,
  input  logic        ram_hold_off,
  input  logic        bist_clk,
  input  logic        test_mode,
  input  pair_bus_t   in_pairs,
  output pair_bus_t   out_pairs,
  input  bist_cmd_t   bist,
  output logic [31:0] ram_read_q
);

  localparam int SUBITERATION = (STAGE % 2 == 1) ? 1 : 2;

  // End marks: the last four stages mark, the first of them seeds
  localparam bit MARKING = (STAGE >= K - 3);
  localparam bit SEEDING = (STAGE == K - 3);

  // --------------------------------------------------------------------------
  // Line store and window
  // --------------------------------------------------------------------------
  logic                 read_enable;
  logic [8:0]           read_address;
  logic [31:0]          read_data;
  logic                 write_enable;
  logic [8:0]           write_address;
  logic [31:0]          write_data;
  logic                 window_valid;
  logic                 window_line_start;
  line_tag_t            centre_tag;
  logic                 centre_background;
  logic [2:0][3:0]      window_conductor;
  logic [2:0][3:0]      window_alive;
  logic [2:0][3:0]      window_deleted;
  logic [2:0][3:0]      window_outside;
  logic [2:0][3:0][3:0] window_layer;
  logic [2:0][3:0]      window_end_mark;
  logic [1:0]           centre_mask;
  logic [1:0][3:0]      centre_layer;

  sram_2p #(
    .WORDS (512),
    .BITS  (32)
  ) u_ram (
    .clk           (ram_clk),
    .bist_clk      (bist_clk),
    .rst_n         (rst_n),
    .hold_off      (ram_hold_off),
    .test_mode     (test_mode),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .bist          (bist)
  );

  window_3x3 #(
    .PREVIOUS_STAGE (STAGE - 1),
    .END_MARKS      (STAGE > K - 3)
  ) u_window (
    .clk               (clk),
    .rst_n             (rst_n),
    .in_pairs          (in_pairs),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .read_data         (read_data),
    .read_q            (ram_read_q),
    .write_enable      (write_enable),
    .write_address     (write_address),
    .write_data        (write_data),
    .window_valid      (window_valid),
    .window_line_start (window_line_start),
    .centre_tag        (centre_tag),
    .centre_background (centre_background),
    .window_conductor  (window_conductor),
    .window_alive      (window_alive),
    .window_deleted    (window_deleted),
    .window_outside    (window_outside),
    .window_layer      (window_layer),
    .window_end_mark   (window_end_mark),
    .centre_mask       (centre_mask),
    .centre_layer      (centre_layer)
  );

  // --------------------------------------------------------------------------
  // Deletion and layer of both centre pixels
  // --------------------------------------------------------------------------
  pixel_t [1:0] result;

  for (genvar pixel = 0; pixel < 2; pixel++) begin : g_pixel
    logic [2:0][2:0]      conductor;
    logic [2:0][2:0]      alive;
    logic [2:0][2:0]      deleted;
    logic [2:0][2:0]      outside;
    logic [2:0][2:0][3:0] layers;
    logic [2:0][2:0]      end_marks;
    logic [7:0]           neighbours;
    logic [7:0]           neighbour_end_marks;
    logic [7:0]           thinning_neighbours;
    logic [3:0]           neighbour_layer;
    logic                 deleted_neighbour;
    logic [3:0]           set_count;
    logic [2:0]           transition_count;
    logic                 deletable;
    logic                 centre_alive;
    logic                 in_swath;
    logic                 trimmed;
    logic                 kept;
    logic                 free_end;
    logic                 path;
    logic                 end_mark;
    logic [3:0]           layer;

    for (genvar row = 0; row < 3; row++) begin : g_row
      assign conductor[row] = window_conductor[row][pixel +: 3];
      assign alive[row]     = window_alive[row][pixel +: 3];
      assign deleted[row]   = window_deleted[row][pixel +: 3];
      assign outside[row]   = window_outside[row][pixel +: 3];
      assign layers[row]    = window_layer[row][pixel +: 3];
      assign end_marks[row] = window_end_mark[row][pixel +: 3];
    end

    neighbourhood u_neighbourhood (
      .conductor           (conductor),
      .alive               (alive),
      .deleted             (deleted),
      .outside             (outside),
      .layer               (layers),
      .neighbours          (neighbours),
      .thinning_neighbours (thinning_neighbours),
      .neighbour_layer     (neighbour_layer),
      .deleted_neighbour   (deleted_neighbour)
    );

    neighbour_count u_count (
      .neighbours       (thinning_neighbours),
      .set_count        (set_count),
      .transition_count (transition_count)
    );

    thin_rule #(
      .SUBITERATION (SUBITERATION)
    ) u_rule (
      .neighbours       (thinning_neighbours),
      .set_count        (set_count),
      .transition_count (transition_count),
      .deletable        (deletable)
    );

    assign centre_alive = alive[1][1];
    assign in_swath     = ~centre_background;

    // Tip trimming
    assign trimmed = centre_alive & ~deletable & (set_count == 4'd1)
                   & (neighbour_layer > centre_layer[pixel]);
    assign kept    = centre_alive & ~deletable & ~trimmed;

    // End marks, neighbours in P2 to P9 order as in neighbourhood
    assign neighbour_end_marks = {end_marks[0][0], end_marks[1][0], end_marks[2][0], end_marks[2][1],
                                  end_marks[2][2], end_marks[1][2], end_marks[0][2], end_marks[0][1]};
    assign free_end = SEEDING & ~centre_mask[pixel] & (set_count <= 4'd1);
    assign path     = (set_count <= 4'd3) & (transition_count <= 3'd2) & |(neighbour_end_marks & neighbours);
    assign end_mark = MARKING & kept & (end_marks[1][1] | free_end | path);

    // A trimmed pixel keeps a layer of at most STAGE - 2, so the next stage
    // never takes it for one of its own deletions.
    always_comb begin
      if (centre_alive && deletable) begin
        layer = 4'(STAGE);
      end else if (trimmed) begin
        layer = centre_layer[pixel];
      end else if (centre_alive && deleted_neighbour) begin
        layer = 4'(STAGE - 1);
      end else begin
        layer = centre_layer[pixel] & {4{in_swath}};
      end
    end

    assign result[pixel] = '{
      end_mark:  end_mark,
      layer:     layer,
      alive:     kept,
      mask:      centre_mask[pixel] & in_swath,
      conductor: conductor[1][1] & in_swath
    };
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  // The pair index counts windows, since every centre line leaves whole and in
  // order. The tag changes with the first pair of each centre line.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_pairs.valid <= 1'b0;
      out_pairs.pair  <= 9'd511;
      out_pairs.tag   <= '0;
      out_pairs.left  <= '0;
      out_pairs.right <= '0;
    end else begin
      out_pairs.valid <= window_valid;
      out_pairs.left  <= result[0];
      out_pairs.right <= result[1];
      if (window_valid) begin
        out_pairs.pair <= out_pairs.pair + 9'd1;
      end
      if (window_valid && window_line_start) begin
        out_pairs.tag <= centre_tag;
      end
    end
  end

endmodule
