module complex_multiplier #(
  parameter int WIDTH = 12,
  parameter bit POWER = 1'b1
) (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               load_tree,
  input  logic               load_output,
  input  logic [WIDTH-1:0]   a_real,
  input  logic [WIDTH-1:0]   a_imag,
  input  logic [WIDTH-1:0]   c_real,
  input  logic [WIDTH-1:0]   c_imag,
  output logic [2*WIDTH-1:0] out_real,
  output logic [2*WIDTH-1:0] out_imag,
  output logic [2*WIDTH-2:0] out_power
);

  localparam int OUT_WIDTH = 2 * WIDTH;
  localparam int DIGITS = WIDTH / 2;
  localparam int TREES = POWER ? 3 : 2;
  localparam int PRODUCT_ROWS = 2 * DIGITS + 3;
  localparam int SQUARE_ROWS = 2 * WIDTH + 1;
  localparam logic [WIDTH-1:0] SIGN_BIT = WIDTH'(1) << (WIDTH - 1);

  // radix-4 Booth rows of x * y, or of -(x * y) with every digit negated
  // Row k is the digit times x in WIDTH + 1 bits with its sign bit inverted,
  // and the sign corrections go to the constant row. The +1 of a negative
  // digit sits in the free low bits of the next row, the last one in a row
  // of its own.
  function automatic logic [(DIGITS+1)*OUT_WIDTH-1:0] booth_rows(input logic [WIDTH-1:0] x, input logic [WIDTH-1:0] y, input logic negate);
    logic [(DIGITS+1)*OUT_WIDTH-1:0] rows;
    logic [WIDTH:0]           wide;
    logic [WIDTH:0]           padded;
    logic [WIDTH:0]           bits;
    logic [OUT_WIDTH-1:0]            row;
    logic                     low;
    logic                     one;
    logic                     two;
    logic                     negative;
    logic                     previous_negative;
    wide = {x[WIDTH-1], x};
    padded = {x, 1'b0};
    previous_negative = 1'b0;
    rows = '0;
    for (int k = 0; k < DIGITS; k++) begin
      low = (k == 0) ? 1'b0 : y[2*k-1];
      one = y[2*k] ^ low;
      two = (y[2*k+1] ^ y[2*k]) & ~(y[2*k] ^ low);
      negative = y[2*k+1] ^ negate;
      bits = (({(WIDTH + 1){one}} & wide) | ({(WIDTH + 1){two}} & padded)) ^ {(WIDTH + 1){negative}};
      bits[WIDTH] = ~bits[WIDTH];
      row = OUT_WIDTH'(bits) << (2 * k);
      if (k > 0) begin
        row = row | (OUT_WIDTH'(previous_negative) << (2 * k - 2));
      end
      rows[k*OUT_WIDTH +: OUT_WIDTH] = row;
      previous_negative = negative;
    end
    rows[DIGITS*OUT_WIDTH +: OUT_WIDTH] = OUT_WIDTH'(previous_negative) << (2 * DIGITS - 2);
    return rows;
  endfunction

  function automatic logic [OUT_WIDTH-1:0] booth_constant();
    logic [OUT_WIDTH-1:0] total;
    total = '0;
    for (int k = 0; k < DIGITS; k++) begin
      total = total - (OUT_WIDTH'(1) << (WIDTH + 2 * k));
    end
    return total;
  endfunction

  // squares fold a_i a_j and a_j a_i into one bit at weight 2^(i+j+1)
  // As in Baugh-Wooley, the bits of negative weight are inverted and their
  // weights are subtracted in the constant row.
  function automatic logic [OUT_WIDTH-1:0] square_row(input logic [WIDTH-1:0] x, input int row);
    logic [WIDTH-1:0] bits;
    bits = {WIDTH{x[row]}} & x & ((WIDTH'(1) << row) - WIDTH'(1));
    if (row == WIDTH - 1) begin
      bits = bits ^ ~SIGN_BIT;
    end
    return OUT_WIDTH'(bits) << (row + 1);
  endfunction

  function automatic logic [OUT_WIDTH-1:0] square_diagonal(input logic [WIDTH-1:0] x);
    logic [OUT_WIDTH-1:0] bits;
    bits = '0;
    for (int i = 0; i < WIDTH; i++) begin
      bits[2 * i] = x[i];
    end
    return bits;
  endfunction

  function automatic logic [OUT_WIDTH-1:0] square_constant();
    logic [OUT_WIDTH-1:0] total;
    total = '0;
    for (int i = 0; i < WIDTH - 1; i++) begin
      total = total - (OUT_WIDTH'(1) << (i + WIDTH));
    end
    return total;
  endfunction

  function automatic int rows_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int l = 0; l < levels; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int tree_depth(input int rows);
    int count;
    int depth;
    count = rows;
    depth = 0;
    while (count > 2) begin
      count = count - count / 3;
      depth = depth + 1;
    end
    return depth;
  endfunction

  // partial products of a_i c_i + a_q c_q, a_q c_i - a_i c_q and a_i a_i + a_q a_q
  logic [(DIGITS+1)*OUT_WIDTH-1:0] real_first;
  logic [(DIGITS+1)*OUT_WIDTH-1:0] real_second;
  logic [(DIGITS+1)*OUT_WIDTH-1:0] imag_first;
  logic [(DIGITS+1)*OUT_WIDTH-1:0] imag_second;

  assign real_first = booth_rows(a_real, c_real, 1'b0);
  assign real_second = booth_rows(a_imag, c_imag, 1'b0);
  assign imag_first = booth_rows(a_imag, c_real, 1'b0);
  assign imag_second = booth_rows(a_real, c_imag, 1'b1);

  for (genvar t = 0; t < TREES; t++) begin : g_tree
    localparam int ROWS = (t == 2) ? SQUARE_ROWS : PRODUCT_ROWS;
    localparam int DEPTH = tree_depth(ROWS);

    logic [OUT_WIDTH-1:0] matrix [ROWS];

    if (t == 0) begin : g_real
      for (genvar r = 0; r <= DIGITS; r++) begin : g_row
        assign matrix[r] = real_first[r*OUT_WIDTH +: OUT_WIDTH];
        assign matrix[DIGITS + 1 + r] = real_second[r*OUT_WIDTH +: OUT_WIDTH];
      end
      assign matrix[2 * DIGITS + 2] = booth_constant() + booth_constant();
    end else if (t == 1) begin : g_imag
      for (genvar r = 0; r <= DIGITS; r++) begin : g_row
        assign matrix[r] = imag_first[r*OUT_WIDTH +: OUT_WIDTH];
        assign matrix[DIGITS + 1 + r] = imag_second[r*OUT_WIDTH +: OUT_WIDTH];
      end
      assign matrix[2 * DIGITS + 2] = booth_constant() + booth_constant();
    end else begin : g_power
      assign matrix[0] = square_diagonal(a_real);
      assign matrix[WIDTH] = square_diagonal(a_imag);
      for (genvar j = 1; j < WIDTH; j++) begin : g_row
        assign matrix[j] = square_row(a_real, j);
        assign matrix[WIDTH + j] = square_row(a_imag, j);
      end
      assign matrix[2 * WIDTH] = square_constant() + square_constant();
    end

    // carry-save levels, three rows into two
    for (genvar l = 0; l <= DEPTH; l++) begin : g_level
      localparam int COUNT = rows_after(ROWS, l);
      logic [OUT_WIDTH-1:0] rows [COUNT];

      if (l == 0) begin : g_input
        for (genvar r = 0; r < ROWS; r++) begin : g_row
          assign rows[r] = matrix[r];
        end
      end else begin : g_reduce
        localparam int INPUTS = rows_after(ROWS, l - 1);
        localparam int GROUPS = INPUTS / 3;

        for (genvar g = 0; g < GROUPS; g++) begin : g_adder
          logic [OUT_WIDTH-1:0] x;
          logic [OUT_WIDTH-1:0] y;
          logic [OUT_WIDTH-1:0] z;

          assign x = g_level[l-1].rows[3 * g];
          assign y = g_level[l-1].rows[3 * g + 1];
          assign z = g_level[l-1].rows[3 * g + 2];
          assign rows[2 * g] = x ^ y ^ z;
          assign rows[2 * g + 1] = ((x & y) | (x & z) | (y & z)) << 1;
        end

        for (genvar r = 0; r < INPUTS - 3 * GROUPS; r++) begin : g_pass
          assign rows[2 * GROUPS + r] = g_level[l-1].rows[3 * GROUPS + r];
        end
      end
    end
  end

  // stage 1: partial products and trees
  logic tree_clk;

  clock_gate u_tree_gate (
    .clk(clk),
    .enable(load_tree),
    .test_enable(scan_en),
    .gated_clk(tree_clk)
  );

  // the power is below 2^(OUT_WIDTH-1), so its top bit is not kept
  for (genvar t = 0; t < TREES; t++) begin : g_stage
    localparam int KEEP = (t == 2) ? OUT_WIDTH - 1 : OUT_WIDTH;
    localparam int DEPTH = tree_depth((t == 2) ? SQUARE_ROWS : PRODUCT_ROWS);
    logic [KEEP-1:0] sum;
    logic [KEEP-1:0] carry;

    always_ff @(posedge tree_clk) begin
      sum <= g_tree[t].g_level[DEPTH].rows[0][KEEP-1:0];
      carry <= g_tree[t].g_level[DEPTH].rows[1][KEEP-1:0];
    end
  end

  // stage 2: final add
  logic output_clk;

  clock_gate u_output_gate (
    .clk(clk),
    .enable(load_output),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_real <= g_stage[0].sum + g_stage[0].carry;
    out_imag <= g_stage[1].sum + g_stage[1].carry;
  end

  if (POWER) begin : g_power_output
    always_ff @(posedge output_clk) begin
      out_power <= g_stage[2].sum + g_stage[2].carry;
    end
  end else begin : g_no_power
    assign out_power = '0;
  end

endmodule
