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

  // macro requests
  logic [8:0] address;

  assign address = read_request ? read_address : write_address;

  assign bank0_read = read_request & ~read_bank;
  assign bank1_read = read_request & read_bank;
  assign bank0_write = write_request & ~write_bank;
  assign bank1_write = write_request & write_bank;
  assign bank0_address = address;
  assign bank1_address = address;
  assign bank0_write_data = write_data;
  assign bank1_write_data = write_data;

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

endmodule
