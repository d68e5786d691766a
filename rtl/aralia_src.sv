// ----------------------------------------------------------------------------
// aralia_src.sv : skeleton-graph rule checker top level
// ----------------------------------------------------------------------------

module aralia_src
  import aralia_pkg::*;
#(
  parameter int K = 10
) (
  // Pixel input
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic [7:0]  s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic [1:0]  s_axis_tuser,

  // Violation output
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  // Control
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  // Test
  input  logic        test_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  // Scan chains are stitched by the flow, which connects these ports.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Shift groups
  // --------------------------------------------------------------------------
  // Group clock of each clock-gated bank, balanced from the scan stitching
  // of the K = 10 layout (9,715 scan registers): group 0 holds the input,
  // the classifier, BIST with the registers at every SRAM and eight stages,
  // groups 1 and 2 the merge tables, label pools and update queues of one
  // class each, one stage and one FIFO entry of 58 registers, and group 3
  // the rest of the graph builder, the evaluator, the register file and the
  // other thirteen FIFO entries. The groups hold 2,422, 2,416, 2,416 and
  // 2,461 registers. Entries of STAGE_GROUP beyond K are not used.
  localparam int FABRIC_GROUP          = 3;
  localparam int INPUT_GROUP           = 0;
  localparam int STAGE_GROUP [12]      = '{0, 0, 0, 0, 0, 0, 0, 0, 1, 2, 2, 2};
  localparam int CLASSIFIER_GROUP      = 0;
  localparam int GRAPH_GROUP           = 3;
  localparam int GRAPH_CLASS_GROUP [2] = '{1, 2};
  localparam int EVALUATOR_GROUP       = 3;
  localparam int FIFO_ENTRY_GROUP [15] = '{3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 1, 2};
  localparam int CSR_GROUP             = 3;
  localparam int BIST_GROUP            = 0;

  // --------------------------------------------------------------------------
  // Memories
  // --------------------------------------------------------------------------
  // SRAM n is stage n+1's for n below K, then the classifier's, the label
  // memory and the record memory.
  localparam int MEMORIES      = K + 3;
  localparam int LABEL_MEMORY  = K + 1;
  localparam int RECORD_MEMORY = K + 2;

  logic [31:0] memory_read_q [MEMORIES];

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic       ram_clk;
  logic [3:0] group_clk;
  logic       fabric_clk;
  logic       pix_reset_n;
  logic       fabric_reset_n;
  logic       ram_hold_off;
  bist_cmd_t  bist_command;

  clock_control #(
    .FABRIC_GROUP (FABRIC_GROUP)
  ) u_clock (
    .pix_clk        (pix_clk),
    .hclk           (hclk),
    .test_clk       (test_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .pix_rst_n      (pix_rst_n),
    .hresetn        (hresetn),
    .ram_clk        (ram_clk),
    .group_clk      (group_clk),
    .fabric_clk     (fabric_clk),
    .pix_reset_n    (pix_reset_n),
    .fabric_reset_n (fabric_reset_n),
    .ram_hold_off   (ram_hold_off)
  );

  assign scan_out = 8'd0;

  // --------------------------------------------------------------------------
  // Pixel input
  // --------------------------------------------------------------------------
  logic        config_ready;
  logic        bist_active;
  logic        builder_empty;
  logic        pipeline_idle;
  logic        swath_start;
  logic [7:0]  swath_number;
  logic        swath_open;
  logic [15:0] swath_lines;
  logic        frame_error;
  pair_bus_t   stage_pairs [K+1];

  pixel_input #(
    .K (K)
  ) u_input (
    .clk           (group_clk[INPUT_GROUP]),
    .rst_n         (pix_reset_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .config_ready  (config_ready),
    .bist_active   (bist_active),
    .builder_empty (builder_empty),
    .pipeline_idle (pipeline_idle),
    .swath_start   (swath_start),
    .swath_number  (swath_number),
    .pairs         (stage_pairs[0]),
    .swath_open    (swath_open),
    .swath_lines   (swath_lines),
    .frame_error   (frame_error)
  );

  // --------------------------------------------------------------------------
  // Thinning stages
  // --------------------------------------------------------------------------
  for (genvar k = 0; k < K; k++) begin : g_stage
    thin_stage #(
      .STAGE (k + 1),
      .K     (K)
    ) u_thin (
      .clk          (group_clk[STAGE_GROUP[k]]),
      .ram_clk      (ram_clk),
      .rst_n        (pix_reset_n),
      .ram_hold_off (ram_hold_off),
      .in_pairs     (stage_pairs[k]),
      .out_pairs    (stage_pairs[k+1]),
      .bist_clk     (group_clk[BIST_GROUP]),
      .test_mode    (test_mode),
      .bist         (bist_command),
      .ram_read_q   (memory_read_q[k])
    );
  end

  // --------------------------------------------------------------------------
  // Classifier
  // --------------------------------------------------------------------------
  class_bus_t class_pixels;

  skeleton_classifier #(
    .K (K)
  ) u_classifier (
    .clk          (group_clk[CLASSIFIER_GROUP]),
    .ram_clk      (ram_clk),
    .rst_n        (pix_reset_n),
    .ram_hold_off (ram_hold_off),
    .in_pairs     (stage_pairs[K]),
    .out_pixels   (class_pixels),
    .bist_clk     (group_clk[BIST_GROUP]),
    .test_mode    (test_mode),
    .bist         (bist_command),
    .ram_read_q   (memory_read_q[K])
  );

  // --------------------------------------------------------------------------
  // Graph builder
  // --------------------------------------------------------------------------
  closed_branch_t closed;
  logic [1:0]     overflow_events;
  logic           branch_closed;
  logic [15:0]    label_read_q;

  graph_builder u_graph (
    .clk               (group_clk[GRAPH_GROUP]),
    .class_clk         ({group_clk[GRAPH_CLASS_GROUP[1]], group_clk[GRAPH_CLASS_GROUP[0]]}),
    .ram_clk           (ram_clk),
    .rst_n             (pix_reset_n),
    .ram_hold_off      (ram_hold_off),
    .scan_enable       (scan_en),
    .in_pixels         (class_pixels),
    .closed            (closed),
    .overflow_events   (overflow_events),
    .branch_closed     (branch_closed),
    .empty             (builder_empty),
    .bist_clk          (group_clk[BIST_GROUP]),
    .test_mode         (test_mode),
    .bist              (bist_command),
    .label_ram_read_q  (label_read_q),
    .record_ram_read_q (memory_read_q[RECORD_MEMORY])
  );

  // The label memory is 16 bits wide, so the upper half of its entry is zero
  // and never read.
  assign memory_read_q[LABEL_MEMORY] = {16'd0, label_read_q};

  // --------------------------------------------------------------------------
  // Rule evaluator
  // --------------------------------------------------------------------------
  limits_t shadow;
  logic    record_written;
  logic    record_dropped;

  logic [14:0] fifo_entry_clk;

  for (genvar entry = 0; entry < 15; entry++) begin : g_fifo_clock
    assign fifo_entry_clk[entry] = group_clk[FIFO_ENTRY_GROUP[entry]];
  end

  rule_evaluator #(
    .K (K)
  ) u_evaluator (
    .clk            (group_clk[EVALUATOR_GROUP]),
    .fifo_entry_clk (fifo_entry_clk),
    .rst_n          (pix_reset_n),
    .scan_enable    (scan_en),
    .shadow         (shadow),
    .swath_start    (swath_start),
    .swath_number   (swath_number),
    .closed         (closed),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .record_written (record_written),
    .record_dropped (record_dropped)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  logic        bist_busy;
  logic        bist_done;
  logic        bist_pass;
  logic        bist_refused;
  logic        bist_not_run;
  logic [15:0] bist_fail_map;
  logic        bist_request;

  ahb_csr #(
    .K (K)
  ) u_csr (
    .hclk            (fabric_clk),
    .hresetn         (fabric_reset_n),
    .hresetn_pin     (hresetn),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .irq             (irq),
    .pix_clk         (group_clk[CSR_GROUP]),
    .pix_rst_n       (pix_reset_n),
    .test_mode       (test_mode),
    .scan_enable     (scan_en),
    .shadow          (shadow),
    .config_ready    (config_ready),
    .swath_start     (swath_start),
    .record_written  (record_written),
    .record_dropped  (record_dropped),
    .branch_closed   (branch_closed),
    .overflow_events (overflow_events),
    .swath_number    (swath_number),
    .swath_lines     (swath_lines),
    .swath_open      (swath_open),
    .frame_error     (frame_error),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_pass       (bist_pass),
    .bist_refused    (bist_refused),
    .bist_not_run    (bist_not_run),
    .bist_fail_map   (bist_fail_map),
    .bist_request    (bist_request)
  );

  // --------------------------------------------------------------------------
  // Memory BIST
  // --------------------------------------------------------------------------
  logic                check_valid;
  logic                check_data;
  logic [8:0]          check_address;
  logic [MEMORIES-1:0] memory_fail;
  logic                clear_fail;

  mbist_sequencer #(
    .MEMORIES (MEMORIES)
  ) u_bist (
    .clk           (group_clk[BIST_GROUP]),
    .rst_n         (pix_reset_n),
    .test_mode     (test_mode),
    .bist_request  (bist_request),
    .pipeline_idle (pipeline_idle),
    .bist_active   (bist_active),
    .bist          (bist_command),
    .check_valid   (check_valid),
    .check_data    (check_data),
    .check_address (check_address),
    .fail          (memory_fail),
    .clear_fail    (clear_fail),
    .busy          (bist_busy),
    .done          (bist_done),
    .pass          (bist_pass),
    .refused       (bist_refused),
    .not_run       (bist_not_run),
    .fail_map      (bist_fail_map)
  );

  // Checkers, one per SRAM
  for (genvar n = 0; n < MEMORIES; n++) begin : g_check
    localparam int BITS  = (n == LABEL_MEMORY) ? 16 : 32;
    localparam int WORDS = (n == RECORD_MEMORY) ? 256 : 512;

    mbist_checker #(
      .BITS  (BITS),
      .WORDS (WORDS)
    ) u_checker (
      .clk           (group_clk[BIST_GROUP]),
      .rst_n         (pix_reset_n),
      .check_valid   (check_valid),
      .check_data    (check_data),
      .clear_fail    (clear_fail),
      .check_address (check_address),
      .read_q        (memory_read_q[n][BITS-1:0]),
      .fail          (memory_fail[n])
    );
  end

endmodule
