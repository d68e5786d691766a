// ----------------------------------------------------------------------------
// graph_label_pool.sv : label states, free labels and close scan
// ----------------------------------------------------------------------------

module graph_label_pool (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] line_phase,       // line count modulo 4 at the state stage
  input  logic       line_end,         // line phase advances at this edge

  // Free label kept ready
  output logic       ready_valid,
  output logic [6:0] ready_label,
  input  logic       take,

  // Label stage events, one cycle late. The west label holds the pixels or
  // survives a merge, the east label is merged away.
  input  logic [6:0] west_label,
  input  logic       seen,             // west label holds a pixel of the current line
  input  logic       seen_new,
  input  logic       west_flag,        // branch met a shortage or a marker
  input  logic [6:0] east_label,
  input  logic       merged,           // east label merged into the west label
  input  logic       east_flag,

  // Close scan
  output logic       close_valid,
  output logic [6:0] close_label,
  output logic [1:0] close_phase,      // line phase of the last pixel
  output logic       close_overflow,
  input  logic       close_take,

  // Label returned
  input  logic       freed,
  input  logic [6:0] freed_label,

  output logic       any_open
);

  // Index 0 is no label and 127 the overflow marker, so neither has a state
  localparam int FIRST = 1;
  localparam int LAST  = 126;

  logic [LAST:FIRST] busy;
  logic [LAST:FIRST] open;
  logic [LAST:FIRST] overflow;
  logic [1:0]        age   [FIRST:LAST];

  logic [LAST:FIRST] closing;
  logic [LAST:FIRST] close_pick;
  logic [127:0]      free_request;
  logic [127:0]      close_request;
  logic              free_found;
  logic [6:0]        lowest_free;
  logic              closing_found;
  logic [6:0]        closing_label;
  logic              reload;
  logic              merged_overflow;

  // --------------------------------------------------------------------------
  // Free label search
  // --------------------------------------------------------------------------
  assign free_request = {1'b0, ~busy, 1'b0};

  graph_priority_encoder #(
    .WIDTH (128)
  ) u_free_search (
    .request (free_request),
    .found   (free_found),
    .index   (lowest_free)
  );

  assign reload = (!ready_valid || take) && free_found;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_valid <= 1'b0;
    end else if (take || reload) begin
      ready_valid <= reload;
    end
  end

  always_ff @(posedge clk) begin
    if (reload) begin
      ready_label <= lowest_free;
    end
  end

  // --------------------------------------------------------------------------
  // Close scan
  // --------------------------------------------------------------------------
  // Open labels not seen in this line or the previous one have closed. The
  // candidate is registered, so a taken candidate is masked out of the search.
  always_comb begin
    for (int l = FIRST; l <= LAST; l++) begin
      closing[l]    = open[l] && age[l][1];
      close_pick[l] = closing[l] && !(close_take && close_label == 7'(l));
    end
  end

  assign close_request = {1'b0, close_pick, 1'b0};

  graph_priority_encoder #(
    .WIDTH (128)
  ) u_close_search (
    .request (close_request),
    .found   (closing_found),
    .index   (closing_label)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_valid <= 1'b0;
    end else begin
      close_valid <= closing_found;
    end
  end

  always_ff @(posedge clk) begin
    close_label <= closing_label;
  end

  // A closing label is neither seen nor merged again, so its age and
  // overflow bit are read after the search, from the registered candidate.
  assign close_phase    = line_phase - age[close_label];
  assign close_overflow = overflow[close_label];

  // --------------------------------------------------------------------------
  // Label state
  // --------------------------------------------------------------------------
  assign merged_overflow = merged && overflow[east_label];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
      open <= '0;
    end else begin
      for (int l = FIRST; l <= LAST; l++) begin
        if (reload && lowest_free == 7'(l)) begin
          busy[l] <= 1'b1;
        end else if (freed && freed_label == 7'(l)) begin
          busy[l] <= 1'b0;
        end

        if (seen && west_label == 7'(l)) begin
          open[l] <= 1'b1;
        end else if ((merged && east_label == 7'(l))
                     || (close_take && close_label == 7'(l))) begin
          open[l] <= 1'b0;
        end
      end
    end
  end

  // Lines since a label was last seen, held at 3. Age and overflow are read
  // only while their label is open, and a label is taken, which clears its
  // overflow bit, before it is first seen.
  always_ff @(posedge clk) begin
    for (int l = FIRST; l <= LAST; l++) begin
      if (seen && west_label == 7'(l)) begin
        age[l] <= {1'b0, line_end};
      end else if (line_end && age[l] != 2'd3) begin
        age[l] <= age[l] + 2'd1;
      end

      if (seen_new && west_label == 7'(l)) begin
        overflow[l] <= 1'b0;
      end else if (((west_flag || merged_overflow) && west_label == 7'(l))
                   || (east_flag && east_label == 7'(l))) begin
        overflow[l] <= 1'b1;
      end
    end
  end

  assign any_open = |open;

endmodule
