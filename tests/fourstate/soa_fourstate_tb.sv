`timescale 1ns/1ps

module soa_fourstate_tb;

  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic div_start = 1'b0;
  logic [17:0] scan_out;
  logic s_axis_cap_tready;
  logic [191:0] m_axis_aln_tdata;
  logic [2:0] m_axis_aln_tid;
  logic m_axis_aln_tlast;
  logic m_axis_aln_tvalid;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq;
  int checks = 0;

  icterine_soa dut (
    .clk_core(clk_core),
    .pclk(pclk),
    .scan_clk(1'b0),
    .rst_n(rst_n),
    .presetn(presetn),
    .div_start(div_start),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(18'd0),
    .scan_out(scan_out),
    .s_axis_cap_tdata(192'd0),
    .s_axis_cap_tid(3'd0),
    .s_axis_cap_tlast(1'b0),
    .s_axis_cap_tvalid(1'b0),
    .s_axis_cap_tready(s_axis_cap_tready),
    .m_axis_aln_tdata(m_axis_aln_tdata),
    .m_axis_aln_tid(m_axis_aln_tid),
    .m_axis_aln_tlast(m_axis_aln_tlast),
    .m_axis_aln_tvalid(m_axis_aln_tvalid),
    .m_axis_aln_tready(1'b1),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq)
  );

  always begin
    #0.444 clk_core = 1'b1;
    #0.445 clk_core = 1'b0;
  end

  always #5.0 pclk = ~pclk;

  // report each unknown output once in each phase, then fail at the end
  bit [13:0] reported = '0;

  task automatic check_one(input int index, input string name, input logic [17:0] value, input string phase);
    if (^value === 1'bx && !reported[index]) begin
      reported[index] = 1'b1;
      $display("FOURSTATE FAIL %s is unknown %s, at %0.3f ns", name, phase, $realtime);
    end
  endtask

  task automatic check_outputs(input int after);
    string phase;
    phase = after ? "after rst_n and presetn were released" : "with rst_n and presetn low";
    checks = checks + 1;
    check_one(7 * after + 0, "s_axis_cap_tready", s_axis_cap_tready, phase);
    check_one(7 * after + 1, "m_axis_aln_tvalid", m_axis_aln_tvalid, phase);
    check_one(7 * after + 2, "m_axis_aln_tlast", m_axis_aln_tlast, phase);
    check_one(7 * after + 3, "apb_pready", apb_pready, phase);
    check_one(7 * after + 4, "apb_pslverr", apb_pslverr, phase);
    check_one(7 * after + 5, "irq", irq, phase);
    check_one(7 * after + 6, "scan_out", scan_out, phase);
  endtask

  initial begin
    // divider start while rst_n is low
    repeat (6) @(posedge clk_core);
    #0.1 div_start = 1'b1;
    @(posedge clk_core);
    #0.1 div_start = 1'b0;

    // every domain reset has had its clock edges
    repeat (64) @(posedge clk_core);
    repeat (2) @(posedge pclk);
    for (int i = 0; i < 64; i++) begin
      @(negedge clk_core);
      check_outputs(0);
    end

    @(posedge pclk);
    #1.0 presetn = 1'b1;
    @(posedge clk_core);
    #0.3 rst_n = 1'b1;
    for (int i = 0; i < 128; i++) begin
      @(negedge clk_core);
      check_outputs(1);
    end
    if (reported != 0)
      $fatal(1, "control outputs of icterine_soa unknown after reset");
    $display("FOURSTATE PASS %0d checks of s_axis_cap_tready, m_axis_aln_tvalid, m_axis_aln_tlast, apb_pready, apb_pslverr, irq, scan_out",
             checks);
    $finish;
  end

endmodule
