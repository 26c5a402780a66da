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

  // memory test
  logic        sample_halt;
  logic        path_clear;
  logic        test_own;
  logic        test_read;
  logic        test_write;
  logic [9:0]  test_address;
  logic        test_data_even;
  logic        test_data_odd;
  logic        accumulator_idle;
  logic [5:0]  test_fail;
  logic        test_result;
  logic        test_pending;
  logic        test_ran;
  logic [15:0] test_cycles;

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
  logic                           beat_valid;
  logic [31:0]                    beat_data;
  logic                           beat_high;
  logic                           beat_first;
  logic                           beat_last;
  logic                           beat_accumulate;
  logic                           beat_restart;
  logic                           beat_block_start;
  logic                           beat_block_end;
  logic [5:0]                     beat_block;
  logic                           sample_ready;
  logic                           fb_read;
  logic                           fb_read_bank;
  logic [8:0]                     fb_read_address;
  logic                           fb_write;
  logic                           fb_write_bank;
  logic [8:0]                     fb_write_address;
  logic [63:0]                    fb_write_data;
  logic [63:0]                    fb_previous_word;
  logic                           fb_product_valid;
  logic [11:0]                    fb_product_tag;
  logic [PRODUCT_WIDTH-1:0]       fb_product_real;
  logic [PRODUCT_WIDTH-1:0]       fb_product_imag;
  logic [PRODUCT_WIDTH-2:0]       fb_product_power;
  logic                           sl_read;
  logic                           sl_read_bank;
  logic [8:0]                     sl_read_address;
  logic                           sl_write;
  logic                           sl_write_bank;
  logic [8:0]                     sl_write_address;
  logic [63:0]                    sl_write_data;
  logic [63:0]                    sl_previous_word;
  logic                           pair_valid;
  logic [63:0]                    pair_data;
  logic                           pair_compare;
  logic                           pair_block_start;
  logic                           pair_block_end;
  logic                           sl_product_valid;
  logic [1:0]                     sl_product_tag;
  logic [2*PRODUCT_WIDTH-1:0]     sl_product_real;
  logic [2*PRODUCT_WIDTH-1:0]     sl_product_imag;

  sample_input u_sample_input (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .enable(core_config.enable),
    .halt(sample_halt),
    .clear(path_clear),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .ready(sample_ready),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_high(beat_high),
    .beat_first(beat_first),
    .beat_last(beat_last),
    .beat_accumulate(beat_accumulate),
    .beat_restart(beat_restart),
    .beat_block_start(beat_block_start),
    .beat_block_end(beat_block_end),
    .beat_block(beat_block),
    .tlast_error(tlast_error),
    .buffer_read(fb_read),
    .buffer_read_bank(fb_read_bank),
    .buffer_read_address(fb_read_address),
    .buffer_write(fb_write),
    .buffer_write_bank(fb_write_bank),
    .buffer_write_address(fb_write_address),
    .buffer_write_data(fb_write_data)
  );

  assign s_axis_tready = sample_ready;

  line_buffer u_fb_buffer (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .read_request(fb_read),
    .read_bank(fb_read_bank),
    .read_address(fb_read_address),
    .write_request(fb_write),
    .write_bank(fb_write_bank),
    .write_address(fb_write_address),
    .write_data(fb_write_data),
    .test_own(test_own),
    .test_read(test_read),
    .test_write(test_write),
    .test_address(test_address),
    .test_data_even(test_data_even),
    .test_data_odd(test_data_odd),
    .bank0_fail(test_fail[0]),
    .bank1_fail(test_fail[1]),
    .bank0_read(fb_bank0_read),
    .bank0_write(fb_bank0_write),
    .bank0_address(fb_bank0_address),
    .bank0_write_data(fb_bank0_write_data),
    .bank0_read_data(fb_bank0_read_data),
    .bank1_read(fb_bank1_read),
    .bank1_write(fb_bank1_write),
    .bank1_address(fb_bank1_address),
    .bank1_write_data(fb_bank1_write_data),
    .bank1_read_data(fb_bank1_read_data),
    .previous_word(fb_previous_word)
  );

  correlator #(
    .LANES(1),
    .POWER(1'b1),
    .TAG_WIDTH(12)
  ) u_fb_correlator (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .clear(path_clear),
    .in_valid(beat_valid),
    .in_current(beat_data),
    .in_high(beat_high),
    .in_compare(beat_accumulate),
    .in_tag({beat_block, beat_block_start, beat_block_end, beat_last, tlast_error, beat_accumulate, beat_restart}),
    .previous_word(fb_previous_word),
    .out_valid(fb_product_valid),
    .out_tag(fb_product_tag),
    .product_real(fb_product_real),
    .product_imag(fb_product_imag),
    .product_power(fb_product_power)
  );

  sublook_splitter u_splitter (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .clear(path_clear),
    .in_valid(beat_valid),
    .in_data(beat_data),
    .in_first(beat_first),
    .in_last(beat_last),
    .in_odd(beat_high),
    .in_accumulate(beat_accumulate),
    .buffer_read(sl_read),
    .buffer_read_bank(sl_read_bank),
    .buffer_read_address(sl_read_address),
    .buffer_write(sl_write),
    .buffer_write_bank(sl_write_bank),
    .buffer_write_address(sl_write_address),
    .buffer_write_data(sl_write_data),
    .pair_valid(pair_valid),
    .pair_data(pair_data),
    .pair_compare(pair_compare),
    .pair_block_start(pair_block_start),
    .pair_block_end(pair_block_end)
  );

  line_buffer u_sl_buffer (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .read_request(sl_read),
    .read_bank(sl_read_bank),
    .read_address(sl_read_address),
    .write_request(sl_write),
    .write_bank(sl_write_bank),
    .write_address(sl_write_address),
    .write_data(sl_write_data),
    .test_own(test_own),
    .test_read(test_read),
    .test_write(test_write),
    .test_address(test_address),
    .test_data_even(test_data_even),
    .test_data_odd(test_data_odd),
    .bank0_fail(test_fail[2]),
    .bank1_fail(test_fail[3]),
    .bank0_read(sl_bank0_read),
    .bank0_write(sl_bank0_write),
    .bank0_address(sl_bank0_address),
    .bank0_write_data(sl_bank0_write_data),
    .bank0_read_data(sl_bank0_read_data),
    .bank1_read(sl_bank1_read),
    .bank1_write(sl_bank1_write),
    .bank1_address(sl_bank1_address),
    .bank1_write_data(sl_bank1_write_data),
    .bank1_read_data(sl_bank1_read_data),
    .previous_word(sl_previous_word)
  );

  correlator #(
    .LANES(2),
    .POWER(1'b0),
    .TAG_WIDTH(2)
  ) u_sl_correlator (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .clear(path_clear),
    .in_valid(pair_valid),
    .in_current(pair_data),
    .in_high(1'b0),
    .in_compare(pair_compare),
    .in_tag({pair_block_start, pair_block_end}),
    .previous_word(sl_previous_word),
    .out_valid(sl_product_valid),
    .out_tag(sl_product_tag),
    .product_real(sl_product_real),
    .product_imag(sl_product_imag),
    .product_power()
  );

  range_accumulator u_range_accumulator (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .clear(path_clear),
    .fb_valid(fb_product_valid),
    .fb_block(fb_product_tag[11:6]),
    .fb_block_start(fb_product_tag[5]),
    .fb_block_end(fb_product_tag[4]),
    .fb_last(fb_product_tag[3]),
    .fb_error(fb_product_tag[2]),
    .fb_accumulate(fb_product_tag[1]),
    .fb_restart(fb_product_tag[0]),
    .fb_real(fb_product_real),
    .fb_imag(fb_product_imag),
    .fb_power(fb_product_power),
    .sl_valid(sl_product_valid),
    .sl_block_start(sl_product_tag[1]),
    .sl_block_end(sl_product_tag[0]),
    .sl_real(sl_product_real),
    .sl_imag(sl_product_imag),
    .record_valid(record_valid),
    .record_index(record_index),
    .record_sums(record_sums),
    .record_accumulate(record_accumulate),
    .record_restart(record_restart)
  );

  // estimate path
  logic        frame_start;
  dce_config_t frame_config;
  logic        owned_read;
  logic        owned_write;
  logic [7:0]  owned_address;
  logic [63:0] owned_write_data;
  logic [63:0] owned_read_data;
  logic        phase_read;
  logic        phase_write;
  logic [7:0]  phase_address;
  logic [63:0] phase_write_data;
  logic        phase_done;
  logic        fit_read;
  logic        fit_write;
  logic [7:0]  fit_address;
  logic [63:0] fit_write_data;
  logic        fit_done;
  logic        output_read;
  logic [7:0]  output_address;

  azimuth_accumulator u_azimuth_accumulator (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .core_config(core_config),
    .record_valid(record_valid),
    .record_index(record_index),
    .record_sums(record_sums),
    .record_accumulate(record_accumulate),
    .record_restart(record_restart),
    .ping_read(acc_ping_read),
    .ping_write(acc_ping_write),
    .ping_address(acc_ping_address),
    .ping_write_data(acc_ping_write_data),
    .ping_read_data(acc_ping_read_data),
    .pong_read(acc_pong_read),
    .pong_write(acc_pong_write),
    .pong_address(acc_pong_address),
    .pong_write_data(acc_pong_write_data),
    .pong_read_data(acc_pong_read_data),
    .owned_read(owned_read),
    .owned_write(owned_write),
    .owned_address(owned_address),
    .owned_write_data(owned_write_data),
    .owned_read_data(owned_read_data),
    .frame_done(frame_done),
    .frame_start(frame_start),
    .frame_config(frame_config),
    .overrun(overrun),
    .idle(accumulator_idle),
    .test_own(test_own),
    .test_read(test_read),
    .test_write(test_write),
    .test_address(test_address),
    .test_data_even(test_data_even),
    .test_data_odd(test_data_odd),
    .ping_fail(test_fail[4]),
    .pong_fail(test_fail[5])
  );

  phase_unit u_phase_unit (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .start(frame_start),
    .ambiguity_scale(frame_config.ambiguity_scale),
    .weight_shift(frame_config.weight_shift),
    .coherence_min(frame_config.coherence_min),
    .mem_read(phase_read),
    .mem_write(phase_write),
    .mem_address(phase_address),
    .mem_write_data(phase_write_data),
    .mem_read_data(owned_read_data),
    .done(phase_done)
  );

  fit_unit u_fit_unit (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .start(phase_done),
    .det_threshold(frame_config.det_threshold),
    .mem_read(fit_read),
    .mem_write(fit_write),
    .mem_address(fit_address),
    .mem_write_data(fit_write_data),
    .mem_read_data(owned_read_data),
    .done(fit_done),
    .fit_valid(fit_valid),
    .weighted_blocks(weighted_blocks)
  );

  estimate_output u_estimate_output (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .start(fit_done),
    .mem_read(output_read),
    .mem_address(output_address),
    .mem_read_data(owned_read_data),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .frame_done(frame_done)
  );

  // every unit holds its requests at zero while idle
  assign owned_read = phase_read | fit_read | output_read;
  assign owned_write = phase_write | fit_write;
  assign owned_address = phase_address | fit_address | output_address;
  assign owned_write_data = phase_write_data | fit_write_data;

  // registers and crossings
  dce_config_t register_config;
  logic        config_request;
  logic        config_busy;
  dce_status_t core_status;
  logic        status_request;
  logic        status_load;
  logic        status_ready;
  dce_status_t register_status;
  logic        status_valid;
  logic        config_load;
  logic        config_done;
  dce_config_t config_held;
  logic        core_ready;

  apb_registers u_registers (
    .clk(pclk),
    .rst_n(apb_rst_n),
    .scan_en(scan_en),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .config_request(config_request),
    .config_data(register_config),
    .config_busy(config_busy),
    .config_load(config_load),
    .config_done(config_done),
    .config_held(config_held),
    .core_ready(core_ready),
    .status_valid(status_valid),
    .status_data(register_status)
  );

  pulse_handshake #(
    .WIDTH($bits(dce_config_t)),
    .RESET_VALUE(CONFIG_RESET)
  ) u_config_crossing (
    .scan_en(scan_en),
    .src_clk(pclk),
    .src_rst_n(apb_rst_n),
    .src_request(config_request),
    .src_data(register_config),
    .src_busy(config_busy),
    .src_load(config_load),
    .src_done(config_done),
    .src_held(config_held),
    .src_peer_ready(core_ready),
    .dst_clk(clk),
    .dst_rst_n(core_rst_n),
    .dst_data(core_config),
    .dst_valid()
  );

  status_events u_status_events (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .tlast_error(tlast_error),
    .overrun(overrun),
    .frame_done(frame_done),
    .fit_valid(fit_valid),
    .weighted_blocks(weighted_blocks),
    .memory_result(test_result),
    .memory_ran(test_ran),
    .memory_fail(test_fail),
    .memory_cycles(test_cycles),
    .memory_pending(test_pending),
    .status_request(status_request),
    .status_data(core_status),
    .status_load(status_load),
    .status_ready(status_ready)
  );

  pulse_handshake #(
    .WIDTH($bits(dce_status_t))
  ) u_status_crossing (
    .scan_en(scan_en),
    .src_clk(clk),
    .src_rst_n(core_rst_n),
    .src_request(status_request),
    .src_data(core_status),
    .src_busy(),
    .src_load(status_load),
    .src_done(),
    .src_held(),
    .src_peer_ready(status_ready),
    .dst_clk(pclk),
    .dst_rst_n(apb_rst_n),
    .dst_data(register_status),
    .dst_valid(status_valid)
  );

  // memory test controller
  memory_bist u_memory_bist (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .request(core_config.memory_test),
    .self_test(core_config.memory_self_test),
    .request_toggle(core_config.memory_toggle),
    .register_ready(status_ready),
    .units_idle(accumulator_idle),
    .result_pending(test_pending),
    .halt(sample_halt),
    .clear(path_clear),
    .test_own(test_own),
    .test_read(test_read),
    .test_write(test_write),
    .test_address(test_address),
    .test_data_even(test_data_even),
    .test_data_odd(test_data_odd),
    .result(test_result),
    .result_ran(test_ran),
    .result_cycles(test_cycles)
  );

endmodule
