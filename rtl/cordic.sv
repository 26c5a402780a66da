module cordic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        load,
  input  logic [35:0] real_in,
  input  logic [35:0] imag_in,
  output logic        result_valid,
  output logic [15:0] angle,
  output logic [37:0] magnitude
);

  // a step is split over three stages (low add, high add, shift) that form a ring, and up to
  // three vectors circulate in it, so the ring still completes one step a cycle
  localparam logic [4:0] STEP_COUNT = 5'd18;

  // low add stage
  logic        low_valid;
  logic [4:0]  low_step;
  logic [19:0] low_x;
  logic [19:0] low_y;
  logic        low_carry_x;
  logic        low_carry_y;
  logic [19:0] low_x_upper;
  logic [19:0] low_y_upper;
  logic [19:0] low_x_operand_upper;
  logic [19:0] low_y_operand_upper;
  logic [19:0] low_z;

  // high add stage
  logic        high_valid;
  logic [4:0]  high_step;
  logic signed [39:0] high_x;
  logic signed [39:0] high_y;
  logic [19:0] high_z;
  logic        finished;

  // shift stage, which also prepares the operands of the next step
  logic        shift_valid;
  logic [4:0]  shift_step;
  logic [39:0] shift_x;
  logic [39:0] shift_y;
  logic [39:0] shift_x_operand;
  logic [39:0] shift_y_operand;
  logic        shift_carry_x;
  logic        shift_carry_y;
  logic [19:0] shift_z;

  logic        negate_input;
  logic        rotate_down;
  logic [39:0] scaled_x;
  logic [39:0] scaled_y;
  logic [19:0] angle_step;
  logic [39:0] base_x;
  logic [39:0] base_y;
  logic [39:0] operand_x;
  logic [39:0] operand_y;
  logic        carry_x;
  logic        carry_y;
  logic [19:0] next_z;
  logic [20:0] sum_x_low;
  logic [20:0] sum_y_low;
  logic [19:0] sum_x_high;
  logic [19:0] sum_y_high;

  logic low_clk;
  logic high_clk;
  logic shift_clk;

  // arctangent table, 2^20 per cycle
  always_comb begin
    case (high_step)
      5'd0: angle_step = 20'd131072;
      5'd1: angle_step = 20'd77376;
      5'd2: angle_step = 20'd40884;
      5'd3: angle_step = 20'd20753;
      5'd4: angle_step = 20'd10417;
      5'd5: angle_step = 20'd5213;
      5'd6: angle_step = 20'd2607;
      5'd7: angle_step = 20'd1304;
      5'd8: angle_step = 20'd652;
      5'd9: angle_step = 20'd326;
      5'd10: angle_step = 20'd163;
      5'd11: angle_step = 20'd81;
      5'd12: angle_step = 20'd41;
      5'd13: angle_step = 20'd20;
      5'd14: angle_step = 20'd10;
      5'd15: angle_step = 20'd5;
      5'd16: angle_step = 20'd3;
      5'd17: angle_step = 20'd1;
      default: angle_step = 20'd0;
    endcase
  end

  // step operands, or the pre-rotation of a new vector
  // the angle starts at 8 rather than 0, which adds the rounding term of the output angle
  assign negate_input = real_in[35];

  always_comb begin
    if (load) begin
      base_x = 40'd0;
      base_y = 40'd0;
      operand_x = {{4{real_in[35]}}, real_in} ^ {40{negate_input}};
      operand_y = {{4{imag_in[35]}}, imag_in} ^ {40{negate_input}};
      carry_x = negate_input;
      carry_y = negate_input;
      next_z = {negate_input, 19'd8};
    end else begin
      base_x = shift_x;
      base_y = shift_y;
      operand_x = shift_x_operand;
      operand_y = shift_y_operand;
      carry_x = shift_carry_x;
      carry_y = shift_carry_y;
      next_z = shift_z;
    end
  end

  assign sum_x_low = {1'b0, base_x[19:0]} + {1'b0, operand_x[19:0]} + {20'd0, carry_x};
  assign sum_y_low = {1'b0, base_y[19:0]} + {1'b0, operand_y[19:0]} + {20'd0, carry_y};

  // low add stage
  clock_gate u_low_gate (
    .clk(clk),
    .enable(load | shift_valid),
    .test_enable(scan_en),
    .gated_clk(low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_x <= sum_x_low[19:0];
    low_y <= sum_y_low[19:0];
    low_carry_x <= sum_x_low[20];
    low_carry_y <= sum_y_low[20];
    low_x_upper <= base_x[39:20];
    low_y_upper <= base_y[39:20];
    low_x_operand_upper <= operand_x[39:20];
    low_y_operand_upper <= operand_y[39:20];
    low_z <= next_z;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_valid <= 1'b0;
      low_step <= 5'd0;
    end else begin
      low_valid <= load | shift_valid;
      if (load) begin
        low_step <= 5'd0;
      end else if (shift_valid) begin
        low_step <= shift_step + 5'd1;
      end
    end
  end

  // high add stage
  assign sum_x_high = low_x_upper + low_x_operand_upper + {19'd0, low_carry_x};
  assign sum_y_high = low_y_upper + low_y_operand_upper + {19'd0, low_carry_y};

  clock_gate u_high_gate (
    .clk(clk),
    .enable(low_valid),
    .test_enable(scan_en),
    .gated_clk(high_clk)
  );

  always_ff @(posedge high_clk) begin
    high_x <= {sum_x_high, low_x};
    high_y <= {sum_y_high, low_y};
    high_z <= low_z;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_valid <= 1'b0;
      high_step <= 5'd0;
    end else begin
      high_valid <= low_valid;
      if (low_valid) begin
        high_step <= low_step;
      end
    end
  end

  assign finished = high_valid & (high_step == STEP_COUNT);

  // shift stage
  assign rotate_down = high_y[39];
  assign scaled_x = high_x >>> high_step;
  assign scaled_y = high_y >>> high_step;

  clock_gate u_shift_gate (
    .clk(clk),
    .enable(high_valid & ~finished),
    .test_enable(scan_en),
    .gated_clk(shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    shift_x <= high_x;
    shift_y <= high_y;
    shift_x_operand <= scaled_y ^ {40{rotate_down}};
    shift_y_operand <= scaled_x ^ {40{~rotate_down}};
    shift_carry_x <= rotate_down;
    shift_carry_y <= ~rotate_down;
    shift_z <= high_z + (angle_step ^ {20{rotate_down}}) + {19'd0, rotate_down};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
      shift_step <= 5'd0;
    end else begin
      shift_valid <= high_valid & ~finished;
      if (high_valid) begin
        shift_step <= high_step;
      end
    end
  end

  assign result_valid = finished;
  assign angle = high_z[19:4];
  assign magnitude = high_x[37:0];

endmodule
