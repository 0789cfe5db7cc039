module soa_regblock #(
  parameter int TAPS = 4
) (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,
  input  logic        clk_qtr,
  input  logic        rst_qtr,
  output logic        event_rst,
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
  input  logic [3:0]  commit_idx,
  output logic [63:0] commit_data,
  input  logic        commit_ack
);

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_INT_STATUS = 12'h008;
  localparam logic [11:0] ADDR_INT_ENABLE = 12'h00C;
  localparam logic [11:0] ADDR_HOLD       = 12'h010;
  localparam logic [11:0] ADDR_STATUS     = 12'h014;
  localparam logic [11:0] ADDR_STAGE_IDX  = 12'h020;
  localparam logic [11:0] ADDR_STAGE_LO   = 12'h024;
  localparam logic [11:0] ADDR_STAGE_HI   = 12'h028;
  localparam logic [11:0] ADDR_COMMIT     = 12'h02C;
  localparam logic [11:0] ADDR_TBL_IDX    = 12'h030;
  localparam logic [11:0] ADDR_TBL_LO     = 12'h034;
  localparam logic [11:0] ADDR_TBL_HI     = 12'h038;

  localparam logic [31:0] ID_VALUE = 32'h50A1_0000 | 32'(TAPS);

  typedef enum logic [2:0] {
    IDLE,
    LOCAL_DONE,
    REQUEST,
    REQUEST_DONE,
    WAIT_ACK_LOW
  } apb_state_t;

  // reset synchronisers
  logic preset_n_sync;
  logic rst;

  soa_sync2 #(
    .WIDTH (1)
  ) u_preset_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (1'b1),
    .q     (preset_n_sync)
  );

  assign rst = !preset_n_sync;

  // family side and its synchronisers
  logic        request;
  logic [11:0] request_addr;
  logic        request_write;
  logic [8:0]  request_wdata;
  logic        family_ack;
  logic        family_blocked;
  logic [63:0] family_rdata;
  logic [1:0]  event_pending;
  logic [1:0]  event_ack;
  logic        ack_sync;
  logic        family_reset_sync;
  logic [1:0]  event_pending_sync;
  logic        ctrl_enable;
  logic [6:0]  tbl_idx;
  logic [63:0] staging [16];

  soa_regblock_family u_family (
    .clk            (clk_qtr),
    .rst            (rst_qtr),
    .pclk_run       (preset_n_sync),
    .event_rst      (event_rst),
    .request        (request),
    .request_addr   (request_addr),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .request_tbl_idx(tbl_idx),
    .ack            (family_ack),
    .blocked        (family_blocked),
    .rdata          (family_rdata),
    .ctrl_enable    (ctrl_enable),
    .event_ack      (event_ack),
    .event_pending  (event_pending),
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
    .commit_ack     (commit_ack)
  );

  soa_sync2 #(
    .WIDTH (4)
  ) u_family_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     ({event_pending, family_blocked, family_ack}),
    .q     ({event_pending_sync, family_reset_sync, ack_sync})
  );

  // staging copy source, frozen while the COMMIT access is open
  assign commit_data = staging[commit_idx];

  // address decode
  logic access_phase;
  logic family_start;
  logic family_addr;
  logic local_write;
  logic [31:0] local_rdata;

  assign family_addr = (apb_paddr == ADDR_HOLD)
                    || (apb_paddr == ADDR_STATUS)
                    || (apb_paddr == ADDR_COMMIT)
                    || (apb_paddr == ADDR_TBL_LO)
                    || (apb_paddr[11:6] == 6'b000001 && apb_paddr[1:0] == 2'b00);

  // register state
  apb_state_t  state;
  logic [2:0]  int_status;
  logic [2:0]  int_enable;
  logic [2:0]  int_set;
  logic [2:0]  int_clear;
  logic [3:0]  stage_idx;
  logic [31:0] stage_lo;
  logic [31:0] tbl_hi;
  logic [31:0] prdata_q;
  logic        pready_q;
  logic        pslverr_q;
  logic        irq_q;

  // A local access is decoded in the setup phase so that it completes without wait states, and its write
  // takes effect in the access phase. A family request starts in the access phase.
  assign access_phase = apb_psel && apb_penable;
  assign family_start = access_phase && family_addr && state == IDLE;
  assign local_write  = access_phase && state == LOCAL_DONE && !family_addr && apb_pwrite;

  always_comb begin
    local_rdata = '0;
    case (apb_paddr)
      ADDR_ID:         local_rdata = ID_VALUE;
      ADDR_CTRL:       local_rdata = {31'b0, ctrl_enable};
      ADDR_INT_STATUS: local_rdata = {29'b0, int_status};
      ADDR_INT_ENABLE: local_rdata = {29'b0, int_enable};
      ADDR_STAGE_IDX:  local_rdata = {28'b0, stage_idx};
      ADDR_STAGE_LO:   local_rdata = staging[stage_idx][31:0];
      ADDR_STAGE_HI:   local_rdata = staging[stage_idx][63:32];
      ADDR_TBL_IDX:    local_rdata = {25'b0, tbl_idx};
      ADDR_TBL_HI:     local_rdata = tbl_hi;
      default:         local_rdata = '0;
    endcase
  end

  // apb transfer control
  always_ff @(posedge pclk) begin
    if (rst) begin
      state     <= WAIT_ACK_LOW;
      request   <= 1'b0;
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q  <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (apb_psel && !family_addr) begin
            state    <= LOCAL_DONE;
            pready_q <= 1'b1;
            prdata_q <= apb_pwrite ? '0 : local_rdata;
          end else if (family_start && family_reset_sync) begin
            state     <= LOCAL_DONE;
            pready_q  <= 1'b1;
            pslverr_q <= 1'b1;
            prdata_q  <= '0;
          end else if (family_start) begin
            state   <= REQUEST;
            request <= 1'b1;
          end
        end
        LOCAL_DONE: begin
          if (access_phase || !apb_psel) begin
            state     <= IDLE;
            pready_q  <= 1'b0;
            pslverr_q <= 1'b0;
          end
        end
        REQUEST: begin
          if (ack_sync) begin
            state    <= REQUEST_DONE;
            request  <= 1'b0;
            pready_q <= 1'b1;
            prdata_q <= request_write ? '0 : family_rdata[31:0];
          end else if (family_reset_sync) begin
            state     <= REQUEST_DONE;
            request   <= 1'b0;
            pready_q  <= 1'b1;
            pslverr_q <= 1'b1;
            prdata_q  <= '0;
          end
        end
        REQUEST_DONE: begin
          state     <= WAIT_ACK_LOW;
          pready_q  <= 1'b0;
          pslverr_q <= 1'b0;
        end
        default: begin
          if (!ack_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // handshake request data, held while request is up
  always_ff @(posedge pclk) begin
    if (family_start) begin
      request_addr  <= apb_paddr;
      request_write <= apb_pwrite;
      request_wdata <= apb_pwdata[8:0];
    end
  end

  // tbl high half latch
  always_ff @(posedge pclk) begin
    if (rst) begin
      tbl_hi <= '0;
    end else if (state == REQUEST && ack_sync && !request_write && request_addr == ADDR_TBL_LO) begin
      tbl_hi <= family_rdata[63:32];
    end
  end

  // pclk registers
  always_ff @(posedge pclk) begin
    if (rst) begin
      ctrl_enable <= 1'b0;
      int_enable  <= '0;
      stage_idx   <= '0;
      tbl_idx     <= '0;
    end else if (local_write) begin
      case (apb_paddr)
        ADDR_CTRL:       ctrl_enable <= apb_pwdata[0];
        ADDR_INT_ENABLE: int_enable  <= apb_pwdata[2:0];
        ADDR_STAGE_IDX:  stage_idx   <= apb_pwdata[3:0];
        ADDR_TBL_IDX:    tbl_idx     <= apb_pwdata[6:0];
        default:         ;
      endcase
    end
  end

  // staging buffer
  always_ff @(posedge pclk) begin
    if (local_write && apb_paddr == ADDR_STAGE_LO) begin
      stage_lo <= apb_pwdata;
    end
  end

  always_ff @(posedge pclk) begin
    if (local_write && apb_paddr == ADDR_STAGE_HI) begin
      staging[stage_idx] <= {apb_pwdata, stage_lo};
    end
  end

  // interrupt events
  logic commit_done;

  assign commit_done = state == REQUEST && ack_sync && request_write
                    && request_addr == ADDR_COMMIT && request_wdata[8];

  always_ff @(posedge pclk) begin
    if (rst) begin
      event_ack <= '0;
    end else begin
      event_ack <= event_pending_sync;
    end
  end

  assign int_set   = {commit_done, event_pending_sync & ~event_ack};
  assign int_clear = (local_write && apb_paddr == ADDR_INT_STATUS) ? apb_pwdata[2:0] : 3'b000;

  always_ff @(posedge pclk) begin
    if (rst) begin
      int_status <= '0;
      irq_q      <= 1'b0;
    end else begin
      int_status <= (int_status & ~int_clear) | int_set;
      irq_q      <= |(int_status & int_enable);
    end
  end

  // outputs low while presetn is asserted
  assign apb_pready  = pready_q && preset_n_sync;
  assign apb_pslverr = pslverr_q && preset_n_sync;
  assign apb_prdata  = prdata_q & {32{preset_n_sync}};
  assign irq         = irq_q && preset_n_sync;

endmodule
