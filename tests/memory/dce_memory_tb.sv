`timescale 1ns/1ps

module dce_memory_tb;

  localparam realtime CLK_HALF = 4.3475;
  localparam realtime PCLK_HALF = 10.0;
  localparam [11:0] CONTROL = 12'h000;
  localparam [11:0] MEMORY_TEST = 12'h030;
  localparam [11:0] MEMORY_RESULT = 12'h034;
  localparam [2:0] STATE_RUNNING = 3'd1;
  localparam [2:0] STATE_DONE = 3'd2;
  localparam int TEST_CYCLES = 20483;

  // A test that cannot begin ends as not started after 32,768 cycles, so the wait covers that bound, the test
  // itself and both crossings.
  localparam int WAIT_CYCLES = 60000;

  localparam string MACROS [6] = '{"u_fb_bank0", "u_fb_bank1", "u_sl_bank0", "u_sl_bank1", "u_acc_ping", "u_acc_pong"};

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  wire         s_axis_tready;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tlast;
  wire         m_axis_tvalid;
  wire  [7:0]  scan_out;

  dce dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .s_axis_tdata(32'd0),
    .s_axis_tlast(1'b0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b1),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // clocks, pclk offset so that no edges coincide
  always #(CLK_HALF) clk = ~clk;

  initial begin
    #3.1;
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  int clk_cycles = 0;

  always @(posedge clk)
    clk_cycles <= clk_cycles + 1;

  string fault_name = "none";
  string fault_macro = "";
  logic [5:0] expected_fail = '0;

  task automatic finish(input bit passed, input string message);
    if (passed)
      $display("MEMORY FAULT PASS: %s", message);
    else
      $display("MEMORY FAULT FAIL: %s", message);
    $finish;
    #1;
  endtask

  // apb
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    int waits;
    @(posedge pclk);
    #2;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    #2;
    penable = 1'b1;
    waits = 0;
    @(posedge pclk);
    while (pready !== 1'b1) begin
      waits++;
      if (waits > 16)
        finish(1'b0, $sformatf("%s: no pready on the access to %03h", fault_name, address));
      @(posedge pclk);
    end
    read_data = prdata;
    error = pslverr;
    #2;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit error;
    apb_access(1'b1, address, data, ignored, error);
    if (error)
      finish(1'b0, $sformatf("%s: pslverr on the write of %08h to %03h", fault_name, data, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(1'b0, address, 32'd0, data, error);
    if (error)
      finish(1'b0, $sformatf("%s: pslverr on the read of %03h", fault_name, address));
  endtask

  function automatic string state_name(logic [2:0] state);
    case (state)
      3'd0: return "NONE";
      3'd1: return "RUNNING";
      3'd2: return "DONE";
      3'd3: return "ABORTED";
      3'd4: return "NOT_STARTED";
      default: return $sformatf("%0d", state);
    endcase
  endfunction

  function automatic string flagged(logic [5:0] fail);
    string names = "";
    for (int index = 0; index < 6; index++)
      if (fail[index])
        names = {names, names == "" ? "" : " ", MACROS[index]};
    return names == "" ? "none" : names;
  endfunction

  initial begin
    logic [31:0] result;
    logic [2:0]  state;
    logic [5:0]  fail;
    int          cycles;
    int          start_cycle;
    bit          known;

    // expected flags
    void'($value$plusargs("fault_name=%s", fault_name));
    if ($value$plusargs("fault_macro=%s", fault_macro)) begin
      known = 1'b0;
      for (int index = 0; index < 6; index++)
        if (fault_macro == MACROS[index]) begin
          expected_fail[index] = 1'b1;
          known = 1'b1;
        end
      if (!known)
        finish(1'b0, $sformatf("%s: +fault_macro=%s is not a macro of dce", fault_name, fault_macro));
    end

    // both resets
    repeat (20) @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    repeat (20) @(posedge pclk);

    // start
    apb_write(CONTROL, 32'd0);
    apb_write(MEMORY_TEST, 32'd1);
    start_cycle = clk_cycles;

    // poll
    forever begin
      apb_read(MEMORY_RESULT, result);
      if (result[2:0] != STATE_RUNNING)
        break;
      if (clk_cycles - start_cycle > WAIT_CYCLES)
        finish(1'b0, $sformatf("%s: STATE still RUNNING %0d clk cycles after the start", fault_name, WAIT_CYCLES));
    end

    // result
    state = result[2:0];
    fail = result[13:8];
    cycles = int'(result[31:16]);
    $display("%s: MEMORY_RESULT %08h STATE %s FAIL %02h (%s) CYCLES %0d after %0d clk cycles, expected FAIL %02h (%s)",
             fault_name, result, state_name(state), fail, flagged(fail), cycles, clk_cycles - start_cycle,
             expected_fail, flagged(expected_fail));
    if (state != STATE_DONE)
      finish(1'b0, $sformatf("%s: STATE %s, expected DONE", fault_name, state_name(state)));
    if (cycles != TEST_CYCLES)
      finish(1'b0, $sformatf("%s: CYCLES %0d, expected %0d", fault_name, cycles, TEST_CYCLES));
    if (fail != expected_fail)
      finish(1'b0, $sformatf("%s: flagged %s, expected %s", fault_name, flagged(fail), flagged(expected_fail)));
    finish(1'b1, $sformatf("%s: flagged %s", fault_name, flagged(fail)));
  end

endmodule
