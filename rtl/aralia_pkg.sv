// ----------------------------------------------------------------------------
// aralia_pkg.sv : shared types of the pixel pipeline
// ----------------------------------------------------------------------------

package aralia_pkg;

  // --------------------------------------------------------------------------
  // Line geometry
  // --------------------------------------------------------------------------
  localparam int LINE_PIXELS = 1024;
  localparam int LINE_PAIRS  = 512;
  localparam int MIN_SWATH_LINES = 16;
  localparam int FLUSH_IDLE_CYCLES = 64;

  // --------------------------------------------------------------------------
  // Pixel inside the thinning stages (8 bits, as stored in the stage SRAMs)
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic       end_mark;
    logic [3:0] layer;
    logic       alive;
    logic       mask;
    logic       conductor;
  } pixel_t;

  // Line tag, held for the whole line by the unit that sends it
  typedef struct packed {
    logic        background;   // flush row or row outside any swath
    logic        first_line;   // first line of its swath
    logic        last_line;    // last line of its swath
    logic [7:0]  swath;        // swath number modulo 256
    logic [15:0] line;         // line within the swath
  } line_tag_t;

  // Pair stream between pixel_input, the stages and the classifier
  typedef struct packed {
    logic       valid;
    logic [8:0] pair;          // pair index 0..511, left pixel is column 2 * pair
    line_tag_t  tag;
    pixel_t     right;         // odd column
    pixel_t     left;          // even column
  } pair_bus_t;

  // --------------------------------------------------------------------------
  // Classified pixel, classifier to graph builder
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic       labelled;      // skeleton pixel that is neither junction nor wide
    logic       conductor;
    logic       mask;
    logic [1:0] endpoint_weight;
    logic [3:0] code;          // width code
  } class_pixel_t;

  typedef struct packed {
    logic         valid;
    logic [8:0]   pair;
    line_tag_t    tag;
    class_pixel_t right;
    class_pixel_t left;
  } class_bus_t;

  // --------------------------------------------------------------------------
  // Closed branch, graph builder to rule evaluator
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic        valid;
    logic [7:0]  swath;
    logic [15:0] line;         // line of the last pixel
    logic [9:0]  column;       // column of the last pixel
    logic [11:0] length;
    logic [3:0]  min_layer;
    logic [1:0]  endpoints;
    logic        conductor;
    logic        mask;
    logic        at_edge;      // touches column 0 or 1023, or the first or last line
    logic        overflow;
  } closed_branch_t;

  // --------------------------------------------------------------------------
  // Limits, one bank
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [3:0]  cond_width;
    logic [11:0] cond_spur;
    logic [11:0] cond_break;
    logic [3:0]  space_width;
    logic [11:0] space_spur;
    logic [11:0] space_break;
  } limits_t;

  // --------------------------------------------------------------------------
  // Status snapshot, pixel side to fabric side
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [15:0] records_written;
    logic [15:0] records_dropped;
    logic [15:0] branches_closed;
    logic [15:0] label_overflows;
    logic [7:0]  swath;
    logic [15:0] swath_lines;
    logic        swath_open;
    logic        frame_error;
    logic        bist_busy;
    logic        bist_done;
    logic        bist_pass;
    logic        bist_refused;
    logic        bist_not_run;
    logic [15:0] bist_fail_map;
  } status_t;

  // --------------------------------------------------------------------------
  // Violation record fields
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [4:0]  zero_high;
    logic        rule_break;
    logic        rule_spur;
    logic        rule_width;
    logic        zero_low;
    logic        at_edge;      // touches column 0 or 1023, or the first or last line
    logic        mask;
    logic        conductor;
    logic [1:0]  endpoints;
    logic [3:0]  width;
    logic [11:0] length;
    logic [7:0]  swath;
    logic [15:0] line;
    logic [9:0]  column;
  } violation_t;

  // --------------------------------------------------------------------------
  // Memory BIST command, broadcast by the sequencer to every SRAM
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic       enable;        // BIST owns both ports
    logic       write;         // write through port A
    logic       read;          // read through port B
    logic [8:0] address;       // words at or above a memory's depth are skipped
    logic       data;          // solid data written, every bit equal
  } bist_cmd_t;

endpackage
