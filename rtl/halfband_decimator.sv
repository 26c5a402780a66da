module halfband_decimator #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 clear,

  input  logic                 in_valid,
  input  logic                 in_negate,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic [31:0]          tap_centre,
  input  logic [31:0]          tap_newer1,
  input  logic [31:0]          tap_newer3,
  input  logic [31:0]          tap_newer5,
  input  logic [31:0]          tap_older1,
  input  logic [31:0]          tap_older3,
  input  logic [31:0]          tap_older5,

  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [31:0]          out_upper,
  output logic [31:0]          out_lower
);

  // The taps h[-5..5] = 3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3 (over 512) are
  // zero at even offsets, so the quarter-band rotations fold into the filter.
  // With D(k) = x[2m+k] - x[2m-k] and E = 150 D(1) + 25 D(3) + 3 D(5),
  // the upper look is (-1)^m (256 x[2m] - jE) and the lower (-1)^m (256 x[2m] + jE).

  localparam int DIFFERENCE_WIDTH = 17;
  localparam int ODD_WIDTH = 25;
  localparam int TOTAL_WIDTH = 27;

  function automatic logic [DIFFERENCE_WIDTH-1:0] difference(input logic [15:0] newer, input logic [15:0] older);
    return {newer[15], newer} - {older[15], older};
  endfunction

  function automatic logic [ODD_WIDTH-1:0] extend(input logic [DIFFERENCE_WIDTH-1:0] value, input int shift);
    return ODD_WIDTH'({{(ODD_WIDTH - DIFFERENCE_WIDTH){value[DIFFERENCE_WIDTH-1]}}, value} << shift);
  endfunction

  function automatic logic [2*ODD_WIDTH-1:0] carry_save(input logic [ODD_WIDTH-1:0] x, input logic [ODD_WIDTH-1:0] y, input logic [ODD_WIDTH-1:0] z);
    logic [ODD_WIDTH-1:0] sum;
    logic [ODD_WIDTH-1:0] carry;
    sum = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, sum};
  endfunction

  // y = clamp((T + 256) >> 9) for +1, and ~clamp((T - 257) >> 9) for -1,
  // which is the same rounding applied to -T
  function automatic logic [TOTAL_WIDTH-10:0] look_sum(input logic [15:0] centre, input logic [ODD_WIDTH-1:0] odd_sum, input logic subtract, input logic negate);
    logic [TOTAL_WIDTH-1:0] constant;
    logic [TOTAL_WIDTH-1:0] centre_term;
    logic [TOTAL_WIDTH-1:0] odd_term;
    constant = (negate ? TOTAL_WIDTH'(-257) : TOTAL_WIDTH'(256)) + TOTAL_WIDTH'(subtract);
    centre_term = {{(TOTAL_WIDTH - 24){centre[15]}}, centre, 8'd0};
    odd_term = {{(TOTAL_WIDTH - ODD_WIDTH){odd_sum[ODD_WIDTH-1] ^ subtract}}, odd_sum ^ {ODD_WIDTH{subtract}}};
    return (TOTAL_WIDTH - 9)'(signed'(centre_term + odd_term + constant) >>> 9);
  endfunction

  function automatic logic [15:0] look_limit(input logic signed [TOTAL_WIDTH-10:0] shifted, input logic negate);
    logic [15:0] limited;
    if (shifted > 32767) begin
      limited = 16'h7fff;
    end else if (shifted < -32768) begin
      limited = 16'h8000;
    end else begin
      limited = shifted[15:0];
    end
    return limited ^ {16{negate}};
  endfunction

  logic valid1;
  logic valid2;
  logic valid3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      out_valid <= 1'b0;
    end else if (clear) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid1 <= in_valid;
      valid2 <= valid1;
      valid3 <= valid2;
      out_valid <= valid3;
    end
  end

  // pre-add of the symmetric taps
  logic                 preadd_clk;
  logic                 negate1;
  logic [TAG_WIDTH-1:0] tag1;
  logic [31:0]          centre1;
  logic [DIFFERENCE_WIDTH-1:0]        d1_real;
  logic [DIFFERENCE_WIDTH-1:0]        d1_imag;
  logic [DIFFERENCE_WIDTH-1:0]        d3_real;
  logic [DIFFERENCE_WIDTH-1:0]        d3_imag;
  logic [DIFFERENCE_WIDTH-1:0]        d5_real;
  logic [DIFFERENCE_WIDTH-1:0]        d5_imag;

  clock_gate u_preadd_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(preadd_clk)
  );

  always_ff @(posedge preadd_clk) begin
    negate1 <= in_negate;
    tag1 <= in_tag;
    centre1 <= tap_centre;
    d1_real <= difference(tap_newer1[15:0], tap_older1[15:0]);
    d1_imag <= difference(tap_newer1[31:16], tap_older1[31:16]);
    d3_real <= difference(tap_newer3[15:0], tap_older3[15:0]);
    d3_imag <= difference(tap_newer3[31:16], tap_older3[31:16]);
    d5_real <= difference(tap_newer5[15:0], tap_older5[15:0]);
    d5_imag <= difference(tap_newer5[31:16], tap_older5[31:16]);
  end

  // shift-add into carry-save form (150 = 128 + 16 + 4 + 2, 25 = 16 + 8 + 1, 3 = 2 + 1)
  logic                 shift_clk;
  logic                 negate2;
  logic [TAG_WIDTH-1:0] tag2;
  logic [31:0]          centre2;
  logic [ODD_WIDTH-1:0]        odd_sum_real;
  logic [ODD_WIDTH-1:0]        odd_carry_real;
  logic [ODD_WIDTH-1:0]        odd_sum_imag;
  logic [ODD_WIDTH-1:0]        odd_carry_imag;

  function automatic logic [2*ODD_WIDTH-1:0] odd_taps(input logic [DIFFERENCE_WIDTH-1:0] d1, input logic [DIFFERENCE_WIDTH-1:0] d3, input logic [DIFFERENCE_WIDTH-1:0] d5);
    logic [2*ODD_WIDTH-1:0] a;
    logic [2*ODD_WIDTH-1:0] b;
    logic [2*ODD_WIDTH-1:0] c;
    logic [2*ODD_WIDTH-1:0] d;
    logic [2*ODD_WIDTH-1:0] e;
    logic [2*ODD_WIDTH-1:0] f;
    logic [2*ODD_WIDTH-1:0] g;
    a = carry_save(extend(d1, 7), extend(d1, 4), extend(d1, 2));
    b = carry_save(extend(d1, 1), extend(d3, 4), extend(d3, 3));
    c = carry_save(extend(d3, 0), extend(d5, 1), extend(d5, 0));
    d = carry_save(a[ODD_WIDTH-1:0], a[2*ODD_WIDTH-1:ODD_WIDTH], b[ODD_WIDTH-1:0]);
    e = carry_save(b[2*ODD_WIDTH-1:ODD_WIDTH], c[ODD_WIDTH-1:0], c[2*ODD_WIDTH-1:ODD_WIDTH]);
    f = carry_save(d[ODD_WIDTH-1:0], d[2*ODD_WIDTH-1:ODD_WIDTH], e[ODD_WIDTH-1:0]);
    g = carry_save(f[ODD_WIDTH-1:0], f[2*ODD_WIDTH-1:ODD_WIDTH], e[2*ODD_WIDTH-1:ODD_WIDTH]);
    return g;
  endfunction

  clock_gate u_shift_gate (
    .clk(clk),
    .enable(valid1),
    .test_enable(scan_en),
    .gated_clk(shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    negate2 <= negate1;
    tag2 <= tag1;
    centre2 <= centre1;
    {odd_carry_real, odd_sum_real} <= odd_taps(d1_real, d3_real, d5_real);
    {odd_carry_imag, odd_sum_imag} <= odd_taps(d1_imag, d3_imag, d5_imag);
  end

  // sum
  logic                 sum_clk;
  logic                 negate3;
  logic [TAG_WIDTH-1:0] tag3;
  logic [31:0]          centre3;
  logic [ODD_WIDTH-1:0]        odd_real;
  logic [ODD_WIDTH-1:0]        odd_imag;

  clock_gate u_sum_gate (
    .clk(clk),
    .enable(valid2),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    negate3 <= negate2;
    tag3 <= tag2;
    centre3 <= centre2;
    odd_real <= odd_sum_real + odd_carry_real;
    odd_imag <= odd_sum_imag + odd_carry_imag;
  end

  // looks, rounded
  // The limit to 16 bits and the sign of the rotation follow the register,
  // where they feed only the line-buffer write data and the correlator input.
  logic                   output_clk;
  logic                   negate4;
  logic [TOTAL_WIDTH-10:0] upper_real;
  logic [TOTAL_WIDTH-10:0] upper_imag;
  logic [TOTAL_WIDTH-10:0] lower_real;
  logic [TOTAL_WIDTH-10:0] lower_imag;

  clock_gate u_output_gate (
    .clk(clk),
    .enable(valid3),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_tag <= tag3;
    negate4 <= negate3;
    upper_real <= look_sum(centre3[15:0], odd_imag, 1'b0, negate3);
    upper_imag <= look_sum(centre3[31:16], odd_real, 1'b1, negate3);
    lower_real <= look_sum(centre3[15:0], odd_imag, 1'b1, negate3);
    lower_imag <= look_sum(centre3[31:16], odd_real, 1'b0, negate3);
  end

  assign out_upper = {look_limit(upper_imag, negate4), look_limit(upper_real, negate4)};
  assign out_lower = {look_limit(lower_imag, negate4), look_limit(lower_real, negate4)};

endmodule
