module soa_lane_collect (
  input  logic         clk,
  input  logic         rst,
  input  logic         half_phase,
  input  logic         scan_en,
  input  logic         ana_go,
  input  logic         sub_valid,
  input  logic         sub_last,
  input  logic [63:0]  sub_data,
  output logic [511:0] ref_window,
  output logic [511:0] obs_window,
  output logic         ref_toggle,
  output logic         obs_toggle,
  output logic [5:0]   ref_index,
  output logic [5:0]   obs_index,
  output logic         obs_beat,
  output logic         obs_start,
  output logic [5:0]   window_index
);

  logic       stream;
  logic [2:0] slot;
  logic [5:0] index;
  logic       ref_done;
  logic       obs_done;

  // observation beats for the correlator
  assign obs_beat     = sub_valid && stream;
  assign obs_start    = obs_beat && (slot == 3'd0);
  assign window_index = index;

  // window position
  always_ff @(posedge clk) begin
    if (rst) begin
      stream     <= 1'b0;
      slot       <= '0;
      index      <= '0;
      ref_done   <= 1'b0;
      obs_done   <= 1'b0;
    end else if (ana_go && half_phase) begin
      stream <= 1'b0;
      slot   <= '0;
      index  <= '0;
    end else if (sub_valid) begin
      slot <= sub_last ? 3'd0 : slot + 3'd1;
      if (sub_last) begin
        stream <= !stream;
        if (stream) begin
          obs_done   <= !obs_done;
          index      <= index + 6'd1;
        end else begin
          ref_done   <= !ref_done;
        end
      end
    end
  end

  // window complete, published between clk_half edges
  // Core signals that clk_half logic acts on change only on core edges that are not clk_half
  // edges. Silicon and a simulator that delays the divided clock by a delta then agree.
  always_ff @(posedge clk) begin
    if (rst) begin
      ref_toggle <= 1'b0;
      obs_toggle <= 1'b0;
    end else if (half_phase) begin
      ref_toggle <= ref_done;
      obs_toggle <= obs_done;
    end
  end

  // window subbands, one buffer per stream, a clock gate per slot
  for (genvar s = 0; s < 8; s++) begin : g_slot
    logic        ref_clk;
    logic        obs_clk;
    logic [63:0] ref_data;
    logic [63:0] obs_data;

    soa_clock_gate u_ref_gate (
      .clk     (clk),
      .enable  (sub_valid && !stream && (slot == 3'(s))),
      .scan_en (scan_en),
      .gclk    (ref_clk)
    );

    soa_clock_gate u_obs_gate (
      .clk     (clk),
      .enable  (sub_valid && stream && (slot == 3'(s))),
      .scan_en (scan_en),
      .gclk    (obs_clk)
    );

    always_ff @(posedge ref_clk) begin
      ref_data <= sub_data;
    end

    always_ff @(posedge obs_clk) begin
      obs_data <= sub_data;
    end

    assign ref_window[64*s +: 64] = ref_data;
    assign obs_window[64*s +: 64] = obs_data;
  end

  always_ff @(posedge clk) begin
    if (sub_valid && sub_last) begin
      if (stream) begin
        obs_index <= index;
      end else begin
        ref_index <= index;
      end
    end
  end

endmodule
