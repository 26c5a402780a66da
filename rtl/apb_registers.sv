module apb_registers
  import dce_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        config_request,
  output dce_config_t config_data,
  input  logic        config_busy,
  input  logic        config_load,
  input  logic        config_done,
  input  dce_config_t config_held,
  input  logic        core_ready,

  input  logic        status_valid,
  input  dce_status_t status_data
);

  localparam logic [9:0] WORD_CONTROL = 10'h000;
  localparam logic [9:0] WORD_BLOCK_LENGTH = 10'h001;
  localparam logic [9:0] WORD_AMBIGUITY_SCALE = 10'h002;
  localparam logic [9:0] WORD_WEIGHT = 10'h003;
  localparam logic [9:0] WORD_DET_THRESHOLD = 10'h004;
  localparam logic [9:0] WORD_STATUS = 10'h008;
  localparam logic [9:0] WORD_APPLIED = 10'h009;
  localparam logic [9:0] WORD_ID = 10'h00A;
  localparam logic [9:0] WORD_MEMORY_TEST = 10'h00C;
  localparam logic [9:0] WORD_MEMORY_RESULT = 10'h00D;
  localparam logic [31:0] BLOCK_IDENTIFIER = 32'h0DCE_0001;

  localparam logic [2:0] TEST_NONE = 3'd0;
  localparam logic [2:0] TEST_RUNNING = 3'd1;
  localparam logic [2:0] TEST_DONE = 3'd2;
  localparam logic [2:0] TEST_ABORTED = 3'd3;
  localparam logic [2:0] TEST_NOT_STARTED = 3'd4;

  logic [9:0]  word;
  logic        setup;
  logic        write;
  logic        config_write;
  logic        length_valid;
  logic [3:0]  length_log2;
  logic        access_error;
  logic [31:0] read_data;

  logic        enable;
  logic [3:0]  block_log2;
  logic [23:0] ambiguity_scale;
  logic [5:0]  weight_shift;
  logic [7:0]  coherence_min;
  logic [31:0] det_threshold;
  logic        config_pending;
  logic        overrun;
  logic        tlast_error;
  logic        fit_valid;
  logic [6:0]  weighted_blocks;
  logic [15:0] frame_count;
  logic        applied_enable;
  logic [10:0] applied_length;
  logic        frame_event;
  logic        test_request;
  logic        test_self;
  logic        test_toggle;
  logic [2:0]  test_state;
  logic [5:0]  test_fail;
  logic [15:0] test_cycles;
  logic        test_running;
  logic        test_start;
  logic        test_result;
  logic        test_abort;
  logic        start_loaded;
  logic        start_delivered;

  logic        read_clk;
  logic        scale_clk;
  logic        weight_clk;
  logic        threshold_clk;
  logic        frame_clk;
  logic        applied_clk;
  logic        result_clk;

  assign word = paddr[11:2];

  // first cycle of an access with pready low, normally the setup phase
  assign setup = psel & ~pready;
  assign write = psel & penable & pwrite & pready & ~pslverr;
  assign test_start = write & (word == WORD_MEMORY_TEST) & pwdata[0];
  assign config_write = write & ((word <= WORD_DET_THRESHOLD) | test_start);
  assign test_running = test_state == TEST_RUNNING;

  // block length, a power of two from 16 to 1024
  always_comb begin
    length_valid = 1'b1;
    length_log2 = 4'd10;
    case (pwdata)
      32'h0000_0010: length_log2 = 4'd4;
      32'h0000_0020: length_log2 = 4'd5;
      32'h0000_0040: length_log2 = 4'd6;
      32'h0000_0080: length_log2 = 4'd7;
      32'h0000_0100: length_log2 = 4'd8;
      32'h0000_0200: length_log2 = 4'd9;
      32'h0000_0400: length_log2 = 4'd10;
      default: length_valid = 1'b0;
    endcase
  end

  // access errors
  always_comb begin
    case (word)
      WORD_AMBIGUITY_SCALE, WORD_WEIGHT, WORD_DET_THRESHOLD, WORD_STATUS: access_error = 1'b0;
      WORD_CONTROL: access_error = pwrite & pwdata[0] & test_running;
      WORD_BLOCK_LENGTH: access_error = pwrite & ~length_valid;
      WORD_MEMORY_TEST: access_error = pwrite & pwdata[0] & (enable | test_running);
      WORD_APPLIED, WORD_ID, WORD_MEMORY_RESULT: access_error = pwrite;
      default: access_error = 1'b1;
    endcase
  end

  // read multiplexer
  always_comb begin
    read_data = 32'd0;
    case (word)
      WORD_CONTROL: read_data[0] = enable;
      WORD_BLOCK_LENGTH: read_data[10:0] = 11'd1 << block_log2;
      WORD_AMBIGUITY_SCALE: read_data[23:0] = ambiguity_scale;
      WORD_WEIGHT: read_data = {16'd0, coherence_min, 2'd0, weight_shift};
      WORD_DET_THRESHOLD: read_data = det_threshold;
      WORD_STATUS: read_data = {frame_count, 1'b0, weighted_blocks, 4'd0, config_pending, fit_valid, tlast_error, overrun};
      WORD_APPLIED: read_data = {17'd0, applied_length, 3'd0, applied_enable};
      WORD_ID: read_data = BLOCK_IDENTIFIER;
      WORD_MEMORY_TEST: read_data[1] = test_self;
      WORD_MEMORY_RESULT: read_data = {test_cycles, 2'd0, test_fail, 5'd0, test_state};
      default: read_data = 32'd0;
    endcase
  end

  // response, registered so that no input reaches an output in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pready <= 1'b0;
    end else begin
      pready <= setup;
    end
  end

  clock_gate u_read_gate (
    .clk(clk),
    .enable(setup),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      prdata <= 32'd0;
      pslverr <= 1'b0;
    end else begin
      prdata <= access_error ? 32'd0 : read_data;
      pslverr <= access_error;
    end
  end

  // control and block length
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      block_log2 <= 4'd10;
    end else begin
      if (write && word == WORD_CONTROL) begin
        enable <= pwdata[0];
      end
      if (write && word == WORD_BLOCK_LENGTH) begin
        block_log2 <= length_log2;
      end
    end
  end

  // ambiguity scale
  clock_gate u_scale_gate (
    .clk(clk),
    .enable(write && word == WORD_AMBIGUITY_SCALE),
    .test_enable(scan_en),
    .gated_clk(scale_clk)
  );

  always_ff @(posedge scale_clk or negedge rst_n) begin
    if (!rst_n) begin
      ambiguity_scale <= 24'd0;
    end else begin
      ambiguity_scale <= pwdata[23:0];
    end
  end

  // weight
  clock_gate u_weight_gate (
    .clk(clk),
    .enable(write && word == WORD_WEIGHT),
    .test_enable(scan_en),
    .gated_clk(weight_clk)
  );

  always_ff @(posedge weight_clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_shift <= 6'd20;
      coherence_min <= 8'd0;
    end else begin
      weight_shift <= pwdata[5:0];
      coherence_min <= pwdata[15:8];
    end
  end

  // detection threshold
  clock_gate u_threshold_gate (
    .clk(clk),
    .enable(write && word == WORD_DET_THRESHOLD),
    .test_enable(scan_en),
    .gated_clk(threshold_clk)
  );

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      det_threshold <= 32'd1;
    end else begin
      det_threshold <= pwdata;
    end
  end

  // configuration transfer
  assign config_data.det_threshold = det_threshold;
  assign config_data.coherence_min = coherence_min;
  assign config_data.weight_shift = weight_shift;
  assign config_data.ambiguity_scale = ambiguity_scale;
  assign config_data.block_log2 = block_log2;
  assign config_data.enable = enable;
  assign config_data.memory_test = test_request;
  assign config_data.memory_self_test = test_self;
  assign config_data.memory_toggle = test_toggle;

  // the request follows the write by one cycle, so the crossing loads the new value
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_request <= 1'b0;
      config_pending <= 1'b0;
    end else begin
      config_request <= config_write | test_result;
      config_pending <= config_write | test_result | config_request | (config_pending & config_busy);
    end
  end

  // memory test
  // A result is taken only once a transfer carrying the start has completed. A result
  // loaded before an APB reset is sent again after it, and must not end a later test.
  assign test_result = status_valid & status_data.memory_result & test_running & start_delivered;
  assign test_abort = test_running & ~core_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_loaded <= 1'b0;
      start_delivered <= 1'b0;
    end else begin
      start_loaded <= test_running & (start_loaded | config_load);
      start_delivered <= test_running & (start_delivered | (start_loaded & (~config_busy | config_load)));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_request <= 1'b0;
      test_self <= 1'b0;
      test_toggle <= 1'b0;
      test_state <= TEST_NONE;
    end else if (test_start) begin
      test_request <= 1'b1;
      test_self <= pwdata[1];
      test_toggle <= ~test_toggle;
      test_state <= TEST_RUNNING;
    end else if (test_result) begin
      test_request <= 1'b0;
      test_state <= status_data.memory_ran ? TEST_DONE : TEST_NOT_STARTED;
    end else if (test_abort) begin
      test_request <= 1'b0;
      test_state <= TEST_ABORTED;
    end
  end

  clock_gate u_result_gate (
    .clk(clk),
    .enable(test_start | test_result),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      test_fail <= 6'd0;
      test_cycles <= 16'd0;
    end else if (test_result && status_data.memory_ran) begin
      test_fail <= status_data.memory_fail;
      test_cycles <= status_data.memory_cycles;
    end else begin
      test_fail <= 6'd0;
      test_cycles <= 16'd0;
    end
  end

  // sticky events, an event wins over a clearing write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun <= 1'b0;
      tlast_error <= 1'b0;
    end else begin
      overrun <= (overrun & ~(write && word == WORD_STATUS && pwdata[0])) | (status_valid & status_data.overrun);
      tlast_error <= (tlast_error & ~(write && word == WORD_STATUS && pwdata[1])) | (status_valid & status_data.tlast_error);
    end
  end

  // frame results
  assign frame_event = status_valid & status_data.frame_done;

  clock_gate u_frame_gate (
    .clk(clk),
    .enable(frame_event),
    .test_enable(scan_en),
    .gated_clk(frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= 16'd0;
      fit_valid <= 1'b0;
      weighted_blocks <= 7'd0;
    end else begin
      frame_count <= frame_count + 16'd1;
      fit_valid <= status_data.fit_valid;
      weighted_blocks <= status_data.weighted_blocks;
    end
  end

  // copy that the core last received, taken when its transfer is acknowledged
  // and so one cycle before CONFIG_PENDING falls
  clock_gate u_applied_gate (
    .clk(clk),
    .enable(config_done),
    .test_enable(scan_en),
    .gated_clk(applied_clk)
  );

  always_ff @(posedge applied_clk or negedge rst_n) begin
    if (!rst_n) begin
      applied_enable <= 1'b0;
      applied_length <= 11'd0;
    end else begin
      applied_enable <= config_held.enable;
      applied_length <= 11'd1 << config_held.block_log2;
    end
  end

endmodule
