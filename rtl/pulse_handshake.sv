module pulse_handshake #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             scan_en,

  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_request,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_busy,
  output logic             src_load,
  output logic             src_done,
  output logic [WIDTH-1:0] src_held,
  output logic             src_peer_ready,

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_valid
);

  logic             request;
  logic             pending;
  logic             acknowledge;
  logic             acknowledge_sync;
  logic             dst_loaded;
  logic             dst_loaded_sync;
  logic             src_idle;
  logic             held_clk;
  logic [WIDTH-1:0] held_data;
  logic             request_sync;
  logic             dst_peer_ready;
  logic             capture;
  logic             capture_clk;

  // source side synchronizers
  sync_bits u_dst_reset_sync (
    .clk(src_clk),
    .rst_n(src_rst_n),
    .async_in(dst_rst_n),
    .sync_out(src_peer_ready)
  );

  sync_bits u_acknowledge_sync (
    .clk(src_clk),
    .rst_n(src_rst_n),
    .async_in(acknowledge),
    .sync_out(acknowledge_sync)
  );

  sync_bits u_loaded_sync (
    .clk(src_clk),
    .rst_n(src_rst_n),
    .async_in(dst_loaded),
    .sync_out(dst_loaded_sync)
  );

  // source control
  assign src_idle = ~request & ~acknowledge_sync;
  assign src_load = src_idle & src_peer_ready & (src_request | pending | ~dst_loaded_sync);
  assign src_busy = request | pending;
  assign src_done = request & acknowledge_sync;
  assign src_held = held_data;

  // pending starts set so that every source reset ends with a transfer. a transfer
  // cut short by a destination reset is sent again once the destination is back.
  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      request <= 1'b0;
      pending <= 1'b1;
    end else begin
      if (src_load) begin
        request <= 1'b1;
      end else if (acknowledge_sync || !src_peer_ready) begin
        request <= 1'b0;
      end
      pending <= ((pending | src_request) & ~src_load) | (request & ~src_peer_ready);
    end
  end

  // held data
  clock_gate u_held_gate (
    .clk(src_clk),
    .enable(src_load),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  // no reset, so a source reset never moves data that the destination may be sampling
  always_ff @(posedge held_clk) begin
    held_data <= src_data;
  end

  // destination side synchronizers
  sync_bits u_request_sync (
    .clk(dst_clk),
    .rst_n(dst_rst_n),
    .async_in(request),
    .sync_out(request_sync)
  );

  sync_bits u_src_reset_sync (
    .clk(dst_clk),
    .rst_n(dst_rst_n),
    .async_in(src_rst_n),
    .sync_out(dst_peer_ready)
  );

  // destination control
  assign capture = request_sync & dst_peer_ready & ~acknowledge;

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      acknowledge <= 1'b0;
      dst_loaded <= 1'b0;
      dst_valid <= 1'b0;
    end else begin
      acknowledge <= request_sync & dst_peer_ready;
      dst_loaded <= dst_loaded | capture;
      dst_valid <= capture;
    end
  end

  // received data
  clock_gate u_capture_gate (
    .clk(dst_clk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      dst_data <= RESET_VALUE;
    end else begin
      dst_data <= held_data;
    end
  end

endmodule
