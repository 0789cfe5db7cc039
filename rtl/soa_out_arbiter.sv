module soa_out_arbiter (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  rst_next,
  input  logic                  event_rst,
  input  logic                  qtr_edge,
  input  logic [7:0][2:0]       order_lane,
  input  logic [7:0][2:0]       order_tid,
  input  logic [3:0]            order_wr_ptr,
  input  logic [7:0]            aln_tvalid,
  input  logic [7:0]            aln_tlast,
  input  logic [7:0][191:0]     aln_tdata,
  output logic [7:0]            tready_next,
  output logic [191:0]          m_axis_tdata,
  output logic [2:0]            m_axis_tid,
  output logic                  m_axis_tlast,
  output logic                  m_axis_tvalid,
  input  logic                  m_axis_tready,
  output logic                  packet_done_pending
);

  // The lane's beats pass its boundary register, so a beat follows its permission by three cycles.
  localparam int DEPTH = 5;
  localparam int LATE = 3;

  logic [3:0]                    order_rd_ptr;
  logic [7:0]                    grant;
  logic [2:0]                    grant_tid;
  logic                          permit;
  logic [LATE-2:0]               permit_history;
  logic [DEPTH-1:0]              skid_valid;
  logic [DEPTH-1:0][191:0]       skid_data;
  logic [DEPTH-1:0]              skid_last;
  logic [DEPTH-1:0][2:0]         skid_tid;

  logic                          push;
  logic                          pop;
  logic [191:0]                  in_data;
  logic                          in_last;
  logic [3:0]                    count;
  logic [3:0]                    kept;
  logic [3:0]                    filled;
  logic [3:0]                    in_flight;
  logic                          grant_load;
  logic                          grant_end;
  logic [7:0]                    grant_next;
  logic                          ready_next;

  // granted lane input
  always_comb begin
    push    = 1'b0;
    in_data = '0;
    in_last = 1'b0;
    for (int l = 0; l < 8; l++) begin
      push    = push | (grant[l] & aln_tvalid[l]);
      in_data = in_data | (aln_tdata[l] & {192{grant[l]}});
      in_last = in_last | (grant[l] & aln_tlast[l]);
    end
  end

  // grant in capture arrival order, held for a whole packet
  assign grant_load = ~(|grant) & (order_rd_ptr != order_wr_ptr);
  assign grant_end  = push & in_last;

  always_comb begin
    grant_next = grant;
    if (grant_load) begin
      grant_next = 8'(1) << order_lane[order_rd_ptr[2:0]];
    end else if (grant_end) begin
      grant_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      order_rd_ptr <= 4'd0;
      grant        <= '0;
      grant_tid    <= 3'd0;
    end else begin
      grant <= grant_next;
      if (grant_load) begin
        order_rd_ptr <= order_rd_ptr + 4'd1;
        grant_tid    <= order_tid[order_rd_ptr[2:0]];
      end
    end
  end

  // skid buffer, head in entry 0
  assign pop = skid_valid[0] & m_axis_tready;

  always_comb begin
    count = 4'd0;
    for (int i = 0; i < DEPTH; i++) begin
      count = count + 4'(skid_valid[i]);
    end
  end

  assign kept   = count - 4'(pop);
  assign filled = kept + 4'(push);

  // The buffer empties on the edge at which rst rises, so that m_axis_tvalid is low while the arbiter is
  // in reset.
  always_ff @(posedge clk) begin
    if (rst || rst_next) begin
      skid_valid <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        skid_valid[i] <= (4'(i) < filled);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && kept == 4'(i)) begin
        skid_data[i] <= in_data;
        skid_tid[i]  <= grant_tid;
      end else if (pop && i < DEPTH - 1) begin
        skid_data[i] <= skid_data[i+1];
        skid_tid[i]  <= skid_tid[i+1];
      end
    end
  end

  // tlast is reset so that it is never unknown at the port
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_last <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push && kept == 4'(i)) begin
          skid_last[i] <= in_last;
        end else if (pop && i < DEPTH - 1) begin
          skid_last[i] <= skid_last[i+1];
        end
      end
    end
  end

  assign m_axis_tvalid = skid_valid[0];
  assign m_axis_tdata  = skid_data[0];
  assign m_axis_tlast  = skid_last[0];
  assign m_axis_tid    = skid_tid[0];

  // Permission to send, registered for each lane in its boundary module. Every permission cycle
  // whose beat can still arrive counts as one.
  always_comb begin
    in_flight = 4'(permit);
    for (int i = 0; i < LATE - 1; i++) begin
      in_flight = in_flight + 4'(permit_history[i]);
    end
  end

  assign ready_next  = filled + in_flight < 4'(DEPTH);
  assign tready_next = {8{ready_next}} & grant_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      permit         <= 1'b0;
      permit_history <= '0;
    end else begin
      permit         <= |tready_next;
      permit_history <= {permit_history[LATE-3:0], permit};
    end
  end

  // packet done event for the clk_qtr domain, taken on the clk_qtr edge and kept through rst_n alone
  always_ff @(posedge clk) begin
    if (event_rst) begin
      packet_done_pending <= 1'b0;
    end else begin
      packet_done_pending <= (pop & skid_last[0]) | (packet_done_pending & ~qtr_edge);
    end
  end

  assert property (@(posedge clk) disable iff (rst) !(push && kept == 4'(DEPTH)));

endmodule
