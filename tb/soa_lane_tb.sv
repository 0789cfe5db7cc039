`timescale 1ns/1ps

module soa_lane_tb;

  localparam int TAPS = soa_config_pkg::TAPS;
  localparam int NCAP = 16;
  localparam int NBEATS = (512 - 16 * TAPS) / 4;
  localparam int CAP_BEATS = 128;
  localparam int SYN_WORDS = (520 - 16 * TAPS) / 8;
  localparam int COPY_FIRST = 64;
  localparam string VECTORS = "tests/cases/vectors/";

  localparam real SKEW = 0.1;
  localparam int WATCHDOG_US = 60;
  localparam int CAPTURE_TIMEOUT = 6000;

  // no figure is given for how soon the lane's outputs settle once rst_n falls, so the reset
  // values are judged from this many core cycles on
  localparam int RESET_SETTLE = 12;

  // the lane's status outputs are register outputs behind an input register
  localparam int STATUS_LATENCY = 4;

  typedef enum logic [2:0] {
    XBAR = 3'd1,
    SB_READ = 3'd2,
    SB_WRITE = 3'd3,
    BEAT = 3'd4,
    STATUS = 3'd5
  } kind_t;

  typedef struct packed {
    kind_t kind;
    logic [15:0] offset;
    logic [7:0] addr;
    logic [255:0] data;
  } event_t;

  // lane ports
  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  logic div_start = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [1:0] scan_in = '0;
  logic [1:0] scan_out;
  logic xbar_req;
  logic [7:0] xbar_addr;
  logic xbar_rvalid = 1'b0;
  logic [95:0] xbar_rdata = '0;
  logic sb_ce;
  logic sb_we;
  logic [7:0] sb_addr;
  logic [255:0] sb_wdata;
  logic [255:0] sb_rdata = '0;
  logic seq_start = 1'b0;
  logic [2:0] seq_tag = '0;
  logic seq_corr_valid = 1'b0;
  logic [3:0] seq_corr_idx = '0;
  logic [63:0] seq_corr_data = '0;
  logic seq_busy;
  logic seq_corr_ready;
  logic seq_done;
  logic [3:0] reg_idx = '0;
  logic [31:0] reg_cross_i;
  logic [31:0] reg_cross_q;
  logic [31:0] reg_power;
  logic [191:0] aln_tdata;
  logic aln_tlast;
  logic aln_tvalid;
  logic aln_tready = 1'b0;

  soa_lane dut (.*);

  // vectors
  logic [191:0] cap_mem [NCAP * CAP_BEATS];
  logic [191:0] packet_mem [NCAP * NBEATS];
  logic [63:0] entry_mem [NCAP * 16];
  logic [95:0] sums_mem [NCAP * 16];
  logic [255:0] sb_cap0 [256];
  logic [255:0] syn_cap0 [SYN_WORDS];
  logic [3:0] tid_mem [NCAP];
  logic [31:0] meta [3];

  string test_name = "reset";
  real period_ns = 0.8889;

  function automatic void fail(string reason);
    $display("BENCH FAIL %s", reason);
    $fatal(1, "%s", reason);
  endfunction

  task automatic load_vectors();
    meta = '{default: '1};
    packet_mem[NCAP * NBEATS - 1] = '1;
    cap_mem[NCAP * CAP_BEATS - 1] = '1;
    entry_mem[NCAP * 16 - 1] = '1;
    sums_mem[NCAP * 16 - 1] = '1;
    sb_cap0[255] = '1;
    syn_cap0[SYN_WORDS - 1] = '1;
    tid_mem[NCAP - 1] = '1;

    $readmemh({VECTORS, "meta.hex"}, meta);
    $readmemh({VECTORS, "cap_data.hex"}, cap_mem);
    $readmemh({VECTORS, "exp_packet.hex"}, packet_mem);
    $readmemh({VECTORS, "exp_entries.hex"}, entry_mem);
    $readmemh({VECTORS, "exp_sums.hex"}, sums_mem);
    $readmemh({VECTORS, "exp_sb_cap0.hex"}, sb_cap0);
    $readmemh({VECTORS, "exp_syn_cap0.hex"}, syn_cap0);
    $readmemh({VECTORS, "cap_tid.hex"}, tid_mem);

    // a file that is missing or short leaves the marker in place
    if (meta[0] != NCAP || meta[1] != TAPS || meta[2] != NBEATS)
      fail($sformatf("vectors meta.hex gives NCAP %0d TAPS %0d N_BEATS %0d, bench expects %0d %0d %0d",
                     meta[0], meta[1], meta[2], NCAP, TAPS, NBEATS));
    if (&packet_mem[NCAP * NBEATS - 1] || &cap_mem[NCAP * CAP_BEATS - 1] || &entry_mem[NCAP * 16 - 1]
        || &sums_mem[NCAP * 16 - 1] || &sb_cap0[255] || &syn_cap0[SYN_WORDS - 1] || &tid_mem[NCAP - 1])
      fail({"vector files missing or short in ", VECTORS});
  endtask

  // clock
  initial begin
    int high_ps;
    int low_ps;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = $rtoi(period_ns * 500.0 + 0.5);
    low_ps = $rtoi(period_ns * 1000.0 + 0.5) - high_ps;
    forever begin
      #(high_ps / 1000.0);
      clk_core = 1'b1;
      #(low_ps / 1000.0);
      clk_core = 1'b0;
    end
  end

  initial begin
    #(WATCHDOG_US * 1000.0);
    fail($sformatf("watchdog, run %s still going after %0d us", test_name, WATCHDOG_US));
  end

  // memories behind the lane's pins
  logic [95:0] bank [256];
  logic [255:0] sb_mem [256];

  task automatic load_bank(int slot);
    for (int w = 0; w < CAP_BEATS; w++) begin
      bank[w] = cap_mem[slot * CAP_BEATS + w][95:0];
      bank[CAP_BEATS + w] = cap_mem[slot * CAP_BEATS + w][191:96];
    end
  endtask

  // the SB bank has no reset, so each capture can be given other stale contents
  task automatic scramble_sb();
    for (int w = 0; w < 256; w++)
      for (int i = 0; i < 8; i++)
        sb_mem[w][32 * i +: 32] = $urandom;
  endtask

  // state of the monitor
  // The monitor samples the lane's outputs at each core edge, before they change there, and
  // drives the memories' read data SKEW after the edge, as the top's registers would.
  logic [1:0] phase = '0;
  logic [1:0] restart_pipe = '0;
  longint cycle = 0;
  bit half_edge = 1'b0;
  bit qtr_edge = 1'b0;
  int restart_age = -1;
  logic [558:0] half_outputs_before = '0;

  int low_edges = 0;
  bit reset_done = 1'b0;
  bit quiet = 1'b1;
  bit owned = 1'b0;
  bit recording = 1'b0;
  longint start_cycle = 0;
  event_t trace [$];

  bit ready_seen = 1'b0;
  bit packet_seen = 1'b0;
  int beat_count = 0;
  int expect_slot = -1;
  bit ready_steady = 1'b1;
  longint last_beat_cycle = 0;
  longint release_cycle = 0;
  int fetch_count [256];
  int copy_count [256];
  int copy_stray = 0;
  logic [2:0] status_last = '0;
  logic ready_d1 = 1'b0;
  logic ready_d2 = 1'b0;
  logic done_d1 = 1'b0;
  bit last_beat_before = 1'b0;

  logic xbar_s1_req = 1'b0;
  logic [7:0] xbar_s1_addr = '0;
  logic xbar_s2_valid = 1'b0;
  logic [95:0] xbar_s2_data = '0;
  logic [255:0] sb_read_word = '0;

  function automatic void log_event(kind_t kind, logic [7:0] addr, logic [255:0] data);
    if (recording)
      trace.push_back('{kind, 16'(cycle - start_cycle), addr, data});
  endfunction

  function automatic string lane_state();
    if (!rst_n)
      return $sformatf("core cycle %0d, rst_n low for %0d", cycle, low_edges);
    if (quiet)
      return $sformatf("core cycle %0d, %0d after rst_n rose", cycle, cycle - release_cycle);
    return $sformatf("core cycle %0d, %0d after seq_start", cycle, cycle - start_cycle);
  endfunction

  always @(posedge clk_core) begin
    logic [1:0] next_phase;
    logic [2:0] status;
    logic xbar_valid;
    logic [95:0] xbar_word;
    logic [558:0] half_outputs;

    // clk_half outputs change only on the edges where the lane's clk_half rises, which are those
    // of the top's divider from the edge after both restarted
    half_outputs = {sb_ce, sb_we, sb_addr, sb_wdata, seq_busy, seq_corr_ready, seq_done, reg_cross_i, reg_cross_q,
                    reg_power, aln_tdata, aln_tlast, aln_tvalid};
    if (restart_age >= 2 && !half_edge && half_outputs !== half_outputs_before)
      fail($sformatf("clk_half outputs changed on core edge %0d, %0d after the divider restart, where clk_half does not rise",
                     cycle, restart_age));
    half_outputs_before = half_outputs;

    // family divider of the top, restarted 4 core cycles after div_start like the lane's
    next_phase = restart_pipe[1] ? 2'd0 : phase + 2'd1;
    if (restart_pipe[1])
      restart_age = 0;
    else if (restart_age >= 0 && restart_age < 1000)
      restart_age++;
    restart_pipe = {restart_pipe[0], div_start};
    phase = next_phase;
    half_edge = !next_phase[0];
    qtr_edge = next_phase == 2'd0;
    cycle++;

    // reset values
    if (rst_n && low_edges != 0)
      release_cycle = cycle - 1;
    low_edges = rst_n ? 0 : low_edges + 1;
    if (!rst_n) begin
      owned = 1'b0;
      recording = 1'b0;
      if (low_edges == RESET_SETTLE) begin
        quiet = 1'b1;
        reset_done = 1'b1;
      end
    end
    if (quiet && (rst_n || low_edges >= RESET_SETTLE)) begin
      if (xbar_req !== 1'b0)
        fail($sformatf("xbar_req high with no capture assigned (%s)", lane_state()));
      if (half_edge && sb_ce === 1'b1 && sb_we === 1'b1)
        fail($sformatf("SB write to word %0d with no capture assigned (%s)", sb_addr, lane_state()));
      if (half_edge && {seq_busy, seq_corr_ready, seq_done, aln_tvalid} !== 4'b0)
        fail($sformatf("seq_busy %b seq_corr_ready %b seq_done %b aln_tvalid %b with no capture assigned (%s)",
                       seq_busy, seq_corr_ready, seq_done, aln_tvalid, lane_state()));
    end

    // crossbar, forwarding only the requests of a lane that owns a bank
    if (xbar_req === 1'b1 && reset_done) begin
      log_event(XBAR, xbar_addr, '0);
      if (packet_seen)
        fail($sformatf("crossbar request for word %0d after the packet started (%s)", xbar_addr, lane_state()));
      if (owned && !ready_seen)
        fetch_count[xbar_addr]++;
      else if (owned && xbar_addr >= 1 && xbar_addr <= NBEATS)
        copy_count[xbar_addr]++;
      else if (owned)
        copy_stray++;
    end
    xbar_valid = xbar_s2_valid;
    xbar_word = xbar_s2_data;
    xbar_s2_valid = xbar_s1_req;
    xbar_s2_data = xbar_s1_req ? bank[xbar_s1_addr] : {$urandom, $urandom, $urandom};
    xbar_s1_req = xbar_req === 1'b1 && owned;
    xbar_s1_addr = xbar_addr;

    // clk_half side, judged once the first reset has acted
    if (half_edge && reset_done) begin
      if (rst_n && seq_start) begin
        quiet = 1'b0;
        owned = 1'b1;
        ready_seen = 1'b0;
        packet_seen = 1'b0;
        beat_count = 0;
        ready_steady = 1'b1;
        fetch_count = '{default: 0};
        copy_count = '{default: 0};
        copy_stray = 0;
      end

      // seq_busy falls and seq_done rises in the cycle after the last beat
      status = {seq_busy, seq_corr_ready, seq_done};
      if (last_beat_before && status !== 3'b001)
        fail($sformatf("seq_busy %b seq_corr_ready %b seq_done %b in the cycle after the last beat (%s)", seq_busy,
                       seq_corr_ready, seq_done, lane_state()));
      last_beat_before = aln_tvalid === 1'b1 && aln_tlast === 1'b1;
      if (status !== status_last)
        log_event(STATUS, '0, 256'(status));
      status_last = status;
      if (seq_corr_ready === 1'b1)
        ready_seen = 1'b1;
      if (seq_done === 1'b1 && done_d1 !== 1'b1)
        owned = 1'b0;
      done_d1 = seq_done;

      // SB bank, which takes the pins one clk_half edge after the lane drives them
      if (sb_ce === 1'b1) begin
        sb_read_word = sb_mem[sb_addr];
        if (sb_we === 1'b1) begin
          log_event(SB_WRITE, sb_addr, sb_wdata);
          sb_mem[sb_addr] = sb_wdata;
        end else begin
          log_event(SB_READ, sb_addr, '0);
        end
      end

      // a beat needs the permission of two cycles before
      if (aln_tvalid === 1'b1) begin
        log_event(BEAT, '0, 256'({aln_tlast, aln_tdata}));
        if (ready_d2 !== 1'b1)
          fail($sformatf("beat %0d came two cycles after aln_tready was low (%s)", beat_count, lane_state()));
        if (!packet_seen) begin
          packet_seen = 1'b1;
        end else if (ready_steady && cycle != last_beat_cycle + 2) begin
          fail($sformatf("beat %0d came %0d clk_half cycles after the one before with aln_tready high (%s)",
                         beat_count, (cycle - last_beat_cycle) / 2, lane_state()));
        end
        last_beat_cycle = cycle;
        if (expect_slot >= 0) begin
          if (beat_count >= NBEATS)
            fail($sformatf("beat %0d, the packet has %0d (%s)", beat_count, NBEATS, lane_state()));
          if (aln_tdata !== packet_mem[expect_slot * NBEATS + beat_count])
            fail($sformatf("capture %0d beat %0d got %h expected %h (%s)", expect_slot, beat_count, aln_tdata,
                           packet_mem[expect_slot * NBEATS + beat_count], lane_state()));
        end
        if (aln_tlast !== (beat_count == NBEATS - 1))
          fail($sformatf("aln_tlast %b on beat %0d (%s)", aln_tlast, beat_count, lane_state()));
        beat_count++;
      end
      if (aln_tready !== 1'b1)
        ready_steady = 1'b0;
      ready_d2 = ready_d1;
      ready_d1 = aln_tready;
    end

    #(SKEW);
    xbar_rvalid = xbar_valid;
    xbar_rdata = xbar_word;
    if (half_edge)
      sb_rdata = sb_read_word;
  end

  // drive points, SKEW after an edge
  task automatic core_step();
    @(posedge clk_core);
    #(SKEW);
  endtask

  task automatic half_step();
    do
      core_step();
    while (!half_edge);
  endtask

  task automatic qtr_step();
    do
      core_step();
    while (!qtr_edge);
  endtask

  task automatic half_steps(int count);
    repeat (count)
      half_step();
  endtask

  // inputs that carry no meaning between their pulses get random values
  task automatic scramble_inputs();
    seq_tag = 3'($urandom);
    seq_corr_idx = 4'($urandom);
    seq_corr_data = {$urandom, $urandom};
  endtask

  // reset, with a restart of the dividers at core cycle restart of it
  // The lane's rst_n is released one clk_qtr period after the family's, so it stays low at least
  // 8 core cycles after div_start and rises on a clk_qtr edge.
  task automatic reset_lane(int low_cycles, int restart = -1);
    core_step();
    rst_n = 1'b0;
    for (int i = 0; i < low_cycles || (restart >= 0 && i < restart + 8); i++) begin
      div_start = (i == restart);
      core_step();
    end
    div_start = 1'b0;
    qtr_step();
    rst_n = 1'b1;
  endtask

  // capture slot, started offset clk_half cycles from now
  task automatic start_capture(int slot, int offset);
    load_bank(slot);
    half_steps(offset);
    trace.delete();
    start_cycle = cycle;
    recording = 1'b1;
    seq_start = 1'b1;
    seq_tag = tid_mem[slot][2:0];
    half_step();
    seq_start = 1'b0;
    scramble_inputs();
  endtask

  // the regression engine's side, with the corrections in the order stride * i + first
  task automatic serve_lane(int slot, int wait_qtr, int stride, int first);
    int waited;
    int k;

    // the engine leaves reg_idx at 0 between jobs and takes index 0 as it takes the job
    reg_idx = '0;
    waited = 0;
    while (seq_corr_ready !== 1'b1) begin
      half_step();
      if (cycle - start_cycle > 2 * STATUS_LATENCY && {seq_busy, seq_done} !== 2'b10)
        fail($sformatf("seq_busy %b seq_done %b while the capture is analysed (%s)", seq_busy, seq_done,
                       lane_state()));
      if (++waited > CAPTURE_TIMEOUT)
        fail($sformatf("seq_corr_ready still low (%s)", lane_state()));
    end
    if (seq_busy !== 1'b1)
      fail($sformatf("seq_busy low with seq_corr_ready high (%s)", lane_state()));
    if (waited >= 2 && {reg_cross_i, reg_cross_q, reg_power} !== sums_mem[slot * 16])
      fail($sformatf("capture %0d sums of index 0 not out with seq_corr_ready, got %h %h %h expected %h (%s)",
                     slot, reg_cross_i, reg_cross_q, reg_power, sums_mem[slot * 16], lane_state()));

    // the engine's steps are counted from seq_corr_ready, so two runs of one capture line up
    half_steps(2 * wait_qtr + 2);
    for (int i = 0; i < 16; i++) begin
      reg_idx = 4'(i);
      half_steps(2);
      for (int look = 0; look < 2; look++) begin
        if ({reg_cross_i, reg_cross_q, reg_power} !== sums_mem[slot * 16 + i])
          fail($sformatf("capture %0d sums of index %0d got %h %h %h expected %h (%s)", slot, i, reg_cross_i,
                         reg_cross_q, reg_power, sums_mem[slot * 16 + i], lane_state()));
        half_step();
      end
    end
    reg_idx = 4'($urandom);

    for (int i = 0; i < 16; i++) begin
      k = (stride * i + first) % 16;
      half_step();
      if (seq_corr_ready !== 1'b1)
        fail($sformatf("seq_corr_ready low before correction %0d of 16 (%s)", i + 1, lane_state()));
      seq_corr_valid = 1'b1;
      seq_corr_idx = 4'(k);
      seq_corr_data = entry_mem[slot * 16 + k];
      half_step();
      seq_corr_valid = 1'b0;
      scramble_inputs();
    end
    half_steps(STATUS_LATENCY);
    if (seq_corr_ready !== 1'b0)
      fail($sformatf("seq_corr_ready still high after the 16th correction (%s)", lane_state()));
  endtask

  // packet and the state after it
  task automatic finish_capture(int slot);
    int waited;
    waited = 0;
    while (seq_done !== 1'b1) begin
      half_step();
      if (seq_done !== 1'b1 && seq_busy !== 1'b1)
        fail($sformatf("seq_busy low before the last beat (%s)", lane_state()));
      if (++waited > CAPTURE_TIMEOUT)
        fail($sformatf("no seq_done, %0d beats (%s)", beat_count, lane_state()));
    end
    half_steps(STATUS_LATENCY);
    if (beat_count != NBEATS)
      fail($sformatf("capture %0d gave %0d beats, expected %0d", slot, beat_count, NBEATS));
    if ({seq_busy, seq_corr_ready, seq_done} !== 3'b001)
      fail($sformatf("seq_busy %b seq_corr_ready %b seq_done %b after the packet (%s)", seq_busy,
                     seq_corr_ready, seq_done, lane_state()));
    check_fetch();
    recording = 1'b0;
  endtask

  // window m of a stream covers its words 2m - (4 TAPS - 2) to 2m + 1, and words below 0 are not fetched
  task automatic check_fetch();
    int expected;
    int low;
    for (int w = 0; w < 256; w++) begin
      expected = 0;
      for (int m = 0; m < 64; m++) begin
        low = 2 * m - (4 * TAPS - 2);
        if (w % CAP_BEATS >= low && w % CAP_BEATS <= 2 * m + 1)
          expected++;
      end
      if (fetch_count[w] != expected)
        fail($sformatf("analysis fetched bank word %0d %0d times, expected %0d", w, fetch_count[w], expected));
      if (w >= 1 && w <= NBEATS && copy_count[w] != 1)
        fail($sformatf("reference copy read bank word %0d %0d times", w, copy_count[w]));
    end
    if (copy_stray != 0)
      fail($sformatf("%0d crossbar requests outside words 1 to %0d in the correction wait", copy_stray, NBEATS));
  endtask

  // SB contents once a capture has been sent, in full for capture 0 alone
  task automatic check_sb(int slot);
    logic [191:0] samples;
    if (slot == 0) begin
      for (int w = 0; w < SYN_WORDS; w++)
        if (sb_mem[w] !== syn_cap0[w])
          fail($sformatf("SB word %0d (synthesized) got %h expected %h", w, sb_mem[w], syn_cap0[w]));
      for (int w = 128; w < 256; w++)
        if (sb_mem[w] !== sb_cap0[w])
          fail($sformatf("SB word %0d (observation subbands) got %h expected %h", w, sb_mem[w], sb_cap0[w]));
    end
    for (int w = 0; w < NBEATS / 2; w++) begin
      samples = {cap_mem[slot * CAP_BEATS + 2 + 2 * w][95:0], cap_mem[slot * CAP_BEATS + 1 + 2 * w][95:0]};
      if (sb_mem[COPY_FIRST + w][191:0] !== samples)
        fail($sformatf("SB word %0d (reference copy) got %h expected %h", COPY_FIRST + w,
                       sb_mem[COPY_FIRST + w][191:0], samples));
    end
  endtask

  longint lane_cycles_max = 0;

  task automatic run_capture(int slot, int offset, int wait_qtr = 40, int stride = 5, int first = 3);
    longint cycles;
    expect_slot = slot;
    start_capture(slot, offset);
    serve_lane(slot, wait_qtr, stride, first);
    finish_capture(slot);
    check_sb(slot);

    // from the edge that takes seq_start, two core cycles after the drive point, to the edge
    // that takes the last beat
    cycles = last_beat_cycle - start_cycle - 2;
    $display("capture %0d: %0d core cycles from seq_start to the last beat", slot, cycles);
    if (ready_steady && cycles > lane_cycles_max)
      lane_cycles_max = cycles;
  endtask

  // two traces of one capture, beat for beat and cycle for cycle
  function automatic string kind_name(kind_t kind);
    case (kind)
      XBAR: return "crossbar request";
      SB_READ: return "SB read";
      SB_WRITE: return "SB write";
      BEAT: return "output beat";
      default: return "status change";
    endcase
  endfunction

  task automatic compare_traces(event_t golden [$], string what);
    int count;
    count = trace.size() < golden.size() ? trace.size() : golden.size();
    for (int i = 0; i < count; i++)
      if (trace[i] !== golden[i])
        fail({$sformatf("%s: event %0d is a %s at %0d cycles after seq_start, word %0d, data %h; ", what, i,
                        kind_name(trace[i].kind), trace[i].offset, trace[i].addr, trace[i].data),
              $sformatf("the reference has a %s at %0d, word %0d, data %h", kind_name(golden[i].kind),
                        golden[i].offset, golden[i].addr, golden[i].data)});
    if (trace.size() != golden.size())
      fail($sformatf("%s: %0d events against %0d in the reference", what, trace.size(), golden.size()));
  endtask

  // runs
  event_t reference [$];

  task automatic power_up();
    aln_tready = 1'b1;
    scramble_inputs();
    reset_lane(24, 5);
  endtask

  task automatic test_reset();
    power_up();
    half_steps(300);
    run_capture(0, 0);

    // dividers restarted again while rst_n is low
    reset_lane(40, 9);
    half_steps(200);
    run_capture(1, 0);

    reset_lane(300);
    run_capture(2, 40);
  endtask

  task automatic test_early(int slot, int first, int last);
    power_up();
    scramble_sb();
    run_capture(slot, 100);
    reference = trace;
    for (int offset = first; offset <= last; offset++) begin
      reset_lane(16);
      scramble_sb();
      run_capture(slot, offset);
      compare_traces(reference, $sformatf("capture %0d started %0d clk_half cycles after reset", slot, offset));
    end
  endtask

  task automatic test_rst_mid();
    int cuts [] = '{3, 40, 700, 1700, 1900, 2000, 2300, 2500, 2680};
    power_up();
    run_capture(4, 100);
    reference = trace;
    foreach (cuts[i]) begin
      // capture cut by rst_n cuts[i] core cycles after seq_start
      expect_slot = -1;
      start_capture(5, 20);
      fork
        begin
          serve_lane(5, 40, 5, 3);
          finish_capture(5);
        end
        begin
          while (cycle - start_cycle < cuts[i])
            core_step();
        end
      join_any
      disable fork;
      seq_corr_valid = 1'b0;
      reset_lane(16 + i % 5, (i % 3 == 0) ? 3 + i : -1);
      half_steps(i % 4 == 0 ? 60 : 0);
      run_capture(4, 2 + i % 3);
      compare_traces(reference, $sformatf("capture after a reset %0d core cycles into the one before", cuts[i]));
    end
  endtask

  task automatic test_model();
    power_up();
    for (int slot = 6; slot < 12; slot++) begin
      run_capture(slot, slot == 6 ? 3 : 0, 65 - 10 * (slot - 6), 2 * slot - 9, slot);
    end
  endtask

  task automatic test_backpressure();
    power_up();
    for (int slot = 12; slot < 16; slot++) begin
      fork
        run_capture(slot, 2, 20);
        begin
          forever begin
            half_step();
            case (slot)
              12: aln_tready = $urandom_range(3) != 0;
              13: aln_tready = $urandom_range(1) != 0;
              14: aln_tready = (cycle / 64) % 2 == 0;
              default: begin
                aln_tready = 1'b0;
                half_steps($urandom_range(12));
                aln_tready = 1'b1;
                half_steps($urandom_range(5));
              end
            endcase
          end
        end
      join_any
      disable fork;
      aln_tready = 1'b1;
    end
  endtask

  initial begin
    int first;
    int last;
    load_vectors();
    case (test_name)
      "reset": test_reset();
      "early": begin
        first = 1;
        last = 12;
        void'($value$plusargs("first=%d", first));
        void'($value$plusargs("last=%d", last));
        test_early(3, first, last);
      end
      "rst_mid": test_rst_mid();
      "model": test_model();
      "backpressure": test_backpressure();
      default: fail({"unknown test ", test_name});
    endcase
    half_steps(20);

    // the engine's wait is the bench's own, and captures under backpressure are left out
    if (lane_cycles_max > 0)
      $display("FIGURE lane_capture_cycles %0d", lane_cycles_max);
    $display("BENCH PASS");
    $finish;
  end

endmodule
