module estimate_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  output logic        mem_read,
  output logic [7:0]  mem_address,
  input  logic [63:0] mem_read_data,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        frame_done
);

  localparam logic [6:0] BEAT_COUNT = 7'd67;

  logic        reading;
  logic [6:0]  read_index;
  logic        issue;

  // the macro output holds a read beat until the next read, so it serves as the first stage
  logic        macro_valid;
  logic        macro_last;
  logic        skid_valid;
  logic        skid_last;
  logic [63:0] skid_data;
  logic        output_free;
  logic        output_load;
  logic        skid_load;
  logic        accept;

  logic read_clk;
  logic skid_clk;
  logic output_clk;

  // reads run ahead while the macro output or the skid register is free
  assign issue = reading & (~macro_valid | ~skid_valid);

  clock_gate u_read_gate (
    .clk(clk),
    .enable(start | issue),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_index <= 7'd0;
    end else if (start) begin
      reading <= 1'b1;
      read_index <= 7'd0;
    end else begin
      reading <= (read_index != BEAT_COUNT - 7'd1);
      read_index <= read_index + 7'd1;
    end
  end

  // words 4j, then words 1, 5 and 9
  assign mem_read = issue;
  assign mem_address = issue ? {read_index[5:0], 1'b0, read_index[6]} : 8'd0;

  // only shallow logic follows m_axis_tready
  assign output_free = ~m_axis_tvalid | m_axis_tready;
  assign output_load = output_free & (skid_valid | macro_valid);
  assign skid_load = macro_valid & (skid_valid ? output_free : ~output_free);
  assign accept = m_axis_tvalid & m_axis_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_valid <= 1'b0;
      macro_last <= 1'b0;
      skid_valid <= 1'b0;
      skid_last <= 1'b0;
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      frame_done <= accept & m_axis_tlast;

      if (issue) begin
        macro_valid <= 1'b1;
        macro_last <= (read_index == BEAT_COUNT - 7'd1);
      end else if ((output_load & ~skid_valid) | skid_load) begin
        macro_valid <= 1'b0;
      end

      if (skid_load) begin
        skid_valid <= 1'b1;
        skid_last <= macro_last;
      end else if (output_load) begin
        skid_valid <= 1'b0;
      end

      if (output_free) begin
        m_axis_tvalid <= skid_valid | macro_valid;
        m_axis_tlast <= skid_valid ? skid_last : (macro_valid & macro_last);
      end
    end
  end

  clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= mem_read_data;
  end

  clock_gate u_output_gate (
    .clk(clk),
    .enable(output_load),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    m_axis_tdata <= skid_valid ? skid_data : mem_read_data;
  end

endmodule
