// FAR DIE CORE RESET
// The far die loses everything it held. The dut drops its in-flight flits when the RESTART arrives and counts
// them in LOST_FLITS, so every flit still on its way in either direction may be lost.
task automatic far_reset(real length_ns);
  disturb(4'hF);
  ingress_board.mark_lossable();
  egress_board.mark_lossable();
  u_far.in_reset = 1'b1;
  u_far.clear_state();
  #(length_ns);
  u_far.clear_state();
  u_far.in_reset = 1'b0;
  for (int link = 0; link < 4; link++) begin
    u_far.link_down_ns[link] = $realtime;
  end
endtask

task automatic moderate_latencies();
  set_latency(0, 2, 6);
  set_latency(1, 4, 7);
  set_latency(2, 3, 9);
  set_latency(3, 5, 8);
endtask

// WORKLOAD
// Full rate both ways over all 16 destinations, unequal latencies and skews, link 2 failed after bring-up, so
// the remap is uneven (22, 21 and 21 buckets) and three links carry everything. The rates are measured over
// 4000 core cycles that start 1200 cycles after link 2 fails, once its flits have been sent again.
task automatic test_workload();
  int          ingress_rate;
  int          egress_rate;
  real         window_start;
  real         window_end;
  int          down_counts [4];
  logic [31:0] value;
  watchdog_cycles = 14000;
  set_skews();
  set_latency(0, 1, 6);
  set_latency(1, 6, 9);
  set_latency(2, 3, 8);
  set_latency(3, 11, 13);
  start_up();
  check_reset_values();

  set_traffic(1000, 1000);
  cycles(300);
  disturb(4'b0100);
  u_far.kill[2] = 1'b1;
  cycles(1200);
  if (u_far.state[2] == LINK_UP) begin
    bench_error("workload: link 2 still up at the far die after it was killed");
  end

  window_start = $realtime;
  measure(4000, ingress_rate, egress_rate);
  window_end = $realtime;
  $display("FIGURE window_start_ns %0d", int'(window_start));
  $display("FIGURE window_end_ns %0d", int'(window_end));
  $display("FIGURE ingress_per_kcycle %0d", ingress_rate);
  $display("FIGURE egress_per_kcycle %0d", egress_rate);
  if (ingress_rate < 1000) begin
    bench_error($sformatf("workload: %0d ingress flits per 1000 cycles with link 2 down, 1000 needed",
                          ingress_rate));
  end
  if (egress_rate < 1000) begin
    bench_error($sformatf("workload: %0d egress flits per 1000 cycles with link 2 down, 1000 needed",
                          egress_rate));
  end

  drain(3000, "workload");
  check_counters("workload");
  check_status_links(4'b1011, "workload");
  read_down_counts(down_counts);
  if (down_counts[0] != 0 || down_counts[1] != 0 || down_counts[3] != 0 || down_counts[2] == 0) begin
    bench_error($sformatf("workload: DOWN_COUNT %0d %0d %0d %0d, only link 2 should have gone down",
                          down_counts[0], down_counts[1], down_counts[2], down_counts[3]));
  end
  read_reg(TOP, REG_RESENDS, value);
  $display("NOTE workload: RESENDS %0d, far die resends %0d", value, u_far.resends);
endtask

// ONE-WAY TRAFFIC AND ONE DESTINATION
task automatic test_oneway();
  int          ingress_rate;
  int          egress_rate;
  logic [31:0] words_before [4];
  logic [31:0] words_after;
  logic [7:0]  sent_before [4];
  int          missing;
  int          downs_before [4];
  int          downs_after [4];
  watchdog_cycles = 16000;
  set_skews();
  moderate_latencies();
  start_up();
  read_down_counts(downs_before);

  set_traffic(1000, 0);
  cycles(500);
  for (int link = 0; link < 4; link++) begin
    read_reg(link, REG_WORDS_RECEIVED, words_before[link]);
    sent_before[link] = u_far.sent_count[link];
  end
  measure(2000, ingress_rate, egress_rate);
  $display("FIGURE oneway_ingress_per_kcycle %0d", ingress_rate);

  // Words counted by the dut against words sent by the far die, to within the words in flight on the link and
  // the few sent while a read was answered. The far die counts modulo 256, far more than that.
  for (int link = 0; link < 4; link++) begin
    read_reg(link, REG_WORDS_RECEIVED, words_after);
    missing = int'(8'(8'(u_far.sent_count[link] - sent_before[link]) - 8'(words_after - words_before[link])));
    if (missing >= 128) begin
      missing -= 256;
    end
    if (missing < -4 || missing > 24) begin
      bench_error($sformatf("oneway: WORDS_RECEIVED of link %0d rose by %0d, %0d fewer than words sent (mod 256)",
                            link, words_after - words_before[link], missing));
    end
  end
  if (ingress_rate < 1000) begin
    bench_error($sformatf("oneway: %0d ingress flits per 1000 cycles with nothing coming back", ingress_rate));
  end

  set_traffic(0, 1000);
  cycles(500);
  measure(2000, ingress_rate, egress_rate);
  $display("FIGURE oneway_egress_per_kcycle %0d", egress_rate);
  if (egress_rate < 1000) begin
    bench_error($sformatf("oneway: %0d egress flits per 1000 cycles with nothing going out", egress_rate));
  end

  set_traffic(0, 0);
  cycles(300);
  u_mesh.set_dest_mask(16'h0020);
  set_traffic(1000, 0);
  cycles(500);
  measure(2000, ingress_rate, egress_rate);
  $display("FIGURE one_dest_per_kcycle %0d", ingress_rate);

  set_traffic(0, 0);
  cycles(300);
  u_mesh.set_dest_mask(16'hFFFF);
  u_far.dest_mask = 16'h0200;
  set_traffic(0, 1000);
  cycles(500);
  measure(2000, ingress_rate, egress_rate);
  $display("FIGURE one_dest_egress_per_kcycle %0d", egress_rate);
  u_far.dest_mask = 16'hFFFF;

  drain(3000, "oneway");
  check_counters("oneway");
  check_clean("oneway", 1'b0);
  read_down_counts(downs_after);
  for (int link = 0; link < 4; link++) begin
    if (downs_after[link] != downs_before[link]) begin
      bench_error($sformatf("oneway: link %0d went down %0d times", link, downs_after[link] - downs_before[link]));
    end
  end

  watchdog_cycles += 12000;
  latency_sweep();
endtask

// IN-ORDER LATENCY
// The far die sends one flit at a time, on every link to every destination, each the next in order for its
// destination. The next flit follows only once the last one has left fout and its pointer is back at the far
// die, so no flit waits at the merge or for an egress credit, and the far die sends no copy. The fout monitor
// checks each flit against LATENCY_BOUND.
task automatic latency_sweep();
  int waited;
  int seq;
  set_traffic(0, 0);
  waited = 0;
  while (egress_board.outstanding() > 0 && waited < 2000) begin
    cycles(10);
    waited += 10;
  end
  cycles(100);
  rxc_seen_ns.delete();
  for (int link = 0; link < 4; link++) begin
    pin_flits[link].delete();
  end
  latency_count = 0;
  latency_max = 0;
  latency_sum = 0;
  rxc_watch = 1'b1;

  for (int link = 0; link < 4; link++) begin
    for (int dest = 0; dest < 16; dest++) begin
      seq = u_far.tag_flit(dest);
      u_far.force_send(link, dest, 8'(seq), 1'b0);
      waited = 0;
      while ((egress_board.outstanding_dest(dest) > 0 || u_far.acked_seq[dest] != u_far.next_seq[dest]) &&
             waited < 600) begin
        cycles(1);
        waited++;
      end
      if (egress_board.outstanding_dest(dest) > 0) begin
        bench_error($sformatf("latency: flit for dest %0d sent on link %0d not at fout after %0d cycles", dest,
                              link, waited));
      end
      cycles(4);
    end
  end

  rxc_watch = 1'b0;
  if (latency_count != 64) begin
    bench_error($sformatf("latency: %0d of 64 flits timed from rxc to fout", latency_count));
  end
  $display("NOTE latency: %0d flits, mean %0.2f core cycles from rxc to fout", latency_count,
           latency_count > 0 ? real'(latency_sum) / latency_count : 0.0);
  $display("FIGURE inorder_latency_cycles %0d", latency_max);
endtask

task automatic test_latency();
  watchdog_cycles = 16000;
  set_skews();
  moderate_latencies();
  start_up();
  latency_sweep();
  drain(3000, "latency");
  check_counters("latency");
  check_clean("latency", 1'b0);
endtask

// RESEND ON A STALLED POINTER
// One flit to each idle destination is lost on its way to the far die. Each destination's pointer then
// stands with the flit in flight, so the dut must send the copy RESEND_TIMEOUT cycles after the flit, give or
// take the difference between the two paths to the far die. The flits are 8 cycles apart, so the copies never
// queue behind each other.
localparam int RESEND_SLACK = 25;             // cycles after the timeout allowed for the copy

task automatic stall_resend(int timeout);
  int  waited;
  bit  pending;
  real lag;
  u_far.lose_dests = 16'hFFFF;
  for (int d = 0; d < 16; d++) begin
    u_far.watch_copy_ns[d] = -1.0;
    u_mesh.data_queue.push_back(data_flit(4'(d), ingress_board.take_serial(d), ORIGIN_MESH, rng.bits128()));
    cycles(8);
  end
  waited = 0;
  do begin
    cycles(4);
    waited += 4;
    pending = u_far.lose_dests != 16'h0;
    for (int d = 0; d < 16; d++) begin
      if (u_far.watch_copy_ns[d] < 0.0) begin
        pending = 1'b1;
      end
    end
  end while (pending && waited < timeout + 600);
  for (int d = 0; d < 16; d++) begin
    if (u_far.lose_dests[d]) begin
      bench_error($sformatf("stall resend: no flit for dest %0d reached the far die", d));
    end else if (u_far.watch_copy_ns[d] < 0.0) begin
      bench_error($sformatf("stall resend: no copy of dest %0d seq %0d %0d cycles after its loss, RESEND_TIMEOUT %0d",
                            d, u_far.watch_seq[d], waited, timeout));
    end else begin
      lag = (u_far.watch_copy_ns[d] - u_far.watch_lost_ns[d]) / core_ns;
      if (lag < real'(timeout - 3) || lag > real'(timeout + RESEND_SLACK)) begin
        bench_error($sformatf("stall resend: copy of dest %0d %0.1f cycles after the lost flit, RESEND_TIMEOUT %0d",
                              d, lag, timeout));
      end
    end
  end
  u_far.lose_dests = 16'h0;
  cycles(200);
endtask

task automatic stall_resends();
  logic [31:0] resends_before;
  read_reg(TOP, REG_RESENDS, resends_before);
  stall_resend(128);
  write_reg(TOP, REG_RESEND_TIMEOUT, 32'd112);
  expect_reg(TOP, REG_RESEND_TIMEOUT, 32'd112, "stall resend");
  u_far.dut_resend_timeout = 112;
  stall_resend(112);
  write_reg(TOP, REG_RESEND_TIMEOUT, 32'd128);
  u_far.dut_resend_timeout = 128;
  expect_reg(TOP, REG_RESENDS, resends_before + 32, "32 stalled pointers");
endtask

// SINGLE-BIT ERRORS
// Errors on link 1 in both directions, at most one per direction in 420 cycles, well under CRC_LIMIT, so the link
// stays up and every lost word is recovered by a resend. Then four errors at once take link 3 down.
task automatic test_crc();
  logic [31:0] value;
  logic [31:0] crc_base;
  logic [31:0] resends_base;
  longint      flips_base;
  longint      data_flips_base;
  int          downs_before [4];
  int          downs_after [4];
  watchdog_cycles = 18000;
  set_skews();
  moderate_latencies();
  start_up();
  set_traffic(0, 1000);
  cycles(200);
  stall_resends();
  set_traffic(1000, 1000);
  cycles(300);
  read_down_counts(downs_before);
  read_reg(1, REG_CRC_ERRORS, crc_base);
  read_reg(TOP, REG_RESENDS, resends_base);
  flips_base = u_far.flips_done_out[1];
  data_flips_base = u_far.data_flips_in[1];

  for (int round = 0; round < 12; round++) begin
    u_far.flip_data_only = round % 3 != 2;
    u_far.flips_out[1] = 1;
    u_far.flips_in[1] = 1;
    cycles(420);
  end
  u_far.flip_data_only = 1'b1;
  cycles(600);

  read_reg(1, REG_CRC_ERRORS, value);
  if (longint'(value - crc_base) != u_far.flips_done_out[1] - flips_base) begin
    bench_error($sformatf("crc: CRC_ERRORS of link 1 rose by %0d, %0d errors were injected", value - crc_base,
                          u_far.flips_done_out[1] - flips_base));
  end
  read_reg(TOP, REG_RESENDS, value);
  if (longint'(value - resends_base) < u_far.data_flips_in[1] - data_flips_base) begin
    bench_error($sformatf("crc: RESENDS rose by %0d, but %0d DATA words from the dut were corrupted",
                          value - resends_base, u_far.data_flips_in[1] - data_flips_base));
  end
  read_down_counts(downs_after);
  if (downs_after[1] != downs_before[1]) begin
    bench_error($sformatf("crc: link 1 went down %0d times under single-bit errors",
                          downs_after[1] - downs_before[1]));
  end
  $display("NOTE crc: %0d errors into the dut, %0d out of it (%0d on DATA words), RESENDS +%0d",
           u_far.flips_done_out[1] - flips_base, u_far.flips_done_in[1], u_far.data_flips_in[1] - data_flips_base,
           value - resends_base);

  read_reg(3, REG_CRC_ERRORS, crc_base);
  disturb(4'b1000);
  u_far.flip_data_only = 1'b0;
  u_far.flips_out[3] = 4;
  cycles(100);
  u_far.flip_data_only = 1'b1;
  recover(4000, "crc limit");
  read_reg(3, REG_CRC_ERRORS, value);
  if (value - crc_base != 4) begin
    bench_error($sformatf("crc: CRC_ERRORS of link 3 rose by %0d for 4 errors", value - crc_base));
  end
  read_reg(3, REG_LINK_STATUS, value);
  if (value[1:0] != 2'd3 || value[3:2] != 2'd2) begin
    bench_error($sformatf("crc: LINK_STATUS of link 3 is %h after the CRC limit, expected UP with cause 2", value));
  end
  read_down_counts(downs_after);
  if (downs_after[3] != downs_before[3] + 1) begin
    bench_error($sformatf("crc: link 3 went down %0d times for one burst of errors",
                          downs_after[3] - downs_before[3]));
  end

  drain(3000, "crc");
  check_counters("crc");
endtask

// EGRESS CREDITS
task automatic test_credits();
  int ingress_rate;
  int egress_rate;
  int waited;
  watchdog_cycles = 20000;
  set_skews();
  moderate_latencies();
  start_up();
  set_traffic(1000, 1000);

  u_mesh.drain = DRAIN_BURSTS;
  cycles(4000);
  u_mesh.drain = DRAIN_FULL;
  cycles(200);

  // credit pulses while fout_ready is low must be ignored
  u_mesh.pulse_in_reset = 1'b1;
  u_mesh.own_reset_pulse(30);
  u_mesh.pulse_in_reset = 1'b0;
  cycles(500);

  // Egress stalled while link 0 alone brings flits, so that bank 0 fills, then released with arrivals still
  // coming on link 0: the bank is read in back-to-back cycles while its write queue fills.
  set_traffic(0, 0);
  waited = 0;
  while (egress_board.outstanding() > 0 && waited < 2000) begin
    cycles(10);
    waited += 10;
  end
  u_far.data_links = 4'b0001;
  u_mesh.drain = DRAIN_HOLD;
  set_traffic(0, 1000);
  waited = 0;
  while (u_far.live_entries() < 250 && waited < 2500) begin
    cycles(10);
    waited += 10;
  end
  $display("NOTE credits: %0d far die flits waiting in the dut after %0d cycles of stalled egress",
           u_far.live_entries(), waited);
  u_mesh.drain = DRAIN_FULL;
  measure(250, ingress_rate, egress_rate);
  $display("FIGURE bank_burst_per_kcycle %0d", egress_rate);
  cycles(500);
  u_far.data_links = 4'hF;

  drain(4000, "credits");
  check_counters("credits");
  check_clean("credits", 1'b1);
endtask

// DUPLICATES
// The far die sends a flit on one link and resent copies on the other three, around the time the original is
// picked. The rx clocks drift apart by up to 600 ppm, so over the trials the copies land on every core edge
// near the pick. Each trial is followed by more than a window of flits for the same destination, so a slot set
// again by a late copy would be delivered in place of a new flit.
task automatic follow_up(int dest, int count);
  int unsigned target;
  int          waited;
  target = egress_board.serial[dest] + count;
  u_far.dest_mask[dest] = 1'b1;
  waited = 0;
  while (egress_board.serial[dest] < target && waited < 2000) begin
    cycles(4);
    waited += 4;
  end
  u_far.dest_mask[dest] = 1'b0;
endtask

task automatic wait_delivered(int dest);
  int waited;
  waited = 0;
  while (egress_board.outstanding_dest(dest) > 0 && waited < 1000) begin
    cycles(2);
    waited += 2;
  end
endtask

task automatic test_duplicate();
  int          dest;
  int          first;
  int          seq;
  int          seq_next;
  real         offset;
  logic [31:0] dropped;
  watchdog_cycles = 24000;
  set_skews();
  for (int link = 0; link < 4; link++) begin
    set_latency(link, 2, 6);
  end
  start_up();
  u_far.dest_mask = 16'hFF00;
  set_traffic(500, 500);
  cycles(200);

  for (int trial = 0; trial < 60; trial++) begin
    dest = trial % 8;
    first = trial % 4;
    wait_delivered(dest);
    offset = -2.0 + (trial % 10) * 0.45 + (trial / 10) * 0.07;
    seq = u_far.tag_flit(dest);
    if (offset < 0.0) begin
      u_far.force_send((first + 1) % 4, dest, 8'(seq), 1'b1);
      #(-offset);
      u_far.force_send(first, dest, 8'(seq), 1'b0);
      #0.9;
      u_far.force_send((first + 2) % 4, dest, 8'(seq), 1'b1);
      #1.0;
      u_far.force_send((first + 3) % 4, dest, 8'(seq), 1'b1);
    end else begin
      u_far.force_send(first, dest, 8'(seq), 1'b0);
      #(offset);
      u_far.force_send((first + 1) % 4, dest, 8'(seq), 1'b1);
      #0.9;
      u_far.force_send((first + 2) % 4, dest, 8'(seq), 1'b1);
      #1.0;
      u_far.force_send((first + 3) % 4, dest, 8'(seq), 1'b1);
    end
    follow_up(dest, 18);
  end

  // One flit marked in two banks before its turn: the lower bank is read and both slots are cleared.
  for (int trial = 0; trial < 8; trial++) begin
    dest = trial;
    wait_delivered(dest);
    seq = u_far.tag_flit(dest);
    seq_next = u_far.tag_flit(dest);
    u_far.force_send(trial % 4, dest, 8'(seq_next), 1'b0);
    u_far.force_send((trial + 1) % 4, dest, 8'(seq_next), 1'b1);
    #25.0;
    u_far.force_send((trial + 2) % 4, dest, 8'(seq), 1'b0);
    follow_up(dest, 18);
  end

  drain(3000, "duplicate");
  check_counters("duplicate");
  check_clean("duplicate", 1'b1);
  read_reg(TOP, REG_WORDS_DROPPED, dropped);
  $display("NOTE duplicate: WORDS_DROPPED %0d", dropped);
  if (dropped == 0) begin
    bench_error("duplicate: WORDS_DROPPED is 0, though copies were sent well after their originals");
  end
endtask

// EACH RESET ALONE IN MID-TRAFFIC
task automatic check_causes(logic [3:0] mask, string what);
  logic [31:0] value;
  for (int link = 0; link < 4; link++) begin
    if (mask[link]) begin
      read_reg(link, REG_LINK_STATUS, value);
      if (value[1:0] != 2'd3 || value[3:2] != 2'd0) begin
        bench_error($sformatf("%s: LINK_STATUS of link %0d is %h, expected UP with cause 0", what, link, value));
      end
    end
  end
endtask

task automatic test_reset_alone();
  int    downs_before [4];
  int    downs_after [4];
  string what;
  watchdog_cycles = 20000;
  set_skews();
  moderate_latencies();
  start_up();
  set_traffic(1000, 1000);

  for (int kind = 0; kind < 6; kind++) begin
    cycles(300);
    if (kind < 5) begin
      read_down_counts(downs_before);
      cycles(50);
    end
    if (kind == 0) begin
      what = "tx reset";
      disturb(4'hF);
      pulse_tx_reset(24);
      access_after_reset(1'b0);
      recover(4000, what);
    end else if (kind < 5) begin
      what = $sformatf("rx reset of link %0d", kind - 1);
      disturb(4'(1 << (kind - 1)));
      pulse_rx_reset(kind - 1, 24);
      access_after_reset(1'b0);
      recover(4000, what);
    end else begin
      what = "core reset";
      disturb(4'hF);
      core_reset_mid_traffic(48);
      access_after_reset(1'b1);
      recover(5000, what);
    end
    cycles(200);
    read_down_counts(downs_after);
    for (int link = 0; link < 4; link++) begin
      int expected;
      expected = kind == 5 ? 0 : kind == 0 || kind == link + 1 ? downs_before[link] + 1 : downs_before[link];
      if (downs_after[link] != expected) begin
        bench_error($sformatf("%s: DOWN_COUNT of link %0d is %0d, expected %0d", what, link, downs_after[link],
                              expected));
      end
    end
    if (kind < 5) begin
      check_causes(kind == 0 ? 4'hF : 4'(1 << (kind - 1)), what);
    end
    $display("NOTE %s done at %0.1f ns", what, $realtime);
  end

  drain(4000, "reset_alone");
  check_counters("reset_alone");
  if (egress_board.lost > u_far.lost_flits) begin
    bench_error($sformatf("reset_alone: %0d far die flits lost, the far die counted %0d", egress_board.lost,
                          u_far.lost_flits));
  end
endtask

// RESETS AT MINIMUM LENGTH, ALONE
// Each reset starts at a random point of the traffic and is then stepped 0.41 ns further from an edge of a clock
// of another domain per step, so the 36 steps cover about six rx cycles and 15 core cycles of every crossing.
task automatic test_reset_sweep();
  int kind;
  watchdog_cycles = 30000;
  set_skews();
  moderate_latencies();
  start_up();
  set_traffic(1000, 1000);

  for (int step = 0; step < 36; step++) begin
    kind = step % 6;
    cycles(40 + rng.below(360));
    if (kind == 5) begin
      @(posedge rx_clk[step % 4]);
    end else begin
      @(posedge core_clk);
    end
    #(step * 0.41);
    if (kind == 0) begin
      disturb(4'hF);
      pulse_tx_reset(8);
    end else if (kind < 5) begin
      disturb(4'(1 << (kind - 1)));
      pulse_rx_reset(kind - 1, 8);
    end else begin
      disturb(4'hF);
      core_reset_mid_traffic(16);
    end
    access_after_reset(kind == 5);
    if (step % 3 == 2) begin
      recover(5000, $sformatf("sweep step %0d", step));
    end
  end
  recover(6000, "end of sweep");
  cycles(300);

  drain(5000, "reset_sweep");
  check_counters("reset_sweep");
  if (egress_board.lost > u_far.lost_flits) begin
    bench_error($sformatf("reset_sweep: %0d far die flits lost, the far die counted %0d", egress_board.lost,
                          u_far.lost_flits));
  end

  // then all six together
  watchdog_cycles += 30000;
  together_sweep();
endtask

// RESETS AT MINIMUM LENGTH, TOGETHER
// All six resets start together, with the core reset shifted by up to 2.1 ns, from a sweep of 24 phases.
task automatic together_sweep();
  real shift;
  set_traffic(1000, 1000);

  for (int step = 0; step < 24; step++) begin
    cycles(40 + rng.below(360));
    @(posedge core_clk);
    #(step * 0.59);
    shift = (step % 4) * 0.7;
    disturb(4'hF);
    fork
      begin
        #(shift);
        core_reset_mid_traffic(16);
      end
      pulse_tx_reset(8);
      pulse_rx_reset(0, 8);
      pulse_rx_reset(1, 8);
      pulse_rx_reset(2, 8);
      pulse_rx_reset(3, 8);
    join
    access_after_reset(1'b1);
    if (step % 2 == 1) begin
      recover(6000, $sformatf("together step %0d", step));
    end
  end
  recover(6000, "end of sweep");
  cycles(300);

  drain(5000, "reset_together");
  check_counters("reset_together");
  if (egress_board.lost > u_far.lost_flits) begin
    bench_error($sformatf("reset_together: %0d far die flits lost, the far die counted %0d", egress_board.lost,
                          u_far.lost_flits));
  end
endtask

task automatic test_reset_together();
  watchdog_cycles = 30000;
  set_skews();
  moderate_latencies();
  start_up();
  together_sweep();
endtask

// RESETS WHILE THE CORE CLOCK IS STOPPED
// The core clock stops, a tx reset or the rx reset of one link begins and ends while it stands, and the core
// clock then runs again. Each affected link must still go down once, with link_up low by the third core edge
// after the restart, retrain and lose or repeat no flit. The gaps and the reset length are drawn for each round:
// 1 to 4 cycles of the reset's clock from the stop to the reset, 8 to 11 cycles of reset, and 2 to 8 cycles
// from its end to the restart. Two rounds in three reset the rx side of one link, the links taking turns in a
// seeded order, and every third round resets the tx side.
//
// Before an rx reset the far die holds back its words on that link until WORDS_RECEIVED has been read, so that
// no word can reach rxc between the read and the stop. It sends again just early enough for its first word to
// reach the RX buffer after the stop. The buffer is flushed by the reset, so WORDS_RECEIVED must read the same
// after the restart, and a word delivered again from the buffer would raise it.
localparam int STOP_ROUNDS = 24;

// Posted on the first edge after the restart, the read is offered at the next falling edge and taken at fin on
// edge 2. The top answers a STATUS read with link_up as the partition drove it one edge after the read was taken,
// because the packet waits an edge in the ingress buffer and is decoded at the next while link_up passes the
// top's port register. The answer therefore shows link_up after edge 3.
task automatic status_at_restart(output logic [31:0] value, input string what);
  logic [7:0] tag;
  int         waited;
  if (u_mesh.cfg_credits == 0 || u_mesh.cfg_queue.size() > 0) begin
    bench_error($sformatf("%s: the mesh stop cannot offer the STATUS read at the restart", what));
  end
  tag = u_mesh.post_cfg(TOP, 1'b0, REG_STATUS, '0);
  repeat (2) @(negedge core_clk);
  #0.01;
  if (u_mesh.cfg_queue.size() > 0) begin
    bench_error($sformatf("%s: the STATUS read was not taken at fin on the second edge after the restart", what));
  end
  waited = 0;
  while (!u_mesh.cfg_done[tag] && waited < 200) begin
    cycles(1);
    waited++;
  end
  if (!u_mesh.cfg_done[tag]) begin
    bench_error($sformatf("%s: no response to the STATUS read posted at the restart", what));
  end
  value = u_mesh.cfg_data[tag];
endtask

task automatic clock_stop_round(bit tx_side, int link);
  string       what;
  logic [3:0]  affected;
  int          start_cycles;
  int          reset_cycles;
  int          run_cycles;
  int          downs_before [4];
  int          downs_after [4];
  logic [31:0] words_before;
  logic [31:0] words_after;
  logic [31:0] status;
  real         far_lead_ns;
  affected = tx_side ? 4'hF : 4'(1 << link);
  what = tx_side ? "clock stop, tx reset" : $sformatf("clock stop, rx reset of link %0d", link);
  start_cycles = 1 + rng.below(4);
  reset_cycles = 8 + rng.below(4);
  run_cycles = 2 + rng.below(7);

  cycles(150 + rng.below(250));
  read_down_counts(downs_before);
  disturb(affected);

  // The far die starts again one pipe and lane skew ahead of the stop, so that its first word is whole at the
  // pins about when the clock stops and is written into the RX buffer only after that.
  if (!tx_side) begin
    u_far.silent[link] = 1'b1;
    cycles(60);
    read_reg(link, REG_WORDS_RECEIVED, words_before);
    cycles(rng.below(12));
    u_far.silent[link] = 1'b0;
    far_lead_ns = (u_far.latency_out[link] + u_far.largest_skew(link)) * rx_ns(link) - 1.5 * core_ns;
    #(far_lead_ns > 0.0 ? far_lead_ns : 0.0);
  end

  // stop, reset, restart
  stop_core_clock();
  if (tx_side) begin
    repeat (start_cycles) @(posedge tx_clk);
    #0.3;
    pulse_tx_reset(reset_cycles);
    repeat (run_cycles) @(posedge tx_clk);
  end else begin
    repeat (start_cycles) @(posedge rx_clk[link]);
    #0.3;
    pulse_rx_reset(link, reset_cycles);
    repeat (run_cycles) @(posedge rx_clk[link]);
  end
  run_core_clock();
  status_at_restart(status, what);
  if (status[3:0] != ~affected) begin
    bench_error($sformatf("%s: link_up is %b at the third core edge after the restart, expected %b", what,
                          status[3:0], ~affected));
  end
  if (!tx_side) begin
    read_reg(link, REG_WORDS_RECEIVED, words_after);
    if (words_after != words_before) begin
      bench_error($sformatf("%s: WORDS_RECEIVED of link %0d went from %0d to %0d across the stop, %s", what,
                            link, words_before, words_after, "though the reset flushed every word not yet on rxc"));
    end
  end

  recover(4000, what);
  cycles(200);
  read_down_counts(downs_after);
  for (int other = 0; other < 4; other++) begin
    if (downs_after[other] != downs_before[other] + int'(affected[other])) begin
      bench_error($sformatf("%s: DOWN_COUNT of link %0d went from %0d to %0d", what, other, downs_before[other],
                            downs_after[other]));
    end
  end
  check_causes(affected, what);
  $display("NOTE %s: %0d cycles to the reset, %0d of reset, %0d to the restart, done at %0.1f ns", what,
           start_cycles, reset_cycles, run_cycles, $realtime);
endtask

task automatic test_clock_stop_reset();
  int     order [4];
  int     pick;
  int     swap;
  int     rx_rounds;
  longint restarts;
  watchdog_cycles = 45000;
  set_skews();
  moderate_latencies();
  start_up();
  restarts = u_far.restarts;
  set_traffic(1000, 1000);

  for (int link = 0; link < 4; link++) begin
    order[link] = link;
  end
  for (int link = 3; link > 0; link--) begin
    pick = rng.below(link + 1);
    swap = order[link];
    order[link] = order[pick];
    order[pick] = swap;
  end
  rx_rounds = 0;
  for (int round = 0; round < STOP_ROUNDS; round++) begin
    if (round % 3 == 2) begin
      clock_stop_round(1'b1, 0);
    end else begin
      clock_stop_round(1'b0, order[rx_rounds % 4]);
      rx_rounds++;
    end
  end

  drain(4000, "clock_stop_reset");
  check_counters("clock_stop_reset");
  expect_reg(TOP, REG_LOST_FLITS, 32'd0, "clock_stop_reset");
  if (u_far.restarts != restarts || egress_board.lost != 0 || ingress_board.lost != 0) begin
    bench_error($sformatf("clock_stop_reset: %0d far die restarts, %0d flits lost to the dut and %0d from it",
                          u_far.restarts - restarts, egress_board.lost, ingress_board.lost));
  end
endtask

// FAR DIE CORE RESET
task automatic test_far_reset();
  logic [31:0] lost_before;
  logic [31:0] lost_after;
  logic [31:0] lost_later;
  longint      skipped;
  watchdog_cycles = 26000;
  set_skews();
  moderate_latencies();
  start_up();
  set_traffic(1000, 1000);
  cycles(400);

  read_reg(TOP, REG_LOST_FLITS, lost_before);
  skipped = ingress_board.lost;
  far_reset(30.0);
  recover(5000, "far die reset");
  cycles(300);
  drain(4000, "far die reset");
  read_reg(TOP, REG_LOST_FLITS, lost_after);
  if (ingress_board.lost - skipped > longint'(lost_after - lost_before)) begin
    bench_error($sformatf("far_reset: %0d flits lost on the way to the far die, LOST_FLITS rose by %0d",
                          ingress_board.lost - skipped, lost_after - lost_before));
  end
  check_status_links(4'hF, "far die reset");

  // Link 3 made slow, so that the far die's RESTART arrives on it long after the exchange finished on the others
  disturb(4'b1000);
  u_far.kill[3] = 1'b1;
  cycles(400);
  set_latency(3, 22, 24);
  u_far.kill[3] = 1'b0;
  recover(5000, "slow link 3");
  set_traffic(1000, 1000);
  cycles(400);
  read_reg(TOP, REG_LOST_FLITS, lost_before);
  skipped = ingress_board.lost;
  far_reset(30.0);
  recover(6000, "far die reset with a slow link");
  cycles(1500);
  read_reg(TOP, REG_LOST_FLITS, lost_after);
  cycles(1500);
  read_reg(TOP, REG_LOST_FLITS, lost_later);
  if (lost_later != lost_after) begin
    bench_error($sformatf("far_reset: LOST_FLITS moved from %0d to %0d long after the restart", lost_after,
                          lost_later));
  end
  drain(4000, "far die reset with a slow link");
  if (ingress_board.lost - skipped > longint'(lost_later - lost_before)) begin
    bench_error($sformatf("far_reset: %0d flits lost on the way to the far die, LOST_FLITS rose by %0d",
                          ingress_board.lost - skipped, lost_later - lost_before));
  end
  check_status_links(4'hF, "far die reset with a slow link");
  check_counters("far_reset");

  late_restart_sweep();
  drain(4000, "late RESTART");
  check_counters("late RESTART");

  held_at_sprayer();
  drain(3000, "held at the sprayer");
  check_counters("held at the sprayer");
endtask

// LATE UNFLAGGED RESTART FROM THE FAR DIE
// Link 3 is slow from the far die to the dut and the others fast. Its far end comes up well before the dut's
// end, and its first RESTART, still unflagged, reaches the dut only after a CONTROL word on a fast link has
// ended the dut's hold. The dut must act on the far die's restart once. Every flit of the dut is acknowledged
// before each far die reset and new flits are offered only once every link is down, so that action drops
// nothing and LOST_FLITS must not move at all: a second action would drop the flits sent since the hold ended.
// Each step gives link 3 another latency, within the specification's range of link latencies.
task automatic wait_status_down(int timeout, string what);
  logic [31:0] value;
  int          waited;
  waited = 0;
  do begin
    cycles(10);
    waited += 10;
    read_reg(TOP, REG_STATUS, value);
  end while (value[3:0] != 4'h0 && waited < timeout);
  if (value[3:0] != 4'h0) begin
    bench_error($sformatf("%s: STATUS is %h %0d cycles after every link was taken down", what, value, waited));
  end
endtask

task automatic late_restart_sweep();
  logic [31:0] lost_before;
  logic [31:0] lost_after;
  longint      late_before;
  late_before = u_far.late_restarts;
  for (int step = 0; step < 6; step++) begin
    set_traffic(0, 1000);
    wait_taken(2000, "before the far die reset");
    read_reg(TOP, REG_LOST_FLITS, lost_before);
    for (int link = 0; link < 3; link++) begin
      set_latency(link, 2, 6);
    end
    set_latency(3, 12 + 2 * step, 6);
    far_reset(30.0 + 0.7 * step);
    wait_status_down(1500, "late RESTART");
    set_traffic(1000, 1000);
    recover(6000, $sformatf("far die reset, link 3 latency %0d words", 12 + 2 * step));
    cycles(600);
    read_reg(TOP, REG_LOST_FLITS, lost_after);
    if (lost_after != lost_before) begin
      bench_error($sformatf("late RESTART: LOST_FLITS moved from %0d to %0d with no flit in flight at the reset",
                            lost_before, lost_after));
    end
  end
  $display("NOTE late RESTART: %0d unflagged RESTART words reached the dut after its hold ended",
           u_far.late_restarts - late_before);
  if (u_far.late_restarts == late_before) begin
    bench_error("late RESTART: no unflagged RESTART reached the dut after its hold ended, the case was not made");
  end
endtask

// FLITS HELD AT THE SPRAYER
// A flit takes its sequence at the tagger and then waits at the sprayer until a usable link has a credit. Two
// destinations first leave their flit of sequence 5 in the in-flight store, then the far die restarts, and a new
// flit takes sequence 5 again and waits at the sprayer for longer than RESEND_TIMEOUT: once with every link
// masked and once with every link down. A resend that read the entry before the new flit was written would send
// the old flit, which the far die now expects as sequence 5. A first far die reset starts both destinations at 0.
localparam int HELD_SEQ = 5;
localparam int HELD_MASKED = 9;
localparam int HELD_DOWN = 12;

task automatic send_flits(int dest, int count);
  for (int i = 0; i < count; i++) begin
    u_mesh.data_queue.push_back(data_flit(4'(dest), ingress_board.take_serial(dest), ORIGIN_MESH, rng.bits128()));
  end
endtask

// The far die's next CONTROL words then carry the pointers back, one spacing and both pipes later
task automatic wait_taken(int timeout, string what);
  int waited;
  waited = 0;
  while ((u_mesh.data_queue.size() > 0 || ingress_board.outstanding() > 0) && waited < timeout) begin
    cycles(4);
    waited += 4;
  end
  if (u_mesh.data_queue.size() > 0 || ingress_board.outstanding() > 0) begin
    bench_error($sformatf("%s: %0d flits not delivered to the far die after %0d cycles, first %s", what,
                          ingress_board.outstanding() + u_mesh.data_queue.size(), waited,
                          ingress_board.first_outstanding()));
  end
  cycles(150);
endtask

function automatic longint far_data_heard();
  return u_far.data_heard[0] + u_far.data_heard[1] + u_far.data_heard[2] + u_far.data_heard[3];
endfunction

task automatic held_at_sprayer();
  longint heard_before;
  set_traffic(0, 0);
  far_reset(30.0);
  recover(5000, "far die reset for the held flits");
  send_flits(HELD_MASKED, HELD_SEQ + 1);
  send_flits(HELD_DOWN, HELD_SEQ + 1);
  wait_taken(2000, "held flits, before the restart");
  far_reset(30.0);
  recover(5000, "far die reset before the held flits");
  send_flits(HELD_MASKED, HELD_SEQ);
  send_flits(HELD_DOWN, HELD_SEQ);
  wait_taken(2000, "held flits, after the restart");

  // every link masked, CONTROL words still flowing
  set_link_mask(4'h0);
  heard_before = far_data_heard();
  u_far.held_ns[HELD_MASKED] = $realtime;
  send_flits(HELD_MASKED, 1);
  cycles(u_far.dut_resend_timeout + 100);
  if (far_data_heard() != heard_before) begin
    bench_error($sformatf("held flit: %0d DATA words from the dut with every link masked",
                          far_data_heard() - heard_before));
  end
  set_link_mask(4'hF);
  wait_taken(2000, "held with every link masked");
  $display("NOTE held flit: %0d resent copies at the far die after every link was masked", u_far.copies);
  u_far.held_ns[HELD_MASKED] = -1.0;

  // every link down
  disturb(4'hF);
  for (int link = 0; link < 4; link++) begin
    u_far.kill[link] = 1'b1;
  end
  wait_status_down(1500, "held flit");
  u_far.held_ns[HELD_DOWN] = $realtime;
  send_flits(HELD_DOWN, 1);
  cycles(u_far.dut_resend_timeout + 100);
  for (int link = 0; link < 4; link++) begin
    u_far.kill[link] = 1'b0;
  end
  recover(5000, "held with every link down");
  wait_taken(2000, "held with every link down");
  $display("NOTE held flit: %0d resent copies at the far die after every link was down", u_far.copies);
  u_far.held_ns[HELD_DOWN] = -1.0;
endtask

// DUT CORE RESET CASES
task automatic test_restart();
  longint restarts;
  int     waited;
  watchdog_cycles = 40000;
  set_skews();
  set_latency(0, 1, 6);
  set_latency(1, 3, 6);
  set_latency(2, 2, 7);
  set_latency(3, 22, 24);
  start_up();

  // Forwarded clock of link 2 stopped while it brings flits of low sequence, then a core reset. The far die
  // sends no data until link 2 runs again, so the expected sequences stay at 0 and an old word of link 2 that
  // came out after the restart would be in the window and delivered.
  set_traffic(1000, 1000);
  cycles(120);
  disturb(4'hF);
  rx_clock_run[2] = 1'b0;
  u_far.data_permille = 0;
  cycles(400);
  disturb(4'hF);
  core_reset_mid_traffic(20);
  access_after_reset(1'b1);
  recover_links(4'b1011, 6000, "core reset with rx_clk2 stopped");
  cycles(300);
  rx_clock_run[2] = 1'b1;
  recover(6000, "rx_clk2 running again");
  cycles(300);
  u_far.data_permille = 1000;
  cycles(400);

  // Core reset with link 3 slow: the far die, which did not reset, sends CONTROL words with its old pointers as
  // soon as each link is up, so they reach the dut before the exchange; the RESTART on link 3 comes late.
  restarts = u_far.restarts;
  disturb(4'hF);
  core_reset_mid_traffic(20);
  access_after_reset(1'b1);
  recover(6000, "core reset with a slow link");
  cycles(1500);
  if (u_far.restarts != restarts + 1) begin
    bench_error($sformatf("restart: the far die restarted its flows %0d times for one core reset",
                          u_far.restarts - restarts));
  end

  stale_word_sweep(20, 6);
  stale_word_sweep(15, 8);
  set_traffic(1000, 1000);

  // Core reset with the mesh stop running and egress credits in bursts: both directions must resynchronize.
  u_mesh.drain = DRAIN_BURSTS;
  cycles(300);
  disturb(4'hF);
  core_reset_mid_traffic(20);
  access_after_reset(1'b1);
  recover(6000, "core reset with the mesh stop running");
  cycles(500);
  u_mesh.drain = DRAIN_FULL;

  drain(5000, "restart");
  check_counters("restart");
  if (egress_board.lost > u_far.lost_flits) begin
    bench_error($sformatf("restart: %0d far die flits lost, the far die counted %0d", egress_board.lost,
                          u_far.lost_flits));
  end
  waited = 0;
  while ((u_mesh.data_credits != 8 || u_mesh.cfg_credits != 2) && waited < 100) begin
    cycles(1);
    waited++;
  end
  if (u_mesh.data_credits != 8 || u_mesh.cfg_credits != 2) begin
    bench_error($sformatf("restart: the mesh stop holds %0d data and %0d configuration credits when idle",
                          u_mesh.data_credits, u_mesh.cfg_credits));
  end
  if (u_mesh.granted + u_mesh.to_grant + u_mesh.occupancy != u_mesh.capacity) begin
    bench_error($sformatf("restart: %0d egress credits granted, %0d to grant and %0d flits held, for a buffer of %0d",
                          u_mesh.granted, u_mesh.to_grant, u_mesh.occupancy, u_mesh.capacity));
  end

  // the slow links of the cases above would put the aimed slot several slots after the RESTART_ACK's release
  watchdog_cycles += 26000;
  disturb(4'hF);
  for (int link = 0; link < 4; link++) begin
    u_far.kill[link] = 1'b1;
  end
  cycles(400);
  moderate_latencies();
  for (int link = 0; link < 4; link++) begin
    u_far.kill[link] = 1'b0;
  end
  recover(5000, "moderate latencies");
  restart_ack_sweep();
  drain(5000, "RESTART_ACK sweep");
  check_counters("RESTART_ACK sweep");
endtask

// COMPLETING RESTART_ACK AGAINST A CONTROL SLOT
// After each core reset the far die holds back its RESTART_ACKs, so every link comes up unsynchronized and sends
// RESTART in each control slot, one every 36 cycles. The hold ends first on link 3, at a time aimed at the cycle
// in which link 2 chooses the kind of an even slot, and that RESTART_ACK completes our restart. A RESTART chosen
// in that cycle is followed by another, so its flag must come from the state it was chosen in. Links 0 to 2 get
// their RESTART_ACKs three slots later, and the tx monitor checks that no two flagged RESTART words follow each
// other. A first pass steps the release through one control interval. The far die launches on link 3's word
// clock, so a step lands up to 3 cycles from its aim, and a second pass stays at the edge between slots chosen
// before and after the RESTART_ACK.
localparam int SLOT_CYCLES = 36;
localparam int SWEEP_STEPS = 12;
localparam int DWELL_STEPS = 12;

typedef enum int {
  ACK_EARLY,                                  // the aimed slot is a CONTROL word
  ACK_LATE,                                   // an unflagged RESTART
  ACK_SAME,                                   // a flagged RESTART
  ACK_MISSED
} ack_outcome_t;

function automatic bit far_up_since(real since);
  for (int link = 0; link < 4; link++) begin
    if (u_far.state[link] != LINK_UP || u_far.up_since_ns[link] < since) begin
      return 1'b0;
    end
  end
  return 1'b1;
endfunction

task automatic restart_ack_step(real offset_cycles, output ack_outcome_t outcome);
  int  waited;
  int  base;
  int  target;
  int  slots_before [3];
  real choice_ns;
  real release_ns;
  real pipe_ns;
  disturb(4'hF);
  u_far.hold_acks = 4'hF;
  core_reset_mid_traffic(16);

  // The far die's ends time out on the training words and come up again. From then on its CONTROL timeout is
  // raised, so that it outlasts the RESTART words that the held RESTART_ACKs leave on every link.
  waited = 0;
  while (!far_up_since(u_far.dut_reset_ns) && waited < 3000) begin
    cycles(1);
    waited++;
  end
  u_far.ctrl_timeout = 1024;
  while ((u_far.pending_acks[3] == 0 || slot_count[2] < 2) && waited < 3000) begin
    cycles(1);
    waited++;
  end
  outcome = ACK_MISSED;
  if (u_far.pending_acks[3] == 0 || slot_count[2] < 2) begin
    bench_error($sformatf("RESTART_ACK sweep: link 2 sent %0d slots and link 3 owes %0d RESTART_ACKs %0d cycles %s",
                          slot_count[2], u_far.pending_acks[3], waited, "after the core reset"));
  end else begin
    // A slot's word reaches the pins 3 core and about 3.5 tx cycles after its kind is chosen, and is sampled
    // half a tx cycle later. The RESTART_ACK reaches rxc half an rx cycle after its launch, which waits for the
    // next word of link 3, then through the pipe, the lane skew, 4 rx cycles and about 4 core cycles.
    base = slot_count[2] - slot_count[2] % 2;
    choice_ns = slot_ns[2][base - 1] - 3.0 * core_ns - 4.0 * tx_ns;
    pipe_ns = rx_ns(3) + (u_far.latency_out[3] + u_far.largest_skew(3) + 4) * rx_ns(3) + 4.0 * core_ns;
    target = base + 2;
    release_ns = choice_ns + 2 * SLOT_CYCLES * core_ns - pipe_ns + offset_cycles * core_ns;
    while (release_ns < $realtime + 2.0 * core_ns) begin
      target += 2;
      release_ns += 2 * SLOT_CYCLES * core_ns;
    end
    #(release_ns - $realtime);
    u_far.hold_acks[3] = 1'b0;
    for (int link = 0; link < 3; link++) begin
      slots_before[link] = slot_count[link];
    end
    waited = 0;
    while ((slot_count[0] < slots_before[0] + 3 || slot_count[1] < slots_before[1] + 3 ||
            slot_count[2] < slots_before[2] + 3 || slot_count[2] < target) && waited < 400) begin
      cycles(1);
      waited++;
    end
    if (slot_count[2] < target || target > slot_kinds[2].size()) begin
      bench_error($sformatf("RESTART_ACK sweep: link 2 sent %0d slots, slot %0d aimed at", slot_count[2], target));
    end else begin
      case (slot_kinds[2][target - 1])
        SLOT_CONTROL: outcome = ACK_EARLY;
        SLOT_RESTART: outcome = ACK_LATE;
        default: outcome = ACK_SAME;
      endcase
    end
  end
  u_far.hold_acks = 4'h0;
  u_far.ctrl_timeout = 256;
  recover(5000, $sformatf("RESTART_ACK sweep at %0.1f cycles", offset_cycles));
endtask

task automatic restart_ack_sweep();
  ack_outcome_t outcome;
  real          offset;
  real          edge_offset;
  bit           edge_found;
  int           counts [2][4];
  bit           was_early;
  set_traffic(1000, 1000);
  for (int pass = 0; pass < 2; pass++) begin
    for (int kind = 0; kind < 4; kind++) begin
      counts[pass][kind] = 0;
    end
  end

  // one control interval in steps of 3 cycles
  was_early = 1'b0;
  edge_found = 1'b0;
  edge_offset = 0.0;
  for (int step = 0; step < SWEEP_STEPS; step++) begin
    offset = -18.0 + 3.0 * step;
    restart_ack_step(offset, outcome);
    counts[0][int'(outcome)]++;
    if (outcome == ACK_EARLY) begin
      was_early = 1'b1;
    end else if (outcome != ACK_MISSED && was_early && !edge_found) begin
      edge_found = 1'b1;
      edge_offset = outcome == ACK_SAME ? offset : offset - 1.5;
    end
  end

  // at the edge, one cycle later after each early RESTART_ACK and one earlier after each late one
  offset = edge_offset;
  for (int step = 0; step < DWELL_STEPS; step++) begin
    restart_ack_step(offset, outcome);
    counts[1][int'(outcome)]++;
    if (outcome == ACK_EARLY) begin
      offset += 1.0;
    end else if (outcome == ACK_LATE) begin
      offset -= 1.0;
    end
  end

  $display("NOTE RESTART_ACK sweep: early %0d, late %0d, same cycle %0d on link 2; at the edge %0d, %0d and %0d",
           counts[0][ACK_EARLY], counts[0][ACK_LATE], counts[0][ACK_SAME], counts[1][ACK_EARLY],
           counts[1][ACK_LATE], counts[1][ACK_SAME]);
  if (!edge_found || counts[1][ACK_EARLY] == 0 || counts[1][ACK_LATE] + counts[1][ACK_SAME] == 0) begin
    bench_error("RESTART_ACK sweep: link 2's slots were not seen chosen both before and after the RESTART_ACK");
  end
endtask

task automatic test_restart_ack();
  watchdog_cycles = 24000;
  set_skews();
  moderate_latencies();
  start_up();
  restart_ack_sweep();
  drain(5000, "RESTART_ACK sweep");
  check_counters("RESTART_ACK sweep");
endtask

// STALE WORDS AFTER OUR RESTART
// The far end of a slow link can come up before our RESTART reaches the far die, and our end only after the
// RESTART_ACK has come back on a fast link and completed our restart. A CONTROL word that the far die sends on
// that link in between carries the pointers of the old session and must be dropped at the dut. To make the far
// ends come up first, the far die takes its ends down before each core reset of the dut, so that they train on
// the dut's first training words, and a TX reset then holds the dut's ends in DOWN while the far ends wait in
// PROBE. Link 3 is slow towards the dut (about 82 cycles one way), links 0 to 2 are fast both ways, and each
// step gives link 3 another latency back, which moves its far end's bring-up across our RESTART. The far die
// sends CONTROL every 2 words on link 3. To make a stale pointer visible, one destination leaves 1 flit
// acknowledged in the old session, its first flit of the new session is lost on the way, and it alone then
// sends at full rate. A pointer of 1 taken from the old session would free the lost flit's entry, so the flit
// would never be sent again and the dut's window would move past the far die's. The second timing (a shorter
// TX reset, link 3 slower from the dut to the far die) has the dut's ends of links 0 to 2 synchronized before
// their far ends, whose RESTART the dut has not yet answered, and a flit sent then is dropped at the far die.
task automatic stale_word_sweep(int hold_default, int slow_in_default);
  longint stale_before;
  int     dest;
  int     fast_out;
  int     fast_in;
  int     slow_out;
  int     slow_in;
  int     slow_step;
  int     lead;
  int     hold_at;
  int     hold;
  if (!$value$plusargs("stale_fast_out=%d", fast_out)) begin
    fast_out = 1;
  end
  if (!$value$plusargs("stale_fast_in=%d", fast_in)) begin
    fast_in = 6;
  end
  if (!$value$plusargs("stale_slow_out=%d", slow_out)) begin
    slow_out = 22;
  end
  if (!$value$plusargs("stale_slow_in=%d", slow_in)) begin
    slow_in = slow_in_default;
  end
  if (!$value$plusargs("stale_step=%d", slow_step)) begin
    slow_step = 1;
  end
  if (!$value$plusargs("stale_lead=%d", lead)) begin
    lead = 150;
  end
  if (!$value$plusargs("stale_hold_at=%d", hold_at)) begin
    hold_at = 60;
  end
  if (!$value$plusargs("stale_hold=%d", hold)) begin
    hold = hold_default;
  end
  stale_before = u_far.stale_words;
  disturb(4'hF);
  for (int link = 0; link < 4; link++) begin
    u_far.kill[link] = 1'b1;
  end
  cycles(400);
  for (int link = 0; link < 3; link++) begin
    set_latency(link, fast_out, fast_in);
  end
  set_latency(3, slow_out, slow_in);
  u_far.control_every[3] = 2;
  for (int link = 0; link < 4; link++) begin
    u_far.kill[link] = 1'b0;
  end
  recover(5000, "link 3 slow towards the dut");
  for (int step = 0; step < 8; step++) begin
    dest = 2 + step;
    set_traffic(0, 0);
    send_flits(dest, 1);
    wait_taken(2000, "stale words, old session");
    u_mesh.set_dest_mask(16'(1 << dest));
    disturb(4'hF);
    for (int link = 0; link < 4; link++) begin
      u_far.kill[link] = 1'b1;
    end
    cycles(4);
    set_latency(3, slow_out, slow_in + slow_step * step);
    for (int link = 0; link < 4; link++) begin
      u_far.go_down(link, 0);
      u_far.kill[link] = 1'b0;
    end
    cycles(lead);
    core_reset_mid_traffic(20 + step);
    u_far.lose_dests[dest] = 1'b1;
    set_traffic(1000, 0);
    if (hold > 0) begin
      cycles(hold_at);
      pulse_tx_reset(hold);
    end
    recover(6000, $sformatf("stale words, step %0d", step));
    cycles(400);
    if (u_far.lose_dests[dest]) begin
      bench_error($sformatf("stale words: no flit for dest %0d reached the far die after the restart", dest));
      u_far.lose_dests[dest] = 1'b0;
    end
    set_traffic(0, 0);
    wait_taken(2000, $sformatf("stale words, step %0d", step));
    u_mesh.set_dest_mask(16'hFFFF);
  end
  u_far.control_every[3] = 15;
  $display("NOTE stale words: %0d DATA or CONTROL words sent before the far die acted reached the dut after %s",
           u_far.stale_words - stale_before, "its restart was complete");
  if (u_far.stale_words == stale_before) begin
    bench_error("stale words: no word from before the far die acted reached the dut late, the case was not made");
  end
endtask

// FAILED LINKS AND CONFIGURATION ACCESS
task automatic test_link_fail();
  int          downs_before [4];
  int          downs_after [4];
  longint      far_downs;
  logic [7:0]  count_offset;
  longint      data_before;
  logic [31:0] value;
  watchdog_cycles = 26000;
  set_skews();
  moderate_latencies();
  start_up();
  set_traffic(1000, 1000);
  cycles(300);

  // Link 1 fails, is repaired and must then stay up. The far die counts the words from the dut from 0 again
  // at the bring-up, as the top does, while the partition's count of words sent runs on from before. The two
  // counts then differ by a constant, so no CONTROL word settles the words outstanding, and ACK_TIMEOUT is
  // lowered to 200 cycles through full traffic, silence in both directions and one-way traffic.
  read_down_counts(downs_before);
  far_downs = u_far.down_count[1];
  disturb(4'b0010);
  u_far.kill[1] = 1'b1;
  cycles(1500);
  u_far.count_restart[1] = 1'b1;
  u_far.kill[1] = 1'b0;
  recover(4000, "link 1 repaired");
  write_reg(1, REG_ACK_TIMEOUT, 32'd200);
  cycles(1000);
  set_traffic(0, 0);
  cycles(1000);
  set_traffic(1000, 0);
  cycles(600);
  set_traffic(0, 1000);
  cycles(600);
  set_traffic(1000, 1000);
  count_offset = 8'(u_far.dut_words[1] - u_far.rx_count[1]);
  $display("NOTE link_fail: link 1 up again, the far die's count of its words %0d behind the words it received %s",
           count_offset, "since start-up");
  if (count_offset == 0) begin
    bench_error("link_fail: the far die's count of words on link 1 did not start again, the case was not made");
  end
  write_reg(1, REG_ACK_TIMEOUT, 32'd1024);
  u_far.count_restart[1] = 1'b0;
  cycles(300);
  read_down_counts(downs_after);
  for (int link = 0; link < 4; link++) begin
    if (downs_after[link] != downs_before[link] + (link == 1 ? 1 : 0)) begin
      bench_error($sformatf("link_fail: DOWN_COUNT of link %0d went from %0d to %0d", link, downs_before[link],
                            downs_after[link]));
    end
  end
  if (u_far.down_count[1] != far_downs + 1) begin
    bench_error($sformatf("link_fail: link 1 left UP %0d times at the far die", u_far.down_count[1] - far_downs));
  end
  check_link_status(1, 3, "link 1 repaired");

  // a masked link stays up and carries CONTROL words but no data
  set_link_mask(4'hD);
  cycles(200);
  data_before = u_far.data_heard[1];
  cycles(1500);
  if (u_far.data_heard[1] != data_before) begin
    bench_error($sformatf("link_fail: %0d DATA words on link 1 while LINK_MASK excludes it",
                          u_far.data_heard[1] - data_before));
  end
  if (!u_far.link_ready(1)) begin
    bench_error("link_fail: masked link 1 is not up with CONTROL words flowing");
  end
  set_link_mask(4'hF);
  cycles(200);

  // every link down: the registers stay reachable while data flits wait
  disturb(4'hF);
  for (int link = 0; link < 4; link++) begin
    u_far.kill[link] = 1'b1;
  end
  cycles(600);
  read_reg(TOP, REG_STATUS, value);
  if (value[3:0] != 4'h0) begin
    bench_error($sformatf("link_fail: STATUS is %h with every link killed", value));
  end
  expect_reg(TOP, REG_ID, 32'h5D2D_0001, "every link down");
  write_reg(TOP, REG_RESEND_TIMEOUT, 32'd200);
  expect_reg(TOP, REG_RESEND_TIMEOUT, 32'd200, "every link down");
  write_reg(TOP, REG_RESEND_TIMEOUT, 32'd128);
  for (int link = 0; link < 4; link++) begin
    write_reg(link, REG_CTRL_TIMEOUT, 32'd300);
    expect_reg(link, REG_CTRL_TIMEOUT, 32'd300, "every link down");
    write_reg(link, REG_CTRL_TIMEOUT, 32'd256);
    read_reg(link, REG_LINK_STATUS, value);
    if (value[1:0] == 2'd3) begin
      bench_error($sformatf("link_fail: LINK_STATUS of link %0d is %h with the link killed", link, value));
    end
  end
  for (int target = 5; target < 8; target++) begin
    read_reg(target, REG_ID, value);
  end
  for (int link = 0; link < 4; link++) begin
    u_far.kill[link] = 1'b0;
  end
  recover(5000, "every link repaired");
  cycles(300);

  // during a restart, with a write of a value other than the reset value as the last access to every target
  for (int link = 0; link < 4; link++) begin
    write_reg(link, REG_CTRL_TIMEOUT, 32'd300);
  end
  write_reg(TOP, REG_RESEND_TIMEOUT, 32'd200);
  disturb(4'hF);
  core_reset_mid_traffic(20);
  while (!fin_ready) begin
    cycles(1);
  end
  read_reg(TOP, REG_STATUS, value);
  if (!value[4] || value[11:8] != 4'h0) begin
    bench_error($sformatf("link_fail: STATUS is %h just after a core reset, expected a restart in progress", value));
  end
  expect_reg(TOP, REG_ID, 32'h5D2D_0001, "during a restart");
  recover(6000, "restart after a core reset");
  cycles(200);
  check_status_links(4'hF, "after the restart");
  for (int link = 0; link < 4; link++) begin
    expect_reg(link, REG_CTRL_TIMEOUT, 32'd256, "after the restart");
  end
  expect_reg(TOP, REG_RESEND_TIMEOUT, 32'd128, "after the restart");

  drain(4000, "link_fail");
  check_counters("link_fail");
endtask

// LINK CONTROL AND MONITOR
// Each way of taking a link down that the registers offer, and the cause that LINK_STATUS then keeps.
task automatic check_cause(int link, int cause, string what);
  logic [31:0] value;
  read_reg(link, REG_LINK_STATUS, value);
  if (value[1:0] != 2'd3 || value[3:2] != 2'(cause)) begin
    bench_error($sformatf("%s: LINK_STATUS of link %0d is %h, expected UP with cause %0d", what, link, value,
                          cause));
  end
endtask

task automatic wait_far_down(int link, int timeout);
  int waited;
  waited = 0;
  while (u_far.state[link] == LINK_UP && waited < timeout) begin
    cycles(4);
    waited += 4;
  end
endtask

// Training held at the far die: it sends locked training words and stays in TRAIN until a PROBE word from the
// dut shows that the dut left TRAIN on them.
task automatic start_up_held();
  fork
    begin
      int waited;
      u_far.train_hold = 4'hF;
      waited = 0;
      while (u_far.train_hold != 4'h0 && waited < 2500) begin
        cycles(1);
        waited++;
        for (int link = 0; link < 4; link++) begin
          if (u_far.probe_in_train[link]) begin
            u_far.train_hold[link] = 1'b0;
          end
        end
      end
      if (u_far.train_hold != 4'h0) begin
        bench_error($sformatf("held training: links %b did not leave TRAIN on locked training words",
                              u_far.train_hold));
        u_far.train_hold = 4'h0;
      end
    end
  join_none
  start_up();
endtask

// ACKNOWLEDGE STALL TIMING
// Links 0, 1 and 3 carry only CONTROL words. The far die freezes the count it returns on each at a value that the
// dut's count of words sent reaches only after many more words: 21 on link 0, 69 on link 3 and 128 on link 1.
// Words stay outstanding from the first frozen CONTROL word on, so each link must go down with cause 3
// ACK_TIMEOUT cycles after that word reaches the dut, plus the dut's own path delays. Five words after the
// freeze the sent count differs from the frozen one only in bit 4 on link 0 and in bit 6 on link 3, so a
// compare that misreads such a bit would settle the words there and show as a late link-down.
localparam int ACK_STALL_TIMEOUT = 400;
localparam int ACK_STALL_SLACK = 60;          // dut's paths from the frozen word to its training words

task automatic ack_stall_timing();
  logic [3:0] links;
  int         waited;
  bit         pending;
  real        lag;
  links = 4'b1011;
  set_link_mask(4'b0100);
  cycles(300);
  for (int link = 0; link < 4; link++) begin
    if (links[link]) begin
      write_reg(link, REG_ACK_TIMEOUT, 32'(ACK_STALL_TIMEOUT));
    end
  end
  disturb(links);
  u_far.freeze_add = '{21, 128, 0, 5};
  u_far.freeze_flip = '{8'h00, 8'h00, 8'h00, 8'h40};
  for (int link = 0; link < 4; link++) begin
    if (links[link]) begin
      u_far.control_every[link] = 4;
      u_far.dut_down_ns[link] = -1.0;
      u_far.freeze_ns[link] = -1.0;
      u_far.freeze_arm[link] = 1'b1;
    end
  end
  waited = 0;
  do begin
    cycles(4);
    waited += 4;
    pending = 1'b0;
    for (int link = 0; link < 4; link++) begin
      if (links[link] && u_far.dut_down_ns[link] < 0.0) begin
        pending = 1'b1;
      end
    end
  end while (pending && waited < ACK_STALL_TIMEOUT + 1000);
  for (int link = 0; link < 4; link++) begin
    if (!links[link]) begin
      continue;
    end
    u_far.freeze_count[link] = 1'b0;
    u_far.freeze_arm[link] = 1'b0;
    u_far.control_every[link] = 15;
    if (u_far.freeze_ns[link] < 0.0 || u_far.dut_down_ns[link] < 0.0) begin
      bench_error($sformatf("acknowledge stall: link %0d not down %0d cycles after the count froze", link, waited));
      continue;
    end
    lag = (u_far.dut_down_ns[link] - u_far.freeze_ns[link] -
           (u_far.latency_out[link] + u_far.latency_in[link]) * 2.5) / core_ns;
    $display("NOTE acknowledge stall: link %0d down %0.1f cycles after the count froze, less the far die's pipes", link,
             lag);
    if (lag < real'(ACK_STALL_TIMEOUT) || lag > real'(ACK_STALL_TIMEOUT + ACK_STALL_SLACK)) begin
      bench_error($sformatf("acknowledge stall: link %0d down %0.1f cycles after the count froze, ACK_TIMEOUT %0d",
                            link, lag, ACK_STALL_TIMEOUT));
    end
  end
  recover_links(links, 4000, "acknowledge stall");
  for (int link = 0; link < 4; link++) begin
    if (links[link]) begin
      check_cause(link, 3, "acknowledge stall");
      write_reg(link, REG_ACK_TIMEOUT, 32'd1024);
    end
  end
  set_link_mask(4'hF);
endtask

task automatic test_link_ctrl();
  int          downs_before [4];
  int          downs_after [4];
  logic [31:0] value;
  logic [31:0] crc_base;
  watchdog_cycles = 30000;
  set_skews();
  moderate_latencies();
  start_up_held();
  set_traffic(600, 600);
  ack_stall_timing();
  cycles(200);
  read_down_counts(downs_before);

  // retrain written on link 0: down once with cause 0, then up again
  disturb(4'b0001);
  write_reg(0, REG_LINK_CTRL, 32'h3);
  expect_reg(0, REG_LINK_CTRL, 32'h1, "retrain");
  recover(4000, "retrain");
  check_cause(0, 0, "retrain");

  // enable cleared on link 3: down with cause 0 and kept down until it is set again
  disturb(4'b1000);
  write_reg(3, REG_LINK_CTRL, 32'h0);
  cycles(1500);
  read_reg(3, REG_LINK_STATUS, value);
  if (value[1:0] == 2'd3 || u_far.state[3] == LINK_UP) begin
    bench_error($sformatf("enable: link 3 is up with LINK_CTRL.enable clear (LINK_STATUS %h)", value));
  end
  check_status_links(4'b0111, "enable");
  write_reg(3, REG_LINK_CTRL, 32'h1);
  recover(4000, "enable");
  check_cause(3, 0, "enable");

  // CONTROL words withheld on link 1 with CTRL_TIMEOUT at 128: cause 1
  write_reg(1, REG_CTRL_TIMEOUT, 32'd128);
  expect_reg(1, REG_CTRL_TIMEOUT, 32'd128, "control timeout");
  disturb(4'b0010);
  u_far.hold_control[1] = 1'b1;
  wait_far_down(1, 2000);
  u_far.hold_control[1] = 1'b0;
  recover(4000, "control timeout");
  check_cause(1, 1, "control timeout");
  write_reg(1, REG_CTRL_TIMEOUT, 32'd256);

  // received count frozen on link 2 with ACK_TIMEOUT at 200: cause 3
  write_reg(2, REG_ACK_TIMEOUT, 32'd200);
  expect_reg(2, REG_ACK_TIMEOUT, 32'd200, "acknowledge timeout");
  disturb(4'b0100);
  u_far.frozen_count[2] = u_far.rx_count[2];
  u_far.freeze_count[2] = 1'b1;
  wait_far_down(2, 3000);
  u_far.freeze_count[2] = 1'b0;
  recover(4000, "acknowledge timeout");
  check_cause(2, 3, "acknowledge timeout");
  write_reg(2, REG_ACK_TIMEOUT, 32'd1024);

  // words of kind 6 and 7 with a good CRC are dropped and counted as CRC errors
  read_reg(0, REG_CRC_ERRORS, crc_base);
  u_far.odd_kinds[0] = 2;
  cycles(300);
  read_reg(0, REG_CRC_ERRORS, value);
  if (value - crc_base != 2) begin
    bench_error($sformatf("odd kinds: CRC_ERRORS of link 0 rose by %0d for one word of kind 6 and one of kind 7",
                          value - crc_base));
  end

  // CRC_LIMIT lowered to two errors: two single-bit errors on link 1 take it down with cause 2
  write_reg(1, REG_CRC_LIMIT, 32'h0400_0002);
  expect_reg(1, REG_CRC_LIMIT, 32'h0400_0002, "CRC limit");
  disturb(4'b0010);
  u_far.flip_data_only = 1'b0;
  u_far.flips_out[1] = 2;
  cycles(100);
  u_far.flip_data_only = 1'b1;
  recover(4000, "CRC limit");
  check_cause(1, 2, "CRC limit");
  write_reg(1, REG_CRC_LIMIT, 32'h0400_0004);

  read_down_counts(downs_after);
  for (int link = 0; link < 4; link++) begin
    if (downs_after[link] != downs_before[link] + (link == 1 ? 2 : 1)) begin
      bench_error($sformatf("link_ctrl: DOWN_COUNT of link %0d went from %0d to %0d", link, downs_before[link],
                            downs_after[link]));
    end
  end
  drain(4000, "link_ctrl");
  check_counters("link_ctrl");
endtask
