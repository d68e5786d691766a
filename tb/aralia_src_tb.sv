// ----------------------------------------------------------------------------
// aralia_src_tb.sv : self-checking top-level testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module aralia_src_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int  LINE_BEATS     = 512;
  localparam int  LINE_TIME      = 520;
  localparam int  FLUSH_IDLE     = 64;
  localparam int  FIFO_DEPTH     = 16;
  localparam int  PARTS_LABELS   = 126;
  localparam int  MAX_BEATS      = 1 << 17;
  localparam int  MAX_RECORDS    = 1 << 12;
  localparam int  MAX_SWATHS     = 8;
  localparam int  MAX_TRANSFERS  = 24;
  localparam int  MAX_PROBES     = 256;
  localparam int  ZERO_CONFIG    = 3;
  localparam int  ERRORS_SHOWN   = 24;
  localparam real HCLK_PERIOD    = 10.0;
  localparam real TEST_PERIOD    = 10.0;
  localparam real LONG_RESET     = 337.0;

  // Register map
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CONTROL      = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS   = 12'h008;
  localparam logic [11:0] REG_STATUS       = 12'h00C;
  localparam logic [11:0] REG_COND_WIDTH   = 12'h010;
  localparam logic [11:0] REG_COND_SPUR    = 12'h014;
  localparam logic [11:0] REG_COND_BREAK   = 12'h018;
  localparam logic [11:0] REG_SPACE_WIDTH  = 12'h020;
  localparam logic [11:0] REG_SPACE_SPUR   = 12'h024;
  localparam logic [11:0] REG_SPACE_BREAK  = 12'h028;
  localparam logic [11:0] REG_COMMIT       = 12'h030;
  localparam logic [11:0] REG_RECORDS      = 12'h040;
  localparam logic [11:0] REG_BRANCHES     = 12'h044;
  localparam logic [11:0] REG_SWATH        = 12'h048;
  localparam logic [11:0] REG_BIST_CONTROL = 12'h050;
  localparam logic [11:0] REG_BIST_STATUS  = 12'h054;

  localparam logic [31:0] BIST_NOT_RUN     = 32'h0000_0010;

  // Bits of STATUS and BIST_STATUS
  localparam int STATUS_COMMIT_BUSY = 0;
  localparam int STATUS_PIX_RESET   = 1;
  localparam int STATUS_SWATH_OPEN  = 2;
  localparam int STATUS_FRAME_ERROR = 3;
  localparam int BIST_BUSY          = 0;
  localparam int BIST_REFUSED       = 3;

  // m_axis_tready patterns
  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;

  typedef logic [5:0][11:0] limits_t;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic        pix_clk;
  logic        pix_rst_n;
  logic [7:0]  s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic        s_axis_tlast;
  logic [1:0]  s_axis_tuser;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        hclk;
  logic        hresetn;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;
  logic        test_clk;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  aralia_src dut (
    .pix_clk       (pix_clk),
    .pix_rst_n     (pix_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .irq           (irq),
    .test_clk      (test_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // The bench is the only AHB master and this the only slave
  assign hready = (hreadyout === 1'b0) ? 1'b0 : 1'b1;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real pix_period   = 8.51;
  real reset_length = 80.0;

  initial begin
    pix_clk = 1'b0;
    if ($value$plusargs("period_ns=%f", pix_period)) begin
      $display("pix_clk period %0.3f ns", pix_period);
    end
    reset_length = 8.0 * ((pix_period > HCLK_PERIOD) ? pix_period : HCLK_PERIOD);
    forever begin
      #(pix_period / 2.0);
      pix_clk = ~pix_clk;
    end
  end

  // hclk and test_clk start at unrelated phases
  initial begin
    hclk = 1'b0;
    #(1.7);
    forever begin
      #(HCLK_PERIOD / 2.0);
      hclk = ~hclk;
    end
  end

  // test_clk runs only in the scan run. In functional use it clocks nothing
  // that the ports show, and every edge costs simulation time. With
  // test_clock_from_hclk it copies hclk, so that the AHB master, which steps
  // on hclk, stays in step with the clock that both domains take in the test
  // modes. Either way it stops only while low.
  bit test_clock_on        = 1'b0;
  bit test_clock_from_hclk = 1'b0;

  initial begin
    test_clk = 1'b0;
    #(3.1);
    forever begin
      if (test_clock_from_hclk) begin
        @(hclk);
        if (test_clock_from_hclk) test_clk = hclk;
      end else if (test_clock_on || test_clk) begin
        #(TEST_PERIOD / 2.0);
        test_clk = ~test_clk;
      end else begin
        wait (test_clock_on || test_clock_from_hclk);
      end
    end
  end

  longint pix_cycle = 0;

  always @(posedge pix_clk) begin
    pix_cycle <= pix_cycle + 1;
  end

  // ==========================================================================
  // Error reporting
  // ==========================================================================
  int    error_count = 0;
  string test_name   = "";

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= ERRORS_SHOWN) begin
      $display("%0.1f ns  ERROR  %s", $realtime, message);
    end else if (error_count == ERRORS_SHOWN + 1) begin
      $display("%0.1f ns  ERROR  further errors not shown", $realtime);
    end
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
      $error("%s failed", test_name);
    end
    $finish;
  endtask

  task automatic abandon(input string message);
    fail(message);
    finish_run();
  endtask

  function automatic string describe(input logic [63:0] record);
    return $sformatf("%016h (swath %0d line %0d column %0d %s width %0d length %0d ends %0d mask %0b edge %0b rules %03b)",
                     record, record[33:26], record[25:10], record[9:0],
                     record[52] ? "conductor" : "space", record[49:46], record[45:34],
                     record[51:50], record[53], record[54], record[58:56]);
  endfunction

  // ==========================================================================
  // Stage count
  // ==========================================================================
  // The design's K is the one the cases were generated for, and ID must agree
  string       case_root      = "tests/cases";
  int          stages         = 0;
  int          record_latency = 0;
  logic [31:0] id_value       = '0;

  task automatic read_stages();
    logic [31:0] words [16];
    foreach (words[i]) words[i] = '0;
    $readmemh({case_root, "/smoke/meta.hex"}, words);
    stages = int'(words[0]);
    if (stages < 8 || stages > 12) abandon($sformatf("cases give K = %0d, 8 to 12 expected", stages));
    record_latency = (stages + 3) * LINE_TIME;
    id_value       = 32'h5352_0100 | 32'(stages);
    $display("K = %0d from the cases", stages);
  endtask

  // ==========================================================================
  // Case data
  // ==========================================================================
  logic [31:0] meta           [16];
  logic [31:0] swath_lines    [MAX_SWATHS];
  logic [11:0] limit_words    [MAX_SWATHS * 6];
  logic [11:0] beats          [MAX_BEATS];
  logic [63:0] expected_words [MAX_RECORDS];
  int          case_swaths  = 0;
  int          case_beats   = 0;
  int          case_records = 0;
  int          swath_first_beat [MAX_SWATHS + 1];

  task automatic load_case(input string name);
    string folder;
    int    total;

    folder    = {case_root, "/", name, "/"};
    foreach (meta[i]) meta[i] = '0;
    foreach (swath_lines[i]) swath_lines[i] = '0;
    foreach (limit_words[i]) limit_words[i] = '0;
    $readmemh({folder, "meta.hex"}, meta);
    if (meta[0] != 32'(stages)) abandon($sformatf("case %s: meta.hex missing or made for K = %0d", name, meta[0]));

    case_swaths  = int'(meta[1]);
    case_beats   = int'(meta[2]);
    case_records = int'(meta[3]);
    if (case_swaths < 1 || case_swaths > MAX_SWATHS) abandon($sformatf("case %s: %0d swaths", name, case_swaths));
    if (case_beats < 1 || case_beats > MAX_BEATS) abandon($sformatf("case %s: %0d beats", name, case_beats));
    if (case_records > MAX_RECORDS) abandon($sformatf("case %s: %0d records", name, case_records));

    // Sentinels show a file that ends early
    swath_lines[case_swaths - 1]     = '1;
    limit_words[case_swaths * 6 - 1] = '1;
    beats[case_beats - 1]            = '1;
    $readmemh({folder, "lines.hex"}, swath_lines, 0, case_swaths - 1);
    $readmemh({folder, "limits.hex"}, limit_words, 0, case_swaths * 6 - 1);
    $readmemh({folder, "beats.hex"}, beats, 0, case_beats - 1);
    if (case_records > 0) begin
      expected_words[case_records - 1] = '1;
      $readmemh({folder, "expected.hex"}, expected_words, 0, case_records - 1);
      if (expected_words[case_records - 1][63:59] != 0) abandon($sformatf("case %s: expected.hex is short", name));
    end
    if (swath_lines[case_swaths - 1] == '1) abandon($sformatf("case %s: lines.hex is short", name));
    if (limit_words[case_swaths * 6 - 1] == '1) abandon($sformatf("case %s: limits.hex is short", name));
    if (beats[case_beats - 1][11]) abandon($sformatf("case %s: beats.hex is short", name));

    // Swath layout
    total = 0;
    for (int s = 0; s < case_swaths; s++) begin
      swath_first_beat[s] = total;
      total += int'(swath_lines[s]) * LINE_BEATS;
      if (!beats[swath_first_beat[s]][9]) abandon($sformatf("case %s: swath %0d lacks its first-beat mark", name, s));
      if (!beats[total - 1][10]) abandon($sformatf("case %s: swath %0d lacks its last-beat mark", name, s));
    end
    swath_first_beat[case_swaths] = total;
    if (total != case_beats) abandon($sformatf("case %s: %0d beats in lines.hex, %0d in meta.hex", name, total, case_beats));
    for (int r = 0; r < case_records; r++) begin
      if (int'(expected_words[r][33:26]) >= case_swaths) abandon($sformatf("case %s: record %0d names swath %0d", name, r, expected_words[r][33:26]));
    end

    $display("case %s: %0d swaths, %0d beats, %0d records, %0d branches, density %0d, parts term %0d / %0d",
             name, case_swaths, case_beats, case_records, meta[4], meta[7], meta[10], meta[11]);
  endtask

  // Parts term of the density bound, by class, from meta.hex words 10
  // (space) and 11 (conductor). A case with no part in either class gives
  // no term to check.
  task automatic check_parts_term(input string what);
    if (meta[10] == 0 && meta[11] == 0) fail($sformatf("%s: meta.hex gives no parts term", what));
    for (int c = 0; c < 2; c++) begin
      if (meta[10 + c] > PARTS_LABELS) begin
        fail($sformatf("%s: parts term %0d of the %s class is beyond the bound of %0d labels",
                       what, meta[10 + c], c ? "conductor" : "space", PARTS_LABELS));
      end
    end
  endtask

  function automatic limits_t case_limits(input int swath);
    limits_t limits;
    for (int f = 0; f < 6; f++) limits[f] = limit_words[swath * 6 + f];
    return limits;
  endfunction

  function automatic logic [11:0] limit_address(input int field);
    case (field)
      0:       return REG_COND_WIDTH;
      1:       return REG_COND_SPUR;
      2:       return REG_COND_BREAK;
      3:       return REG_SPACE_WIDTH;
      4:       return REG_SPACE_SPUR;
      default: return REG_SPACE_BREAK;
    endcase
  endfunction

  function automatic logic [31:0] limit_mask(input int field);
    return (field == 0 || field == 3) ? 32'h0000_000F : 32'h0000_0FFF;
  endfunction

  function automatic logic [63:0] with_swath(input logic [63:0] record, input int swath);
    logic [63:0] result;
    result        = record;
    result[33:26] = swath[7:0];
    return result;
  endfunction

  // ==========================================================================
  // Record sets
  // ==========================================================================
  logic [63:0] expected_q [$];
  logic [63:0] received_q [$];
  int          received_total = 0;
  int          received_at_pix_reset = 0;

  // Counts the records missing from a set or not allowed by it, and prints
  // them unless quiet
  function automatic int compare_sets(input logic [63:0] expected_set [$], input logic [63:0] received_set [$],
                                      input bit subset, input string what, input bit quiet);
    logic [63:0] wanted [$];
    logic [63:0] seen   [$];
    int          i;
    int          j;
    int          missing;
    int          unexpected;

    wanted = expected_set;
    seen   = received_set;
    wanted.sort();
    seen.sort();
    i          = 0;
    j          = 0;
    missing    = 0;
    unexpected = 0;
    while (i < wanted.size() || j < seen.size()) begin
      if (j >= seen.size() || (i < wanted.size() && wanted[i] < seen[j])) begin
        if (!subset) begin
          missing++;
          if (!quiet) fail($sformatf("%s: record missing %s", what, describe(wanted[i])));
        end
        i++;
      end else if (i >= wanted.size() || seen[j] < wanted[i]) begin
        unexpected++;
        if (!quiet) fail($sformatf("%s: record not expected %s", what, describe(seen[j])));
        j++;
      end else begin
        i++;
        j++;
      end
    end
    return missing + unexpected;
  endfunction

  // Classes named in the case are checked branch by branch in a case beyond
  // the bound. An expected record with bit 55 set belongs to a branch that
  // meets a shortage, carries the overflow bit and must not arrive. Every
  // other record of the class must arrive. A class whose every branch meets
  // a shortage is still checked, since none of its records may arrive.
  // Swath numbers are those since pix_rst_n.
  task automatic check_exact_classes(input string what);
    logic [63:0] wanted [$];
    logic [63:0] seen   [$];
    int          concerned;
    int          mismatches;
    for (int s = 0; s < case_swaths; s++) begin
      for (int c = 0; c < 2; c++) begin
        if (!meta[8][2 * s + c]) continue;
        wanted.delete();
        seen.delete();
        concerned = 0;
        foreach (expected_q[i]) begin
          if (int'(expected_q[i][33:26]) != s || expected_q[i][52] != c) continue;
          if (expected_q[i][55]) concerned++;
          else wanted.push_back(expected_q[i]);
        end
        foreach (received_q[i]) if (int'(received_q[i][33:26]) == s && received_q[i][52] == c) seen.push_back(received_q[i]);
        if (wanted.size() == 0 && concerned == 0) fail($sformatf("%s: swath %0d class %0d has no expected record", what, s, c));
        mismatches = compare_sets(wanted, seen, 1'b0, $sformatf("%s, swath %0d %s", what, s, c ? "conductor" : "space"), 1'b0);
        $display("%s: swath %0d class %0d checked whole, %0d records, %0d of branches with a shortage left out, %0d mismatches",
                 what, s, c, wanted.size(), concerned, mismatches);
      end
    end
  endtask

  task automatic check_records(input string what, input bit subset);
    int mismatches;
    if (subset) check_exact_classes(what);
    mismatches = compare_sets(expected_q, received_q, subset, what, 1'b0);
    $display("%s: %0d records received, %0d expected%s, %0d mismatches",
             what, received_q.size(), expected_q.size(), subset ? " (superset)" : "", mismatches);
    expected_q.delete();
    received_q.delete();
  endtask

  function automatic void expect_case_swath(input int case_swath, input int dut_swath);
    for (int r = 0; r < case_records; r++) begin
      if (int'(expected_words[r][33:26]) == case_swath) expected_q.push_back(with_swath(expected_words[r], dut_swath));
    end
  endfunction

  // ==========================================================================
  // Stream state
  // ==========================================================================
  int     stream_epoch          = 0;
  bit     stream_stop           = 1'b0;
  int     plan_swath [$];
  int     plan_gap   [$];
  int     dut_swath_count       = 0;
  int     current_dut_swath     = -1;
  int     lines_in_swath        = 0;
  int     current_swath_lines   = 0;
  int     lines_accepted        = 0;
  longint first_accept_cycle    = -1;
  longint last_accept_cycle     = -1;
  longint last_line_end_cycle   = 0;
  longint swath_end_cycle       [MAX_PROBES];
  int     first_beat_wait       [MAX_PROBES];
  int     stall_cycles          [MAX_PROBES];
  longint line_end_cycle        [int];
  bit     tlast_invert          [int];
  bit     latency_check         = 1'b0;
  bit     first_epoch           = 1'b0;

  // ==========================================================================
  // Probe configurations
  // ==========================================================================
  // The swaths case repeats one pattern under three sets of limits, so each
  // configuration has a known outcome on that pattern. A probe swath streamed
  // with the pattern shows which configuration the pixel side holds.
  limits_t     probe_limits  [4];
  logic [63:0] probe_outcome [4][$];
  int          probe_swath    = 0;
  int          probe_branches = 0;

  task automatic load_probe();
    load_case("swaths");
    if (case_swaths != 3) abandon("swaths case: three swaths expected");
    for (int s = 1; s < case_swaths; s++) begin
      if (swath_lines[s] != swath_lines[0]) abandon("swaths case: swaths differ in length");
      for (int b = 0; b < int'(swath_lines[0]) * LINE_BEATS; b++) begin
        if (beats[swath_first_beat[s] + b] != beats[b]) abandon($sformatf("swaths case: swath %0d differs from swath 0 at beat %0d", s, b));
      end
    end
    for (int c = 0; c < 3; c++) begin
      probe_limits[c] = case_limits(c);
      probe_outcome[c].delete();
      for (int r = 0; r < case_records; r++) begin
        if (int'(expected_words[r][33:26]) == c) probe_outcome[c].push_back(with_swath(expected_words[r], 0));
      end
    end
    probe_limits[ZERO_CONFIG] = '0;
    probe_outcome[ZERO_CONFIG].delete();
    for (int a = 0; a < 4; a++) begin
      for (int b = a + 1; b < 4; b++) begin
        if (compare_sets(probe_outcome[a], probe_outcome[b], 1'b0, "", 1'b1) == 0) begin
          $display("note: configurations %0d and %0d give the same records on the probe", a, b);
        end
      end
    end
    if (meta[4] != 32'hFFFF_FFFF && meta[4] % 3 == 0) probe_branches = int'(meta[4]) / 3;
    else probe_branches = -1;
    probe_swath = 0;
  endtask

  // Candidate configurations per swath since pix_rst_n, where -2 stands for
  // the configuration found in the swath before
  int  swath_candidate_first  [MAX_PROBES];
  int  swath_candidate_second [MAX_PROBES];
  int  swath_candidate_third  [MAX_PROBES];
  int  swath_config           [MAX_PROBES];
  bit  swath_checked          [MAX_PROBES];
  bit  swath_fabric_step      [MAX_PROBES];
  int  next_candidate_first  = -2;
  int  next_candidate_second = -1;
  int  next_candidate_third  = -1;
  int  last_step_swath       = -1;
  bit  probe_scoreboard      = 1'b0;

  function automatic void take_swath_records(input int swath, output logic [63:0] taken [$]);
    logic [63:0] kept [$];
    taken.delete();
    foreach (received_q[i]) begin
      if (int'(received_q[i][33:26]) == (swath & 255)) taken.push_back(with_swath(received_q[i], 0));
      else kept.push_back(received_q[i]);
    end
    received_q = kept;
  endfunction

  function automatic int resolve_candidate(input int swath, input int candidate);
    if (candidate != -2) return candidate;
    if (swath == 0 || !swath_checked[swath - 1]) return -1;
    return swath_config[swath - 1];
  endfunction

  function automatic int candidate(input int swath, input int index);
    case (index)
      0:       return resolve_candidate(swath, swath_candidate_first[swath]);
      1:       return swath_candidate_second[swath];
      default: return swath_candidate_third[swath];
    endcase
  endfunction

  // Full check of one probe swath against its candidate configurations
  task automatic check_probe_swath(input int swath);
    logic [63:0] taken [$];
    bit          matched;

    take_swath_records(swath, taken);
    swath_checked[swath] = 1'b1;
    swath_config[swath]  = candidate(swath, 0);
    if (stall_cycles[swath] != 0) fail($sformatf("probe swath %0d stalled %0d cycles after its first beat", swath, stall_cycles[swath]));
    if (swath > 0 && first_beat_wait[swath] != 0) fail($sformatf("probe swath %0d: first beat after a short gap waited %0d cycles", swath, first_beat_wait[swath]));
    if (swath_config[swath] < 0) begin
      fail($sformatf("probe swath %0d: configuration of the swath before is unknown", swath));
      swath_config[swath] = ZERO_CONFIG;
      return;
    end
    matched = 1'b0;
    for (int i = 0; i < 3 && !matched; i++) begin
      if (candidate(swath, i) >= 0 && compare_sets(probe_outcome[candidate(swath, i)], taken, 1'b0, "", 1'b1) == 0) begin
        swath_config[swath] = candidate(swath, i);
        matched             = 1'b1;
      end
    end
    if (!matched) begin
      fail($sformatf("probe swath %0d: %0d records match none of configurations %0d, %0d and %0d",
                     swath, taken.size(), candidate(swath, 0), candidate(swath, 1), candidate(swath, 2)));
      void'(compare_sets(probe_outcome[swath_config[swath]], taken, 1'b0,
                         $sformatf("probe swath %0d against configuration %0d", swath, swath_config[swath]), 1'b0));
    end
  endtask

  // Records of a swath cut short by pix_rst_n: a subset of its outcome
  task automatic check_probe_swath_subset(input int swath);
    logic [63:0] taken [$];
    bit          matched;

    take_swath_records(swath, taken);
    swath_checked[swath] = 1'b1;
    swath_config[swath]  = candidate(swath, 0);
    if (swath_config[swath] < 0) return;
    matched = 1'b0;
    for (int i = 0; i < 3; i++) begin
      if (candidate(swath, i) >= 0 && compare_sets(probe_outcome[candidate(swath, i)], taken, 1'b1, "", 1'b1) == 0) matched = 1'b1;
    end
    if (!matched) begin
      void'(compare_sets(probe_outcome[swath_config[swath]], taken, 1'b1,
                         $sformatf("cut swath %0d against configuration %0d", swath, swath_config[swath]), 1'b0));
    end
  endtask

  // ==========================================================================
  // Pixel stream
  // ==========================================================================
  function automatic int line_key(input int swath, input int line);
    return ((swath & 255) << 16) | (line & 16'hFFFF);
  endfunction

  function automatic void swath_started(input int case_swath, input int wait_cycles);
    current_dut_swath   = dut_swath_count;
    current_swath_lines = int'(swath_lines[case_swath]);
    dut_swath_count++;
    lines_in_swath = 0;
    if (current_dut_swath < MAX_PROBES) begin
      first_beat_wait[current_dut_swath]        = wait_cycles;
      stall_cycles[current_dut_swath]           = 0;
      swath_end_cycle[current_dut_swath]        = -1;
      swath_candidate_first[current_dut_swath]  = next_candidate_first;
      swath_candidate_second[current_dut_swath] = next_candidate_second;
      swath_candidate_third[current_dut_swath]  = next_candidate_third;
      swath_checked[current_dut_swath]          = 1'b0;
      swath_fabric_step[current_dut_swath]      = 1'b0;
    end
    next_candidate_first  = -2;
    next_candidate_second = -1;
    next_candidate_third  = -1;
    if (!probe_scoreboard) expect_case_swath(case_swath, current_dut_swath);
  endfunction

  // Offers the planned swaths. Returns when all beats are taken, at
  // stream_stop between swaths, or when pix_rst_n starts a new epoch.
  task automatic stream(input int idle_percent);
    int epoch;
    int entry;
    int beat;
    int swath_end;
    int gap;
    int waited;
    bit pending;
    bit first_beat;
    int position;

    epoch   = stream_epoch;
    entry   = 0;
    pending = 1'b0;
    waited  = 0;
    while (entry < plan_swath.size()) begin
      if (stream_stop) break;
      beat      = swath_first_beat[plan_swath[entry]];
      swath_end = swath_first_beat[plan_swath[entry] + 1];
      gap       = plan_gap[entry];
      while (beat < swath_end) begin
        @(negedge pix_clk);
        if (stream_epoch != epoch) return;

        // Next beat
        if (!pending) begin
          if (gap > 0) begin
            gap--;
            s_axis_tvalid = 1'b0;
            continue;
          end
          if (idle_percent > 0 && $urandom_range(99) < idle_percent) begin
            s_axis_tvalid = 1'b0;
            continue;
          end
          s_axis_tdata  = beats[beat][7:0];
          s_axis_tlast  = beats[beat][8] ^ tlast_invert.exists(beat);
          s_axis_tuser  = beats[beat][10:9];
          s_axis_tvalid = 1'b1;
          pending       = 1'b1;
          waited        = 0;
        end

        // Taken at the coming edge
        if (s_axis_tready === 1'b1) begin
          position   = beat - swath_first_beat[plan_swath[entry]];
          first_beat = (position == 0);
          if (first_beat) swath_started(plan_swath[entry], waited);
          else if (current_dut_swath < MAX_PROBES) stall_cycles[current_dut_swath] += waited;
          if (first_accept_cycle < 0) first_accept_cycle = pix_cycle;
          last_accept_cycle = pix_cycle;
          if (position % LINE_BEATS == LINE_BEATS - 1) begin
            line_end_cycle[line_key(current_dut_swath, lines_in_swath)] = pix_cycle;
            last_line_end_cycle = pix_cycle;
            lines_in_swath++;
            lines_accepted++;
            if (beat == swath_end - 1 && current_dut_swath < MAX_PROBES) swath_end_cycle[current_dut_swath] = pix_cycle;
          end
          pending = 1'b0;
          beat++;
        end else begin
          waited++;
          if (waited == 40 * LINE_BEATS) abandon($sformatf("s_axis_tready low for %0d cycles with a beat offered", waited));
        end
      end
      entry++;
    end
    @(negedge pix_clk);
    if (stream_epoch == epoch) s_axis_tvalid = 1'b0;
  endtask

  task automatic plan_clear();
    plan_swath.delete();
    plan_gap.delete();
  endtask

  task automatic plan_add(input int swath, input int gap);
    plan_swath.push_back(swath);
    plan_gap.push_back(gap);
  endtask

  task automatic plan_whole_case(input int gap);
    plan_clear();
    for (int s = 0; s < case_swaths; s++) plan_add(s, (s == 0) ? 0 : gap);
  endtask

  task automatic wait_pix(input int cycles);
    repeat (cycles) @(negedge pix_clk);
  endtask

  task automatic wait_lines(input int lines);
    wait (lines_in_swath >= lines);
  endtask

  task automatic wait_records(input int count, input int limit_cycles);
    int cycles;
    cycles = 0;
    while (received_q.size() < count && cycles < limit_cycles) begin
      @(negedge pix_clk);
      cycles++;
    end
    wait_pix(LINE_BEATS);
  endtask

  // Every record of the last line is out by then
  task automatic wait_closure();
    @(negedge pix_clk);
    while (pix_cycle < last_line_end_cycle + record_latency + 16) @(negedge pix_clk);
  endtask

  // ==========================================================================
  // Violation output monitor
  // ==========================================================================
  int          ready_mode        = READY_HIGH;
  int          ready_burst       = 0;
  bit          ready_burst_level = 1'b1;
  bit          outputs_armed     = 1'b0;
  bit          reset_armed       = 1'b0;
  bit          record_stalled    = 1'b0;
  bit          pix_reset_held    = 1'b0;
  bit          fabric_reset_held = 1'b0;
  logic [63:0] stalled_record    = '0;

  function automatic void record_taken(input logic [63:0] record);
    int     key;
    longint age;

    received_q.push_back(record);
    received_total++;
    if (record[55] !== 1'b0 || record[63:59] !== 5'b0) fail($sformatf("record with reserved bits set %s", describe(record)));
    if (record[58:56] == 3'b000) fail($sformatf("record breaks no rule %s", describe(record)));
    key = line_key(int'(record[33:26]), int'(record[25:10]));
    if (!line_end_cycle.exists(key)) begin
      fail($sformatf("record names a line not yet taken %s", describe(record)));
    end else if (latency_check) begin
      age = pix_cycle - line_end_cycle[key];
      if (age > record_latency) fail($sformatf("record left %0d cycles after its line, limit %0d: %s", age, record_latency, describe(record)));
    end
  endfunction

  always @(negedge pix_clk) begin
    // Ready for this cycle
    case (ready_mode)
      READY_LOW:    m_axis_tready = 1'b0;
      READY_RANDOM: begin
        if (ready_burst == 0) begin
          ready_burst_level = ~ready_burst_level;
          ready_burst       = ready_burst_level ? $urandom_range(8, 1) : $urandom_range(20, 1);
        end
        ready_burst--;
        m_axis_tready = ready_burst_level;
      end
      default:      m_axis_tready = 1'b1;
    endcase

    // Outputs are judged once a reset has been held across a falling edge
    if (pix_rst_n === 1'b0) begin
      if (reset_armed && pix_reset_held && s_axis_tready !== 1'b0) fail("s_axis_tready not low during pix_rst_n");
      if (reset_armed && pix_reset_held && m_axis_tvalid !== 1'b0) fail("m_axis_tvalid not low during pix_rst_n");
      pix_reset_held = 1'b1;
      record_stalled = 1'b0;
    end else begin
      pix_reset_held = 1'b0;
      if (outputs_armed) begin
        if ($isunknown(s_axis_tready)) fail("s_axis_tready unknown");
        if ($isunknown(m_axis_tvalid)) fail("m_axis_tvalid unknown");
      end
      if (outputs_armed && test_mode === 1'b0) begin
        if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata)) fail("m_axis_tdata unknown while valid");
        if (record_stalled && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== stalled_record)) begin
          fail($sformatf("record %016h withdrawn or changed before it was taken", stalled_record));
        end
        if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
          record_taken(m_axis_tdata);
          record_stalled = 1'b0;
        end else begin
          record_stalled = (m_axis_tvalid === 1'b1);
          stalled_record = m_axis_tdata;
        end
      end
    end
  end

  // ==========================================================================
  // Control bus monitor
  // ==========================================================================
  always @(negedge hclk) begin
    if (hresetn === 1'b0) begin
      if (reset_armed && fabric_reset_held && hreadyout !== 1'b1) fail("hreadyout not high during hresetn");
      if (reset_armed && fabric_reset_held && hresp !== 1'b0) fail("hresp not OKAY during hresetn");
      fabric_reset_held = 1'b1;
    end else begin
      fabric_reset_held = 1'b0;
      if (outputs_armed) begin
        if ($isunknown(hreadyout)) fail("hreadyout unknown");
        if ($isunknown(hresp)) fail("hresp unknown");
        if ($isunknown(irq)) fail("irq unknown");
      end
    end
  end

  // hreadyout and hresp while hresetn is low, from the assertion on and at
  // every hclk edge. Sampled 0.5 ns after the assertion and after each edge,
  // because the bench changes hresetn on an edge and hreadyout follows it
  // without a clock. The monitor sleeps outside the reset to keep the runs
  // fast.
  string fabric_reset_case = "";

  function automatic void check_fabric_reset_outputs(input string where);
    string message;
    if (!outputs_armed || test_mode !== 1'b0) return;
    if (hreadyout === 1'b1 && hresp === 1'b0) return;
    message = $sformatf("hreadyout %b hresp %b %s of hresetn", hreadyout, hresp, where);
    if (fabric_reset_case != "") message = {fabric_reset_case, ": ", message};
    fail(message);
  endfunction

  always @(negedge hresetn) begin
    int    rising;
    string edge_name;

    rising = 0;
    #(0.5);
    if (hresetn === 1'b0) check_fabric_reset_outputs("just after the assertion, in cycle 1");
    while (hresetn === 1'b0) begin
      @(hclk);
      #(0.5);
      if (hresetn !== 1'b0) break;
      if (hclk === 1'b1) rising++;
      edge_name = (hclk === 1'b1) ? "rising" : "falling";
      check_fabric_reset_outputs($sformatf("at the %s edge in cycle %0d", edge_name, rising + 1));
    end
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================
  bit          transfer_write       [MAX_TRANSFERS];
  bit          transfer_select      [MAX_TRANSFERS];
  logic [1:0]  transfer_trans       [MAX_TRANSFERS];
  logic [11:0] transfer_address     [MAX_TRANSFERS];
  logic [2:0]  transfer_size        [MAX_TRANSFERS];
  logic [31:0] transfer_wdata       [MAX_TRANSFERS];
  logic [31:0] transfer_rdata       [MAX_TRANSFERS];
  bit          transfer_error       [MAX_TRANSFERS];
  bit          transfer_early_error [MAX_TRANSFERS];
  int          transfer_waits       [MAX_TRANSFERS];
  int          transfer_count = 0;

  function automatic void transfer_add(input bit write, input logic [11:0] address, input logic [31:0] data,
                                       input logic [2:0] size = 3'd2, input bit select = 1'b1,
                                       input logic [1:0] trans = 2'b10);
    if (transfer_count >= MAX_TRANSFERS) begin
      fail("too many transfers in one sequence");
      return;
    end
    transfer_write[transfer_count]   = write;
    transfer_select[transfer_count]  = select;
    transfer_trans[transfer_count]   = trans;
    transfer_address[transfer_count] = address;
    transfer_size[transfer_count]    = size;
    transfer_wdata[transfer_count]   = data;
    transfer_count++;
  endfunction

  // Rising edges of hclk since hresetn rose
  int fabric_edges = 0;

  always @(posedge hclk or negedge hresetn) begin
    if (hresetn !== 1'b1) fabric_edges <= 0;
    else if (fabric_edges < 1000) fabric_edges <= fabric_edges + 1;
  end

  // Runs the listed transfers back to back, address and data phases
  // overlapped. Signals change on the falling edge of hclk. With start_now
  // the caller stands on a falling edge and the first address phase is
  // driven there. Otherwise the first address phase falls in the third hclk
  // cycle after hresetn rises or later, where the slave has no wait states.
  task automatic ahb_run(input bit start_now = 1'b0);
    int address_phase;
    int data_phase;
    int next;
    int completed;
    int guard;
    bit ready;

    if (!start_now) begin
      @(negedge hclk);
      while (fabric_edges < 2) @(negedge hclk);
    end
    address_phase = -1;
    data_phase    = -1;
    next          = 0;
    completed     = 0;
    guard         = 0;
    ready         = 1'b1;
    for (int i = 0; i < transfer_count; i++) begin
      transfer_error[i]       = 1'b0;
      transfer_early_error[i] = 1'b0;
      transfer_waits[i]       = 0;
      transfer_rdata[i]       = '0;
    end
    while (completed < transfer_count) begin
      if (ready) begin
        data_phase    = address_phase;
        address_phase = (next < transfer_count) ? next : -1;
        if (next < transfer_count) next++;
      end

      // Address phase
      if (address_phase >= 0) begin
        hsel   = transfer_select[address_phase];
        htrans = transfer_trans[address_phase];
        haddr  = transfer_address[address_phase];
        hwrite = transfer_write[address_phase];
        hsize  = transfer_size[address_phase];
      end else begin
        hsel   = 1'b0;
        htrans = 2'b00;
        haddr  = 12'hFFC;
        hwrite = 1'b0;
        hsize  = 3'd2;
      end

      // Data phase
      if (data_phase >= 0 && transfer_write[data_phase]) hwdata = transfer_wdata[data_phase];
      else hwdata = 32'hDEAD_BEEF;

      // Response
      ready = (hreadyout === 1'b1);
      if (data_phase >= 0) begin
        if ($isunknown(hreadyout) || $isunknown(hresp)) fail($sformatf("unknown AHB response at %03h", transfer_address[data_phase]));
        if (!ready) begin
          transfer_waits[data_phase]++;
          if (hresp === 1'b1) transfer_early_error[data_phase] = 1'b1;
        end else begin
          transfer_error[data_phase] = (hresp === 1'b1);
          transfer_rdata[data_phase] = hrdata;
          if (!transfer_write[data_phase] && $isunknown(hrdata)) fail($sformatf("hrdata unknown reading %03h", transfer_address[data_phase]));
          completed++;
        end
      end

      guard++;
      if (guard > 4 * MAX_TRANSFERS + 16) abandon("AHB slave holds hreadyout low");
      if (completed < transfer_count) @(negedge hclk);
    end

  endtask

  function automatic void check_okay(input int i, input string what);
    if (transfer_error[i] || transfer_waits[i] != 0) begin
      fail($sformatf("%s at %03h: ERROR or wait state (%0d waits), OKAY with no wait expected", what, transfer_address[i], transfer_waits[i]));
    end
  endfunction

  function automatic void check_error(input int i, input string what);
    if (!transfer_error[i] || !transfer_early_error[i] || transfer_waits[i] != 1) begin
      fail($sformatf("%s at %03h: two-cycle ERROR expected, saw error %0b, first-cycle error %0b, %0d waits",
                     what, transfer_address[i], transfer_error[i], transfer_early_error[i], transfer_waits[i]));
    end
  endfunction

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    transfer_count = 0;
    transfer_add(1'b1, address, data);
    ahb_run();
    check_okay(0, "write");
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    transfer_count = 0;
    transfer_add(1'b0, address, '0);
    ahb_run();
    check_okay(0, "read");
    data = transfer_rdata[0];
  endtask

  task automatic ahb_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                            input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: %03h reads %08h, expected %08h under mask %08h", what, address, data, expected, mask));
    end
  endtask

  // ==========================================================================
  // Configuration and status
  // ==========================================================================
  task automatic write_limits(input limits_t limits);
    transfer_count = 0;
    for (int f = 0; f < 6; f++) transfer_add(1'b1, limit_address(f), {20'h0, limits[f]});
    ahb_run();
    for (int f = 0; f < 6; f++) check_okay(f, "limit write");
  endtask

  task automatic wait_commit_done(input string what);
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      ahb_read(REG_STATUS, status);
      polls++;
      if (polls > 400) abandon($sformatf("%s: STATUS.commit busy never clears", what));
    end while (status[STATUS_COMMIT_BUSY] === 1'b1);
  endtask

  task automatic commit_limits(input limits_t limits);
    write_limits(limits);
    ahb_write(REG_COMMIT, 32'h1);
    wait_commit_done("commit");
  endtask

  // Well beyond the oldest status read
  task automatic wait_snapshot();
    #(34.0 * pix_period + 6.0 * HCLK_PERIOD);
  endtask

  task automatic check_counters(input string what, input int records, input int dropped, input int branches,
                                input bit overflow_expected);
    logic [31:0] value;
    wait_snapshot();
    ahb_read(REG_RECORDS, value);
    if (records >= 0 && int'(value[15:0]) != records) fail($sformatf("%s: RECORDS written %0d, expected %0d", what, value[15:0], records));
    if (dropped >= 0 && int'(value[31:16]) != dropped) fail($sformatf("%s: RECORDS dropped %0d, expected %0d", what, value[31:16], dropped));
    ahb_read(REG_BRANCHES, value);
    if (branches >= 0 && int'(value[15:0]) != branches) fail($sformatf("%s: BRANCHES closed %0d, expected %0d", what, value[15:0], branches));
    if (overflow_expected && value[31:16] == 0) fail($sformatf("%s: no label overflow counted", what));
    if (!overflow_expected && value[31:16] != 0) fail($sformatf("%s: %0d label overflow events counted", what, value[31:16]));
    if (overflow_expected) $display("%s: %0d label overflow events", what, value[31:16]);
    $display("%s: RECORDS and BRANCHES checked", what);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  real reset_start = 0.0;

  // The bench's view of the pixel side returns to reset. Records of swaths
  // cut short must still belong to their expected sets.
  task automatic pixel_side_reset();
    stream_epoch++;
    first_epoch = 1'b0;
    s_axis_tvalid = 1'b0;
    if (probe_scoreboard) begin
      for (int s = 0; s < dut_swath_count && s < MAX_PROBES; s++) begin
        if (!swath_checked[s]) check_probe_swath_subset(s);
      end
    end else begin
      void'(compare_sets(expected_q, received_q, 1'b1, "records before pix_rst_n", 1'b0));
    end
    expected_q.delete();
    received_q.delete();
    received_at_pix_reset = received_total;
    line_end_cycle.delete();
    dut_swath_count       = 0;
    current_dut_swath     = -1;
    lines_in_swath        = 0;
    next_candidate_first  = -2;
    next_candidate_second = -1;
    next_candidate_third  = -1;
    last_step_swath       = -1;
  endtask

  task automatic reset_assert(input bit pix, input bit fabric);
    reset_start = $realtime;
    if (pix) begin
      pix_rst_n = 1'b0;
      pixel_side_reset();
    end
    if (fabric) hresetn = 1'b0;
  endtask

  // Release at the stated minimum length, at whatever phase that falls on
  task automatic reset_release();
    real remaining;
    remaining = reset_start + reset_length - $realtime;
    if (remaining > 0.0) #(remaining);
    pix_rst_n = 1'b1;
    hresetn   = 1'b1;
  endtask

  // Release no earlier than the given length, on a falling edge of hclk,
  // so that an address phase can be driven in the first cycle after it
  task automatic reset_release_on_hclk(input real length = 0.0);
    real remaining;
    remaining = reset_start + ((length > reset_length) ? length : reset_length) - $realtime;
    if (remaining > 0.0) #(remaining);
    @(negedge hclk);
    pix_rst_n = 1'b1;
    hresetn   = 1'b1;
  endtask

  task automatic drive_idle();
    pix_rst_n     = 1'b1;
    hresetn       = 1'b1;
    s_axis_tdata  = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    s_axis_tuser  = '0;
    m_axis_tready = 1'b1;
    hsel          = 1'b0;
    haddr         = '0;
    htrans        = 2'b00;
    hwrite        = 1'b0;
    hsize         = 3'd2;
    hwdata        = '0;
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
  endtask

  // Both resets at the minimum length, released on a falling edge of hclk
  task automatic power_on_reset();
    drive_idle();
    #(2.0);
    reset_assert(1'b1, 1'b1);
    reset_armed = 1'b1;
    reset_release_on_hclk();
    outputs_armed = 1'b1;
  endtask

  // s_axis_tready rises once the fresh configuration copy is complete
  task automatic wait_ready_after_reset();
    int cycles;
    cycles = 0;
    do begin
      @(negedge pix_clk);
      cycles++;
      if (cycles > 4 * LINE_BEATS) abandon("s_axis_tready stays low after reset");
    end while (s_axis_tready !== 1'b1);
  endtask

  task automatic power_on();
    power_on_reset();
    wait_ready_after_reset();
  endtask

  // ==========================================================================
  // Case runs
  // ==========================================================================
  // Streams the planned swaths. A swath whose limits differ from those of
  // the swath before gets them committed after that swath's first beat.
  task automatic stream_case_plan(input int idle_percent);
    fork
      stream(idle_percent);
      begin
        for (int s = 1; s < case_swaths; s++) begin
          if (case_limits(s) != case_limits(s - 1)) begin
            wait (dut_swath_count >= s);
            commit_limits(case_limits(s));
          end
        end
      end
    join
  endtask

  task automatic stream_case(input int gap, input int idle_percent);
    plan_whole_case(gap);
    stream_case_plan(idle_percent);
  endtask

  function automatic bit case_has_concerned();
    for (int r = 0; r < case_records; r++) if (expected_words[r][55]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic int case_branches();
    return (meta[4] == 32'hFFFF_FFFF) ? -1 : int'(meta[4]);
  endfunction

  // Pixel-domain registers read while pix_rst_n is held
  task automatic check_registers_in_pixel_reset();
    reset_assert(1'b1, 1'b0);
    #(reset_length + 6.0 * HCLK_PERIOD);
    transfer_count = 0;
    transfer_add(1'b0, REG_STATUS, '0);
    transfer_add(1'b0, REG_RECORDS, '0);
    transfer_add(1'b0, REG_BRANCHES, '0);
    transfer_add(1'b0, REG_SWATH, '0);
    transfer_add(1'b0, REG_BIST_STATUS, '0);
    ahb_run();
    for (int i = 0; i < 5; i++) check_okay(i, "read during pix_rst_n");
    if (transfer_rdata[0][STATUS_PIX_RESET] !== 1'b1) fail("STATUS.pixel domain in reset low during pix_rst_n");
    if (transfer_rdata[1] !== 0 || transfer_rdata[2] !== 0 || transfer_rdata[3] !== 0) begin
      fail($sformatf("counters read %08h %08h %08h during pix_rst_n", transfer_rdata[1], transfer_rdata[2], transfer_rdata[3]));
    end
    if (transfer_rdata[4] !== BIST_NOT_RUN) fail($sformatf("BIST_STATUS %08h during pix_rst_n", transfer_rdata[4]));
    reset_release();
    wait_ready_after_reset();
    wait_snapshot();
    ahb_expect(REG_STATUS, 32'hF, 32'h0, "STATUS after pix_rst_n");
    check_counters("after pix_rst_n", 0, 0, 0, 1'b0);
  endtask

  // Limits are written and committed straight after both resets, while the
  // fresh configuration copy may still be in flight
  task automatic run_smoke();
    logic [31:0] value;
    int          lines_before;

    power_on_reset();
    load_case("smoke");
    commit_limits(case_limits(0));
    latency_check = 1'b1;
    plan_whole_case(0);
    fork
      stream(0);
      begin
        wait_lines(10);
        ahb_expect(REG_STATUS, 32'h4, 32'h4, "STATUS.swath open inside a swath");
        wait_snapshot();
        lines_before = lines_in_swath;
        ahb_read(REG_SWATH, value);
        if (value[7:0] !== 8'h0) fail($sformatf("SWATH number %0d inside the first swath", value[7:0]));
        if (int'(value[31:16]) < lines_before - 1 || int'(value[31:16]) > lines_in_swath) begin
          fail($sformatf("SWATH lines %0d, %0d to %0d lines taken", value[31:16], lines_before, lines_in_swath));
        end
      end
    join
    wait_closure();
    check_records("smoke", 1'b0);
    check_counters("smoke", case_records, 0, case_branches(), meta[5] != 0);
    ahb_expect(REG_STATUS, 32'hF, 32'h0, "STATUS after the swath");
    check_registers_in_pixel_reset();
  endtask

  task automatic run_workload();
    longint span;
    int     tenths;

    power_on();
    load_case("workload");
    check_parts_term("workload");
    commit_limits(case_limits(0));
    latency_check = 1'b1;
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    stream_case(0, 0);
    span   = last_accept_cycle - first_accept_cycle + 1;
    tenths = int'((span * 10 + lines_accepted / 2) / lines_accepted);
    $display("FIGURE line_cycles %0d.%0d", tenths / 10, tenths % 10);
    if (tenths > LINE_TIME * 10) fail($sformatf("%0d.%0d cycles per line, limit %0d", tenths / 10, tenths % 10, LINE_TIME));
    wait_closure();
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    check_records("workload", 1'b0);
    check_counters("workload", case_records, 0, case_branches(), 1'b0);
  endtask

  task automatic run_rules();
    power_on();
    load_case("rules");
    commit_limits(case_limits(0));
    latency_check = 1'b1;
    stream_case(0, 0);
    wait_closure();
    check_records("rules", 1'b0);
    check_counters("rules", case_records, 0, case_branches(), meta[5] != 0);
    ahb_expect(REG_STATUS, 32'hF, 32'h0, "STATUS after the rules case");
  endtask

  // Random gaps on both streams, and tlast missing on one beat 511 and
  // present on another. The block keeps its own beat count, so the records
  // stay the same.
  task automatic run_backpressure();
    power_on();
    load_case("workload");
    commit_limits(case_limits(0));
    tlast_invert[3 * LINE_BEATS + LINE_BEATS - 1]  = 1'b1;
    tlast_invert[26 * LINE_BEATS + 100]            = 1'b1;
    ready_mode = READY_RANDOM;
    stream_case(0, 20);
    tlast_invert.delete();
    wait_closure();
    wait_records(expected_q.size(), 4 * record_latency);
    check_records("workload with back-pressure and misplaced tlast", 1'b0);
    check_counters("workload with back-pressure", case_records, 0, case_branches(), 1'b0);
    ahb_expect(REG_STATUS, 32'hF, 32'h8, "STATUS.frame error after misplaced tlast");
  endtask

  task automatic run_overflow();
    int taken;

    // Label overflow
    power_on();
    load_case("overflow");
    if (meta[6] != 1 || meta[5] != 1) fail("overflow case does not expect label overflow");
    ahb_write(REG_CONTROL, 32'h2);
    commit_limits(case_limits(0));
    latency_check = 1'b1;
    stream_case(0, 0);
    wait_closure();
    taken = received_total - received_at_pix_reset;
    check_records("label overflow", 1'b1);
    check_counters("label overflow", taken, 0, -1, 1'b1);
    ahb_expect(REG_IRQ_STATUS, 32'h3, 32'h2, "IRQ_STATUS after label overflow");
    if (irq !== 1'b1) fail("irq low with the label overflow event enabled");
    ahb_write(REG_IRQ_STATUS, 32'h2);
    ahb_expect(REG_IRQ_STATUS, 32'h2, 32'h0, "IRQ_STATUS after clearing");
    repeat (4) @(negedge hclk);
    if (irq !== 1'b0) fail("irq high after IRQ_STATUS was cleared");

    // Runs of two-part pairs beyond the update queues, alone after a pixel
    // reset, so that the counter shows their own shortages
    reset_assert(1'b1, 1'b0);
    reset_release();
    wait_ready_after_reset();
    load_case("queue_overflow");
    if (meta[6] != 1 || meta[5] != 1 || meta[8] == 0) fail("queue_overflow case does not expect label overflow branch by branch");
    if (!case_has_concerned()) fail("queue_overflow case names no branch that meets a shortage");
    commit_limits(case_limits(0));
    latency_check = 1'b1;
    stream_case(0, 0);
    wait_closure();
    taken = received_total - received_at_pix_reset;
    check_records("queue overflow", 1'b1);
    check_counters("queue overflow", taken, 0, -1, 1'b1);

    // FIFO overflow with m_axis_tready low
    reset_assert(1'b1, 1'b0);
    reset_release();
    wait_ready_after_reset();
    load_case("fifo");
    if (case_records <= FIFO_DEPTH) fail($sformatf("fifo case has %0d records, more than %0d needed", case_records, FIFO_DEPTH));
    ahb_write(REG_CONTROL, 32'h1);
    commit_limits(case_limits(0));
    latency_check = 1'b0;
    ready_mode    = READY_LOW;
    stream_case(0, 0);
    wait_closure();
    if (m_axis_tvalid !== 1'b1) fail("m_axis_tvalid low with records held in the FIFO");
    check_counters("FIFO overflow", FIFO_DEPTH, case_records - FIFO_DEPTH, case_branches(), 1'b0);
    ahb_expect(REG_IRQ_STATUS, 32'h1, 32'h1, "IRQ_STATUS after drops");
    if (irq !== 1'b1) fail("irq low with the drop event enabled");
    ready_mode = READY_HIGH;
    wait_pix(4 * FIFO_DEPTH);
    taken = received_q.size();
    if (taken != FIFO_DEPTH) fail($sformatf("%0d records drained from the FIFO, %0d expected", taken, FIFO_DEPTH));
    if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid high after the FIFO drained");
    check_records("FIFO overflow", 1'b1);
  endtask

  // ==========================================================================
  // Stroke shapes run
  // ==========================================================================
  // The bench works out the records of this run itself, by the rules of the
  // stages and the classifier applied to the whole image of each swath. The
  // first swath draws strokes in copper on bare board, the third is its
  // inverse, with the strokes in space. The meanders close dozens of merges
  // in one line, in both classes. Strokes that run along the swath border
  // thin away, strokes that cross it keep their skeleton up to the border.
  // The second swath follows the first with no gap. Stubs cross the boundary
  // facing each other, and a stroke along each side of the boundary faces
  // bare board on the other side, so a window that sees the other swath
  // changes the records.
  localparam int SHAPE_LINES    = 20;
  localparam int SHAPE_COLUMNS  = 1024;
  localparam int MEANDER_ARMS   = 90;
  localparam int BOUNDARY_LINES = 16;
  localparam int END_STAGES     = 4;
  localparam int TOP_CODE       = 15;

  // Neighbours P2 to P9
  localparam int LINE_STEP   [8] = '{-1, -1, 0, 1, 1, 1, 0, -1};
  localparam int COLUMN_STEP [8] = '{0, 1, 1, 1, 0, -1, -1, -1};

  bit shape_stroke [SHAPE_LINES][SHAPE_COLUMNS];
  bit shape_mask   [SHAPE_LINES][SHAPE_COLUMNS];

  function automatic void shape_clear();
    foreach (shape_stroke[l, c]) begin
      shape_stroke[l][c] = 1'b0;
      shape_mask[l][c]   = 1'b0;
    end
  endfunction

  function automatic void shape_hline(input int line, input int first, input int last);
    for (int c = first; c <= last; c++) shape_stroke[line][c] = 1'b1;
  endfunction

  function automatic void shape_vline(input int column, input int first, input int last);
    for (int l = first; l <= last; l++) shape_stroke[l][column] = 1'b1;
  endfunction

  // A 45-degree stroke falling to the right, run pixels in each line
  function automatic void shape_diagonal(input int column, input int first, input int last, input int run);
    for (int l = first; l <= last; l++) shape_hline(l, column + l - first, column + l - first + run - 1);
  endfunction

  function automatic int arm_column(input int arm);
    return 16 + 4 * arm;
  endfunction

  // Stub columns across the boundary of the first two swaths
  localparam int BOUNDARY_STUBS [3] = '{3, 605, 1020};

  function automatic void draw_shapes();
    shape_clear();

    // Meander closing at line 9, its outer arms run on to line 13
    for (int a = 0; a < MEANDER_ARMS; a++) shape_vline(arm_column(a), 2, 9);
    shape_vline(arm_column(0), 2, 13);
    shape_vline(arm_column(MEANDER_ARMS - 1), 2, 13);
    for (int a = 0; a + 1 < MEANDER_ARMS; a += 2) shape_hline(2, arm_column(a), arm_column(a + 1));
    for (int a = 1; a + 1 < MEANDER_ARMS; a += 2) shape_hline(9, arm_column(a), arm_column(a + 1));

    // Second meander on the freed labels, opening upwards
    for (int a = 0; a < MEANDER_ARMS; a++) shape_vline(arm_column(a), 15, 18);
    for (int a = 1; a + 1 < MEANDER_ARMS; a += 2) shape_hline(15, arm_column(a), arm_column(a + 1));
    for (int a = 0; a + 1 < MEANDER_ARMS; a += 2) shape_hline(18, arm_column(a), arm_column(a + 1));

    // Nested U shapes
    for (int k = 1; k <= 6; k++) begin
      shape_vline(700 - 3 * k, 3, 5 + 2 * k);
      shape_vline(700 + 3 * k, 3, 5 + 2 * k);
      shape_hline(5 + 2 * k, 700 - 3 * k, 700 + 3 * k);
    end

    // Staircase two pixels thick, and a 45-degree stroke five pixels thick
    // with free ends
    shape_diagonal(735, 3, 12, 2);
    shape_diagonal(755, 2, 14, 5);

    // A T whose stem is masked at its free end, and an inverted T whose stem
    // is masked beside the junction and is still a spur
    shape_hline(5, 800, 830);
    shape_vline(815, 6, 12);
    shape_mask[12][815] = 1'b1;
    shape_vline(845, 3, 8);
    shape_hline(8, 835, 855);
    shape_mask[6][845] = 1'b1;

    // Breaks and an isolated pixel
    shape_hline(3, 900, 904);
    shape_stroke[10][950] = 1'b1;

    // Strokes along the border, which thin away
    shape_vline(0, 4, 10);
    shape_vline(SHAPE_COLUMNS - 1, 2, 6);
    shape_hline(0, 500, 510);
    shape_hline(SHAPE_LINES - 1, 520, 530);

    // Strokes across the border. The two at the line ends are on
    // neighbouring lines, where a line end that sees the other end changes
    // both.
    shape_hline(7, 0, 5);
    shape_hline(6, SHAPE_COLUMNS - 6, SHAPE_COLUMNS - 1);
    shape_vline(540, 0, 4);
    shape_vline(560, SHAPE_LINES - 5, SHAPE_LINES - 1);

    // A bar five lines thick crossed by a bar six columns wide and a
    // 45-degree stroke of run 13. At even columns it leaves a branch whose
    // minimum layer comes from a pixel east of an odd column that stage 8
    // deletes.
    for (int l = 6; l <= 10; l++) shape_hline(l, 382, 440);
    for (int c = 416; c <= 421; c++) shape_vline(c, 0, SHAPE_LINES - 1);
    for (int l = 0; l < SHAPE_LINES; l++) shape_hline(l, 420 - l, 432 - l);

    // Blocks and wedges whose thinning makes a pixel take its layer from one
    // neighbour alone in a late stage, or trims a tip at stage 10 on the
    // layer of one neighbour above 7. Found by trying random combinations
    // against the rules.
    for (int l = 2; l <= 16; l++) shape_hline(l, 477 + l, 497);
    for (int l = 9; l <= 13; l++) shape_hline(l, 585 + ((l > 10) ? l - 10 : 10 - l), 586 + ((l > 10) ? l - 10 : 10 - l));
    for (int l = 9; l <= 16; l++) shape_hline(l, 577, 585);
    for (int l = 7; l <= 9; l++) shape_hline(l, 586, 593);
    for (int l = 2; l <= 6; l++) shape_hline(l, 884 - l, 887 - l);
    for (int l = 0; l <= 18; l++) shape_hline(l, 860 + l, 871 + l);
    for (int l = 10; l <= 15; l++) shape_hline(l, 978, 1015);
    for (int l = 7; l <= 10; l++) shape_hline(l, 963, 970);
    for (int l = 10; l < SHAPE_LINES; l++) shape_hline(l, 955, 971);
    for (int l = 2; l <= 16; l++) shape_hline(l, 649, 656);
    for (int l = 8; l <= 18; l++) shape_hline(l, 661, 673);
    for (int l = 7; l <= 12; l++) shape_hline(l, 646 + ((l > 10) ? l - 10 : 10 - l), 656 + ((l > 10) ? l - 10 : 10 - l));

    // A block beside a short stroke two pixels thick, where stage 9 raises
    // a layer from the south-east neighbour of an odd column
    for (int l = 10; l <= 17; l++) shape_hline(l, 907, 923);
    shape_diagonal(929, 0, 6, 2);

    // Boundary stubs, and a stroke along the last line over bare board
    foreach (BOUNDARY_STUBS[i]) shape_vline(BOUNDARY_STUBS[i], SHAPE_LINES - 5, SHAPE_LINES - 1);
    shape_hline(SHAPE_LINES - 1, 620, 640);
  endfunction

  // Boundary swath: stubs under those of the shapes, a stroke along its
  // first line under bare board, and a stroke along the line before its
  // last that ends at the line end. The window of the last pair sees that
  // stroke's south neighbours only if it takes the row flags of the next
  // swath no earlier than the end of the line.
  function automatic void draw_boundary();
    shape_clear();
    foreach (BOUNDARY_STUBS[i]) shape_vline(BOUNDARY_STUBS[i], 0, 4);
    shape_hline(0, 650, 670);
    shape_hline(BOUNDARY_LINES - 2, 1000, SHAPE_COLUMNS - 1);
  endfunction

  // Image of the swath being worked out
  int          work_lines = SHAPE_LINES;
  bit          work_class [SHAPE_LINES][SHAPE_COLUMNS];
  bit          work_alive [SHAPE_LINES][SHAPE_COLUMNS];
  logic [3:0]  work_layer [SHAPE_LINES][SHAPE_COLUMNS];
  bit          work_end   [SHAPE_LINES][SHAPE_COLUMNS];
  bit          next_alive [SHAPE_LINES][SHAPE_COLUMNS];
  logic [3:0]  next_layer [SHAPE_LINES][SHAPE_COLUMNS];
  bit          next_end   [SHAPE_LINES][SHAPE_COLUMNS];
  int          shape_branches = 0;

  function automatic bit work_inside(input int line, input int column);
    return line >= 0 && line < work_lines && column >= 0 && column < SHAPE_COLUMNS;
  endfunction

  // Bit n is neighbour P(n+2): alive and of the pixel's class, or outside
  // when the outside counts as set
  function automatic logic [7:0] set_neighbours(input int line, input int column, input bit outside_set);
    logic [7:0] result;
    for (int n = 0; n < 8; n++) begin
      int nl;
      int nc;
      nl = line + LINE_STEP[n];
      nc = column + COLUMN_STEP[n];
      if (!work_inside(nl, nc)) result[n] = outside_set;
      else result[n] = work_alive[nl][nc] && work_class[nl][nc] == work_class[line][column];
    end
    return result;
  endfunction

  function automatic int transitions(input logic [7:0] set);
    int count;
    count = 0;
    for (int n = 0; n < 8; n++) count += (!set[n] && set[(n + 1) % 8]);
    return count;
  endfunction

  // Thinning and staircase terms of a stage
  function automatic bit deletable(input logic [7:0] set, input int stage);
    bit thinning;
    bit staircase;
    bit open_side;
    if (stage % 2 == 1) open_side = !(set[0] && set[2] && set[4]) && !(set[2] && set[4] && set[6]);
    else open_side = !(set[0] && set[2] && set[6]) && !(set[0] && set[4] && set[6]);
    thinning  = $countones(set) >= 2 && $countones(set) <= 6 && transitions(set) == 1 && open_side;
    staircase = (set == 8'b1000_1101) || (set == 8'b0110_0011);
    return thinning || staircase;
  endfunction

  // Largest layer of the neighbours of the pixel's class, inside the swath,
  // that are no longer alive
  function automatic logic [3:0] deleted_layer(input int line, input int column);
    logic [3:0] largest;
    largest = work_layer[line][column];
    for (int n = 0; n < 8; n++) begin
      int nl;
      int nc;
      nl = line + LINE_STEP[n];
      nc = column + COLUMN_STEP[n];
      if (work_inside(nl, nc) && !work_alive[nl][nc] && work_class[nl][nc] == work_class[line][column]
          && work_layer[nl][nc] > largest) largest = work_layer[nl][nc];
    end
    return largest;
  endfunction

  // Layer of the one set neighbour, outside counting as layer 0
  function automatic logic [3:0] set_layer(input int line, input int column, input logic [7:0] set);
    for (int n = 0; n < 8; n++) begin
      if (set[n] && work_inside(line + LINE_STEP[n], column + COLUMN_STEP[n])) return work_layer[line + LINE_STEP[n]][column + COLUMN_STEP[n]];
    end
    return 4'd0;
  endfunction

  // Any neighbour of the pixel's class, inside the swath, marked
  function automatic bit marked_neighbour(input int line, input int column);
    for (int n = 0; n < 8; n++) begin
      int nl;
      int nc;
      nl = line + LINE_STEP[n];
      nc = column + COLUMN_STEP[n];
      if (work_inside(nl, nc) && work_end[nl][nc] && work_class[nl][nc] == work_class[line][column]) return 1'b1;
    end
    return 1'b0;
  endfunction

  // End mark of a pixel that stays alive in one of the last END_STAGES
  // stages. Only the first of them seeds marks at free ends.
  function automatic bit end_mark(input int line, input int column, input logic [7:0] set, input int stage);
    bit spread;
    bit seed;
    if (stage <= stages - END_STAGES) return 1'b0;
    spread = $countones(set) <= 3 && transitions(set) <= 2 && marked_neighbour(line, column);
    seed   = stage == stages - END_STAGES + 1 && !shape_mask[line][column] && $countones(set) <= 1;
    return work_end[line][column] || spread || seed;
  endfunction

  function automatic void thinning_stage(input int stage);
    for (int l = 0; l < work_lines; l++) begin
      for (int c = 0; c < SHAPE_COLUMNS; c++) begin
        logic [7:0] set;
        next_alive[l][c] = work_alive[l][c];
        next_layer[l][c] = work_layer[l][c];
        next_end[l][c]   = 1'b0;
        if (!work_alive[l][c]) continue;
        set = set_neighbours(l, c, 1'b1);
        if (deletable(set, stage)) begin
          next_alive[l][c] = 1'b0;
          next_layer[l][c] = 4'(stage);
        end else if ($countones(set) == 1 && set_layer(l, c, set) > work_layer[l][c]) begin
          next_alive[l][c] = 1'b0;
        end else begin
          next_layer[l][c] = deleted_layer(l, c);
          next_end[l][c]   = end_mark(l, c, set, stage);
        end
      end
    end
    work_alive = next_alive;
    work_layer = next_layer;
    work_end   = next_end;
  endfunction

  // Width code of a pixel, above K when marked
  function automatic int width_code(input int line, input int column);
    int layer;
    layer = int'(work_layer[line][column]);
    if (!work_end[line][column]) return layer;
    return stages + 1 + ((layer < TOP_CODE - 1 - stages) ? layer : TOP_CODE - 1 - stages);
  endfunction

  // Width of a branch from its smallest code
  function automatic int code_width(input int code);
    if (code <= stages) return code + 1;
    if (code < TOP_CODE) return code - stages;
    return TOP_CODE;
  endfunction

  // Expected records of one swath of the image under its limits. A minimum
  // width of 15 reports every branch with its width, except one that reads
  // 15 because all its pixels are marked.
  task automatic expect_shapes(input int swath, input bit stroke_class, input limits_t limits);
    bit  wide      [SHAPE_LINES][SHAPE_COLUMNS];
    bit  labelled  [SHAPE_LINES][SHAPE_COLUMNS];
    int  weight    [SHAPE_LINES][SHAPE_COLUMNS];
    bit  visited   [SHAPE_LINES][SHAPE_COLUMNS];
    int  pending   [$];

    // Stages
    foreach (work_class[l, c]) begin
      work_class[l][c] = shape_stroke[l][c] ^ !stroke_class;
      work_alive[l][c] = (l < work_lines);
      work_layer[l][c] = '0;
      work_end[l][c]   = 1'b0;
    end
    for (int stage = 1; stage <= stages; stage++) thinning_stage(stage);

    // Classifier: layers once more, wide pixels, junctions and end weights
    for (int l = 0; l < work_lines; l++) begin
      for (int c = 0; c < SHAPE_COLUMNS; c++) next_layer[l][c] = work_alive[l][c] ? deleted_layer(l, c) : work_layer[l][c];
    end
    work_layer = next_layer;
    foreach (wide[l, c]) begin
      wide[l][c]     = 1'b0;
      labelled[l][c] = 1'b0;
      weight[l][c]   = 0;
      visited[l][c]  = 1'b0;
    end
    for (int l = 0; l < work_lines; l++) begin
      for (int c = 0; c < SHAPE_COLUMNS; c++) begin
        if (!work_alive[l][c]) continue;
        if (deletable(set_neighbours(l, c, 1'b1), stages + 1)) wide[l][c] = 1'b1;
        if (l + 1 < work_lines && c + 1 < SHAPE_COLUMNS
            && work_alive[l][c + 1] && work_alive[l + 1][c] && work_alive[l + 1][c + 1]
            && work_class[l][c + 1] == work_class[l][c] && work_class[l + 1][c] == work_class[l][c]
            && work_class[l + 1][c + 1] == work_class[l][c]) begin
          wide[l][c]         = 1'b1;
          wide[l][c + 1]     = 1'b1;
          wide[l + 1][c]     = 1'b1;
          wide[l + 1][c + 1] = 1'b1;
        end
      end
    end
    for (int l = 0; l < work_lines; l++) begin
      for (int c = 0; c < SHAPE_COLUMNS; c++) begin
        logic [7:0] set;
        if (!work_alive[l][c] || wide[l][c]) continue;
        set = set_neighbours(l, c, 1'b0);
        labelled[l][c] = !(transitions(set) >= 3 || $countones(set) >= 4);
        if (labelled[l][c] && !shape_mask[l][c]) weight[l][c] = ($countones(set) == 1) ? 1 : ($countones(set) == 0) ? 2 : 0;
      end
    end

    // Branches of both classes
    for (int l = 0; l < work_lines; l++) begin
      for (int c = 0; c < SHAPE_COLUMNS; c++) begin
        int          length;
        int          endpoints;
        int          min_code;
        int          width;
        bit          mask;
        bit          on_edge;
        bit          branch_class;
        int          last;
        int          width_limit;
        int          spur_limit;
        int          break_limit;
        logic [63:0] record;
        logic [2:0]  rules;

        if (!labelled[l][c] || visited[l][c]) continue;
        branch_class = work_class[l][c];
        length       = 0;
        endpoints    = 0;
        min_code     = TOP_CODE;
        mask         = 1'b0;
        on_edge      = 1'b0;
        last         = 0;
        visited[l][c] = 1'b1;
        pending.push_back(l * SHAPE_COLUMNS + c);
        while (pending.size() > 0) begin
          int pixel;
          int pl;
          int pc;
          pixel = pending.pop_front();
          pl    = pixel / SHAPE_COLUMNS;
          pc    = pixel % SHAPE_COLUMNS;
          length++;
          endpoints += weight[pl][pc];
          if (width_code(pl, pc) < min_code) min_code = width_code(pl, pc);
          mask    |= shape_mask[pl][pc];
          on_edge |= (pl == 0 || pl == work_lines - 1 || pc == 0 || pc == SHAPE_COLUMNS - 1);
          if (pixel > last) last = pixel;
          for (int n = 0; n < 8; n++) begin
            int nl;
            int nc;
            nl = pl + LINE_STEP[n];
            nc = pc + COLUMN_STEP[n];
            if (!work_inside(nl, nc)) continue;
            if (labelled[nl][nc] && !visited[nl][nc] && work_class[nl][nc] == branch_class) begin
              visited[nl][nc] = 1'b1;
              pending.push_back(nl * SHAPE_COLUMNS + nc);
            end
          end
        end
        shape_branches++;

        width_limit = int'(limits[branch_class ? 0 : 3]);
        spur_limit  = int'(limits[branch_class ? 1 : 4]);
        break_limit = int'(limits[branch_class ? 2 : 5]);
        if (endpoints > 3) endpoints = 3;
        width    = code_width(min_code);
        rules    = '0;
        rules[0] = (width < width_limit);
        rules[1] = (spur_limit != 0 && !on_edge && endpoints == 1 && length < spur_limit);
        rules[2] = (break_limit != 0 && !on_edge && endpoints >= 2 && length < break_limit);
        if (rules == 0) continue;
        record        = '0;
        record[9:0]   = 10'(last % SHAPE_COLUMNS);
        record[25:10] = 16'(last / SHAPE_COLUMNS);
        record[33:26] = 8'(swath);
        record[45:34] = 12'((length > 4095) ? 4095 : length);
        record[49:46] = 4'(width);
        record[51:50] = 2'(endpoints);
        record[52]    = branch_class;
        record[53]    = mask;
        record[54]    = on_edge;
        record[58:56] = rules;
        expected_words[case_records] = record;
        case_records++;
      end
    end
  endtask

  // The strokes in copper, the boundary swath in copper, then the strokes
  // in space, as a case of three swaths
  task automatic load_shapes();
    limits_t     limits;
    int          beat;
    bit          stroke_class;
    logic [63:0] checksum;

    case_swaths    = 3;
    case_records   = 0;
    shape_branches = 0;
    beat           = 0;
    for (int s = 0; s < case_swaths; s++) begin
      if (s == 1) draw_boundary();
      else draw_shapes();
      stroke_class        = (s < 2);
      swath_lines[s]      = (s == 1) ? BOUNDARY_LINES : SHAPE_LINES;
      work_lines          = int'(swath_lines[s]);
      swath_first_beat[s] = beat;
      for (int f = 0; f < 6; f++) limits[f] = (f % 3 == 0) ? 12'd15 : (f % 3 == 1) ? 12'd12 : 12'd20;
      for (int f = 0; f < 6; f++) limit_words[s * 6 + f] = limits[f];
      expect_shapes(s, stroke_class, limits);
      for (int l = 0; l < work_lines; l++) begin
        for (int b = 0; b < LINE_BEATS; b++) begin
          logic [11:0] word;
          word     = '0;
          word[0]  = shape_stroke[l][2 * b] ^ !stroke_class;
          word[1]  = shape_mask[l][2 * b];
          word[2]  = shape_stroke[l][2 * b + 1] ^ !stroke_class;
          word[3]  = shape_mask[l][2 * b + 1];
          word[8]  = (b == LINE_BEATS - 1);
          word[9]  = (l == 0 && b == 0);
          word[10] = (l == work_lines - 1 && b == LINE_BEATS - 1);
          beats[beat] = word;
          beat++;
        end
      end
    end
    swath_first_beat[case_swaths] = beat;
    case_beats = beat;
    checksum   = '0;
    for (int r = 0; r < case_records; r++) checksum += expected_words[r];
    $display("shapes: %0d swaths, %0d beats, %0d records, %0d branches, sum %016h",
             case_swaths, case_beats, case_records, shape_branches, checksum);
  endtask

  task automatic run_shapes();
    power_on();
    load_shapes();
    commit_limits(case_limits(0));
    latency_check = 1'b1;
    stream_case(0, 0);
    wait_closure();
    check_records("shapes", 1'b0);
    check_counters("shapes", case_records, 0, shape_branches, 1'b0);
    swaths_ended_by_mark();
  endtask

  // ==========================================================================
  // Images as cases
  // ==========================================================================
  // Cases drawn in the bench, one swath at a time from the image in
  // shape_stroke, in copper on bare board. Their records and branches are
  // worked out as in the shapes run.
  localparam int SPECKS = 24;

  int image_branches [MAX_SWATHS];

  function automatic void image_case_clear();
    case_swaths         = 0;
    case_beats          = 0;
    case_records        = 0;
    shape_branches      = 0;
    swath_first_beat[0] = 0;
  endfunction

  // Appends the image as the next swath. Without its last-beat mark the swath
  // is ended by the first-beat mark of the swath after it. A bare image has
  // no branch, so its stages are not worked out.
  task automatic image_swath(input int lines, input limits_t limits, input bit last_mark);
    int swath;
    int branches;
    bit bare;

    swath                   = case_swaths;
    branches                = shape_branches;
    swath_lines[swath]      = lines;
    work_lines              = lines;
    swath_first_beat[swath] = case_beats;
    for (int f = 0; f < 6; f++) limit_words[swath * 6 + f] = limits[f];
    bare = 1'b1;
    foreach (shape_stroke[l, c]) if (shape_stroke[l][c]) bare = 1'b0;
    if (!bare) expect_shapes(swath, 1'b1, limits);
    image_branches[swath] = shape_branches - branches;
    for (int l = 0; l < lines; l++) begin
      for (int b = 0; b < LINE_BEATS; b++) begin
        logic [11:0] word;
        word     = '0;
        word[0]  = shape_stroke[l][2 * b];
        word[1]  = shape_mask[l][2 * b];
        word[2]  = shape_stroke[l][2 * b + 1];
        word[3]  = shape_mask[l][2 * b + 1];
        word[8]  = (b == LINE_BEATS - 1);
        word[9]  = (l == 0 && b == 0);
        word[10] = last_mark && (l == lines - 1 && b == LINE_BEATS - 1);
        beats[case_beats] = word;
        case_beats++;
      end
    end
    case_swaths++;
    swath_first_beat[case_swaths] = case_beats;
  endtask

  // Appends a copy of the last swath, with its records
  function automatic void image_swath_again();
    int swath;
    int records;

    swath                   = case_swaths;
    records                 = case_records;
    swath_lines[swath]      = swath_lines[swath - 1];
    swath_first_beat[swath] = case_beats;
    for (int f = 0; f < 6; f++) limit_words[swath * 6 + f] = limit_words[(swath - 1) * 6 + f];
    for (int b = swath_first_beat[swath - 1]; b < swath_first_beat[swath]; b++) begin
      beats[case_beats] = beats[b];
      case_beats++;
    end
    for (int r = 0; r < records; r++) begin
      if (int'(expected_words[r][33:26]) == swath - 1) begin
        expected_words[case_records] = with_swath(expected_words[r], swath);
        case_records++;
      end
    end
    image_branches[swath] = image_branches[swath - 1];
    shape_branches += image_branches[swath];
    case_swaths++;
    swath_first_beat[case_swaths] = case_beats;
  endfunction

  // Isolated conductor pixels, each a branch of length 1 with two endpoints
  function automatic void draw_specks();
    shape_clear();
    for (int k = 0; k < SPECKS; k++) shape_stroke[2 + k % 12][40 + 41 * k] = 1'b1;
  endfunction

  // Vertical conductor pieces one pixel wide, 2 to 8 lines long, that end on
  // the swath's last line, and pieces that end one line above it or higher
  localparam int LAST_LINE_PIECES = 45;
  localparam int INNER_PIECES     = 15;

  function automatic void draw_last_line_pieces(input int lines);
    shape_clear();
    for (int i = 0; i < LAST_LINE_PIECES; i++) shape_vline(7 + 22 * i, lines - 2 - i % 7, lines - 1);
    for (int i = 0; i < INNER_PIECES; i++) begin
      if (i < 5) shape_vline(18 + 66 * i, lines - 4 - i, lines - 2);
      else shape_vline(18 + 66 * i, 3, 4 + i % 5);
    end
  endfunction

  // ==========================================================================
  // Swaths ended by a first-beat mark
  // ==========================================================================
  // After a pixel reset, a swath of 18 lines whose pieces end on its last
  // line, then a bare swath of 15 lines, each ended by the next swath's
  // first-beat mark, then a bare swath with both marks. The line before
  // a first-beat mark is the last line of its swath, so the pieces on it have
  // edge set and leave no spur or break record. The swath of 18 lines leaves
  // FRAME_ERROR clear, and the swath of 15 lines sets it.
  localparam int ENDED_LINES = 18;
  localparam int SHORT_LINES = 15;

  task automatic swaths_ended_by_mark();
    limits_t limits;

    reset_assert(1'b1, 1'b0);
    reset_release();
    wait_ready_after_reset();
    limits = '0;
    for (int f = 0; f < 6; f++) if (f % 3 != 0) limits[f] = 12'd30;
    image_case_clear();
    draw_last_line_pieces(ENDED_LINES);
    image_swath(ENDED_LINES, limits, 1'b0);
    shape_clear();
    image_swath(SHORT_LINES, limits, 1'b0);
    image_swath(16, limits, 1'b1);
    $display("swaths ended by a first-beat mark: %0d records, %0d branches expected", case_records, shape_branches);
    commit_limits(limits);
    latency_check = 1'b1;
    plan_whole_case(0);
    fork
      stream(0);
      begin
        wait (dut_swath_count >= 2 && lines_in_swath >= 2);
        wait_snapshot();
        ahb_expect(REG_STATUS, 32'hC, 32'h4, $sformatf("STATUS after a first-beat mark ends a swath of %0d lines", ENDED_LINES));
        wait (dut_swath_count >= 3 && lines_in_swath >= 2);
        wait_snapshot();
        ahb_expect(REG_STATUS, 32'hC, 32'hC, $sformatf("STATUS after a first-beat mark ends a swath of %0d lines", SHORT_LINES));
      end
    join
    wait_closure();
    check_records("swaths ended by a first-beat mark", 1'b0);
    check_counters("swaths ended by a first-beat mark", case_records, 0, shape_branches, 1'b0);
    ahb_expect(REG_STATUS, 32'hF, 32'h8, "STATUS after the swaths ended by a first-beat mark");
  endtask

  // Edge strokes and nested caps whose parts merge in staggered lines, with
  // every branch reported. The swaths follow each other without a gap, so the
  // last line of one swath meets the first line of the next in the windows.
  // The bound case follows after a flush, with no pixel reset, so that a
  // label lost in the merges of the graph case shows as a shortage there.
  //
  // A dense case streamed as the graph case comes with its class against the
  // density bound (+bound_class=inside or beyond), which the make of the
  // dense runs has checked. A case beyond the bound must count label
  // overflow, and every record that arrives must be expected, whether the
  // case was written with label overflow expected or not. In the classes
  // that the case checks branch by branch, exactly the branches that the
  // model finds short leave no record. The bound case after it must then
  // arrive exactly with no further overflow event, since the flush has
  // closed every part.
  string bound_class = "inside";

  task automatic run_graph();
    int          records;
    int          branches;
    int          overflow_events;
    bit          beyond;
    string       checked;
    limits_t     limits;
    logic [31:0] value;

    void'($value$plusargs("bound_class=%s", bound_class));
    if (bound_class != "inside" && bound_class != "beyond") abandon($sformatf("bound class %s, inside or beyond expected", bound_class));
    beyond = (bound_class == "beyond");

    power_on();
    load_case("graph");
    if (!beyond) check_parts_term("graph");
    if (!beyond && meta[5] != 0) fail("graph case inside the bound expects label overflow");
    if (beyond && meta[8][1:0] != 0) begin
      case (meta[8][1:0])
        2'b01:   checked = "space";
        2'b10:   checked = "conductor";
        default: checked = "space and conductor";
      endcase
      $display("bound_check: beyond, branch by branch in %0s", checked);
    end else if (beyond) begin
      $display("bound_check: beyond, received records a subset");
    end else begin
      $display("bound_check: inside, every record exact");
    end
    commit_limits(case_limits(0));
    latency_check = 1'b1;
    stream_case(0, 0);
    wait_closure();
    if (beyond) begin
      records = received_total - received_at_pix_reset;
      check_records("graph beyond the bound", 1'b1);
      check_counters("graph beyond the bound", records, 0, -1, 1'b1);
      ahb_read(REG_BRANCHES, value);
      overflow_events = int'(value[31:16]);
      branches = -1;
    end else begin
      check_records("graph", 1'b0);
      check_counters("graph", case_records, 0, case_branches(), 1'b0);
      overflow_events = 0;
      records  = case_records;
      branches = case_branches();
    end
    limits = case_limits(case_swaths - 1);

    load_case("bound");
    if (case_limits(0) != limits) commit_limits(case_limits(0));
    stream_case(0, 0);
    wait_closure();
    check_records("bound after graph", 1'b0);
    check_counters("bound after graph", records + case_records, 0, (branches < 0) ? -1 : branches + case_branches(), beyond);
    if (beyond) begin
      ahb_read(REG_BRANCHES, value);
      if (int'(value[31:16]) != overflow_events) begin
        fail($sformatf("bound after graph: LABEL_OVERFLOW %0d, %0d after the graph case", value[31:16], overflow_events));
      end
    end
  endtask

  // ==========================================================================
  // Register run
  // ==========================================================================
  task automatic check_reset_values(input string what, input logic [31:0] status_mask, input logic [31:0] irq_mask);
    transfer_count = 0;
    transfer_add(1'b0, REG_ID, '0);
    transfer_add(1'b0, REG_CONTROL, '0);
    transfer_add(1'b0, REG_IRQ_STATUS, '0);
    transfer_add(1'b0, REG_STATUS, '0);
    for (int f = 0; f < 6; f++) transfer_add(1'b0, limit_address(f), '0);
    transfer_add(1'b0, REG_COMMIT, '0);
    transfer_add(1'b0, REG_RECORDS, '0);
    transfer_add(1'b0, REG_BRANCHES, '0);
    transfer_add(1'b0, REG_SWATH, '0);
    transfer_add(1'b0, REG_BIST_CONTROL, '0);
    transfer_add(1'b0, REG_BIST_STATUS, '0);
    ahb_run();
    for (int i = 0; i < transfer_count; i++) begin
      logic [31:0] expected;
      logic [31:0] mask;
      check_okay(i, what);
      expected = (transfer_address[i] == REG_ID) ? id_value : (transfer_address[i] == REG_BIST_STATUS) ? BIST_NOT_RUN : 32'h0;
      mask     = (transfer_address[i] == REG_STATUS) ? status_mask : (transfer_address[i] == REG_IRQ_STATUS) ? irq_mask : 32'hFFFF_FFFF;
      if ((transfer_rdata[i] & mask) !== (expected & mask)) begin
        fail($sformatf("%s: %03h reads %08h, reset value %08h", what, transfer_address[i], transfer_rdata[i], expected));
      end
    end
  endtask

  task automatic run_ahb();
    logic [11:0] unmapped [12];
    logic [31:0] value;
    int          busy_cycles;

    // Accesses from the first cycle after both resets, then after hresetn
    // alone and both resets again, at the minimum length and a longer one
    power_on_reset();
    first_cycle_access("at power-on");
    for (int i = 1; i < 8; i++) begin
      real length;
      length = (i < 3) ? reset_length : LONG_RESET;
      reset_assert(i % 2 == 0, 1'b1);
      reset_release_on_hclk(length);
      first_cycle_access($sformatf("after %s of %0.0f ns", (i % 2 == 0) ? "both resets" : "hresetn", length));
    end

    // hresetn again while a transfer met in the release is held
    for (int combination = 0; combination < 16; combination++) begin
      held_transfer_reset(combination % 2 + 1, (combination / 2) % 2 + 1, combination / 4 % 2 == 1, combination / 8 == 1);
    end
    check_reset_values("reset value", 32'hC, 32'h7);
    wait_ready_after_reset();
    wait_snapshot();
    ahb_expect(REG_STATUS, 32'hF, 32'h0, "STATUS when settled");
    ahb_expect(REG_IRQ_STATUS, 32'h7, 32'h0, "IRQ_STATUS when settled");
    ahb_write(REG_IRQ_STATUS, 32'hF);

    // Read and write
    ahb_write(REG_CONTROL, 32'hFFFF_FFFF);
    ahb_expect(REG_CONTROL, 32'hFFFF_FFFF, 32'h0000_000F, "CONTROL all ones");
    ahb_write(REG_CONTROL, 32'h0000_000A);
    ahb_expect(REG_CONTROL, 32'hFFFF_FFFF, 32'h0000_000A, "CONTROL pattern");
    ahb_write(REG_CONTROL, 32'h0);
    for (int f = 0; f < 6; f++) begin
      ahb_write(limit_address(f), 32'hFFFF_FFFF);
      ahb_expect(limit_address(f), 32'hFFFF_FFFF, limit_mask(f), "limit all ones");
      ahb_write(limit_address(f), 32'h0000_0A5A + 32'(f));
      ahb_expect(limit_address(f), 32'hFFFF_FFFF, (32'h0000_0A5A + 32'(f)) & limit_mask(f), "limit pattern");
    end
    for (int f = 0; f < 6; f++) ahb_expect(limit_address(f), 32'hFFFF_FFFF, (32'h0000_0A5A + 32'(f)) & limit_mask(f), "limit kept");
    for (int f = 0; f < 6; f++) ahb_write(limit_address(f), 32'h0);

    // Read-only and write-only
    ahb_write(REG_ID, 32'h0);
    ahb_write(REG_STATUS, 32'hFFFF_FFFF);
    ahb_write(REG_RECORDS, 32'hFFFF_FFFF);
    ahb_write(REG_BRANCHES, 32'hFFFF_FFFF);
    ahb_write(REG_SWATH, 32'hFFFF_FFFF);
    ahb_write(REG_BIST_STATUS, 32'hFFFF_FFFF);
    ahb_write(REG_COMMIT, 32'hFFFF_FFFE);
    ahb_write(REG_BIST_CONTROL, 32'hFFFF_FFFE);
    wait_snapshot();
    check_reset_values("read-only after writes", 32'hF, 32'hFFFF_FFFF);

    // Unmapped addresses
    unmapped = '{12'h01C, 12'h02C, 12'h034, 12'h03C, 12'h04C, 12'h058, 12'h05C, 12'h100, 12'h404, 12'h810, 12'hC30, 12'hFFC};
    foreach (unmapped[i]) begin
      ahb_write(unmapped[i], 32'hFFFF_FFFF);
      ahb_expect(unmapped[i], 32'hFFFF_FFFF, 32'h0, "unmapped address");
    end
    wait_snapshot();
    check_reset_values("after unmapped writes", 32'hF, 32'hFFFF_FFFF);

    // Sizes other than a word
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      transfer_count = 0;
      transfer_add(1'b1, REG_COND_SPUR, 32'h0000_0ABC, 3'(size));
      transfer_add(1'b0, REG_COND_SPUR, '0);
      transfer_add(1'b0, REG_COND_BREAK, '0, 3'(size));
      transfer_add(1'b0, REG_ID, '0);
      ahb_run();
      check_error(0, $sformatf("write of size %0d", size));
      check_okay(1, "read after an ERROR");
      if (transfer_rdata[1] !== 32'h0) fail($sformatf("a write of size %0d changed COND_SPUR to %08h", size, transfer_rdata[1]));
      check_error(2, $sformatf("read of size %0d", size));
      check_okay(3, "read after an ERROR");
      if (transfer_rdata[3] !== id_value) fail($sformatf("ID reads %08h after an ERROR", transfer_rdata[3]));
    end

    // IDLE and BUSY transfers and hsel low
    transfer_count = 0;
    transfer_add(1'b1, REG_CONTROL, 32'hF, 3'd2, 1'b1, 2'b00);
    transfer_add(1'b1, REG_COND_WIDTH, 32'hF, 3'd2, 1'b0, 2'b10);
    transfer_add(1'b1, REG_COND_SPUR, 32'hF, 3'd2, 1'b1, 2'b01);
    transfer_add(1'b0, REG_CONTROL, '0);
    transfer_add(1'b0, REG_COND_WIDTH, '0);
    transfer_add(1'b0, REG_COND_SPUR, '0);
    ahb_run();
    for (int i = 0; i < 6; i++) check_okay(i, "IDLE, BUSY or unselected transfer");
    for (int i = 3; i < 6; i++) begin
      if (transfer_rdata[i] !== 32'h0) fail($sformatf("an IDLE, BUSY or unselected write reached %03h", transfer_address[i]));
    end

    // Back-to-back write and read of one register
    transfer_count = 0;
    transfer_add(1'b1, REG_CONTROL, 32'h5);
    transfer_add(1'b0, REG_CONTROL, '0);
    transfer_add(1'b1, REG_COND_SPUR, 32'h123);
    transfer_add(1'b1, REG_COND_BREAK, 32'h456);
    transfer_add(1'b0, REG_COND_SPUR, '0);
    transfer_add(1'b0, REG_COND_BREAK, '0);
    transfer_add(1'b1, REG_CONTROL, 32'h0);
    transfer_add(1'b0, REG_CONTROL, '0);
    ahb_run();
    for (int i = 0; i < 8; i++) check_okay(i, "back-to-back transfer");
    if (transfer_rdata[1] !== 32'h5) fail($sformatf("CONTROL read right after its write gives %08h", transfer_rdata[1]));
    if (transfer_rdata[4] !== 32'h123 || transfer_rdata[5] !== 32'h456) fail("limits read right after their writes differ");
    if (transfer_rdata[7] !== 32'h0) fail("CONTROL read right after clearing it is not zero");
    ahb_write(REG_COND_SPUR, 32'h0);
    ahb_write(REG_COND_BREAK, 32'h0);

    // Commit, busy bit and the configuration-loaded interrupt
    transfer_count = 0;
    transfer_add(1'b1, REG_COMMIT, 32'h1);
    transfer_add(1'b0, REG_STATUS, '0);
    ahb_run();
    if (transfer_rdata[1][STATUS_COMMIT_BUSY] !== 1'b1) fail("STATUS.commit busy low right after the COMMIT write");
    busy_cycles = 0;
    do begin
      ahb_read(REG_STATUS, value);
      busy_cycles += 2;
      if (busy_cycles > 800) abandon("commit never acknowledged");
    end while (value[STATUS_COMMIT_BUSY] === 1'b1);
    $display("commit acknowledged within %0d hclk cycles", busy_cycles + 2);
    ahb_expect(REG_IRQ_STATUS, 32'hF, 32'h8, "IRQ_STATUS after a commit");
    repeat (4) @(negedge hclk);
    if (irq !== 1'b0) fail("irq high with every event disabled");
    ahb_write(REG_CONTROL, 32'h8);
    repeat (4) @(negedge hclk);
    if (irq !== 1'b1) fail("irq low with configuration loaded set and enabled");
    ahb_write(REG_IRQ_STATUS, 32'h7);
    ahb_expect(REG_IRQ_STATUS, 32'hF, 32'h8, "IRQ_STATUS after clearing other bits");
    ahb_write(REG_IRQ_STATUS, 32'h8);
    ahb_expect(REG_IRQ_STATUS, 32'hF, 32'h0, "IRQ_STATUS after clearing");
    repeat (4) @(negedge hclk);
    if (irq !== 1'b0) fail("irq high after IRQ_STATUS was cleared");
    ahb_write(REG_CONTROL, 32'h0);

    // Pixel-domain registers during pix_rst_n
    check_registers_in_pixel_reset();

    // A beat outside any swath
    @(negedge pix_clk);
    s_axis_tdata  = 8'h0F;
    s_axis_tlast  = 1'b0;
    s_axis_tuser  = 2'b00;
    s_axis_tvalid = 1'b1;
    while (s_axis_tready !== 1'b1) @(negedge pix_clk);
    @(negedge pix_clk);
    s_axis_tvalid = 1'b0;
    wait_snapshot();
    ahb_expect(REG_STATUS, 32'hF, 32'h8, "STATUS.frame error after a beat outside a swath");
    check_counters("after a beat outside a swath", 0, 0, 0, 1'b0);
  endtask

  // A beat outside any swath, then the first-beat mark of the next line,
  // which opens a swath
  task automatic swath_after_stray_beat();
    @(negedge pix_clk);
    s_axis_tdata  = 8'h00;
    s_axis_tlast  = 1'b0;
    s_axis_tuser  = 2'b00;
    s_axis_tvalid = 1'b1;
    while (s_axis_tready !== 1'b1) @(negedge pix_clk);
    for (int b = 0; b < LINE_BEATS; b++) begin
      @(negedge pix_clk);
      s_axis_tdata  = 8'h00;
      s_axis_tlast  = (b == LINE_BEATS - 1);
      s_axis_tuser  = {1'b0, b == 0};
      s_axis_tvalid = 1'b1;
      while (s_axis_tready !== 1'b1) @(negedge pix_clk);
    end
    @(negedge pix_clk);
    s_axis_tvalid = 1'b0;
    wait_snapshot();
    ahb_expect(REG_STATUS, 32'hF, 32'hC, "STATUS after a first-beat mark that follows a beat outside a swath");
    ahb_expect(REG_SWATH, 32'hFFFF_FFFF, 32'h0001_0000, "SWATH after one line of a swath that follows a beat outside a swath");
  endtask

  // ==========================================================================
  // First snapshot after hresetn
  // ==========================================================================
  // A bare swath of 24 lines streams from a pixel reset. From 1,000 cycles
  // after its first beat, hresetn alone is asserted for 600 to 1,500 pix_clk
  // cycles at a random phase, as often as the swath allows, and SWATH is read
  // back to back from the first hclk cycle after each release. Until the
  // first snapshot arrives, within 16 hclk cycles, a read returns the reset
  // value. Every later read returns a line count that was current within the
  // status age bound of its sample edge, and never the reset value again.
  // The line count moves on at the pix_clk edge after the one that takes a
  // line's last beat, so a count from before the reset is far older than
  // the bound.
  localparam int SNAPSHOT_LINES  = 24;
  localparam int SNAPSHOT_START  = 1000;
  localparam int SNAPSHOT_READS  = 40;
  localparam int FABRIC_LONGEST  = 1500;
  localparam int FABRIC_SHORTEST = 600;
  localparam int FIRST_SNAPSHOT  = 16;

  int snapshot_rounds       = 0;
  int snapshot_first_latest = 0;

  function automatic void bare_case(input int lines);
    case_swaths         = 1;
    case_records        = 0;
    case_beats          = lines * LINE_BEATS;
    swath_lines[0]      = lines;
    swath_first_beat[0] = 0;
    swath_first_beat[1] = case_beats;
    for (int b = 0; b < case_beats; b++) begin
      logic [11:0] word;
      word     = '0;
      word[8]  = (b % LINE_BEATS == LINE_BEATS - 1);
      word[9]  = (b == 0);
      word[10] = (b == case_beats - 1);
      beats[b] = word;
    end
  endfunction

  // Time at which the SWATH line count of the swath leaves the given count,
  // or -1 while that line is not yet taken
  function automatic real count_leaves_ns(input int swath, input int count);
    int key;
    key = line_key(swath, count);
    if (!line_end_cycle.exists(key)) return -1.0;
    return (real'(line_end_cycle[key]) + 1.5) * pix_period;
  endfunction

  task automatic snapshot_reads(input int round, input int reset_cycles);
    int          reads;
    int          first_edge;
    int          lines;
    real         sample;
    real         left;
    real         bound;
    logic [31:0] data;
    string       what;

    bound      = status_age_bound();
    what       = $sformatf("SWATH after hresetn of %0d pix_clk cycles, round %0d", reset_cycles, round);
    reads      = 0;
    first_edge = -1;
    @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = REG_SWATH;
    hwrite = 1'b0;
    hsize  = 3'd2;
    hwdata = 32'hDEAD_BEEF;
    @(negedge hclk);
    while (reads < SNAPSHOT_READS) begin
      if (hreadyout === 1'b1) begin
        data   = hrdata;
        sample = $realtime + HCLK_PERIOD / 2.0;
        reads++;
        if (hresp !== 1'b0) fail($sformatf("%s: ERROR response", what));
        if (data === 32'h0) begin
          if (first_edge >= 0) fail($sformatf("%s: read sampled at hclk edge %0d after the release gives the reset value after a snapshot", what, fabric_edges + 1));
        end else begin
          if (first_edge < 0) first_edge = fabric_edges + 1;
          lines = int'(data[31:16]);
          left  = count_leaves_ns(current_dut_swath, lines);
          if (data[15:0] !== 16'(current_dut_swath & 255)) begin
            fail($sformatf("%s: reads %08h in swath %0d", what, data, current_dut_swath));
          end else if (left >= 0.0 && sample - left > bound) begin
            fail($sformatf("%s: read sampled at hclk edge %0d after the release gives %0d lines, %0.3f ns after the count moved on, bound %0.3f ns",
                           what, fabric_edges + 1, lines, sample - left, bound));
          end else if (lines > 0 && (count_leaves_ns(current_dut_swath, lines - 1) < 0.0 || count_leaves_ns(current_dut_swath, lines - 1) >= sample)) begin
            fail($sformatf("%s: reads %0d lines before the block took them", what, lines));
          end
        end
      end
      @(negedge hclk);
    end
    hsel   = 1'b0;
    htrans = 2'b00;
    haddr  = 12'hFFC;
    // The copy loads two edges before the read that returns it is sampled
    if (first_edge < 0) begin
      fail($sformatf("%s: no snapshot in %0d reads", what, SNAPSHOT_READS));
    end else if (first_edge - 2 > FIRST_SNAPSHOT) begin
      fail($sformatf("%s: first read with a snapshot sampled at hclk edge %0d after the release, copy later than edge %0d",
                     what, first_edge, FIRST_SNAPSHOT));
    end else begin
      $display("first snapshot: hresetn of %0d pix_clk cycles, first read with a snapshot sampled at hclk edge %0d after the release",
               reset_cycles, first_edge);
      if (first_edge > snapshot_first_latest) snapshot_first_latest = first_edge;
    end
  endtask

  task automatic first_snapshot_after_fabric_reset();
    int length;

    reset_assert(1'b1, 1'b0);
    reset_release();
    wait_ready_after_reset();
    latency_check = 1'b0;
    bare_case(SNAPSHOT_LINES);
    plan_whole_case(0);
    snapshot_rounds       = 0;
    snapshot_first_latest = 0;
    fork
      stream(0);
      begin
        wait (dut_swath_count >= 1);
        wait_pix(SNAPSHOT_START);
        while (lines_in_swath < SNAPSHOT_LINES - 4) begin
          length = $urandom_range(FABRIC_LONGEST, FABRIC_SHORTEST);
          #(real'($urandom_range(999)) / 100.0);
          reset_assert(1'b0, 1'b1);
          wait_pix(length);
          #(real'($urandom_range(850)) / 100.0);
          hresetn = 1'b1;
          snapshot_reads(snapshot_rounds, length);
          snapshot_rounds++;
          wait_pix($urandom_range(200, 20));
        end
      end
    join
    $display("first snapshot: %0d rounds, latest first read sampled at hclk edge %0d after the release", snapshot_rounds, snapshot_first_latest);
  endtask

  // ==========================================================================
  // Status age case
  // ==========================================================================
  // STATUS is read in every hclk cycle. Each round resets the pixel domain
  // alone and sends one beat outside any swath after a varied wait. The
  // reset start steps through the hclk phase, so the rounds meet the status
  // handshake at many phases of the two clocks. No read may show the
  // pixel-domain reset flag with the frame error of the round before.
  localparam int AGE_ROUNDS         = 128;

  bit  age_reading      = 1'b0;
  bit  age_reader_done  = 1'b0;
  bit  age_seen         = 1'b0;
  real age_release_ns   = 0.0;
  real age_set_ns       = -1.0;
  real age_bound_ns     = 0.0;
  real age_oldest_ns    = 0.0;
  int  age_judged_reads = 0;
  int  age_mixed_reads  = 0;

  // 8 hclk cycles, and twice the whole hclk cycles next above 3 pix_clk cycles
  function automatic real status_age_bound();
    int leg_cycles;
    leg_cycles = int'($floor(3.0 * pix_period / HCLK_PERIOD)) + 1;
    return real'(8 + 2 * leg_cycles) * HCLK_PERIOD;
  endfunction

  // A read sampled at sample_ns. Until the frame error shows, its age is
  // counted from the pix_clk edge that set the bit, because the snapshot
  // it returns was taken at that edge or before.
  function automatic void age_judge(input real sample_ns, input logic [31:0] data);
    real age;

    if ($isunknown(data[STATUS_FRAME_ERROR])) begin
      fail("status age: STATUS.frame error unknown");
      return;
    end
    if (sample_ns <= age_release_ns) return;
    if (age_set_ns < 0.0 || sample_ns <= age_set_ns) begin
      if (data[STATUS_FRAME_ERROR]) fail("status age: STATUS.frame error set before the beat that sets it");
      return;
    end
    if (age_seen) return;
    if (data[STATUS_FRAME_ERROR]) begin
      age_seen = 1'b1;
      return;
    end

    age = sample_ns - age_set_ns;
    age_judged_reads++;
    if (age > age_oldest_ns) age_oldest_ns = age;
    if (age > age_bound_ns) fail($sformatf("status age: read of STATUS %0.3f ns after the frame error was set still returns the snapshot before, bound %0.3f ns",
                                           age, age_bound_ns));
  endfunction

  // Reads of STATUS back to back. At a falling edge of hclk the read
  // addressed one cycle earlier is in its data phase, and the master samples
  // hrdata at the coming rising edge.
  task automatic age_reads();
    @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = REG_STATUS;
    hwrite = 1'b0;
    hsize  = 3'd2;
    hwdata = 32'hDEAD_BEEF;
    @(negedge hclk);
    while (age_reading) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0) fail("status age: wait state or ERROR on a STATUS read");
      check_status_mix(hrdata, "status age", age_mixed_reads);
      age_judge($realtime + HCLK_PERIOD / 2.0, hrdata);
      @(negedge hclk);
    end

    hsel   = 1'b0;
    htrans = 2'b00;
    haddr  = 12'hFFC;
    @(negedge hclk);
    age_reader_done = 1'b1;
  endtask

  task automatic run_status_age();
    int seen_rounds;

    power_on();
    age_bound_ns  = status_age_bound();
    age_oldest_ns = 0.0;
    seen_rounds   = 0;
    age_reading   = 1'b1;
    fork
      age_reads();
    join_none

    for (int round = 0; round < AGE_ROUNDS; round++) begin
      // Pixel reset, started at a stepped hclk phase
      @(negedge hclk);
      #(real'((round * 37) % 100) / 10.0);
      reset_assert(1'b1, 1'b0);
      reset_release();
      age_release_ns = $realtime;
      age_set_ns     = -1.0;
      age_seen       = 1'b0;
      wait_ready_after_reset();
      wait_pix((round * 5) % 13);

      // Beat outside any swath: taken at the coming rising edge, frame error
      // set at the one after
      s_axis_tdata  = 8'h00;
      s_axis_tlast  = 1'b0;
      s_axis_tuser  = 2'b00;
      s_axis_tvalid = 1'b1;
      while (s_axis_tready !== 1'b1) @(negedge pix_clk);
      age_set_ns = $realtime + 1.5 * pix_period;
      @(negedge pix_clk);
      s_axis_tvalid = 1'b0;

      // A window of fixed length, so that every design under test meets the
      // same phases in every round
      while ($realtime < age_set_ns + age_bound_ns + 4.0 * HCLK_PERIOD) @(negedge hclk);
      if (age_seen) seen_rounds++;
      else fail($sformatf("status age: round %0d, STATUS.frame error not read within %0.3f ns", round, age_bound_ns + 4.0 * HCLK_PERIOD));
    end

    age_reading = 1'b0;
    wait (age_reader_done);
    $display("status age: %0d of %0d rounds read back, %0d reads judged, oldest %0.3f ns, bound %0.3f ns",
             seen_rounds, AGE_ROUNDS, age_judged_reads, age_oldest_ns, age_bound_ns);
    if (age_mixed_reads > 0) $display("status age: %0d reads with the pixel domain in reset and frame error", age_mixed_reads);
    $display("FIGURE status_age_ps %0d", longint'(age_oldest_ns * 1000.0));
  endtask

  // ==========================================================================
  // Memory BIST run
  // ==========================================================================
  task automatic bist_start();
    logic [31:0] status;
    int          polls;
    ahb_write(REG_BIST_CONTROL, 32'h1);
    polls = 0;
    do begin
      ahb_read(REG_BIST_STATUS, status);
      polls++;
      if (polls > 100) abandon($sformatf("BIST never reported busy, BIST_STATUS %08h", status));
    end while (status[BIST_BUSY] !== 1'b1);
  endtask

  task automatic bist_wait_done(output logic [31:0] status, output longint busy_last_cycle);
    int polls;
    polls           = 0;
    busy_last_cycle = pix_cycle;
    do begin
      ahb_read(REG_BIST_STATUS, status);
      if (status[BIST_BUSY] === 1'b1) busy_last_cycle = pix_cycle;
      polls++;
      if (polls > 20000) abandon("BIST never finished");
    end while (status[BIST_BUSY] === 1'b1);
  endtask

  // One line per SRAM from the failing map, numbered as the specification
  // numbers them
  function automatic string sram_name(input int number);
    if (number < stages) return $sformatf("g_stage[%0d].u_thin.u_ram", number);
    if (number == stages) return "u_classifier.u_ram";
    if (number == stages + 1) return "u_graph.u_label_ram";
    return "u_graph.u_record_ram";
  endfunction

  function automatic void report_bist(input logic [31:0] status);
    $display("bist: BIST_STATUS %08h", status);
    for (int n = 0; n <= stages + 2; n++) begin
      $display("bist: SRAM %0d %s %s", n, sram_name(n), (status[16 + n] === 1'b0) ? "pass" : "FAIL");
    end
  endfunction

  task automatic expect_bist_refused(input string what);
    logic [31:0] status;
    ahb_write(REG_BIST_CONTROL, 32'h1);
    wait_snapshot();
    ahb_read(REG_BIST_STATUS, status);
    if (status[BIST_REFUSED] !== 1'b1 || status[BIST_BUSY] !== 1'b0) fail($sformatf("BIST_STATUS %08h after a request %s", status, what));
  endtask

  task automatic run_bist();
    logic [31:0] status;
    longint      busy_last;
    longint      started;

    power_on();
    load_case("smoke");
    commit_limits(case_limits(0));
    ahb_write(REG_CONTROL, 32'h4);

    // BIST while idle, with a swath offered during it and a second request.
    // The swath then reads memories that hold test patterns.
    started = pix_cycle;
    bist_start();
    latency_check = 1'b1;
    plan_whole_case(0);
    fork
      stream(0);
      begin
        ahb_write(REG_BIST_CONTROL, 32'h1);
        bist_wait_done(status, busy_last);
        $display("BIST took about %0d pixel cycles", busy_last - started);
        report_bist(status);
        if (status !== 32'h0000_0006) fail($sformatf("BIST_STATUS %08h after BIST, 00000006 expected", status));
        ahb_expect(REG_IRQ_STATUS, 32'h4, 32'h4, "IRQ_STATUS after BIST");
        if (irq !== 1'b1) fail("irq low with BIST done enabled");
        ahb_write(REG_IRQ_STATUS, 32'h4);

        // Refused inside the swath
        wait_lines(10);
        expect_bist_refused("inside a swath");
      end
    join

    // A snapshot is at most about 40 pixel cycles old
    if (first_accept_cycle <= busy_last - 40) fail("a beat was taken while BIST ran");
    if (stall_cycles[0] != 0) fail($sformatf("the swath stalled %0d cycles around a refused BIST", stall_cycles[0]));

    // Refused behind the last beat, while branches are still open
    expect_bist_refused("behind the last beat");
    wait_closure();
    check_records("smoke after BIST", 1'b0);
    check_counters("smoke after BIST", case_records, 0, case_branches(), 1'b0);

    // pix_rst_n during BIST
    bist_start();
    wait_pix(300);
    reset_assert(1'b1, 1'b0);
    reset_release();
    wait_ready_after_reset();
    wait_snapshot();
    ahb_expect(REG_BIST_STATUS, 32'hFFFF_FFFF, BIST_NOT_RUN, "BIST_STATUS after pix_rst_n cut BIST short");

    // BIST runs again
    bist_start();
    bist_wait_done(status, busy_last);
    report_bist(status);
    if (status !== 32'h0000_0006) fail($sformatf("BIST_STATUS %08h after the second BIST", status));

    bist_requests_met_by_resets();
  endtask

  // ==========================================================================
  // BIST requests met by a reset
  // ==========================================================================
  // A request written 0 to 3 hclk cycles after pix_rst_n falls, or in the
  // first hclk cycle after it rises, before the fabric side sees the release,
  // must end as refused or in a run. Each round cuts the run of the round
  // before with its pixel reset, and the last round waits for the run to end.
  // A request that hresetn cuts short must not start a BIST. The pixel side
  // takes a request at its second pix_clk edge after the request rises, which
  // is no earlier than the hclk edge that ends the write's data phase. The
  // hresetn rounds assert hresetn 1 ns after the first pix_clk edge that
  // follows that hclk edge, in three rounds at random phases.
  localparam int BIST_WAIT_CYCLES  = 20000;
  localparam int BIST_RESET_ROUNDS = 6;
  localparam int BIST_CUT_ROUNDS   = 3;

  // Polls BIST_STATUS until the request is refused, runs or, with to_end,
  // is done
  task automatic bist_outcome(input string what, input bit to_end, output bit ended);
    logic [31:0] status;
    longint      start;

    start = pix_cycle;
    ended = 1'b0;
    do begin
      ahb_read(REG_BIST_STATUS, status);
      if (status === 32'h0000_0018) ended = 1'b1;
      if (status[BIST_BUSY] === 1'b1 && !to_end) ended = 1'b1;
      if (status === 32'h0000_0006) ended = 1'b1;
    end while (!ended && pix_cycle < start + BIST_WAIT_CYCLES);
    if (!ended) begin
      fail($sformatf("%s: BIST_STATUS %08h for %0d pix_clk cycles, refused (00000018) or a run (busy, then 00000006) expected",
                     what, status, BIST_WAIT_CYCLES));
    end else begin
      $display("%s: BIST_STATUS %08h", what, status);
    end
  endtask

  task automatic bist_request_in_pixel_reset(input int round, output bit ended);
    string what;
    int    delay;
    bit    after_release;

    after_release = (round >= 4);
    delay         = after_release ? 0 : round;
    if (after_release) what = $sformatf("BIST request in the first hclk cycle after pix_rst_n, round %0d", round);
    else what = $sformatf("BIST request %0d hclk cycles into pix_rst_n", delay);
    @(negedge hclk);
    #(real'($urandom_range(990)) / 100.0);
    reset_assert(1'b1, 1'b0);

    // Release early in an hclk cycle, so that the write's data phase ends
    // before the fabric side sees the release
    if (after_release) begin
      #(reset_length);
      @(posedge hclk);
      #(1.0 + real'($urandom_range(300)) / 100.0);
      pix_rst_n = 1'b1;
    end
    repeat (delay) @(negedge hclk);
    transfer_count = 0;
    transfer_add(1'b1, REG_BIST_CONTROL, 32'h1);
    ahb_run();
    check_okay(0, what);
    if (!after_release) reset_release();
    bist_outcome(what, round == BIST_RESET_ROUNDS - 1, ended);
  endtask

  task automatic bist_request_cut_by_fabric_reset(input int round, output bit kept);
    logic [31:0] status_before;
    logic [31:0] status_after;
    real         offset;

    ahb_read(REG_BIST_STATUS, status_before);
    repeat ($urandom_range(6, 1)) @(negedge hclk);
    ahb_write(REG_BIST_CONTROL, 32'h1);
    @(posedge hclk);
    offset = $realtime;
    @(posedge pix_clk);
    offset = $realtime - offset;
    #(1.0);
    reset_assert(1'b0, 1'b1);
    reset_release_on_hclk();
    #(2000.0);
    ahb_read(REG_BIST_STATUS, status_after);
    kept = (status_after === status_before);
    if (!kept) begin
      fail($sformatf("BIST request cut by hresetn, round %0d, 1 ns after the first pix_clk edge, %0.3f ns after the data phase: BIST_STATUS %08h, %08h before",
                     round, offset, status_after, status_before));
    end else begin
      $display("BIST request cut by hresetn, round %0d, 1 ns after the first pix_clk edge, %0.3f ns after the data phase: BIST_STATUS %08h",
               round, offset, status_after);
    end
  endtask

  task automatic bist_requests_met_by_resets();
    bit ended;
    bit kept;

    for (int round = 0; round < BIST_RESET_ROUNDS; round++) begin
      bist_request_in_pixel_reset(round, ended);
      if (!ended) break;
    end
    for (int round = 0; round < BIST_CUT_ROUNDS; round++) begin
      bist_request_cut_by_fabric_reset(round, kept);
      if (!kept) return;
    end
  endtask

  // ==========================================================================
  // BIST request cut by hresetn in capture mode
  // ==========================================================================
  // In the test modes hresetn reaches its registers from the pin, past the
  // synchronizers, and needs no clock. Of the test_clk edges after the write
  // returns, the first ends its data phase and sets the pending flag, and the
  // second raises the BIST request. test_clk is then held low through
  // hresetn, which lasts the minimum length with pix_clk and hclk running at
  // their pins. Only the reset itself can therefore clear the request before
  // the pixel side's synchronizer samples it at the first edge after the
  // restart. A request taken there is refused in capture mode, which
  // BIST_STATUS shows.
  localparam int CAPTURE_SETTLE_CYCLES = 40;
  localparam int CAPTURE_AFTER_CYCLES  = 300;

  task automatic bist_request_cut_in_capture();
    logic [31:0] status_before;
    logic [31:0] status_after;
    string       what;

    what = "BIST request cut by hresetn in capture mode, test_clk stopped after the request edge";

    // test_clk from hclk, switched while both are low
    test_clock_on = 1'b0;
    #(TEST_PERIOD + 1.0);
    @(negedge hclk);
    test_clock_from_hclk = 1'b1;
    repeat (CAPTURE_SETTLE_CYCLES) @(negedge test_clk);
    ahb_read(REG_BIST_STATUS, status_before);
    if (status_before !== BIST_NOT_RUN) fail($sformatf("%s: BIST_STATUS %08h before the write, %08h expected after pix_rst_n", what, status_before, BIST_NOT_RUN));

    ahb_write(REG_BIST_CONTROL, 32'h1);
    repeat (2) @(posedge test_clk);
    @(negedge test_clk);
    test_clock_from_hclk = 1'b0;

    #(1.0);
    reset_assert(1'b0, 1'b1);
    reset_release();
    @(negedge hclk);
    test_clock_from_hclk = 1'b1;
    repeat (CAPTURE_AFTER_CYCLES) @(negedge test_clk);
    ahb_read(REG_BIST_STATUS, status_after);
    if (status_after !== status_before) begin
      fail($sformatf("%s: BIST_STATUS %08h, %08h before", what, status_after, status_before));
    end else begin
      $display("%s: BIST_STATUS %08h", what, status_after);
    end

    // test_clk free again
    @(negedge test_clk);
    test_clock_from_hclk = 1'b0;
    test_clock_on        = 1'b1;
  endtask

  // ==========================================================================
  // Scan shift run
  // ==========================================================================
  task automatic run_shift();
    test_clock_on = 1'b1;
    power_on();

    // Both resets in capture mode, where they bypass the synchronizers
    ahb_write(REG_CONTROL, 32'h8);
    ahb_write(REG_COMMIT, 32'h1);
    wait_commit_done("commit before capture");
    repeat (4) @(negedge hclk);
    if (irq !== 1'b1) fail("irq low with configuration loaded set and enabled");
    @(negedge test_clk);
    test_mode = 1'b1;
    repeat (4) @(negedge test_clk);
    reset_assert(1'b1, 1'b1);
    #(1.0);
    if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) fail("pix_rst_n in capture mode leaves s_axis_tready or m_axis_tvalid high");
    if (irq !== 1'b0) fail("hresetn in capture mode leaves irq high");
    reset_release();
    bist_request_cut_in_capture();
    repeat (4) @(negedge test_clk);
    test_mode = 1'b0;
    reset_assert(1'b1, 1'b1);
    reset_release_on_hclk();
    wait_ready_after_reset();

    // Scan shift with random fill
    @(negedge test_clk);
    test_mode = 1'b1;
    repeat (4) @(negedge test_clk);
    scan_en = 1'b1;
    $display("FIGURE shift_start_ns %0d", longint'($realtime));
    repeat (4000) begin
      @(negedge test_clk);
      scan_in = 8'($urandom);
      if ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid) || $isunknown(hreadyout) || $isunknown(hresp) || $isunknown(irq)) begin
        fail("control output unknown in scan shift");
      end
    end
    $display("FIGURE shift_end_ns %0d", longint'($realtime));
    @(negedge test_clk);
    scan_en = 1'b0;
    scan_in = '0;
    repeat (4) @(negedge test_clk);
    test_mode = 1'b0;

    // Functional again after both resets
    outputs_armed = 1'b0;
    wait_pix(4);
    reset_assert(1'b1, 1'b1);
    reset_release_on_hclk();
    outputs_armed = 1'b1;
    wait_ready_after_reset();
    wait_snapshot();
    check_reset_values("after scan shift", 32'hF, 32'h7);
  endtask

  // ==========================================================================
  // Probe streaming
  // ==========================================================================
  task automatic stream_probes(input int count, input int gap);
    plan_clear();
    for (int i = 0; i < count; i++) plan_add(probe_swath, (i == 0) ? 0 : gap);
    stream(0);
  endtask

  task automatic check_probes_before(input int swath);
    for (int s = 0; s < swath && s < MAX_PROBES; s++) begin
      if (!swath_checked[s]) check_probe_swath(s);
    end
  endtask

  // ==========================================================================
  // Swath run
  // ==========================================================================
  // Swath 1 follows after 64 idle cycles, which may not start a flush, and
  // swath 2 after 100, so that its first beat meets a flush line
  task automatic run_swaths();
    int          field;
    int          long_gap;
    limits_t     staged;
    logic [63:0] records [$];

    power_on();
    load_probe();
    probe_scoreboard = 1'b0;
    commit_limits(case_limits(0));
    latency_check = 1'b1;
    long_gap      = FLUSH_IDLE + 36;
    plan_clear();
    plan_add(0, 0);
    plan_add(1, FLUSH_IDLE);
    plan_add(2, long_gap);

    // COMMIT while a commit is busy. During swath 1 the limits of swath 2
    // are committed with one limit cleared, then the limit is restored and
    // committed again, and swath 2 must use the restored limit.
    field   = -1;
    records = probe_outcome[2];
    for (int f = 0; f < 6; f++) begin
      if (field < 0 && probe_limits[2][f] != 0) begin
        foreach (records[i]) begin
          if (records[i][52] == (f < 3) && records[i][56 + f % 3]) field = f;
        end
      end
    end
    if (field < 0) begin
      fail("no limit of configuration 2 shows in the probe records");
      field = 0;
    end
    staged        = probe_limits[2];
    staged[field] = '0;
    fork
      stream(0);
      begin
        wait (dut_swath_count >= 1);
        commit_limits(probe_limits[1]);
        wait (dut_swath_count >= 2);
        wait_pix(LINE_BEATS);
        write_limits(staged);
        transfer_count = 0;
        transfer_add(1'b1, REG_COMMIT, 32'h1);
        transfer_add(1'b1, limit_address(field), {20'h0, probe_limits[2][field]});
        transfer_add(1'b1, REG_COMMIT, 32'h1);
        transfer_add(1'b0, REG_STATUS, '0);
        ahb_run();
        if (transfer_rdata[3][STATUS_COMMIT_BUSY] !== 1'b1) fail("STATUS.commit busy low after two COMMIT writes");
        wait_commit_done("second commit");
      end
    join
    $display("first beat after a gap of %0d waited %0d cycles, after %0d waited %0d",
             FLUSH_IDLE, first_beat_wait[1], long_gap, first_beat_wait[2]);
    if (first_beat_wait[1] != 0) fail($sformatf("first beat after a gap of %0d waited %0d cycles", FLUSH_IDLE, first_beat_wait[1]));
    if (first_beat_wait[2] < 1 || first_beat_wait[2] > LINE_BEATS) begin
      fail($sformatf("first beat during a flush line waited %0d cycles, 1 to %0d expected", first_beat_wait[2], LINE_BEATS));
    end
    for (int s = 0; s < 3; s++) begin
      if (stall_cycles[s] != 0) fail($sformatf("swath %0d stalled %0d cycles after its first beat", s, stall_cycles[s]));
    end

    wait_closure();
    check_records("three swaths with their own limits", 1'b0);
    check_counters("swaths and gaps", received_total - received_at_pix_reset, 0, (probe_branches < 0) ? -1 : 3 * probe_branches, 1'b0);
    pixel_reset_in_line();
  endtask

  // ==========================================================================
  // STATUS read in every hclk cycle
  // ==========================================================================
  bit status_watching  = 1'b0;
  bit status_watch_end = 1'b0;
  int status_reads     = 0;
  int status_in_reset  = 0;
  int status_open      = 0;
  int status_mixed     = 0;

  // The pixel-domain reset flag never shows with the swath open or frame
  // error bits of a snapshot. The first such read of a case fails it, and
  // the case reports how many there were.
  function automatic void check_status_mix(input logic [31:0] data, input string what, inout int mixed);
    if (data[STATUS_PIX_RESET] === 1'b1 && data[STATUS_FRAME_ERROR:STATUS_SWATH_OPEN] !== 2'b00) begin
      if (mixed == 0) fail($sformatf("%s: STATUS reads %0h, pixel domain in reset together with swath open or frame error", what, data[3:0]));
      mixed++;
    end
  endfunction

  // Reads back to back while status_watching is set, as the status age case
  // reads them
  task automatic status_watch(input string what);
    status_watch_end = 1'b0;
    status_reads     = 0;
    status_in_reset  = 0;
    status_open      = 0;
    status_mixed     = 0;
    @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = REG_STATUS;
    hwrite = 1'b0;
    hsize  = 3'd2;
    hwdata = 32'hDEAD_BEEF;
    @(negedge hclk);
    while (status_watching) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0) fail($sformatf("%s: wait state or ERROR on a STATUS read", what));
      check_status_mix(hrdata, what, status_mixed);
      status_reads++;
      if (hrdata[STATUS_PIX_RESET] === 1'b1) status_in_reset++;
      if (hrdata[STATUS_SWATH_OPEN] === 1'b1) status_open++;
      @(negedge hclk);
    end
    hsel   = 1'b0;
    htrans = 2'b00;
    haddr  = 12'hFFC;
    @(negedge hclk);
    status_watch_end = 1'b1;
  endtask

  // ==========================================================================
  // Pixel reset in mid-line
  // ==========================================================================
  // Three swaths of 16 lines back to back, a bare one and two with conductor
  // specks that break a minimum width of 2. pix_rst_n cuts the first swath in
  // mid-line, 3,000 to 7,000 cycles after its first beat. The source is not
  // reset: the beat it offers stays offered, and once s_axis_tready rises it
  // offers the rest of the cut swath and then the other two. The block
  // discards the rest of the cut swath and takes the next two whole. STATUS
  // is read in every hclk cycle from before the reset until after the block
  // is ready again.
  localparam int CUT_FIRST = 3000;
  localparam int CUT_LAST  = 7000;
  localparam int CUT_WATCH = 250;

  longint cut_first_beat_cycle = -1;

  // Offers every beat of the case in order. Bookkeeping follows the block's
  // swath count, which restarts at the reset, so only swaths whose first beat
  // is taken after it are expected.
  task automatic stream_past_reset();
    int epoch;
    int beat;
    int swath;
    int position;
    int waited;
    bit pending;
    bit live;

    epoch   = stream_epoch;
    beat    = 0;
    swath   = 0;
    waited  = 0;
    pending = 1'b0;
    live    = 1'b0;
    while (beat < case_beats) begin
      @(negedge pix_clk);
      if (stream_epoch != epoch) begin
        epoch = stream_epoch;
        live  = 1'b0;
      end
      if (!pending) begin
        s_axis_tdata  = beats[beat][7:0];
        s_axis_tlast  = beats[beat][8];
        s_axis_tuser  = beats[beat][10:9];
        s_axis_tvalid = 1'b1;
        pending       = 1'b1;
        waited        = 0;
      end
      if (s_axis_tready === 1'b1) begin
        while (beat >= swath_first_beat[swath + 1]) swath++;
        position = beat - swath_first_beat[swath];
        if (position == 0) begin
          swath_started(swath, waited);
          live = 1'b1;
          if (cut_first_beat_cycle < 0) cut_first_beat_cycle = pix_cycle;
        end
        if (live && position % LINE_BEATS == LINE_BEATS - 1) begin
          line_end_cycle[line_key(current_dut_swath, lines_in_swath)] = pix_cycle;
          last_line_end_cycle = pix_cycle;
          lines_in_swath++;
        end
        pending = 1'b0;
        beat++;
      end else begin
        waited++;
        if (waited == 40 * LINE_BEATS) abandon($sformatf("s_axis_tready low for %0d cycles with a beat offered", waited));
      end
    end
    @(negedge pix_clk);
    s_axis_tvalid = 1'b0;
  endtask

  task automatic pixel_reset_in_line();
    limits_t limits;
    int      cut_cycles;
    int      records;
    int      branches;

    reset_assert(1'b1, 1'b0);
    reset_release();
    wait_ready_after_reset();
    limits    = '0;
    limits[0] = 12'd2;
    image_case_clear();
    shape_clear();
    image_swath(16, limits, 1'b1);
    draw_specks();
    image_swath(16, limits, 1'b1);
    image_swath_again();
    commit_limits(limits);
    cut_cycles = $urandom_range(CUT_LAST, CUT_FIRST);
    if (cut_cycles % LINE_BEATS < 16) cut_cycles += 16;
    cut_first_beat_cycle = -1;
    fork
      stream_past_reset();
      begin
        wait (cut_first_beat_cycle >= 0);
        while (pix_cycle < cut_first_beat_cycle + cut_cycles - CUT_WATCH) @(negedge pix_clk);
        status_watching = 1'b1;
        fork
          status_watch("STATUS around a pixel reset in mid-line");
        join_none
        while (pix_cycle < cut_first_beat_cycle + cut_cycles) @(posedge pix_clk);
        #(real'($urandom_range(3900, 100)) / 1000.0);
        $display("%0.1f ns  pix_rst_n %0d cycles after the first beat, at beat %0d of line %0d",
                 $realtime, cut_cycles, cut_cycles % LINE_BEATS, cut_cycles / LINE_BEATS);
        reset_assert(1'b1, 1'b0);
        reset_release();
        wait_ready_after_reset();
        wait_pix(CUT_WATCH);
        status_watching = 1'b0;
        wait (status_watch_end);
      end
    join
    $display("STATUS around the pixel reset: %0d reads, %0d with the swath open, %0d with the pixel domain in reset, %0d with both or with frame error",
             status_reads, status_open, status_in_reset, status_mixed);
    if (status_open == 0 || status_in_reset == 0) fail("STATUS around the pixel reset: the swath open or the reset never read");
    records  = expected_q.size();
    branches = image_branches[1] + image_branches[2];
    wait_closure();
    check_records("swaths after a pixel reset in mid-line", 1'b0);
    check_counters("swaths after a pixel reset in mid-line", records, 0, branches, 1'b0);
    ahb_expect(REG_STATUS, 32'hF, 32'h8, "STATUS after the swaths that follow a pixel reset in mid-line");
  endtask

  // ==========================================================================
  // Reset run
  // ==========================================================================
  localparam int RESET_PIX    = 1;
  localparam int RESET_FABRIC = 2;
  localparam int RESET_BOTH   = 3;

  localparam int SHORT_GAP          = 8;
  localparam int FABRIC_STEPS_SWATH = 5;

  int  sweep_type  [$];
  real sweep_delay [$];
  int  sweep_count = 0;

  // A step needs the records of the swath before complete and time left in
  // this swath. A pix_rst_n step also needs this swath's limits known. It
  // cuts the first swath after a pix_rst_n only at power-on, because that
  // swath must be checked whole.
  task automatic wait_step_point(input bit need_certain);
    forever begin
      @(negedge pix_clk);
      if (current_dut_swath >= 0 && current_dut_swath < MAX_PROBES
          && current_dut_swath > last_step_swath
          && lines_in_swath >= 2
          && lines_in_swath <= current_swath_lines - 3) begin
        if (current_dut_swath == 0) begin
          if (!need_certain || (first_epoch && lines_in_swath >= current_swath_lines / 2)) break;
        end else if (swath_end_cycle[current_dut_swath - 1] >= 0
                     && pix_cycle >= swath_end_cycle[current_dut_swath - 1] + record_latency + 16
                     && (!need_certain || !swath_fabric_step[current_dut_swath - 1])) begin
          break;
        end
      end
    end
  endtask

  function automatic int pick_target(input int avoid_first, input int avoid_second, input int turn);
    for (int i = 0; i < 4; i++) begin
      if ((turn + i) % 4 != avoid_first && (turn + i) % 4 != avoid_second) return (turn + i) % 4;
    end
    return 0;
  endfunction

  // Accesses from the first or second cycle after hresetn rises. The first
  // transfer is held with wait states until the slave leaves reset, two
  // cycles after the rise, and is then served. It completes no earlier than
  // the third rising edge of hclk after the rise, and within two wait
  // states. The opening pair rotates between a read and a write first, and
  // a byte write that gets an ERROR. Limits are not written, because the
  // fresh copy after both resets carries their reset values.
  localparam int HELD_WAITS_MAX = 2;

  int first_cycle_turn = 0;

  task automatic first_cycle_access(input string what);
    int          start_delay;
    int          held_waits;
    logic [31:0] control;
    bit          checked  [MAX_TRANSFERS];
    logic [31:0] expected [MAX_TRANSFERS];
    logic [31:0] mask     [MAX_TRANSFERS];

    transfer_count = 0;
    control        = 32'h5;
    case (first_cycle_turn % 3)
      0: begin
        transfer_add(1'b1, REG_CONTROL, 32'h5);
        transfer_add(1'b0, REG_ID, '0);
      end
      1: begin
        transfer_add(1'b0, REG_ID, '0);
        transfer_add(1'b1, REG_CONTROL, 32'h5);
      end
      default: begin
        transfer_add(1'b1, REG_CONTROL, 32'h5, 3'd0);
        transfer_add(1'b0, REG_ID, '0);
        control = 32'h0;
      end
    endcase
    start_delay = (first_cycle_turn / 3) % 2;
    first_cycle_turn++;
    transfer_add(1'b0, REG_CONTROL, '0);
    transfer_add(1'b0, REG_ID, '0);
    transfer_add(1'b1, REG_CONTROL, 32'hA);
    transfer_add(1'b0, REG_CONTROL, '0);
    transfer_add(1'b0, REG_COND_WIDTH, '0);
    transfer_add(1'b0, REG_COND_SPUR, '0);
    transfer_add(1'b0, REG_IRQ_STATUS, '0);
    transfer_add(1'b1, REG_CONTROL, 32'h0);
    for (int i = 0; i < transfer_count; i++) begin
      checked[i]  = !transfer_write[i];
      expected[i] = (transfer_address[i] == REG_ID) ? id_value : 32'h0;
      mask[i]     = 32'hFFFF_FFFF;
    end
    expected[2] = control;
    expected[5] = 32'hA;

    // The configuration-loaded bit may already be set by the fresh copy or
    // by the acknowledge of a commit that the reset met
    mask[8] = 32'hFFFF_FFF7;

    repeat (start_delay) @(negedge hclk);
    ahb_run(1'b1);

    // Held transfer
    held_waits = transfer_waits[0] - (transfer_early_error[0] ? 1 : 0);
    if (held_waits < 1 || held_waits > HELD_WAITS_MAX) begin
      fail($sformatf("%s: transfer at %03h started in cycle %0d after the release got %0d wait states, 1 to %0d expected",
                     what, transfer_address[0], start_delay + 1, held_waits, HELD_WAITS_MAX));
    end
    if (transfer_size[0] == 3'd2) begin
      if (transfer_error[0] || transfer_early_error[0]) fail($sformatf("%s: held transfer at %03h got an ERROR", what, transfer_address[0]));
    end else if (!transfer_error[0] || !transfer_early_error[0]) begin
      fail($sformatf("%s: held byte write got no two-cycle ERROR", what));
    end

    // Transfers behind it see a slave out of reset
    for (int i = 0; i < transfer_count; i++) begin
      if (i > 0) check_okay(i, $sformatf("%s, transfer %0d", what, i + 1));
      if (checked[i] && (transfer_rdata[i] & mask[i]) !== expected[i]) begin
        fail($sformatf("%s: %03h read as transfer %0d after the release gives %08h, %08h expected",
                       what, transfer_address[i], i + 1, transfer_rdata[i], expected[i]));
      end
    end
  endtask

  // hresetn asserted again while a transfer from the first or second cycle
  // after its release is held, in the first or second cycle after that
  // transfer's address phase, just after the rising edge or at the falling
  // edge. The master drives IDLE from the assertion, so the held transfer is
  // dropped. The first transfers after the next release are served.
  task automatic held_transfer_reset(input int start_cycle, input int reset_cycle, input bit falling, input bit write);
    string       what;
    string       kind;
    string       phase;
    int          held_waits;
    logic [31:0] control;
    logic [31:0] expected [5];

    kind  = write ? "write" : "read";
    phase = falling ? "at its falling edge" : "1 ns after its rising edge";
    what  = $sformatf("%s started in cycle %0d after the hresetn release, hresetn again in cycle %0d after the address phase %s",
                      kind, start_cycle, reset_cycle, phase);
    control = write ? 32'h5 : 32'hA;

    // hresetn alone at the minimum length
    reset_assert(1'b0, 1'b1);
    reset_release_on_hclk();
    fabric_reset_case = what;

    // Address phase
    repeat (start_cycle - 1) @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = write ? REG_COND_SPUR : REG_ID;
    hwrite = write;
    hsize  = 3'd2;

    // Data phase from the next rising edge
    #(0.5 * HCLK_PERIOD + 1.0);
    hsel   = 1'b0;
    htrans = 2'b00;
    haddr  = 12'hFFC;
    hwrite = 1'b0;
    hwdata = write ? 32'h0000_0ABC : 32'hDEAD_BEEF;
    #(real'(reset_cycle - 1) * HCLK_PERIOD + (falling ? 0.5 * HCLK_PERIOD - 1.0 : 0.0));

    // Reassertion, with the master idle
    reset_assert(1'b0, 1'b1);
    hwdata = 32'hDEAD_BEEF;
    reset_release_on_hclk();

    // First transfers after the release
    transfer_count = 0;
    transfer_add(1'b1, REG_CONTROL, control);
    transfer_add(1'b0, REG_CONTROL, '0);
    transfer_add(1'b0, REG_ID, '0);
    transfer_add(1'b0, REG_COND_SPUR, '0);
    transfer_add(1'b1, REG_CONTROL, 32'h0);
    expected = '{32'h0, control, id_value, 32'h0, 32'h0};
    ahb_run(1'b1);
    fabric_reset_case = "";

    held_waits = transfer_waits[0];
    if (transfer_error[0] || held_waits < 1 || held_waits > HELD_WAITS_MAX) begin
      fail($sformatf("%s: CONTROL write in the first cycle after the next release got error %0b and %0d wait states, OKAY after 1 to %0d expected",
                     what, transfer_error[0], held_waits, HELD_WAITS_MAX));
    end
    for (int i = 1; i < transfer_count; i++) begin
      check_okay(i, $sformatf("%s, transfer %0d after the next release", what, i + 1));
      if (!transfer_write[i] && transfer_rdata[i] !== expected[i]) begin
        fail($sformatf("%s: %03h read as transfer %0d after the next release gives %08h, %08h expected",
                       what, transfer_address[i], i + 1, transfer_rdata[i], expected[i]));
      end
    end
  endtask

  // A commit of the target configuration, and hresetn after the delay.
  // Every other hresetn is released on an hclk edge and met by accesses from
  // its first cycle, the others end at the minimum length.
  task automatic commit_then_fabric_reset(input int swath, input int shown, input int target, input real delay);
    logic [31:0] value;

    $display("%0.1f ns  hresetn %0.1f ns after COMMIT in swath %0d, configuration %0d to %0d",
             $realtime, delay, swath, shown, target);
    write_limits(probe_limits[target]);
    ahb_write(REG_COMMIT, 32'h1);
    #(delay);
    sweep_count++;
    reset_assert(1'b0, 1'b1);
    if (sweep_count % 2 == 0) begin
      reset_release_on_hclk();
      first_cycle_access("after hresetn");
    end else begin
      reset_release();
    end
    wait_snapshot();
    ahb_read(REG_RECORDS, value);
    if (int'(value[15:0]) > received_total - received_at_pix_reset + FIFO_DEPTH) begin
      fail($sformatf("RECORDS %0d after hresetn, %0d taken", value[15:0], received_total - received_at_pix_reset));
    end
    wait_commit_done("after hresetn");
  endtask

  // Up to five hresetn steps, or one pix_rst_n step, inside a probe swath
  // while the commit of another configuration is in flight. The hresetn
  // steps commit two configurations in turn, so the next swath has three
  // allowed ones: the one shown and the two committed.
  task automatic sweep_step(input int kind, input real delays [$]);
    int    swath;
    int    shown;
    int    first_target;
    int    second_target;
    int    target;
    string reset_name;

    wait_step_point(kind != RESET_FABRIC);
    swath = current_dut_swath;
    check_probes_before(swath);
    shown           = candidate(swath, 0);
    last_step_swath = swath;
    if (kind == RESET_FABRIC) begin
      swath_fabric_step[swath] = 1'b1;
      first_target  = pick_target(shown, candidate(swath, 1), swath);
      second_target = pick_target(first_target, shown, swath + 1);
      next_candidate_first  = -2;
      next_candidate_second = first_target;
      foreach (delays[i]) begin
        target = (i % 2 == 0) ? first_target : second_target;
        commit_then_fabric_reset(swath, shown, target, delays[i]);
        if (i > 0) next_candidate_third = second_target;
      end
    end else begin
      first_target = pick_target(shown, ZERO_CONFIG, swath);
      if (kind == RESET_PIX) reset_name = "pix_rst_n";
      else reset_name = "both resets";
      $display("%0.1f ns  %s %0.1f ns after COMMIT in swath %0d, configuration %0d to %0d",
               $realtime, reset_name, delays[0], swath, shown, first_target);
      write_limits(probe_limits[first_target]);
      ahb_write(REG_COMMIT, 32'h1);
      #(delays[0]);
      reset_assert(1'b1, kind == RESET_BOTH);
      next_candidate_first = (kind == RESET_BOTH) ? ZERO_CONFIG : first_target;
    end
  endtask

  // Pixel side seen during and after pix_rst_n
  task automatic after_pixel_reset(input int kind);
    logic [31:0] value;
    #(reset_length * 0.4);
    if (kind == RESET_PIX) begin
      ahb_read(REG_STATUS, value);
      if (value[STATUS_PIX_RESET] !== 1'b1) fail("STATUS.pixel domain in reset low during pix_rst_n");
    end else begin
      @(negedge hclk);
      transfer_count = 0;
      transfer_add(1'b0, REG_STATUS, '0, 3'd2, 1'b1, 2'b00);
      ahb_run(1'b1);
      check_okay(0, "IDLE transfer during hresetn");
    end
    if (kind == RESET_BOTH) begin
      reset_release_on_hclk();
      first_cycle_access("after both resets");
    end else begin
      reset_release();
    end
    wait_snapshot();
    ahb_expect(REG_RECORDS, 32'hFFFF_FFFF, 32'h0, "RECORDS after pix_rst_n");
  endtask

  task automatic run_resets();
    int  commit_cycles;
    int  kind;
    bit  sweep_done;
    real window;

    // Limits written and committed while the fresh copy after both resets
    // runs. That copy carries the reset values, and the commit must win, so
    // the first swath uses configuration 0 alone.
    power_on_reset();
    load_probe();
    probe_scoreboard = 1'b1;
    first_epoch      = 1'b1;
    latency_check    = 1'b1;
    write_limits(probe_limits[0]);
    ahb_write(REG_COMMIT, 32'h1);
    wait_commit_done("commit behind both resets");

    // Commit length, for the sweep window
    write_limits(probe_limits[0]);
    transfer_count = 0;
    transfer_add(1'b1, REG_COMMIT, 32'h1);
    for (int i = 0; i < 20; i++) transfer_add(1'b0, REG_STATUS, '0);
    ahb_run();
    commit_cycles = 1;
    for (int i = 1; i <= 20; i++) begin
      if (transfer_rdata[i][STATUS_COMMIT_BUSY] === 1'b1) commit_cycles = i + 1;
    end
    wait_commit_done("first commit");
    $display("commit busy for %0d hclk cycles", commit_cycles);

    // Reset starts spread over the commit and the status transfers around it:
    // hresetn in each hclk cycle of the window, the others at coarser steps.
    // The pix_rst_n steps come first, so that the swath checked after the
    // last of them can already hold hresetn steps.
    window = real'(commit_cycles + 1) * HCLK_PERIOD;
    for (int i = 0; i < 2; i++) begin
      sweep_type.push_back(RESET_PIX);
      sweep_delay.push_back(real'(i) * window / 2.0 + 3.1);
    end
    sweep_type.push_back(RESET_BOTH);
    sweep_delay.push_back(window / 2.0 + 13.7);
    for (int i = 0; i < commit_cycles + 1; i++) begin
      sweep_type.push_back(RESET_FABRIC);
      sweep_delay.push_back(real'(i) * HCLK_PERIOD + 1.3 * real'(i));
    end

    next_candidate_first = 0;
    sweep_done           = 1'b0;
    kind                 = 0;
    while (!sweep_done) begin
      fork
        stream_probes(MAX_PROBES - 1, SHORT_GAP);
        begin
          bit cut;
          cut = 1'b0;
          if (kind == RESET_PIX || kind == RESET_BOTH) after_pixel_reset(kind);
          while (sweep_type.size() > 0 && !cut) begin
            real delays [$];
            kind = sweep_type.pop_front();
            delays.push_back(sweep_delay.pop_front());
            cut  = (kind != RESET_FABRIC);
            while (kind == RESET_FABRIC && delays.size() < FABRIC_STEPS_SWATH
                   && sweep_type.size() > 0 && sweep_type[0] == RESET_FABRIC) begin
              void'(sweep_type.pop_front());
              delays.push_back(sweep_delay.pop_front());
            end
            sweep_step(kind, delays);
          end
          if (!cut) begin
            wait (current_dut_swath > last_step_swath);
            stream_stop = 1'b1;
            sweep_done  = 1'b1;
          end
        end
      join
    end
    stream_stop = 1'b0;
    wait_closure();
    check_probes_before(dut_swath_count);
    check_counters("after the sweep", received_total - received_at_pix_reset, 0,
                   (probe_branches < 0) ? -1 : dut_swath_count * probe_branches, 1'b0);
  endtask

  // ==========================================================================
  // Run selection and watchdog
  // ==========================================================================
  real watchdog_ns = 8.0e6;

  initial begin
    int seed;
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) $display("seed %0d", seed);
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) test_name = "smoke";
    if ($value$plusargs("cases=%s", case_root)) $display("cases from %s", case_root);
    $display("run %s", test_name);
    read_stages();
    case (test_name)
      "smoke":        run_smoke();
      "workload":     run_workload();
      "rules":        run_rules();
      "backpressure": run_backpressure();
      "overflow":     run_overflow();
      "resets":       run_resets();
      "ahb":          begin
                        run_ahb();
                        run_status_age();
                        swath_after_stray_beat();
                        first_snapshot_after_fabric_reset();
                      end
      "status":       run_status_age();
      "bist":         run_bist();
      "shift":        run_shift();
      "swaths":       run_swaths();
      "shapes":       run_shapes();
      "graph":        run_graph();
      default:        abandon($sformatf("unknown run %s", test_name));
    endcase
    $display("FIGURE cycles %0d", pix_cycle);
    finish_run();
  end

  initial begin
    #(watchdog_ns);
    abandon("watchdog: the run did not finish");
  end

endmodule
