`timescale 1ns/10ps

module divider_phase_tb;

  localparam int CLOCKS = 9;
  localparam int WINDOW = 4;

  logic         clk_core = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         div_start = 1'b0;
  logic [191:0] m_tdata;
  logic [2:0]   m_tid;
  logic         m_tlast;
  logic         m_tvalid;
  logic         s_tready;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         irq;
  logic [17:0]  scan_out;

  always #5 clk_core = ~clk_core;
  always #25 pclk = ~pclk;

  icterine_soa dut (
    .clk_core          (clk_core),
    .pclk              (pclk),
    .scan_clk          (1'b0),
    .rst_n             (rst_n),
    .presetn           (presetn),
    .div_start         (div_start),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (18'd0),
    .scan_out          (scan_out),
    .s_axis_cap_tdata  (192'd0),
    .s_axis_cap_tid    (3'd0),
    .s_axis_cap_tlast  (1'b0),
    .s_axis_cap_tvalid (1'b0),
    .s_axis_cap_tready (s_tready),
    .m_axis_aln_tdata  (m_tdata),
    .m_axis_aln_tid    (m_tid),
    .m_axis_aln_tlast  (m_tlast),
    .m_axis_aln_tvalid (m_tvalid),
    .m_axis_aln_tready (1'b1),
    .apb_psel          (1'b0),
    .apb_penable       (1'b0),
    .apb_pwrite        (1'b0),
    .apb_paddr         (12'd0),
    .apb_pwdata        (32'd0),
    .apb_prdata        (prdata),
    .apb_pready        (pready),
    .apb_pslverr       (pslverr),
    .irq               (irq)
  );

  // clock gate outputs of the nine dividers, the top's first
  wire [CLOCKS-1:0] half = {
    dut.u_lane7.clk_half, dut.u_lane6.clk_half, dut.u_lane5.clk_half, dut.u_lane4.clk_half,
    dut.u_lane3.clk_half, dut.u_lane2.clk_half, dut.u_lane1.clk_half, dut.u_lane0.clk_half,
    dut.clk_half_root
  };
  wire qtr = dut.clk_qtr_root;

  function automatic string clock_name(int index);
    if (index == 0) return "top    ";
    return $sformatf("u_lane%0d", index - 1);
  endfunction

  // bench divider of the unit bench, restarted on the edge that samples div_start
  logic [1:0] bench_phase = 2'd0;
  logic [1:0] bench_next;
  logic       bench_half_enable = 1'b0;
  logic       bench_half;

  assign bench_next = div_start ? 2'd0 : bench_phase + 2'd1;

  always @(posedge clk_core) begin
    bench_phase <= bench_next;
  end

  always_latch begin
    if (!clk_core) begin
      bench_half_enable = !bench_next[0];
    end
  end

  assign bench_half = clk_core & bench_half_enable;

  // restart window
  // The dividers keep their old phase until the pulse has passed the port register, the distribution
  // register and both restart stages, so the bench is not compared on the four edges from the one that
  // samples div_start.
  logic [WINDOW-1:0] start_history = '0;

  always @(posedge clk_core) begin
    start_history <= {start_history[WINDOW-2:0], div_start};
  end

  // counts of the current pulse
  int  core_edge = 0;
  bit  checking = 1'b0;
  int  edges [CLOCKS];
  int  window_edges [CLOCKS];
  int  half_edges [CLOCKS];
  int  off_top [CLOCKS];
  int  off_bench [CLOCKS];
  int  window_off [CLOCKS];
  int  unknown [CLOCKS];
  int  low_errors [CLOCKS];
  int  qtr_edges = 0;
  int  qtr_off_bench = 0;
  int  qtr_unknown = 0;
  int  qtr_low = 0;
  int  failures = 0;
  int  moved_pulses = 0;
  int  edges_total = 0;

  // The divided clocks are clock gate outputs, high only in the high phase of clk_core on their own
  // edges, so each is sampled once in the high phase and once in the low phase.
  always @(posedge clk_core) begin
    core_edge++;
    #2.5;
    if (checking) begin
      for (int c = 0; c < CLOCKS; c++) begin
        edges[c]++;
        if ($isunknown(half[c])) begin
          unknown[c]++;
        end else begin
          if (half[c] !== half[0]) off_top[c]++;
          if (half[c]) half_edges[c]++;
          if (|start_history) begin
            window_edges[c]++;
            if (half[c] !== bench_half) window_off[c]++;
          end else if (half[c] !== bench_half) begin
            off_bench[c]++;
          end
        end
      end
      if ($isunknown(qtr)) begin
        qtr_unknown++;
      end else begin
        if (qtr) qtr_edges++;
        if (!(|start_history) && qtr !== (bench_phase == 2'd0)) qtr_off_bench++;
      end
    end
    #5;
    if (checking) begin
      for (int c = 0; c < CLOCKS; c++) begin
        if (half[c] !== 1'b0) low_errors[c]++;
      end
      if (qtr !== 1'b0) qtr_low++;
    end
  end

  task automatic clear_counts();
    for (int c = 0; c < CLOCKS; c++) begin
      edges[c] = 0;
      window_edges[c] = 0;
      half_edges[c] = 0;
      off_top[c] = 0;
      off_bench[c] = 0;
      window_off[c] = 0;
      unknown[c] = 0;
      low_errors[c] = 0;
    end
    qtr_edges = 0;
    qtr_off_bench = 0;
    qtr_unknown = 0;
    qtr_low = 0;
  endtask

  task automatic report(int pulse, int start_edge, int phase_before);
    bit    bad;
    string phase;
    if (phase_before < 0) phase = "x";
    else phase = $sformatf("%0d", phase_before);
    for (int c = 0; c < CLOCKS; c++) begin
      bad = off_top[c] != 0 || off_bench[c] != 0 || unknown[c] != 0 || low_errors[c] != 0 || edges[c] == 0;
      $display("pulse %0d edge %0d phase %s  %s  %0d edges  %0d clk_half  window %0d of %0d off bench  off top %0d  off bench %0d  X %0d  low %0d  %s",
               pulse, start_edge, phase, clock_name(c), edges[c], half_edges[c], window_off[c],
               window_edges[c], off_top[c], off_bench[c], unknown[c], low_errors[c], bad ? "FAIL" : "ok");
      if (bad) failures++;
      edges_total += edges[c];
    end
    if (window_edges[0] != 0 && window_off[0] == window_edges[0]) moved_pulses++;
    bad = qtr_off_bench != 0 || qtr_unknown != 0 || qtr_low != 0;
    $display("pulse %0d edge %0d phase %s  clk_qtr  %0d edges  off bench %0d  X %0d  low %0d  %s",
             pulse, start_edge, phase, qtr_edges, qtr_off_bench, qtr_unknown, qtr_low, bad ? "FAIL" : "ok");
    if (bad) failures++;
    $fflush();
  endtask

  // pulses, each a gap in clk_core edges after the previous one and a width
  // The gaps put the restarts on every phase of the running divider: the phase the bench would have
  // reached on the sampling edge is the gap modulo 4.
  localparam int PULSES = 7;
  int gap [PULSES] = '{0, 129, 130, 131, 128, 125, 127};
  int width [PULSES] = '{1, 1, 1, 1, 1, 1, 2};
  int start_edge = 0;
  int phase_before = -1;

  initial begin
    clear_counts();
    repeat (7) @(negedge clk_core);

    for (int p = 0; p < PULSES; p++) begin
      if (p > 0) begin
        while (core_edge < start_edge + gap[p] - 1) @(negedge clk_core);
        report(p - 1, start_edge, phase_before);
        clear_counts();
        phase_before = (bench_phase + 1) % 4;
      end
      div_start = 1'b1;
      repeat (width[p]) @(negedge clk_core);
      div_start = 1'b0;
      start_edge = core_edge - width[p] + 1;

      // The phase is unknown until the first restart is through, so the checks start after its window.
      if (p == 0) begin
        repeat (WINDOW - 1) @(negedge clk_core);
        checking = 1'b1;
        repeat (30) @(negedge clk_core);
        presetn = 1'b1;
        rst_n   = 1'b1;
      end
    end
    while (core_edge < start_edge + 128 - 1) @(negedge clk_core);
    report(PULSES - 1, start_edge, phase_before);

    // A run in which no restart moved clk_half would pass without testing the restart.
    if (failures == 0 && moved_pulses > 0) begin
      $display("PASS divider phase: top and eight lanes on the bench's clk_half edges after %0d pulses, %0d of which moved clk_half, %0d clock edges checked",
               PULSES, moved_pulses, edges_total);
    end else if (failures == 0) begin
      $display("FAIL divider phase: no restart moved clk_half");
    end else begin
      $display("FAIL divider phase: %0d failing lines", failures);
    end
    $finish;
  end

endmodule
