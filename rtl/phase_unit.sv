module phase_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [23:0] ambiguity_scale,
  input  logic [5:0]  weight_shift,
  input  logic [7:0]  coherence_min,
  output logic        mem_read,
  output logic        mem_write,
  output logic [7:0]  mem_address,
  output logic [63:0] mem_write_data,
  input  logic [63:0] mem_read_data,
  output logic        done
);

  typedef enum logic [2:0] {
    IDLE,
    FETCH,
    SOLVE,
    COMPARE,
    SCALE,
    ROUND,
    WRITE
  } phase_state_t;

  phase_state_t state;
  logic [2:0]   count;
  logic [5:0]   block;
  logic         fetch_last;
  logic         write_last;

  logic [63:0] previous_word;
  logic        capture_word;
  logic        vector_select;
  logic [35:0] vector_real_next;
  logic [35:0] vector_imag_next;
  logic        vector_load;
  logic [35:0] vector_real;
  logic [35:0] vector_imag;

  logic        result_valid;
  logic [15:0] result_angle;
  logic [37:0] result_magnitude;
  logic [1:0]  result_index;
  logic [37:0] magnitude;
  logic [15:0] theta_full;
  logic [15:0] theta_upper;
  logic [15:0] theta_lower;

  logic        load_power;
  logic        load_scale;
  logic [5:0]  multiply_count;
  logic        multiply_busy;
  logic        scale_mode;
  logic [24:0] product_high;
  logic [35:0] product_low;
  logic [23:0] multiplicand;
  logic        subtract;
  logic [25:0] partial;
  logic [24:0] multiply_low;
  logic        multiply_carry;
  logic [25:0] multiply_sum;

  logic [22:0] compare_low_left;
  logic [22:0] compare_low_right;
  logic        compare_borrow;
  logic [23:0] compare_high_left;
  logic [23:0] compare_high_right;
  logic        coherent;
  logic [37:0] weight_shifted;
  logic [7:0]  weight_limited;
  logic [7:0]  weight;

  logic        round_carry;
  logic [12:0] ambiguity_wide;
  logic [7:0]  ambiguity;
  logic        centroid_floor;
  logic [7:0]  centroid_upper;
  logic [15:0] centroid_lower;

  logic word_clk;
  logic vector_clk;
  logic full_clk;
  logic upper_clk;
  logic lower_clk;
  logic product_clk;
  logic weight_clk;
  logic ambiguity_clk;

  // block sequencer
  assign fetch_last = (state == FETCH) & (count == 3'd5);
  assign write_last = (state == WRITE) & (block == 6'd63);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= 3'd0;
      block <= 6'd0;
      done <= 1'b0;
    end else begin
      done <= write_last;
      case (state)
        IDLE: begin
          if (start) begin
            state <= FETCH;
            count <= 3'd0;
            block <= 6'd0;
          end
        end
        FETCH: begin
          count <= count + 3'd1;
          if (fetch_last) begin
            state <= SOLVE;
          end
        end
        SOLVE: begin
          count <= 3'd0;
          if (result_valid & (result_index == 2'd2)) begin
            state <= COMPARE;
          end
        end
        COMPARE: begin
          count <= count + 3'd1;
          if (count == 3'd1) begin
            state <= SCALE;
          end
        end
        SCALE: begin
          if (!multiply_busy) begin
            state <= ROUND;
          end
        end
        ROUND: begin
          state <= WRITE;
        end
        WRITE: begin
          count <= 3'd0;
          block <= block + 6'd1;
          if (write_last) begin
            state <= IDLE;
          end else begin
            state <= FETCH;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // words 4j to 4j + 3 are read at counts 0 to 3 and arrive one count later
  assign mem_read = (state == FETCH) & (count < 3'd4);
  assign mem_write = (state == WRITE);
  assign mem_address = mem_read ? {block, count[1:0]} : (mem_write ? {block, 2'b00} : 8'd0);

  // each vector joins the arriving word to the one before it
  assign capture_word = (state == FETCH) & (count >= 3'd1) & (count <= 3'd3);

  clock_gate u_word_gate (
    .clk(clk),
    .enable(capture_word),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    previous_word <= mem_read_data;
  end

  assign vector_select = (state == FETCH) & (count >= 3'd2) & (count <= 3'd4);

  always_comb begin
    case (count)
      3'd2: begin
        vector_real_next = previous_word[35:0];
        vector_imag_next = {mem_read_data[7:0], previous_word[63:36]};
      end
      3'd3: begin
        vector_real_next = {mem_read_data[15:0], previous_word[63:44]};
        vector_imag_next = mem_read_data[51:16];
      end
      default: begin
        vector_real_next = {mem_read_data[23:0], previous_word[63:52]};
        vector_imag_next = mem_read_data[59:24];
      end
    endcase
  end

  clock_gate u_vector_gate (
    .clk(clk),
    .enable(vector_select),
    .test_enable(scan_en),
    .gated_clk(vector_clk)
  );

  always_ff @(posedge vector_clk) begin
    vector_real <= vector_real_next;
    vector_imag <= vector_imag_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vector_load <= 1'b0;
    end else begin
      vector_load <= vector_select;
    end
  end

  // full band, upper and lower vectors
  cordic u_cordic (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(vector_load),
    .real_in(vector_real),
    .imag_in(vector_imag),
    .result_valid(result_valid),
    .angle(result_angle),
    .magnitude(result_magnitude)
  );

  // results in load order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_index <= 2'd0;
    end else if (state == FETCH) begin
      result_index <= 2'd0;
    end else if (result_valid) begin
      result_index <= result_index + 2'd1;
    end
  end

  clock_gate u_full_gate (
    .clk(clk),
    .enable(result_valid & (result_index == 2'd0)),
    .test_enable(scan_en),
    .gated_clk(full_clk)
  );

  always_ff @(posedge full_clk) begin
    theta_full <= result_angle;
    magnitude <= result_magnitude;
  end

  clock_gate u_upper_gate (
    .clk(clk),
    .enable(result_valid & (result_index == 2'd1)),
    .test_enable(scan_en),
    .gated_clk(upper_clk)
  );

  always_ff @(posedge upper_clk) begin
    theta_upper <= result_angle;
  end

  clock_gate u_lower_gate (
    .clk(clk),
    .enable(result_valid & (result_index == 2'd2)),
    .test_enable(scan_en),
    .gated_clk(lower_clk)
  );

  always_ff @(posedge lower_clk) begin
    theta_lower <= result_angle;
  end

  // shift-and-add multiplier
  // COHERENCE_MIN times FB_POW runs beside the CORDIC and the sub-look difference times
  // AMBIGUITY_SCALE after it, whose last step subtracts because the difference is signed
  assign load_power = (state == FETCH) & (count == 3'd2);
  assign load_scale = (state == COMPARE) & (count == 3'd1);
  assign multiply_busy = (multiply_count != 6'd0);
  assign multiplicand = scale_mode ? ambiguity_scale : {16'd0, coherence_min};
  assign subtract = scale_mode & (multiply_count == 6'd1);
  assign partial = product_low[0] ? ({2'b00, multiplicand} ^ {26{subtract}}) : 26'd0;

  carry_select_adder #(
    .WIDTH(25)
  ) u_multiply_adder (
    .augend(product_high),
    .addend(partial[24:0]),
    .carry_in(partial[25]),
    .sum(multiply_low),
    .carry_out(multiply_carry)
  );

  assign multiply_sum = {partial[25] ^ multiply_carry, multiply_low};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_count <= 6'd0;
      scale_mode <= 1'b0;
    end else if (load_power) begin
      multiply_count <= 6'd36;
      scale_mode <= 1'b0;
    end else if (load_scale) begin
      multiply_count <= 6'd16;
      scale_mode <= 1'b1;
    end else if (multiply_busy) begin
      multiply_count <= multiply_count - 6'd1;
    end
  end

  clock_gate u_product_gate (
    .clk(clk),
    .enable(load_power | load_scale | multiply_busy),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    if (load_power) begin
      product_high <= 25'd0;
      product_low <= mem_read_data[43:8];
    end else if (load_scale) begin
      product_high <= 25'd0;
      product_low <= {20'd0, theta_upper - theta_lower};
    end else begin
      product_high <= multiply_sum[25:1];
      product_low <= {multiply_sum[0], product_low[35:1]};
    end
  end

  // coherence test, magnitude times 256 against the 44-bit power product
  // the borrow of the low half joins the high compare as an extra bit below both operands
  assign compare_low_left = {magnitude[14:0], 8'd0};
  assign compare_low_right = product_low[22:0];
  assign compare_high_left = {magnitude[37:15], ~compare_borrow};
  assign compare_high_right = {2'b00, product_high[7:0], product_low[35:23], 1'b1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_borrow <= 1'b0;
      coherent <= 1'b0;
    end else if (state == COMPARE) begin
      if (count == 3'd0) begin
        compare_borrow <= (compare_low_left < compare_low_right);
      end else begin
        coherent <= (compare_high_left >= compare_high_right);
      end
    end
  end

  // weight before the coherence test
  assign weight_shifted = magnitude >> weight_shift;
  assign weight_limited = (weight_shifted[37:8] != 30'd0) ? 8'd255 : weight_shifted[7:0];

  clock_gate u_weight_gate (
    .clk(clk),
    .enable((state == COMPARE) & (count == 3'd0)),
    .test_enable(scan_en),
    .gated_clk(weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    weight <= weight_limited;
  end

  // ambiguity, the product over 2^12 plus 2^15 minus the fractional centroid, over 2^16
  // the correction is below 2^16, so it adds at most a carry into bits 28:16 of the sum
  assign round_carry = ({product_high[11:0], product_low[35:32]} >= {~theta_full[15], theta_full[14:0]});

  clock_gate u_ambiguity_gate (
    .clk(clk),
    .enable(state == ROUND),
    .test_enable(scan_en),
    .gated_clk(ambiguity_clk)
  );

  always_ff @(posedge ambiguity_clk) begin
    ambiguity_wide <= product_high[24:12] + {12'd0, round_carry};
  end

  always_comb begin
    if (!ambiguity_wide[12] & (ambiguity_wide[11:7] != 5'd0)) begin
      ambiguity = 8'd127;
    end else if (ambiguity_wide[12] & (ambiguity_wide[11:7] != 5'h1f)) begin
      ambiguity = 8'd128;
    end else begin
      ambiguity = ambiguity_wide[7:0];
    end
  end

  // centroid beat
  // ambiguity -128 with a negative fraction lies below -2^23, so the centroid
  // saturates there instead of wrapping to a positive value
  assign centroid_floor = (ambiguity == 8'h80) & theta_full[15];
  assign centroid_upper = centroid_floor ? 8'h80 : ambiguity + {8{theta_full[15]}};
  assign centroid_lower = centroid_floor ? 16'd0 : theta_full;
  assign mem_write_data = mem_write ? {2'b00, block, coherent ? weight : 8'd0, theta_full, ambiguity, centroid_upper, centroid_lower} : 64'd0;

endmodule
