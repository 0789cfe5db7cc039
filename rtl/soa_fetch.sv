module soa_fetch #(
  parameter int TAPS = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         half_phase,
  input  logic         scan_en,
  input  logic         ana_go,
  input  logic         copy_go,
  output logic         xbar_req,
  output logic [7:0]   xbar_addr,
  input  logic         xbar_rvalid,
  input  logic [95:0]  xbar_rdata,
  output logic         ana_valid,
  input  logic         ana_ready,
  output logic         ana_first,
  output logic [95:0]  ana_data,
  output logic         copy_pair,
  output logic [191:0] copy_data
);

  localparam int WORDS   = 4 * TAPS;
  localparam int LEAD    = WORDS - 2;
  localparam int N_BEATS = 128 - 4 * TAPS;

  typedef struct packed {
    logic       valid;
    logic       zero;
    logic       first;
    logic       pair;
    logic [6:0] window;
    logic [4:0] word;
  } token_t;

  logic        rvalid_q;
  logic [95:0] rdata_q;
  logic [95:0] rdata_prev;
  logic        ana_active;
  logic [6:0]  window;
  logic [4:0]  word;
  logic        issue;
  logic        replay;
  logic [7:0]  bank_word;
  logic        zero;
  logic        copy_arm;
  logic        copy_active;
  logic [6:0]  copy_word;
  logic        copy_issue;
  token_t      token [0:4];
  logic        copy_clk;

  // port registers
  always_ff @(posedge clk) begin
    rvalid_q <= xbar_rvalid;
    rdata_q  <= xbar_rdata;
  end

  // window word address, zero before the stream start
  assign bank_word = {1'b0, window[6:1], 1'b0} + {3'b000, word} - 8'(LEAD);
  assign zero      = bank_word[7];

  assign issue      = ana_active;
  assign copy_issue = copy_active || (copy_arm && half_phase);

  // a word that the engine does not take, or that the crossbar did not return, is
  // fetched again with the words behind it
  assign replay = token[4].valid && (!ana_ready || (!token[4].zero && !rvalid_q));

  // analysis windows, reference and observation interleaved
  always_ff @(posedge clk) begin
    if (rst) begin
      ana_active <= 1'b0;
      window     <= '0;
      word       <= '0;
    end else if (ana_go && half_phase) begin
      ana_active <= 1'b1;
      window     <= '0;
      word       <= '0;
    end else if (replay) begin
      ana_active <= 1'b1;
      window     <= token[4].window;
      word       <= token[4].word;
    end else if (issue) begin
      if (word == 5'(WORDS - 1)) begin
        word   <= '0;
        window <= window + 7'd1;
        if (window == 7'd127) begin
          ana_active <= 1'b0;
        end
      end else begin
        word <= word + 5'd1;
      end
    end
  end

  // reference reread for the packet
  // Word 2r+2 is issued on a clk_half edge, so each pair is complete in rdata_q after a
  // clk_half edge and is passed on at the core edge between two clk_half edges.
  always_ff @(posedge clk) begin
    if (rst) begin
      copy_arm    <= 1'b0;
      copy_active <= 1'b0;
      copy_word   <= '0;
    end else if (copy_go && half_phase) begin
      copy_arm  <= 1'b1;
      copy_word <= 7'd1;
    end else if (copy_issue) begin
      copy_arm    <= 1'b0;
      copy_active <= (copy_word != 7'(N_BEATS));
      copy_word   <= copy_word + 7'd1;
    end
  end

  // crossbar request
  always_ff @(posedge clk) begin
    if (rst) begin
      xbar_req <= 1'b0;
    end else begin
      xbar_req <= (issue && !zero) || copy_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (copy_issue) begin
      xbar_addr <= {1'b0, copy_word};
    end else begin
      xbar_addr <= {window[0], bank_word[6:0]};
    end
  end

  // request tokens, matched to the crossbar latency
  always_ff @(posedge clk) begin
    if (rst || replay) begin
      for (int i = 0; i < 5; i++) begin
        token[i].valid <= 1'b0;
        token[i].pair  <= 1'b0;
      end
    end else begin
      token[0].valid <= issue;
      token[0].pair  <= copy_issue && !copy_word[0];
      for (int i = 1; i < 5; i++) begin
        token[i].valid <= token[i-1].valid;
        token[i].pair  <= token[i-1].pair;
      end
    end
  end

  always_ff @(posedge clk) begin
    token[0].zero   <= zero;
    token[0].first  <= (word == '0);
    token[0].window <= window;
    token[0].word   <= word;
    for (int i = 1; i < 5; i++) begin
      token[i].zero   <= token[i-1].zero;
      token[i].first  <= token[i-1].first;
      token[i].window <= token[i-1].window;
      token[i].word   <= token[i-1].word;
    end
  end

  // engine input
  assign ana_valid = token[4].valid && (token[4].zero || rvalid_q);
  assign ana_first = token[4].first;
  assign ana_data  = token[4].zero ? 96'd0 : rdata_q;

  // reference pair for the subband port
  always_ff @(posedge clk) begin
    rdata_prev <= rdata_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_pair <= 1'b0;
    end else if (half_phase) begin
      copy_pair <= token[4].pair;
    end
  end

  soa_clock_gate u_copy_gate (
    .clk     (clk),
    .enable  (half_phase && token[4].pair),
    .scan_en (scan_en),
    .gclk    (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_data <= {rdata_q, rdata_prev};
  end

endmodule
