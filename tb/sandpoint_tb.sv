module sandpoint_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import sandpoint_tb_pkg::*;

  // CLOCKS
  real  core_ns = 0.941;
  real  tx_ns = 2.5;
  real  rx_ppm [4] = '{300.0, -300.0, 110.0, -170.0};
  real  rx_phase_ns [4] = '{0.37, 1.19, 1.83, 0.05};
  bit   rx_clock_run [4] = '{1'b1, 1'b1, 1'b1, 1'b1};
  bit   core_clock_run = 1'b1;

  logic       core_clk = 1'b0;
  logic       tx_clk = 1'b0;
  logic [3:0] rx_clk = '0;
  logic       scan_clk = 1'b0;

  // RESETS
  logic       core_rst_n = 1'b0;
  logic       tx_rst_n = 1'b0;
  logic [3:0] rx_rst_n = '0;

  // PORTS
  logic [3:0][159:0] rx_data;
  logic [3:0][159:0] tx_data;
  logic              fin_valid;
  logic [127:0]      fin_flit;
  logic              fin_ready;
  logic              fin_credit;
  logic              fin_cfg_credit;
  logic              fout_valid;
  logic [127:0]      fout_flit;
  logic              fout_ready;
  logic              fout_credit;
  logic [7:0]        scan_out;

  // RUN
  localparam int LATENCY_BOUND = 7;          // core cycles from rxc to fout, in order and without contention
  string       test_name = "workload";
  longint      seed = 1;
  bench_random rng;

  // REGISTERS
  localparam int TOP = 4;
  localparam int REG_LINK_CTRL = 0;
  localparam int REG_CTRL_TIMEOUT = 1;
  localparam int REG_CRC_LIMIT = 2;
  localparam int REG_ACK_TIMEOUT = 3;
  localparam int REG_LINK_STATUS = 4;
  localparam int REG_CRC_ERRORS = 5;
  localparam int REG_WORDS_RECEIVED = 6;
  localparam int REG_DOWN_COUNT = 7;
  localparam int REG_ID = 0;
  localparam int REG_LINK_MASK = 1;
  localparam int REG_RESEND_TIMEOUT = 2;
  localparam int REG_STATUS = 3;
  localparam int REG_LOST_FLITS = 4;
  localparam int REG_RESENDS = 5;
  localparam int REG_FLITS_IN = 6;
  localparam int REG_FLITS_OUT = 7;
  localparam int REG_WORDS_DROPPED = 8;
  localparam int REG_STORE_ERRORS = 9;

  sandpoint dut (
    .core_clk       (core_clk),
    .tx_clk         (tx_clk),
    .rx_clk0        (rx_clk[0]),
    .rx_clk1        (rx_clk[1]),
    .rx_clk2        (rx_clk[2]),
    .rx_clk3        (rx_clk[3]),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n),
    .tx_rst_n       (tx_rst_n),
    .rx_rst_n0      (rx_rst_n[0]),
    .rx_rst_n1      (rx_rst_n[1]),
    .rx_rst_n2      (rx_rst_n[2]),
    .rx_rst_n3      (rx_rst_n[3]),
    .rx_data0       (rx_data[0]),
    .rx_data1       (rx_data[1]),
    .rx_data2       (rx_data[2]),
    .rx_data3       (rx_data[3]),
    .tx_data0       (tx_data[0]),
    .tx_data1       (tx_data[1]),
    .tx_data2       (tx_data[2]),
    .tx_data3       (tx_data[3]),
    .fin_valid      (fin_valid),
    .fin_flit       (fin_flit),
    .fin_ready      (fin_ready),
    .fin_credit     (fin_credit),
    .fin_cfg_credit (fin_cfg_credit),
    .fout_valid     (fout_valid),
    .fout_flit      (fout_flit),
    .fout_ready     (fout_ready),
    .fout_credit    (fout_credit),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  far_die u_far (
    .tx_clk   (tx_clk),
    .fwd_clk  (rx_clk),
    .from_dut (tx_data),
    .to_dut   (rx_data)
  );

  mesh_stop u_mesh (
    .clk            (core_clk),
    .fin_valid      (fin_valid),
    .fin_flit       (fin_flit),
    .fin_ready      (fin_ready),
    .fin_credit     (fin_credit),
    .fin_cfg_credit (fin_cfg_credit),
    .fout_valid     (fout_valid),
    .fout_flit      (fout_flit),
    .fout_ready     (fout_ready),
    .fout_credit    (fout_credit)
  );

  // CLOCK GENERATORS
  // Edges are placed against absolute time, so that a period finer than the time step keeps its average.
  // A stopped core clock finishes its high phase and starts again on a rising edge of the same grid, so a stop
  // never leaves a short pulse.
  initial begin
    real    start;
    longint edge_count;
    if (!$value$plusargs("period_ns=%f", core_ns)) begin
      core_ns = 0.941;
    end
    #0.13;
    start = $realtime;
    edge_count = 0;
    forever begin
      edge_count++;
      #(start + edge_count * core_ns / 2.0 - $realtime);
      if (core_clk || (core_clock_run && edge_count % 2 == 1)) begin
        core_clk = ~core_clk;
      end
    end
  end

  initial begin
    real    start;
    longint edge_count;
    #0.71;
    start = $realtime;
    edge_count = 0;
    forever begin
      edge_count++;
      #(start + edge_count * tx_ns / 2.0 - $realtime);
      tx_clk = ~tx_clk;
    end
  end

  for (genvar link = 0; link < 4; link++) begin : g_rx_clock
    initial begin
      real    start;
      real    period;
      longint edge_count;
      period = 2.5 / (1.0 + rx_ppm[link] * 1.0e-6);
      #(rx_phase_ns[link]);
      start = $realtime;
      edge_count = 0;
      forever begin
        edge_count++;
        #(start + edge_count * period / 2.0 - $realtime);
        if (rx_clock_run[link]) begin
          rx_clk[link] = ~rx_clk[link];
        end else begin
          rx_clk[link] = 1'b0;
        end
      end
    end
  end

  // SMALL HELPERS
  task automatic cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic real rx_ns(int link);
    return 2.5 / (1.0 + rx_ppm[link] * 1.0e-6);
  endfunction

  task automatic read_reg(input int target, input int index, output logic [31:0] value);
    u_mesh.cfg_read(target, index, value);
  endtask

  real lock_drop_ns [4] = '{-1.0e9, -1.0e9, -1.0e9, -1.0e9};   // last reset or LINK_CTRL write of the link

  task automatic write_reg(input int target, input int index, input logic [31:0] value);
    u_mesh.cfg_write(target, index, value);
    if (target < 4 && index == REG_LINK_CTRL) begin
      lock_drop_ns[target] = $realtime;
    end
  endtask

  task automatic expect_reg(input int target, input int index, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_reg(target, index, value);
    if (value !== expected) begin
      bench_error($sformatf("%s: target %0d register %0d reads %h, expected %h", what, target, index, value,
                            expected));
    end
  endtask

  // A masked link counts as down for the sender, so the far die may see its flits sent again
  task automatic set_link_mask(logic [3:0] mask);
    write_reg(TOP, REG_LINK_MASK, 32'(mask));
    for (int link = 0; link < 4; link++) begin
      if (!mask[link]) begin
        u_far.link_down_ns[link] = $realtime + u_far.copy_lag(link);
      end
    end
  endtask

  task automatic set_traffic(int ingress_permille, int egress_permille);
    u_mesh.rate_permille = ingress_permille;
    u_far.data_permille = egress_permille;
  endtask

  // LINK PROFILES
  // Lane 0 is never delayed and lane 7 always by 3 words, so every link needs the full deskew range.
  function automatic void set_skews();
    for (int link = 0; link < 4; link++) begin
      for (int lane = 0; lane < 8; lane++) begin
        u_far.skew[link][lane] = lane == 0 ? 0 : lane == 7 ? 3 : rng.below(4);
      end
    end
  endfunction

  function automatic void set_latency(int link, int words_out, int words_in);
    u_far.latency_out[link] = words_out;
    u_far.latency_in[link] = words_in;
  endfunction

  // RESETS
  task automatic pulse_core_reset(real length_cycles);
    u_mesh.core_reset_expected = 1'b1;
    u_far.dut_restart_expected = 1'b1;
    u_far.dut_reset_ns = $realtime;
    core_rst_n = 1'b0;
    #(length_cycles * core_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_tx_reset(real length_cycles);
    u_far.dut_tx_garbage = 1'b1;
    tx_rst_n = 1'b0;
    #(length_cycles * tx_ns);
    tx_rst_n = 1'b1;
    fork
      begin
        #(40 * tx_ns);
        if (tx_rst_n) begin
          u_far.dut_tx_garbage = 1'b0;
        end
      end
    join_none
  endtask

  task automatic pulse_rx_reset(int link, real length_cycles);
    rx_rst_n[link] = 1'b0;
    #(length_cycles * rx_ns(link));
    rx_rst_n[link] = 1'b1;
  endtask

  // CORE CLOCK STOP
  // The mesh stop runs on core_clk too, so the fabric ports stand still with the core.
  task automatic stop_core_clock();
    @(posedge core_clk);
    core_clock_run = 1'b0;
    @(negedge core_clk);
    u_far.note_core_stop();
  endtask

  task automatic run_core_clock();
    core_clock_run = 1'b1;
    @(posedge core_clk);
    u_far.note_core_run();
  endtask

  // An access in the first core cycle after a reset ends: the request is queued before the falling edge at which
  // the mesh stop drives the port, so it is on the port at the first rising edge after the release.
  // After a core reset fin_ready is still low then, so the flit and the read are offered without credits and must
  // not be taken. The mesh stop keeps them and offers them again once it holds credits.
  task automatic access_after_reset(bit core);
    @(posedge core_clk);
    if (core) begin
      u_mesh.force_data = 1'b1;
      @(posedge core_clk);
      void'(u_mesh.post_cfg(TOP, 1'b0, REG_ID, '0));
      u_mesh.force_cfg = 1'b1;
    end else begin
      void'(u_mesh.post_cfg(TOP, 1'b0, REG_ID, '0));
    end
  endtask

  // BRING-UP
  // Every link in mask must be up, and each disturbed one must have come up again after its disturbance.
  logic [3:0] disturbed = 4'h0;
  logic [3:0] first_session = 4'h0;          // up since the core reset of start-up, never disturbed
  real        disturbed_ns [4] = '{0.0, 0.0, 0.0, 0.0};

  task automatic wait_links(logic [3:0] mask, int timeout, string what);
    int waited;
    bit ready;
    waited = 0;
    forever begin
      ready = 1'b1;
      for (int link = 0; link < 4; link++) begin
        if (mask[link] && !u_far.link_ready(link)) begin
          ready = 1'b0;
        end
        if (mask[link] && disturbed[link] && u_far.up_since_ns[link] <= disturbed_ns[link]) begin
          ready = 1'b0;
        end
      end
      if (ready || waited >= timeout) begin
        break;
      end
      cycles(8);
      waited += 8;
    end
    if (!ready) begin
      bench_error($sformatf("%s: links %b not up after %0d cycles (far die states %0d %0d %0d %0d)", what, mask,
                            waited, u_far.state[0], u_far.state[1], u_far.state[2], u_far.state[3]));
    end
  endtask

  task automatic disturb(logic [3:0] links);
    first_session = first_session & ~links;
    for (int link = 0; link < 4; link++) begin
      if (links[link]) begin
        disturbed_ns[link] = $realtime;
      end
    end
    disturbed = disturbed | links;
    u_far.down_allowed = u_far.down_allowed | links;
  endtask

  task automatic recover_links(logic [3:0] mask, int timeout, string what);
    wait_links(mask, timeout, what);
    cycles(50);
    disturbed = disturbed & ~mask;
    u_far.down_allowed = u_far.down_allowed & ~mask;
    u_mesh.core_reset_expected = 1'b0;
  endtask

  task automatic recover(int timeout, string what);
    recover_links(4'hF, timeout, what);
  endtask

  task automatic start_up();
    u_far.in_reset = 1'b1;
    u_far.dut_tx_garbage = 1'b1;
    core_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    rx_rst_n = '0;
    #(24 * core_ns);
    tx_rst_n = 1'b1;
    rx_rst_n = '1;
    core_rst_n = 1'b1;
    u_far.clear_state();
    u_far.in_reset = 1'b0;
    u_mesh.checking = 1'b1;
    #(40 * tx_ns);
    u_far.dut_tx_garbage = 1'b0;
    wait_links(4'hF, 3000, "bring-up");
    u_mesh.core_reset_expected = 1'b0;
    u_far.down_allowed = 4'h0;
    first_session = 4'hF;
    cycles(20);
  endtask

  // DRAIN AND FINAL CHECKS
  task automatic drain(int timeout, string what);
    int waited;
    set_traffic(0, 0);
    waited = 0;
    while ((u_mesh.data_queue.size() > 0 || ingress_board.outstanding() > 0 || egress_board.outstanding() > 0) &&
           waited < timeout) begin
      cycles(10);
      waited += 10;
    end
    if (ingress_board.outstanding() > 0 || u_mesh.data_queue.size() > 0) begin
      bench_error($sformatf("%s: %0d ingress flits not delivered to the far die after %0d cycles, first %s", what,
                            ingress_board.outstanding(), waited, ingress_board.first_outstanding()));
    end
    if (egress_board.outstanding() > 0) begin
      bench_error($sformatf("%s: %0d far die flits not delivered at fout after %0d cycles, first %s", what,
                            egress_board.outstanding(), waited, egress_board.first_outstanding()));
    end
    waited = 0;
    while ((u_mesh.data_credits != 8 || u_mesh.cfg_credits != 2) && waited < 100) begin
      cycles(1);
      waited++;
    end
    if (u_mesh.data_credits != 8 || u_mesh.cfg_credits != 2) begin
      bench_error($sformatf("%s: the mesh stop holds %0d data and %0d configuration credits when idle, not 8 and 2",
                            what, u_mesh.data_credits, u_mesh.cfg_credits));
    end
    ingress_board.settle_losses();
    egress_board.settle_losses();
    $display("NOTE %s drained at %0.1f ns: ingress %0d delivered %0d lost, egress %0d delivered %0d lost", what,
             $realtime, ingress_board.delivered, ingress_board.lost, egress_board.delivered, egress_board.lost);
    check_acknowledged(what);
    quiet_check(what);
  endtask

  // Once drained, the far die's pointers catch up with what it sent, and every CONTROL word of the dut carries
  // exactly the far die's next sequences.
  task automatic check_acknowledged(string what);
    int  waited;
    bit  behind;
    real since;
    waited = 0;
    do begin
      behind = 1'b0;
      for (int d = 0; d < 16; d++) begin
        if (u_far.acked_seq[d] != u_far.next_seq[d]) begin
          behind = 1'b1;
        end
      end
      if (behind) begin
        cycles(4);
        waited += 4;
      end
    end while (behind && waited < 600);
    if (behind) begin
      for (int d = 0; d < 16; d++) begin
        if (u_far.acked_seq[d] != u_far.next_seq[d]) begin
          bench_error($sformatf("%s: dest %0d still unacknowledged %0d cycles after the drain, acked %0d next %0d",
                                what, d, waited, u_far.acked_seq[d], u_far.next_seq[d]));
          break;
        end
      end
    end
    since = $realtime;
    cycles(150);
    for (int link = 0; link < 4; link++) begin
      if (!u_far.link_ready(link) || !u_far.ptr_valid[link] || u_far.ctrl_heard_ns[link] < since + 20.0) begin
        continue;
      end
      for (int d = 0; d < 16; d++) begin
        if (u_far.ptr_last[link][d] != u_far.next_seq[d]) begin
          bench_error($sformatf("%s: CONTROL words on link %0d expect %0d for dest %0d, the far die sent up to %0d",
                                what, link, u_far.ptr_last[link][d], d, u_far.next_seq[d]));
        end
      end
    end
  endtask

  // Every link is kept silent for a while, so the counts of the dut stand still. In the first session after the
  // core reset, WORDS_RECEIVED (words on rxc since the reset) then equals the count in its CONTROL words.
  task automatic quiet_check(string what);
    logic [3:0]  links;
    logic [31:0] words [4];
    logic [31:0] timeouts [4];
    real         settled;
    real         lag;
    int          waited;
    bit          pending;
    links = 4'h0;
    for (int link = 0; link < 4; link++) begin
      if (u_far.link_ready(link) && u_far.synced[link]) begin
        links[link] = 1'b1;
      end
    end
    // With a slow link the silence outlasts CTRL_TIMEOUT, so the timeout is raised until CONTROL words flow again
    for (int link = 0; link < 4; link++) begin
      if (links[link]) begin
        read_reg(link, REG_CTRL_TIMEOUT, timeouts[link]);
        write_reg(link, REG_CTRL_TIMEOUT, 32'd1024);
        u_far.since_ctrl[link] = u_far.control_every[link];
      end
    end
    cycles(4);
    u_far.silent = links;
    lag = 0.0;
    for (int link = 0; link < 4; link++) begin
      if (u_far.latency_out[link] * 2.5 > lag) begin
        lag = u_far.latency_out[link] * 2.5;
      end
    end
    // the last counted words through the longest pipe and the dut's receive path
    #(lag + 20.0 + 30.0 * core_ns);
    settled = $realtime;
    for (int link = 0; link < 4; link++) begin
      if (links[link]) begin
        read_reg(link, REG_WORDS_RECEIVED, words[link]);
      end
    end
    waited = 0;
    do begin
      pending = 1'b0;
      for (int link = 0; link < 4; link++) begin
        if (links[link] && u_far.count_last_ns[link] < settled + u_far.copy_lag(link) + 10.0) begin
          pending = 1'b1;
        end
      end
      if (pending) begin
        cycles(1);
        waited++;
      end
    end while (pending && waited < 120);
    u_far.silent = 4'h0;
    for (int link = 0; link < 4; link++) begin
      if (!links[link]) begin
        continue;
      end
      if (u_far.count_last_ns[link] < settled + u_far.copy_lag(link) + 10.0) begin
        bench_error($sformatf("%s: no CONTROL word from the dut on link %0d while it was kept silent", what, link));
      end else if (first_session[link] && u_far.count_last[link] != words[link][7:0]) begin
        bench_error($sformatf("%s: WORDS_RECEIVED of link %0d is %0d, its CONTROL words count %0d", what, link,
                              words[link], u_far.count_last[link]));
      end
    end
    cycles(200);
    for (int link = 0; link < 4; link++) begin
      if (links[link]) begin
        write_reg(link, REG_CTRL_TIMEOUT, timeouts[link]);
      end
    end
  endtask

  // Counters of a run without injected errors, kills or resets
  task automatic check_clean(string what, bit far_stalls);
    logic [31:0] value;
    expect_reg(TOP, REG_RESENDS, 32'd0, what);
    expect_reg(TOP, REG_LOST_FLITS, 32'd0, what);
    expect_reg(TOP, REG_STORE_ERRORS, 32'd0, what);
    if (!far_stalls) begin
      expect_reg(TOP, REG_WORDS_DROPPED, 32'd0, what);
    end
    for (int link = 0; link < 4; link++) begin
      expect_reg(link, REG_CRC_ERRORS, 32'd0, what);
      expect_reg(link, REG_DOWN_COUNT, 32'd0, what);
      read_reg(link, REG_LINK_STATUS, value);
      if (value[3:0] != 4'b0011) begin
        bench_error($sformatf("%s: LINK_STATUS of link %0d is %h, expected UP with cause 0", what, link, value));
      end
    end
    if (u_far.copies != 0) begin
      bench_error($sformatf("%s: the far die got %0d resent copies from the dut", what, u_far.copies));
    end
    if (!far_stalls && u_far.stall_resends != 0) begin
      bench_error($sformatf("%s: the far die resent %0d flits on a stalled pointer", what, u_far.stall_resends));
    end
    $display("NOTE %s: far die copies %0d, stall resends %0d", what, u_far.copies, u_far.stall_resends);
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", u_mesh.cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    end
    $finish;
  endtask

  // MEASUREMENT
  task automatic measure(input int window, output int ingress_rate, output int egress_rate);
    longint flits_in;
    longint flits_out;
    flits_in = u_mesh.flits_in;
    flits_out = u_mesh.flits_out;
    cycles(window);
    ingress_rate = int'(((u_mesh.flits_in - flits_in) * 1000) / window);
    egress_rate = int'(((u_mesh.flits_out - flits_out) * 1000) / window);
  endtask

  // IN-ORDER LATENCY
  // The bench may not look inside the dut, so the time at which a flit leaves the partition's rxc port register
  // is found from the PHY pins and the clock edges. A word is captured at the first rx edge after its most
  // delayed lane arrives, is written into the RX buffer 3 rx edges later (input register, deskew, CRC check,
  // write), and the rxc register takes it at the third core edge after that (two synchronizer stages and the
  // read), when no earlier word waits. Both registers are read on the following falling edge, like the fabric
  // ports in the mesh stop. A word that waited in the RX buffer leaves it later than this, so the figure can
  // only come out high.
  for (genvar link = 0; link < 4; link++) begin : g_rxc_time
    always @(posedge rx_clk[link]) begin
      while (pin_flits[link].size() > 0) begin
        fork
          automatic logic [127:0] flit = pin_flits[link].pop_front();
          begin
            repeat (3) @(posedge rx_clk[link]);
            repeat (3) @(posedge core_clk);
            @(negedge core_clk);
            note_rxc(flit);
          end
        join_none
      end
    end
  end

  int latency_count = 0;
  int latency_max = 0;
  int latency_sum = 0;

  always @(negedge core_clk) begin
    int latency;
    if (rxc_watch && fout_valid && !fout_flit[127]) begin
      if (!rxc_seen_ns.exists(fout_flit)) begin
        bench_error($sformatf("latency: %s at fout before its time at the rxc port", flit_name(fout_flit)));
      end else begin
        latency = int'(($realtime - rxc_seen_ns[fout_flit]) / core_ns);
        rxc_seen_ns.delete(fout_flit);
        latency_count++;
        latency_sum += latency;
        if (latency > latency_max) begin
          latency_max = latency;
        end
        if (latency > LATENCY_BOUND) begin
          bench_error($sformatf("latency: %s took %0d core cycles from rxc to fout, at most %0d allowed",
                                flit_name(fout_flit), latency, LATENCY_BOUND));
        end
      end
    end
  end

  // TX WORD MONITORS
  // Slots are the RESTART and CONTROL words of one session on a link, from its first word after PROBE.
  localparam int SLOT_CONTROL = 0;
  localparam int SLOT_RESTART = 1;
  localparam int SLOT_FLAGGED = 2;
  localparam int SLOTS_KEPT = 64;
  localparam real MARK_LAG_NS = 40.0;        // reset or LINK_CTRL write to the searching mark on tx_data

  int  slot_count [4] = '{0, 0, 0, 0};
  int  slot_kinds [4][$];                    // the first SLOTS_KEPT of the session
  real slot_ns [4][$];
  int  slot_last [4];
  real slot_last_ns [4];

  function automatic void new_session(int link);
    slot_count[link] = 0;
    slot_kinds[link].delete();
    slot_ns[link].delete();
  endfunction

  for (genvar link = 0; link < 4; link++) begin : g_tx_rules
    bit  run_locked = 1'b0;                  // a locked training word since the run began
    bit  training_last = 1'b0;
    real locked_ns = 0.0;

    always @(negedge tx_clk) begin
      logic [159:0] word;
      logic [3:0]   index;
      bit           marked;
      int           kind;
      word = tx_data[link];
      if (!core_rst_n || !tx_rst_n || !rx_rst_n[link]) begin
        lock_drop_ns[link] = $realtime;
      end
      kind = -1;
      if (!tx_rst_n) begin
        training_last = 1'b0;
        new_session(link);
      end else if (is_training(word, index, marked)) begin
        // The first locked word of a run shows the lock. A searching word after it needs a lock dropped since,
        // which here only a reset or a LINK_CTRL write can do, as the far die keeps its lane skews.
        if (!training_last) begin
          run_locked = 1'b0;
        end
        if (marked) begin
          run_locked = 1'b1;
          locked_ns = $realtime;
        end else if (run_locked && lock_drop_ns[link] < locked_ns - MARK_LAG_NS) begin
          bench_error($sformatf("tx link %0d: training word marked searching after one marked locked at %0.1f ns, %s",
                                link, locked_ns, "with no reset or LINK_CTRL write since"));
          run_locked = 1'b0;
        end
        training_last = 1'b1;
        new_session(link);
      end else begin
        training_last = 1'b0;
        if (crc_good(word) && word[143:141] == KIND_PROBE) begin
          new_session(link);
        end else if (crc_good(word) && word[143:141] == KIND_CONTROL) begin
          kind = SLOT_CONTROL;
        end else if (crc_good(word) && word[143:141] == KIND_RESTART) begin
          kind = word[140] ? SLOT_FLAGGED : SLOT_RESTART;
        end
      end

      // Once our restart is complete, slots alternate RESTART and CONTROL until the link is synchronized
      if (kind >= 0) begin
        if (kind == SLOT_FLAGGED && slot_count[link] > 0 && slot_last[link] == SLOT_FLAGGED) begin
          bench_error($sformatf("tx link %0d: flagged RESTART words in slots %0d and %0d in a row (%0.1f and %0.1f ns)",
                                link, slot_count[link], slot_count[link] + 1, slot_last_ns[link], $realtime));
        end
        slot_count[link]++;
        slot_last[link] = kind;
        slot_last_ns[link] = $realtime;
        if (slot_kinds[link].size() < SLOTS_KEPT) begin
          slot_kinds[link].push_back(kind);
          slot_ns[link].push_back($realtime);
        end
      end
    end
  end

  // REGISTER CHECKS
  task automatic check_link_status(int link, int state, string what);
    logic [31:0] value;
    int          offset;
    int          sum_age;
    int          sum_position;
    bit          age_ok;
    bit          position_ok;
    read_reg(link, REG_LINK_STATUS, value);
    if (value[1:0] != 2'(state) || value[6:5] != 2'b00) begin
      bench_error($sformatf("%s: LINK_STATUS of link %0d is %h, expected state %0d and no side in reset", what,
                            link, value, state));
    end
    if (state != 3) begin
      return;
    end
    if (!value[4]) begin
      bench_error($sformatf("%s: LINK_STATUS of link %0d is %h, deskew not locked", what, link, value));
    end
    // Offsets read either as the age of the lane's index-0 word or as its place from the oldest. Either way
    // they must undo the lane skew exactly.
    age_ok = 1'b1;
    position_ok = 1'b1;
    sum_age = int'(value[9:8]) + int'(u_far.skew[link][0]);
    sum_position = int'(value[9:8]) - int'(u_far.skew[link][0]);
    for (int lane = 1; lane < 8; lane++) begin
      offset = value[2*lane+8 +: 2];
      if (offset + int'(u_far.skew[link][lane]) != sum_age) begin
        age_ok = 1'b0;
      end
      if (offset - int'(u_far.skew[link][lane]) != sum_position) begin
        position_ok = 1'b0;
      end
    end
    if (!age_ok && !position_ok) begin
      bench_error($sformatf("%s: lane offsets of link %0d are %h for lane skews %0d %0d %0d %0d %0d %0d %0d %0d",
                            what, link, value[23:8], u_far.skew[link][0], u_far.skew[link][1],
                            u_far.skew[link][2], u_far.skew[link][3], u_far.skew[link][4], u_far.skew[link][5],
                            u_far.skew[link][6], u_far.skew[link][7]));
    end
  endtask

  task automatic check_reset_values();
    logic [31:0] value;
    expect_reg(TOP, REG_ID, 32'h5D2D_0001, "reset values");
    expect_reg(TOP, REG_LINK_MASK, 32'hF, "reset values");
    expect_reg(TOP, REG_RESEND_TIMEOUT, 32'd128, "reset values");
    expect_reg(TOP, REG_STORE_ERRORS, 32'd0, "reset values");
    expect_reg(TOP, 8'h3F, 32'h0, "unlisted register");
    for (int link = 0; link < 4; link++) begin
      expect_reg(link, REG_LINK_CTRL, 32'h1, "reset values");
      expect_reg(link, REG_CTRL_TIMEOUT, 32'd256, "reset values");
      expect_reg(link, REG_CRC_LIMIT, 32'h0400_0004, "reset values");
      expect_reg(link, REG_ACK_TIMEOUT, 32'd1024, "reset values");
      expect_reg(link, REG_CRC_ERRORS, 32'd0, "reset values");
      expect_reg(link, REG_DOWN_COUNT, 32'd0, "reset values");
      expect_reg(link, 8'h1F, 32'h0, "unlisted register");
      check_link_status(link, 3, "after bring-up");
    end
    for (int target = 5; target < 8; target++) begin
      read_reg(target, REG_ID, value);
    end
    read_reg(TOP, REG_STATUS, value);
    if (value[4:0] != 5'h0F || value[11:8] != 4'hF) begin
      bench_error($sformatf("after bring-up: STATUS is %h, expected every link up and synchronized", value));
    end
  endtask

  task automatic check_status_links(logic [3:0] up, string what);
    logic [31:0] value;
    read_reg(TOP, REG_STATUS, value);
    if (value[3:0] != up || value[4]) begin
      bench_error($sformatf("%s: STATUS is %h, expected links %b up and no restart in progress", what, value, up));
    end
  endtask

  task automatic read_down_counts(output int counts [4]);
    logic [31:0] value;
    for (int link = 0; link < 4; link++) begin
      read_reg(link, REG_DOWN_COUNT, value);
      counts[link] = int'(value[15:0]);
    end
  endtask

  task automatic check_counters(string what);
    logic [31:0] value;
    expect_reg(TOP, REG_STORE_ERRORS, 32'd0, what);
    read_reg(TOP, REG_FLITS_IN, value);
    if (longint'(value) != u_mesh.flits_in - flits_in_base) begin
      bench_error($sformatf("%s: FLITS_IN is %0d, %0d data flits were accepted", what, value,
                            u_mesh.flits_in - flits_in_base));
    end
    read_reg(TOP, REG_FLITS_OUT, value);
    if (longint'(value) != u_mesh.flits_out - flits_out_base) begin
      bench_error($sformatf("%s: FLITS_OUT is %0d, %0d data flits were delivered", what, value,
                            u_mesh.flits_out - flits_out_base));
    end
  endtask

  // Counts of the dut restart from 0 at its core reset.
  longint flits_in_base = 0;
  longint flits_out_base = 0;

  // fin_ready falls once the synchronized reset acts and rises 2 cycles after it ends. With the two-stage
  // synchronizer that is edge 3 after the pin falls, and edge 4 after it rises; one edge of slack either way.
  task automatic core_reset_mid_traffic(real length_cycles);
    int edges;
    fork
      pulse_core_reset(length_cycles);
      begin
        edges = 0;
        while (fin_ready && edges < 6) begin
          @(posedge core_clk);
          edges++;
          #0.1;
        end
        if (fin_ready) begin
          bench_error($sformatf("fin_ready still high %0d edges after core_rst_n fell", edges));
        end
      end
    join
    flits_in_base = u_mesh.flits_in;
    flits_out_base = u_mesh.flits_out;
    fork
      begin
        edges = 0;
        while (!fin_ready && edges < 8) begin
          @(posedge core_clk);
          edges++;
          #0.1;
        end
        if (edges < 3 || edges > 5) begin
          bench_error($sformatf("fin_ready rose at edge %0d after core_rst_n rose, expected edge 4", edges));
        end
      end
    join_none
  endtask

  // WATCHDOG
  longint watchdog_cycles = 60000;

  initial begin
    cycles(10);
    while (u_mesh.cycle < watchdog_cycles) begin
      cycles(100);
      if (error_count > error_limit) begin
        $display("NOTE stopping after %0d errors", error_count);
        finish_run();
      end
    end
    bench_error($sformatf("watchdog: test %s still running after %0d core cycles", test_name, watchdog_cycles));
    finish_run();
  end

  // TESTS
  `include "sandpoint_tb_tests.svh"

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    u_far.trace = $test$plusargs("trace");
    ingress_board = new("ingress to far die");
    egress_board = new("far die to egress");
    #0.01;
    rng = new(seed);
    u_far.seed_random(seed + 101);
    u_mesh.seed_random(seed + 202);
    u_far.core_ns = core_ns;
    $display("NOTE test %s, seed %0d, core period %0.3f ns", test_name, seed, core_ns);
    case (test_name)
      "workload": test_workload();
      "oneway": test_oneway();
      "crc": test_crc();
      "credits": test_credits();
      "duplicate": test_duplicate();
      "reset_alone": test_reset_alone();
      "reset_sweep": test_reset_sweep();
      "reset_together": test_reset_together();
      "clock_stop_reset": test_clock_stop_reset();
      "far_reset": test_far_reset();
      "restart": test_restart();
      "restart_ack": test_restart_ack();
      "link_fail": test_link_fail();
      "link_ctrl": test_link_ctrl();
      "latency": test_latency();
      default: bench_error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
