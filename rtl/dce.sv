module dce
  import dce_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // resets
  logic core_rst_n;
  logic apb_rst_n;

  reset_sync u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk(pclk),
    .rst_n(presetn),
    .test_mode(test_mode),
    .rst_sync_n(apb_rst_n)
  );

  // chains are stitched by the flow
  assign scan_out = 8'd0;

  // boundary between the units
  dce_config_t             core_config;
  logic                    record_valid;
  logic [5:0]              record_index;
  logic [RECORD_WIDTH-1:0] record_sums;
  logic                    record_accumulate;
  logic                    record_restart;
  logic                    tlast_error;
  logic                    overrun;
  logic                    frame_done;
  logic                    fit_valid;
  logic [6:0]              weighted_blocks;
  logic                    applied_enable;
  logic [3:0]              applied_block_log2;

  // memories
  logic        fb_bank0_read;
  logic        fb_bank0_write;
  logic [8:0]  fb_bank0_address;
  logic [63:0] fb_bank0_write_data;
  logic [63:0] fb_bank0_read_data;
  logic        fb_bank1_read;
  logic        fb_bank1_write;
  logic [8:0]  fb_bank1_address;
  logic [63:0] fb_bank1_write_data;
  logic [63:0] fb_bank1_read_data;
  logic        sl_bank0_read;
  logic        sl_bank0_write;
  logic [8:0]  sl_bank0_address;
  logic [63:0] sl_bank0_write_data;
  logic [63:0] sl_bank0_read_data;
  logic        sl_bank1_read;
  logic        sl_bank1_write;
  logic [8:0]  sl_bank1_address;
  logic [63:0] sl_bank1_write_data;
  logic [63:0] sl_bank1_read_data;
  logic        acc_ping_read;
  logic        acc_ping_write;
  logic [7:0]  acc_ping_address;
  logic [63:0] acc_ping_write_data;
  logic [63:0] acc_ping_read_data;
  logic        acc_pong_read;
  logic        acc_pong_write;
  logic [7:0]  acc_pong_address;
  logic [63:0] acc_pong_write_data;
  logic [63:0] acc_pong_read_data;

  sram_512x64 u_fb_bank0 (
    .clk(clk),
    .read_enable(fb_bank0_read),
    .write_enable(fb_bank0_write),
    .address(fb_bank0_address),
    .write_data(fb_bank0_write_data),
    .read_data(fb_bank0_read_data)
  );

  sram_512x64 u_fb_bank1 (
    .clk(clk),
    .read_enable(fb_bank1_read),
    .write_enable(fb_bank1_write),
    .address(fb_bank1_address),
    .write_data(fb_bank1_write_data),
    .read_data(fb_bank1_read_data)
  );

  sram_512x64 u_sl_bank0 (
    .clk(clk),
    .read_enable(sl_bank0_read),
    .write_enable(sl_bank0_write),
    .address(sl_bank0_address),
    .write_data(sl_bank0_write_data),
    .read_data(sl_bank0_read_data)
  );

  sram_512x64 u_sl_bank1 (
    .clk(clk),
    .read_enable(sl_bank1_read),
    .write_enable(sl_bank1_write),
    .address(sl_bank1_address),
    .write_data(sl_bank1_write_data),
    .read_data(sl_bank1_read_data)
  );

  sram_256x64 u_acc_ping (
    .clk(clk),
    .read_enable(acc_ping_read),
    .write_enable(acc_ping_write),
    .address(acc_ping_address),
    .write_data(acc_ping_write_data),
    .read_data(acc_ping_read_data)
  );

  sram_256x64 u_acc_pong (
    .clk(clk),
    .read_enable(acc_pong_read),
    .write_enable(acc_pong_write),
    .address(acc_pong_address),
    .write_data(acc_pong_write_data),
    .read_data(acc_pong_read_data)
  );

  // sample path

  // estimate path

  // registers and crossings


endmodule
