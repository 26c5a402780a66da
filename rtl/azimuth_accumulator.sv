module azimuth_accumulator
  import dce_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  dce_config_t             core_config,

  input  logic                    record_valid,
  input  logic [5:0]              record_index,
  input  logic [RECORD_WIDTH-1:0] record_sums,
  input  logic                    record_accumulate,
  input  logic                    record_restart,

  output logic                    ping_read,
  output logic                    ping_write,
  output logic [7:0]              ping_address,
  output logic [63:0]             ping_write_data,
  input  logic [63:0]             ping_read_data,
  output logic                    pong_read,
  output logic                    pong_write,
  output logic [7:0]              pong_address,
  output logic [63:0]             pong_write_data,
  input  logic [63:0]             pong_read_data,

  input  logic                    owned_read,
  input  logic                    owned_write,
  input  logic [7:0]              owned_address,
  input  logic [63:0]             owned_write_data,
  output logic [63:0]             owned_read_data,

  input  logic                    frame_done,
  output logic                    frame_start,
  output dce_config_t             frame_config,
  output logic                    overrun,

  output logic                    idle,
  input  logic                    test_own,
  input  logic                    test_read,
  input  logic                    test_write,
  input  logic [9:0]              test_address,
  input  logic                    test_data_even,
  input  logic                    test_data_odd,
  output logic                    ping_fail,
  output logic                    pong_fail
);

  localparam logic [3:0] PASS_STEP = 4'd10;
  localparam logic [3:0] LAST_STEP = 4'd11;

  // reset BLOCK_LENGTH of 1,024, written out because Icarus takes no member of a struct parameter
  localparam logic [3:0] RESET_BLOCK_LOG2 = 4'd10;

  logic        accept;
  logic        restart_seen;
  logic        busy;
  logic [3:0]  step;
  logic        write_only;
  logic [5:0]  block;
  logic        read_step;
  logic        capture_step;
  logic        add_step;
  logic        write_step;
  logic        finish_step;

  logic        pong_accumulates;
  logic        bank_owned;
  logic        first_line;
  logic [10:0] pulse_count;
  logic [10:0] pulse_next;
  logic [3:0]  block_log2;
  logic        block_complete;
  logic        block_end;
  dce_config_t block_config;
  logic        release_now;
  logic        swap;
  logic        discard;

  logic        accumulate_read;
  logic        accumulate_write;
  logic [7:0]  accumulate_address;
  logic [63:0] accumulate_write_data;
  logic [63:0] accumulate_read_data;

  logic [255:0] sum_register;
  logic [63:0]  word_register;
  logic         carry;
  logic [2:0]   slice;
  logic [31:0]  kill;
  logic [31:0]  augend;
  logic [31:0]  addend;
  logic         carry_in;
  logic [31:0]  slice_sum;
  logic         carry_out;
  logic [31:0]  slice_result;

  logic check_read;
  logic check_pong;
  logic check_even;
  logic check_odd;
  logic compare_read;
  logic compare_pong;
  logic compare_even;
  logic compare_odd;
  logic mismatch;

  logic sum_clk;
  logic word_clk;
  logic count_clk;
  logic config_clk;

  assign accept = record_valid & record_accumulate;
  assign restart_seen = record_valid & record_restart;

  // record sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= 4'd0;
    end else if (accept) begin
      busy <= 1'b1;
      step <= 4'd0;
    end else if (finish_step) begin
      busy <= 1'b0;
    end else if (busy) begin
      step <= step + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block <= 6'd0;
      write_only <= 1'b0;
    end else if (accept) begin
      block <= record_index;
      write_only <= first_line | record_restart;
    end
  end

  // reads at steps 0, 2, 4 and 6, slice adds at steps 2 to 9, a bare rotation at step 10
  // a word is written at step 5, 7, 9 or 11, once its two slices have rotated down to bits 223:160
  assign read_step = busy & ~write_only & ~step[3] & ~step[0];
  assign capture_step = busy & ~write_only & ~step[3] & step[0];
  assign add_step = busy & (step >= 4'd2) & (step <= PASS_STEP);
  assign write_step = busy & step[0] & (step >= 4'd5);
  assign finish_step = busy & (step == LAST_STEP);

  assign accumulate_read = read_step;
  assign accumulate_write = write_step;
  assign accumulate_address = read_step ? {block, step[2:1]} : {block, ~step[2], step[1]};
  assign accumulate_write_data = sum_register[223:160];

  clock_gate u_word_gate (
    .clk(clk),
    .enable(capture_step | check_read),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_register <= accumulate_read_data;
  end

  // segmented slice adder
  // the carry out of each field's last bit is killed by clearing that bit in both operands and
  // restoring its sum bit after the add, so one adder serves every slice
  assign slice = step[2:0] - 3'd2;

  always_comb begin
    kill = 32'd0;
    if (slice != 3'd0) begin
      kill[{slice, 2'b00} - 5'd1] = 1'b1;
    end
  end

  assign augend = sum_register[31:0];
  assign addend = write_only ? 32'd0 : (step[0] ? word_register[63:32] : word_register[31:0]);
  assign carry_in = (slice != 3'd0) & carry;

  carry_select_adder #(
    .WIDTH(32)
  ) u_slice_adder (
    .augend(augend & ~kill),
    .addend(addend & ~kill),
    .carry_in(carry_in),
    .sum(slice_sum),
    .carry_out(carry_out)
  );

  assign slice_result = slice_sum ^ (kill & (augend ^ addend));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry <= 1'b0;
    end else if (add_step) begin
      carry <= carry_out;
    end
  end

  clock_gate u_sum_gate (
    .clk(clk),
    .enable(accept | add_step),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (accept) begin
      sum_register <= {4'd0, record_sums};
    end else begin
      sum_register <= {slice_result, sum_register[255:32]};
    end
  end

  // pulse count and block end
  assign pulse_next = pulse_count + 11'd1;
  assign block_complete = finish_step & (block == 6'd63);
  assign block_end = block_complete & ((pulse_next >> block_log2) != 11'd0);
  assign release_now = ~bank_owned | frame_done;
  assign swap = block_end & release_now;
  assign discard = block_end & ~release_now;

  clock_gate u_count_gate (
    .clk(clk),
    .enable(restart_seen | block_complete),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  // every setting of a block is read when it starts and travels with it to its frame
  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_count <= 11'd0;
      block_log2 <= RESET_BLOCK_LOG2;
      block_config <= CONFIG_RESET;
      first_line <= 1'b1;
    end else if (restart_seen | block_end) begin
      pulse_count <= 11'd0;
      block_log2 <= core_config.block_log2;
      block_config <= core_config;
      first_line <= 1'b1;
    end else begin
      pulse_count <= pulse_next;
      first_line <= 1'b0;
    end
  end


  // bank swap and ownership
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pong_accumulates <= 1'b0;
      bank_owned <= 1'b0;
      frame_start <= 1'b0;
      overrun <= 1'b0;
    end else begin
      frame_start <= swap;
      overrun <= discard;
      if (swap) begin
        pong_accumulates <= ~pong_accumulates;
        bank_owned <= 1'b1;
      end else if (frame_done) begin
        bank_owned <= 1'b0;
      end
    end
  end

  clock_gate u_config_gate (
    .clk(clk),
    .enable(swap),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_config <= CONFIG_RESET;
    end else begin
      frame_config <= block_config;
    end
  end

  // no record in progress and no bank owned by the phase unit, fit unit or estimate output
  assign idle = ~busy & ~bank_owned;

  // memory test requests, loaded a cycle ahead beside the selection
  // The test reaches the banks only at addresses below 512.
  logic        bist_clk;
  logic        bist_own;
  logic        bist_ping_read;
  logic        bist_ping_write;
  logic        bist_pong_read;
  logic        bist_pong_write;
  logic [7:0]  bist_address;
  logic        bist_data_even;
  logic        bist_data_odd;
  logic [63:0] bist_word;
  logic        test_bank_active;

  assign test_bank_active = ~test_address[9];

  clock_gate u_bist_gate (
    .clk(clk),
    .enable(test_own | bist_own),
    .test_enable(scan_en),
    .gated_clk(bist_clk)
  );

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_own <= 1'b0;
      bist_ping_read <= 1'b0;
      bist_ping_write <= 1'b0;
      bist_pong_read <= 1'b0;
      bist_pong_write <= 1'b0;
      bist_address <= 8'd0;
      bist_data_even <= 1'b0;
      bist_data_odd <= 1'b0;
    end else begin
      bist_own <= test_own;
      bist_ping_read <= test_read & test_bank_active & ~test_address[8];
      bist_ping_write <= test_write & test_bank_active & ~test_address[8];
      bist_pong_read <= test_read & test_bank_active & test_address[8];
      bist_pong_write <= test_write & test_bank_active & test_address[8];
      bist_address <= test_address[7:0];
      bist_data_even <= test_data_even;
      bist_data_odd <= test_data_odd;
    end
  end

  assign bist_word = {32{bist_data_odd, bist_data_even}};

  always @(posedge clk) begin
    if (rst_n && !bist_own) begin
      assert (!(bist_ping_read | bist_ping_write | bist_pong_read | bist_pong_write));
    end
  end

  // bank select, then the memory test's requests while it owns the banks
  logic        function_ping_read;
  logic        function_ping_write;
  logic [7:0]  function_ping_address;
  logic [63:0] function_ping_write_data;
  logic        function_pong_read;
  logic        function_pong_write;
  logic [7:0]  function_pong_address;
  logic [63:0] function_pong_write_data;
  logic        read_pong;

  assign function_ping_read = pong_accumulates ? owned_read : accumulate_read;
  assign function_ping_write = pong_accumulates ? owned_write : accumulate_write;
  assign function_ping_address = pong_accumulates ? owned_address : accumulate_address;
  assign function_ping_write_data = pong_accumulates ? owned_write_data : accumulate_write_data;
  assign function_pong_read = pong_accumulates ? accumulate_read : owned_read;
  assign function_pong_write = pong_accumulates ? accumulate_write : owned_write;
  assign function_pong_address = pong_accumulates ? accumulate_address : owned_address;
  assign function_pong_write_data = pong_accumulates ? accumulate_write_data : owned_write_data;

  assign ping_read = bist_own ? bist_ping_read : function_ping_read;
  assign ping_write = bist_own ? bist_ping_write : function_ping_write;
  assign ping_address = bist_own ? bist_address : function_ping_address;
  assign ping_write_data = bist_own ? bist_word : function_ping_write_data;
  assign pong_read = bist_own ? bist_pong_read : function_pong_read;
  assign pong_write = bist_own ? bist_pong_write : function_pong_write;
  assign pong_address = bist_own ? bist_address : function_pong_address;
  assign pong_write_data = bist_own ? bist_word : function_pong_write_data;

  // the word register captures the test's reads while the test owns the banks
  assign read_pong = bist_own ? check_pong : pong_accumulates;
  assign accumulate_read_data = read_pong ? pong_read_data : ping_read_data;
  assign owned_read_data = pong_accumulates ? ping_read_data : pong_read_data;

  // memory test compare, on the word register two cycles after the request
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_read <= 1'b0;
      check_pong <= 1'b0;
      check_even <= 1'b0;
      check_odd <= 1'b0;
      compare_read <= 1'b0;
      compare_pong <= 1'b0;
      compare_even <= 1'b0;
      compare_odd <= 1'b0;
    end else begin
      check_read <= bist_ping_read | bist_pong_read;
      check_pong <= bist_pong_read;
      check_even <= bist_data_even;
      check_odd <= bist_data_odd;
      compare_read <= check_read;
      compare_pong <= check_pong;
      compare_even <= check_even;
      compare_odd <= check_odd;
    end
  end

  // the compare's word input is held at zero outside the test, so it does not switch with the function
  logic [63:0] compared_word;

  assign compared_word = word_register & {64{bist_own}};
  assign mismatch = compared_word != {32{compare_odd, compare_even}};

  // sticky until the macros are given back
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      ping_fail <= 1'b0;
      pong_fail <= 1'b0;
    end else begin
      ping_fail <= test_own & (ping_fail | (compare_read & ~compare_pong & mismatch));
      pong_fail <= test_own & (pong_fail | (compare_read & compare_pong & mismatch));
    end
  end

endmodule
