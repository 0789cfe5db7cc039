module soa_regblock_family (
  input  logic        clk,
  input  logic        rst,
  input  logic        pclk_run,
  output logic        event_rst,
  input  logic        request,
  input  logic [11:0] request_addr,
  input  logic        request_write,
  input  logic [8:0]  request_wdata,
  input  logic [6:0]  request_tbl_idx,
  output logic        ack,
  output logic        blocked,
  output logic [63:0] rdata,
  input  logic        ctrl_enable,
  input  logic [1:0]  event_ack,
  output logic [1:0]  event_pending,
  output logic        cap_enable,
  output logic [7:0]  hold,
  input  logic        ev_packet_done,
  input  logic        ev_cap_error,
  input  logic        stat_valid,
  input  logic [2:0]  stat_port,
  input  logic [15:0] stat_delay,
  input  logic [15:0] stat_gain,
  output logic        apb_tbl_req,
  output logic [6:0]  apb_tbl_idx,
  input  logic        apb_tbl_ack,
  input  logic [63:0] apb_tbl_rdata,
  output logic        commit_req,
  output logic [2:0]  commit_port,
  input  logic        commit_ack
);

  localparam logic [11:0] ADDR_HOLD   = 12'h010;
  localparam logic [11:0] ADDR_STATUS = 12'h014;
  localparam logic [11:0] ADDR_COMMIT = 12'h02C;
  localparam logic [11:0] ADDR_TBL_LO = 12'h034;

  typedef enum logic [1:0] {
    IDLE,
    TBL_READ,
    COMMIT_COPY,
    ACK
  } family_state_t;

  // synchronisers from pclk
  logic       request_sync;
  logic [1:0] event_ack_sync;
  logic       pclk_run_sync;

  soa_sync2 #(
    .WIDTH (5)
  ) u_pclk_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     ({pclk_run, ctrl_enable, event_ack, request}),
    .q     ({pclk_run_sync, cap_enable, event_ack_sync, request_sync})
  );

  // event reset
  // The interrupt events on their way to INT_STATUS are cleared only while both rst_n and presetn are
  // asserted, as at power-up, so that an event that happened before rst_n alone still sets its bit.
  assign event_rst = rst & ~pclk_run_sync;

  // A request still in the synchroniser when reset ends must not run, so
  // blocked stays set from reset until the request is seen low. The pclk side
  // treats blocked as family reset and aborts its access with pslverr.
  always_ff @(posedge clk) begin
    if (rst) begin
      blocked <= 1'b1;
    end else if (!request_sync) begin
      blocked <= 1'b0;
    end
  end

  // status registers
  logic [7:0]  packet_count;
  logic [7:0]  error_count;
  logic [15:0] delay [8];
  logic [15:0] gain [8];

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_count <= '0;
      error_count  <= '0;
    end else begin
      packet_count <= packet_count + 8'(ev_packet_done);
      error_count  <= error_count + 8'(ev_cap_error);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int p = 0; p < 8; p++) begin
        delay[p] <= '0;
        gain[p]  <= '0;
      end
    end else if (stat_valid) begin
      delay[stat_port] <= stat_delay;
      gain[stat_port]  <= stat_gain;
    end
  end

  // read mux
  logic [31:0] read_value;
  logic [2:0]  status_port;

  assign status_port = request_addr[5:3];

  always_comb begin
    read_value = '0;
    if (request_addr == ADDR_HOLD) begin
      read_value = {24'b0, hold};
    end else if (request_addr == ADDR_STATUS) begin
      read_value = {15'b0, commit_req, error_count, packet_count};
    end else if (request_addr[11:6] == 6'b000001 && !request_addr[2]) begin
      read_value = {{16{delay[status_port][15]}}, delay[status_port]};
    end else if (request_addr[11:6] == 6'b000001) begin
      read_value = {16'b0, gain[status_port]};
    end
  end

  // request handling
  family_state_t state;
  logic          start;
  logic          cancelled;
  logic          is_commit;
  logic          is_tbl_read;

  assign start       = state == IDLE && request_sync && !blocked;
  assign is_commit   = request_write && request_addr == ADDR_COMMIT && request_wdata[8];
  assign is_tbl_read = !request_write && request_addr == ADDR_TBL_LO;

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= IDLE;
      ack         <= 1'b0;
      cancelled   <= 1'b0;
      hold        <= '0;
      apb_tbl_req <= 1'b0;
      commit_req  <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          cancelled <= 1'b0;
          if (start && is_commit) begin
            state      <= COMMIT_COPY;
            commit_req <= 1'b1;
          end else if (start && is_tbl_read) begin
            state       <= TBL_READ;
            apb_tbl_req <= 1'b1;
          end else if (start) begin
            state <= ACK;
            ack   <= 1'b1;
            if (request_write && request_addr == ADDR_HOLD) begin
              hold <= request_wdata[7:0];
            end
          end
        end
        TBL_READ: begin
          if (!request_sync) begin
            cancelled <= 1'b1;
          end
          if (apb_tbl_ack) begin
            apb_tbl_req <= 1'b0;
            ack         <= !cancelled && request_sync;
            if (cancelled || !request_sync) begin
              state <= IDLE;
            end else begin
              state <= ACK;
            end
          end
        end
        COMMIT_COPY: begin
          if (!request_sync) begin
            cancelled <= 1'b1;
          end
          if (commit_ack) begin
            commit_req <= 1'b0;
            ack        <= !cancelled && request_sync;
            if (cancelled || !request_sync) begin
              state <= IDLE;
            end else begin
              state <= ACK;
            end
          end
        end
        default: begin
          if (!request_sync) begin
            state <= IDLE;
            ack   <= 1'b0;
          end
        end
      endcase
    end
  end

  // read data, held while ack is up
  always_ff @(posedge clk) begin
    if (start) begin
      rdata <= {32'b0, read_value};
    end else if (state == TBL_READ && apb_tbl_ack) begin
      rdata <= apb_tbl_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      apb_tbl_idx <= request_tbl_idx;
      commit_port <= request_wdata[2:0];
    end
  end

  // event handshakes: events that arrive during a handshake are merged into one
  logic [1:0] event_in;
  logic [1:0] event_again;

  assign event_in = {ev_cap_error, ev_packet_done};

  always_ff @(posedge clk) begin
    if (event_rst) begin
      event_pending <= '0;
      event_again   <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (event_pending[i]) begin
          event_pending[i] <= !event_ack_sync[i];
          event_again[i]   <= event_again[i] || event_in[i];
        end else if (!event_ack_sync[i]) begin
          event_pending[i] <= event_again[i] || event_in[i];
          event_again[i]   <= 1'b0;
        end else begin
          event_again[i] <= event_again[i] || event_in[i];
        end
      end
    end
  end

endmodule
