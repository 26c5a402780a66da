module sample_input
  import dce_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        halt,
  input  logic        clear,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        ready,

  output logic        beat_valid,
  output logic [31:0] beat_data,
  output logic        beat_high,
  output logic        beat_first,
  output logic        beat_last,
  output logic        beat_accumulate,
  output logic        beat_restart,
  output logic        beat_block_start,
  output logic        beat_block_end,
  output logic [5:0]  beat_block,
  output logic        tlast_error,

  output logic        buffer_read,
  output logic        buffer_read_bank,
  output logic [8:0]  buffer_read_address,
  output logic        buffer_write,
  output logic        buffer_write_bank,
  output logic [8:0]  buffer_write_address,
  output logic [63:0] buffer_write_data
);

  logic [BIN_WIDTH-1:0] bin;
  logic [BIN_WIDTH-1:0] beat_bin;
  logic        discarding;
  logic        previous_complete;
  logic        line_accumulate;
  logic        line_intact;
  logic        restart_pending;
  logic        enable_previous;

  // line classing
  // A line in progress when ENABLE falls runs on to its end unaccumulated and
  // reports no TLAST error. At the ports this is the same as discarding the rest
  // of it, and every line reaching the splitter and correlators still ends.
  logic accept;
  logic line_start;
  logic bin_last;
  logic discard_now;
  logic live;
  logic line_end;
  logic line_error;
  logic intact_now;
  logic class_now;

  assign accept = s_axis_tvalid & ready;
  assign line_start = bin == '0;
  assign bin_last = bin == BIN_WIDTH'(LINE_BINS - 1);
  assign discard_now = discarding | (line_start & ~enable) | halt;
  assign live = accept & ~discard_now;
  assign line_end = s_axis_tlast | bin_last;
  assign intact_now = line_start | (line_intact & enable);
  assign line_error = live & intact_now & (s_axis_tlast ^ bin_last);
  assign class_now = line_start ? previous_complete : line_accumulate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= 1'b1;
    end
  end

  // a memory test cuts the line in progress, and its clear leaves the state of a core reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discarding <= 1'b1;
      previous_complete <= 1'b0;
      line_accumulate <= 1'b0;
      line_intact <= 1'b0;
      restart_pending <= 1'b1;
      enable_previous <= 1'b0;
    end else if (clear) begin
      discarding <= 1'b1;
      previous_complete <= 1'b0;
      line_accumulate <= 1'b0;
      line_intact <= 1'b0;
      restart_pending <= 1'b1;
      enable_previous <= 1'b0;
    end else begin
      enable_previous <= enable;

      if (halt) begin
        discarding <= 1'b1;
      end else if (discarding) begin
        if (accept & s_axis_tlast & enable) begin
          discarding <= 1'b0;
        end
      end else if (line_start & ~enable) begin
        discarding <= 1'b1;
      end else if (live & bin_last & ~s_axis_tlast) begin
        discarding <= 1'b1;
      end

      if (live & line_end) begin
        previous_complete <= s_axis_tlast & bin_last & intact_now;
      end else if (discard_now) begin
        previous_complete <= 1'b0;
      end

      if (live & line_start) begin
        line_accumulate <= previous_complete;
      end

      if (live & line_start) begin
        line_intact <= 1'b1;
      end else if (~enable) begin
        line_intact <= 1'b0;
      end

      if ((enable ^ enable_previous) | line_error) begin
        restart_pending <= 1'b1;
      end else if (live & line_start & previous_complete) begin
        restart_pending <= 1'b0;
      end
    end
  end

  // beat register
  logic beat_clk;

  clock_gate u_beat_gate (
    .clk(clk),
    .enable(accept | clear),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= s_axis_tdata;
    beat_bin <= bin;
  end

  // next bin, held at zero while beats are discarded
  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      bin <= '0;
    end else if (clear | discard_now | line_end) begin
      bin <= '0;
    end else begin
      bin <= bin + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
      beat_accumulate <= 1'b0;
      beat_restart <= 1'b0;
      tlast_error <= 1'b0;
    end else if (clear) begin
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
      beat_accumulate <= 1'b0;
      beat_restart <= 1'b0;
      tlast_error <= 1'b0;
    end else begin
      beat_valid <= live;
      beat_last <= live & line_end;
      beat_accumulate <= live & class_now & intact_now;
      beat_restart <= live & line_start & previous_complete & restart_pending;
      tlast_error <= line_error;
    end
  end

  assign beat_high = beat_bin[0];
  assign beat_first = beat_bin == '0;
  assign beat_block_start = beat_bin[4:0] == 5'd0;
  assign beat_block_end = &beat_bin[4:0];
  assign beat_block = beat_bin[10:5];

  // line-buffer pair, one beat behind the input register
  logic even_clk;
  logic odd_clk;
  logic [31:0] even_sample;
  logic [31:0] odd_sample;

  clock_gate u_even_gate (
    .clk(clk),
    .enable(accept & ~discarding & bin[0]),
    .test_enable(scan_en),
    .gated_clk(even_clk)
  );

  clock_gate u_odd_gate (
    .clk(clk),
    .enable(accept & ~discarding & ~bin[0]),
    .test_enable(scan_en),
    .gated_clk(odd_clk)
  );

  always_ff @(posedge even_clk) begin
    even_sample <= beat_data;
  end

  always_ff @(posedge odd_clk) begin
    odd_sample <= beat_data;
  end

  // line-buffer schedule
  // Word k is read while bin 2k is awaited and written while bin 2k+3 is
  // awaited, so a stall only repeats the same access.
  logic [9:0] write_word;

  assign write_word = bin[10:1] - 10'd1;

  assign buffer_read = ~bin[0] & ~discarding;
  assign buffer_read_bank = bin[10];
  assign buffer_read_address = bin[9:1];
  assign buffer_write = bin[0] & ~discarding;
  assign buffer_write_bank = write_word[9];
  assign buffer_write_address = write_word[8:0];
  assign buffer_write_data = {odd_sample, even_sample};

endmodule
