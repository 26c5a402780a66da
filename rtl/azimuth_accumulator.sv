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
  output logic                    overrun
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
    .enable(capture_step),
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

  // bank select
  assign ping_read = pong_accumulates ? owned_read : accumulate_read;
  assign ping_write = pong_accumulates ? owned_write : accumulate_write;
  assign ping_address = pong_accumulates ? owned_address : accumulate_address;
  assign ping_write_data = pong_accumulates ? owned_write_data : accumulate_write_data;
  assign pong_read = pong_accumulates ? accumulate_read : owned_read;
  assign pong_write = pong_accumulates ? accumulate_write : owned_write;
  assign pong_address = pong_accumulates ? accumulate_address : owned_address;
  assign pong_write_data = pong_accumulates ? accumulate_write_data : owned_write_data;
  assign accumulate_read_data = pong_accumulates ? pong_read_data : ping_read_data;
  assign owned_read_data = pong_accumulates ? ping_read_data : pong_read_data;

endmodule
