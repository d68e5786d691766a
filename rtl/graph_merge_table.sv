// ----------------------------------------------------------------------------
// graph_merge_table.sv : merged-label table of one class
// ----------------------------------------------------------------------------

module graph_merge_table #(
  parameter int ENTRIES = 64
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_enable,

  input  logic [6:0] lookup_label,
  output logic [6:0] lookup_result,

  input  logic       insert,
  input  logic [6:0] insert_from,
  input  logic [6:0] insert_to,
  input  logic       line_end,
  output logic       has_free,

  output logic       release_valid,   // merged label no longer referenced
  output logic [6:0] release_label,
  input  logic       release_take,
  output logic       any_used
);

  // --------------------------------------------------------------------------
  // Entry state
  // --------------------------------------------------------------------------
  // An entry made in line y is looked up until line y+1 ends: NEW during its
  // own line, OLD during the next, EXPIRED until its label is released. Only
  // the used bit is reset, since the age is loaded with the entry.
  typedef enum logic [1:0] {
    NEW     = 2'd1,
    OLD     = 2'd2,
    EXPIRED = 2'd3
  } entry_age_t;

  localparam int INDEX_BITS = $clog2(ENTRIES);

  logic [ENTRIES-1:0]    used;
  entry_age_t            age   [ENTRIES];
  logic [6:0]            from  [ENTRIES];
  logic [6:0]            to    [ENTRIES];

  logic [ENTRIES-1:0]    is_free;
  logic [ENTRIES-1:0]    is_expired;
  logic [ENTRIES-1:0]    match;
  logic [ENTRIES-1:0]    retarget;
  logic [ENTRIES-1:0]    load;
  logic [ENTRIES-1:0]    load_to;

  logic                  free_found;
  logic [INDEX_BITS-1:0] free_index;
  logic                  expired_found;
  logic [INDEX_BITS-1:0] expired_index;
  logic                  release_load;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      is_free[e]    = !used[e];
      is_expired[e] = used[e] && age[e] == EXPIRED;
      match[e]      = !is_free[e] && (from[e] == lookup_label);
    end
  end

  // --------------------------------------------------------------------------
  // Lookup
  // --------------------------------------------------------------------------
  // A label has one entry at most, so the matches are one-hot
  logic [6:0] matched_to;

  always_comb begin
    matched_to = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      matched_to = matched_to | ({7{match[e]}} & to[e]);
    end
  end

  assign lookup_result = (|match) ? matched_to : lookup_label;

  // --------------------------------------------------------------------------
  // Free and expired entry search
  // --------------------------------------------------------------------------
  graph_priority_encoder #(
    .WIDTH (ENTRIES)
  ) u_free_search (
    .request (is_free),
    .found   (free_found),
    .index   (free_index)
  );

  graph_priority_encoder #(
    .WIDTH (ENTRIES)
  ) u_expired_search (
    .request (is_expired),
    .found   (expired_found),
    .index   (expired_index)
  );

  assign has_free = free_found;
  assign any_used = ~&is_free;

  // --------------------------------------------------------------------------
  // Entry update
  // --------------------------------------------------------------------------
  // Entries that pointed at the merged label now point at the survivor
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      retarget[e] = insert && !is_free[e] && (to[e] == insert_from);
      load[e]     = insert && free_found && (free_index == INDEX_BITS'(e));
      load_to[e]  = load[e] || retarget[e];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (load[e]) begin
          used[e] <= 1'b1;
        end else if (release_load && expired_index == INDEX_BITS'(e)) begin
          used[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (load[e]) begin
        age[e] <= line_end ? OLD : NEW;
      end else if (line_end && age[e] == NEW) begin
        age[e] <= OLD;
      end else if (line_end && age[e] == OLD) begin
        age[e] <= EXPIRED;
      end
    end
  end

  // Label fields on gated clocks, loaded only when written
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic       from_clk;
    logic       to_clk;

    clock_gate u_from_gate (
      .clk         (clk),
      .enable      (load[e]),
      .test_enable (scan_enable),
      .gated_clk   (from_clk)
    );

    clock_gate u_to_gate (
      .clk         (clk),
      .enable      (load_to[e]),
      .test_enable (scan_enable),
      .gated_clk   (to_clk)
    );

    logic [6:0] entry_from;
    logic [6:0] entry_to;

    always_ff @(posedge from_clk) begin
      entry_from <= insert_from;
    end

    always_ff @(posedge to_clk) begin
      entry_to <= insert_to;
    end

    assign from[e] = entry_from;
    assign to[e]   = entry_to;
  end

  // --------------------------------------------------------------------------
  // Label release, held until taken
  // --------------------------------------------------------------------------
  assign release_load = expired_found && (!release_valid || release_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else if (release_load || release_take) begin
      release_valid <= release_load;
    end
  end

  always_ff @(posedge clk) begin
    if (release_load) begin
      release_label <= from[expired_index];
    end
  end

endmodule
