module soa_cap_writer (
  input  logic         clk_half,
  input  logic         clk_core,
  input  logic         rst_half,
  input  logic         rst_half_next,
  input  logic         rst_core,
  input  logic         event_rst,
  input  logic         core_second,
  input  logic         qtr_edge,
  input  logic         cap_enable,
  input  logic [9:0]   bank_held,
  input  logic [191:0] s_axis_tdata,
  input  logic [2:0]   s_axis_tid,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  output logic         done_pending,
  output logic [3:0]   done_bank,
  output logic [2:0]   done_tid,
  output logic         error_pending,
  output logic         wr_valid,
  output logic [9:0]   wr_bank,
  output logic [7:0]   wr_addr,
  output logic [95:0]  wr_data
);

  logic        accept;
  logic        capturing;
  logic        discarding;
  logic [6:0]  word;
  logic [3:0]  fill_bank;
  logic [2:0]  fill_tid;
  logic [1:0]  error_backlog;
  logic [9:0]  free_bank;
  logic [3:0]  lowest_free;
  logic        any_free;
  logic [9:0]  next_free_bank;
  logic        good_last;
  logic        bad_last;
  logic        beat_write;
  logic [3:0]  beat_bank;
  logic        capturing_next;
  logic        discarding_next;
  logic [6:0]  word_next;
  logic [3:0]  fill_bank_next;
  logic        done_pending_next;
  logic [1:0]  error_backlog_next;
  logic        beat_valid;
  logic [6:0]  beat_word;
  logic [9:0]  beat_bank_sel;
  logic [95:0] beat_ref;
  logic [95:0] beat_obs;

  assign accept   = s_axis_tvalid & s_axis_tready;

  // free banks
  always_comb begin
    free_bank = ~bank_held;
    if (capturing) begin
      free_bank[fill_bank] = 1'b0;
    end
    if (done_pending) begin
      free_bank[done_bank] = 1'b0;
    end
  end

  always_comb begin
    lowest_free = 4'd0;
    for (int b = 9; b >= 0; b--) begin
      if (free_bank[b]) begin
        lowest_free = 4'(b);
      end
    end
  end

  // framing
  assign good_last  = accept & capturing & ~discarding & s_axis_tlast & (word == 7'd127);
  assign bad_last   = accept & s_axis_tlast & ~good_last;
  assign beat_write = accept & ~discarding & ~(s_axis_tlast & ~good_last);
  assign beat_bank  = capturing ? fill_bank : lowest_free;

  always_comb begin
    capturing_next  = capturing;
    discarding_next = discarding;
    word_next       = word;
    fill_bank_next  = fill_bank;
    if (accept) begin
      if (s_axis_tlast) begin
        capturing_next  = 1'b0;
        discarding_next = 1'b0;
        word_next       = 7'd0;
      end else if (!capturing) begin
        capturing_next = 1'b1;
        fill_bank_next = lowest_free;
        word_next      = 7'd1;
      end else if (!discarding) begin
        word_next = word + 7'd1;
        if (word == 7'd127) begin
          discarding_next = 1'b1;
        end
      end
    end
  end

  // events for the clk_qtr domain, taken by it on the clk_qtr edge
  assign done_pending_next  = good_last | (done_pending & ~qtr_edge);
  assign error_backlog_next = error_backlog + {1'b0, bad_last} - {1'b0, qtr_edge & error_pending};
  assign error_pending      = (error_backlog != 2'd0);

  // ready for the next cycle
  // the bank being handed over is kept out of the free set on the clk_qtr edge that takes it
  // Ready falls on the edge at which rst_half rises, so that no beat is taken once the writer is in reset.
  always_comb begin
    next_free_bank = ~bank_held;
    if (done_pending) begin
      next_free_bank[done_bank] = 1'b0;
    end
    if (good_last) begin
      next_free_bank[fill_bank] = 1'b0;
    end
  end

  assign any_free = |next_free_bank;

  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      s_axis_tready <= 1'b0;
      capturing     <= 1'b0;
      discarding    <= 1'b0;
      word          <= 7'd0;
      fill_bank     <= 4'd0;
      done_pending  <= 1'b0;
      beat_valid    <= 1'b0;
    end else begin
      s_axis_tready <= ~rst_half_next & (error_backlog_next < 2'd2) & (capturing_next | (cap_enable & any_free));
      capturing     <= capturing_next;
      discarding    <= discarding_next;
      word          <= word_next;
      fill_bank     <= fill_bank_next;
      done_pending  <= done_pending_next;
      beat_valid    <= beat_write;
    end
  end

  // discard events, kept through rst_n alone until the clk_qtr domain has taken them
  always_ff @(posedge clk_half) begin
    if (event_rst) begin
      error_backlog <= 2'd0;
    end else begin
      error_backlog <= error_backlog_next;
    end
  end

  always_ff @(posedge clk_half) begin
    if (accept & ~capturing) begin
      fill_tid <= s_axis_tid;
    end
    if (good_last) begin
      done_bank <= fill_bank;
      done_tid  <= fill_tid;
    end
  end

  // beat registers
  always_ff @(posedge clk_half) begin
    beat_word <= word;
    beat_ref  <= s_axis_tdata[95:0];
    beat_obs  <= s_axis_tdata[191:96];
    for (int b = 0; b < 10; b++) begin
      beat_bank_sel[b] <= (beat_bank == 4'(b));
    end
  end

  // bank writes, reference word in the first core cycle of the clk_half
  // period, observation word in the second
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    wr_bank <= beat_bank_sel;
    if (!core_second) begin
      wr_addr <= {1'b0, beat_word};
      wr_data <= beat_ref;
    end else begin
      wr_addr <= {1'b1, beat_word};
      wr_data <= beat_obs;
    end
  end

endmodule
