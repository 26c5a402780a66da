module carry_select_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] augend,
  input  logic [WIDTH-1:0] addend,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  // the upper half is formed for both carries and picked by the lower half, so the carry
  // chain is half the width even when synthesis maps each half as a ripple adder
  localparam int LOW_WIDTH = WIDTH / 2;
  localparam int HIGH_WIDTH = WIDTH - LOW_WIDTH;

  logic [LOW_WIDTH:0]  low_sum;
  logic [HIGH_WIDTH:0] high_sum;
  logic [HIGH_WIDTH:0] high_sum_carry;

  assign low_sum = {1'b0, augend[LOW_WIDTH-1:0]} + {1'b0, addend[LOW_WIDTH-1:0]} + {{LOW_WIDTH{1'b0}}, carry_in};
  assign high_sum = {1'b0, augend[WIDTH-1:LOW_WIDTH]} + {1'b0, addend[WIDTH-1:LOW_WIDTH]};
  assign high_sum_carry = {1'b0, augend[WIDTH-1:LOW_WIDTH]} + {1'b0, addend[WIDTH-1:LOW_WIDTH]} + {{HIGH_WIDTH{1'b0}}, 1'b1};

  assign sum[LOW_WIDTH-1:0] = low_sum[LOW_WIDTH-1:0];
  assign sum[WIDTH-1:LOW_WIDTH] = low_sum[LOW_WIDTH] ? high_sum_carry[HIGH_WIDTH-1:0] : high_sum[HIGH_WIDTH-1:0];
  assign carry_out = low_sum[LOW_WIDTH] ? high_sum_carry[HIGH_WIDTH] : high_sum[HIGH_WIDTH];

endmodule
