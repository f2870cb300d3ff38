`timescale 1ns/1ps
module scan_flush_tb;
  localparam integer CHAINS = 20;
  localparam integer LIMIT = 400;
  localparam integer PATTERN = 1024;

  reg clock = 1'b0;
  reg scan_en = 1'b0;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;
  reg [PATTERN-1:0] pattern [0:CHAINS-1];
  reg [PATTERN-1:0] seen [0:CHAINS-1];
  integer chain;
  integer step;
  integer length;
  integer found;
  integer bit_index;
  reg match;
  integer failures = 0;

  // every clock port runs at 25 MHz in shift
  always #20 clock = ~clock;

  peahen_cmp dut (
    .clk_core(clock), .rst_core_n(1'b1), .rst_power_n(1'b1),
    .clk_host(clock), .rst_host_n(1'b1),
    .s_axis_tdata(32'd0), .s_axis_tkeep(4'd0), .s_axis_tlast(1'b0), .s_axis_tvalid(1'b0),
    .s_axis_tready(),
    .clk_buf(clock), .rst_buf_n(1'b1),
    .m_axis_tdata(), .m_axis_tlast(), .m_axis_tuser(), .m_axis_tvalid(), .m_axis_tready(1'b0),
    .buf_stop_req(1'b0), .buf_stop_ack(),
    .s_axil_awaddr(8'd0), .s_axil_awvalid(1'b0), .s_axil_awready(),
    .s_axil_wdata(32'd0), .s_axil_wstrb(4'd0), .s_axil_wvalid(1'b0), .s_axil_wready(),
    .s_axil_bresp(), .s_axil_bvalid(), .s_axil_bready(1'b0),
    .s_axil_araddr(8'd0), .s_axil_arvalid(1'b0), .s_axil_arready(),
    .s_axil_rdata(), .s_axil_rresp(), .s_axil_rvalid(), .s_axil_rready(1'b0),
    .irq_stop(), .irq_error(), .ctl_phase(),
    .test_mode(1'b1), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      for (step = 0; step < PATTERN; step = step + 1)
        pattern[chain][step] = $random;
      seen[chain] = {PATTERN{1'bx}};
    end

    // shift the pattern in, sampling the outputs before each edge
    scan_en = 1'b1;
    for (step = 0; step < PATTERN; step = step + 1) begin
      @(negedge clock);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        scan_in[chain] = pattern[chain][step];
        seen[chain][step] = scan_out[chain];
      end
    end

    // each chain must return its pattern, delayed by its length
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      found = -1;
      for (length = 1; length <= LIMIT && found < 0; length = length + 1) begin
        match = 1'b1;
        for (bit_index = length; bit_index < PATTERN; bit_index = bit_index + 1)
          if (seen[chain][bit_index] !== pattern[chain][bit_index-length])
            match = 1'b0;
        if (match)
          found = length;
      end
      if (found < 0) begin
        failures = failures + 1;
        $display("scan_flush: chain %0d returns no delayed copy of its pattern within %0d flops", chain, LIMIT);
      end else
        $display("scan_flush: chain %0d length %0d", chain, found);
    end

    $display("scan_flush: %0d passed, %0d failed", CHAINS - failures, failures);
    $finish;
  end
endmodule
