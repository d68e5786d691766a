// ----------------------------------------------------------------------------
// skeleton_classifier.sv : final layer, wide, junction and endpoint tests
// ----------------------------------------------------------------------------

module skeleton_classifier
  import aralia_pkg::*;
#(
  parameter int K = 10
) (
  input  logic        clk,
  input  logic        ram_clk,
  input  logic        rst_n,
  input  logic        ram_hold_off,
  input  logic        bist_clk,
  input  logic        test_mode,
  input  pair_bus_t   in_pairs,
  output class_bus_t  out_pixels,
  input  bist_cmd_t   bist,
  output logic [31:0] ram_read_q
);

  // Wide pixels are those that stage K+1 would still delete.
  localparam int SUBITERATION = ((K + 1) % 2 == 1) ? 1 : 2;

  // Width codes of marked pixels start above every layer
  localparam logic [3:0] MARKED_BASE = 4'(K + 1);
  localparam logic [3:0] MARKED_HOLD = 4'(14 - K);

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
    .PREVIOUS_STAGE (K),
    .END_MARKS      (1'b1)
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
  // Classification of both centre pixels
  // --------------------------------------------------------------------------
  class_pixel_t [1:0] result;

  for (genvar pixel = 0; pixel < 2; pixel++) begin : g_pixel
    logic [2:0][2:0]      conductor;
    logic [2:0][2:0]      alive;
    logic [2:0][2:0]      deleted;
    logic [2:0][2:0]      outside;
    logic [2:0][2:0][3:0] layers;
    logic [7:0]           neighbours;
    logic [7:0]           thinning_neighbours;
    logic                 deleted_neighbour;
    logic [3:0]           set_count;
    logic [2:0]           transition_count;
    logic [3:0]           thinning_set_count;
    logic [2:0]           thinning_transition_count;
    logic                 deletable;
    logic                 block;
    logic                 centre_alive;
    logic                 in_swath;
    logic                 masked;
    logic                 wide;
    logic                 junction;
    logic                 labelled;
    logic                 free;
    logic [3:0]           layer;
    logic [3:0]           code;

    for (genvar row = 0; row < 3; row++) begin : g_row
      assign conductor[row] = window_conductor[row][pixel +: 3];
      assign alive[row]     = window_alive[row][pixel +: 3];
      assign deleted[row]   = window_deleted[row][pixel +: 3];
      assign outside[row]   = window_outside[row][pixel +: 3];
      assign layers[row]    = window_layer[row][pixel +: 3];
    end

    // Trimming is no part of the wide test, so the neighbour layer is unused.
    /* verilator lint_off PINCONNECTEMPTY */
    neighbourhood u_neighbourhood (
      .conductor           (conductor),
      .alive               (alive),
      .deleted             (deleted),
      .outside             (outside),
      .layer               (layers),
      .neighbours          (neighbours),
      .thinning_neighbours (thinning_neighbours),
      .neighbour_layer     (),
      .deleted_neighbour   (deleted_neighbour)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Outside neighbours are set in the wide test and unset in the junction
    // and endpoint tests.
    neighbour_count u_thinning_count (
      .neighbours       (thinning_neighbours),
      .set_count        (thinning_set_count),
      .transition_count (thinning_transition_count)
    );

    neighbour_count u_count (
      .neighbours       (neighbours),
      .set_count        (set_count),
      .transition_count (transition_count)
    );

    thin_rule #(
      .SUBITERATION (SUBITERATION)
    ) u_rule (
      .neighbours       (thinning_neighbours),
      .set_count        (thinning_set_count),
      .transition_count (thinning_transition_count),
      .deletable        (deletable)
    );

    assign centre_alive = alive[1][1];
    assign in_swath     = ~centre_background;
    assign masked       = centre_mask[pixel] & in_swath;

    // Alive 2x2 blocks, NE, SE, SW and NW of the centre. Beside the swath
    // border a block pixel counts eight thinning neighbours, so the deletion
    // test alone misses it.
    assign block = (neighbours[0] & neighbours[1] & neighbours[2])
                 | (neighbours[2] & neighbours[3] & neighbours[4])
                 | (neighbours[4] & neighbours[5] & neighbours[6])
                 | (neighbours[6] & neighbours[7] & neighbours[0]);

    assign wide     = centre_alive & (deletable | block);
    assign junction = (transition_count >= 3'd3) | (set_count >= 4'd4);
    assign labelled = centre_alive & ~wide & ~junction;

    // An end inside the reference mask is no free end
    assign free = labelled & ~masked;

    always_comb begin
      if (centre_alive && deleted_neighbour) begin
        layer = 4'(K);
      end else begin
        layer = centre_layer[pixel] & {4{in_swath}};
      end
    end

    // Width code
    always_comb begin
      if (window_end_mark[1][pixel + 1]) begin
        code = MARKED_BASE + ((layer < MARKED_HOLD) ? layer : MARKED_HOLD);
      end else begin
        code = layer;
      end
    end

    assign result[pixel] = '{
      labelled:        labelled,
      conductor:       conductor[1][1] & in_swath,
      mask:            masked,
      endpoint_weight: {free & (set_count == 4'd0), free & (set_count == 4'd1)},
      code:            code
    };
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  // The pair index counts windows, since every centre line leaves whole and in
  // order. The tag changes with the first pair of each centre line.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_pixels.valid <= 1'b0;
      out_pixels.pair  <= 9'd511;
      out_pixels.tag   <= '0;
      out_pixels.left  <= '0;
      out_pixels.right <= '0;
    end else begin
      out_pixels.valid <= window_valid;
      out_pixels.left  <= result[0];
      out_pixels.right <= result[1];
      if (window_valid) begin
        out_pixels.pair <= out_pixels.pair + 9'd1;
      end
      if (window_valid && window_line_start) begin
        out_pixels.tag <= centre_tag;
      end
    end
  end

endmodule
