// ----------------------------------------------------------------------------
// pixel_input.sv : pixel stream slave, swath framing and flush
// ----------------------------------------------------------------------------

module pixel_input
  import aralia_pkg::*;
#(
  parameter int K = 10
) (
  input  logic        clk,
  input  logic        rst_n,

  // verilator lint_off UNUSEDSIGNAL
  // Bits 7:4 of a beat are ignored by the beat format.
  input  logic [7:0]  s_axis_tdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic [1:0]  s_axis_tuser,

  input  logic        config_ready,
  input  logic        bist_active,
  input  logic        builder_empty,
  output logic        pipeline_idle,
  output logic        swath_start,
  output logic [7:0]  swath_number,
  output pair_bus_t   pairs,
  output logic        swath_open,
  output logic [15:0] swath_lines,
  output logic        frame_error
);

  localparam int FLUSH_LINES  = K + 2;
  localparam int MIN_LINES    = 16;
  localparam int QUIET_CYCLES = 64;
  localparam int IDLE_BITS    = $clog2(FLUSH_IDLE_CYCLES) + 1;
  localparam int QUIET_BITS   = $clog2(QUIET_CYCLES) + 1;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------
  logic       accept;
  logic [3:0] data_q;
  logic       beat_q;
  logic       last_q;
  logic [1:0] user_q;

  assign accept = s_axis_tvalid & s_axis_tready;

  always_ff @(posedge clk) begin
    data_q <= s_axis_tdata[3:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_q <= 1'b0;
      last_q <= 1'b0;
      user_q <= 2'b00;
    end else begin
      beat_q <= accept;
      last_q <= s_axis_tlast;
      user_q <= s_axis_tuser;
    end
  end

  // --------------------------------------------------------------------------
  // Beat position and framing
  // --------------------------------------------------------------------------
  logic [8:0]  position_q;
  logic        at_first;
  logic        at_last;
  logic        start_beat;
  logic        swath_beat;
  logic        end_beat;
  logic        line_end;
  logic        framing_fault;
  logic        first_line_q;
  logic        started_q;
  logic [7:0]  next_number;
  logic [15:0] line_number;
  logic [7:0]  beat_swath;

  assign at_first   = (position_q == 9'd0);
  assign at_last    = (position_q == 9'(LINE_PAIRS - 1));
  assign start_beat = beat_q & user_q[0] & at_first;
  assign swath_beat = beat_q & (start_beat | swath_open);
  assign line_end   = swath_beat & at_last;
  assign end_beat   = line_end & user_q[1];

  // A tlast off beat 511, a swath mark off its beat, a beat outside a swath,
  // or a first-beat mark that ends a swath of fewer than 16 lines
  assign framing_fault = beat_q & ((last_q != at_last)
                                 | (user_q[0] & ~at_first)
                                 | (user_q[1] & ~at_last)
                                 | ~(start_beat | swath_open)
                                 | (start_beat & swath_open & (swath_lines < 16'(MIN_LINES))));

  assign next_number = started_q ? swath_number + 8'd1 : 8'd0;
  assign line_number = start_beat ? 16'd0 : swath_lines;
  assign beat_swath  = start_beat ? next_number : swath_number;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_q   <= 9'd0;
      swath_open   <= 1'b0;
      swath_start  <= 1'b0;
      swath_number <= 8'd0;
      started_q    <= 1'b0;
      swath_lines  <= 16'd0;
      first_line_q <= 1'b0;
      frame_error  <= 1'b0;
    end else begin
      swath_start <= start_beat;

      // Beats outside a swath leave the count at 0, so that the count follows
      // the source again at the next first-beat mark after a reset or a
      // stray beat.
      if (swath_beat) begin
        position_q <= position_q + 9'd1;
      end

      if (start_beat) begin
        swath_open <= 1'b1;
      end else if (end_beat) begin
        swath_open <= 1'b0;
      end

      if (start_beat) begin
        swath_number <= next_number;
        started_q    <= 1'b1;
      end

      if (start_beat) begin
        swath_lines <= 16'd0;
      end else if (line_end && swath_lines != 16'hFFFF) begin
        swath_lines <= swath_lines + 16'd1;
      end

      if (start_beat) begin
        first_line_q <= 1'b1;
      end else if (line_end) begin
        first_line_q <= 1'b0;
      end

      if (framing_fault) begin
        frame_error <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Flush control
  // --------------------------------------------------------------------------
  // The idle count restarts with every accepted beat and stops at 64, its top
  // bit. A flush line starts only in a cycle that accepts no beat, so a swath
  // that follows the last one after a gap of 64 cycles is still taken at once.
  logic [IDLE_BITS-1:0] idle_count_q;
  logic [3:0] flush_lines_q;
  logic       flush_active_q;
  logic [8:0] flush_pair_q;
  logic       flush_start;
  logic       flush_line_end;
  logic       flush_active_d;

  assign flush_start    = (flush_lines_q != 4'd0) & ~flush_active_q & idle_count_q[IDLE_BITS-1] & ~accept;
  assign flush_line_end = flush_active_q & (flush_pair_q == 9'(LINE_PAIRS - 1));
  assign flush_active_d = flush_start | (flush_active_q & ~flush_line_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count_q   <= '0;
      flush_lines_q  <= 4'd0;
      flush_active_q <= 1'b0;
      flush_pair_q   <= 9'd0;
    end else begin
      if (accept) begin
        idle_count_q <= '0;
      end else if (!idle_count_q[IDLE_BITS-1]) begin
        idle_count_q <= idle_count_q + 1'b1;
      end

      if (start_beat) begin
        flush_lines_q <= 4'd0;
      end else if (end_beat) begin
        flush_lines_q <= 4'(FLUSH_LINES);
      end else if (flush_line_end) begin
        flush_lines_q <= flush_lines_q - 4'd1;
      end

      flush_active_q <= flush_active_d;

      if (flush_active_q) begin
        flush_pair_q <= flush_pair_q + 9'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Acceptance
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= config_ready & ~bist_active & ~flush_active_d;
    end
  end

  // --------------------------------------------------------------------------
  // Pair output
  // --------------------------------------------------------------------------
  // Only the fields that vary are registered. Every input pixel is alive with
  // layer 0, and flush pixels are not alive.
  logic       pair_valid_q;
  logic [8:0] pair_index_q;
  line_tag_t  pair_tag_q;
  logic [3:0] pair_data_q;
  line_tag_t  beat_tag;
  line_tag_t  flush_tag;

  always_comb begin
    beat_tag            = '0;
    beat_tag.first_line = start_beat | first_line_q;
    beat_tag.last_line  = user_q[1] & at_last;
    beat_tag.swath      = beat_swath;
    beat_tag.line       = line_number;

    flush_tag            = '0;
    flush_tag.background = 1'b1;
    flush_tag.swath      = swath_number;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid_q <= 1'b0;
      pair_index_q <= 9'd0;
      pair_tag_q   <= '0;
      pair_data_q  <= 4'd0;
    end else if (swath_beat) begin
      pair_valid_q <= 1'b1;
      pair_index_q <= position_q;
      pair_tag_q   <= beat_tag;
      pair_data_q  <= data_q;
    end else if (flush_active_q) begin
      pair_valid_q <= 1'b1;
      pair_index_q <= flush_pair_q;
      pair_tag_q   <= flush_tag;
      pair_data_q  <= 4'd0;
    end else begin
      pair_valid_q <= 1'b0;
    end
  end

  always_comb begin
    pairs                 = '0;
    pairs.valid           = pair_valid_q;
    pairs.pair            = pair_index_q;
    pairs.tag             = pair_tag_q;
    pairs.left.conductor  = pair_data_q[0];
    pairs.left.mask       = pair_data_q[1];
    pairs.left.alive      = ~pair_tag_q.background;
    pairs.right.conductor = pair_data_q[2];
    pairs.right.mask      = pair_data_q[3];
    pairs.right.alive     = ~pair_tag_q.background;
  end

  // --------------------------------------------------------------------------
  // Idle report
  // --------------------------------------------------------------------------
  // The quiet count runs from the last pair sent, so that the units behind
  // have passed on the tail of the last flush line before BIST may start.
  logic [QUIET_BITS-1:0] quiet_count_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_count_q <= QUIET_BITS'(QUIET_CYCLES);
    end else if (swath_beat || flush_active_q) begin
      quiet_count_q <= '0;
    end else if (!quiet_count_q[QUIET_BITS-1]) begin
      quiet_count_q <= quiet_count_q + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipeline_idle <= 1'b0;
    end else begin
      pipeline_idle <= ~swath_open & ~accept & ~beat_q & (flush_lines_q == 4'd0)
                     & quiet_count_q[QUIET_BITS-1] & builder_empty;
    end
  end

endmodule
