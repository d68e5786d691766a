// ----------------------------------------------------------------------------
// handshake_receiver.sv : four-phase acknowledge side of a clock crossing
// ----------------------------------------------------------------------------

module handshake_receiver (
  input  logic clk,
  input  logic rst_n,
  input  logic req,
  output logic ack,
  output logic capture
);

  logic req_sync;

  sync_bit u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  assign capture = req_sync & ~ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= req_sync;
    end
  end

endmodule
