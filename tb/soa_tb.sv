`timescale 1ns/1ps

module soa_tb;

  localparam int TAPS = soa_config_pkg::TAPS;
  localparam int NCAP = 16;
  localparam int NBEATS = (512 - 16 * TAPS) / 4;
  localparam int CAP_BEATS = 128;
  localparam int HOLD_SLOT = NCAP;
  localparam int NSTRESS = 11;
  localparam int STRESS_SLOT = NCAP + 1;
  localparam int NSLOT = NCAP + 1 + NSTRESS;
  localparam int BRIGHT_SLOT = NSLOT - 1;
  localparam string VECTORS = "tests/cases/vectors/";

  localparam real HALF_SKEW = 0.15;
  localparam real APB_SKEW = 1.0;
  localparam int APB_TIMEOUT = 200;
  localparam int WORKLOAD_CAPTURES = 48;
  localparam int STEADY_FIRST = 8;
  localparam int STEADY_ROUNDS = 4;
  localparam int DRAIN_TIMEOUT = 40000;
  localparam int WATCHDOG_US = 40;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_INT_STATUS = 12'h008;
  localparam logic [11:0] REG_INT_ENABLE = 12'h00C;
  localparam logic [11:0] REG_HOLD = 12'h010;
  localparam logic [11:0] REG_STATUS = 12'h014;
  localparam logic [11:0] REG_STAGE_IDX = 12'h020;
  localparam logic [11:0] REG_STAGE_LO = 12'h024;
  localparam logic [11:0] REG_STAGE_HI = 12'h028;
  localparam logic [11:0] REG_COMMIT = 12'h02C;
  localparam logic [11:0] REG_TBL_IDX = 12'h030;
  localparam logic [11:0] REG_TBL_LO = 12'h034;
  localparam logic [11:0] REG_TBL_HI = 12'h038;
  localparam logic [11:0] REG_DELAY0 = 12'h040;
  localparam logic [11:0] REG_GAIN0 = 12'h044;
  localparam logic [31:0] ID_VALUE = 32'h50A1_0000 | TAPS;

  localparam logic [31:0] INT_PACKET_DONE = 32'h1;
  localparam logic [31:0] INT_CAP_ERROR = 32'h2;
  localparam logic [31:0] INT_COMMIT_DONE = 32'h4;

  // dut ports
  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic div_start = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [17:0] scan_in = '0;
  logic [17:0] scan_out;
  logic [191:0] s_axis_cap_tdata = '0;
  logic [2:0] s_axis_cap_tid = '0;
  logic s_axis_cap_tlast = 1'b0;
  logic s_axis_cap_tvalid = 1'b0;
  logic s_axis_cap_tready;
  logic [191:0] m_axis_aln_tdata;
  logic [2:0] m_axis_aln_tid;
  logic m_axis_aln_tlast;
  logic m_axis_aln_tvalid;
  logic m_axis_aln_tready = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq;

  icterine_soa dut (.*);

  // vectors
  logic [191:0] cap_mem [NSLOT * CAP_BEATS];
  logic [191:0] packet_mem [NSLOT * NBEATS];
  logic [3:0] tid_mem [NSLOT];
  logic [31:0] status_mem [NSLOT];
  logic [31:0] channel_mem [NCAP];
  logic [31:0] gain_mdb_mem [NCAP];
  logic [63:0] hold_entries [16];
  logic [63:0] stress_entries [32];
  logic [31:0] meta [3];

  string test_name = "workload";
  real period_ns = 0.8889;

  function automatic void fail(string reason);
    $display("BENCH FAIL %s", reason);
    $fatal(1, "%s", reason);
  endfunction

  // a miss is printed and the run goes on to its other cases, then fails at its end
  int misses = 0;

  function automatic void miss(string reason);
    $display("BENCH FAIL %s", reason);
    misses++;
  endfunction

  task automatic load_vectors();
    for (int i = 0; i < 3; i++)
      meta[i] = '1;
    tid_mem[HOLD_SLOT] = '1;
    status_mem[HOLD_SLOT] = '1;
    hold_entries[15] = '1;
    stress_entries[31] = '1;
    tid_mem[NSLOT - 1] = '1;
    status_mem[NSLOT - 1] = '1;
    packet_mem[STRESS_SLOT * NBEATS - 1] = '1;
    cap_mem[STRESS_SLOT * CAP_BEATS - 1] = '1;
    packet_mem[NSLOT * NBEATS - 1] = '1;
    cap_mem[NSLOT * CAP_BEATS - 1] = '1;
    gain_mdb_mem[NCAP - 1] = '1;
    channel_mem[NCAP - 1] = '1;

    $readmemh({VECTORS, "meta.hex"}, meta);
    $readmemh({VECTORS, "cap_data.hex"}, cap_mem, 0, NCAP * CAP_BEATS - 1);
    $readmemh({VECTORS, "hold_cap.hex"}, cap_mem, HOLD_SLOT * CAP_BEATS, STRESS_SLOT * CAP_BEATS - 1);
    $readmemh({VECTORS, "stress_cap.hex"}, cap_mem, STRESS_SLOT * CAP_BEATS, NSLOT * CAP_BEATS - 1);
    $readmemh({VECTORS, "exp_packet.hex"}, packet_mem, 0, NCAP * NBEATS - 1);
    $readmemh({VECTORS, "exp_hold_packet.hex"}, packet_mem, HOLD_SLOT * NBEATS, STRESS_SLOT * NBEATS - 1);
    $readmemh({VECTORS, "exp_stress_packet.hex"}, packet_mem, STRESS_SLOT * NBEATS, NSLOT * NBEATS - 1);
    $readmemh({VECTORS, "cap_tid.hex"}, tid_mem, 0, NCAP - 1);
    $readmemh({VECTORS, "hold_tid.hex"}, tid_mem, HOLD_SLOT, HOLD_SLOT);
    $readmemh({VECTORS, "stress_tid.hex"}, tid_mem, STRESS_SLOT, NSLOT - 1);
    $readmemh({VECTORS, "exp_status.hex"}, status_mem, 0, NCAP - 1);
    $readmemh({VECTORS, "exp_hold_status.hex"}, status_mem, HOLD_SLOT, HOLD_SLOT);
    $readmemh({VECTORS, "exp_stress_status.hex"}, status_mem, STRESS_SLOT, NSLOT - 1);
    $readmemh({VECTORS, "true_channel.hex"}, channel_mem);
    $readmemh({VECTORS, "true_gain_mdb.hex"}, gain_mdb_mem);
    $readmemh({VECTORS, "hold_entries.hex"}, hold_entries);
    $readmemh({VECTORS, "stress_entries.hex"}, stress_entries);

    // a file that is missing or short leaves the marker in place
    if (meta[0] != NCAP || meta[1] != TAPS || meta[2] != NBEATS)
      fail($sformatf("vectors meta.hex gives NCAP %0d TAPS %0d N_BEATS %0d, bench expects %0d %0d %0d",
                     meta[0], meta[1], meta[2], NCAP, TAPS, NBEATS));
    if (&tid_mem[HOLD_SLOT] || &status_mem[HOLD_SLOT] || &hold_entries[15] || &packet_mem[NSLOT * NBEATS - 1]
        || &cap_mem[NSLOT * CAP_BEATS - 1] || &gain_mdb_mem[NCAP - 1] || &channel_mem[NCAP - 1]
        || &stress_entries[31] || &tid_mem[NSLOT - 1] || &status_mem[NSLOT - 1]
        || &packet_mem[STRESS_SLOT * NBEATS - 1] || &cap_mem[STRESS_SLOT * CAP_BEATS - 1])
      fail({"vector files missing or short in ", VECTORS});
  endtask

  // clocks
  initial begin
    int high_ps;
    int low_ps;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = $rtoi(period_ns * 500.0 + 0.5);
    low_ps = $rtoi(period_ns * 1000.0 + 0.5) - high_ps;
    fork
      forever begin
        #(high_ps / 1000.0);
        clk_core = 1'b1;
        #(low_ps / 1000.0);
        clk_core = 1'b0;
      end
      begin
        #3.3;
        forever begin
          #5.0;
          pclk = ~pclk;
        end
      end
    join_none
  end

  // bench divider, restarted by div_start like the chip's
  logic [1:0] phase = 2'd0;
  logic clk_half = 1'b0;
  longint core_cycle = 0;
  int since_restart = -1;

  always @(posedge clk_core) begin
    logic [1:0] next_phase;
    next_phase = div_start ? 2'd0 : phase + 2'd1;
    phase <= next_phase;
    clk_half <= (next_phase[0] == 1'b0);
    core_cycle <= core_cycle + 1;
    if (div_start)
      since_restart <= 0;
    else if (since_restart >= 0 && since_restart < 1000)
      since_restart <= since_restart + 1;
  end

  // The block's dividers restart 4 core cycles after the edge that samples div_start, on an edge
  // where the bench's own divider is back at phase 0. From the cycle after that edge the two
  // agree, and the block's clk_half ports may change only on edges where clk_half rises.
  function automatic bit dividers_settled();
    return since_restart >= 5;
  endfunction

  logic [197:0] axi_outputs_before = '0;

  always @(negedge clk_core) begin
    logic [197:0] axi_outputs;
    axi_outputs = {s_axis_cap_tready, m_axis_aln_tvalid, m_axis_aln_tlast, m_axis_aln_tid, m_axis_aln_tdata};
    if (dividers_settled() && clk_half !== 1'b1 && axi_outputs !== axi_outputs_before)
      fail($sformatf("AXI outputs changed on core edge %0d, %0d cycles after div_start, where clk_half does not rise",
                     core_cycle, since_restart));
    axi_outputs_before = axi_outputs;
  end

  // half-cycle timing points
  task automatic half_sample();
    do
      @(negedge clk_core);
    while (clk_half !== 1'b0);
  endtask

  task automatic half_drive();
    @(posedge clk_half);
    #(HALF_SKEW);
  endtask

  // watchdog
  task automatic start_watchdog(int microseconds);
    fork
      begin
        #(microseconds * 1000.0);
        fail($sformatf("watchdog, run %s still going after %0d us", test_name, microseconds));
      end
    join_none
  endtask

  // scoreboard
  typedef struct {
    int slot;
    int tid;
    longint last_in;
    bit lane_free;
  } packet_t;

  packet_t expected[$];
  longint packet_end[$];
  bit family_reset = 1'b1;
  int packets_received = 0;
  int errors_expected = 0;
  longint max_latency = 0;

`ifdef SOA_PROBES
  // Lane pins, regression jobs and divided clocks inside the block, through probes bound into
  // soa_lane, soa_sequencer and the kit's clock gate cell. The mutant check simulates one flat
  // netlist in which only cell instances keep their names, so there the clock probes bind and
  // the lane and sequencer probes do not, and the lane count is left out.
  logic [7:0] lane_start = '0;
  logic [7:0] lane_corr_ready = '0;
  logic [7:0] lane_corr_valid = '0;
  logic [7:0] lane_synth_write = '0;
  logic [7:0] lane_valid = '0;
  logic [7:0] lane_ready = '0;
  logic [7:0] lane_last = '0;
  logic [7:0] lane_clock = '0;
  logic top_half_clock = 1'b0;
  logic top_qtr_clock = 1'b0;
  logic probe_job_valid = 1'b0;
  logic [2:0] probe_job_lane = '0;

  logic [7:0] lane_probes = '0;
  logic [9:0] clock_probes = '0;
  bit job_probe = 1'b0;
  bit lanes_probed = 1'b0;

  bind soa_lane soa_lane_probe u_probe (
    .seq_start      (seq_start),
    .seq_corr_ready (seq_corr_ready),
    .seq_corr_valid (seq_corr_valid),
    .sb_ce          (sb_ce),
    .sb_we          (sb_we),
    .sb_addr        (sb_addr),
    .aln_tvalid     (aln_tvalid),
    .aln_tready     (aln_tready),
    .aln_tlast      (aln_tlast)
  );

  bind soa_sequencer soa_job_probe u_probe (
    .job_valid (job_valid),
    .job_lane  (job_lane)
  );

  bind ICGx1_ASAP7_75t_R soa_clock_probe u_probe (
    .GCLK (GCLK)
  );

  // absent from the flat netlist, where the runs leave rst_half unchecked
  bit reset_probed = 1'b0;
  logic probe_rst_half = 1'b0;

  bind soa_clkrst soa_reset_probe u_probe (
    .rst_half (rst_half)
  );

  initial begin
    #1;
    if (clock_probes !== '1)
      fail($sformatf("divided clock probes bound 0x%03h of 0x3ff (bit 9 top clk_qtr, 8 top clk_half, 7 to 0 lanes)",
                     clock_probes));
    if (lane_probes === '1 && job_probe) begin
      lanes_probed = 1'b1;
    end else if (lane_probes !== '0 || job_probe) begin
      fail($sformatf("lane probes bound 0x%02h and job probe %0b, expected all or none", lane_probes, job_probe));
    end
    if (lanes_probed)
      $display("probes: divided clocks of the top and of all eight lanes, lane pins of all eight lanes");
    else
      $display("probes: divided clocks of the top and of all eight lanes, lane pins not reachable in this build");
  end

  // divided clocks in phase
  // Each clock is sampled just after every core edge. A flop's clock stays high for a core
  // period after it rises and a gate's output only while clk_core is high, so a rise shows in
  // both as a sample that is high where the one before was low.
  logic [9:0] clocks_before = '0;
  longint clock_rises = 0;

  always @(posedge clk_core) begin
    logic [9:0] clocks;
    logic [9:0] rose;
    logic [9:0] want;
    #0.1;
    clocks = {top_qtr_clock, top_half_clock, lane_clock};
    rose = clocks & ~clocks_before;
    want = {phase == 2'd0, {9{phase[0] == 1'b0}}};
    if (dividers_settled()) begin
      for (int c = 0; c < 10; c++) begin
        string name;
        if (c == 9)
          name = "top clk_qtr";
        else if (c == 8)
          name = "top clk_half";
        else
          name = $sformatf("lane %0d clk_half", c);
        if (rose[c] !== want[c])
          fail($sformatf("%s %s on core edge %0d, %0d cycles after div_start, where the bench's divider has it %s",
                         name, rose[c] === 1'b1 ? "rises" : "stays", core_cycle, since_restart,
                         want[c] ? "rise" : "stay"));
      end
      if (rose[9])
        clock_rises++;
    end
    clocks_before = clocks;
  end

`ifdef SOA_LATE_RESTART
  // late restart, for the phase checks
  // +late_restart=N restarts lane N's divider (8 for the top's) one core cycle late from the
  // div_start numbered +late_pulse on (1 by default). It is a fault for the checks above to find,
  // built only with SOA_LATE_RESTART, which no sign-off configuration defines.
  int late_divider = -1;
  int late_pulse = 1;
  logic [1:0] late_start = '0;

  always @(posedge clk_core)
    late_start <= {late_start[0], dut.lane_div_start};

`define SOA_LATE_LANE(n) n: force dut.u_lane``n.u_div.start_q = late_start[1];

  initial
    if ($value$plusargs("late_restart=%d", late_divider)) begin
      void'($value$plusargs("late_pulse=%d", late_pulse));
      repeat (late_pulse - 1) begin
        @(negedge div_start);
        repeat (8)
          @(posedge clk_core);
      end
      $display("divider %0d restarted one core cycle late from div_start %0d on", late_divider, late_pulse);
      case (late_divider)
        `SOA_LATE_LANE(0)
        `SOA_LATE_LANE(1)
        `SOA_LATE_LANE(2)
        `SOA_LATE_LANE(3)
        `SOA_LATE_LANE(4)
        `SOA_LATE_LANE(5)
        `SOA_LATE_LANE(6)
        `SOA_LATE_LANE(7)
        8: force dut.u_clkrst.restart_stage = late_start[1];
        default: fail($sformatf("+late_restart=%0d names no divider", late_divider));
      endcase
    end
`endif

  // lane count at the lane pins
  // The pins are sampled where the bench samples its own clk_half inputs, just before the
  // edge that takes them. The count runs from the edge that takes seq_start to the edge that
  // takes the packet's last beat (aln_tvalid and aln_tlast), which transfers whatever
  // aln_tready is then.
  longint lane_started [8] = '{default: -1};
  longint lane_cycles_max = 0;
  int lane_captures = 0;
  int late_last_beats = 0;

  // steps of the lane count
  // Each capture's count is split at its pins: seq_start to seq_corr_ready, the wait until the
  // sequencer issues the lane's job (job_valid and job_lane at the top), the job to the 16th
  // correction, the synthesis to the last synthesized word written into SB, the wait for the
  // output permission, and the packet. Cycles in the packet with aln_tready low count apart as
  // backpressure.
  localparam int NSTEP = 7;
  localparam string STEP_NAME [NSTEP] = '{"analysis", "engine_wait", "job", "synthesis", "port_wait", "packet",
                                          "backpressure"};

  typedef struct {
    longint ready;
    longint job;
    longint corrected;
    longint synthesized;
    longint permitted;
    longint first_beat;
    longint held;
    int corrections;
  } lane_steps_t;

  lane_steps_t lane_now [8];
  int engine_queue_max = 0;
  longint step_min [9][NSTEP];
  longint step_max [9][NSTEP];
  longint step_sum [9][NSTEP];
  int step_count [9];
  logic [7:0] lane_ready_before = '0;
  logic [7:0] lane_permit_before = '0;

  initial
    for (int l = 0; l < 9; l++) begin
      step_count[l] = 0;
      for (int s = 0; s < NSTEP; s++) begin
        step_min[l][s] = -1;
        step_max[l][s] = 0;
        step_sum[l][s] = 0;
      end
    end

  function automatic void add_steps(int lane, longint total);
    longint steps [NSTEP];
    longint packet_from;
    int rows [2] = '{lane, 8};
    lane_steps_t now = lane_now[lane];
    packet_from = now.permitted > now.synthesized ? now.permitted : now.synthesized;
    steps[0] = now.ready - lane_started[lane];
    steps[1] = now.job - now.ready;
    steps[2] = now.corrected - now.job;
    steps[3] = now.synthesized - now.corrected;
    steps[4] = packet_from - now.synthesized;
    steps[5] = core_cycle - packet_from - now.held;
    steps[6] = now.held;
    if (now.ready < 0 || now.job < 0 || now.corrections != 16 || now.synthesized < 0 || now.first_beat < 0)
      fail($sformatf("lane %0d: last beat with steps missing (ready %0d, job %0d, %0d corrections, synthesis end %0d)",
                     lane, now.ready, now.job, now.corrections, now.synthesized));
    if (steps[0] + steps[1] + steps[2] + steps[3] + steps[4] + steps[5] + steps[6] != total)
      fail($sformatf("lane %0d: steps do not add up to the count of %0d", lane, total));
    foreach (steps[s])
      foreach (rows[r]) begin
        if (step_min[rows[r]][s] < 0 || steps[s] < step_min[rows[r]][s])
          step_min[rows[r]][s] = steps[s];
        if (steps[s] > step_max[rows[r]][s])
          step_max[rows[r]][s] = steps[s];
        step_sum[rows[r]][s] += steps[s];
      end
    step_count[lane]++;
    step_count[8]++;
  endfunction

  function automatic void track_steps(int lane);
    if (lane_corr_ready[lane] === 1'b1 && lane_ready_before[lane] !== 1'b1 && lane_now[lane].ready < 0)
      lane_now[lane].ready = core_cycle;
    if (probe_job_valid === 1'b1 && probe_job_lane === 3'(lane) && lane_now[lane].ready >= 0 && lane_now[lane].job < 0)
      lane_now[lane].job = core_cycle;
    if (lane_corr_valid[lane] === 1'b1) begin
      lane_now[lane].corrections++;
      if (lane_now[lane].corrections == 16)
        lane_now[lane].corrected = core_cycle;
    end
    if (lane_synth_write[lane] === 1'b1 && lane_now[lane].corrected >= 0)
      lane_now[lane].synthesized = core_cycle;
    if (lane_ready[lane] === 1'b1 && lane_permit_before[lane] !== 1'b1 && lane_now[lane].first_beat < 0)
      lane_now[lane].permitted = core_cycle;
    if (lane_valid[lane] === 1'b1 && lane_now[lane].first_beat < 0)
      lane_now[lane].first_beat = core_cycle;
    else if (lane_now[lane].first_beat >= 0 && lane_ready[lane] !== 1'b1)
      lane_now[lane].held += 2;
  endfunction

  always @(negedge clk_core) begin
    if (lanes_probed && clk_half === 1'b0 && dividers_settled()) begin
      for (int l = 0; l < 8; l++) begin
        if (family_reset) begin
          lane_started[l] = -1;
        end else begin
          track_steps(l);
          if (lane_valid[l] === 1'b1 && lane_last[l] === 1'b1) begin
            if (lane_started[l] < 0)
              fail($sformatf("lane %0d sent a last beat with no seq_start before it", l));
            add_steps(l, core_cycle - lane_started[l]);
            if (core_cycle - lane_started[l] > lane_cycles_max)
              lane_cycles_max = core_cycle - lane_started[l];
            lane_started[l] = -1;
            lane_captures++;
            if (lane_ready[l] !== 1'b1)
              late_last_beats++;
          end
          if (lane_start[l] === 1'b1) begin
            lane_started[l] = core_cycle;
            lane_now[l] = '{-1, -1, -1, -1, -1, -1, 0, 0};
          end
        end
      end
      begin
        int waiting;
        waiting = 0;
        for (int l = 0; l < 8; l++)
          if (lane_started[l] >= 0 && lane_now[l].ready >= 0 && lane_now[l].job < 0)
            waiting++;
        if (waiting > engine_queue_max)
          engine_queue_max = waiting;
      end
      lane_ready_before = lane_corr_ready;
      lane_permit_before = lane_ready;
    end
  end

  task automatic report_lane_steps();
    string line;
    for (int l = 0; l <= 8; l++) begin
      if (step_count[l] == 0)
        continue;
      line = l == 8 ? "lane steps, all lanes" : $sformatf("lane steps, lane %0d", l);
      line = {line, $sformatf(" (%0d captures), core cycles min/mean/max:", step_count[l])};
      for (int s = 0; s < NSTEP; s++)
        line = {line, $sformatf(" %s %0d/%0d/%0d", STEP_NAME[s], step_min[l][s],
                                (step_sum[l][s] + step_count[l] / 2) / step_count[l], step_max[l][s])};
      $display("%s", line);
    end
    $display("lanes waiting for the regression engine at once: at most %0d", engine_queue_max);
  endtask

  task automatic report_lane_cycles();
    if (!lanes_probed) begin
      $display("lane pins not probed in this build, no lane count, %0d clk_qtr edges judged", clock_rises);
      $display("FIGURE lane_capture_cycles %0d", max_latency);
      return;
    end
    $display("%0d captures measured at the lane pins, %0d of them with aln_tready low at the last beat, %0d clk_qtr edges judged",
             lane_captures, late_last_beats, clock_rises);
    $display("FIGURE lane_capture_cycles %0d", lane_cycles_max);
    if (lane_captures != packets_received)
      fail($sformatf("%0d last beats at the lane pins for %0d packets", lane_captures, packets_received));
  endtask
`endif

  // capture source
  realtime source_time = -1.0;
  int source_beat = -1;
  bit source_fragment = 1'b0;
  longint beats_accepted = 0;

  task automatic source_scramble();
    s_axis_cap_tvalid = 1'b0;
    s_axis_cap_tdata = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    s_axis_cap_tid = 3'($urandom);
    s_axis_cap_tlast = 1'($urandom);
  endtask

  task automatic source_idle(int cycles);
    source_scramble();
    repeat (cycles)
      half_drive();
    source_time = $realtime;
  endtask

  task automatic source_wait_until(longint cycle);
    if ($realtime != source_time)
      half_drive();
    source_scramble();
    while (core_cycle < cycle)
      half_drive();
    source_time = $realtime;
  endtask

  // every source task ends at a clk_half drive point, and a capture that follows at once starts
  // there without a bubble. Any other start waits for the next drive point, because a beat put
  // up just before an edge would be taken there and again one cycle later.
  // A capture is good only with 128 beats and tlast on the last.
  task automatic send_capture(int slot, int tid, int beats = CAP_BEATS, int last_beat = CAP_BEATS - 1);
    bit accepted;
    longint last_in;
    if ($realtime != source_time)
      half_drive();
    source_fragment = 1'b0;
    for (int beat = 0; beat < beats; beat++) begin
      s_axis_cap_tdata = cap_mem[slot * CAP_BEATS + beat % CAP_BEATS];
      s_axis_cap_tid = tid[2:0];
      s_axis_cap_tlast = (beat == last_beat);
      s_axis_cap_tvalid = 1'b1;
      source_beat = beat;
      do begin
        half_sample();
        accepted = s_axis_cap_tready;
        last_in = core_cycle;
        half_drive();
      end while (!accepted);
      beats_accepted++;
    end
    source_beat = -1;
    source_scramble();
    source_time = $realtime;
    // with fewer than eight good captures ahead still sending, a lane is free for this one
    if (source_fragment || beats != CAP_BEATS || last_beat != CAP_BEATS - 1)
      errors_expected++;
    else
      expected.push_back('{slot, tid, last_in, expected.size() + (sink_beat != 0) < 8});
  endtask

  function automatic int port_of(int slot);
    return int'(tid_mem[slot][2:0]);
  endfunction

  // aligned output sink
  int sink_beat = 0;
  int sink_ready_percent = 100;
  bit sink_stall = 1'b0;
  logic held_valid = 1'b0;
  logic [191:0] held_data = '0;
  logic [2:0] held_tid = '0;
  logic held_last = 1'b0;

  function automatic string sample_mismatch(logic [191:0] got, logic [191:0] want);
    string stream;
    for (int s = 0; s < 8; s++)
      if (got[24 * s +: 24] !== want[24 * s +: 24]) begin
        stream = s < 4 ? "reference" : "observation";
        return $sformatf("%s sample %0d (I,Q) got %0d,%0d expected %0d,%0d", stream, s % 4,
                         $signed(got[24 * s +: 12]), $signed(got[24 * s + 12 +: 12]),
                         $signed(want[24 * s +: 12]), $signed(want[24 * s + 12 +: 12]));
      end
    return "no sample differs";
  endfunction

  task automatic check_output_stability();
    if (held_valid && (!m_axis_aln_tvalid || m_axis_aln_tdata !== held_data || m_axis_aln_tid !== held_tid
                       || m_axis_aln_tlast !== held_last))
      fail($sformatf("m_axis_aln changed while tvalid was high and tready low (beat %0d of packet %0d)",
                     sink_beat, packets_received));
    held_valid = m_axis_aln_tvalid && !m_axis_aln_tready;
    held_data = m_axis_aln_tdata;
    held_tid = m_axis_aln_tid;
    held_last = m_axis_aln_tlast;
  endtask

  task automatic receive_packet();
    packet_t entry;
    sink_beat = 0;
    forever begin
      half_drive();
      m_axis_aln_tready = !sink_stall && ($urandom_range(99) < sink_ready_percent);
      half_sample();

      if (family_reset) begin
        held_valid = 1'b0;
        sink_beat = 0;
        return;
      end
      check_output_stability();

      if (m_axis_aln_tvalid && m_axis_aln_tready) begin
        if (sink_beat == 0) begin
          if (expected.size() == 0)
            fail($sformatf("packet %0d (tid %0d) left with no good capture pending", packets_received,
                           m_axis_aln_tid));
          entry = expected.pop_front();
        end
        if (m_axis_aln_tid !== entry.tid[2:0])
          fail($sformatf("packet %0d (capture slot %0d) beat %0d: tid %0d, expected %0d", packets_received,
                         entry.slot, sink_beat, m_axis_aln_tid, entry.tid));
        if (m_axis_aln_tdata !== packet_mem[entry.slot * NBEATS + sink_beat])
          fail($sformatf("packet %0d (capture slot %0d, port %0d) beat %0d: %s", packets_received, entry.slot,
                         entry.tid, sink_beat,
                         sample_mismatch(m_axis_aln_tdata, packet_mem[entry.slot * NBEATS + sink_beat])));
        if (m_axis_aln_tlast !== (sink_beat == NBEATS - 1))
          fail($sformatf("packet %0d (capture slot %0d) beat %0d: tlast %0b", packets_received, entry.slot,
                         sink_beat, m_axis_aln_tlast));
        sink_beat++;
        if (sink_beat == NBEATS) begin
          packet_end.push_back(core_cycle);
          if (entry.lane_free && core_cycle - entry.last_in > max_latency)
            max_latency = core_cycle - entry.last_in;
          packets_received++;
          sink_beat = 0;
          return;
        end
      end
    end
  endtask

  task automatic start_sink();
    fork
      forever
        receive_packet();
    join_none
  endtask

  // apb master
  bit apb_busy = 1'b0;
  bit apb_aborted = 1'b0;

  task automatic apb_idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'($urandom);
    apb_paddr = 12'($urandom);
    apb_pwdata = $urandom;
  endtask

  // with at_once set the caller is at a pclk drive point and the setup phase starts there.
  // An access that sees presetn low is dropped and flagged in apb_aborted. setup_cycles above 1
  // holds psel high with penable low for that many pclk cycles before the access phase.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, input bit at_once = 1'b0,
                            input int setup_cycles = 1);
    int cycles = 0;
    if (apb_busy)
      fail("two apb accesses at once in the bench");
    apb_busy = 1'b1;
    apb_aborted = 1'b0;
    rdata = '0;
    error = 1'b0;
    if (!at_once) begin
      @(posedge pclk);
      #(APB_SKEW);
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : $urandom;
    repeat (setup_cycles) begin
      @(posedge pclk);
      #(APB_SKEW);
    end
    apb_penable = 1'b1;
    forever begin
      @(negedge pclk);
      if (!presetn) begin
        apb_aborted = 1'b1;
        break;
      end
      if (apb_pready) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        break;
      end
      cycles++;
      if (cycles > APB_TIMEOUT)
        fail($sformatf("apb %s of 0x%03h: no pready after %0d pclk cycles", write ? "write" : "read", address,
                       APB_TIMEOUT));
      @(posedge pclk);
      #(APB_SKEW);
    end
    @(posedge pclk);
    #(APB_SKEW);
    apb_idle();
    apb_busy = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, bit expect_error = 1'b0);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, data, unused, error);
    if (error !== expect_error)
      fail($sformatf("apb write of 0x%03h: pslverr %0b, expected %0b", address, error, expect_error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    logic error;
    apb_access(1'b0, address, '0, data, error);
    if (error !== expect_error)
      fail($sformatf("apb read of 0x%03h: pslverr %0b, expected %0b", address, error, expect_error));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] want, logic [31:0] mask = '1);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (want & mask))
      fail($sformatf("apb read of 0x%03h: 0x%08h, expected 0x%08h (mask 0x%08h)", address, data, want, mask));
  endtask

  task automatic read_table(int index, output logic [63:0] entry);
    apb_write(REG_TBL_IDX, index);
    apb_read(REG_TBL_LO, entry[31:0]);
    apb_read(REG_TBL_HI, entry[63:32]);
  endtask

  // stress sets 0 and 1 are the two chirp alignments
  task automatic write_staging(bit stress = 1'b0, int set = 0);
    logic [63:0] entry;
    for (int k = 0; k < 16; k++) begin
      entry = stress ? stress_entries[16 * set + k] : hold_entries[k];
      apb_write(REG_STAGE_IDX, k);
      apb_write(REG_STAGE_LO, entry[31:0]);
      apb_write(REG_STAGE_HI, entry[63:32]);
    end
  endtask

  task automatic check_table(int port, bit stress = 1'b0, int set = 0);
    logic [63:0] entry;
    logic [63:0] want;
    for (int k = 0; k < 16; k++) begin
      want = stress ? stress_entries[16 * set + k] : hold_entries[k];
      read_table(16 * port + k, entry);
      if (entry !== want)
        fail($sformatf("TBL[%0d] reads 0x%016h, written 0x%016h", 16 * port + k, entry, want));
    end
  endtask

  // the first mismatch is kept, so the accuracy run can print its figures before failing
  string status_mismatch = "";

  task automatic read_status(input int slot, output int delay, output int gain, input int port = port_of(slot));
    logic [31:0] delay_word;
    logic [31:0] gain_word;
    logic [31:0] want_delay = {{16{status_mem[slot][31]}}, status_mem[slot][31:16]};
    logic [31:0] want_gain = {16'h0000, status_mem[slot][15:0]};
    apb_read(REG_DELAY0 + 12'(8 * port), delay_word);
    apb_read(REG_GAIN0 + 12'(8 * port), gain_word);
    delay = delay_word;
    gain = gain_word;
    if ((delay_word !== want_delay || gain_word !== want_gain) && status_mismatch == "")
      status_mismatch = $sformatf("DELAY_%0d 0x%08h GAIN_%0d 0x%08h after capture slot %0d, expected 0x%08h 0x%08h",
                                  port, delay_word, port, gain_word, slot, want_delay, want_gain);
  endtask

  task automatic check_status(int slot, int port = port_of(slot));
    int delay;
    int gain;
    read_status(slot, delay, gain, port);
    if (status_mismatch != "")
      fail(status_mismatch);
  endtask

  // apb outputs while presetn is low
  task automatic check_apb_quiet(int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(negedge pclk);
      if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== '0 || irq !== 1'b0)
        fail($sformatf("presetn low: pready %0b pslverr %0b prdata 0x%08h irq %0b, all must be 0", apb_pready,
                       apb_pslverr, apb_prdata, irq));
    end
  endtask

  // irq may follow a register write one pclk cycle late
  task automatic check_irq(logic want, string message);
    repeat (2)
      @(posedge pclk);
    #(APB_SKEW);
    if (irq !== want)
      fail(message);
  endtask

  // pclk edges, to place rst_n against a family event
  longint pclk_rises = 0;
  realtime pclk_rise_time = 0.0;

  always @(posedge pclk) begin
    pclk_rises++;
    pclk_rise_time = $realtime;
  end

  // irq with INT_ENABLE left at its reset value
  bit irq_held_low = 1'b0;

  always @(negedge pclk)
    if (irq_held_low && presetn && irq !== 1'b0)
      fail("irq high while INT_ENABLE is 0");

  // resets
  task automatic power_up(bit release_family = 1'b1);
    realtime start;
    @(posedge clk_core);
    start = $realtime;
    repeat (5)
      @(posedge clk_core);
    if ($realtime - start < 4.95 * period_ns || $realtime - start > 5.05 * period_ns)
      fail($sformatf("clk_core period %0.4f ns, asked for %0.4f ns", ($realtime - start) / 5.0, period_ns));
    #0.1;
    div_start = 1'b1;
    @(posedge clk_core);
    #0.1;
    div_start = 1'b0;
    repeat (40)
      @(posedge clk_core);
    check_apb_quiet(2);
    @(posedge pclk);
    #(APB_SKEW);
    presetn = 1'b1;
    if (release_family)
      release_family_reset();
  endtask

  task automatic release_family_reset();
    @(posedge clk_core);
    #0.3;
    rst_n = 1'b1;
    family_reset = 1'b0;
  endtask

  task automatic check_family_quiet(int half_cycles);
    for (int i = 0; i < half_cycles; i++) begin
      half_sample();
      if (s_axis_cap_tready !== 1'b0 || m_axis_aln_tvalid !== 1'b0)
        fail($sformatf("rst_n low: s_axis_cap_tready %0b m_axis_aln_tvalid %0b, both must be 0",
                       s_axis_cap_tready, m_axis_aln_tvalid));
    end
  endtask

  // packets in flight are lost with the family and the STATUS counters restart, so the
  // scoreboard drops what is pending. The source keeps offering its beat through reset.
  function automatic void drop_rst_n();
    rst_n = 1'b0;
    family_reset = 1'b1;
    if (source_beat > 0)
      source_fragment = 1'b1;
    expected.delete();
    packets_received = 0;
    errors_expected = 0;
  endfunction

  task automatic assert_family_reset();
    #0.37;
    drop_rst_n();

    // domain resets follow synchronously
    repeat (4)
      half_sample();
  endtask

  task automatic wait_tready(int half_cycles, string what);
    for (int i = 0; i < half_cycles; i++) begin
      half_sample();
      if (s_axis_cap_tready)
        return;
    end
    fail($sformatf("s_axis_cap_tready still low %0d clk_half cycles after %s", half_cycles, what));
  endtask

  // end of run
  task automatic drain();
    int cycles = 0;
    sink_stall = 1'b0;
    sink_ready_percent = 100;
    while (expected.size() != 0 || sink_beat != 0) begin
      half_drive();
      cycles++;
      if (cycles > DRAIN_TIMEOUT && expected.size() == 0)
        fail($sformatf("packet %0d stopped after %0d beats", packets_received, sink_beat));
      if (cycles > DRAIN_TIMEOUT)
        fail($sformatf("%0d packets missing, the next from capture slot %0d (port %0d)", expected.size(),
                       expected[0].slot, expected[0].tid));
    end
  endtask

  task automatic finish_run();
    logic [31:0] status;
    drain();

    // no packet may follow
    repeat (600)
      half_drive();
    apb_read(REG_STATUS, status);
    if (status[7:0] !== 8'(packets_received) || status[15:8] !== 8'(errors_expected) || status[16] !== 1'b0)
      fail($sformatf("STATUS 0x%08h: packets %0d errors %0d busy %0b, expected %0d %0d 0", status, status[7:0],
                     status[15:8], status[16], packets_received % 256, errors_expected % 256));
`ifdef SOA_PROBES
    if (lanes_probed)
      report_lane_steps();
`endif
    $display("run %s: %0d packets checked, %0d captures rejected", test_name, packets_received, errors_expected);
    if (misses != 0)
      fail($sformatf("%0d checks missed in run %s", misses, test_name));
    $display("BENCH PASS");
    $finish;
  endtask

  // With status_check set, INT_STATUS is read before any traffic. The read ends inside the wait
  // for CTRL, so the run keeps the timing that it has without it.
  task automatic start_traffic_run(bit status_check = 1'b0);
    logic [31:0] data;
    power_up();
    start_sink();
    fork
      repeat (64)
        @(posedge clk_core);
      if (status_check) begin
        repeat (2)
          @(posedge pclk);
        apb_read(REG_INT_STATUS, data);
        $display("INT_STATUS 0x%08h after power-up", data);
        if (data !== 32'h0)
          miss($sformatf("INT_STATUS 0x%08h after power-up with no traffic, expected 0", data));
      end
    join
    apb_write(REG_CTRL, 32'h1);
  endtask

  // runs
  // Captures follow each other at the full input rate on ports 0 to 7 in turn, with tvalid held
  // high, so the banks fill and the lanes set the pace. A lane takes a new capture as soon as its
  // packet has left, so packets come in rounds of eight, one from each lane. The first round
  // follows the input and is left out. The mean runs from the last beat of packet 8, the first of
  // the second round, over four whole rounds to the last beat of packet 40, so that the uneven
  // spacing inside a round does not bias it.
  task automatic run_workload();
    int first_packet = STEADY_FIRST;
    int last_packet = STEADY_FIRST + 8 * STEADY_ROUNDS;
    real steady;
    start_traffic_run();
    for (int i = 0; i < WORKLOAD_CAPTURES; i++)
      send_capture(i % NCAP, i % 8);
    drain();

    // the goal judges the mean, so its fraction is kept
    steady = real'(packet_end[last_packet] - packet_end[first_packet]) / real'(last_packet - first_packet);
    $display("packets %0d to %0d: %0d core cycles from last beat to last beat, %g on average", first_packet,
             last_packet, packet_end[last_packet] - packet_end[first_packet], steady);
    $display("FIGURE capture_interval_cycles %g", steady);

`ifdef SOA_PROBES
    report_lane_cycles();
`else
    // Measured at the ports, from a capture's last beat to its packet's last beat, over the
    // captures that found a lane free. This bounds their lanes' own counts from above.
    $display("FIGURE lane_capture_cycles %0d", max_latency);
`endif
  endtask

  task automatic run_accuracy();
    int delay;
    int gain;
    logic signed [15:0] true_q12;
    int true_delay;
    int true_gain;
    real delay_error;
    real gain_error;
    real worst_delay = 0.0;
    real worst_gain = 0.0;
    start_traffic_run();

    // two rounds of one capture per port, so no status is overwritten before it is read
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 8; i++)
        send_capture(8 * round + i, port_of(8 * round + i));
      drain();
      for (int i = 8 * round; i < 8 * round + 8; i++) begin
        read_status(i, delay, gain);
        true_q12 = channel_mem[i][31:16];
        true_delay = int'(true_q12);
        true_gain = gain_mdb_mem[i];
        if (gain == 0)
          fail($sformatf("GAIN_%0d reads 0 after capture slot %0d", port_of(i), i));
        delay_error = (delay - true_delay) * 1000.0 / 4096.0;
        gain_error = 20000.0 * $log10(gain / 16384.0) - true_gain;
        $display("capture %0d port %0d: delay %0.4f samples (true %0.4f), gain %0.3f dB (true %0.3f)", i,
                 port_of(i), delay / 4096.0, true_delay / 4096.0, 20.0 * $log10(gain / 16384.0),
                 true_gain / 1000.0);
        if (delay_error < 0.0)
          delay_error = -delay_error;
        if (gain_error < 0.0)
          gain_error = -gain_error;
        if (delay_error > worst_delay)
          worst_delay = delay_error;
        if (gain_error > worst_gain)
          worst_gain = gain_error;
      end
    end
    $display("FIGURE delay_error_msamples %0d", $rtoi(worst_delay + 0.5));
    $display("FIGURE gain_error_mdb %0d", $rtoi(worst_gain + 0.5));
    if (status_mismatch != "")
      fail(status_mismatch);
    if (worst_delay > 62.5)
      fail($sformatf("delay error %0.1f thousandths of a sample, limit 62.5", worst_delay));
    if (worst_gain > 100.0)
      fail($sformatf("gain error %0.1f thousandths of a dB, limit 100", worst_gain));
  endtask

  task automatic run_burst();
    start_traffic_run();

    // packets do not depend on tid while nothing is held, so ports are shuffled freely
    for (int i = 0; i < NCAP + 4; i++)
      send_capture((5 * i) % NCAP, (3 * i + 1) % 8);
  endtask

  task automatic run_backpressure();
    start_traffic_run();
    fork
      begin
        for (int i = 0; i < 12; i++)
          send_capture(i, port_of(i));
      end
      begin
        wait (sink_beat >= 30);
        sink_stall = 1'b1;
        repeat (800)
          half_drive();
        sink_stall = 1'b0;
        sink_ready_percent = 50;
        repeat (600)
          half_drive();
        sink_stall = 1'b1;
        repeat (700)
          half_drive();
        sink_stall = 1'b0;
        sink_ready_percent = 20;
        repeat (1500)
          half_drive();
        for (int i = 0; i < 6; i++) begin
          sink_ready_percent = 100;
          sink_stall = 1'b1;
          repeat (150 + 40 * i)
            half_drive();
          sink_stall = 1'b0;
          sink_ready_percent = 70;
          repeat (200)
            half_drive();
        end
      end
    join
  endtask

  task automatic run_backtoback();
    start_traffic_run();
    send_capture(0, port_of(0));
    send_capture(8, port_of(8));
    send_capture(1, port_of(1));
    send_capture(9, port_of(9));
    send_capture(2, port_of(2));
    drain();

    // three captures of one port in a row
    send_capture(3, 5);
    send_capture(11, 5);
    send_capture(4, 5);
  endtask

  // the chirp's corrections held on its port, then one full-scale capture in each lane
  task automatic run_fullscale();
    int chirp_port = port_of(STRESS_SLOT);
    int bright_port = port_of(BRIGHT_SLOT);
    start_traffic_run();
    apb_write(REG_HOLD, 32'(1 << chirp_port));
    write_staging(1'b1);
    apb_write(REG_COMMIT, 32'h100 | chirp_port);
    wait_int_status(INT_COMMIT_DONE, 50);
    apb_write(REG_INT_STATUS, INT_COMMIT_DONE);

    send_capture(STRESS_SLOT, chirp_port);
    for (int port = 0; port < 8; port++)
      if (port != chirp_port)
        send_capture(STRESS_SLOT + 1, port);
    drain();
    check_status(STRESS_SLOT, chirp_port);
    for (int port = 0; port < 8; port++)
      if (port != chirp_port)
        check_status(STRESS_SLOT + 1, port);
    check_table(chirp_port, 1'b1);

    // subband 7 carries the largest correlation, so it sets the weight scale of the fit
    apb_write(REG_HOLD, 32'h0);
    for (int i = 2; i < NSTRESS - 1; i++)
      send_capture(STRESS_SLOT + i, port_of(STRESS_SLOT + i));
    drain();
    for (int i = 2; i < NSTRESS - 1; i++)
      check_status(STRESS_SLOT + i);

    // The chirp turned once more saturates the inverse transform low in stage 2 only, and its
    // synthesized Q saturates low in several word lanes. All lanes are free, so the eight copies
    // go to lanes 0 to 7 in turn.
    apb_write(REG_HOLD, 32'(1 << bright_port));
    write_staging(1'b1, 1);
    apb_write(REG_COMMIT, 32'h100 | bright_port);
    wait_int_status(INT_COMMIT_DONE, 50);
    apb_write(REG_INT_STATUS, INT_COMMIT_DONE);
    for (int lane = 0; lane < 8; lane++)
      send_capture(BRIGHT_SLOT, bright_port);
    drain();
    check_status(BRIGHT_SLOT);
    check_table(bright_port, 1'b1, 1);
  endtask

  // Packets held back until every lane and bank is full, then let go at full rate. The lanes that
  // take the freed banks reach the regression engine about 250 core cycles apart, and a job takes
  // 284 from one issue to the next, so the waits grow (276 cycles at most), but no two lanes wait
  // at once.
  task automatic run_queue();
    start_traffic_run();
    sink_stall = 1'b1;
    fork
      begin
        for (int i = 0; i < NCAP + 4; i++)
          send_capture(i % NCAP, port_of(i % NCAP));
      end
      begin
        wait (beats_accepted >= 10 * CAP_BEATS);
        repeat (1600)
          half_drive();
        if (packets_received != 0 || s_axis_cap_tready !== 1'b0)
          fail($sformatf("output stalled: %0d packets out, s_axis_cap_tready %0b with every bank full",
                         packets_received, s_axis_cap_tready));
        sink_stall = 1'b0;
      end
    join
  endtask

  task automatic wait_int_status(logic [31:0] bits, int polls);
    logic [31:0] data;
    for (int i = 0; i < polls; i++) begin
      apb_read(REG_INT_STATUS, data);
      if ((data & bits) == bits)
        return;
    end
    fail($sformatf("INT_STATUS bits 0x%0h not set after %0d reads", bits, polls));
  endtask

  task automatic run_malformed();
    logic [31:0] data;
    start_traffic_run();
    apb_write(REG_INT_ENABLE, INT_CAP_ERROR);
    send_capture(0, port_of(0));
    send_capture(1, port_of(1), 50, 49);
    send_capture(2, port_of(2));
    source_idle(20);
    wait_int_status(INT_CAP_ERROR, 50);
    check_irq(1'b1, "irq low with INT_STATUS.cap_error and INT_ENABLE.cap_error set");
    apb_write(REG_INT_STATUS, INT_CAP_ERROR);
    apb_expect(REG_INT_STATUS, 32'h0, INT_CAP_ERROR);
    check_irq(1'b0, "irq still high after INT_STATUS.cap_error was cleared");

    // late tlast, 12 beats after the 128th
    send_capture(3, port_of(3), 140, 139);
    send_capture(4, port_of(4));
    send_capture(5, port_of(5), 1, 0);
    send_capture(6, port_of(6));
    source_idle(20);
    wait_int_status(INT_CAP_ERROR, 50);
    send_capture(7, port_of(7), 127, 126);
    send_capture(8, port_of(8));

    // short captures back to back, each one an error of its own
    send_capture(9, port_of(9), 1, 0);
    send_capture(10, port_of(10), 2, 1);
    send_capture(11, port_of(11), 1, 0);
    send_capture(12, port_of(12), 3, 2);
    send_capture(13, port_of(13));
    drain();
    apb_read(REG_STATUS, data);
    if (data[15:8] !== 8'(errors_expected))
      fail($sformatf("STATUS capture errors %0d after %0d malformed captures", data[15:8], errors_expected));
  endtask

  task automatic run_hold();
    int port = port_of(HOLD_SLOT);
    int others[$];
    int normal = -1;
    for (int i = 0; i < NCAP; i++)
      if (port_of(i) != port)
        others.push_back(i);
      else if (normal < 0)
        normal = i;
    start_traffic_run();
    apb_write(REG_INT_ENABLE, INT_COMMIT_DONE);

    // staging rewrite and commit while other ports run
    fork
      begin
        for (int i = 0; i < 6; i++)
          send_capture(others[i], port_of(others[i]));
      end
      begin
        repeat (1500)
          @(posedge clk_core);
        apb_write(REG_HOLD, 32'(1 << port));
        write_staging();
        apb_write(REG_COMMIT, 32'h100 | port);
        wait_int_status(INT_COMMIT_DONE, 50);
        check_irq(1'b1, "irq low with INT_STATUS.commit_done and INT_ENABLE.commit_done set");
        apb_write(REG_INT_STATUS, INT_COMMIT_DONE);
        check_irq(1'b0, "irq still high after INT_STATUS.commit_done was cleared");
        apb_expect(REG_STATUS, 32'h0, 32'h0001_0000);
        check_table(port);
      end
    join

    // held capture among others
    send_capture(others[6], port_of(others[6]));
    send_capture(HOLD_SLOT, port);
    send_capture(others[7], port_of(others[7]));
    drain();
    check_status(HOLD_SLOT);
    check_table(port);
    apb_expect(REG_HOLD, 32'(1 << port), 32'hFF);

    // released again: the engine's own corrections
    apb_write(REG_HOLD, 32'h0);
    send_capture(normal, port);
    drain();
    check_status(normal);
  endtask

  task automatic run_rst_mid();
    logic [31:0] data;
    logic error;
    int tries;
    start_traffic_run(1'b1);
    fork
      begin
        for (int i = 0; i < NCAP + 4; i++)
          send_capture(i % NCAP, port_of(i % NCAP));
      end
      begin
        wait (sink_beat >= 10 && sink_beat <= 100 && source_beat >= 10 && source_beat <= 100);

        // rst_n falls just after a family read has gone out, which must still complete
        fork
          apb_access(1'b0, REG_STATUS, '0, data, error);
          begin
            repeat (2)
              @(posedge pclk);
            #2.0;
            $display("rst_n asserted at core cycle %0d: capture beat %0d, packet beat %0d, %0d packets out",
                     core_cycle, source_beat, sink_beat, packets_received);
            assert_family_reset();
          end
        join
        $display("STATUS read across rst_n: pslverr %0b, data 0x%08h", error, data);
        fork
          check_family_quiet(60);
          begin
            repeat (3)
              @(posedge pclk);
            apb_read(REG_STATUS, data, 1'b1);
            apb_expect(REG_CTRL, 32'h1);
          end
        join

        // The dividers are restarted again, an odd number of core cycles off their phase, so
        // clk_half moves by half a period. Every lane divider must follow.
        do begin
          @(posedge clk_core);
          #0.1;
        end while (phase[0] !== 1'b0);
        div_start = 1'b1;
        @(posedge clk_core);
        #0.1;
        div_start = 1'b0;
        repeat (8)
          @(posedge clk_core);

        // access in the first pclk cycle after release. The family may still be leaving reset,
        // so pslverr is allowed for a few accesses, but never a hang or wrong data.
        @(posedge pclk);
        #(APB_SKEW);
        rst_n = 1'b1;
        family_reset = 1'b0;
        fork
          wait_tready(64, "rst_n release");
          begin
            tries = 0;
            do begin
              apb_access(1'b0, REG_STATUS, '0, data, error, tries == 0);
              tries++;
            end while (error && tries < 6);
            if (error)
              fail("STATUS reads still give pslverr 6 accesses after rst_n was released");
            $display("first STATUS read after rst_n release took %0d accesses", tries);
            if (data !== 32'h0)
              fail($sformatf("STATUS 0x%08h in the first access after rst_n, expected 0", data));
          end
        join
      end
    join

    // rst_n alone again, just after family events and then in each core phase
    drain();
    events_across_reset();
    cut_in_each_phase();
  endtask

  // rst_n alone in each core phase of the clk_qtr period
  // Core phase p is the core cycle after the edge that takes the phase counter to p, so phase 3
  // ends on a clk_qtr edge. rst_n falls with a capture arriving and a packet leaving. Both ports
  // must be quiet from the fifth clk_half edge after the fall until rst_n rises, and with the
  // probes no port may transfer at an edge before which rst_half is already high. One whole packet
  // follows each reset before the next cut, so the first capture after every reset is checked bit
  // for bit.
  localparam int QUIET_EDGE = 5;
  localparam int RESET_EDGES = 40;
  localparam string RESET_PORT [2] = '{"s_axis_cap_tready", "m_axis_aln_tvalid"};
  localparam string RESET_BEAT [2] = '{"capture", "packet"};

  task automatic cut_in_phase(int core_phase);
    logic [1:0] high;
    logic [1:0] taken;
    int last_high [2] = '{0, 0};
    int first_late [2] = '{0, 0};
    int first_taken [2] = '{0, 0};
    int half_edge = 0;

    wait (packets_received >= 1 && sink_beat >= 8 && sink_beat <= 80 && source_beat >= 8 && source_beat <= 100);
    do begin
      @(posedge clk_core);
      #0.2;
    end while (phase !== 2'(core_phase));
    if (s_axis_cap_tvalid !== 1'b1 || m_axis_aln_tready !== 1'b1 || sink_beat == 0)
      fail($sformatf("core phase %0d: no capture arriving or no packet leaving where rst_n is to fall", core_phase));
    $display("rst_n falls in core phase %0d at core cycle %0d: capture beat %0d, packet beat %0d", core_phase,
             core_cycle, source_beat, sink_beat);
    drop_rst_n();

    // edge k is the k-th clk_half edge after the fall, sampled just before it
    do begin
      half_edge++;
      if (half_edge == RESET_EDGES + 1)
        release_family_reset();
      half_sample();
      high = {m_axis_aln_tvalid === 1'b1, s_axis_cap_tready === 1'b1};
      taken = high & {m_axis_aln_tready === 1'b1, s_axis_cap_tvalid === 1'b1};
      for (int p = 0; p < 2; p++) begin
        if (half_edge <= RESET_EDGES && high[p]) begin
          last_high[p] = half_edge;
          if (half_edge >= QUIET_EDGE && first_late[p] == 0)
            first_late[p] = half_edge;
          if (half_edge >= QUIET_EDGE && taken[p] && first_taken[p] == 0)
            first_taken[p] = half_edge;
        end
`ifdef SOA_PROBES
        if (reset_probed && probe_rst_half === 1'b1 && taken[p])
          miss($sformatf("rst_n in core phase %0d: %s beat at clk_half edge %0d after the fall, rst_half already high",
                         core_phase, RESET_BEAT[p], half_edge));
`endif
      end
      if (half_edge > RESET_EDGES + 64)
        fail($sformatf("s_axis_cap_tready still low 64 clk_half cycles after rst_n rose (core phase %0d)", core_phase));
    end while (half_edge <= RESET_EDGES || s_axis_cap_tready !== 1'b1);

    $display("rst_n in core phase %0d: last high at clk_half edge %0d (%s) and %0d (%s) after the fall", core_phase,
             last_high[0], RESET_PORT[0], last_high[1], RESET_PORT[1]);
    for (int p = 0; p < 2; p++) begin
      string late;
      if (first_late[p] == 0)
        continue;
      late = $sformatf("rst_n in core phase %0d: %s high at clk_half edge %0d after the fall", core_phase,
                       RESET_PORT[p], first_late[p]);
      if (first_taken[p] != 0)
        late = {late, $sformatf(", %s beat transferred at edge %0d", RESET_BEAT[p], first_taken[p])};
      miss(late);
    end
  endtask

  task automatic cut_in_each_phase();
    bit stop = 1'b0;
`ifdef SOA_PROBES
    $display("rst_half %s", reset_probed ? "probed, transfers checked against it" : "not reachable in this build");
`endif
    fork
      begin
        for (int i = 0; !stop; i++)
          send_capture(i % NCAP, port_of(i % NCAP));
      end
      begin
        for (int core_phase = 0; core_phase < 4; core_phase++)
          cut_in_phase(core_phase);
        wait (packets_received >= 1);
        stop = 1'b1;
      end
    join
  endtask

  task automatic run_rst_phase();
    start_traffic_run();
    cut_in_each_phase();
  endtask

  // INT_STATUS across rst_n alone
  // rst_n falls 0, 1 or 2 pclk cycles after the clk_half edge of the event, stays low 40 core
  // cycles, and the event's bit must be set once the family is back.
  task automatic event_then_reset(logic [31:0] flag, int slot, int pclk_cycles);
    logic [31:0] data;
    longint at_event;
    longint pclk_edges;
    int received = packets_received;
    string name = flag == INT_PACKET_DONE ? "packet_done" : "cap_error";

    apb_write(REG_INT_STATUS, 32'h7);
    apb_expect(REG_INT_STATUS, 32'h0);
    if (flag == INT_PACKET_DONE) begin
      send_capture(slot, port_of(slot));
      wait (packets_received > received);
      half_drive();
    end else begin
      send_capture(slot, port_of(slot), 1, 0);
    end

    // the event's clk_half edge was HALF_SKEW ago, and a pclk edge since then counts as later
    at_event = pclk_rises - (pclk_rise_time > $realtime - HALF_SKEW ? 1 : 0);
    repeat (pclk_cycles)
      @(posedge pclk);
    if (pclk_cycles > 0)
      #(APB_SKEW);
    drop_rst_n();
    pclk_edges = pclk_rises - at_event;

    repeat (40)
      @(posedge clk_core);
    release_family_reset();
    wait_tready(64, "rst_n release");
    repeat (8)
      @(posedge pclk);
    apb_read(REG_INT_STATUS, data);
    $display("%s, rst_n %0d pclk edges later: INT_STATUS 0x%08h once the family is back", name, pclk_edges, data);
    if (data !== flag)
      miss($sformatf("INT_STATUS 0x%08h after %s and rst_n falling %0d pclk edges later, expected 0x%08h", data, name,
                     pclk_edges, flag));
  endtask

  // the family must be idle, with no event still crossing into pclk
  task automatic events_across_reset();
    repeat (8)
      @(posedge pclk);
    for (int pclk_cycles = 0; pclk_cycles < 3; pclk_cycles++)
      event_then_reset(INT_PACKET_DONE, pclk_cycles, pclk_cycles);
    for (int pclk_cycles = 0; pclk_cycles < 3; pclk_cycles++)
      event_then_reset(INT_CAP_ERROR, 3 + pclk_cycles, pclk_cycles);
  endtask

  task automatic run_event_rst();
    start_traffic_run(1'b1);
    events_across_reset();
  endtask

  task automatic run_preset_mid();
    logic [31:0] data;
    logic error;
    int others[$];
    for (int i = 0; i < 2 * NCAP; i++)
      if (port_of(i % NCAP) != 7)
        others.push_back(i % NCAP);
    start_traffic_run();

    // port 7 carries no traffic here, so its hold bit shows whether the family kept its state
    apb_write(REG_HOLD, 32'h80);
    write_staging();
    apb_write(REG_INT_ENABLE, INT_PACKET_DONE);
    fork
      begin
        foreach (others[i])
          send_capture(others[i], port_of(others[i]));
      end
      begin
        wait (packets_received >= 1);
        repeat (8)
          @(posedge pclk);
        check_irq(1'b1, "irq low after a packet with INT_ENABLE.packet_done set");
        wait (sink_beat >= 10 && source_beat >= 10 && source_beat <= 100);

        // presetn falls while a COMMIT of the idle port 7 is being copied
        fork
          begin
            apb_access(1'b1, REG_COMMIT, 32'h107, data, error);
            if (!apb_aborted)
              fail("COMMIT write completed although presetn fell during it");
          end
          begin
            repeat (5)
              @(posedge pclk);
            #3.3;
            presetn = 1'b0;
          end
        join
        $display("presetn asserted at core cycle %0d: capture beat %0d, packet beat %0d", core_cycle,
                 source_beat, sink_beat);

        // psel and penable held high must be ignored
        @(posedge pclk);
        #(APB_SKEW);
        apb_psel = 1'b1;
        apb_paddr = REG_ID;
        apb_pwrite = 1'b0;
        @(posedge pclk);
        #(APB_SKEW);
        apb_penable = 1'b1;
        check_apb_quiet(6);
        @(posedge pclk);
        #(APB_SKEW);
        apb_idle();

        // first pclk cycle after release
        presetn = 1'b1;
        apb_access(1'b0, REG_CTRL, '0, data, error, 1'b1);
        if (error !== 1'b0 || data !== 32'h0)
          fail($sformatf("first access after presetn: CTRL 0x%08h pslverr %0b, expected 0x0 0", data, error));
        apb_expect(REG_INT_ENABLE, 32'h0);
        apb_expect(REG_INT_STATUS, 32'h0, INT_CAP_ERROR | INT_COMMIT_DONE);
        apb_expect(REG_STAGE_IDX, 32'h0);
        apb_expect(REG_TBL_IDX, 32'h0);
        apb_expect(REG_ID, ID_VALUE);
        check_irq(1'b0, "irq high after presetn with INT_ENABLE at reset");
        apb_expect(REG_HOLD, 32'h80, 32'hFF);

        // CTRL.enable is back at 0, so the next capture must wait
        while (source_beat != 0)
          half_drive();
        begin
          longint accepted = beats_accepted;
          repeat (200)
            half_drive();
          if (beats_accepted != accepted || source_beat != 0)
            fail("a capture was accepted with CTRL.enable at its reset value");
        end
        apb_write(REG_CTRL, 32'h1);

        // the cut copy left port 7 in an unknown state, so it is written again
        write_staging();
        apb_write(REG_INT_STATUS, 32'h7);
        apb_write(REG_COMMIT, 32'h107);
        wait_int_status(INT_COMMIT_DONE, 50);
        check_table(7);
        apb_write(REG_HOLD, 32'h0);
      end
    join
  endtask

  task automatic run_apb();
    logic [31:0] data;
    logic error;
    logic [31:0] id;
    logic [11:0] unlisted [11] = '{12'h006, 12'h018, 12'h01C, 12'h03C, 12'h080, 12'h0FC, 12'h100, 12'h400,
                                   12'h804, 12'h810, 12'hFFC};
    logic [11:0] family [6] = '{REG_HOLD, REG_STATUS, REG_TBL_LO, REG_DELAY0, REG_GAIN0 + 12'h38, REG_DELAY0 + 12'h18};

    // family still in reset, register block running
    power_up(1'b0);
    start_sink();
    repeat (64)
      @(posedge clk_core);
    apb_expect(REG_ID, ID_VALUE);
    apb_expect(REG_CTRL, 32'h0);
    foreach (family[i])
      apb_read(family[i], data, 1'b1);
    apb_write(REG_HOLD, 32'hFF, 1'b1);
    apb_write(REG_COMMIT, 32'h101, 1'b1);
    apb_write(REG_CTRL, 32'h1);
    apb_expect(REG_CTRL, 32'h1);
    check_family_quiet(20);
    apb_write(REG_CTRL, 32'h0);
    release_family_reset();
    repeat (64)
      @(posedge clk_core);

    // reset values
    apb_expect(REG_ID, ID_VALUE);
    apb_expect(REG_CTRL, 32'h0);
    apb_expect(REG_INT_STATUS, 32'h0);
    apb_expect(REG_INT_ENABLE, 32'h0);
    apb_expect(REG_HOLD, 32'h0);
    apb_expect(REG_STATUS, 32'h0);
    apb_expect(REG_STAGE_IDX, 32'h0);
    apb_expect(REG_TBL_IDX, 32'h0);
    check_irq(1'b0, "irq high after reset");

    // read-write fields
    apb_write(REG_CTRL, '1);
    apb_write(REG_INT_ENABLE, '1);
    apb_write(REG_HOLD, '1);
    apb_write(REG_STAGE_IDX, '1);
    apb_write(REG_TBL_IDX, '1);
    apb_write(REG_STAGE_LO, 32'hA5C3_0F96);
    apb_write(REG_STAGE_HI, 32'h5A3C_F069);
    apb_expect(REG_CTRL, 32'h1);
    apb_expect(REG_INT_ENABLE, 32'h7);
    apb_expect(REG_HOLD, 32'hFF);
    apb_expect(REG_STAGE_IDX, 32'hF);
    apb_expect(REG_TBL_IDX, 32'h7F);
    apb_expect(REG_STAGE_LO, 32'hA5C3_0F96);
    apb_expect(REG_STAGE_HI, 32'h5A3C_F069);
    check_irq(1'b0, "irq high with INT_STATUS clear");
    apb_write(REG_CTRL, 32'h0);
    apb_write(REG_INT_ENABLE, 32'h0);
    apb_write(REG_HOLD, 32'h0);
    apb_write(REG_STAGE_IDX, 32'h5);
    apb_write(REG_TBL_IDX, 32'h2A);
    apb_expect(REG_CTRL, 32'h0);
    apb_expect(REG_INT_ENABLE, 32'h0);
    apb_expect(REG_HOLD, 32'h0);
    apb_expect(REG_STAGE_IDX, 32'h5);
    apb_expect(REG_TBL_IDX, 32'h2A);

    // read-only registers ignore writes
    apb_read(REG_TBL_HI, data);
    apb_write(REG_ID, 32'h0);
    apb_write(REG_STATUS, '1);
    apb_write(REG_TBL_HI, ~data);
    apb_write(REG_DELAY0, '1);
    apb_write(REG_GAIN0, '1);
    apb_expect(REG_ID, ID_VALUE);
    apb_expect(REG_STATUS, 32'h0);
    apb_expect(REG_TBL_HI, data);

    // unlisted addresses, including aliases of CTRL and HOLD
    foreach (unlisted[i])
      apb_write(unlisted[i], '1);
    foreach (unlisted[i])
      apb_expect(unlisted[i], 32'h0);
    apb_expect(REG_CTRL, 32'h0);
    apb_expect(REG_HOLD, 32'h0);
    apb_expect(REG_INT_ENABLE, 32'h0);
    apb_read(12'h800, id);
    if (id !== 32'h0)
      fail($sformatf("unlisted 0x800 reads 0x%08h", id));

    // enable gates the capture input
    fork
      send_capture(0, port_of(0));
      begin
        repeat (300)
          half_drive();
        if (beats_accepted != 0)
          fail("capture beats accepted with CTRL.enable low");
        apb_write(REG_CTRL, 32'h1);
      end
    join

    // cap_error and packet_done, W1C and irq
    apb_write(REG_INT_ENABLE, INT_PACKET_DONE);
    send_capture(1, port_of(1), 60, 59);
    drain();
    wait_int_status(INT_PACKET_DONE | INT_CAP_ERROR, 50);
    check_irq(1'b1, "irq low with packet_done set and enabled");
    apb_write(REG_INT_ENABLE, INT_COMMIT_DONE);
    check_irq(1'b0, "irq high with only commit_done enabled and not set");
    apb_write(REG_INT_ENABLE, INT_CAP_ERROR);
    check_irq(1'b1, "irq low with cap_error set and enabled");
    apb_write(REG_INT_STATUS, INT_PACKET_DONE | INT_COMMIT_DONE);
    apb_expect(REG_INT_STATUS, INT_CAP_ERROR);
    check_irq(1'b1, "irq fell although cap_error was not cleared");
    apb_write(REG_INT_STATUS, INT_CAP_ERROR);
    apb_expect(REG_INT_STATUS, 32'h0);
    check_irq(1'b0, "irq high after INT_STATUS was cleared");
    apb_expect(REG_STATUS, 32'h0000_0101);

    // CTRL.enable cleared in mid capture
    fork
      begin
        send_capture(2, port_of(2));
        send_capture(3, port_of(3));
      end
      begin
        wait (source_beat >= 20);
        apb_write(REG_CTRL, 32'h0);
        while (source_beat != 0 && source_beat != -1)
          half_drive();
        if (source_beat == -1)
          fail("capture input accepted a second capture after CTRL.enable was cleared");
        begin
          longint accepted = beats_accepted;
          repeat (300)
            half_drive();
          if (beats_accepted != accepted)
            fail("capture input accepted beats after CTRL.enable was cleared");
        end
        apb_write(REG_CTRL, 32'h1);
      end
    join
    drain();

    // presetn alone during a TBL read, then the first access at once
    apb_write(REG_TBL_IDX, 32'h13);
    fork
      apb_access(1'b0, REG_TBL_LO, '0, data, error);
      begin
        repeat (4)
          @(posedge pclk);
        #3.3;
        presetn = 1'b0;
      end
    join
    $display("TBL_LO read across presetn: aborted %0b", apb_aborted);
    check_apb_quiet(3);
    @(posedge pclk);
    #(APB_SKEW);
    presetn = 1'b1;
    apb_access(1'b0, REG_TBL_IDX, '0, data, error, 1'b1);
    if (error !== 1'b0 || data !== 32'h0)
      fail($sformatf("first access after presetn: TBL_IDX 0x%08h pslverr %0b, expected 0x0 0", data, error));
    apb_expect(REG_CTRL, 32'h0);
    apb_expect(REG_STATUS, {16'h0000, 8'(errors_expected), 8'(packets_received)});
    apb_write(REG_CTRL, 32'h1);
    apb_write(REG_STAGE_IDX, 32'h5);

    // family reset alone
    apb_write(REG_INT_ENABLE, 32'h5);
    assert_family_reset();
    check_family_quiet(20);
    foreach (family[i])
      apb_read(family[i], data, 1'b1);
    apb_expect(REG_CTRL, 32'h1);
    apb_expect(REG_INT_ENABLE, 32'h5);
    apb_expect(REG_STAGE_IDX, 32'h5);
    release_family_reset();
    repeat (64)
      @(posedge clk_core);
    apb_expect(REG_STATUS, 32'h0);
    send_capture(4, port_of(4));
    check_access_phase();
  endtask

  // An access takes effect only in its access phase. Each write below is held in its setup phase
  // for many pclk cycles, and its side effect must not show before penable rises.
  task automatic check_access_phase();
    logic [31:0] unused;
    logic error;
    longint accepted;

    // CTRL.enable, seen at s_axis_cap_tready
    apb_write(REG_CTRL, 32'h0);
    source_idle(60);
    fork
      send_capture(5, port_of(5));
      begin
        repeat (20)
          half_drive();
        accepted = beats_accepted;
        if (source_beat != 0)
          fail("capture input took a beat with CTRL.enable cleared");
        fork
          apb_access(1'b1, REG_CTRL, 32'h1, unused, error, 1'b0, 40);
          begin
            wait (apb_psel === 1'b1);
            while (apb_penable !== 1'b1) begin
              @(negedge clk_core);
              if (beats_accepted != accepted)
                fail("capture beats accepted while the CTRL write that enables them was still in its setup phase");
            end
          end
        join
        if (error !== 1'b0)
          fail("CTRL write held in its setup phase completed with pslverr");
      end
    join
    drain();

    // INT_STATUS clear, seen at irq
    wait_int_status(INT_PACKET_DONE, 50);
    check_irq(1'b1, "irq low with INT_STATUS.packet_done and INT_ENABLE.packet_done set");
    fork
      apb_access(1'b1, REG_INT_STATUS, INT_PACKET_DONE, unused, error, 1'b0, 12);
      begin
        wait (apb_psel === 1'b1);
        while (apb_penable !== 1'b1) begin
          @(negedge pclk);
          if (irq !== 1'b1)
            fail("irq fell while the INT_STATUS write that clears it was still in its setup phase");
        end
      end
    join
    check_irq(1'b0, "irq still high after INT_STATUS.packet_done was cleared");
    apb_expect(REG_INT_STATUS, 32'h0, INT_PACKET_DONE);
  endtask

  initial begin
    load_vectors();
    apb_idle();
    // rst_mid goes on to the event and phase cases, about 36 us in all
    start_watchdog(test_name == "rst_mid" ? 2 * WATCHDOG_US : WATCHDOG_US);
    irq_held_low = test_name inside {"workload", "accuracy", "burst", "backpressure", "backtoback", "queue",
                                     "rst_phase", "event_rst"};
    case (test_name)
      "workload": run_workload();
      "accuracy": run_accuracy();
      "rst_mid": run_rst_mid();
      "preset_mid": run_preset_mid();
      "burst": run_burst();
      "backpressure": run_backpressure();
      "malformed": run_malformed();
      "hold": run_hold();
      "backtoback": run_backtoback();
      "apb": run_apb();
      "fullscale": run_fullscale();
      "queue": run_queue();
      "rst_phase": run_rst_phase();
      "event_rst": run_event_rst();
      default: fail($sformatf("unknown run +test=%s", test_name));
    endcase
    finish_run();
  end

endmodule

`ifdef SOA_PROBES
module soa_lane_probe (
  input logic       seq_start,
  input logic       seq_corr_ready,
  input logic       seq_corr_valid,
  input logic       sb_ce,
  input logic       sb_we,
  input logic [7:0] sb_addr,
  input logic       aln_tvalid,
  input logic       aln_tready,
  input logic       aln_tlast
);

  int lane = -1;
  string path;

  initial begin
    path = $sformatf("%m");
    for (int l = 0; l < 8; l++)
      if (path == $sformatf("soa_tb.dut.u_lane%0d.u_probe", l))
        lane = l;
    if (lane < 0)
      soa_tb.fail({"lane probe in an unexpected place, ", path});
    soa_tb.lane_probes[lane] = 1'b1;
  end

  always @* begin
    if (lane >= 0) begin
      soa_tb.lane_start[lane] = seq_start;
      soa_tb.lane_corr_ready[lane] = seq_corr_ready;
      soa_tb.lane_corr_valid[lane] = seq_corr_valid;
      soa_tb.lane_synth_write[lane] = sb_ce && sb_we && sb_addr < 8'd64;
      soa_tb.lane_valid[lane] = aln_tvalid;
      soa_tb.lane_ready[lane] = aln_tready;
      soa_tb.lane_last[lane] = aln_tlast;
    end
  end

endmodule

module soa_job_probe (
  input logic       job_valid,
  input logic [2:0] job_lane
);

  initial
    soa_tb.job_probe = 1'b1;

  always @* begin
    soa_tb.probe_job_valid = job_valid;
    soa_tb.probe_job_lane = job_lane;
  end

endmodule

module soa_reset_probe (
  input logic rst_half
);

  initial
    soa_tb.reset_probed = 1'b1;

  always @*
    soa_tb.probe_rst_half = rst_half;

endmodule

// bound into every clock gate cell, and live only in the ten dividers
module soa_clock_probe (
  input logic GCLK
);

  int index = -1;
  string path;

  initial begin
    path = $sformatf("%m");
    for (int l = 0; l < 8; l++)
      if (path == $sformatf("soa_tb.dut.u_lane%0d.u_div.u_half_gate.u_icg.u_probe", l))
        index = l;
    if (path == "soa_tb.dut.u_clkrst.u_half_gate.u_icg.u_probe")
      index = 8;
    if (path == "soa_tb.dut.u_clkrst.u_qtr_gate.u_icg.u_probe")
      index = 9;
    if (index >= 0)
      soa_tb.clock_probes[index] = 1'b1;
  end

  always @(GCLK)
    if (index == 9)
      soa_tb.top_qtr_clock = GCLK;
    else if (index == 8)
      soa_tb.top_half_clock = GCLK;
    else if (index >= 0)
      soa_tb.lane_clock[index] = GCLK;

endmodule
`endif
