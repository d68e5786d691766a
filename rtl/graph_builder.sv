// ----------------------------------------------------------------------------
// graph_builder.sv : branch labelling and branch records
// ----------------------------------------------------------------------------

module graph_builder
  import aralia_pkg::*;
(
  input  logic           clk,
  input  logic [1:0]     class_clk,       // shift-group clock of each class's tables
  input  logic           ram_clk,
  input  logic           rst_n,
  input  logic           ram_hold_off,
  input  logic           bist_clk,
  input  logic           test_mode,
  input  logic           scan_enable,

  input  class_bus_t     in_pixels,

  output closed_branch_t closed,
  output logic [1:0]     overflow_events,
  output logic           branch_closed,
  output logic           empty,

  input  bist_cmd_t      bist,
  output logic [15:0]    label_ram_read_q,
  output logic [31:0]    record_ram_read_q
);

  // ==========================================================================
  // Types and codes
  // ==========================================================================
  // A label is its class in bit 7 and an index in bits 6:0. Index 0 is no
  // label and index 127 marks a pixel that met a label shortage.
  localparam logic [6:0] NO_LABEL    = 7'd0;
  localparam logic [6:0] MARKER      = 7'd127;
  localparam int         QUEUE_DEPTH = 10;
  localparam int         COUNT_BITS  = $clog2(QUEUE_DEPTH + 1);

  typedef struct packed {
    logic [3:0]  min_layer;
    logic [10:0] length;
    logic [1:0]  endpoints;
    logic        mask;
    logic        at_edge;
    logic [9:0]  column;
  } run_t;

  // A fold entry carries the merged label in run.column[6:0]
  typedef struct packed {
    logic       fold;
    logic       init;
    logic [6:0] label;
    run_t       run;
  } update_t;

  // Record word bits 30:0, bit 31 is written zero
  typedef struct packed {
    logic [9:0]  column;
    logic        at_edge;
    logic        mask;
    logic        conductor;
    logic [1:0]  endpoints;
    logic [11:0] length;
    logic [3:0]  min_layer;
  } record_t;

  typedef enum logic [2:0] {
    OP_NONE        = 3'd0,
    OP_UPDATE      = 3'd1,
    OP_FOLD_SOURCE = 3'd2,
    OP_FOLD_TARGET = 3'd3,
    OP_CLOSE       = 3'd4
  } record_op_t;

  localparam record_t EMPTY_RECORD = '{
    column:    10'd0,
    at_edge:   1'b0,
    mask:      1'b0,
    conductor: 1'b0,
    endpoints: 2'd0,
    length:    12'd0,
    min_layer: 4'hf
  };

  // ==========================================================================
  // Functions
  // ==========================================================================
  function automatic logic [1:0] add_endpoints(input logic [1:0] a, input logic [1:0] b);
    logic [2:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[2] ? 2'd3 : sum[1:0];
  endfunction

  function automatic logic [3:0] min_layer(input logic [3:0] a, input logic [3:0] b);
    return (a < b) ? a : b;
  endfunction

  // Apply this cycle's merges to a label held for later use
  function automatic logic [7:0] apply_merge(
    input logic [7:0]      label,
    input logic [1:0]      merging,
    input logic [1:0][6:0] from,
    input logic [1:0][6:0] to
  );
    if (merging[label[7]] && label[6:0] == from[label[7]]) begin
      return {label[7], to[label[7]]};
    end
    return label;
  endfunction

  // ==========================================================================
  // Input pipeline and line label memory
  // ==========================================================================
  // Word p holds the labels of pair p of the previous line. Pair p reads
  // word p+1, and pair 511 reads word 0 for the next line.
  typedef struct packed {
    logic [8:0]   pair;
    line_tag_t    tag;
    class_pixel_t right;
    class_pixel_t left;
  } pair_data_t;

  logic        s1_valid;
  logic        s2_valid;
  logic        s3_valid;
  logic        s4_valid;
  logic        s5_valid;
  pair_data_t  s1;
  pair_data_t  s2;
  pair_data_t  s3;
  pair_data_t  s4;
  pair_data_t  s5;
  logic [8:0]  s1_read_address;
  logic [15:0] label_ram_data;

  logic        s6_valid;
  logic [8:0]  s6_pair;
  logic [7:0]  s6_swath;
  logic [15:0] s6_line;
  logic        s6_line_end;
  logic        s6_new_swath;
  logic [7:0]  s6_left_label;
  logic [7:0]  s6_right_label;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
    end else begin
      s1_valid <= in_pixels.valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1.pair         <= in_pixels.pair;
    s1.tag          <= in_pixels.tag;
    s1.right        <= in_pixels.right;
    s1.left         <= in_pixels.left;
    s2              <= s1;
    s3              <= s2;
    s4              <= s3;
    s5              <= s4;
    s1_read_address <= in_pixels.pair + 9'd1;
  end

  sram_2p #(
    .WORDS (512),
    .BITS  (16)
  ) u_label_ram (
    .clk           (ram_clk),
    .bist_clk      (bist_clk),
    .rst_n         (rst_n),
    .hold_off      (ram_hold_off),
    .test_mode     (test_mode),
    .write_enable  (s6_valid),
    .write_address (s6_pair),
    .write_data    ({s6_right_label, s6_left_label}),
    .read_enable   (s1_valid),
    .read_address  (s1_read_address),
    .read_data     (label_ram_data),
    .bist          (bist)
  );

  always_ff @(posedge clk) begin
    label_ram_read_q <= label_ram_data;
  end

  // ==========================================================================
  // Lookup stage: resolve the labels above through the merge tables
  // ==========================================================================
  logic [7:0]      word_left;
  logic [7:0]      word_right;
  logic [1:0][6:0] lookup_label;
  logic [1:0][6:0] lookup_result;
  logic [7:0]      resolved_left;
  logic [7:0]      resolved_right;

  logic [7:0]      previous_swath;
  logic            previous_valid;      // last line was a line of a swath
  logic            s3_above_valid;

  logic [1:0]      merge_do;
  logic [1:0][6:0] merge_from;
  logic [1:0][6:0] merge_to;
  logic [1:0]      table_has_free;
  logic [1:0]      table_release_valid;
  logic [1:0][6:0] table_release_label;
  logic [1:0]      table_release_take;
  logic [1:0]      table_any_used;
  logic            s5_line_end;

  assign word_left  = label_ram_read_q[7:0];
  assign word_right = label_ram_read_q[15:8];

  // Both labels of a word are equal when they share a class
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      if (word_left[7] == 1'(c) && word_left[6:0] != NO_LABEL) begin
        lookup_label[c] = word_left[6:0];
      end else begin
        lookup_label[c] = word_right[6:0];
      end
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_table
    graph_merge_table u_merge_table (
      .clk           (class_clk[c]),
      .rst_n         (rst_n),
      .scan_enable   (scan_enable),
      .lookup_label  (lookup_label[c]),
      .lookup_result (lookup_result[c]),
      .insert        (merge_do[c]),
      .insert_from   (merge_from[c]),
      .insert_to     (merge_to[c]),
      .line_end      (s5_line_end),
      .has_free      (table_has_free[c]),
      .release_valid (table_release_valid[c]),
      .release_label (table_release_label[c]),
      .release_take  (table_release_take[c]),
      .any_used      (table_any_used[c])
    );
  end

  assign resolved_left  = (word_left[6:0] == NO_LABEL)
                        ? 8'h00 : {word_left[7], lookup_result[word_left[7]]};
  assign resolved_right = (word_right[6:0] == NO_LABEL)
                        ? 8'h00 : {word_right[7], lookup_result[word_right[7]]};

  // Rows above the first line of a swath, and rows of another swath, are empty
  assign s3_above_valid = !s3.tag.first_line && !s3.tag.background && previous_valid
                          && previous_swath == s3.tag.swath;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_valid <= 1'b0;
    end else if (s3_valid && s3.pair == 9'd511) begin
      previous_valid <= !s3.tag.background;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid && s3.pair == 9'd511) begin
      previous_swath <= s3.tag.swath;
    end
  end

  // ==========================================================================
  // Merge stage: apply the merges made since the lookup
  // ==========================================================================
  // The lookup result is registered before any merge is applied, so that the
  // label memory read register feeds the table search alone. The merges of
  // the lookup cycle are applied here from the state stage events, where the
  // surviving label of a merge is the west label, and those of this cycle in
  // the register below.
  logic [7:0]      s4_lookup_left;
  logic [7:0]      s4_lookup_right;
  logic            s4_above_valid;
  logic [7:0]      s4_merged_left;
  logic [7:0]      s4_merged_right;
  logic [1:0][6:0] event_west_label;
  logic [1:0][6:0] event_east_label;
  logic [1:0]      event_merged;

  always_ff @(posedge clk) begin
    s4_lookup_left  <= resolved_left;
    s4_lookup_right <= resolved_right;
    s4_above_valid  <= s3_above_valid;
  end

  assign s4_merged_left  = apply_merge(s4_lookup_left, event_merged, event_east_label,
                                       event_west_label);
  assign s4_merged_right = apply_merge(s4_lookup_right, event_merged, event_east_label,
                                       event_west_label);

  // ==========================================================================
  // Label stage
  // ==========================================================================
  logic            s5_above_valid;
  logic [7:0]      s5_next_left;      // column 2p+2
  logic [7:0]      s5_next_right;
  logic [7:0]      window_left;       // column 2p
  logic [7:0]      window_right;      // column 2p+1
  logic [7:0]      window_previous;   // column 2p-1
  logic [6:0]      west_label;        // column 2p-1 of this line
  logic [1:0]      west_present;
  logic            west_marker;

  always_ff @(posedge clk) begin
    s5_above_valid <= s4_above_valid;
    s5_next_left   <= apply_merge(s4_merged_left, merge_do, merge_from, merge_to);
    s5_next_right  <= apply_merge(s4_merged_right, merge_do, merge_from, merge_to);
  end

  assign s5_line_end = s5_valid && s5.pair == 9'd511;

  // Neighbours above, columns 2p-1 .. 2p+2
  logic [3:0][7:0] above;

  always_comb begin
    above[0] = (s5.pair == 9'd0) ? 8'h00 : window_previous;
    above[1] = window_left;
    above[2] = window_right;
    above[3] = (s5.pair == 9'd511) ? 8'h00 : s5_next_left;
    if (!s5_above_valid) begin
      above = '0;
    end
  end

  // Label queue and pool signals used by the decision
  logic [1:0]      ready_valid;
  logic [1:0][6:0] ready_label;
  logic [1:0][COUNT_BITS-1:0] queue_count;
  logic [1:0]      acc_valid;

  // Per class decision. The pixels of one class in the pair form a group:
  // X are its neighbours on the west side, Y those on the east side. Every
  // X neighbour touches every other, and so does every Y neighbour, so a
  // group holds at most two roots and makes at most one merge.
  logic [1:0]      in_left;
  logic [1:0]      in_right;
  logic [1:0]      group;
  logic [1:0][3:0] above_real;
  logic [1:0][3:0] above_marker;
  logic [1:0]      west_real;
  logic [1:0]      west_is_marker;
  logic [1:0]      x_real;
  logic [1:0][6:0] x_label;
  logic [1:0]      y_real;
  logic [1:0][6:0] y_label;
  logic [1:0]      touches_marker;
  logic [1:0]      merge_possible;
  logic [1:0]      merge_needed;
  logic [1:0]      new_needed;
  logic [1:0]      run_starts;
  logic [1:0][1:0] slots_needed;
  logic [1:0][COUNT_BITS-1:0] slots_free;
  logic [1:0]      queue_short;
  logic [1:0]      label_short;
  logic [1:0]      merge_short;
  logic [1:0]      take;
  logic [1:0]      marker_group;
  logic [1:0]      real_group;
  logic [1:0][6:0] group_label;
  logic [1:0]      restart;
  logic [1:0]      extend;
  logic [1:0]      flush;
  run_t [1:0]      pixels_run;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      in_left[c]  = s5_valid && !s5.tag.background && s5.left.labelled
                    && s5.left.conductor == 1'(c);
      in_right[c] = s5_valid && !s5.tag.background && s5.right.labelled
                    && s5.right.conductor == 1'(c);
      group[c]    = in_left[c] || in_right[c];

      for (int i = 0; i < 4; i++) begin
        above_real[c][i]   = above[i][7] == 1'(c) && above[i][6:0] != NO_LABEL
                             && above[i][6:0] != MARKER;
        above_marker[c][i] = above[i][7] == 1'(c) && above[i][6:0] == MARKER;
      end

      west_real[c]      = in_left[c] && s5.pair != 9'd0 && west_present[c] && !west_marker;
      west_is_marker[c] = in_left[c] && s5.pair != 9'd0 && west_present[c] && west_marker;

      // Roots: the west neighbour was labelled last cycle, the rest are resolved
      x_real[c]  = group[c] && (west_real[c] || above_real[c][1]
                                || (in_left[c] && above_real[c][0]));
      x_label[c] = west_real[c]       ? west_label
                 : above_real[c][1]   ? above[1][6:0]
                 :                      above[0][6:0];
      y_real[c]  = group[c] && (above_real[c][2] || (in_right[c] && above_real[c][3]));
      y_label[c] = above_real[c][2] ? above[2][6:0] : above[3][6:0];

      touches_marker[c] = group[c] && (west_is_marker[c] || above_marker[c][1]
                                       || above_marker[c][2]
                                       || (in_left[c] && above_marker[c][0])
                                       || (in_right[c] && above_marker[c][3]));

      // Neighbours 2p and 2p+1 touch each other, so they are one root
      merge_possible[c] = x_real[c] && y_real[c]
                          && !(above_real[c][1] && above_real[c][2]);
      merge_needed[c]   = merge_possible[c] && x_label[c] != y_label[c];
      new_needed[c]     = group[c] && !x_real[c] && !y_real[c] && !touches_marker[c];

      // Queue room: a run reserves its own entry when it starts, a fold one more
      run_starts[c]   = (x_real[c] || y_real[c] || new_needed[c]) && !west_real[c];
      slots_needed[c] = {1'b0, run_starts[c]} + {1'b0, merge_possible[c]};
      slots_free[c]   = COUNT_BITS'(QUEUE_DEPTH) - queue_count[c] - COUNT_BITS'(acc_valid[c]);

      queue_short[c] = COUNT_BITS'(slots_needed[c]) > slots_free[c];
      label_short[c] = new_needed[c] && !ready_valid[c] && !queue_short[c];
      merge_short[c] = merge_needed[c] && !table_has_free[c] && !queue_short[c];
      merge_do[c]    = merge_needed[c] && table_has_free[c] && !queue_short[c];
      take[c]        = new_needed[c] && ready_valid[c] && !queue_short[c];

      marker_group[c] = group[c] && (queue_short[c] || label_short[c]
                                     || (!x_real[c] && !y_real[c] && touches_marker[c]));
      real_group[c]   = group[c] && !marker_group[c];

      group_label[c] = marker_group[c] ? MARKER
                     : x_real[c]       ? x_label[c]
                     : y_real[c]       ? y_label[c]
                     :                   ready_label[c];

      // A run continues through a merge. Its label survives as X, and its
      // update follows the fold, so the record keeps the latest column.
      restart[c] = real_group[c] && !west_real[c];
      extend[c]  = real_group[c] && west_real[c];
      flush[c]   = s5_valid && acc_valid[c] && !extend[c];

      merge_from[c] = y_label[c];
      merge_to[c]   = x_label[c];

      // Contribution of the group's pixels
      pixels_run[c].length    = 11'(in_left[c]) + 11'(in_right[c]);
      pixels_run[c].min_layer = (in_left[c] && in_right[c])
                              ? min_layer(s5.left.code, s5.right.code)
                              : in_left[c] ? s5.left.code : s5.right.code;
      pixels_run[c].endpoints = add_endpoints(in_left[c] ? s5.left.endpoint_weight : 2'd0,
                                              in_right[c] ? s5.right.endpoint_weight : 2'd0);
      pixels_run[c].mask      = (in_left[c] && s5.left.mask) || (in_right[c] && s5.right.mask);
      pixels_run[c].at_edge   = s5.tag.first_line || s5.tag.last_line
                                || (in_left[c] && s5.pair == 9'd0)
                                || (in_right[c] && s5.pair == 9'd511);
      pixels_run[c].column    = {s5.pair, in_right[c]};
    end
  end

  // Labels of the pair's pixels
  logic [7:0] left_label;
  logic [7:0] right_label;

  always_comb begin
    left_label  = 8'h00;
    right_label = 8'h00;
    for (int c = 0; c < 2; c++) begin
      if (in_left[c]) begin
        left_label = {1'(c), group_label[c]};
      end
      if (in_right[c]) begin
        right_label = {1'(c), group_label[c]};
      end
    end
  end

  // ==========================================================================
  // Window above and west neighbour
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (s5_valid) begin
      window_previous <= apply_merge(window_right, merge_do, merge_from, merge_to);
      window_left     <= apply_merge(s5_next_left, merge_do, merge_from, merge_to);
      window_right    <= apply_merge(s5_next_right, merge_do, merge_from, merge_to);
      west_label      <= in_right[1] ? group_label[1] : group_label[0];
      west_present    <= in_right;
      west_marker     <= |(in_right & marker_group);
    end
  end

  // ==========================================================================
  // Run accumulators and update queues
  // ==========================================================================
  // Consecutive pixels of one label are summed into one update, which is
  // queued when the run ends. A run never spans two lines.
  logic [1:0][6:0] acc_label;
  logic [1:0]      acc_init;
  run_t [1:0]      acc_run;
  update_t [1:0]   run_entry;
  update_t [1:0]   fold_entry;
  update_t [1:0]   queue_first;
  update_t [1:0]   queue_head;
  logic [1:0][1:0] push_count;
  logic [1:0]      queue_pop;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      run_entry[c].fold  = 1'b0;
      run_entry[c].init  = acc_init[c];
      run_entry[c].label = acc_label[c];
      run_entry[c].run   = acc_run[c];

      // A survivor not yet written is written by its fold
      fold_entry[c].fold              = 1'b1;
      fold_entry[c].init              = west_real[c] && acc_init[c];
      fold_entry[c].label             = x_label[c];
      fold_entry[c].run               = '0;
      fold_entry[c].run.column[6:0]   = y_label[c];

      queue_first[c] = flush[c] ? run_entry[c] : fold_entry[c];
      push_count[c]  = {1'b0, flush[c]} + {1'b0, merge_do[c]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_valid <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (s5_valid) begin
          acc_valid[c] <= real_group[c];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (restart[c]) begin
        acc_label[c] <= group_label[c];
        acc_init[c]  <= take[c];
        acc_run[c]   <= pixels_run[c];
      end else if (extend[c]) begin
        acc_init[c]          <= acc_init[c] && !merge_do[c];
        acc_run[c].min_layer <= min_layer(acc_run[c].min_layer, pixels_run[c].min_layer);
        acc_run[c].length    <= acc_run[c].length + pixels_run[c].length;
        acc_run[c].endpoints <= add_endpoints(acc_run[c].endpoints, pixels_run[c].endpoints);
        acc_run[c].mask      <= acc_run[c].mask | pixels_run[c].mask;
        acc_run[c].at_edge   <= acc_run[c].at_edge | pixels_run[c].at_edge;
        acc_run[c].column    <= pixels_run[c].column;
      end
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_queue
    graph_update_queue #(
      .WIDTH ($bits(update_t)),
      .DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk         (class_clk[c]),
      .rst_n       (rst_n),
      .push_count  (push_count[c]),
      .first_data  (queue_first[c]),
      .second_data (fold_entry[c]),
      .pop         (queue_pop[c]),
      .head        (queue_head[c]),
      .count       (queue_count[c])
    );
  end

  // ==========================================================================
  // State stage: label states, line phase and label memory write
  // ==========================================================================
  logic [1:0]      event_seen;
  logic [1:0]      event_seen_new;
  logic [1:0]      event_west_flag;
  logic [1:0]      event_east_flag;
  logic [1:0]      line_phase;
  logic [7:0]      swath_history [4];
  logic [15:0]     line_history  [4];
  logic [3:0]      last_history;
  logic [1:0]      previous_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_valid          <= 1'b0;
      s6_line_end       <= 1'b0;
      event_seen        <= '0;
      event_seen_new    <= '0;
      event_merged      <= '0;
      event_west_flag   <= '0;
      event_east_flag   <= '0;
      overflow_events   <= '0;
    end else begin
      s6_valid          <= s5_valid;
      s6_line_end       <= s5_line_end;
      event_seen        <= real_group;
      event_seen_new    <= take;
      event_merged      <= merge_do;
      for (int c = 0; c < 2; c++) begin
        event_west_flag[c] <= queue_short[c] ? x_real[c]
                            : real_group[c] && (touches_marker[c] || merge_short[c]);
        event_east_flag[c] <= y_real[c] && (queue_short[c] || merge_short[c]);
      end
      overflow_events <= 2'(queue_short[0] || label_short[0] || merge_short[0])
                       + 2'(queue_short[1] || label_short[1] || merge_short[1]);
    end
  end

  always_ff @(posedge clk) begin
    s6_pair        <= s5.pair;
    s6_swath       <= s5.tag.swath;
    s6_line        <= s5.tag.line;
    s6_new_swath   <= s5.tag.first_line | s5.tag.background;
    s6_left_label  <= left_label;
    s6_right_label <= right_label;
    for (int c = 0; c < 2; c++) begin
      // A group short of queue room takes the marker, so X carries its flag
      event_west_label[c] <= queue_short[c] ? x_label[c] : group_label[c];
      event_east_label[c] <= y_label[c];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_phase <= '0;
    end else if (s6_line_end) begin
      line_phase <= line_phase + 2'd1;
    end
  end

  assign previous_phase = line_phase - 2'd1;

  // A line that a first-beat mark ends carries no last-line tag, so a line
  // is also taken as the last of its swath when the line after it starts a
  // swath or is a flush line.
  always_ff @(posedge clk) begin
    if (s6_valid) begin
      swath_history[line_phase] <= s6_swath;
      line_history[line_phase]  <= s6_line;
      last_history[line_phase]  <= 1'b0;
      if (s6_new_swath) begin
        last_history[previous_phase] <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Label pools
  // ==========================================================================
  logic [1:0]      close_valid;
  logic [1:0][6:0] close_label;
  logic [1:0][1:0] close_phase;
  logic [1:0]      close_overflow;
  logic [1:0]      close_take;
  logic [1:0]      release_closed;
  logic [1:0]      any_open;
  logic [7:0]      r2_label;

  for (genvar c = 0; c < 2; c++) begin : g_pool
    graph_label_pool u_pool (
      .clk                  (class_clk[c]),
      .rst_n                (rst_n),
      .line_phase           (line_phase),
      .line_end             (s6_line_end),
      .ready_valid          (ready_valid[c]),
      .ready_label          (ready_label[c]),
      .take                 (take[c]),
      .west_label           (event_west_label[c]),
      .seen                 (event_seen[c]),
      .seen_new             (event_seen_new[c]),
      .west_flag            (event_west_flag[c]),
      .east_label           (event_east_label[c]),
      .merged               (event_merged[c]),
      .east_flag            (event_east_flag[c]),
      .close_valid          (close_valid[c]),
      .close_label          (close_label[c]),
      .close_phase          (close_phase[c]),
      .close_overflow       (close_overflow[c]),
      .close_take           (close_take[c]),
      .freed                (release_closed[c] || table_release_valid[c]),
      .freed_label          (release_closed[c] ? r2_label[6:0] : table_release_label[c]),
      .any_open             (any_open[c])
    );
  end

  // ==========================================================================
  // Record read-modify-write
  // ==========================================================================
  // Issue, read and update stages. The record is read at issue, captured in
  // the read register one cycle later and written back in the next cycle.
  // A fold takes two issue slots: read the merged record, then update the
  // surviving one with it. Closed records are read in slots left free.
  record_op_t  r0_op;
  logic [7:0]  r0_label;
  logic        r0_init;
  run_t        r0_run;
  logic [1:0]  r0_close_phase;
  logic        r0_close_overflow;
  logic        serve_class;
  logic        close_class;
  logic        fold_pending;
  logic        fold_class;

  record_op_t  r1_op;
  logic [7:0]  r1_label;
  logic        r1_init;
  run_t        r1_run;
  logic [1:0]  r1_close_phase;
  logic        r1_close_overflow;

  record_op_t  r2_op;
  logic        r2_init;
  run_t        r2_run;
  logic [1:0]  r2_close_phase;
  logic        r2_close_overflow;
  logic        r2_from_latest;
  logic        r2_from_earlier;
  logic        r2_writes;

  logic        latest_valid;       // record written at the last edge
  logic [7:0]  latest_label;
  record_t     latest_record;
  record_t     earlier_record;     // record written one edge before

  logic [3:0]  fold_min_layer;     // merged record, held for its fold
  logic [11:0] fold_length;
  logic [1:0]  fold_endpoints;
  logic        fold_mask;
  logic        fold_at_edge;
  record_t     base_record;
  logic [3:0]  delta_min_layer;
  logic [11:0] delta_length;
  logic [1:0]  delta_endpoints;
  logic        delta_mask;
  logic        delta_at_edge;
  record_t     new_record;
  logic [31:0] record_ram_data;
  logic        record_read;
  logic [12:0] length_sum;

  // Issue
  always_comb begin
    serve_class = queue_count[1] != '0
                  && (queue_count[0] == '0 || queue_count[1] >= queue_count[0]);
    close_class = close_valid[1];

    r0_op             = OP_NONE;
    r0_label          = '0;
    r0_init           = 1'b0;
    r0_run            = queue_head[serve_class].run;
    r0_close_phase    = close_phase[close_class];
    r0_close_overflow = close_overflow[close_class];
    queue_pop         = '0;
    close_take        = '0;

    if (fold_pending) begin
      r0_op                  = OP_FOLD_TARGET;
      r0_label               = {fold_class, queue_head[fold_class].label};
      r0_init                = queue_head[fold_class].init;
      queue_pop[fold_class]  = 1'b1;
    end else if (queue_count[0] != '0 || queue_count[1] != '0) begin
      if (queue_head[serve_class].fold) begin
        r0_op    = OP_FOLD_SOURCE;
        r0_label = {serve_class, queue_head[serve_class].run.column[6:0]};
      end else begin
        r0_op                  = OP_UPDATE;
        r0_label               = {serve_class, queue_head[serve_class].label};
        r0_init                = queue_head[serve_class].init;
        queue_pop[serve_class] = 1'b1;
      end
    end else if (|close_valid) begin
      r0_op                   = OP_CLOSE;
      r0_label                = {close_class, close_label[close_class]};
      close_take[close_class] = 1'b1;
    end
  end

  // A record written at this edge is forwarded instead of read
  assign record_read = r0_op != OP_NONE && !r0_init
                       && !(r2_writes && r2_label == r0_label);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_pending <= 1'b0;
    end else if (r0_op == OP_FOLD_SOURCE) begin
      fold_pending <= 1'b1;
    end else if (r0_op == OP_FOLD_TARGET) begin
      fold_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (r0_op == OP_FOLD_SOURCE) begin
      fold_class <= serve_class;
    end
  end

  // Read and update stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r1_op           <= OP_NONE;
      r2_op           <= OP_NONE;
      r2_from_latest  <= 1'b0;
      r2_from_earlier <= 1'b0;
      latest_valid    <= 1'b0;
    end else begin
      r1_op           <= r0_op;
      r2_op           <= r1_op;
      r2_from_latest  <= r2_writes && r2_label == r1_label;
      r2_from_earlier <= latest_valid && latest_label == r1_label;
      latest_valid    <= r2_writes;
    end
  end

  always_ff @(posedge clk) begin
    r1_label          <= r0_label;
    r1_init           <= r0_init;
    r1_run            <= r0_run;
    r1_close_phase    <= r0_close_phase;
    r1_close_overflow <= r0_close_overflow;
    r2_label          <= r1_label;
    r2_init           <= r1_init;
    r2_run            <= r1_run;
    r2_close_phase    <= r1_close_phase;
    r2_close_overflow <= r1_close_overflow;
    latest_label      <= r2_label;
    latest_record     <= new_record;
    earlier_record    <= latest_record;
    record_ram_read_q <= record_ram_data;
    if (r2_op == OP_FOLD_SOURCE) begin
      fold_min_layer <= base_record.min_layer;
      fold_length    <= base_record.length;
      fold_endpoints <= base_record.endpoints;
      fold_mask      <= base_record.mask;
      fold_at_edge   <= base_record.at_edge;
    end
  end

  assign r2_writes = r2_op == OP_UPDATE || r2_op == OP_FOLD_TARGET;

  always_comb begin
    if (r2_init) begin
      base_record = EMPTY_RECORD;
    end else if (r2_from_latest) begin
      base_record = latest_record;
    end else if (r2_from_earlier) begin
      base_record = earlier_record;
    end else begin
      base_record = record_ram_read_q[30:0];
    end

    if (r2_op == OP_FOLD_TARGET) begin
      delta_min_layer = fold_min_layer;
      delta_length    = fold_length;
      delta_endpoints = fold_endpoints;
      delta_mask      = fold_mask;
      delta_at_edge   = fold_at_edge;
    end else begin
      delta_min_layer = r2_run.min_layer;
      delta_length    = {1'b0, r2_run.length};
      delta_endpoints = r2_run.endpoints;
      delta_mask      = r2_run.mask;
      delta_at_edge   = r2_run.at_edge;
    end

    length_sum = {1'b0, base_record.length} + {1'b0, delta_length};

    new_record.min_layer = min_layer(base_record.min_layer, delta_min_layer);
    new_record.length    = length_sum[12] ? 12'hfff : length_sum[11:0];
    new_record.endpoints = add_endpoints(base_record.endpoints, delta_endpoints);
    new_record.conductor = r2_label[7];
    new_record.mask      = base_record.mask | delta_mask;
    new_record.at_edge   = base_record.at_edge | delta_at_edge;
    new_record.column    = (r2_op == OP_UPDATE) ? r2_run.column : base_record.column;
  end

  sram_2p #(
    .WORDS (256),
    .BITS  (32)
  ) u_record_ram (
    .clk           (ram_clk),
    .bist_clk      (bist_clk),
    .rst_n         (rst_n),
    .hold_off      (ram_hold_off),
    .test_mode     (test_mode),
    .write_enable  (r2_writes),
    .write_address (r2_label),
    .write_data    ({1'b0, new_record}),
    .read_enable   (record_read),
    .read_address  (r0_label),
    .read_data     (record_ram_data),
    .bist          (bist)
  );

  // ==========================================================================
  // Closed branches
  // ==========================================================================
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      release_closed[c]     = r2_op == OP_CLOSE && r2_label[7] == 1'(c);
      table_release_take[c] = !release_closed[c];
    end
  end

  logic                              closed_valid;
  logic [$bits(closed_branch_t)-2:0] closed_fields;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closed_valid <= 1'b0;
    end else begin
      closed_valid <= r2_op == OP_CLOSE;
    end
  end

  // Fields in the order of closed_branch_t, after its valid bit
  always_ff @(posedge clk) begin
    if (r2_op == OP_CLOSE) begin
      closed_fields <= {swath_history[r2_close_phase],
                        line_history[r2_close_phase],
                        base_record.column,
                        base_record.length,
                        base_record.min_layer,
                        base_record.endpoints,
                        base_record.conductor,
                        base_record.mask,
                        base_record.at_edge | last_history[r2_close_phase],
                        r2_close_overflow};
    end
  end

  assign closed = {closed_valid, closed_fields};

  assign branch_closed = closed.valid;

  // ==========================================================================
  // Empty
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      empty <= 1'b1;
    end else begin
      empty <= !(s1_valid || s2_valid || s3_valid || s4_valid || s5_valid || s6_valid)
               && acc_valid == '0 && queue_count == '0
               && !fold_pending && r1_op == OP_NONE && r2_op == OP_NONE
               && any_open == '0 && table_any_used == '0;
    end
  end

endmodule
