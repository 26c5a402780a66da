`timescale 1ns/1ps

module dce_scan_tb;

  localparam integer CHAINS = 8;
  localparam realtime SHIFT_HALF = 20.0;
  localparam integer TAIL = 64;

  reg         shift_clock = 1'b0;
  reg         reset_n = 1'b0;
  reg  [7:0]  scan_in = 8'd0;
  wire [7:0]  scan_out;
  wire        s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire        m_axis_tlast;
  wire        m_axis_tvalid;
  wire [31:0] prdata;
  wire        pready;
  wire        pslverr;

  // both clock ports on the shift clock
  dce dut (
    .clk(shift_clock),
    .rst_n(reset_n),
    .pclk(shift_clock),
    .presetn(reset_n),
    .s_axis_tdata(32'd0),
    .s_axis_tlast(1'b0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b0),
    .paddr(12'd0),
    .psel(1'b0),
    .penable(1'b0),
    .pwrite(1'b0),
    .pwdata(32'd0),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(SHIFT_HALF) shift_clock = ~shift_clock;

  integer length [0:CHAINS-1];
  reg     inverted [0:CHAINS-1];
  integer longest;
  integer seed = 1;
  integer errors = 0;
  integer compared [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer cycle;
  integer chain;
  integer value;
  string  name;

  // bits shifted in, by chain and cycle
  reg [0:4095] pattern [0:CHAINS-1];
  reg [31:0]   lfsr [0:CHAINS-1];

  initial begin
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      name = $sformatf("length%0d=%%d", chain);
      value = 0;
      if (!$value$plusargs(name, value) || value < 1) begin
        $display("SCAN FAIL: no length for chain %0d", chain);
        $finish_and_return(1);
      end
      length[chain] = value;
      name = $sformatf("inverted%0d=%%d", chain);
      value = 0;
      void'($value$plusargs(name, value));
      inverted[chain] = value[0];
      if (length[chain] > longest)
        longest = length[chain];
      compared[chain] = 0;
      mismatches[chain] = 0;
    end
    if (2 * longest + TAIL > 4096) begin
      $display("SCAN FAIL: chains of %0d flip-flops are longer than the testbench holds", longest);
      $finish_and_return(1);
    end
    void'($value$plusargs("seed=%d", seed));
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      lfsr[chain] = 32'h1234_5678 ^ (seed * 32'h9E37_79B9) ^ (chain * 32'h85EB_CA6B) | 32'd1;

    // resets follow their pins in test mode
    repeat (4) @(negedge shift_clock);
    reset_n = 1'b1;
    repeat (2) @(negedge shift_clock);

    // one bit a cycle into every chain. A bit driven at negedge n reaches scan_out at negedge n + length.
    for (cycle = 0; cycle < 2 * longest + TAIL; cycle = cycle + 1) begin
      @(negedge shift_clock);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= length[chain] && cycle < 2 * length[chain] + TAIL) begin
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ inverted[chain])) begin
            mismatches[chain] = mismatches[chain] + 1;
            if (mismatches[chain] <= 4)
              $display("ERROR: chain %0d, shift %0d: scan_out %b, expected %b (bit %0d shifted in)", chain,
                       cycle, scan_out[chain], pattern[chain][cycle - length[chain]] ^ inverted[chain],
                       cycle - length[chain]);
          end
        end
        lfsr[chain] = {lfsr[chain][30:0], 1'b0} ^ (lfsr[chain][31] ? 32'h0040_0007 : 32'd0);
        pattern[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
    end

    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("chain %0d: length %0d, %0d bits compared, %0d mismatches", chain, length[chain], compared[chain],
               mismatches[chain]);
      errors = errors + mismatches[chain];
    end
    if (errors == 0) begin
      $display("SCAN PASS: %0d chains shifted, every pattern arrived after exactly its chain's length", CHAINS);
      $finish_and_return(0);
    end
    $display("SCAN FAIL: %0d mismatching bits", errors);
    $finish_and_return(1);
  end

endmodule
