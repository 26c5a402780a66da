module status_events
  import dce_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        tlast_error,
  input  logic        overrun,
  input  logic        frame_done,
  input  logic        fit_valid,
  input  logic [6:0]  weighted_blocks,
  input  logic        memory_result,
  input  logic        memory_ran,
  input  logic [5:0]  memory_fail,
  input  logic [15:0] memory_cycles,

  output logic        memory_pending,
  output logic        status_request,
  output dce_status_t status_data,
  input  logic        status_load,
  input  logic        status_ready
);

  logic       overrun_pending;
  logic       tlast_pending;
  logic       frame_pending;
  logic       frame_fit_valid;
  logic [6:0] frame_weighted_blocks;
  logic       frame_clk;

  // pending events, kept until the crossing loads them. events are dropped while
  // the register side is in reset, because its reset clears them there anyway.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_pending <= 1'b0;
      tlast_pending <= 1'b0;
      frame_pending <= 1'b0;
      memory_pending <= 1'b0;
    end else begin
      overrun_pending <= status_ready & ((overrun_pending & ~status_load) | overrun);
      tlast_pending <= status_ready & ((tlast_pending & ~status_load) | tlast_error);
      frame_pending <= status_ready & ((frame_pending & ~status_load) | frame_done);
      memory_pending <= status_ready & ((memory_pending & ~status_load) | memory_result);
    end
  end

  // fit of the frame just sent
  clock_gate u_frame_gate (
    .clk(clk),
    .enable(frame_done),
    .test_enable(scan_en),
    .gated_clk(frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_fit_valid <= 1'b0;
      frame_weighted_blocks <= 7'd0;
    end else begin
      frame_fit_valid <= fit_valid;
      frame_weighted_blocks <= weighted_blocks;
    end
  end

  assign status_request = overrun_pending | tlast_pending | frame_pending | memory_pending;

  // the memory test holds its result until the register side withdraws the request
  assign status_data.memory_cycles = memory_cycles;
  assign status_data.memory_fail = memory_fail;
  assign status_data.memory_ran = memory_ran;
  assign status_data.memory_result = memory_pending;

  assign status_data.weighted_blocks = frame_weighted_blocks;
  assign status_data.fit_valid = frame_fit_valid;
  assign status_data.frame_done = frame_pending;
  assign status_data.tlast_error = tlast_pending;
  assign status_data.overrun = overrun_pending;

endmodule
