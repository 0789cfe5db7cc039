module soa_sequencer (
  input  logic            clk_qtr,
  input  logic            rst_qtr,
  input  logic            event_rst,
  input  logic            qtr_edge,
  input  logic            done_pending,
  input  logic [3:0]      done_bank,
  input  logic [2:0]      done_tid,
  input  logic            error_pending,
  input  logic            packet_done_pending,
  output logic [9:0]      bank_held,
  output logic [9:0][7:0] bank_owner,
  output logic [7:0][9:0] lane_select,
  output logic [7:0][2:0] order_lane,
  output logic [7:0][2:0] order_tid,
  output logic [3:0]      order_wr_ptr,
  input  logic [7:0]      lane_corr_ready,
  input  logic [7:0]      lane_done,
  output logic            job_valid,
  output logic [2:0]      job_lane,
  output logic [7:0]      job_select,
  output logic [2:0]      job_port,
  input  logic            job_busy,
  input  logic            corr_valid,
  input  logic [2:0]      corr_lane,
  output logic [7:0]      start_next,
  output logic [7:0]      corr_valid_next,
  output logic            ev_packet_done,
  output logic            ev_cap_error
);

  logic [15:0][3:0] arrival_bank;
  logic [15:0][2:0] arrival_tid;
  logic [3:0]       arrival_wr;
  logic [3:0]       arrival_rd;
  logic [7:0]       lane_busy;
  logic [7:0][3:0]  lane_bank;
  logic [7:0][2:0]  lane_tag;
  logic [7:0]       done_seen;
  logic [7:0]       ready_seen;
  logic [7:0]       regress_pending;
  logic [7:0][7:0]  older;
  logic             job_active;
  logic [7:0]       start_lane;

  logic [7:0]       done_rise;
  logic [7:0]       ready_rise;
  logic             assign_now;
  logic [2:0]       free_lane;
  logic [3:0]       head_bank;
  logic [2:0]       head_tid;
  logic             issue;
  logic [2:0]       oldest;
  logic [7:0]       pending_kept;

  assign done_rise  = lane_done & ~done_seen & lane_busy;
  assign ready_rise = lane_corr_ready & ~ready_seen & lane_busy;

  // assignment of the oldest full bank to the lowest free lane
  assign head_bank  = arrival_bank[arrival_rd];
  assign head_tid   = arrival_tid[arrival_rd];
  assign assign_now = (arrival_wr != arrival_rd) & ~(&lane_busy);

  always_comb begin
    free_lane = 3'd0;
    for (int l = 7; l >= 0; l--) begin
      if (!lane_busy[l]) begin
        free_lane = 3'(l);
      end
    end
  end

  // regression order, oldest corr_ready rise first
  always_comb begin
    oldest = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      logic beaten;
      beaten = 1'b0;
      for (int j = 0; j < 8; j++) begin
        if (j != i && regress_pending[j] && older[j][i]) begin
          beaten = 1'b1;
        end
      end
      if (regress_pending[i] && !beaten) begin
        oldest = 3'(i);
      end
    end
  end

  assign issue = ~job_active & (|regress_pending);

  always_comb begin
    pending_kept = regress_pending;
    if (issue) begin
      pending_kept[oldest] = 1'b0;
    end
  end

  // bank and lane state
  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      arrival_wr   <= 4'd0;
      arrival_rd   <= 4'd0;
      bank_held    <= '0;
      bank_owner   <= '0;
      lane_select  <= '0;
      lane_busy    <= '0;
      order_wr_ptr <= 4'd0;
      start_lane   <= '0;
      done_seen    <= '0;
      ready_seen   <= '0;
    end else begin
      done_seen  <= lane_done;
      ready_seen <= lane_corr_ready;
      start_lane <= '0;

      if (done_pending) begin
        bank_held[done_bank] <= 1'b1;
        arrival_wr           <= arrival_wr + 4'd1;
      end

      for (int l = 0; l < 8; l++) begin
        if (done_rise[l]) begin
          lane_busy[l]             <= 1'b0;
          lane_select[l]           <= '0;
          bank_held[lane_bank[l]]  <= 1'b0;
          bank_owner[lane_bank[l]] <= '0;
        end
      end

      if (assign_now) begin
        arrival_rd             <= arrival_rd + 4'd1;
        lane_busy[free_lane]   <= 1'b1;
        lane_select[free_lane] <= 10'(1) << head_bank;
        bank_owner[head_bank]  <= 8'(1) << free_lane;
        start_lane[free_lane]  <= 1'b1;
        order_wr_ptr           <= order_wr_ptr + 4'd1;
      end
    end
  end

  always_ff @(posedge clk_qtr) begin
    if (done_pending) begin
      arrival_bank[arrival_wr] <= done_bank;
      arrival_tid[arrival_wr]  <= done_tid;
    end
    if (assign_now) begin
      lane_bank[free_lane]          <= head_bank;
      lane_tag[free_lane]           <= head_tid;
      order_lane[order_wr_ptr[2:0]] <= free_lane;
      order_tid[order_wr_ptr[2:0]]  <= head_tid;
    end
  end

  // regression jobs
  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      regress_pending <= '0;
      job_active      <= 1'b0;
      job_valid       <= 1'b0;
      job_lane        <= 3'd0;
      job_select      <= '0;
      job_port        <= 3'd0;
    end else begin
      regress_pending <= pending_kept | ready_rise;
      job_valid       <= issue;
      if (issue) begin
        job_active <= 1'b1;
        job_lane   <= oldest;
        job_select <= 8'(1) << oldest;
        job_port   <= lane_tag[oldest];
      end else if (job_active && !job_valid && !job_busy) begin
        job_active <= 1'b0;
      end
    end
  end

  // a lane rising alone is younger than every pending lane; lanes rising together are ordered by number
  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      older <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        for (int j = 0; j < 8; j++) begin
          if (ready_rise[i] || ready_rise[j]) begin
            older[i][j] <= (pending_kept[i] & ~ready_rise[i]) | (ready_rise[i] & ready_rise[j] & (i < j));
          end
        end
      end
    end
  end

  // events for the register block, kept through rst_n alone
  always_ff @(posedge clk_qtr) begin
    if (event_rst) begin
      ev_packet_done <= 1'b0;
      ev_cap_error   <= 1'b0;
    end else begin
      ev_packet_done <= packet_done_pending;
      ev_cap_error   <= error_pending;
    end
  end

  // one clk_half cycle pulses for the lanes, taken in the first half of the clk_qtr cycle by the
  // lanes' boundary registers
  always_comb begin
    start_next = start_lane & {8{~qtr_edge}};
    for (int l = 0; l < 8; l++) begin
      corr_valid_next[l] = corr_valid & (corr_lane == 3'(l)) & ~qtr_edge;
    end
  end

endmodule
