module range_accumulator
  import dce_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       clear,

  input  logic                       fb_valid,
  input  logic                       fb_block_start,
  input  logic                       fb_block_end,
  input  logic [5:0]                 fb_block,
  input  logic                       fb_last,
  input  logic                       fb_error,
  input  logic                       fb_accumulate,
  input  logic                       fb_restart,
  input  logic [PRODUCT_WIDTH-1:0]   fb_real,
  input  logic [PRODUCT_WIDTH-1:0]   fb_imag,
  input  logic [PRODUCT_WIDTH-2:0]   fb_power,

  input  logic                       sl_valid,
  input  logic                       sl_block_start,
  input  logic                       sl_block_end,
  input  logic [2*PRODUCT_WIDTH-1:0] sl_real,
  input  logic [2*PRODUCT_WIDTH-1:0] sl_imag,

  output logic                       record_valid,
  output logic [5:0]                 record_index,
  output logic [RECORD_WIDTH-1:0]    record_sums,
  output logic                       record_accumulate,
  output logic                       record_restart
);

  localparam int FULL_SUM_WIDTH = PRODUCT_WIDTH + 5;
  localparam int POWER_SUM_WIDTH = PRODUCT_WIDTH + 4;
  localparam int SUBLOOK_SUM_WIDTH = PRODUCT_WIDTH + 4;

  function automatic logic [FULL_SUM_WIDTH-1:0] widen_full(input logic [PRODUCT_WIDTH-1:0] product);
    return FULL_SUM_WIDTH'(signed'(product));
  endfunction

  function automatic logic [SUBLOOK_SUM_WIDTH-1:0] widen(input logic [PRODUCT_WIDTH-1:0] product);
    return SUBLOOK_SUM_WIDTH'(signed'(product));
  endfunction

  // f = (S + 2^(t-1)) >> t
  localparam int HALF = (SUM_SHIFT > 0) ? 1 << (SUM_SHIFT - 1) : 0;

  function automatic logic [FULL_SUM_WIDTH-SUM_SHIFT-1:0] round_full(input logic [FULL_SUM_WIDTH-1:0] sum);
    return (FULL_SUM_WIDTH - SUM_SHIFT)'((sum + FULL_SUM_WIDTH'(HALF)) >> SUM_SHIFT);
  endfunction

  function automatic logic [POWER_SUM_WIDTH-SUM_SHIFT-1:0] round_power(input logic [POWER_SUM_WIDTH-1:0] sum);
    return (POWER_SUM_WIDTH - SUM_SHIFT)'((sum + POWER_SUM_WIDTH'(HALF)) >> SUM_SHIFT);
  endfunction

  function automatic logic [SUBLOOK_SUM_WIDTH-SUM_SHIFT-1:0] round_sublook(input logic [SUBLOOK_SUM_WIDTH-1:0] sum);
    return (SUBLOOK_SUM_WIDTH - SUM_SHIFT)'((sum + SUBLOOK_SUM_WIDTH'(HALF)) >> SUM_SHIFT);
  endfunction

  // full-band sums
  // Each sum closes in one adder loop. The first product of a block replaces
  // the sum after the adder, so the block-start fanout stays off the carry path.
  logic          fb_sum_clk;
  logic [FULL_SUM_WIDTH-1:0] fb_real_sum;
  logic [FULL_SUM_WIDTH-1:0] fb_imag_sum;
  logic [POWER_SUM_WIDTH-1:0] fb_power_sum;

  clock_gate u_fb_sum_gate (
    .clk(clk),
    .enable(fb_valid),
    .test_enable(scan_en),
    .gated_clk(fb_sum_clk)
  );

  always_ff @(posedge fb_sum_clk) begin
    fb_real_sum <= fb_block_start ? widen_full(fb_real) : fb_real_sum + widen_full(fb_real);
    fb_imag_sum <= fb_block_start ? widen_full(fb_imag) : fb_imag_sum + widen_full(fb_imag);
    fb_power_sum <= fb_block_start ? POWER_SUM_WIDTH'(fb_power) : fb_power_sum + POWER_SUM_WIDTH'(fb_power);
  end

  // full-band block held until the sub-look block of the same range ends
  logic                fb_ended;
  logic                sl_ended;
  logic                block_restart;
  logic                hold_open;
  logic                hold_clk;
  logic [FULL_SUM_WIDTH-SUM_SHIFT-1:0]     hold_real;
  logic [FULL_SUM_WIDTH-SUM_SHIFT-1:0]     hold_imag;
  logic [POWER_SUM_WIDTH-SUM_SHIFT-1:0]     hold_power;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fb_ended <= 1'b0;
      block_restart <= 1'b0;
      record_index <= 6'd0;
      record_accumulate <= 1'b0;
      record_restart <= 1'b0;
      hold_open <= 1'b0;
    end else if (clear) begin
      fb_ended <= 1'b0;
      block_restart <= 1'b0;
      record_index <= 6'd0;
      record_accumulate <= 1'b0;
      record_restart <= 1'b0;
      hold_open <= 1'b0;
    end else begin
      fb_ended <= fb_valid & fb_block_end;

      if (fb_valid & fb_block_start) begin
        block_restart <= fb_restart;
      end

      // a TLAST error later in the held block's line clears its flags until
      // the record leaves
      if (fb_valid & fb_block_end) begin
        record_index <= fb_block;
        record_accumulate <= fb_accumulate & ~fb_error;
        record_restart <= block_restart & fb_accumulate & ~fb_error;
        hold_open <= ~fb_last;
      end else if (sl_ended) begin
        hold_open <= 1'b0;
      end else if (fb_valid & fb_last & hold_open) begin
        record_accumulate <= record_accumulate & ~fb_error;
        record_restart <= record_restart & ~fb_error;
        hold_open <= 1'b0;
      end
    end
  end

  clock_gate u_hold_gate (
    .clk(clk),
    .enable(fb_ended),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_real <= round_full(fb_real_sum);
    hold_imag <= round_full(fb_imag_sum);
    hold_power <= round_power(fb_power_sum);
  end

  // sub-look sums, upper look in the high lane
  logic          sl_sum_clk;
  logic [SUBLOOK_SUM_WIDTH-1:0] upper_real_sum;
  logic [SUBLOOK_SUM_WIDTH-1:0] upper_imag_sum;
  logic [SUBLOOK_SUM_WIDTH-1:0] lower_real_sum;
  logic [SUBLOOK_SUM_WIDTH-1:0] lower_imag_sum;

  clock_gate u_sl_sum_gate (
    .clk(clk),
    .enable(sl_valid),
    .test_enable(scan_en),
    .gated_clk(sl_sum_clk)
  );

  logic [SUBLOOK_SUM_WIDTH-1:0] upper_real;
  logic [SUBLOOK_SUM_WIDTH-1:0] upper_imag;
  logic [SUBLOOK_SUM_WIDTH-1:0] lower_real;
  logic [SUBLOOK_SUM_WIDTH-1:0] lower_imag;

  assign upper_real = widen(sl_real[2*PRODUCT_WIDTH-1:PRODUCT_WIDTH]);
  assign upper_imag = widen(sl_imag[2*PRODUCT_WIDTH-1:PRODUCT_WIDTH]);
  assign lower_real = widen(sl_real[PRODUCT_WIDTH-1:0]);
  assign lower_imag = widen(sl_imag[PRODUCT_WIDTH-1:0]);

  always_ff @(posedge sl_sum_clk) begin
    upper_real_sum <= sl_block_start ? upper_real : upper_real_sum + upper_real;
    upper_imag_sum <= sl_block_start ? upper_imag : upper_imag_sum + upper_imag;
    lower_real_sum <= sl_block_start ? lower_real : lower_real_sum + lower_real;
    lower_imag_sum <= sl_block_start ? lower_imag : lower_imag_sum + lower_imag;
  end

  // record, sent when the sub-look block ends
  logic              record_clk;
  logic [SUBLOOK_SUM_WIDTH-SUM_SHIFT-1:0]   record_upper_real;
  logic [SUBLOOK_SUM_WIDTH-SUM_SHIFT-1:0]   record_upper_imag;
  logic [SUBLOOK_SUM_WIDTH-SUM_SHIFT-1:0]   record_lower_real;
  logic [SUBLOOK_SUM_WIDTH-SUM_SHIFT-1:0]   record_lower_imag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sl_ended <= 1'b0;
      record_valid <= 1'b0;
    end else if (clear) begin
      sl_ended <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      sl_ended <= sl_valid & sl_block_end;
      record_valid <= sl_ended;
    end
  end

  clock_gate u_record_gate (
    .clk(clk),
    .enable(sl_ended),
    .test_enable(scan_en),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_upper_real <= round_sublook(upper_real_sum);
    record_upper_imag <= round_sublook(upper_imag_sum);
    record_lower_real <= round_sublook(lower_real_sum);
    record_lower_imag <= round_sublook(lower_imag_sum);
  end

  always_comb begin
    record_sums = '0;
    record_sums[SUM_WIDTH*FIELD_FB_REAL +: SUM_WIDTH] = SUM_WIDTH'(signed'(hold_real));
    record_sums[SUM_WIDTH*FIELD_FB_IMAG +: SUM_WIDTH] = SUM_WIDTH'(signed'(hold_imag));
    record_sums[SUM_WIDTH*FIELD_FB_POWER +: SUM_WIDTH] = SUM_WIDTH'(hold_power);
    record_sums[SUM_WIDTH*FIELD_UPPER_REAL +: SUM_WIDTH] = SUM_WIDTH'(signed'(record_upper_real));
    record_sums[SUM_WIDTH*FIELD_UPPER_IMAG +: SUM_WIDTH] = SUM_WIDTH'(signed'(record_upper_imag));
    record_sums[SUM_WIDTH*FIELD_LOWER_REAL +: SUM_WIDTH] = SUM_WIDTH'(signed'(record_lower_real));
    record_sums[SUM_WIDTH*FIELD_LOWER_IMAG +: SUM_WIDTH] = SUM_WIDTH'(signed'(record_lower_imag));
  end

endmodule
