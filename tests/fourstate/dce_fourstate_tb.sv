`timescale 1ns/1ps

module dce_fourstate_tb;

  localparam realtime CLK_HALF = 4.3475;
  localparam realtime PCLK_HALF = 10.0;
  localparam integer FRAME_BEATS = 67;
  localparam integer MAX_BEATS = 1 << 18;
  localparam integer MAX_EVENTS = 256;
  localparam integer MAX_ERRORS = 10;
  localparam integer POLL_LIMIT = 200;
  localparam [11:0] CONTROL = 12'h000;
  localparam [11:0] BLOCK_LENGTH = 12'h004;
  localparam [11:0] STATUS = 12'h020;
  localparam [11:0] APPLIED = 12'h024;

  reg         clk = 1'b0;
  reg         pclk = 1'b0;
  reg         rst_n = 1'b0;
  reg         presetn = 1'b0;
  reg  [31:0] s_axis_tdata = 32'd0;
  reg         s_axis_tlast = 1'b0;
  reg         s_axis_tvalid = 1'b0;
  wire        s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire        m_axis_tlast;
  wire        m_axis_tvalid;
  reg         m_axis_tready = 1'b1;
  reg  [11:0] paddr = 12'd0;
  reg         psel = 1'b0;
  reg         penable = 1'b0;
  reg         pwrite = 1'b0;
  reg  [31:0] pwdata = 32'd0;
  wire [31:0] prdata;
  wire        pready;
  wire        pslverr;
  wire [7:0]  scan_out;

  dce dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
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

  // scene
  string      scene;
  reg  [32:0] beats [0:MAX_BEATS-1];
  reg  [95:0] events [0:MAX_EVENTS-1];
  reg  [63:0] expected [0:1023];
  reg  [31:0] summary [0:4];
  integer     beat_count;
  integer     event_count;

  integer errors = 0;
  integer clk_cycles = 0;
  integer timeout_cycles = 150000;
  reg     core_checking = 1'b0;
  reg     apb_checking = 1'b0;

  task automatic fail(input string message);
    errors = errors + 1;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= MAX_ERRORS)
      finish_run();
  endtask

  task automatic fatal(input string message);
    fail(message);
    finish_run();
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("FOURSTATE PASS: first frame of %0d beats matches expected.hex, no unknown control output in %0d clk cycles",
               FRAME_BEATS, clk_cycles);
      $finish_and_return(0);
    end else begin
      $display("FOURSTATE FAIL: %0d errors", errors);
      $finish_and_return(1);
    end
  endtask

  // control outputs, sampled mid-cycle once the resets are released
  always @(negedge clk) begin
    if (core_checking) begin
      clk_cycles = clk_cycles + 1;
      if ((^{s_axis_tready, m_axis_tvalid, m_axis_tlast}) === 1'bx)
        fatal($sformatf("unknown clk-domain output: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b",
                       s_axis_tready, m_axis_tvalid, m_axis_tlast));
      if (clk_cycles > timeout_cycles)
        fatal($sformatf("first frame not complete after %0d clk cycles", timeout_cycles));
    end
  end

  always @(negedge pclk) begin
    if (apb_checking && (^{pready, pslverr}) === 1'bx)
      fatal($sformatf("unknown APB output: pready %b pslverr %b", pready, pslverr));
  end

  // estimate stream
  integer received = 0;
  integer offered = 0;
  integer next_event = 0;

  always @(posedge clk) begin
    if (core_checking && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      if ((^m_axis_tdata) === 1'bx)
        fail($sformatf("beat %0d: unknown bits in m_axis_tdata %h", received, m_axis_tdata));
      else if (m_axis_tdata !== expected[received])
        fail($sformatf("beat %0d: m_axis_tdata %h, expected %h", received, m_axis_tdata, expected[received]));
      if (m_axis_tlast !== (received == FRAME_BEATS - 1))
        fail($sformatf("beat %0d: m_axis_tlast %b", received, m_axis_tlast));
      if (received == 0)
        $display("first m_axis beat at clk cycle %0d, after %0d sample beats", clk_cycles, offered);
      received = received + 1;
    end
  end

  // apb
  task automatic apb_access(input reg write, input [11:0] address, input [31:0] data, output [31:0] read_data);
    integer waits;
    @(posedge pclk);
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    waits = 0;
    @(posedge pclk);
    while (pready !== 1'b1) begin
      waits = waits + 1;
      if (waits > 16)
        fatal($sformatf("no pready for the access to %03h", address));
      @(posedge pclk);
    end
    read_data = prdata;
    if (pslverr !== 1'b0)
      fail($sformatf("pslverr on the access to %03h", address));
    if (!write && (^prdata) === 1'bx)
      fail($sformatf("unknown prdata %h from %03h", prdata, address));
    #1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  task automatic apb_write(input [11:0] address, input [31:0] data);
    reg [31:0] ignored;
    apb_access(1'b1, address, data, ignored);
  endtask

  task automatic apb_read(input [11:0] address, output [31:0] data);
    apb_access(1'b0, address, 32'd0, data);
  endtask

  // wait until the core holds what the registers hold
  task automatic settle_configuration();
    reg [31:0] control;
    reg [31:0] block_length;
    reg [31:0] status;
    reg [31:0] applied;
    integer polls;
    apb_read(CONTROL, control);
    apb_read(BLOCK_LENGTH, block_length);
    polls = 0;
    forever begin
      apb_read(STATUS, status);
      apb_read(APPLIED, applied);
      if (status[3] == 1'b0 && applied[0] == control[0] && applied[14:4] == block_length[10:0])
        break;
      polls = polls + 1;
      if (polls >= POLL_LIMIT)
        fatal($sformatf("configuration not applied: STATUS %08h APPLIED %08h", status, applied));
    end
    repeat (20) @(posedge clk);
  endtask

  task automatic run_events(input integer index, inout integer next_event);
    reg [15:0] kind;
    reg [11:0] offset;
    reg        any;
    any = 1'b0;
    while (next_event < event_count && events[next_event][95:64] == index) begin
      kind = events[next_event][63:48];
      offset = events[next_event][43:32];
      if (kind != 16'd1)
        fatal($sformatf("event %0d of kind %0d is not an APB write", next_event, kind));
      apb_write(offset, events[next_event][31:0]);
      next_event = next_event + 1;
      any = 1'b1;
    end
    if (any) begin
      settle_configuration();
      $display("events before beat %0d done, configuration applied at clk cycle %0d", index, clk_cycles);
    end
  endtask

  // sample stream, one beat a cycle while no event is due
  initial begin
    if (!$value$plusargs("scene=%s", scene))
      scene = "tests/cases/quadratic";
    void'($value$plusargs("timeout_cycles=%d", timeout_cycles));
    $readmemh({scene, "/summary.hex"}, summary);
    beat_count = summary[0];
    event_count = summary[1];
    if ((^{summary[0], summary[1]}) === 1'bx || beat_count < 1 || beat_count > MAX_BEATS || event_count < 1 ||
        event_count > MAX_EVENTS || summary[2] == 0 || summary[2] * FRAME_BEATS > 1024) begin
      $display("FOURSTATE FAIL: scene %s not readable", scene);
      $finish_and_return(1);
    end
    $readmemh({scene, "/input.hex"}, beats, 0, beat_count - 1);
    $readmemh({scene, "/events.hex"}, events, 0, event_count - 1);
    $readmemh({scene, "/expected.hex"}, expected, 0, summary[2] * FRAME_BEATS - 1);

    // both resets, clocks running
    repeat (20) @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    core_checking = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    apb_checking = 1'b1;
    repeat (4) @(posedge pclk);

    while (received < FRAME_BEATS) begin
      if (next_event < event_count && events[next_event][95:64] == offered) begin
        @(negedge clk);
        s_axis_tvalid = 1'b0;
        run_events(offered, next_event);
      end
      @(negedge clk);
      if (offered < beat_count) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata = beats[offered][31:0];
        s_axis_tlast = beats[offered][32];
      end else begin
        s_axis_tvalid = 1'b0;
      end
      @(posedge clk);
      if (s_axis_tvalid && s_axis_tready === 1'b1)
        offered = offered + 1;
    end

    $display("first frame received after %0d beats and %0d clk cycles", offered, clk_cycles);
    finish_run();
  end

endmodule
