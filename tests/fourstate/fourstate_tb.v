`timescale 1ns/1ps
module fourstate_tb;
  reg clk_core = 1'b0;
  reg clk_host = 1'b0;
  reg clk_buf = 1'b0;
  reg rst_core_n = 1'b0;
  reg rst_power_n = 1'b0;
  reg rst_host_n = 1'b0;
  reg rst_buf_n = 1'b0;
  reg checking = 1'b0;
  integer failures = 0;
  integer checks = 0;

  wire s_axis_tready;
  wire [31:0] m_axis_tdata;
  wire m_axis_tlast;
  wire m_axis_tuser;
  wire m_axis_tvalid;
  wire buf_stop_ack;
  wire s_axil_awready;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  wire irq_stop;
  wire irq_error;
  wire ctl_phase;
  wire [19:0] scan_out;

  always #3.63635 clk_core = ~clk_core;
  always #4.0 clk_host = ~clk_host;
  always #5.0 clk_buf = ~clk_buf;

  peahen_cmp dut (
    .clk_core(clk_core), .rst_core_n(rst_core_n), .rst_power_n(rst_power_n),
    .clk_host(clk_host), .rst_host_n(rst_host_n),
    .s_axis_tdata(32'd0), .s_axis_tkeep(4'd0), .s_axis_tlast(1'b0), .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .clk_buf(clk_buf), .rst_buf_n(rst_buf_n),
    .m_axis_tdata(m_axis_tdata), .m_axis_tlast(m_axis_tlast), .m_axis_tuser(m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid), .m_axis_tready(1'b1),
    .buf_stop_req(1'b0), .buf_stop_ack(buf_stop_ack),
    .s_axil_awaddr(8'd0), .s_axil_awvalid(1'b0), .s_axil_awready(s_axil_awready),
    .s_axil_wdata(32'd0), .s_axil_wstrb(4'd0), .s_axil_wvalid(1'b0), .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp), .s_axil_bvalid(s_axil_bvalid), .s_axil_bready(1'b1),
    .s_axil_araddr(8'd0), .s_axil_arvalid(1'b0), .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata), .s_axil_rresp(s_axil_rresp), .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(1'b1),
    .irq_stop(irq_stop), .irq_error(irq_error), .ctl_phase(ctl_phase),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(20'd0), .scan_out(scan_out)
  );

  // control outputs, one bit each
  wire [17:0] control = {s_axis_tready, m_axis_tlast, m_axis_tuser, m_axis_tvalid, buf_stop_ack,
                         s_axil_awready, s_axil_wready, s_axil_bresp, s_axil_bvalid, s_axil_arready,
                         s_axil_rresp, s_axil_rvalid, irq_stop, irq_error, ctl_phase};

  always @(posedge clk_core) begin
    if (checking) begin
      checks = checks + 1;
      if (^control === 1'bx) begin
        failures = failures + 1;
        if (failures <= 5)
          $display("fourstate: unknown control output at %0t ns: %b", $time, control);
      end
    end
  end

  initial begin
    repeat (3) @(posedge clk_core);
    checking = 1'b1;
    repeat (20) @(posedge clk_core);
    rst_core_n = 1'b1;
    rst_power_n = 1'b1;
    rst_host_n = 1'b1;
    rst_buf_n = 1'b1;
    repeat (400) @(posedge clk_core);
    checking = 1'b0;
    $display("fourstate: %0d cycles checked, %0d with an unknown control output", checks, failures);
    if (failures == 0 && checks > 0)
      $display("fourstate: 1 passed, 0 failed");
    else
      $display("fourstate: 0 passed, 1 failed");
    $finish;
  end
endmodule
