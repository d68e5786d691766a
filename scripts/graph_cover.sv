// ----------------------------------------------------------------------------
// graph_cover.sv : cover counts of the graph builder and FIFO
// ----------------------------------------------------------------------------

// Values are sampled at the falling edge, where every register of the
// current cycle, on the graph clock or a class clock, has settled.
module graph_cover_class #(
  parameter int CLASS       = 0,
  parameter int COUNT_BITS  = 4,
  parameter int ENTRIES     = 64
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Label stage
  input  logic                  s5_valid,
  input  logic [8:0]            pair,
  input  logic                  x_real,
  input  logic                  y_real,
  input  logic [3:0]            above_real,
  input  logic [1:0]            slots_needed,
  input  logic [COUNT_BITS-1:0] slots_free,
  input  logic                  merge_do,
  input  logic                  line_end,
  input  logic                  in_left,
  input  logic [1:0]            west_present,
  input  logic                  west_marker,
  input  logic                  take,

  // Update queue, with the entry reserved for the open run
  input  logic [COUNT_BITS-1:0] queue_count,
  input  logic                  queue_reserved,
  input  logic                  queue_short,

  // Record issue, of this class and of both
  input  logic                  record_op,
  input  logic                  record_any,

  // Lookup stage
  input  logic                  lookup_active,

  // Merge table
  input  logic [ENTRIES-1:0]    used,
  input  logic [ENTRIES-1:0]    match,
  input  logic [1:0]            age [ENTRIES],
  input  logic                  release_load,
  input  logic                  release_closed,

  // Label pool, and the open labels of both classes, whose records are
  // live in the record memory
  input  logic [126:1]          busy,
  input  logic [126:1]          open,
  input  logic [7:0]            open_all
);

  localparam int OTHER = 1 - CLASS;

  int unsigned touching_roots;
  int unsigned touching_at_bound;
  int unsigned release_on_close;
  int unsigned hit_new;
  int unsigned hit_old;
  int unsigned hit_old_late;
  int unsigned hit_expired;
  int unsigned hit_old_late_36;
  int unsigned entries_most;
  int unsigned insert_58_used;
  int unsigned hit_39;
  int unsigned merge_511;
  int unsigned busy_most;
  int unsigned take_123_busy;
  int unsigned after_other_marker;
  int unsigned after_own_marker;
  int unsigned line_ops;
  int unsigned line_ops_most;
  int unsigned line_all_ops;
  int unsigned line_all_ops_most;
  int unsigned queue_most;
  int unsigned queue_short_count;
  int unsigned open_most;
  int unsigned open_all_most;

  // Entry ages as the table codes them
  typedef enum logic [1:0] {
    AGE_NONE    = 2'd0,
    AGE_NEW     = 2'd1,
    AGE_OLD     = 2'd2,
    AGE_EXPIRED = 2'd3
  } age_t;

  int unsigned since_line_end;
  bit          reset_seen;

  initial begin
    touching_roots     = 0;
    touching_at_bound  = 0;
    release_on_close   = 0;
    hit_new            = 0;
    hit_old            = 0;
    hit_old_late       = 0;
    hit_expired        = 0;
    hit_old_late_36    = 0;
    entries_most       = 0;
    insert_58_used     = 0;
    hit_39             = 0;
    merge_511          = 0;
    busy_most          = 0;
    take_123_busy      = 0;
    after_other_marker = 0;
    after_own_marker   = 0;
    line_ops           = 0;
    line_ops_most      = 0;
    line_all_ops       = 0;
    line_all_ops_most  = 0;
    queue_most         = 0;
    queue_short_count  = 0;
    open_most          = 0;
    open_all_most      = 0;
    since_line_end     = 0;
    reset_seen         = 1'b0;
  end

  // Matches are one-hot
  function automatic age_t hit_age();
    for (int e = 0; e < ENTRIES; e++) begin
      if (match[e]) begin
        return age_t'(age[e]);
      end
    end
    return AGE_NONE;
  endfunction

  // Cycles since the label stage's last line end
  always @(negedge clk) begin
    since_line_end <= line_end ? 0 : since_line_end + 1;
  end

  // Counts start at the first reset, since the bench starts from a random
  // state
  always @(negedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen = 1'b1;
    end
    if (reset_seen && rst_n === 1'b1) begin

      // Mutant 95: two touching roots, queue room exactly what is needed
      if (s5_valid && x_real && y_real && above_real[1] && above_real[2]) begin
        touching_roots++;
        if (COUNT_BITS'(slots_needed) == slots_free) begin
          touching_at_bound++;
        end
      end

      // Mutant 101: a release loaded while a closed label is freed
      if (release_load && release_closed) begin
        release_on_close++;
      end

      // Mutants 102 and 98: lookups that hit an entry. Mutant 102 expires
      // entry 36 of the conductor table a cycle after it turns OLD, so its
      // label is released and then missed by the lookups from the third cycle
      // after the line end on.
      if (lookup_active && |match) begin
        case (hit_age())
          AGE_NEW:     hit_new++;
          AGE_OLD:     hit_old++;
          AGE_EXPIRED: hit_expired++;
          default:     ;
        endcase
        if (hit_age() == AGE_OLD && since_line_end >= 2) begin
          hit_old_late++;
          if (match[36]) begin
            hit_old_late_36++;
          end
        end
        if (match[39]) begin
          hit_39++;
        end
      end

      // Mutant 7: entries in use, and inserts with entry 58 in use
      if ($countones(used) > entries_most) begin
        entries_most = $countones(used);
      end
      if (merge_do && used[58]) begin
        insert_58_used++;
      end

      // Mutant 26: merges in the last pair of a line
      if (merge_do && s5_valid && pair == 9'd511) begin
        merge_511++;
      end

      // Mutant 2: labels busy, and takes with labels 1 to 123 busy
      if ($countones(busy) > busy_most) begin
        busy_most = $countones(busy);
      end
      if (take && &busy[123:1]) begin
        take_123_busy++;
      end

      // Mutant 101: record operations of this class in a line, since a close
      // in the first cycle after a line end needs closes left over from the
      // line before
      if (record_op) begin
        line_ops++;
      end
      if (record_any) begin
        line_all_ops++;
      end
      if (line_end) begin
        if (line_ops > line_ops_most) begin
          line_ops_most = line_ops;
        end
        if (line_all_ops > line_all_ops_most) begin
          line_all_ops_most = line_all_ops;
        end
        line_ops     = 0;
        line_all_ops = 0;
      end

      // Update queue entries, counting the reserved entry as the label stage
      // does when it judges room
      if (int'(queue_count) + int'(queue_reserved) > queue_most) begin
        queue_most = int'(queue_count) + int'(queue_reserved);
      end
      if (queue_short) begin
        queue_short_count++;
      end

      // Open labels of this class and of both
      if ($countones(open) > open_most) begin
        open_most = $countones(open);
      end
      if (int'(open_all) > open_all_most) begin
        open_all_most = int'(open_all);
      end

      // Mutant 6: a pixel of this class right after a marker pixel
      if (in_left && pair != 9'd0 && west_marker) begin
        if (west_present[OTHER] && !west_present[CLASS]) begin
          after_other_marker++;
        end
        if (west_present[CLASS]) begin
          after_own_marker++;
        end
      end
    end
  end

  final begin
    $display("cover touching_roots %0d %0d", CLASS, touching_roots);
    $display("cover touching_at_bound %0d %0d", CLASS, touching_at_bound);
    $display("cover release_on_close %0d %0d", CLASS, release_on_close);
    $display("cover hit_new %0d %0d", CLASS, hit_new);
    $display("cover hit_old %0d %0d", CLASS, hit_old);
    $display("cover hit_old_late %0d %0d", CLASS, hit_old_late);
    $display("cover hit_expired %0d %0d", CLASS, hit_expired);
    $display("cover hit_old_late_36 %0d %0d", CLASS, hit_old_late_36);
    $display("cover entries_most %0d %0d", CLASS, entries_most);
    $display("cover insert_58_used %0d %0d", CLASS, insert_58_used);
    $display("cover hit_39 %0d %0d", CLASS, hit_39);
    $display("cover merge_511 %0d %0d", CLASS, merge_511);
    $display("cover busy_most %0d %0d", CLASS, busy_most);
    $display("cover take_123_busy %0d %0d", CLASS, take_123_busy);
    $display("cover after_other_marker %0d %0d", CLASS, after_other_marker);
    $display("cover after_own_marker %0d %0d", CLASS, after_own_marker);
    $display("cover line_ops_most %0d %0d", CLASS, line_ops_most);
    $display("cover line_all_ops_most %0d %0d", CLASS, line_all_ops_most);
    $display("cover queue_most %0d %0d", CLASS, queue_most);
    $display("cover queue_short %0d %0d", CLASS, queue_short_count);
    $display("cover open_most %0d %0d", CLASS, open_most);
    $display("cover open_all_most %0d %0d", CLASS, open_all_most);
  end

endmodule

// ----------------------------------------------------------------------------
// Both classes, on the graph builder's own signals
// ----------------------------------------------------------------------------
module graph_cover #(
  parameter int COUNT_BITS = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       s5_valid,
  input  logic [8:0]                 pair,
  input  logic                       s5_line_end,
  input  logic [1:0]                 x_real,
  input  logic [1:0]                 y_real,
  input  logic [1:0][3:0]            above_real,
  input  logic [1:0][1:0]            slots_needed,
  input  logic [1:0][COUNT_BITS-1:0] slots_free,
  input  logic [1:0]                 merge_do,
  input  logic [1:0]                 in_left,
  input  logic [1:0]                 west_present,
  input  logic                       west_marker,
  input  logic [1:0]                 take,
  input  logic                       s3_valid,
  input  logic                       s3_above_valid,
  input  logic [7:0]                 word_left,
  input  logic [7:0]                 word_right,
  input  logic [1:0]                 release_closed,
  input  logic [1:0][COUNT_BITS-1:0] queue_count,
  input  logic [1:0]                 queue_reserved,
  input  logic [1:0]                 queue_short,
  input  logic                       record_op,
  input  logic                       record_class,
  input  logic [63:0]                space_used,
  input  logic [63:0]                space_match,
  input  logic                       space_release_load,
  input  logic [126:1]               space_busy,
  input  logic [126:1]               space_open,
  input  logic [63:0]                conductor_used,
  input  logic [63:0]                conductor_match,
  input  logic                       conductor_release_load,
  input  logic [126:1]               conductor_busy,
  input  logic [126:1]               conductor_open
);

  // The ages are an enum of the table, so they are read here as codes
  logic [1:0] space_age     [64];
  logic [1:0] conductor_age [64];

  for (genvar e = 0; e < 64; e++) begin : g_age
    assign space_age[e]     = graph_builder.g_table[0].u_merge_table.age[e];
    assign conductor_age[e] = graph_builder.g_table[1].u_merge_table.age[e];
  end

  // Labels open in both classes, one record word each
  logic [7:0] open_all;

  assign open_all = 8'($countones(space_open)) + 8'($countones(conductor_open));

  // A lookup of a class is made for a real label of that class above
  logic [1:0] lookup_active;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      lookup_active[c] = s3_valid && s3_above_valid
                         && ((word_left[7] == 1'(c) && word_left[6:0] != 7'd0 && word_left[6:0] != 7'd127)
                             || (word_right[7] == 1'(c) && word_right[6:0] != 7'd0
                                 && word_right[6:0] != 7'd127));
    end
  end

  graph_cover_class #(
    .CLASS      (0),
    .COUNT_BITS (COUNT_BITS)
  ) u_space (
    .clk            (clk),
    .rst_n          (rst_n),
    .s5_valid       (s5_valid),
    .pair           (pair),
    .x_real         (x_real[0]),
    .y_real         (y_real[0]),
    .above_real     (above_real[0]),
    .slots_needed   (slots_needed[0]),
    .slots_free     (slots_free[0]),
    .merge_do       (merge_do[0]),
    .line_end       (s5_line_end),
    .in_left        (in_left[0]),
    .west_present   (west_present),
    .west_marker    (west_marker),
    .take           (take[0]),
    .queue_count    (queue_count[0]),
    .queue_reserved (queue_reserved[0]),
    .queue_short    (queue_short[0]),
    .record_op      (record_op && record_class == 1'b0),
    .record_any     (record_op),
    .lookup_active  (lookup_active[0]),
    .used           (space_used),
    .match          (space_match),
    .age            (space_age),
    .release_load   (space_release_load),
    .release_closed (release_closed[0]),
    .busy           (space_busy),
    .open           (space_open),
    .open_all       (open_all)
  );

  graph_cover_class #(
    .CLASS      (1),
    .COUNT_BITS (COUNT_BITS)
  ) u_conductor (
    .clk            (clk),
    .rst_n          (rst_n),
    .s5_valid       (s5_valid),
    .pair           (pair),
    .x_real         (x_real[1]),
    .y_real         (y_real[1]),
    .above_real     (above_real[1]),
    .slots_needed   (slots_needed[1]),
    .slots_free     (slots_free[1]),
    .merge_do       (merge_do[1]),
    .line_end       (s5_line_end),
    .in_left        (in_left[1]),
    .west_present   (west_present),
    .west_marker    (west_marker),
    .take           (take[1]),
    .queue_count    (queue_count[1]),
    .queue_reserved (queue_reserved[1]),
    .queue_short    (queue_short[1]),
    .record_op      (record_op && record_class == 1'b1),
    .record_any     (record_op),
    .lookup_active  (lookup_active[1]),
    .used           (conductor_used),
    .match          (conductor_match),
    .age            (conductor_age),
    .release_load   (conductor_release_load),
    .release_closed (release_closed[1]),
    .busy           (conductor_busy),
    .open           (conductor_open),
    .open_all       (open_all)
  );

endmodule

bind graph_builder graph_cover #(
  .COUNT_BITS (COUNT_BITS)
) u_cover (
  .clk                    (clk),
  .rst_n                  (rst_n),
  .s5_valid               (s5_valid),
  .pair                   (s5.pair),
  .s5_line_end            (s5_line_end),
  .x_real                 (x_real),
  .y_real                 (y_real),
  .above_real             (above_real),
  .slots_needed           (slots_needed),
  .slots_free             (slots_free),
  .merge_do               (merge_do),
  .in_left                (in_left),
  .west_present           (west_present),
  .west_marker            (west_marker),
  .take                   (take),
  .s3_valid               (s3_valid),
  .s3_above_valid         (s3_above_valid),
  .word_left              (word_left),
  .word_right             (word_right),
  .release_closed         (release_closed),
  .queue_count            (queue_count),
  .queue_reserved         (acc_valid),
  .queue_short            (queue_short),
  .record_op              (r0_op != OP_NONE),
  .record_class           (r0_label[7]),
  .space_used             (g_table[0].u_merge_table.used),
  .space_match            (g_table[0].u_merge_table.match),
  .space_release_load     (g_table[0].u_merge_table.release_load),
  .space_busy             (g_pool[0].u_pool.busy),
  .space_open             (g_pool[0].u_pool.open),
  .conductor_used         (g_table[1].u_merge_table.used),
  .conductor_match        (g_table[1].u_merge_table.match),
  .conductor_release_load (g_table[1].u_merge_table.release_load),
  .conductor_busy         (g_pool[1].u_pool.busy),
  .conductor_open         (g_pool[1].u_pool.open)
);

// ----------------------------------------------------------------------------
// Violation FIFO
// ----------------------------------------------------------------------------
// The FIFO holds records of both classes, so its count is printed once for
// each class with the same value, as the counts of both classes are.
module fifo_cover (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] stored,
  input  logic       out_valid
);

  int unsigned fifo_most;
  bit          reset_seen;

  initial begin
    fifo_most  = 0;
    reset_seen = 1'b0;
  end

  // Entries held, the output register among them
  always @(negedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen = 1'b1;
    end
    if (reset_seen && rst_n === 1'b1) begin
      if (int'(stored) + int'(out_valid) > fifo_most) begin
        fifo_most = int'(stored) + int'(out_valid);
      end
    end
  end

  final begin
    $display("cover fifo_most 0 %0d", fifo_most);
    $display("cover fifo_most 1 %0d", fifo_most);
  end

endmodule

bind violation_fifo fifo_cover u_cover (
  .clk       (clk),
  .rst_n     (rst_n),
  .stored    (stored_q),
  .out_valid (out_valid)
);
