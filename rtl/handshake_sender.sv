// ----------------------------------------------------------------------------
// handshake_sender.sv : four-phase request side of a clock crossing
// ----------------------------------------------------------------------------

module handshake_sender (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic cancel,
  input  logic ack,
  output logic req,
  output logic launch,
  output logic done
);

  logic ack_sync;
  logic idle;

  sync_bit u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  // A transfer starts only when the acknowledge of the last one has fallen
  assign idle   = ~req & ~ack_sync;
  assign launch = start & idle & ~cancel;
  assign done   = req & ack_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req <= 1'b0;
    end else if (cancel) begin
      req <= 1'b0;
    end else if (launch) begin
      req <= 1'b1;
    end else if (ack_sync) begin
      req <= 1'b0;
    end
  end

endmodule
