// ----------------------------------------------------------------------------
// ahb_csr.sv : AHB-Lite registers and clock-domain crossings
// ----------------------------------------------------------------------------

module ahb_csr
  import aralia_pkg::*;
#(
  parameter int K = 10
) (
  input  logic        hclk,
  input  logic        hresetn,
  // hresetn at the pin, ahead of the synchronizer. No register samples it:
  // it only lifts the wait states of an early transfer while the bus is in
  // reset, so that hreadyout is high for the whole reset.
  input  logic        hresetn_pin,
  input  logic        hsel,
  input  logic [11:0] haddr,
  // verilator lint_off UNUSEDSIGNAL
  // htrans[0] only tells SEQ from NONSEQ, and no register uses hwdata[31:12].
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  input  logic        pix_clk,
  // verilator lint_off SYNCASYNCNET
  // The pixel reset is also read as a level in the fabric domain, through a
  // synchronizer, to answer reads of pixel state during the reset.
  input  logic        pix_rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic        test_mode,
  input  logic        scan_enable,
  output limits_t     shadow,
  output logic        config_ready,
  // verilator lint_off UNUSEDSIGNAL
  // The shadow is loaded into a bank at every swath start, so no pending
  // state depends on it.
  input  logic        swath_start,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        record_written,
  input  logic        record_dropped,
  input  logic        branch_closed,
  input  logic [1:0]  overflow_events,
  input  logic [7:0]  swath_number,
  input  logic [15:0] swath_lines,
  input  logic        swath_open,
  input  logic        frame_error,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_pass,
  input  logic        bist_refused,
  input  logic        bist_not_run,
  input  logic [15:0] bist_fail_map,
  output logic        bist_request
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [9:0] ID_INDEX           = 10'h000;
  localparam logic [9:0] CONTROL_INDEX      = 10'h001;
  localparam logic [9:0] IRQ_STATUS_INDEX   = 10'h002;
  localparam logic [9:0] STATUS_INDEX       = 10'h003;
  localparam logic [9:0] COND_WIDTH_INDEX   = 10'h004;
  localparam logic [9:0] COND_SPUR_INDEX    = 10'h005;
  localparam logic [9:0] COND_BREAK_INDEX   = 10'h006;
  localparam logic [9:0] SPACE_WIDTH_INDEX  = 10'h008;
  localparam logic [9:0] SPACE_SPUR_INDEX   = 10'h009;
  localparam logic [9:0] SPACE_BREAK_INDEX  = 10'h00A;
  localparam logic [9:0] COMMIT_INDEX       = 10'h00C;
  localparam logic [9:0] RECORDS_INDEX      = 10'h010;
  localparam logic [9:0] BRANCHES_INDEX     = 10'h011;
  localparam logic [9:0] SWATH_INDEX        = 10'h012;
  localparam logic [9:0] BIST_CONTROL_INDEX = 10'h014;
  localparam logic [9:0] BIST_STATUS_INDEX  = 10'h015;

  localparam logic [31:0] ID_VALUE = {16'h5352, 8'h01, 8'(K)};

  localparam status_t STATUS_RESET = '{bist_not_run: 1'b1, default: '0};

  // ==========================================================================
  // Fabric domain
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Transfers met in the reset release
  // --------------------------------------------------------------------------
  // The logic leaves reset two cycles after hresetn rises. A transfer whose
  // address phase falls in those cycles is kept in registers without reset,
  // which take it only while the synchronized reset is still asserted, and
  // is answered with wait states until the logic serves it in the first cycle
  // out of reset. The early registers keep their value when hresetn is
  // asserted again inside those cycles, so the pin itself ends the wait
  // states then.
  logic       transfer;
  logic       unserved;
  logic       early_q;
  logic       early_wait_q;
  logic       early_bad_q;
  logic       early_write_q;
  logic [9:0] early_index_q;
  logic       early_pending;
  logic       replay;

  assign transfer = hsel & hready & htrans[1];
  assign unserved = (hsize != 3'b010) | (haddr[1:0] != 2'b00);

  always_ff @(posedge hclk) begin
    early_q      <= transfer & ~hresetn;
    early_wait_q <= early_q & ~hresetn;
  end

  always_ff @(posedge hclk) begin
    if (transfer && !hresetn) begin
      early_bad_q   <= unserved;
      early_write_q <= hwrite;
      early_index_q <= haddr[11:2];
    end
  end

  assign early_pending = early_q | early_wait_q;
  assign replay        = early_pending & hresetn;

  // --------------------------------------------------------------------------
  // Bus transfers
  // --------------------------------------------------------------------------
  logic       phase_valid;
  logic       phase_bad;
  logic       phase_write;
  logic [9:0] phase_index;
  logic       read_now;
  logic       ready_q;
  logic       write_q;
  logic [9:0] write_index_q;

  assign phase_valid = transfer | replay;
  assign phase_bad   = phase_valid & (replay ? early_bad_q : unserved);
  assign phase_write = replay ? early_write_q : hwrite;
  assign phase_index = replay ? early_index_q : haddr[11:2];
  assign read_now    = phase_valid & ~phase_bad & ~phase_write;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      write_q       <= 1'b0;
      write_index_q <= 10'd0;
      ready_q       <= 1'b1;
      hresp         <= 1'b0;
    end else begin
      write_q       <= phase_valid & ~phase_bad & phase_write;
      write_index_q <= phase_index;

      // Two-cycle ERROR response
      if (!ready_q) begin
        ready_q <= 1'b1;
        hresp   <= 1'b1;
      end else if (phase_bad) begin
        ready_q <= 1'b0;
        hresp   <= 1'b1;
      end else begin
        ready_q <= 1'b1;
        hresp   <= 1'b0;
      end
    end
  end

  assign hreadyout = ready_q & ~(early_pending & hresetn_pin);

  // --------------------------------------------------------------------------
  // Register writes
  // --------------------------------------------------------------------------
  logic write_control;
  logic write_irq_status;
  logic write_commit;
  logic write_bist;

  assign write_control    = write_q & (write_index_q == CONTROL_INDEX);
  assign write_irq_status = write_q & (write_index_q == IRQ_STATUS_INDEX);
  assign write_commit     = write_q & (write_index_q == COMMIT_INDEX) & hwdata[0];
  assign write_bist       = write_q & (write_index_q == BIST_CONTROL_INDEX) & hwdata[0];

  limits_t staging_q;
  limits_t staging_d;

  always_comb begin
    staging_d = staging_q;
    if (write_q) begin
      case (write_index_q)
        COND_WIDTH_INDEX:  staging_d.cond_width  = hwdata[3:0];
        COND_SPUR_INDEX:   staging_d.cond_spur   = hwdata[11:0];
        COND_BREAK_INDEX:  staging_d.cond_break  = hwdata[11:0];
        SPACE_WIDTH_INDEX: staging_d.space_width = hwdata[3:0];
        SPACE_SPUR_INDEX:  staging_d.space_spur  = hwdata[11:0];
        SPACE_BREAK_INDEX: staging_d.space_break = hwdata[11:0];
        default:           staging_d             = staging_q;
      endcase
    end
  end

  logic [3:0] control_q;
  logic [3:0] control_d;

  assign control_d = write_control ? hwdata[3:0] : control_q;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      staging_q <= '0;
      control_q <= 4'd0;
    end else begin
      staging_q <= staging_d;
      control_q <= control_d;
    end
  end

  // --------------------------------------------------------------------------
  // Pixel reset seen from the fabric
  // --------------------------------------------------------------------------
  logic pix_active;
  logic pix_in_reset;

  sync_bit u_pix_reset_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (pix_rst_n),
    .q     (pix_active)
  );

  assign pix_in_reset = ~pix_active;

  // --------------------------------------------------------------------------
  // Handshake resets
  // --------------------------------------------------------------------------
  // A reset of one domain can cut a request short while the data behind it
  // is loaded at the same edge. Each receiver is therefore held in reset
  // while the sender's domain is in reset and for two of its own cycles after
  // the release, and the status sender is held with the fabric side, so that
  // no request pending across a fabric reset is taken after it.
  logic pixel_out_of_reset;
  logic fabric_out_of_reset;
  logic status_receive_rst_n;
  logic pixel_handshake_rst_n;

  reset_sync u_pixel_reset_seen (
    .clk       (hclk),
    .rst_n_in  (pix_rst_n),
    .bypass    (test_mode),
    .rst_n_out (pixel_out_of_reset)
  );

  reset_sync u_fabric_reset_seen (
    .clk       (pix_clk),
    .rst_n_in  (hresetn),
    .bypass    (test_mode),
    .rst_n_out (fabric_out_of_reset)
  );

  assign status_receive_rst_n  = hresetn & pixel_out_of_reset;
  assign pixel_handshake_rst_n = pix_rst_n & fabric_out_of_reset;

  // --------------------------------------------------------------------------
  // Configuration send side
  // --------------------------------------------------------------------------
  // A transfer in flight is cancelled while the pixel domain is in reset. Its
  // fresh-copy request after the reset is served as a commit, so the first
  // copy it takes is always loaded from the staging registers after its
  // reset began.
  logic    config_req;
  logic    config_ack;
  logic    config_launch;
  logic    config_done;
  logic    fresh_request_q;
  logic    fresh_sync;
  logic    commit_pending_q;
  logic    commit_busy;
  logic    send_clk;
  limits_t send_q;

  sync_bit u_fresh_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (fresh_request_q),
    .q     (fresh_sync)
  );

  handshake_sender u_config_sender (
    .clk    (hclk),
    .rst_n  (hresetn),
    .start  (commit_pending_q | fresh_sync),
    .cancel (pix_in_reset),
    .ack    (config_ack),
    .req    (config_req),
    .launch (config_launch),
    .done   (config_done)
  );

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      commit_pending_q <= 1'b0;
    end else begin
      commit_pending_q <= write_commit | (commit_pending_q & ~config_launch);
    end
  end

  assign commit_busy = write_commit | commit_pending_q | config_req;

  // The send registers have no reset, and load only between transfers
  clock_gate u_send_gate (
    .clk         (hclk),
    .enable      (config_launch),
    .test_enable (scan_enable),
    .gated_clk   (send_clk)
  );

  always_ff @(posedge send_clk) begin
    send_q <= staging_q;
  end

  // --------------------------------------------------------------------------
  // Status receive side
  // --------------------------------------------------------------------------
  logic    status_req;
  logic    status_ack;
  logic    status_capture;
  logic    copy_clk;
  logic    copy_valid_q;
  logic    copy_in_reset_q;
  status_t snapshot_q;
  status_t copy_q;

  handshake_receiver u_status_receiver (
    .clk     (hclk),
    .rst_n   (status_receive_rst_n),
    .req     (status_req),
    .ack     (status_ack),
    .capture (status_capture)
  );

  // While the pixel domain is in reset the copy holds the reset values, so
  // that no count from before the reset is read after it.
  clock_gate u_copy_gate (
    .clk         (hclk),
    .enable      (status_capture | pix_in_reset),
    .test_enable (scan_enable),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge hresetn) begin
    if (!hresetn) begin
      copy_q <= STATUS_RESET;
    end else if (pix_in_reset) begin
      copy_q <= STATUS_RESET;
    end else begin
      copy_q <= snapshot_q;
    end
  end

  // The in-reset flag of STATUS changes at the edge where the copy takes the
  // reset values, so that a read never shows it with fields of the last
  // snapshot.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      copy_in_reset_q <= 1'b0;
    end else begin
      copy_in_reset_q <= pix_in_reset;
    end
  end

  // The copy is the reference for events once a snapshot has arrived or the
  // pixel reset has been seen. After a fabric reset the pixel reset
  // synchronizer reads asserted for two cycles, so the first snapshot is
  // compared with the reset values.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      copy_valid_q <= 1'b0;
    end else if (status_capture || pix_in_reset) begin
      copy_valid_q <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Interrupts
  // --------------------------------------------------------------------------
  logic       new_snapshot;
  logic [3:0] irq_event;
  logic [3:0] irq_clear;
  logic [3:0] irq_status_q;
  logic [3:0] irq_status_d;

  assign new_snapshot = status_capture & ~pix_in_reset & copy_valid_q;

  assign irq_event[0] = new_snapshot & (snapshot_q.records_dropped != copy_q.records_dropped);
  assign irq_event[1] = new_snapshot & (snapshot_q.label_overflows != copy_q.label_overflows);
  assign irq_event[2] = new_snapshot & copy_q.bist_busy & ~snapshot_q.bist_busy & snapshot_q.bist_done;
  assign irq_event[3] = config_done;

  assign irq_clear    = write_irq_status ? hwdata[3:0] : 4'd0;
  assign irq_status_d = (irq_status_q & ~irq_clear) | irq_event;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      irq_status_q <= 4'd0;
      irq          <= 1'b0;
    end else begin
      irq_status_q <= irq_status_d;
      irq          <= |(irq_status_q & control_q);
    end
  end

  // --------------------------------------------------------------------------
  // BIST request send side
  // --------------------------------------------------------------------------
  // A request is kept until the pixel side acknowledges it, so that one
  // written while the pixel domain is in reset, or cut short by that reset,
  // is sent once the reset has ended.
  logic bist_req;
  logic bist_ack;
  logic bist_sent;
  logic bist_pending_q;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      bist_pending_q <= 1'b0;
    end else begin
      bist_pending_q <= (write_bist | bist_pending_q) & ~bist_sent;
    end
  end

  // verilator lint_off PINCONNECTEMPTY
  handshake_sender u_bist_sender (
    .clk    (hclk),
    .rst_n  (hresetn),
    .start  (bist_pending_q),
    .cancel (pix_in_reset),
    .ack    (bist_ack),
    .req    (bist_req),
    .launch (),
    .done   (bist_sent)
  );
  // verilator lint_on PINCONNECTEMPTY

  // --------------------------------------------------------------------------
  // Register reads
  // --------------------------------------------------------------------------
  // Fabric registers are read as they stand after the write in the current
  // data phase, so a read that follows a write returns the written value.
  logic [31:0] read_data;

  always_comb begin
    read_data = 32'd0;
    case (phase_index)
      ID_INDEX:           read_data = ID_VALUE;
      CONTROL_INDEX:      read_data[3:0] = control_d;
      IRQ_STATUS_INDEX:   read_data[3:0] = irq_status_d;
      STATUS_INDEX:       read_data[3:0] = {copy_q.frame_error, copy_q.swath_open,
                                            copy_in_reset_q, commit_busy};
      COND_WIDTH_INDEX:   read_data[3:0] = staging_d.cond_width;
      COND_SPUR_INDEX:    read_data[11:0] = staging_d.cond_spur;
      COND_BREAK_INDEX:   read_data[11:0] = staging_d.cond_break;
      SPACE_WIDTH_INDEX:  read_data[3:0] = staging_d.space_width;
      SPACE_SPUR_INDEX:   read_data[11:0] = staging_d.space_spur;
      SPACE_BREAK_INDEX:  read_data[11:0] = staging_d.space_break;
      RECORDS_INDEX:      read_data = {copy_q.records_dropped, copy_q.records_written};
      BRANCHES_INDEX:     read_data = {copy_q.label_overflows, copy_q.branches_closed};
      SWATH_INDEX:        read_data = {copy_q.swath_lines, 8'd0, copy_q.swath};
      BIST_STATUS_INDEX:  read_data = {copy_q.bist_fail_map, 11'd0, copy_q.bist_not_run,
                                       copy_q.bist_refused, copy_q.bist_pass,
                                       copy_q.bist_done, copy_q.bist_busy};
      default:            read_data = 32'd0;
    endcase
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hrdata <= 32'd0;
    end else begin
      hrdata <= read_now ? read_data : 32'd0;
    end
  end

  // ==========================================================================
  // Pixel domain
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Configuration receive side
  // --------------------------------------------------------------------------
  logic config_capture;
  logic shadow_clk;

  handshake_receiver u_config_receiver (
    .clk     (pix_clk),
    .rst_n   (pixel_handshake_rst_n),
    .req     (config_req),
    .ack     (config_ack),
    .capture (config_capture)
  );

  clock_gate u_shadow_gate (
    .clk         (pix_clk),
    .enable      (config_capture),
    .test_enable (scan_enable),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      shadow <= '0;
    end else begin
      shadow <= send_q;
    end
  end

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      fresh_request_q <= 1'b1;
    end else if (config_capture) begin
      fresh_request_q <= 1'b0;
    end
  end

  assign config_ready = ~fresh_request_q;

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  logic [15:0] records_written_q;
  logic [15:0] records_dropped_q;
  logic [15:0] branches_closed_q;
  logic [15:0] label_overflows_q;
  logic [16:0] overflow_sum;

  assign overflow_sum = {1'b0, label_overflows_q} + {15'd0, overflow_events};

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      records_written_q <= 16'd0;
      records_dropped_q <= 16'd0;
      branches_closed_q <= 16'd0;
      label_overflows_q <= 16'd0;
    end else begin
      if (record_written && records_written_q != 16'hFFFF) begin
        records_written_q <= records_written_q + 16'd1;
      end

      if (record_dropped && records_dropped_q != 16'hFFFF) begin
        records_dropped_q <= records_dropped_q + 16'd1;
      end

      if (branch_closed && branches_closed_q != 16'hFFFF) begin
        branches_closed_q <= branches_closed_q + 16'd1;
      end

      label_overflows_q <= overflow_sum[16] ? 16'hFFFF : overflow_sum[15:0];
    end
  end

  // --------------------------------------------------------------------------
  // Status send side
  // --------------------------------------------------------------------------
  // The snapshot registers have no reset and load only when a transfer
  // starts. Starts wait for the first cycle after reset, so that a transfer
  // cut by the reset never sees them change.
  logic    status_run_q;
  logic    status_launch;
  logic    snapshot_clk;
  status_t live_status;

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      status_run_q <= 1'b0;
    end else begin
      status_run_q <= 1'b1;
    end
  end

  // verilator lint_off PINCONNECTEMPTY
  handshake_sender u_status_sender (
    .clk    (pix_clk),
    .rst_n  (pixel_handshake_rst_n),
    .start  (status_run_q),
    .cancel (1'b0),
    .ack    (status_ack),
    .req    (status_req),
    .launch (status_launch),
    .done   ()
  );
  // verilator lint_on PINCONNECTEMPTY

  always_comb begin
    live_status.records_written = records_written_q;
    live_status.records_dropped = records_dropped_q;
    live_status.branches_closed = branches_closed_q;
    live_status.label_overflows = label_overflows_q;
    live_status.swath           = swath_number;
    live_status.swath_lines     = swath_lines;
    live_status.swath_open      = swath_open;
    live_status.frame_error     = frame_error;
    live_status.bist_busy       = bist_busy;
    live_status.bist_done       = bist_done;
    live_status.bist_pass       = bist_pass;
    live_status.bist_refused    = bist_refused;
    live_status.bist_not_run    = bist_not_run;
    live_status.bist_fail_map   = bist_fail_map;
  end

  clock_gate u_snapshot_gate (
    .clk         (pix_clk),
    .enable      (status_launch),
    .test_enable (scan_enable),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_q <= live_status;
  end

  // --------------------------------------------------------------------------
  // BIST request receive side
  // --------------------------------------------------------------------------
  handshake_receiver u_bist_receiver (
    .clk     (pix_clk),
    .rst_n   (pixel_handshake_rst_n),
    .req     (bist_req),
    .ack     (bist_ack),
    .capture (bist_request)
  );

endmodule
