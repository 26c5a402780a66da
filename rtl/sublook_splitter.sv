module sublook_splitter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,

  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_odd,
  input  logic        in_accumulate,

  output logic        buffer_read,
  output logic        buffer_read_bank,
  output logic [8:0]  buffer_read_address,
  output logic        buffer_write,
  output logic        buffer_write_bank,
  output logic [8:0]  buffer_write_address,
  output logic [63:0] buffer_write_data,

  output logic        pair_valid,
  output logic [63:0] pair_data,
  output logic        pair_compare,
  output logic        pair_block_start,
  output logic        pair_block_end
);

  // zero flush
  // A line's last sample needs four later positions. In a cycle without a
  // beat the entries of the ending line move on by a flush step, while the
  // first beats of the next line, which count as zero for it, stay where they
  // are. So a line ends four cycles after its TLAST whatever the stream does,
  // and the next line never gets a zero between two of its own samples.
  logic [2:0] flush_count;
  logic [1:0] held;
  logic       flushing;
  logic       flush_step;
  logic       advance;

  assign flushing = flush_count != 3'd0;
  assign flush_step = flushing & ~in_valid;
  assign advance = in_valid | flushing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_count <= 3'd0;
      held <= 2'd0;
    end else if (clear) begin
      flush_count <= 3'd0;
      held <= 2'd0;
    end else if (in_valid & in_last) begin
      flush_count <= 3'd4;
      held <= 2'd0;
    end else if (flushing) begin
      flush_count <= flush_count - 3'd1;
      held <= (flush_count == 3'd1) ? 2'd0 : held + {1'b0, in_valid};
    end
  end

  // delay line, newest sample at position 0
  // Each entry keeps the marks of its line. A tap is zero when a first sample
  // lies between it and the centre, so no tap ever holds another line's sample.
  // Positions below held stay put in a flush step, and position held takes a
  // copy of its neighbour marked first and not live, which keeps the ending
  // line's newer taps off the next line's samples.
  logic        delay_clk;
  logic [10:0][31:0] tap;
  logic [9:0]  first;
  logic [5:0]  accumulate;
  logic [4:0]  live;
  logic [4:0]  odd;
  logic [4:0]  last;
  logic [9:0]  first_next;
  logic [5:0]  accumulate_next;
  logic [4:0]  live_next;
  logic [4:0]  odd_next;
  logic [4:0]  last_next;
  logic [3:0]  boundary;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      boundary[p] = flush_step & (p != 0) & (held == 2'(p));
    end
  end

  assign first_next = {first[8:0], in_valid & in_first} | {6'd0, boundary};
  assign live_next = {live[3:0], in_valid} & ~{1'b0, boundary};
  assign accumulate_next = {accumulate[4:0], in_accumulate};
  assign odd_next = {odd[3:0], in_odd};
  assign last_next = {last[3:0], in_last};

  // front positions, held behind the next line's first beats
  for (genvar p = 0; p < 3; p++) begin : g_front
    logic step_clk;

    clock_gate u_step_gate (
      .clk(clk),
      .enable(in_valid | clear | (flushing & (held <= 2'(p)))),
      .test_enable(scan_en),
      .gated_clk(step_clk)
    );

    always_ff @(posedge step_clk) begin
      tap[p] <= (p == 0) ? (in_valid ? in_data : 32'd0) : tap[(p == 0) ? 0 : p - 1];
    end

    always_ff @(posedge step_clk or negedge rst_n) begin
      if (!rst_n) begin
        first[p] <= 1'b0;
        accumulate[p] <= 1'b0;
        live[p] <= 1'b0;
        odd[p] <= 1'b0;
        last[p] <= 1'b0;
      end else if (clear) begin
        first[p] <= 1'b0;
        accumulate[p] <= 1'b0;
        live[p] <= 1'b0;
        odd[p] <= 1'b0;
        last[p] <= 1'b0;
      end else begin
        first[p] <= first_next[p];
        accumulate[p] <= accumulate_next[p];
        live[p] <= live_next[p];
        odd[p] <= odd_next[p];
        last[p] <= last_next[p];
      end
    end
  end

  // remaining positions, moved by every beat and flush step
  clock_gate u_delay_gate (
    .clk(clk),
    .enable(advance | clear),
    .test_enable(scan_en),
    .gated_clk(delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    for (int p = 3; p < 11; p++) begin
      tap[p] <= tap[p-1];
    end
  end

  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      first[9:3] <= '0;
      accumulate[5:3] <= '0;
      live[4:3] <= '0;
      odd[4:3] <= '0;
      last[4:3] <= '0;
    end else if (clear) begin
      first[9:3] <= '0;
      accumulate[5:3] <= '0;
      live[4:3] <= '0;
      odd[4:3] <= '0;
      last[4:3] <= '0;
    end else begin
      first[9:3] <= first_next[9:3];
      accumulate[5:3] <= accumulate_next[5:3];
      live[4:3] <= live_next[4:3];
      odd[4:3] <= odd_next[4:3];
      last[4:3] <= last_next[4:3];
    end
  end

  // decimation by two
  // An even, live sample that is not the last of its line becomes a centre
  // when it moves into position 5.
  logic       form;
  logic       form_next;
  logic       index_clk;
  logic [9:0] form_index;

  assign form_next = advance & live[4] & ~odd[4] & ~last[4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      form <= 1'b0;
    end else begin
      form <= form_next & ~clear;
    end
  end

  // sub-look index, restarted by the first sample of a line
  clock_gate u_index_gate (
    .clk(clk),
    .enable(form_next | clear),
    .test_enable(scan_en),
    .gated_clk(index_clk)
  );

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      form_index <= 10'd0;
    end else if (clear) begin
      form_index <= 10'd0;
    end else begin
      form_index <= first[4] ? 10'd0 : form_index + 10'd1;
    end
  end

  // taps of the centre's own line
  logic newer1_same;
  logic newer3_same;
  logic newer5_same;
  logic older1_same;
  logic older3_same;
  logic older5_same;

  assign newer1_same = ~first[4];
  assign newer3_same = ~|first[4:2];
  assign newer5_same = ~|first[4:0];
  assign older1_same = ~first[5];
  assign older3_same = ~|first[7:5];
  assign older5_same = ~|first[9:5];

  logic        look_valid;
  logic [10:0] look_tag;
  logic [31:0] look_upper;
  logic [31:0] look_lower;

  halfband_decimator #(
    .TAG_WIDTH(11)
  ) u_decimator (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(clear),
    .in_valid(form),
    .in_negate(form_index[0]),
    .in_tag({accumulate[5], form_index}),
    .tap_centre(tap[5]),
    .tap_newer1(tap[4] & {32{newer1_same}}),
    .tap_newer3(tap[2] & {32{newer3_same}}),
    .tap_newer5(tap[0] & {32{newer5_same}}),
    .tap_older1(tap[6] & {32{older1_same}}),
    .tap_older3(tap[8] & {32{older3_same}}),
    .tap_older5(tap[10] & {32{older5_same}}),
    .out_valid(look_valid),
    .out_tag(look_tag),
    .out_upper(look_upper),
    .out_lower(look_lower)
  );

  // line-buffer schedule
  // Word m is read in the cycle after pair m is formed and written in the next.
  logic [9:0] pair_index;

  assign pair_index = look_tag[9:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= look_valid & ~clear;
    end
  end

  assign buffer_read = look_valid;
  assign buffer_read_bank = pair_index[9];
  assign buffer_read_address = pair_index[8:0];
  assign buffer_write = pair_valid;
  assign buffer_write_bank = pair_index[9];
  assign buffer_write_address = pair_index[8:0];
  assign buffer_write_data = pair_data;

  assign pair_data = {look_upper, look_lower};
  assign pair_compare = look_tag[10];
  assign pair_block_start = pair_index[3:0] == 4'd0;
  assign pair_block_end = &pair_index[3:0];

endmodule
