// ----------------------------------------------------------------------------
// graph_priority_encoder.sv : lowest set request, two-level search
// ----------------------------------------------------------------------------

module graph_priority_encoder #(
  parameter  int WIDTH      = 128,
  localparam int INDEX_BITS = $clog2(WIDTH),
  localparam int GROUPS     = (WIDTH + 7) / 8,
  localparam int GROUP_BITS = (GROUPS > 1) ? $clog2(GROUPS) : 1
) (
  input  logic [WIDTH-1:0]      request,
  output logic                  found,
  output logic [INDEX_BITS-1:0] index
);

  // Groups of eight, then the first group holding a request
  logic [GROUPS*8-1:0]  padded;
  logic [GROUPS-1:0]    group_found;
  logic [2:0]           group_index [GROUPS];
  logic [GROUP_BITS-1:0] first_group;

  assign padded = {{(GROUPS * 8 - WIDTH){1'b0}}, request};

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_found[g] = |padded[g*8 +: 8];
      group_index[g] = '0;
      for (int b = 7; b >= 0; b--) begin
        if (padded[g*8 + b]) begin
          group_index[g] = 3'(b);
        end
      end
    end
  end

  always_comb begin
    first_group = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_found[g]) begin
        first_group = GROUP_BITS'(g);
      end
    end
  end

  assign found = |group_found;
  assign index = INDEX_BITS'({first_group, group_index[first_group]});

endmodule
