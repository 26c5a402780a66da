module line_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        read_request,
  input  logic        read_bank,
  input  logic [8:0]  read_address,
  input  logic        write_request,
  input  logic        write_bank,
  input  logic [8:0]  write_address,
  input  logic [63:0] write_data,

  input  logic        test_own,
  input  logic        test_read,
  input  logic        test_write,
  input  logic [9:0]  test_address,
  input  logic        test_data_even,
  input  logic        test_data_odd,
  output logic        bank0_fail,
  output logic        bank1_fail,

  output logic        bank0_read,
  output logic        bank0_write,
  output logic [8:0]  bank0_address,
  output logic [63:0] bank0_write_data,
  input  logic [63:0] bank0_read_data,
  output logic        bank1_read,
  output logic        bank1_write,
  output logic [8:0]  bank1_address,
  output logic [63:0] bank1_write_data,
  input  logic [63:0] bank1_read_data,

  output logic [63:0] previous_word
);

  // memory test requests, loaded a cycle ahead beside the selection
  logic        bist_clk;
  logic        bist_own;
  logic        bist_bank0_read;
  logic        bist_bank0_write;
  logic        bist_bank1_read;
  logic        bist_bank1_write;
  logic [8:0]  bist_address;
  logic        bist_data_even;
  logic        bist_data_odd;
  logic [63:0] bist_word;

  clock_gate u_bist_gate (
    .clk(clk),
    .enable(test_own | bist_own),
    .test_enable(scan_en),
    .gated_clk(bist_clk)
  );

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_own <= 1'b0;
      bist_bank0_read <= 1'b0;
      bist_bank0_write <= 1'b0;
      bist_bank1_read <= 1'b0;
      bist_bank1_write <= 1'b0;
      bist_address <= 9'd0;
      bist_data_even <= 1'b0;
      bist_data_odd <= 1'b0;
    end else begin
      bist_own <= test_own;
      bist_bank0_read <= test_read & ~test_address[9];
      bist_bank0_write <= test_write & ~test_address[9];
      bist_bank1_read <= test_read & test_address[9];
      bist_bank1_write <= test_write & test_address[9];
      bist_address <= test_address[8:0];
      bist_data_even <= test_data_even;
      bist_data_odd <= test_data_odd;
    end
  end

  assign bist_word = {32{bist_data_odd, bist_data_even}};

  always @(posedge clk) begin
    if (rst_n && !bist_own) begin
      assert (!(bist_bank0_read | bist_bank0_write | bist_bank1_read | bist_bank1_write));
    end
  end

  // macro requests, the memory test's while it owns the banks
  logic [8:0] address;

  assign address = read_request ? read_address : write_address;

  assign bank0_read = bist_own ? bist_bank0_read : read_request & ~read_bank;
  assign bank1_read = bist_own ? bist_bank1_read : read_request & read_bank;
  assign bank0_write = bist_own ? bist_bank0_write : write_request & ~write_bank;
  assign bank1_write = bist_own ? bist_bank1_write : write_request & write_bank;
  assign bank0_address = bist_own ? bist_address : address;
  assign bank1_address = bist_own ? bist_address : address;
  assign bank0_write_data = bist_own ? bist_word : write_data;
  assign bank1_write_data = bist_own ? bist_word : write_data;

  // one-hot bank select, registered with the read
  logic select_bank0;
  logic select_bank1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_bank0 <= 1'b0;
      select_bank1 <= 1'b0;
    end else begin
      select_bank0 <= bank0_read;
      select_bank1 <= bank1_read;
    end
  end

  // previous-word capture
  // The macro output reaches this register through the AND-OR alone, because
  // the read path is the longest in the block. The register keeps the inverted
  // word so that the AND-OR maps to one AOI cell, and the inverters sit after it.
  logic        capture_clk;
  logic [63:0] previous_word_n;

  clock_gate u_capture_gate (
    .clk(clk),
    .enable(select_bank0 | select_bank1),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    previous_word_n <= ~((bank0_read_data & {64{select_bank0}}) | (bank1_read_data & {64{select_bank1}}));
  end

  assign previous_word = ~previous_word_n;

  // memory test compare, on the captured word two cycles after the request
  logic        check_even;
  logic        check_odd;
  logic        compare_even;
  logic        compare_odd;
  logic        compare_bank0;
  logic        compare_bank1;
  logic        mismatch;

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_even <= 1'b0;
      check_odd <= 1'b0;
      compare_even <= 1'b0;
      compare_odd <= 1'b0;
      compare_bank0 <= 1'b0;
      compare_bank1 <= 1'b0;
    end else begin
      check_even <= bist_data_even;
      check_odd <= bist_data_odd;
      compare_even <= check_even;
      compare_odd <= check_odd;
      compare_bank0 <= select_bank0 & bist_own;
      compare_bank1 <= select_bank1 & bist_own;
    end
  end

  // the compare's word input is held at zero outside the test, so it does not switch with the function
  logic [63:0] compared_word;

  assign compared_word = previous_word & {64{bist_own}};
  assign mismatch = compared_word != {32{compare_odd, compare_even}};

  // sticky until the macros are given back
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank0_fail <= 1'b0;
      bank1_fail <= 1'b0;
    end else begin
      bank0_fail <= test_own & (bank0_fail | (compare_bank0 & mismatch));
      bank1_fail <= test_own & (bank1_fail | (compare_bank1 & mismatch));
    end
  end

endmodule
