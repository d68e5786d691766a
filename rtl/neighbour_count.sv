// ----------------------------------------------------------------------------
// neighbour_count.sv : set neighbours and their transitions
// ----------------------------------------------------------------------------

module neighbour_count (
  input  logic [7:0] neighbours,        // P2 to P9 in bits 0 to 7
  output logic [3:0] set_count,         // B
  output logic [2:0] transition_count   // A, unset to set around P2 .. P9, P2
);

  logic [7:0] transitions;

  assign transitions = ~neighbours & {neighbours[0], neighbours[7:1]};

  always_comb begin
    set_count        = 4'd0;
    transition_count = 3'd0;
    for (int i = 0; i < 8; i++) begin
      set_count        = set_count + 4'(neighbours[i]);
      transition_count = transition_count + 3'(transitions[i]);
    end
  end

endmodule
