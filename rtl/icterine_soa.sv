module icterine_soa #(
  parameter int TAPS = soa_config_pkg::TAPS
) (
  input  logic         clk_core,
  input  logic         pclk,
  input  logic         scan_clk,
  input  logic         rst_n,
  input  logic         presetn,
  input  logic         div_start,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [17:0]  scan_in,
  output logic [17:0]  scan_out,
  input  logic [191:0] s_axis_cap_tdata,
  input  logic [2:0]   s_axis_cap_tid,
  input  logic         s_axis_cap_tlast,
  input  logic         s_axis_cap_tvalid,
  output logic         s_axis_cap_tready,
  output logic [191:0] m_axis_aln_tdata,
  output logic [2:0]   m_axis_aln_tid,
  output logic         m_axis_aln_tlast,
  output logic         m_axis_aln_tvalid,
  input  logic         m_axis_aln_tready,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq
);

  // the lanes take TAPS from soa_config_pkg, so the top must not differ
  if (TAPS != soa_config_pkg::TAPS) begin : g_taps_mismatch
    $error("icterine_soa TAPS must equal soa_config_pkg::TAPS");
  end

  // clocks and resets
  logic              clk_core_root;
  logic              clk_half_root;
  logic              clk_qtr_root;
  logic              pclk_root;
  logic              core_second;
  logic              qtr_edge;
  logic              lane_div_start;
  logic              lane_rst_n;
  logic              rst_core;
  logic              rst_half;
  logic              rst_qtr;
  logic              event_rst;

  // capture writer
  logic              done_pending;
  logic [3:0]        done_bank;
  logic [2:0]        done_tid;
  logic              error_pending;
  logic              wr_valid;
  logic [9:0]        wr_bank;
  logic [7:0]        wr_addr;
  logic [95:0]       wr_data;

  // sequencer
  logic [9:0]        bank_held;
  logic [9:0][7:0]   bank_owner;
  logic [7:0][9:0]   lane_select;
  logic [7:0][2:0]   order_lane;
  logic [7:0][2:0]   order_tid;
  logic [3:0]        order_wr_ptr;
  logic              packet_done_pending;
  logic              ev_packet_done;
  logic              ev_cap_error;

  // capture banks
  logic [9:0]        cb_ce;
  logic [9:0]        cb_we;
  logic [9:0][7:0]   cb_addr;
  logic [127:0]      cb_wdata;
  logic [9:0][127:0] cb_rdata;
  logic [9:0][95:0]  cb_rdata_used;

  // crossbar, sequencer and arbiter towards the lanes
  logic [7:0]        read_valid;
  logic [7:0][95:0]  read_word;
  logic [7:0]        start_next;
  logic [7:0]        corr_valid_next;
  logic [7:0]        tready_next;

  // lane pins
  logic [7:0]        lane_xbar_req;
  logic [7:0][7:0]   lane_xbar_addr;
  logic [7:0]        lane_xbar_rvalid;
  logic [7:0][95:0]  lane_xbar_rdata;
  logic [7:0]        lane_sb_ce;
  logic [7:0]        lane_sb_we;
  logic [7:0][7:0]   lane_sb_addr;
  logic [7:0][255:0] lane_sb_wdata;
  logic [7:0][255:0] lane_sb_rdata;
  logic [7:0]        lane_seq_start;
  logic [7:0]        lane_corr_valid;
  logic [7:0][3:0]   lane_corr_idx;
  logic [7:0][63:0]  lane_corr_data;
  logic [7:0][3:0]   lane_reg_idx;
  logic [7:0]        lane_corr_ready;
  logic [7:0]        lane_done;
  logic [7:0][31:0]  lane_cross_i;
  logic [7:0][31:0]  lane_cross_q;
  logic [7:0][31:0]  lane_power;
  logic [7:0][191:0] lane_aln_tdata;
  logic [7:0]        lane_aln_tlast;
  logic [7:0]        lane_aln_tvalid;
  logic [7:0]        lane_aln_tready;

  // lane outputs behind the boundary registers
  logic [7:0]        boundary_corr_ready;
  logic [7:0]        boundary_done;
  logic [7:0][31:0]  boundary_cross_i;
  logic [7:0][31:0]  boundary_cross_q;
  logic [7:0][31:0]  boundary_power;
  logic [7:0][191:0] boundary_tdata;
  logic [7:0]        boundary_tlast;
  logic [7:0]        boundary_tvalid;

  // regression engine and register block
  logic              job_valid;
  logic [2:0]        job_lane;
  logic [7:0]        job_select;
  logic [2:0]        job_port;
  logic              job_busy;
  logic [3:0]        reg_idx_next;
  logic [31:0]       reg_cross_i;
  logic [31:0]       reg_cross_q;
  logic [31:0]       reg_power;
  logic              corr_valid;
  logic [2:0]        corr_lane;
  logic [3:0]        corr_idx;
  logic [63:0]       corr_data;
  logic              cap_enable;
  logic [7:0]        hold;
  logic              stat_valid;
  logic [2:0]        stat_port;
  logic [15:0]       stat_delay;
  logic [15:0]       stat_gain;
  logic              tbl_ce;
  logic              tbl_we;
  logic [6:0]        tbl_addr;
  logic [63:0]       tbl_wdata;
  logic [63:0]       tbl_rdata;
  logic              apb_tbl_req;
  logic [6:0]        apb_tbl_idx;
  logic              apb_tbl_ack;
  logic [63:0]       apb_tbl_rdata;
  logic              commit_req;
  logic [2:0]        commit_port;
  logic [3:0]        commit_idx;
  logic [63:0]       commit_data;
  logic              commit_ack;

  // scan chains are stitched in the flow; lane busy is not needed at the top
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]        scan_in_top;
  logic [7:0][1:0]   lane_scan_out;
  logic [7:0]        lane_busy;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_in_top = scan_in[17:16];
  assign scan_out    = '0;

  soa_clkrst u_clkrst (
    .clk_core       (clk_core),
    .scan_clk       (scan_clk),
    .pclk           (pclk),
    .test_mode      (test_mode),
    .rst_n          (rst_n),
    .div_start      (div_start),
    .clk_core_root  (clk_core_root),
    .clk_half_root  (clk_half_root),
    .clk_qtr_root   (clk_qtr_root),
    .pclk_root      (pclk_root),
    .core_second    (core_second),
    .qtr_edge       (qtr_edge),
    .lane_div_start (lane_div_start),
    .lane_rst_n     (lane_rst_n),
    .rst_core       (rst_core),
    .rst_half       (rst_half),
    .rst_qtr        (rst_qtr)
  );

  soa_cap_writer u_writer (
    .clk_half      (clk_half_root),
    .clk_core      (clk_core_root),
    .rst_half      (rst_half),
    .rst_half_next (rst_qtr),
    .rst_core      (rst_core),
    .event_rst     (event_rst),
    .core_second   (core_second),
    .qtr_edge      (qtr_edge),
    .cap_enable    (cap_enable),
    .bank_held     (bank_held),
    .s_axis_tdata  (s_axis_cap_tdata),
    .s_axis_tid    (s_axis_cap_tid),
    .s_axis_tlast  (s_axis_cap_tlast),
    .s_axis_tvalid (s_axis_cap_tvalid),
    .s_axis_tready (s_axis_cap_tready),
    .done_pending  (done_pending),
    .done_bank     (done_bank),
    .done_tid      (done_tid),
    .error_pending (error_pending),
    .wr_valid      (wr_valid),
    .wr_bank       (wr_bank),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data)
  );

  soa_sequencer u_sequencer (
    .clk_qtr             (clk_qtr_root),
    .rst_qtr             (rst_qtr),
    .event_rst           (event_rst),
    .qtr_edge            (qtr_edge),
    .done_pending        (done_pending),
    .done_bank           (done_bank),
    .done_tid            (done_tid),
    .error_pending       (error_pending),
    .packet_done_pending (packet_done_pending),
    .bank_held           (bank_held),
    .bank_owner          (bank_owner),
    .lane_select         (lane_select),
    .order_lane          (order_lane),
    .order_tid           (order_tid),
    .order_wr_ptr        (order_wr_ptr),
    .lane_corr_ready     (boundary_corr_ready),
    .lane_done           (boundary_done),
    .job_valid           (job_valid),
    .job_lane            (job_lane),
    .job_select          (job_select),
    .job_port            (job_port),
    .job_busy            (job_busy),
    .corr_valid          (corr_valid),
    .corr_lane           (corr_lane),
    .start_next          (start_next),
    .corr_valid_next     (corr_valid_next),
    .ev_packet_done      (ev_packet_done),
    .ev_cap_error        (ev_cap_error)
  );

  soa_crossbar u_crossbar (
    .clk         (clk_core_root),
    .rst         (rst_core),
    .bank_owner  (bank_owner),
    .lane_select (lane_select),
    .wr_valid    (wr_valid),
    .wr_bank     (wr_bank),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .xbar_req    (lane_xbar_req),
    .xbar_addr   (lane_xbar_addr),
    .read_valid  (read_valid),
    .read_word   (read_word),
    .bank_ce     (cb_ce),
    .bank_we     (cb_we),
    .bank_addr   (cb_addr),
    .bank_wdata  (cb_wdata),
    .bank_rdata  (cb_rdata_used)
  );

  soa_out_arbiter u_arbiter (
    .clk                 (clk_half_root),
    .rst                 (rst_half),
    .rst_next            (rst_qtr),
    .event_rst           (event_rst),
    .qtr_edge            (qtr_edge),
    .order_lane          (order_lane),
    .order_tid           (order_tid),
    .order_wr_ptr        (order_wr_ptr),
    .aln_tvalid          (boundary_tvalid),
    .aln_tlast           (boundary_tlast),
    .aln_tdata           (boundary_tdata),
    .tready_next         (tready_next),
    .m_axis_tdata        (m_axis_aln_tdata),
    .m_axis_tid          (m_axis_aln_tid),
    .m_axis_tlast        (m_axis_aln_tlast),
    .m_axis_tvalid       (m_axis_aln_tvalid),
    .m_axis_tready       (m_axis_aln_tready),
    .packet_done_pending (packet_done_pending)
  );

  // sums of the lane being served
  always_comb begin
    reg_cross_i = '0;
    reg_cross_q = '0;
    reg_power   = '0;
    for (int l = 0; l < 8; l++) begin
      reg_cross_i = reg_cross_i | (boundary_cross_i[l] & {32{job_select[l]}});
      reg_cross_q = reg_cross_q | (boundary_cross_q[l] & {32{job_select[l]}});
      reg_power   = reg_power | (boundary_power[l] & {32{job_select[l]}});
    end
  end

  soa_regression #(
    .TAPS (TAPS)
  ) u_regression (
    .clk           (clk_qtr_root),
    .rst           (rst_qtr),
    .job_valid     (job_valid),
    .job_lane      (job_lane),
    .job_port      (job_port),
    .job_busy      (job_busy),
    .reg_idx_next  (reg_idx_next),
    .reg_cross_i   (reg_cross_i),
    .reg_cross_q   (reg_cross_q),
    .reg_power     (reg_power),
    .corr_valid    (corr_valid),
    .corr_lane     (corr_lane),
    .corr_idx      (corr_idx),
    .corr_data     (corr_data),
    .hold          (hold),
    .stat_valid    (stat_valid),
    .stat_port     (stat_port),
    .stat_delay    (stat_delay),
    .stat_gain     (stat_gain),
    .tbl_ce        (tbl_ce),
    .tbl_we        (tbl_we),
    .tbl_addr      (tbl_addr),
    .tbl_wdata     (tbl_wdata),
    .tbl_rdata     (tbl_rdata),
    .apb_tbl_req   (apb_tbl_req),
    .apb_tbl_idx   (apb_tbl_idx),
    .apb_tbl_ack   (apb_tbl_ack),
    .apb_tbl_rdata (apb_tbl_rdata),
    .commit_req    (commit_req),
    .commit_port   (commit_port),
    .commit_idx    (commit_idx),
    .commit_data   (commit_data),
    .commit_ack    (commit_ack)
  );

  soa_regblock #(
    .TAPS (TAPS)
  ) u_regblock (
    .pclk           (pclk_root),
    .presetn        (presetn),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .irq            (irq),
    .clk_qtr        (clk_qtr_root),
    .rst_qtr        (rst_qtr),
    .event_rst      (event_rst),
    .cap_enable     (cap_enable),
    .hold           (hold),
    .ev_packet_done (ev_packet_done),
    .ev_cap_error   (ev_cap_error),
    .stat_valid     (stat_valid),
    .stat_port      (stat_port),
    .stat_delay     (stat_delay),
    .stat_gain      (stat_gain),
    .apb_tbl_req    (apb_tbl_req),
    .apb_tbl_idx    (apb_tbl_idx),
    .apb_tbl_ack    (apb_tbl_ack),
    .apb_tbl_rdata  (apb_tbl_rdata),
    .commit_req     (commit_req),
    .commit_port    (commit_port),
    .commit_idx     (commit_idx),
    .commit_data    (commit_data),
    .commit_ack     (commit_ack)
  );

  // sram chip enables are held low in test mode
  soa_sram_tbl u_tbl (
    .clk   (clk_qtr_root),
    .ce    (tbl_ce & ~test_mode),
    .we    (tbl_we),
    .addr  (tbl_addr),
    .wdata (tbl_wdata),
    .rdata (tbl_rdata)
  );

  soa_sram_cb u_cb0 (
    .clk   (clk_core_root),
    .ce    (cb_ce[0] & ~test_mode),
    .we    (cb_we[0]),
    .addr  (cb_addr[0]),
    .wdata (cb_wdata),
    .rdata (cb_rdata[0])
  );

  soa_sram_cb u_cb1 (
    .clk   (clk_core_root),
    .ce    (cb_ce[1] & ~test_mode),
    .we    (cb_we[1]),
    .addr  (cb_addr[1]),
    .wdata (cb_wdata),
    .rdata (cb_rdata[1])
  );

  soa_sram_cb u_cb2 (
    .clk   (clk_core_root),
    .ce    (cb_ce[2] & ~test_mode),
    .we    (cb_we[2]),
    .addr  (cb_addr[2]),
    .wdata (cb_wdata),
    .rdata (cb_rdata[2])
  );

  soa_sram_cb u_cb3 (
    .clk   (clk_core_root),
    .ce    (cb_ce[3] & ~test_mode),
    .we    (cb_we[3]),
    .addr  (cb_addr[3]),
    .wdata (cb_wdata),
    .rdata (cb_rdata[3])
  );

  soa_sram_cb u_cb4 (
    .clk   (clk_core_root),
    .ce    (cb_ce[4] & ~test_mode),
    .we    (cb_we[4]),
    .addr  (cb_addr[4]),
    .wdata (cb_wdata),
    .rdata (cb_rdata[4])
  );

  soa_sram_cb u_cb5 (
    .clk   (clk_core_root),
    .ce    (cb_ce[5] & ~test_mode),
    .we    (cb_we[5]),
    .addr  (cb_addr[5]),
    .wdata (cb_wdata),
    .rdata (cb_rdata[5])
  );

  soa_sram_cb u_cb6 (
    .clk   (clk_core_root),
    .ce    (cb_ce[6] & ~test_mode),
    .we    (cb_we[6]),
    .addr  (cb_addr[6]),
    .wdata (cb_wdata),
    .rdata (cb_rdata[6])
  );

  soa_sram_cb u_cb7 (
    .clk   (clk_core_root),
    .ce    (cb_ce[7] & ~test_mode),
    .we    (cb_we[7]),
    .addr  (cb_addr[7]),
    .wdata (cb_wdata),
    .rdata (cb_rdata[7])
  );

  soa_sram_cb u_cb8 (
    .clk   (clk_core_root),
    .ce    (cb_ce[8] & ~test_mode),
    .we    (cb_we[8]),
    .addr  (cb_addr[8]),
    .wdata (cb_wdata),
    .rdata (cb_rdata[8])
  );

  soa_sram_cb u_cb9 (
    .clk   (clk_core_root),
    .ce    (cb_ce[9] & ~test_mode),
    .we    (cb_we[9]),
    .addr  (cb_addr[9]),
    .wdata (cb_wdata),
    .rdata (cb_rdata[9])
  );

  // bits 127:96 of a capture word are written as zero and never read
  always_comb begin
    for (int b = 0; b < 10; b++) begin
      cb_rdata_used[b] = cb_rdata[b][95:0];
    end
  end

  soa_sram_sb u_sb0 (
    .clk   (clk_half_root),
    .ce    (lane_sb_ce[0] & ~test_mode),
    .we    (lane_sb_we[0]),
    .addr  (lane_sb_addr[0]),
    .wdata (lane_sb_wdata[0]),
    .rdata (lane_sb_rdata[0])
  );

  soa_sram_sb u_sb1 (
    .clk   (clk_half_root),
    .ce    (lane_sb_ce[1] & ~test_mode),
    .we    (lane_sb_we[1]),
    .addr  (lane_sb_addr[1]),
    .wdata (lane_sb_wdata[1]),
    .rdata (lane_sb_rdata[1])
  );

  soa_sram_sb u_sb2 (
    .clk   (clk_half_root),
    .ce    (lane_sb_ce[2] & ~test_mode),
    .we    (lane_sb_we[2]),
    .addr  (lane_sb_addr[2]),
    .wdata (lane_sb_wdata[2]),
    .rdata (lane_sb_rdata[2])
  );

  soa_sram_sb u_sb3 (
    .clk   (clk_half_root),
    .ce    (lane_sb_ce[3] & ~test_mode),
    .we    (lane_sb_we[3]),
    .addr  (lane_sb_addr[3]),
    .wdata (lane_sb_wdata[3]),
    .rdata (lane_sb_rdata[3])
  );

  soa_sram_sb u_sb4 (
    .clk   (clk_half_root),
    .ce    (lane_sb_ce[4] & ~test_mode),
    .we    (lane_sb_we[4]),
    .addr  (lane_sb_addr[4]),
    .wdata (lane_sb_wdata[4]),
    .rdata (lane_sb_rdata[4])
  );

  soa_sram_sb u_sb5 (
    .clk   (clk_half_root),
    .ce    (lane_sb_ce[5] & ~test_mode),
    .we    (lane_sb_we[5]),
    .addr  (lane_sb_addr[5]),
    .wdata (lane_sb_wdata[5]),
    .rdata (lane_sb_rdata[5])
  );

  soa_sram_sb u_sb6 (
    .clk   (clk_half_root),
    .ce    (lane_sb_ce[6] & ~test_mode),
    .we    (lane_sb_we[6]),
    .addr  (lane_sb_addr[6]),
    .wdata (lane_sb_wdata[6]),
    .rdata (lane_sb_rdata[6])
  );

  soa_sram_sb u_sb7 (
    .clk   (clk_half_root),
    .ce    (lane_sb_ce[7] & ~test_mode),
    .we    (lane_sb_we[7]),
    .addr  (lane_sb_addr[7]),
    .wdata (lane_sb_wdata[7]),
    .rdata (lane_sb_rdata[7])
  );

  // lane boundary registers, placed beside each lane
  soa_lane_boundary u_boundary0 (
    .clk_core        (clk_core_root),
    .clk_half        (clk_half_root),
    .rst_core        (rst_core),
    .rst_half        (rst_half),
    .qtr_edge        (qtr_edge),
    .read_valid      (read_valid[0]),
    .read_word       (read_word[0]),
    .xbar_rvalid     (lane_xbar_rvalid[0]),
    .xbar_rdata      (lane_xbar_rdata[0]),
    .start_next      (start_next[0]),
    .corr_valid_next (corr_valid_next[0]),
    .corr_idx        (corr_idx),
    .corr_data       (corr_data),
    .sum_idx_next    (reg_idx_next),
    .tready_next     (tready_next[0]),
    .seq_start       (lane_seq_start[0]),
    .seq_corr_valid  (lane_corr_valid[0]),
    .seq_corr_idx    (lane_corr_idx[0]),
    .seq_corr_data   (lane_corr_data[0]),
    .reg_idx         (lane_reg_idx[0]),
    .aln_tready      (lane_aln_tready[0]),
    .lane_corr_ready (lane_corr_ready[0]),
    .lane_done       (lane_done[0]),
    .lane_cross_i    (lane_cross_i[0]),
    .lane_cross_q    (lane_cross_q[0]),
    .lane_power      (lane_power[0]),
    .lane_tdata      (lane_aln_tdata[0]),
    .lane_tlast      (lane_aln_tlast[0]),
    .lane_tvalid     (lane_aln_tvalid[0]),
    .corr_ready      (boundary_corr_ready[0]),
    .done            (boundary_done[0]),
    .cross_i         (boundary_cross_i[0]),
    .cross_q         (boundary_cross_q[0]),
    .power           (boundary_power[0]),
    .tdata           (boundary_tdata[0]),
    .tlast           (boundary_tlast[0]),
    .tvalid          (boundary_tvalid[0])
  );

  soa_lane_boundary u_boundary1 (
    .clk_core        (clk_core_root),
    .clk_half        (clk_half_root),
    .rst_core        (rst_core),
    .rst_half        (rst_half),
    .qtr_edge        (qtr_edge),
    .read_valid      (read_valid[1]),
    .read_word       (read_word[1]),
    .xbar_rvalid     (lane_xbar_rvalid[1]),
    .xbar_rdata      (lane_xbar_rdata[1]),
    .start_next      (start_next[1]),
    .corr_valid_next (corr_valid_next[1]),
    .corr_idx        (corr_idx),
    .corr_data       (corr_data),
    .sum_idx_next    (reg_idx_next),
    .tready_next     (tready_next[1]),
    .seq_start       (lane_seq_start[1]),
    .seq_corr_valid  (lane_corr_valid[1]),
    .seq_corr_idx    (lane_corr_idx[1]),
    .seq_corr_data   (lane_corr_data[1]),
    .reg_idx         (lane_reg_idx[1]),
    .aln_tready      (lane_aln_tready[1]),
    .lane_corr_ready (lane_corr_ready[1]),
    .lane_done       (lane_done[1]),
    .lane_cross_i    (lane_cross_i[1]),
    .lane_cross_q    (lane_cross_q[1]),
    .lane_power      (lane_power[1]),
    .lane_tdata      (lane_aln_tdata[1]),
    .lane_tlast      (lane_aln_tlast[1]),
    .lane_tvalid     (lane_aln_tvalid[1]),
    .corr_ready      (boundary_corr_ready[1]),
    .done            (boundary_done[1]),
    .cross_i         (boundary_cross_i[1]),
    .cross_q         (boundary_cross_q[1]),
    .power           (boundary_power[1]),
    .tdata           (boundary_tdata[1]),
    .tlast           (boundary_tlast[1]),
    .tvalid          (boundary_tvalid[1])
  );

  soa_lane_boundary u_boundary2 (
    .clk_core        (clk_core_root),
    .clk_half        (clk_half_root),
    .rst_core        (rst_core),
    .rst_half        (rst_half),
    .qtr_edge        (qtr_edge),
    .read_valid      (read_valid[2]),
    .read_word       (read_word[2]),
    .xbar_rvalid     (lane_xbar_rvalid[2]),
    .xbar_rdata      (lane_xbar_rdata[2]),
    .start_next      (start_next[2]),
    .corr_valid_next (corr_valid_next[2]),
    .corr_idx        (corr_idx),
    .corr_data       (corr_data),
    .sum_idx_next    (reg_idx_next),
    .tready_next     (tready_next[2]),
    .seq_start       (lane_seq_start[2]),
    .seq_corr_valid  (lane_corr_valid[2]),
    .seq_corr_idx    (lane_corr_idx[2]),
    .seq_corr_data   (lane_corr_data[2]),
    .reg_idx         (lane_reg_idx[2]),
    .aln_tready      (lane_aln_tready[2]),
    .lane_corr_ready (lane_corr_ready[2]),
    .lane_done       (lane_done[2]),
    .lane_cross_i    (lane_cross_i[2]),
    .lane_cross_q    (lane_cross_q[2]),
    .lane_power      (lane_power[2]),
    .lane_tdata      (lane_aln_tdata[2]),
    .lane_tlast      (lane_aln_tlast[2]),
    .lane_tvalid     (lane_aln_tvalid[2]),
    .corr_ready      (boundary_corr_ready[2]),
    .done            (boundary_done[2]),
    .cross_i         (boundary_cross_i[2]),
    .cross_q         (boundary_cross_q[2]),
    .power           (boundary_power[2]),
    .tdata           (boundary_tdata[2]),
    .tlast           (boundary_tlast[2]),
    .tvalid          (boundary_tvalid[2])
  );

  soa_lane_boundary u_boundary3 (
    .clk_core        (clk_core_root),
    .clk_half        (clk_half_root),
    .rst_core        (rst_core),
    .rst_half        (rst_half),
    .qtr_edge        (qtr_edge),
    .read_valid      (read_valid[3]),
    .read_word       (read_word[3]),
    .xbar_rvalid     (lane_xbar_rvalid[3]),
    .xbar_rdata      (lane_xbar_rdata[3]),
    .start_next      (start_next[3]),
    .corr_valid_next (corr_valid_next[3]),
    .corr_idx        (corr_idx),
    .corr_data       (corr_data),
    .sum_idx_next    (reg_idx_next),
    .tready_next     (tready_next[3]),
    .seq_start       (lane_seq_start[3]),
    .seq_corr_valid  (lane_corr_valid[3]),
    .seq_corr_idx    (lane_corr_idx[3]),
    .seq_corr_data   (lane_corr_data[3]),
    .reg_idx         (lane_reg_idx[3]),
    .aln_tready      (lane_aln_tready[3]),
    .lane_corr_ready (lane_corr_ready[3]),
    .lane_done       (lane_done[3]),
    .lane_cross_i    (lane_cross_i[3]),
    .lane_cross_q    (lane_cross_q[3]),
    .lane_power      (lane_power[3]),
    .lane_tdata      (lane_aln_tdata[3]),
    .lane_tlast      (lane_aln_tlast[3]),
    .lane_tvalid     (lane_aln_tvalid[3]),
    .corr_ready      (boundary_corr_ready[3]),
    .done            (boundary_done[3]),
    .cross_i         (boundary_cross_i[3]),
    .cross_q         (boundary_cross_q[3]),
    .power           (boundary_power[3]),
    .tdata           (boundary_tdata[3]),
    .tlast           (boundary_tlast[3]),
    .tvalid          (boundary_tvalid[3])
  );

  soa_lane_boundary u_boundary4 (
    .clk_core        (clk_core_root),
    .clk_half        (clk_half_root),
    .rst_core        (rst_core),
    .rst_half        (rst_half),
    .qtr_edge        (qtr_edge),
    .read_valid      (read_valid[4]),
    .read_word       (read_word[4]),
    .xbar_rvalid     (lane_xbar_rvalid[4]),
    .xbar_rdata      (lane_xbar_rdata[4]),
    .start_next      (start_next[4]),
    .corr_valid_next (corr_valid_next[4]),
    .corr_idx        (corr_idx),
    .corr_data       (corr_data),
    .sum_idx_next    (reg_idx_next),
    .tready_next     (tready_next[4]),
    .seq_start       (lane_seq_start[4]),
    .seq_corr_valid  (lane_corr_valid[4]),
    .seq_corr_idx    (lane_corr_idx[4]),
    .seq_corr_data   (lane_corr_data[4]),
    .reg_idx         (lane_reg_idx[4]),
    .aln_tready      (lane_aln_tready[4]),
    .lane_corr_ready (lane_corr_ready[4]),
    .lane_done       (lane_done[4]),
    .lane_cross_i    (lane_cross_i[4]),
    .lane_cross_q    (lane_cross_q[4]),
    .lane_power      (lane_power[4]),
    .lane_tdata      (lane_aln_tdata[4]),
    .lane_tlast      (lane_aln_tlast[4]),
    .lane_tvalid     (lane_aln_tvalid[4]),
    .corr_ready      (boundary_corr_ready[4]),
    .done            (boundary_done[4]),
    .cross_i         (boundary_cross_i[4]),
    .cross_q         (boundary_cross_q[4]),
    .power           (boundary_power[4]),
    .tdata           (boundary_tdata[4]),
    .tlast           (boundary_tlast[4]),
    .tvalid          (boundary_tvalid[4])
  );

  soa_lane_boundary u_boundary5 (
    .clk_core        (clk_core_root),
    .clk_half        (clk_half_root),
    .rst_core        (rst_core),
    .rst_half        (rst_half),
    .qtr_edge        (qtr_edge),
    .read_valid      (read_valid[5]),
    .read_word       (read_word[5]),
    .xbar_rvalid     (lane_xbar_rvalid[5]),
    .xbar_rdata      (lane_xbar_rdata[5]),
    .start_next      (start_next[5]),
    .corr_valid_next (corr_valid_next[5]),
    .corr_idx        (corr_idx),
    .corr_data       (corr_data),
    .sum_idx_next    (reg_idx_next),
    .tready_next     (tready_next[5]),
    .seq_start       (lane_seq_start[5]),
    .seq_corr_valid  (lane_corr_valid[5]),
    .seq_corr_idx    (lane_corr_idx[5]),
    .seq_corr_data   (lane_corr_data[5]),
    .reg_idx         (lane_reg_idx[5]),
    .aln_tready      (lane_aln_tready[5]),
    .lane_corr_ready (lane_corr_ready[5]),
    .lane_done       (lane_done[5]),
    .lane_cross_i    (lane_cross_i[5]),
    .lane_cross_q    (lane_cross_q[5]),
    .lane_power      (lane_power[5]),
    .lane_tdata      (lane_aln_tdata[5]),
    .lane_tlast      (lane_aln_tlast[5]),
    .lane_tvalid     (lane_aln_tvalid[5]),
    .corr_ready      (boundary_corr_ready[5]),
    .done            (boundary_done[5]),
    .cross_i         (boundary_cross_i[5]),
    .cross_q         (boundary_cross_q[5]),
    .power           (boundary_power[5]),
    .tdata           (boundary_tdata[5]),
    .tlast           (boundary_tlast[5]),
    .tvalid          (boundary_tvalid[5])
  );

  soa_lane_boundary u_boundary6 (
    .clk_core        (clk_core_root),
    .clk_half        (clk_half_root),
    .rst_core        (rst_core),
    .rst_half        (rst_half),
    .qtr_edge        (qtr_edge),
    .read_valid      (read_valid[6]),
    .read_word       (read_word[6]),
    .xbar_rvalid     (lane_xbar_rvalid[6]),
    .xbar_rdata      (lane_xbar_rdata[6]),
    .start_next      (start_next[6]),
    .corr_valid_next (corr_valid_next[6]),
    .corr_idx        (corr_idx),
    .corr_data       (corr_data),
    .sum_idx_next    (reg_idx_next),
    .tready_next     (tready_next[6]),
    .seq_start       (lane_seq_start[6]),
    .seq_corr_valid  (lane_corr_valid[6]),
    .seq_corr_idx    (lane_corr_idx[6]),
    .seq_corr_data   (lane_corr_data[6]),
    .reg_idx         (lane_reg_idx[6]),
    .aln_tready      (lane_aln_tready[6]),
    .lane_corr_ready (lane_corr_ready[6]),
    .lane_done       (lane_done[6]),
    .lane_cross_i    (lane_cross_i[6]),
    .lane_cross_q    (lane_cross_q[6]),
    .lane_power      (lane_power[6]),
    .lane_tdata      (lane_aln_tdata[6]),
    .lane_tlast      (lane_aln_tlast[6]),
    .lane_tvalid     (lane_aln_tvalid[6]),
    .corr_ready      (boundary_corr_ready[6]),
    .done            (boundary_done[6]),
    .cross_i         (boundary_cross_i[6]),
    .cross_q         (boundary_cross_q[6]),
    .power           (boundary_power[6]),
    .tdata           (boundary_tdata[6]),
    .tlast           (boundary_tlast[6]),
    .tvalid          (boundary_tvalid[6])
  );

  soa_lane_boundary u_boundary7 (
    .clk_core        (clk_core_root),
    .clk_half        (clk_half_root),
    .rst_core        (rst_core),
    .rst_half        (rst_half),
    .qtr_edge        (qtr_edge),
    .read_valid      (read_valid[7]),
    .read_word       (read_word[7]),
    .xbar_rvalid     (lane_xbar_rvalid[7]),
    .xbar_rdata      (lane_xbar_rdata[7]),
    .start_next      (start_next[7]),
    .corr_valid_next (corr_valid_next[7]),
    .corr_idx        (corr_idx),
    .corr_data       (corr_data),
    .sum_idx_next    (reg_idx_next),
    .tready_next     (tready_next[7]),
    .seq_start       (lane_seq_start[7]),
    .seq_corr_valid  (lane_corr_valid[7]),
    .seq_corr_idx    (lane_corr_idx[7]),
    .seq_corr_data   (lane_corr_data[7]),
    .reg_idx         (lane_reg_idx[7]),
    .aln_tready      (lane_aln_tready[7]),
    .lane_corr_ready (lane_corr_ready[7]),
    .lane_done       (lane_done[7]),
    .lane_cross_i    (lane_cross_i[7]),
    .lane_cross_q    (lane_cross_q[7]),
    .lane_power      (lane_power[7]),
    .lane_tdata      (lane_aln_tdata[7]),
    .lane_tlast      (lane_aln_tlast[7]),
    .lane_tvalid     (lane_aln_tvalid[7]),
    .corr_ready      (boundary_corr_ready[7]),
    .done            (boundary_done[7]),
    .cross_i         (boundary_cross_i[7]),
    .cross_q         (boundary_cross_q[7]),
    .power           (boundary_power[7]),
    .tdata           (boundary_tdata[7]),
    .tlast           (boundary_tlast[7]),
    .tvalid          (boundary_tvalid[7])
  );

  soa_lane u_lane0 (
    .clk_core       (clk_core_root),
    .rst_n          (lane_rst_n),
    .div_start      (lane_div_start),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1:0]),
    .scan_out       (lane_scan_out[0]),
    .xbar_req       (lane_xbar_req[0]),
    .xbar_addr      (lane_xbar_addr[0]),
    .xbar_rvalid    (lane_xbar_rvalid[0]),
    .xbar_rdata     (lane_xbar_rdata[0]),
    .sb_ce          (lane_sb_ce[0]),
    .sb_we          (lane_sb_we[0]),
    .sb_addr        (lane_sb_addr[0]),
    .sb_wdata       (lane_sb_wdata[0]),
    .sb_rdata       (lane_sb_rdata[0]),
    .seq_start      (lane_seq_start[0]),
    .seq_corr_valid (lane_corr_valid[0]),
    .seq_corr_idx   (lane_corr_idx[0]),
    .seq_corr_data  (lane_corr_data[0]),
    .seq_busy       (lane_busy[0]),
    .seq_corr_ready (lane_corr_ready[0]),
    .seq_done       (lane_done[0]),
    .reg_idx        (lane_reg_idx[0]),
    .reg_cross_i    (lane_cross_i[0]),
    .reg_cross_q    (lane_cross_q[0]),
    .reg_power      (lane_power[0]),
    .aln_tdata      (lane_aln_tdata[0]),
    .aln_tlast      (lane_aln_tlast[0]),
    .aln_tvalid     (lane_aln_tvalid[0]),
    .aln_tready     (lane_aln_tready[0])
  );

  soa_lane u_lane1 (
    .clk_core       (clk_core_root),
    .rst_n          (lane_rst_n),
    .div_start      (lane_div_start),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:2]),
    .scan_out       (lane_scan_out[1]),
    .xbar_req       (lane_xbar_req[1]),
    .xbar_addr      (lane_xbar_addr[1]),
    .xbar_rvalid    (lane_xbar_rvalid[1]),
    .xbar_rdata     (lane_xbar_rdata[1]),
    .sb_ce          (lane_sb_ce[1]),
    .sb_we          (lane_sb_we[1]),
    .sb_addr        (lane_sb_addr[1]),
    .sb_wdata       (lane_sb_wdata[1]),
    .sb_rdata       (lane_sb_rdata[1]),
    .seq_start      (lane_seq_start[1]),
    .seq_corr_valid (lane_corr_valid[1]),
    .seq_corr_idx   (lane_corr_idx[1]),
    .seq_corr_data  (lane_corr_data[1]),
    .seq_busy       (lane_busy[1]),
    .seq_corr_ready (lane_corr_ready[1]),
    .seq_done       (lane_done[1]),
    .reg_idx        (lane_reg_idx[1]),
    .reg_cross_i    (lane_cross_i[1]),
    .reg_cross_q    (lane_cross_q[1]),
    .reg_power      (lane_power[1]),
    .aln_tdata      (lane_aln_tdata[1]),
    .aln_tlast      (lane_aln_tlast[1]),
    .aln_tvalid     (lane_aln_tvalid[1]),
    .aln_tready     (lane_aln_tready[1])
  );

  soa_lane u_lane2 (
    .clk_core       (clk_core_root),
    .rst_n          (lane_rst_n),
    .div_start      (lane_div_start),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:4]),
    .scan_out       (lane_scan_out[2]),
    .xbar_req       (lane_xbar_req[2]),
    .xbar_addr      (lane_xbar_addr[2]),
    .xbar_rvalid    (lane_xbar_rvalid[2]),
    .xbar_rdata     (lane_xbar_rdata[2]),
    .sb_ce          (lane_sb_ce[2]),
    .sb_we          (lane_sb_we[2]),
    .sb_addr        (lane_sb_addr[2]),
    .sb_wdata       (lane_sb_wdata[2]),
    .sb_rdata       (lane_sb_rdata[2]),
    .seq_start      (lane_seq_start[2]),
    .seq_corr_valid (lane_corr_valid[2]),
    .seq_corr_idx   (lane_corr_idx[2]),
    .seq_corr_data  (lane_corr_data[2]),
    .seq_busy       (lane_busy[2]),
    .seq_corr_ready (lane_corr_ready[2]),
    .seq_done       (lane_done[2]),
    .reg_idx        (lane_reg_idx[2]),
    .reg_cross_i    (lane_cross_i[2]),
    .reg_cross_q    (lane_cross_q[2]),
    .reg_power      (lane_power[2]),
    .aln_tdata      (lane_aln_tdata[2]),
    .aln_tlast      (lane_aln_tlast[2]),
    .aln_tvalid     (lane_aln_tvalid[2]),
    .aln_tready     (lane_aln_tready[2])
  );

  soa_lane u_lane3 (
    .clk_core       (clk_core_root),
    .rst_n          (lane_rst_n),
    .div_start      (lane_div_start),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:6]),
    .scan_out       (lane_scan_out[3]),
    .xbar_req       (lane_xbar_req[3]),
    .xbar_addr      (lane_xbar_addr[3]),
    .xbar_rvalid    (lane_xbar_rvalid[3]),
    .xbar_rdata     (lane_xbar_rdata[3]),
    .sb_ce          (lane_sb_ce[3]),
    .sb_we          (lane_sb_we[3]),
    .sb_addr        (lane_sb_addr[3]),
    .sb_wdata       (lane_sb_wdata[3]),
    .sb_rdata       (lane_sb_rdata[3]),
    .seq_start      (lane_seq_start[3]),
    .seq_corr_valid (lane_corr_valid[3]),
    .seq_corr_idx   (lane_corr_idx[3]),
    .seq_corr_data  (lane_corr_data[3]),
    .seq_busy       (lane_busy[3]),
    .seq_corr_ready (lane_corr_ready[3]),
    .seq_done       (lane_done[3]),
    .reg_idx        (lane_reg_idx[3]),
    .reg_cross_i    (lane_cross_i[3]),
    .reg_cross_q    (lane_cross_q[3]),
    .reg_power      (lane_power[3]),
    .aln_tdata      (lane_aln_tdata[3]),
    .aln_tlast      (lane_aln_tlast[3]),
    .aln_tvalid     (lane_aln_tvalid[3]),
    .aln_tready     (lane_aln_tready[3])
  );

  soa_lane u_lane4 (
    .clk_core       (clk_core_root),
    .rst_n          (lane_rst_n),
    .div_start      (lane_div_start),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[9:8]),
    .scan_out       (lane_scan_out[4]),
    .xbar_req       (lane_xbar_req[4]),
    .xbar_addr      (lane_xbar_addr[4]),
    .xbar_rvalid    (lane_xbar_rvalid[4]),
    .xbar_rdata     (lane_xbar_rdata[4]),
    .sb_ce          (lane_sb_ce[4]),
    .sb_we          (lane_sb_we[4]),
    .sb_addr        (lane_sb_addr[4]),
    .sb_wdata       (lane_sb_wdata[4]),
    .sb_rdata       (lane_sb_rdata[4]),
    .seq_start      (lane_seq_start[4]),
    .seq_corr_valid (lane_corr_valid[4]),
    .seq_corr_idx   (lane_corr_idx[4]),
    .seq_corr_data  (lane_corr_data[4]),
    .seq_busy       (lane_busy[4]),
    .seq_corr_ready (lane_corr_ready[4]),
    .seq_done       (lane_done[4]),
    .reg_idx        (lane_reg_idx[4]),
    .reg_cross_i    (lane_cross_i[4]),
    .reg_cross_q    (lane_cross_q[4]),
    .reg_power      (lane_power[4]),
    .aln_tdata      (lane_aln_tdata[4]),
    .aln_tlast      (lane_aln_tlast[4]),
    .aln_tvalid     (lane_aln_tvalid[4]),
    .aln_tready     (lane_aln_tready[4])
  );

  soa_lane u_lane5 (
    .clk_core       (clk_core_root),
    .rst_n          (lane_rst_n),
    .div_start      (lane_div_start),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:10]),
    .scan_out       (lane_scan_out[5]),
    .xbar_req       (lane_xbar_req[5]),
    .xbar_addr      (lane_xbar_addr[5]),
    .xbar_rvalid    (lane_xbar_rvalid[5]),
    .xbar_rdata     (lane_xbar_rdata[5]),
    .sb_ce          (lane_sb_ce[5]),
    .sb_we          (lane_sb_we[5]),
    .sb_addr        (lane_sb_addr[5]),
    .sb_wdata       (lane_sb_wdata[5]),
    .sb_rdata       (lane_sb_rdata[5]),
    .seq_start      (lane_seq_start[5]),
    .seq_corr_valid (lane_corr_valid[5]),
    .seq_corr_idx   (lane_corr_idx[5]),
    .seq_corr_data  (lane_corr_data[5]),
    .seq_busy       (lane_busy[5]),
    .seq_corr_ready (lane_corr_ready[5]),
    .seq_done       (lane_done[5]),
    .reg_idx        (lane_reg_idx[5]),
    .reg_cross_i    (lane_cross_i[5]),
    .reg_cross_q    (lane_cross_q[5]),
    .reg_power      (lane_power[5]),
    .aln_tdata      (lane_aln_tdata[5]),
    .aln_tlast      (lane_aln_tlast[5]),
    .aln_tvalid     (lane_aln_tvalid[5]),
    .aln_tready     (lane_aln_tready[5])
  );

  soa_lane u_lane6 (
    .clk_core       (clk_core_root),
    .rst_n          (lane_rst_n),
    .div_start      (lane_div_start),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[13:12]),
    .scan_out       (lane_scan_out[6]),
    .xbar_req       (lane_xbar_req[6]),
    .xbar_addr      (lane_xbar_addr[6]),
    .xbar_rvalid    (lane_xbar_rvalid[6]),
    .xbar_rdata     (lane_xbar_rdata[6]),
    .sb_ce          (lane_sb_ce[6]),
    .sb_we          (lane_sb_we[6]),
    .sb_addr        (lane_sb_addr[6]),
    .sb_wdata       (lane_sb_wdata[6]),
    .sb_rdata       (lane_sb_rdata[6]),
    .seq_start      (lane_seq_start[6]),
    .seq_corr_valid (lane_corr_valid[6]),
    .seq_corr_idx   (lane_corr_idx[6]),
    .seq_corr_data  (lane_corr_data[6]),
    .seq_busy       (lane_busy[6]),
    .seq_corr_ready (lane_corr_ready[6]),
    .seq_done       (lane_done[6]),
    .reg_idx        (lane_reg_idx[6]),
    .reg_cross_i    (lane_cross_i[6]),
    .reg_cross_q    (lane_cross_q[6]),
    .reg_power      (lane_power[6]),
    .aln_tdata      (lane_aln_tdata[6]),
    .aln_tlast      (lane_aln_tlast[6]),
    .aln_tvalid     (lane_aln_tvalid[6]),
    .aln_tready     (lane_aln_tready[6])
  );

  soa_lane u_lane7 (
    .clk_core       (clk_core_root),
    .rst_n          (lane_rst_n),
    .div_start      (lane_div_start),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:14]),
    .scan_out       (lane_scan_out[7]),
    .xbar_req       (lane_xbar_req[7]),
    .xbar_addr      (lane_xbar_addr[7]),
    .xbar_rvalid    (lane_xbar_rvalid[7]),
    .xbar_rdata     (lane_xbar_rdata[7]),
    .sb_ce          (lane_sb_ce[7]),
    .sb_we          (lane_sb_we[7]),
    .sb_addr        (lane_sb_addr[7]),
    .sb_wdata       (lane_sb_wdata[7]),
    .sb_rdata       (lane_sb_rdata[7]),
    .seq_start      (lane_seq_start[7]),
    .seq_corr_valid (lane_corr_valid[7]),
    .seq_corr_idx   (lane_corr_idx[7]),
    .seq_corr_data  (lane_corr_data[7]),
    .seq_busy       (lane_busy[7]),
    .seq_corr_ready (lane_corr_ready[7]),
    .seq_done       (lane_done[7]),
    .reg_idx        (lane_reg_idx[7]),
    .reg_cross_i    (lane_cross_i[7]),
    .reg_cross_q    (lane_cross_q[7]),
    .reg_power      (lane_power[7]),
    .aln_tdata      (lane_aln_tdata[7]),
    .aln_tlast      (lane_aln_tlast[7]),
    .aln_tvalid     (lane_aln_tvalid[7]),
    .aln_tready     (lane_aln_tready[7])
  );

endmodule
