module fit_unit import dce_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [31:0] det_threshold,
  output logic        mem_read,
  output logic        mem_write,
  output logic [7:0]  mem_address,
  output logic [63:0] mem_write_data,
  input  logic [63:0] mem_read_data,
  output logic        done,
  output logic        fit_valid,
  output logic [6:0]  weighted_blocks
);

  // sum widths from the magnitude bounds of the fit
  localparam int S0_WIDTH = 14;
  localparam int S1_WIDTH = 19;
  localparam int S2_WIDTH = 23;
  localparam int S3_WIDTH = 28;
  localparam int S4_WIDTH = 32;
  localparam int T0_WIDTH = 38;
  localparam int T1_WIDTH = 42;
  localparam int T2_WIDTH = 47;
  localparam int BUS_WIDTH = 47;
  localparam int MULTIPLICAND_WIDTH = 57;
  localparam int HIGH_WIDTH = MULTIPLICAND_WIDTH + 1;
  localparam int LOW_WIDTH = 47;
  localparam int PRODUCT_REGISTER_WIDTH = HIGH_WIDTH + LOW_WIDTH;
  localparam int DETERMINANT_WIDTH = 97;
  localparam int HALF_WIDTH = 49;
  localparam int COEFFICIENT_WIDTH = 48;

  // multiplier bit counts less one
  localparam logic [6:0] MOMENT_LAST = 7'd8;
  localparam logic [6:0] MINOR_LAST = 7'd32;
  localparam logic [6:0] TERM_LAST = 7'd46;
  localparam logic [6:0] DIVIDE_LAST = 7'd111;

  // operand numbers, one-hot in operand_select
  localparam logic [2:0] OPERAND_S0 = 3'd0;
  localparam logic [2:0] OPERAND_S1 = 3'd1;
  localparam logic [2:0] OPERAND_S2 = 3'd2;
  localparam logic [2:0] OPERAND_S3 = 3'd3;
  localparam logic [2:0] OPERAND_S4 = 3'd4;
  localparam logic [2:0] OPERAND_T0 = 3'd5;
  localparam logic [2:0] OPERAND_T1 = 3'd6;
  localparam logic [2:0] OPERAND_T2 = 3'd7;

  typedef enum logic [4:0] {
    STATE_IDLE,
    STATE_READ,
    STATE_CAPTURE,
    STATE_FIRST,
    STATE_MOMENT_MULTIPLY,
    STATE_MOMENT_SUM,
    STATE_DISPATCH,
    STATE_MINOR_LOAD_A,
    STATE_MINOR_LOAD_B,
    STATE_MINOR_FIRST_MULTIPLY,
    STATE_MINOR_RELOAD_B,
    STATE_MINOR_RELOAD_A,
    STATE_MINOR_SECOND_MULTIPLY,
    STATE_MINOR_STORE,
    STATE_TERM_LOAD,
    STATE_TERM_MULTIPLY,
    STATE_TERM_LOW,
    STATE_TERM_HIGH,
    STATE_CHECK,
    STATE_NEGATE_LOW,
    STATE_NEGATE_HIGH,
    STATE_DIVIDE_INIT,
    STATE_DIVIDE_LOW,
    STATE_DIVIDE_HIGH,
    STATE_DIVIDE_FINISH,
    STATE_WRITE,
    STATE_DONE
  } state_t;

  typedef enum logic [1:0] {
    ITEM_MINOR,
    ITEM_TERM,
    ITEM_CHECK,
    ITEM_DIVIDE
  } item_t;

  state_t     state;
  logic [4:0] step;
  logic [1:0] coefficient_index;
  logic [5:0] block;
  logic [6:0] weighted_count;
  logic [6:0] iteration;
  logic       sums_empty;
  logic       multiply_negate;
  logic       quotient_overflow;
  logic       saturated;
  logic       negative;
  logic       saved_bit;
  logic       half_carry;

  logic [23:0]                        beat_centroid;
  logic [7:0]                         beat_weight;
  logic [7:0]                         operand_select;
  logic [MULTIPLICAND_WIDTH-1:0]      multiplicand;
  logic [PRODUCT_REGISTER_WIDTH-1:0]  product;
  logic [PRODUCT_REGISTER_WIDTH-1:50] product_upper;
  logic [49:0]                        product_lower;
  logic [DETERMINANT_WIDTH-1:0]       determinant;
  logic [DETERMINANT_WIDTH-1:49]      determinant_high;
  logic [48:0]                        determinant_low;
  logic [DETERMINANT_WIDTH-1:0]       numerator;
  logic [DETERMINANT_WIDTH-1:49]      numerator_high;
  logic [48:0]                        numerator_low;

  assign product = {product_upper, product_lower};
  assign determinant = {determinant_high, determinant_low};
  assign numerator = {numerator_high, numerator_low};

  logic [S0_WIDTH-1:0] s0;
  logic [S1_WIDTH-1:0] s1;
  logic [S2_WIDTH-1:0] s2;
  logic [S3_WIDTH-1:0] s3;
  logic [S4_WIDTH-1:0] s4;
  logic [T0_WIDTH-1:0] t0;
  logic [T1_WIDTH-1:0] t1;
  logic [T2_WIDTH-1:0] t2;

  // state groups
  logic multiplying;
  logic iteration_last;
  logic weighted_beat;
  logic block_last;

  assign multiplying = (state == STATE_MOMENT_MULTIPLY)
                     | (state == STATE_MINOR_FIRST_MULTIPLY)
                     | (state == STATE_MINOR_SECOND_MULTIPLY)
                     | (state == STATE_TERM_MULTIPLY);
  assign iteration_last = (iteration == 7'd0);
  assign weighted_beat = (beat_weight != 8'd0);
  assign block_last = (block == 6'd63);

  // solve program
  // minors are formed again for each numerator after the first, and one numerator register
  // then serves all three coefficients
  item_t      item_kind;
  logic [2:0] item_a;
  logic [2:0] item_b;
  logic [2:0] item_c;
  logic [2:0] item_d;
  logic       item_negate;
  logic       item_determinant;
  logic       item_first;

  always_comb begin
    item_kind = ITEM_MINOR;
    item_a = OPERAND_S0;
    item_b = OPERAND_S0;
    item_c = OPERAND_S0;
    item_d = OPERAND_S0;
    item_negate = 1'b0;
    item_determinant = 1'b0;
    item_first = 1'b0;
    case (step)
      5'd0: begin
        item_a = OPERAND_S2;
        item_b = OPERAND_S4;
        item_c = OPERAND_S3;
        item_d = OPERAND_S3;
      end
      5'd1: begin
        item_kind = ITEM_TERM;
        item_a = OPERAND_S0;
        item_determinant = 1'b1;
        item_first = 1'b1;
      end
      5'd2: begin
        item_kind = ITEM_TERM;
        item_a = OPERAND_T0;
        item_first = 1'b1;
      end
      5'd3: begin
        item_a = OPERAND_S1;
        item_b = OPERAND_S4;
        item_c = OPERAND_S2;
        item_d = OPERAND_S3;
      end
      5'd4: begin
        item_kind = ITEM_TERM;
        item_a = OPERAND_S1;
        item_negate = 1'b1;
        item_determinant = 1'b1;
      end
      5'd5: begin
        item_kind = ITEM_TERM;
        item_a = OPERAND_T1;
        item_negate = 1'b1;
      end
      5'd6: begin
        item_a = OPERAND_S1;
        item_b = OPERAND_S3;
        item_c = OPERAND_S2;
        item_d = OPERAND_S2;
      end
      5'd7: begin
        item_kind = ITEM_TERM;
        item_a = OPERAND_S2;
        item_determinant = 1'b1;
      end
      5'd8: begin
        item_kind = ITEM_TERM;
        item_a = OPERAND_T2;
      end
      5'd9: begin
        item_kind = ITEM_CHECK;
      end
      5'd10: begin
        item_kind = ITEM_DIVIDE;
      end
      5'd11: begin
        item_a = OPERAND_S1;
        item_b = OPERAND_S4;
        item_c = OPERAND_S2;
        item_d = OPERAND_S3;
      end
      5'd12: begin
        item_kind = ITEM_TERM;
        item_a = OPERAND_T0;
        item_negate = 1'b1;
        item_first = 1'b1;
      end
      5'd13: begin
        item_a = OPERAND_S0;
        item_b = OPERAND_S4;
        item_c = OPERAND_S2;
        item_d = OPERAND_S2;
      end
      5'd14: begin
        item_kind = ITEM_TERM;
        item_a = OPERAND_T1;
      end
      5'd15: begin
        item_a = OPERAND_S0;
        item_b = OPERAND_S3;
        item_c = OPERAND_S1;
        item_d = OPERAND_S2;
      end
      5'd16: begin
        item_kind = ITEM_TERM;
        item_a = OPERAND_T2;
        item_negate = 1'b1;
      end
      5'd17: begin
        item_kind = ITEM_DIVIDE;
      end
      5'd18: begin
        item_a = OPERAND_S1;
        item_b = OPERAND_S3;
        item_c = OPERAND_S2;
        item_d = OPERAND_S2;
      end
      5'd19: begin
        item_kind = ITEM_TERM;
        item_a = OPERAND_T0;
        item_first = 1'b1;
      end
      5'd20: begin
        item_a = OPERAND_S0;
        item_b = OPERAND_S3;
        item_c = OPERAND_S1;
        item_d = OPERAND_S2;
      end
      5'd21: begin
        item_kind = ITEM_TERM;
        item_a = OPERAND_T1;
        item_negate = 1'b1;
      end
      5'd22: begin
        item_a = OPERAND_S0;
        item_b = OPERAND_S2;
        item_c = OPERAND_S1;
        item_d = OPERAND_S1;
      end
      5'd23: begin
        item_kind = ITEM_TERM;
        item_a = OPERAND_T2;
      end
      default: begin
        item_kind = ITEM_DIVIDE;
      end
    endcase
  end

  // operand bus
  logic [BUS_WIDTH-1:0] operand;

  assign operand = ({BUS_WIDTH{operand_select[0]}} & BUS_WIDTH'(s0))
                 | ({BUS_WIDTH{operand_select[1]}} & BUS_WIDTH'(signed'(s1)))
                 | ({BUS_WIDTH{operand_select[2]}} & BUS_WIDTH'(s2))
                 | ({BUS_WIDTH{operand_select[3]}} & BUS_WIDTH'(signed'(s3)))
                 | ({BUS_WIDTH{operand_select[4]}} & BUS_WIDTH'(s4))
                 | ({BUS_WIDTH{operand_select[5]}} & BUS_WIDTH'(signed'(t0)))
                 | ({BUS_WIDTH{operand_select[6]}} & BUS_WIDTH'(signed'(t1)))
                 | ({BUS_WIDTH{operand_select[7]}} & t2);

  // block position and product fields after 9 and 33 steps
  logic signed [8:0] position;
  logic [41:0]       moment_product;
  logic [56:0]       minor_product;

  assign position = 9'(signed'({~block[5], block[4:0]}));
  assign moment_product = product[79:38];
  assign minor_product = product[70:14];

  // shift-add multiplier, one multiplier bit a cycle
  logic                  multiply_bit;
  logic                  multiply_subtract;
  logic [HIGH_WIDTH-1:0] multiply_addend;
  logic [HIGH_WIDTH-1:0] multiply_sum;

  // the last step subtracts because the sign bit weighs -2^(n-1), and a negated product inverts every step
  assign multiply_bit = product[0];
  assign multiply_subtract = multiply_bit & (iteration_last ^ multiply_negate);
  assign multiply_addend = {HIGH_WIDTH{multiply_bit}}
                         & ({multiplicand[MULTIPLICAND_WIDTH-1], multiplicand} ^ {HIGH_WIDTH{multiply_subtract}});
  assign multiply_sum = product[PRODUCT_REGISTER_WIDTH-1:LOW_WIDTH] + multiply_addend + HIGH_WIDTH'(multiply_subtract);

  // general adder for sums, accumulation halves, division and negation
  logic                  divide_subtract;
  logic [HALF_WIDTH-1:0] general_x;
  logic [HALF_WIDTH-1:0] general_y;
  logic                  general_invert;
  logic                  general_carry_in;
  logic [HALF_WIDTH:0]   general_sum;

  assign divide_subtract = ~product[97];

  always_comb begin
    general_x = '0;
    general_y = '0;
    general_invert = 1'b0;
    general_carry_in = 1'b0;
    // the first weighted block adds to zero, so the sums need no clear
    case (state)
      STATE_FIRST: begin
        general_x = HALF_WIDTH'(beat_weight);
        general_y = sums_empty ? '0 : HALF_WIDTH'(signed'(operand));
      end
      STATE_MOMENT_SUM: begin
        general_x = HALF_WIDTH'(signed'(moment_product));
        general_y = sums_empty ? '0 : HALF_WIDTH'(signed'(operand));
      end
      STATE_TERM_LOW: begin
        general_x = product[48:0];
        if (!item_first) begin
          general_y = item_determinant ? determinant[48:0] : numerator[48:0];
        end
      end
      STATE_TERM_HIGH: begin
        general_x = {product[97:50], saved_bit};
        general_carry_in = half_carry;
        if (!item_first) begin
          general_y = item_determinant ? {determinant[96], determinant[96:49]}
                                             : {numerator[96], numerator[96:49]};
        end
      end
      STATE_NEGATE_LOW: begin
        general_y = numerator[48:0];
        general_invert = 1'b1;
        general_carry_in = 1'b1;
      end
      STATE_NEGATE_HIGH: begin
        general_y = {numerator[96], numerator[96:49]};
        general_invert = 1'b1;
        general_carry_in = half_carry;
      end
      STATE_DIVIDE_LOW: begin
        general_x = product[48:0];
        general_y = determinant[48:0];
        general_invert = divide_subtract;
        general_carry_in = divide_subtract;
      end
      STATE_DIVIDE_HIGH: begin
        general_x = {product[97:50], saved_bit};
        general_y = {determinant[96], determinant[96:49]};
        general_invert = divide_subtract;
        general_carry_in = half_carry;
      end
      STATE_DIVIDE_FINISH: begin
        general_y = {1'b0, multiplicand[47:0]};
        general_invert = 1'b1;
        general_carry_in = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign general_sum = (HALF_WIDTH+1)'(general_x)
                     + (HALF_WIDTH+1)'(general_y ^ {HALF_WIDTH{general_invert}})
                     + (HALF_WIDTH+1)'(general_carry_in);

  // control
  logic fit_passes;
  logic quotient_bit;

  assign fit_passes = (weighted_count >= 7'd3)
                    & ~determinant[96]
                    & ((|determinant[95:48]) | (determinant[47:16] >= det_threshold));
  assign quotient_bit = ~general_sum[47];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      step <= 5'd0;
      coefficient_index <= 2'd0;
      block <= 6'd0;
      weighted_count <= 7'd0;
      sums_empty <= 1'b1;
      fit_valid <= 1'b0;
    end else if (start) begin
      state <= STATE_READ;
      step <= 5'd0;
      coefficient_index <= 2'd0;
      block <= 6'd0;
      weighted_count <= 7'd0;
      sums_empty <= 1'b1;
      fit_valid <= 1'b0;
    end else begin
      case (state)
        STATE_READ: begin
          state <= STATE_CAPTURE;
        end
        STATE_CAPTURE: begin
          state <= STATE_FIRST;
        end
        STATE_FIRST: begin
          if (weighted_beat) begin
            weighted_count <= weighted_count + 7'd1;
            state <= STATE_MOMENT_MULTIPLY;
          end else if (!block_last) begin
            block <= block + 6'd1;
            state <= STATE_READ;
          end else if (weighted_count >= 7'd3) begin
            state <= STATE_DISPATCH;
          end else begin
            state <= STATE_CHECK;
          end
        end
        STATE_MOMENT_MULTIPLY: begin
          if (iteration_last) begin
            state <= STATE_MOMENT_SUM;
          end
        end
        STATE_MOMENT_SUM: begin
          if (!operand_select[OPERAND_T2]) begin
            state <= STATE_MOMENT_MULTIPLY;
          end else begin
            sums_empty <= 1'b0;
            if (!block_last) begin
              block <= block + 6'd1;
              state <= STATE_READ;
            end else if (weighted_count >= 7'd3) begin
              state <= STATE_DISPATCH;
            end else begin
              state <= STATE_CHECK;
            end
          end
        end
        STATE_DISPATCH: begin
          case (item_kind)
            ITEM_MINOR: state <= STATE_MINOR_LOAD_A;
            ITEM_TERM: state <= STATE_TERM_LOAD;
            ITEM_CHECK: state <= STATE_CHECK;
            default: begin
              if (numerator[96]) begin
                state <= STATE_NEGATE_LOW;
              end else begin
                state <= STATE_DIVIDE_INIT;
              end
            end
          endcase
        end
        STATE_MINOR_LOAD_A: begin
          state <= STATE_MINOR_LOAD_B;
        end
        STATE_MINOR_LOAD_B: begin
          state <= STATE_MINOR_FIRST_MULTIPLY;
        end
        STATE_MINOR_FIRST_MULTIPLY: begin
          if (iteration_last) begin
            state <= STATE_MINOR_RELOAD_B;
          end
        end
        STATE_MINOR_RELOAD_B: begin
          state <= STATE_MINOR_RELOAD_A;
        end
        STATE_MINOR_RELOAD_A: begin
          state <= STATE_MINOR_SECOND_MULTIPLY;
        end
        STATE_MINOR_SECOND_MULTIPLY: begin
          if (iteration_last) begin
            state <= STATE_MINOR_STORE;
          end
        end
        STATE_MINOR_STORE: begin
          step <= step + 5'd1;
          state <= STATE_DISPATCH;
        end
        STATE_TERM_LOAD: begin
          state <= STATE_TERM_MULTIPLY;
        end
        STATE_TERM_MULTIPLY: begin
          if (iteration_last) begin
            state <= STATE_TERM_LOW;
          end
        end
        STATE_TERM_LOW: begin
          state <= STATE_TERM_HIGH;
        end
        STATE_TERM_HIGH: begin
          step <= step + 5'd1;
          state <= STATE_DISPATCH;
        end
        STATE_CHECK: begin
          fit_valid <= fit_passes;
          if (fit_passes) begin
            step <= step + 5'd1;
            state <= STATE_DISPATCH;
          end else begin
            state <= STATE_WRITE;
          end
        end
        STATE_NEGATE_LOW: begin
          state <= STATE_NEGATE_HIGH;
        end
        STATE_NEGATE_HIGH: begin
          state <= STATE_DIVIDE_INIT;
        end
        STATE_DIVIDE_INIT: begin
          state <= STATE_DIVIDE_LOW;
        end
        STATE_DIVIDE_LOW: begin
          state <= STATE_DIVIDE_HIGH;
        end
        STATE_DIVIDE_HIGH: begin
          if (iteration_last) begin
            state <= STATE_DIVIDE_FINISH;
          end else begin
            state <= STATE_DIVIDE_LOW;
          end
        end
        STATE_DIVIDE_FINISH: begin
          state <= STATE_WRITE;
        end
        STATE_WRITE: begin
          if (coefficient_index == 2'd2) begin
            state <= STATE_DONE;
          end else begin
            coefficient_index <= coefficient_index + 2'd1;
            if (fit_valid) begin
              step <= step + 5'd1;
              state <= STATE_DISPATCH;
            end
          end
        end
        STATE_DONE: begin
          state <= STATE_IDLE;
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // multiplier and divider counters and flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iteration <= 7'd0;
      multiply_negate <= 1'b0;
      quotient_overflow <= 1'b0;
      negative <= 1'b0;
      saturated <= 1'b0;
    end else begin
      case (state)
        STATE_FIRST,
        STATE_MOMENT_SUM: begin
          iteration <= MOMENT_LAST;
          multiply_negate <= 1'b0;
        end
        STATE_MINOR_LOAD_B: begin
          iteration <= MINOR_LAST;
          multiply_negate <= 1'b0;
        end
        STATE_MINOR_RELOAD_A: begin
          iteration <= MINOR_LAST;
          multiply_negate <= 1'b1;
        end
        STATE_TERM_LOAD: begin
          iteration <= TERM_LAST;
          multiply_negate <= item_negate;
        end
        STATE_DISPATCH: begin
          negative <= numerator[96];
        end
        STATE_DIVIDE_INIT: begin
          iteration <= DIVIDE_LAST;
          quotient_overflow <= 1'b0;
        end
        STATE_DIVIDE_HIGH: begin
          iteration <= iteration - 7'd1;
          quotient_overflow <= quotient_overflow | multiplicand[47];
        end
        STATE_DIVIDE_FINISH: begin
          if (negative) begin
            saturated <= quotient_overflow | (multiplicand[47] & (|multiplicand[46:0]));
          end else begin
            saturated <= quotient_overflow | multiplicand[47];
          end
        end
        default: begin
          if (multiplying) begin
            iteration <= iteration - 7'd1;
          end
        end
      endcase
      if (start) begin
        saturated <= 1'b0;
      end
    end
  end

  // the high half of a split add takes the carry and the remainder bit that the low half overwrote
  always_ff @(posedge clk) begin
    half_carry <= general_sum[HALF_WIDTH];
    saved_bit <= product[49];
  end

  // centroid beat
  logic beat_clk;

  clock_gate u_beat_gate (
    .clk(clk),
    .enable(state == STATE_CAPTURE),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_centroid <= mem_read_data[23:0];
    beat_weight <= mem_read_data[55:48];
  end

  // operand select
  logic       select_enable;
  logic [7:0] select_next;
  logic       select_clk;

  always_comb begin
    select_enable = 1'b1;
    select_next = operand_select;
    case (state)
      STATE_CAPTURE: select_next = 8'b0000_0001;
      STATE_FIRST: select_next = 8'b0000_0010;
      STATE_MOMENT_SUM: select_next = {operand_select[6:0], 1'b0};
      STATE_DISPATCH: select_next = 8'b1 << item_a;
      STATE_MINOR_LOAD_A: select_next = 8'b1 << item_b;
      STATE_MINOR_LOAD_B: select_next = 8'b1 << item_d;
      STATE_MINOR_RELOAD_B: select_next = 8'b1 << item_c;
      default: select_enable = 1'b0;
    endcase
  end

  clock_gate u_select_gate (
    .clk(clk),
    .enable(select_enable),
    .test_enable(scan_en),
    .gated_clk(select_clk)
  );

  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_select <= 8'd0;
    end else begin
      operand_select <= select_next;
    end
  end

  // multiplicand, also the quotient register
  logic                          multiplicand_enable;
  logic [MULTIPLICAND_WIDTH-1:0] multiplicand_next;
  logic                          multiplicand_clk;

  always_comb begin
    multiplicand_enable = 1'b1;
    multiplicand_next = multiplicand;
    case (state)
      STATE_FIRST: begin
        multiplicand_next = MULTIPLICAND_WIDTH'(beat_weight);
      end
      STATE_MOMENT_SUM: begin
        if (operand_select[OPERAND_S4]) begin
          multiplicand_next = MULTIPLICAND_WIDTH'(signed'(beat_centroid));
        end else begin
          multiplicand_next = MULTIPLICAND_WIDTH'(signed'(moment_product));
        end
      end
      STATE_MINOR_LOAD_A,
      STATE_MINOR_RELOAD_A: begin
        multiplicand_next = MULTIPLICAND_WIDTH'(signed'(operand));
      end
      STATE_MINOR_STORE: begin
        multiplicand_next = minor_product;
      end
      STATE_DIVIDE_INIT: begin
        multiplicand_next = '0;
      end
      STATE_DIVIDE_HIGH: begin
        multiplicand_next = {multiplicand[MULTIPLICAND_WIDTH-2:0], quotient_bit};
      end
      STATE_DIVIDE_FINISH: begin
        if (negative) begin
          multiplicand_next[47:0] = general_sum[47:0];
        end
      end
      default: begin
        multiplicand_enable = 1'b0;
      end
    endcase
  end

  clock_gate u_multiplicand_gate (
    .clk(clk),
    .enable(multiplicand_enable),
    .test_enable(scan_en),
    .gated_clk(multiplicand_clk)
  );

  always_ff @(posedge multiplicand_clk) begin
    multiplicand <= multiplicand_next;
  end

  // product, also the remainder (bits 97:1) and next dividend bit (bit 0)
  logic                     product_lower_enable;
  logic                     product_upper_enable;
  logic [PRODUCT_REGISTER_WIDTH-1:0] product_next;
  logic                     product_lower_clk;
  logic                     product_upper_clk;

  always_comb begin
    product_lower_enable = 1'b1;
    product_upper_enable = 1'b1;
    product_next = product;
    case (state)
      STATE_FIRST: begin
        product_next = {{HIGH_WIDTH{1'b0}}, LOW_WIDTH'(position)};
      end
      STATE_MOMENT_SUM: begin
        if (operand_select[OPERAND_S4]) begin
          product_next = {{HIGH_WIDTH{1'b0}}, LOW_WIDTH'(beat_weight)};
        end else begin
          product_next = {{HIGH_WIDTH{1'b0}}, LOW_WIDTH'(position)};
        end
      end
      STATE_MINOR_LOAD_B,
      STATE_TERM_LOAD: begin
        product_next = {{HIGH_WIDTH{1'b0}}, operand};
      end
      STATE_MINOR_RELOAD_B: begin
        product_next = {HIGH_WIDTH'(signed'(minor_product)), operand};
      end
      STATE_MOMENT_MULTIPLY,
      STATE_MINOR_FIRST_MULTIPLY,
      STATE_MINOR_SECOND_MULTIPLY,
      STATE_TERM_MULTIPLY: begin
        product_next = {multiply_sum[HIGH_WIDTH-1], multiply_sum, product[LOW_WIDTH-1:1]};
      end
      STATE_DIVIDE_INIT: begin
        product_next = {{(PRODUCT_REGISTER_WIDTH-1){1'b0}}, numerator[95]};
      end
      STATE_DIVIDE_LOW: begin
        product_upper_enable = 1'b0;
        product_next[49:0] = {general_sum[48:0], numerator[95]};
      end
      STATE_DIVIDE_HIGH: begin
        product_lower_enable = 1'b0;
        product_next[PRODUCT_REGISTER_WIDTH-1:50] = (PRODUCT_REGISTER_WIDTH-50)'(signed'(general_sum[47:0]));
      end
      default: begin
        product_lower_enable = 1'b0;
        product_upper_enable = 1'b0;
      end
    endcase
  end

  clock_gate u_product_lower_gate (
    .clk(clk),
    .enable(product_lower_enable),
    .test_enable(scan_en),
    .gated_clk(product_lower_clk)
  );

  clock_gate u_product_upper_gate (
    .clk(clk),
    .enable(product_upper_enable),
    .test_enable(scan_en),
    .gated_clk(product_upper_clk)
  );

  always_ff @(posedge product_lower_clk) begin
    product_lower <= product_next[49:0];
  end

  always_ff @(posedge product_upper_clk) begin
    product_upper <= product_next[PRODUCT_REGISTER_WIDTH-1:50];
  end

  // moment sums
  logic [7:0] sum_enable;
  logic [7:0] sum_clk;

  assign sum_enable[0] = (state == STATE_FIRST) & weighted_beat;
  assign sum_enable[7:1] = {7{state == STATE_MOMENT_SUM}} & operand_select[7:1];

  for (genvar i = 0; i < 8; i++) begin : g_sum_gate
    clock_gate u_sum_gate (
      .clk(clk),
      .enable(sum_enable[i]),
      .test_enable(scan_en),
      .gated_clk(sum_clk[i])
    );
  end

  always_ff @(posedge sum_clk[0]) begin
    s0 <= general_sum[S0_WIDTH-1:0];
  end

  always_ff @(posedge sum_clk[1]) begin
    s1 <= general_sum[S1_WIDTH-1:0];
  end

  always_ff @(posedge sum_clk[2]) begin
    s2 <= general_sum[S2_WIDTH-1:0];
  end

  always_ff @(posedge sum_clk[3]) begin
    s3 <= general_sum[S3_WIDTH-1:0];
  end

  always_ff @(posedge sum_clk[4]) begin
    s4 <= general_sum[S4_WIDTH-1:0];
  end

  always_ff @(posedge sum_clk[5]) begin
    t0 <= general_sum[T0_WIDTH-1:0];
  end

  always_ff @(posedge sum_clk[6]) begin
    t1 <= general_sum[T1_WIDTH-1:0];
  end

  always_ff @(posedge sum_clk[7]) begin
    t2 <= general_sum[T2_WIDTH-1:0];
  end

  // determinant and numerator, each in two halves
  logic numerator_shift;
  logic numerator_low_enable;
  logic numerator_high_enable;
  logic determinant_low_clk;
  logic determinant_high_clk;
  logic numerator_low_clk;
  logic numerator_high_clk;

  assign numerator_shift = (state == STATE_DIVIDE_INIT) | (state == STATE_DIVIDE_LOW);
  assign numerator_low_enable = ((state == STATE_TERM_LOW) & ~item_determinant)
                              | (state == STATE_NEGATE_LOW)
                              | numerator_shift;
  assign numerator_high_enable = ((state == STATE_TERM_HIGH) & ~item_determinant)
                               | (state == STATE_NEGATE_HIGH)
                               | numerator_shift;

  clock_gate u_determinant_low_gate (
    .clk(clk),
    .enable((state == STATE_TERM_LOW) & item_determinant),
    .test_enable(scan_en),
    .gated_clk(determinant_low_clk)
  );

  clock_gate u_determinant_high_gate (
    .clk(clk),
    .enable((state == STATE_TERM_HIGH) & item_determinant),
    .test_enable(scan_en),
    .gated_clk(determinant_high_clk)
  );

  clock_gate u_numerator_low_gate (
    .clk(clk),
    .enable(numerator_low_enable),
    .test_enable(scan_en),
    .gated_clk(numerator_low_clk)
  );

  clock_gate u_numerator_high_gate (
    .clk(clk),
    .enable(numerator_high_enable),
    .test_enable(scan_en),
    .gated_clk(numerator_high_clk)
  );

  always_ff @(posedge determinant_low_clk) begin
    determinant_low <= general_sum[48:0];
  end

  always_ff @(posedge determinant_high_clk) begin
    determinant_high <= general_sum[47:0];
  end

  always_ff @(posedge numerator_low_clk) begin
    if (numerator_shift) begin
      numerator_low <= {numerator[47:0], 1'b0};
    end else begin
      numerator_low <= general_sum[48:0];
    end
  end

  always_ff @(posedge numerator_high_clk) begin
    if (numerator_shift) begin
      numerator_high <= numerator[95:48];
    end else begin
      numerator_high <= general_sum[47:0];
    end
  end

  // memory requests, zero while idle
  logic [COEFFICIENT_WIDTH-1:0] coefficient;

  always_comb begin
    if (!fit_valid) begin
      coefficient = '0;
    end else if (saturated) begin
      coefficient = {negative, {(COEFFICIENT_WIDTH-1){~negative}}};
    end else begin
      coefficient = multiplicand[COEFFICIENT_WIDTH-1:0];
    end
  end

  assign mem_read = (state == STATE_READ);
  assign mem_write = (state == STATE_WRITE);
  assign mem_address = ({8{mem_read}} & {block, 2'b00})
                     | ({8{mem_write}} & {4'd0, coefficient_index, 2'b01});
  assign mem_write_data = {64{mem_write}} & {fit_valid, saturated, 12'd0, coefficient_index, coefficient};

  assign done = (state == STATE_DONE);
  assign weighted_blocks = weighted_count;

endmodule
