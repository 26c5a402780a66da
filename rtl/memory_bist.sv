module memory_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        request,
  input  logic        self_test,
  input  logic        request_toggle,
  input  logic        register_ready,
  input  logic        units_idle,
  input  logic        result_pending,

  output logic        halt,
  output logic        clear,

  output logic        test_own,
  output logic        test_read,
  output logic        test_write,
  output logic [9:0]  test_address,
  output logic        test_data_even,
  output logic        test_data_odd,

  output logic        result,
  output logic        result_ran,
  output logic [15:0] result_cycles
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RUN,
    HOLD
  } bist_state_t;

  localparam logic [9:0] LAST_ADDRESS = 10'd1023;

  bist_state_t state;
  logic        abandoned;
  logic        toggle_taken;
  logic [15:0] count;
  logic        running;
  logic [3:0]  flight;
  logic [2:0]  element;
  logic        pass;
  logic        write_phase;
  logic        control_clk;

  // register side reset seen since the request, so no result may follow
  logic abandon;

  assign abandon = abandoned | ~register_ready;

  // end of the wait
  logic waited;
  logic timed_out;
  logic drop;
  logic start_test;
  logic give_up;

  assign waited = (state == WAIT) & (count[15:6] != 10'd0);
  assign timed_out = count[15];
  assign drop = waited & (~request | abandon);
  assign start_test = waited & request & ~abandon & ~timed_out & units_idle;
  assign give_up = waited & request & ~abandon & timed_out;

  // march sequence
  // M0 up w D, M1 up r D w ~D, M2 up r ~D w D, M3 down r D w ~D, M4 down r ~D w D, M5 up r D,
  // on D = 0 and then D = 0x5555...
  logic       paired;
  logic       descending;
  logic       element_end;
  logic       word_done;
  logic       turn;
  logic       last_operation;
  logic [2:0] next_element;
  logic       next_pass;
  logic       next_write_phase;
  logic [9:0] next_address;
  logic       next_paired;
  logic       next_read;
  logic       next_inverse;
  logic       next_expect_inverse;

  assign paired = (element != 3'd0) & (element != 3'd5);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign element_end = descending ? (test_address == 10'd0) : (test_address == LAST_ADDRESS);
  assign word_done = ~paired | write_phase;
  assign turn = (element == 3'd2) | (element == 3'd4);
  assign last_operation = pass & (element == 3'd5) & element_end;

  always_comb begin
    next_element = element;
    next_pass = pass;
    next_write_phase = paired & ~write_phase;
    next_address = test_address;
    if (word_done) begin
      if (!(element_end && turn)) begin
        next_address = descending ? test_address - 10'd1 : test_address + 10'd1;
      end
      if (element_end) begin
        if (element == 3'd5) begin
          next_element = 3'd0;
          next_pass = 1'b1;
        end else begin
          next_element = element + 3'd1;
        end
      end
    end
  end

  // reads of M2 and M4 expect ~D, writes of M1 and M3 write ~D
  assign next_paired = (next_element != 3'd0) & (next_element != 3'd5);
  assign next_read = next_paired ? ~next_write_phase : (next_element == 3'd5);
  assign next_inverse = next_read ? (next_element == 3'd2) | (next_element == 3'd4) : (next_element == 3'd1) | (next_element == 3'd3);
  assign next_expect_inverse = next_inverse ^ (next_read & self_test);

  // controller
  clock_gate u_control_gate (
    .clk(clk),
    .enable(request | (state != IDLE) | clear),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      abandoned <= 1'b0;
      toggle_taken <= 1'b0;
      count <= 16'd0;
      running <= 1'b0;
      flight <= 4'd0;
      element <= 3'd0;
      pass <= 1'b0;
      write_phase <= 1'b0;
      clear <= 1'b0;
      result <= 1'b0;
      test_own <= 1'b0;
      test_read <= 1'b0;
      test_write <= 1'b0;
      test_address <= 10'd0;
      test_data_even <= 1'b0;
      test_data_odd <= 1'b0;
    end else begin
      clear <= 1'b0;
      result <= 1'b0;
      abandoned <= abandon;
      flight <= {flight[2:0], running};

      case (state)
        IDLE: begin
          abandoned <= 1'b0;
          if (request) begin
            state <= WAIT;
            toggle_taken <= request_toggle;
            count <= 16'd0;
          end
        end

        // the request seen first may be one that an APB reset has replaced
        WAIT: begin
          count <= count + 16'd1;
          toggle_taken <= request_toggle;
          if (drop) begin
            clear <= 1'b1;
            state <= IDLE;
            abandoned <= 1'b0;
            count <= 16'd0;
          end else if (give_up) begin
            clear <= 1'b1;
            result <= 1'b1;
            state <= HOLD;
            count <= 16'd0;
          end else if (start_test) begin
            clear <= 1'b1;
            state <= RUN;
            count <= 16'd0;
            running <= 1'b1;
            test_own <= 1'b1;
            test_write <= 1'b1;
          end
        end

        // one operation a cycle, then three cycles until the last compare
        RUN: begin
          if (running | flight[0] | flight[1] | flight[2]) begin
            count <= count + 16'd1;
          end
          if (!request || abandon) begin
            state <= HOLD;
            running <= 1'b0;
            test_read <= 1'b0;
            test_write <= 1'b0;
            test_data_even <= 1'b0;
            test_data_odd <= 1'b0;
          end else if (running) begin
            if (last_operation) begin
              running <= 1'b0;
              test_read <= 1'b0;
              test_write <= 1'b0;
              test_data_even <= 1'b0;
              test_data_odd <= 1'b0;
            end else begin
              element <= next_element;
              pass <= next_pass;
              write_phase <= next_write_phase;
              test_address <= next_address;
              test_read <= next_read;
              test_write <= ~next_read;
              test_data_even <= next_pass ^ next_expect_inverse;
              test_data_odd <= next_expect_inverse;
            end
          end else if (flight == 4'b1000) begin
            result <= 1'b1;
            state <= HOLD;
          end
        end

        // the macros stay owned until the request is withdrawn, and are given back in their reset state
        HOLD: begin
          if ((!request || abandon || request_toggle != toggle_taken) && flight == 4'd0 && !result_pending) begin
            state <= IDLE;
            abandoned <= 1'b0;
            count <= 16'd0;
            element <= 3'd0;
            pass <= 1'b0;
            write_phase <= 1'b0;
            test_own <= 1'b0;
            test_address <= 10'd0;
          end
        end
      endcase
    end
  end

  assign halt = request | (state != IDLE);

  // result, held with the fail flags until the macros are given back
  assign result_ran = test_own;
  assign result_cycles = count;

endmodule
