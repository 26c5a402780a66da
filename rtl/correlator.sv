module correlator
  import dce_pkg::*;
#(
  parameter int LANES = 1,
  parameter bit POWER = 1'b1,
  parameter int TAG_WIDTH = 1
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           clear,

  input  logic                           in_valid,
  input  logic [32*LANES-1:0]            in_current,
  input  logic                           in_high,
  input  logic                           in_compare,
  input  logic [TAG_WIDTH-1:0]           in_tag,
  input  logic [63:0]                    previous_word,

  output logic                           out_valid,
  output logic [TAG_WIDTH-1:0]           out_tag,
  output logic [PRODUCT_WIDTH*LANES-1:0] product_real,
  output logic [PRODUCT_WIDTH*LANES-1:0] product_imag,
  output logic [PRODUCT_WIDTH-2:0]       product_power
);

  localparam int SHIFT = SAMPLE_WIDTH - OPERAND_WIDTH;
  localparam logic signed [OPERAND_WIDTH:0] LIMIT = (OPERAND_WIDTH + 1)'((1 << (OPERAND_WIDTH - 1)) - 1);

  // r(v) = clamp((v + 2^(s-1)) >> s, -(2^(OPERAND_WIDTH-1) - 1), 2^(OPERAND_WIDTH-1) - 1)
  function automatic logic [OPERAND_WIDTH-1:0] round_operand(input logic [15:0] value);
    logic signed [OPERAND_WIDTH:0] scaled;
    scaled = (OPERAND_WIDTH + 1)'(signed'({value[15], value} + 17'(1 << (SHIFT - 1))) >>> SHIFT);
    if (scaled > LIMIT) begin
      return LIMIT[OPERAND_WIDTH-1:0];
    end else if (scaled < -LIMIT) begin
      return OPERAND_WIDTH'(-LIMIT);
    end else begin
      return scaled[OPERAND_WIDTH-1:0];
    end
  endfunction

  // E1: current sample beside the previous-word register
  logic                    valid1;
  logic                    sample_clk;
  logic [32*LANES-1:0]     current1;
  logic                    compare1;
  logic [TAG_WIDTH-1:0]    tag1;

  clock_gate u_sample_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    current1 <= in_current;
    compare1 <= in_compare;
    tag1 <= in_tag;
  end

  // E2: operands rounded, previous operand zero when there is no previous line
  logic                    valid2;
  logic [LANES-1:0]        operand_clk;
  logic [TAG_WIDTH-1:0]    tag2;
  logic [32*LANES-1:0]     previous1;

  // lane n compares with half n of the previous word, or with the other half
  // when in_high is set (the full band keeps two bins in a word)
  logic high1;

  always_ff @(posedge sample_clk) begin
    high1 <= in_high;
  end

  for (genvar n = 0; n < LANES; n++) begin : g_half
    assign previous1[32*n +: 32] = high1 ? previous_word[32*(1-n) +: 32] : previous_word[32*n +: 32];
  end

  always_ff @(posedge operand_clk[0]) begin
    tag2 <= tag1;
  end

  // E3, E4: products
  logic                          valid3;
  logic                          valid4;
  logic                          tag3_clk;
  logic                          tag4_clk;
  logic [TAG_WIDTH-1:0]          tag3;
  logic [TAG_WIDTH-1:0]          tag4;
  logic [PRODUCT_WIDTH*LANES-1:0] lane_real;
  logic [PRODUCT_WIDTH*LANES-1:0] lane_imag;
  logic [PRODUCT_WIDTH-2:0]       lane_power;

  for (genvar n = 0; n < LANES; n++) begin : g_lane
    logic [OPERAND_WIDTH-1:0]             a_real;
    logic [OPERAND_WIDTH-1:0]             a_imag;
    logic [OPERAND_WIDTH-1:0]             c_real;
    logic [OPERAND_WIDTH-1:0]             c_imag;

    // one gate per lane, since the lanes are placed apart
    clock_gate u_operand_gate (
      .clk(clk),
      .enable(valid1),
      .test_enable(scan_en),
      .gated_clk(operand_clk[n])
    );

    always_ff @(posedge operand_clk[n]) begin
      a_real <= round_operand(current1[32*n+15:32*n]);
      a_imag <= round_operand(current1[32*n+31:32*n+16]);
      c_real <= compare1 ? round_operand(previous1[32*n+15:32*n]) : '0;
      c_imag <= compare1 ? round_operand(previous1[32*n+31:32*n+16]) : '0;
    end

    // the sub-look lanes form no power
    if (n == 0) begin : g_first
      complex_multiplier #(
        .WIDTH(OPERAND_WIDTH),
        .POWER(POWER)
      ) u_multiplier (
        .clk(clk),
        .scan_en(scan_en),
        .load_tree(valid2),
        .load_output(valid3),
        .a_real(a_real),
        .a_imag(a_imag),
        .c_real(c_real),
        .c_imag(c_imag),
        .out_real(lane_real[PRODUCT_WIDTH-1:0]),
        .out_imag(lane_imag[PRODUCT_WIDTH-1:0]),
        .out_power(lane_power)
      );
    end else begin : g_next
      complex_multiplier #(
        .WIDTH(OPERAND_WIDTH),
        .POWER(1'b0)
      ) u_multiplier (
        .clk(clk),
        .scan_en(scan_en),
        .load_tree(valid2),
        .load_output(valid3),
        .a_real(a_real),
        .a_imag(a_imag),
        .c_real(c_real),
        .c_imag(c_imag),
        .out_real(lane_real[PRODUCT_WIDTH*n +: PRODUCT_WIDTH]),
        .out_imag(lane_imag[PRODUCT_WIDTH*n +: PRODUCT_WIDTH]),
        .out_power()
      );
    end
  end

  clock_gate u_tag3_gate (
    .clk(clk),
    .enable(valid2),
    .test_enable(scan_en),
    .gated_clk(tag3_clk)
  );

  clock_gate u_tag4_gate (
    .clk(clk),
    .enable(valid3),
    .test_enable(scan_en),
    .gated_clk(tag4_clk)
  );

  always_ff @(posedge tag3_clk) begin
    tag3 <= tag2;
  end

  always_ff @(posedge tag4_clk) begin
    tag4 <= tag3;
  end

  // E5: lag-one product and power
  logic product_clk;

  clock_gate u_product_gate (
    .clk(clk),
    .enable(valid4),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_real <= lane_real;
    product_imag <= lane_imag;
    out_tag <= tag4;
  end

  if (POWER) begin : g_power
    always_ff @(posedge product_clk) begin
      product_power <= lane_power;
    end
  end else begin : g_no_power
    assign product_power = lane_power;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      out_valid <= 1'b0;
    end else if (clear) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid1 <= in_valid;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
      out_valid <= valid4;
    end
  end

endmodule
