package dce_pkg;

  // line geometry
  localparam int SAMPLE_WIDTH = 16;
  localparam int LINE_BINS = 2048;
  localparam int BIN_WIDTH = 11;
  localparam int BLOCK_BINS = 32;
  localparam int RANGE_BLOCKS = 64;
  localparam int SUBLOOK_SAMPLES = 1024;

  // correlator precision, the sizing parameter (10 to 14)
  localparam int OPERAND_WIDTH = 12;
  localparam int PRODUCT_WIDTH = 2 * OPERAND_WIDTH;
  localparam int SUM_SHIFT = 2 * (OPERAND_WIDTH - 10);

  // azimuth sums
  localparam int SUM_WIDTH = 36;
  localparam int FIELD_COUNT = 7;
  localparam int RECORD_WIDTH = FIELD_COUNT * SUM_WIDTH;

  // field order in a range-block record and in the accumulator words
  localparam int FIELD_FB_REAL = 0;
  localparam int FIELD_FB_IMAG = 1;
  localparam int FIELD_FB_POWER = 2;
  localparam int FIELD_UPPER_REAL = 3;
  localparam int FIELD_UPPER_IMAG = 4;
  localparam int FIELD_LOWER_REAL = 5;
  localparam int FIELD_LOWER_IMAG = 6;

  typedef struct packed {
    logic        memory_toggle;
    logic        memory_self_test;
    logic        memory_test;
    logic [31:0] det_threshold;
    logic [7:0]  coherence_min;
    logic [5:0]  weight_shift;
    logic [23:0] ambiguity_scale;
    logic [3:0]  block_log2;
    logic        enable;
  } dce_config_t;

  // no memory test, det_threshold 1, coherence_min 0, weight_shift 20, ambiguity_scale 0, block_log2 10, enable 0
  localparam dce_config_t CONFIG_RESET = {3'd0, 32'd1, 8'd0, 6'd20, 24'd0, 4'd10, 1'b0};

  typedef struct packed {
    logic [15:0] memory_cycles;
    logic [5:0]  memory_fail;
    logic        memory_ran;
    logic        memory_result;
    logic [6:0]  weighted_blocks;
    logic        fit_valid;
    logic        frame_done;
    logic        tlast_error;
    logic        overrun;
  } dce_status_t;

endpackage
