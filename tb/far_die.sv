// Model of the neighbor die at the far end of the four links.
module far_die (
  input  logic              tx_clk,
  input  logic [3:0]        fwd_clk,
  input  logic [3:0][159:0] from_dut,
  output logic [3:0][159:0] to_dut
);

  timeunit 1ns;
  timeprecision 1ps;

  import sandpoint_tb_pkg::*;

  typedef struct {
    int         dest;
    logic [7:0] seq;
  } resend_t;

  typedef struct {
    logic [159:0] word;
    bit           injected;            // made bad by the bench, not by the dut
  } wire_word_t;

  // SETTINGS, IN CORE CYCLES OF THIS DIE
  localparam int MARK_CYCLES = 64;           // after the hold ends, a link that comes up still gets peer_restart
  real         core_ns = 0.941;
  int unsigned ctrl_timeout = 256;
  int unsigned ack_timeout = 1024;
  int unsigned crc_count_limit = 4;
  int unsigned crc_window = 1024;
  int unsigned resend_timeout = 128;
  int unsigned down_cycles = 64;
  int unsigned control_every [4] = '{15, 15, 15, 15};  // words, 37.5 ns, inside the 40 cycles of the contract

  // One-way latency that the restart rules allow, from the txc port register of one die to the rxc port
  // register of the other
  localparam int ONE_WAY_MIN = 24;
  localparam int ONE_WAY_MAX = 84;

  // KNOBS
  int unsigned latency_out [4];              // words on the way to the dut
  int unsigned latency_in [4];               // words on the way back
  int unsigned skew [4][8];                  // lane delay in words, 0 to 3
  bit          kill [4];                     // zero words in both directions
  int unsigned flips_out [4];                // single-bit errors still to put on words to the dut
  int unsigned flips_in [4];                 // and on words from it
  bit          flip_data_only = 1'b1;
  bit          hold_control [4];             // IDLE in place of CONTROL words
  bit          freeze_count [4];             // CONTROL words repeat frozen_count
  logic [7:0]  frozen_count [4];
  int unsigned odd_kinds [4];                // words of kind 6 or 7 with a good CRC still to send
  int unsigned data_permille = 0;
  logic [15:0] dest_mask = 16'hFFFF;
  logic [3:0]  data_links = 4'hF;
  bit          in_reset = 1'b1;
  bit          dut_restart_expected = 1'b1;
  real         dut_reset_ns = 0.0;           // last core reset of the dut
  logic [3:0]  down_allowed = 4'hF;
  bit          dut_tx_garbage = 1'b1;        // the dut's TX side is in reset or just left it
  bit          trace = 1'b0;
  int unsigned dut_resend_timeout = 128;     // RESEND_TIMEOUT of the dut
  logic [3:0]  train_hold = 4'h0;            // stay in TRAIN, so the dut must leave it on our locked words
  logic [3:0]  silent = 4'h0;                // IDLE in place of every word in UP
  logic [15:0] lose_dests = '0;              // lose the next new DATA word from the dut for these destinations
  int          freeze_add [4];               // freeze the count at (words from the dut + add) ^ flip
  logic [7:0]  freeze_flip [4];
  bit          freeze_arm [4];               // at the next CONTROL from the dut
  bit          count_restart [4];            // count words from the dut from 0 at each bring-up, as the top does
  logic [3:0]  hold_acks = 4'h0;             // RESTART_ACKs owed on these links wait
  real         held_ns [16];                 // since then a flit for this destination waits at the sprayer
  real         core_stop_ns = -1.0e9;        // the dut's core clock last stopped
  real         core_run_ns = -1.0e9;         // and ran again, far ahead while it is stopped

  // LINK STATE
  link_state_t state [4];
  real         entered_ns [4];
  real         heard_ns [4];
  real         last_ctrl_ns [4];
  real         up_since_ns [4];
  real         ack_moved_ns [4];
  real         ctrl_heard_ns [4];
  real         cadence_ns [4];               // last CONTROL or RESTART from the dut
  real         last_cadence_ns [4];
  real         last_launch_ns [4];
  bit          locked [4];
  bit          heard [4];
  bit          peer_heard [4];
  bit          peer_locked [4];              // locked training word or PROBE heard in TRAIN
  int unsigned flagged_probes [4];
  logic [3:0]  train_index [4];
  int unsigned since_ctrl [4];
  bit          probe_in_train [4];
  real         link_down_ns [4];
  real         freeze_ns [4];                // first CONTROL with the frozen count
  real         dut_down_ns [4];              // first training or PROBE word from the dut in UP
  bit          cadence_valid [4];
  int unsigned busy_run [4];                 // words other than IDLE just before the current one
  real         crc_error_ns [4][$];
  logic [7:0]  sent_count [4];
  logic [7:0]  acked_count [4];
  logic [7:0]  rx_count [4];
  int unsigned pending_acks [4];
  bit          synced [4];
  bit          peer_restart [4];
  bit          restart_done;
  bit          data_held;                    // after acting on the dut's restart, until it is heard
  real         hold_end_ns;                  // the word that ended the hold arrived
  bit          restart_turn [4];             // the next slot of an unsynchronized link sends RESTART
  bit          last_training [4];
  logic [3:0]  last_train_index [4];

  // SENDER
  logic [7:0]   next_seq [16];
  logic [7:0]   acked_seq [16];
  real          acked_moved_ns [16];
  logic [127:0] store_flit [16][16];
  int           store_link [16][16];
  bit           store_queued [16][16];
  resend_t      resend_queue [$];
  int unsigned  round_robin;
  logic [159:0] forced [4][$];

  // DUT POINTERS AND RESENT COPIES
  logic [7:0]   ptr_last [4][16];
  bit           ptr_valid [4];
  real          flows_ns;                    // flows last cleared or restart completed
  real          report_ns [16][256];         // first CONTROL sent with expected[d] = s
  real          first_ns [16][256];          // first DATA word of (d, s) from the dut
  real          original_ns [16][256];       // and the first without the resend flag
  int           original_link [16][256];
  bit           first_resent [16][256];
  int           rx_link [16][256];           // link of its last arrival
  real          rx_ns [16][256];
  logic [7:0]   watch_seq [16];              // lost words whose resent copies are timed
  real          watch_lost_ns [16];
  real          watch_copy_ns [16];

  // COUNT FIELD OF THE DUT'S CONTROL WORDS
  typedef struct {
    real    ns;
    longint count;
  } count_mark_t;

  longint       wire_count [4];              // counted words put on the wire
  longint       wire_floor [4];
  count_mark_t  wire_log [4][$];
  bit           count_session [4];
  longint       count_unwrapped [4];
  logic [7:0]   count_last [4];
  real          count_last_ns [4];
  longint       offset_low [4];
  longint       offset_high [4];

  // RECEIVER
  logic [7:0]   expected [16];
  bit           slot_valid [16][16];
  logic [127:0] slot_flit [16][16];

  // COUNTERS
  longint       lost_flits;
  longint       resends;
  longint       restarts;
  longint       down_count [4];
  longint       flips_done_out [4];
  longint       flips_done_in [4];
  longint       data_flips_in [4];             // of those, on DATA words
  longint       data_heard [4];
  longint       copies;                        // DATA words with the resend flag from the dut
  longint       stall_resends;                 // own resends after a stalled pointer
  longint       dut_words [4];                 // DATA, CONTROL, RESTART and RESTART_ACK from the dut

  // RESTART RACES AT THE DUT'S PINS
  // Times are those at which a word leaves the pipe for the dut. The first word launched in an UP session
  // follows the flagged PROBE words, so it marks when the dut's end of the link comes up.
  real          session_ns;                    // this die's last reset
  real          traffic_wire_ns;               // first DATA or CONTROL since then: ends the dut's hold
  real          up_wire_ns [4];
  longint       late_restarts;                 // unflagged RESTART on a link whose dut end came up after that
  int unsigned  before_action [4];             // words in the pipe when this die acted on the dut's restart
  real          ack_wire_ns;                   // first RESTART_ACK after acting: completes the dut's restart
  longint       stale_words;                   // DATA or CONTROL sent before acting, on a link up after that

  // WIRE
  logic [159:0] out_pipe [4][$];
  real          out_launch_ns [4][$];        // launch time, or -1 outside UP
  wire_word_t   in_pipe [4][$];
  logic [159:0] history [4][4];

  bench_random  rng;

  initial begin
    rng = new(1);
    restart_done = 1'b0;
    round_robin = 0;
    lost_flits = 0;
    resends = 0;
    late_restarts = 0;
    stale_words = 0;
    ack_wire_ns = -1.0;
    restarts = 0;
    copies = 0;
    stall_resends = 0;
    for (int d = 0; d < 16; d++) begin
      watch_copy_ns[d] = 0.0;
      held_ns[d] = -1.0;
    end
    for (int link = 0; link < 4; link++) begin
      freeze_add[link] = 0;
      freeze_flip[link] = '0;
      freeze_arm[link] = 1'b0;
      freeze_ns[link] = -1.0;
      probe_in_train[link] = 1'b0;
      link_down_ns[link] = -1.0e9;
      wire_count[link] = 0;
      wire_floor[link] = 0;
      before_action[link] = 0;
      up_wire_ns[link] = -1.0;
      dut_words[link] = 0;
      latency_out[link] = 2;
      latency_in[link] = 6;
      count_restart[link] = 1'b0;
      for (int lane = 0; lane < 8; lane++) begin
        skew[link][lane] = 0;
      end
      kill[link] = 1'b0;
      hold_control[link] = 1'b0;
      freeze_count[link] = 1'b0;
      frozen_count[link] = '0;
      odd_kinds[link] = 0;
      flips_out[link] = 0;
      flips_in[link] = 0;
      down_count[link] = 0;
      flips_done_out[link] = 0;
      flips_done_in[link] = 0;
      data_flips_in[link] = 0;
      data_heard[link] = 0;
      up_since_ns[link] = 0.0;
      for (int age = 0; age < 4; age++) begin
        history[link][age] = '0;
      end
    end
    clear_state();
  end

  for (genvar link = 0; link < 4; link++) begin : g_link
    logic [159:0] word_out = '0;

    assign to_dut[link] = word_out;

    always @(negedge fwd_clk[link]) begin
      word_out <= launch(link);
    end
  end

  always @(negedge tx_clk) begin
    for (int link = 0; link < 4; link++) begin
      receive(link, from_dut[link]);
    end
  end

  // STATE
  function automatic void clear_link(int link);
    state[link] = LINK_DOWN;
    entered_ns[link] = $realtime;
    heard_ns[link] = $realtime;
    last_ctrl_ns[link] = $realtime;
    ack_moved_ns[link] = $realtime;
    ctrl_heard_ns[link] = -1.0e9;
    cadence_ns[link] = $realtime;
    locked[link] = 1'b0;
    heard[link] = 1'b0;
    peer_heard[link] = 1'b0;
    peer_locked[link] = 1'b0;
    flagged_probes[link] = 0;
    train_index[link] = '0;
    since_ctrl[link] = 0;
    crc_error_ns[link].delete();
    pending_acks[link] = 0;
    synced[link] = 1'b0;
    peer_restart[link] = 1'b0;
    restart_turn[link] = 1'b1;
    last_training[link] = 1'b0;
    forced[link].delete();
    cadence_valid[link] = 1'b0;
    busy_run[link] = 0;
    count_session[link] = 1'b0;
    ptr_valid[link] = 1'b0;
    probe_in_train[link] = 1'b0;
  endfunction

  function automatic void clear_flows();
    for (int d = 0; d < 16; d++) begin
      next_seq[d] = '0;
      acked_seq[d] = '0;
      expected[d] = '0;
      acked_moved_ns[d] = $realtime;
      for (int s = 0; s < 16; s++) begin
        slot_valid[d][s] = 1'b0;
        store_queued[d][s] = 1'b0;
        store_link[d][s] = 0;
      end
      for (int s = 0; s < 256; s++) begin
        report_ns[d][s] = -1.0;
        first_ns[d][s] = -1.0;
        original_ns[d][s] = -1.0;
        rx_ns[d][s] = -1.0;
      end
    end
    for (int link = 0; link < 4; link++) begin
      ptr_valid[link] = 1'b0;
    end
    flows_ns = $realtime;
    resend_queue.delete();
  endfunction

  function automatic void clear_state();
    for (int link = 0; link < 4; link++) begin
      clear_link(link);
      sent_count[link] = '0;
      acked_count[link] = '0;
      rx_count[link] = '0;
      dut_words[link] = 0;
    end
    restart_done = 1'b0;
    data_held = 1'b0;
    hold_end_ns = -1.0e9;
    traffic_wire_ns = -1.0;
    session_ns = $realtime;
    clear_flows();
  endfunction

  function automatic void seed_random(longint unsigned seed);
    rng = new(seed);
  endfunction

  function automatic int unsigned live_entries();
    int unsigned count;
    count = 0;
    for (int d = 0; d < 16; d++) begin
      count += 8'(next_seq[d] - acked_seq[d]);
    end
    return count;
  endfunction

  function automatic bit live(int dest, logic [7:0] seq);
    return 8'(seq - acked_seq[dest]) < 8'(next_seq[dest] - acked_seq[dest]);
  endfunction

  function automatic bit link_ready(int link);
    return state[link] == LINK_UP && synced[link] && ctrl_heard_ns[link] > up_since_ns[link] &&
           ($realtime - ctrl_heard_ns[link]) < 120.0 * core_ns;
  endfunction

  // A word that arrives later than the return latency of its link plus a margin for the dut's reset synchronizer
  // and its pipelines was sent after the dut's core reset.
  function automatic bit fresh(int link);
    return $realtime > dut_reset_ns + (latency_in[link] + 8) * 2.5 + 60.0 * core_ns;
  endfunction

  // A stopped core clock of the dut holds back its CONTROL words, and its RX buffers take only EB_DEPTH words
  // each meanwhile. Words dropped then raise the offset between the words sent and the count, so the upper bound
  // of that offset starts afresh.
  function automatic void note_core_stop();
    core_stop_ns = $realtime;
    core_run_ns = 1.0e15;
    for (int link = 0; link < 4; link++) begin
      offset_high[link] = 64'sd1000000000;
    end
  endfunction

  function automatic void note_core_run();
    core_run_ns = $realtime;
  endfunction

  // A gap in the dut's words from since to now may hold the core clock stop
  function automatic bit spans_core_stop(int link, real since);
    return $realtime > core_stop_ns && since < core_run_ns + copy_lag(link);
  endfunction

  // The dut sends CONTROL at least every 40 core cycles. Its word may wait behind a full TX buffer
  // (8 words) and cross two clock domains, so 12 link words are allowed on top.
  function automatic real ctrl_gap_ns();
    return 40.0 * core_ns + 12 * 2.5;
  endfunction

  function automatic bit usable(int link);
    return state[link] == LINK_UP && synced[link];
  endfunction

  function automatic string cause_name(int cause);
    case (cause)
      1: return "no CONTROL, or a PROBE without flag";
      2: return "CRC errors";
      3: return "acknowledged count stuck";
      default: return "other";
    endcase
  endfunction

  function automatic void go_down(int link, int cause);
    if (trace) begin
      $display("NOTE %0.1f ns far die link %0d: %s to DOWN, cause %0d", $realtime, link, state[link].name(),
               cause);
    end
    link_down_ns[link] = $realtime;
    if (state[link] == LINK_UP) begin
      down_count[link]++;
      if (!down_allowed[link]) begin
        bench_error($sformatf("far die: link %0d left UP (%s) with no reason given by the test", link,
                              cause_name(cause)));
      end
    end
    for (int d = 0; d < 16; d++) begin
      for (int s = 0; s < 16; s++) begin
        if (live(d, 8'(acked_seq[d] + s)) && store_link[d][(acked_seq[d] + s) % 16] == link &&
            !store_queued[d][(acked_seq[d] + s) % 16]) begin
          resend_t entry;
          entry.dest = d;
          entry.seq = 8'(acked_seq[d] + s);
          store_queued[d][entry.seq % 16] = 1'b1;
          resend_queue.push_back(entry);
        end
      end
    end
    clear_link(link);
  endfunction

  // The pipes stand for this die's own paths, the PHY adapters and the channel, and the lane skew adds its
  // largest delay. The dut's paths are added at their shortest and longest: txc register to PHY output
  // register 1 core and 3 to 4 tx cycles, PHY input register to rxc register 4 rx and 3 to 5 core cycles.
  // Words queued in a TX buffer come on top and are not counted here.
  function automatic void check_latency(int link);
    int unsigned lanes;
    real         to_dut_min;
    real         to_dut_max;
    real         from_dut_min;
    real         from_dut_max;
    lanes = largest_skew(link);
    to_dut_min = ((latency_out[link] + lanes + 4) * 2.5) / core_ns + 3.0;
    to_dut_max = ((latency_out[link] + lanes + 4) * 2.5) / core_ns + 5.0;
    from_dut_min = (latency_in[link] + 3) * 2.5 / core_ns + 1.0;
    from_dut_max = (latency_in[link] + 4) * 2.5 / core_ns + 1.0;
    if (to_dut_min < ONE_WAY_MIN || to_dut_max > ONE_WAY_MAX || from_dut_min < ONE_WAY_MIN ||
        from_dut_max > ONE_WAY_MAX) begin
      bench_error($sformatf("far die: link %0d one-way latency %0.1f to %0.1f cycles to the dut and %0.1f to %s",
                            link, to_dut_min, to_dut_max, from_dut_min,
                            $sformatf("%0.1f back (%0d and %0d words), outside %0d to %0d", from_dut_max,
                                      latency_out[link], latency_in[link], ONE_WAY_MIN, ONE_WAY_MAX)));
    end
  endfunction

  function automatic void enter_up(int link);
    check_latency(link);
    if (trace) begin
      $display("NOTE %0.1f ns far die link %0d: UP, restart complete %0d, peer restart %0d", $realtime, link,
               restart_done, data_held || $realtime - hold_end_ns <= MARK_CYCLES * core_ns);
    end
    state[link] = LINK_UP;
    up_since_ns[link] = $realtime;
    last_ctrl_ns[link] = $realtime;
    ack_moved_ns[link] = $realtime;
    acked_count[link] = sent_count[link];
    since_ctrl[link] = control_every[link];
    crc_error_ns[link].delete();
    synced[link] = 1'b0;
    restart_turn[link] = 1'b1;
    peer_restart[link] = data_held || $realtime - hold_end_ns <= MARK_CYCLES * core_ns;
    ptr_valid[link] = 1'b0;
    count_session[link] = 1'b0;
    dut_down_ns[link] = -1.0;
    if (count_restart[link]) begin
      rx_count[link] = '0;
    end
  endfunction

  function automatic void update_link(int link);
    real now;
    now = $realtime;
    case (state[link])
      LINK_DOWN: begin
        if (now - entered_ns[link] >= down_cycles * core_ns) begin
          state[link] = LINK_TRAIN;
          entered_ns[link] = now;
          peer_locked[link] = 1'b0;
        end
      end
      LINK_TRAIN: begin
        if (locked[link] && peer_locked[link] && !train_hold[link]) begin
          if (trace) begin
            $display("NOTE %0.1f ns far die link %0d: PROBE", $realtime, link);
          end
          state[link] = LINK_PROBE;
          entered_ns[link] = now;
          heard_ns[link] = now;
        end
      end
      LINK_PROBE: begin
        if (now - heard_ns[link] > ctrl_timeout * core_ns) begin
          go_down(link, 1);
        end
      end
      default: begin
        if (!down_allowed[link] && synced[link] && now - up_since_ns[link] > 300.0 * core_ns &&
            now - cadence_ns[link] > ctrl_gap_ns() && !spans_core_stop(link, cadence_ns[link])) begin
          bench_error($sformatf("far die: no CONTROL or RESTART from the dut on link %0d for %0.1f ns", link,
                                now - cadence_ns[link]));
          cadence_ns[link] = now;
        end
        if (now - last_ctrl_ns[link] > ctrl_timeout * core_ns) begin
          go_down(link, 1);
        end else if (sent_count[link] != acked_count[link] &&
                     now - ack_moved_ns[link] > ack_timeout * core_ns) begin
          go_down(link, 3);
        end
        if (sent_count[link] == acked_count[link]) begin
          ack_moved_ns[link] = now;
        end
      end
    endcase
  endfunction

  function automatic void count_crc_error(int link);
    real now;
    now = $realtime;
    if (state[link] != LINK_UP) begin
      return;
    end
    crc_error_ns[link].push_back(now);
    while (crc_error_ns[link].size() > 0 && now - crc_error_ns[link][0] > crc_window * core_ns) begin
      void'(crc_error_ns[link].pop_front());
    end
    if (crc_error_ns[link].size() >= crc_count_limit) begin
      go_down(link, 2);
    end
  endfunction

  // RESTART FROM THE DUT
  function automatic void restart_flows(int link);
    if (trace) begin
      $display("NOTE %0.1f ns far die: RESTART on link %0d, %0d flits lost", $realtime, link, live_entries());
    end
    if (!dut_restart_expected) begin
      bench_error($sformatf("far die: RESTART on link %0d after the dut had finished its restart", link));
    end
    // The dut has been reset and this die now drops what it holds, so nothing from before can still be
    // delivered in either direction.
    restarts++;
    lost_flits += live_entries();
    egress_board.mark_lossable();
    egress_board.drop_lossable();
    ingress_board.drop_lossable();
    clear_flows();
    data_held = 1'b1;
    hold_end_ns = -1.0e9;
    ack_wire_ns = -1.0;
    for (int other = 0; other < 4; other++) begin
      before_action[other] = out_pipe[other].size();
    end
    for (int other = 0; other < 4; other++) begin
      peer_restart[other] = state[other] == LINK_UP;
    end
  endfunction

  // CHECKS OF THE DUT'S CONTROL WORDS
  // A word counts at the dut when it appears on rxc: DATA, CONTROL, RESTART or RESTART_ACK with a good CRC.
  function automatic bit counted(logic [159:0] word);
    logic [3:0] index;
    bit         marked;
    return word[143:141] >= KIND_DATA && word[143:141] <= KIND_RESTART_ACK && crc_good(word) &&
           !is_training(word, index, marked);
  endfunction

  function automatic longint count_at(int link, real at_ns);
    for (int i = wire_log[link].size() - 1; i >= 0; i--) begin
      if (wire_log[link][i].ns <= at_ns) begin
        return wire_log[link][i].count;
      end
    end
    return wire_floor[link];
  endfunction

  // From a word leaving this die to a CONTROL word that counts it coming back. The least is the return pipe
  // and the lane skew. The most adds the dut's receive path, a full TX buffer ahead of the CONTROL word and
  // both clock crossings.
  function automatic real count_lag_min(int link);
    return (latency_in[link] + 1) * 2.5;
  endfunction

  function automatic real count_lag_max(int link);
    return (latency_in[link] + 24) * 2.5 + 40.0 * core_ns;
  endfunction

  // Words sent before the dut came up are not counted, and the count may start again at each bring-up, so count
  // and words sent differ by a constant over one UP session, known to within the two lags. Every CONTROL word
  // narrows the constant, and a word lost or counted twice leaves no constant that fits them all.
  function automatic void check_count(int link, logic [7:0] count);
    real    now;
    longint low;
    longint high;
    now = $realtime;
    // A stopped forwarded clock leaves the words in the dut's receive pipeline unsampled
    if (now - last_launch_ns[link] > 6.0) begin
      count_session[link] = 1'b0;
      return;
    end
    if (!count_session[link]) begin
      count_session[link] = 1'b1;
      count_unwrapped[link] = longint'(count);
      offset_low[link] = -64'sd1000000000;
      offset_high[link] = 64'sd1000000000;
    end else begin
      count_unwrapped[link] += longint'(8'(count - count_last[link]));
    end
    count_last[link] = count;
    count_last_ns[link] = now;
    low = count_at(link, now - count_lag_max(link)) - count_unwrapped[link];
    high = count_at(link, now - count_lag_min(link)) - count_unwrapped[link];
    // Around a core clock stop the count lags by up to the stop, so it is held only to the words sent
    if (now > core_stop_ns && now < core_run_ns + count_lag_max(link)) begin
      if (high < offset_low[link]) begin
        bench_error($sformatf("far die: CONTROL word on link %0d counts %0d after a core clock stop, %0d more %s",
                              link, count, offset_low[link] - high, "than the words sent: words counted twice"));
      end
      return;
    end
    if (high < offset_low[link] || low > offset_high[link]) begin
      bench_error($sformatf("far die: CONTROL word on link %0d counts %0d, %0d to %0d short of the words sent; %s",
                            link, count, low, high,
                            $sformatf("earlier ones %0d to %0d short", offset_low[link], offset_high[link])));
      offset_low[link] = low;
      offset_high[link] = high;
    end else begin
      offset_low[link] = low > offset_low[link] ? low : offset_low[link];
      offset_high[link] = high < offset_high[link] ? high : offset_high[link];
    end
  endfunction

  // The dut's expected sequences only advance, and never past the flits sent. Words sent before a restart
  // may still be on a slow link when it completes, so a link is checked only from 400 cycles after, twice the
  // longest round trip that the tests set up.
  function automatic void check_pointers(int link, logic [127:0] payload);
    logic [7:0] pointer;
    if ($realtime < flows_ns + 400.0 * core_ns) begin
      return;
    end
    for (int d = 0; d < 16; d++) begin
      pointer = payload[8*d +: 8];
      if (ptr_valid[link] && 8'(pointer - ptr_last[link][d]) > 8'(next_seq[d] - ptr_last[link][d])) begin
        bench_error($sformatf("far die: CONTROL on link %0d expects %0d for dest %0d after %0d, %0d sent", link,
                              pointer, d, ptr_last[link][d], next_seq[d]));
      end
      ptr_last[link][d] = pointer;
    end
    ptr_valid[link] = 1'b1;
  endfunction

  // The dut sends CONTROL or RESTART at least every 40 cycles. Its word can be held up behind the words that
  // arrived back to back just before it, and by the clock crossings.
  function automatic void check_cadence(int link);
    real gap;
    real limit;
    if (cadence_valid[link] && !dut_tx_garbage && !spans_core_stop(link, last_cadence_ns[link])) begin
      gap = $realtime - last_cadence_ns[link];
      limit = 40.0 * core_ns + ((busy_run[link] > 14 ? 14 : busy_run[link]) + 3) * 2.5;
      if (gap > limit) begin
        bench_error($sformatf("far die: %0.1f ns between CONTROL or RESTART words on link %0d, %0.1f allowed", gap,
                              link, limit));
      end
    end
    cadence_valid[link] = 1'b1;
    last_cadence_ns[link] = $realtime;
  endfunction

  // A copy of a flit that arrived on a link that stayed up can only come from a stalled pointer: the dut's
  // acknowledged pointer stood at it, with the flit sent, for RESEND_TIMEOUT cycles. After a link failure the
  // dut's scan of its store can take well over 256 cycles once links are usable again, and it sends again every
  // live entry that it finds on a failed link, also a flit sent on that link after it came back up.
  function automatic void check_copy(int link, int dest, logic [7:0] seq);
    real earliest;
    int  first_link;
    bit  scan_race;
    copies++;
    if (first_ns[dest][seq] < 0.0) begin
      return;
    end
    first_link = rx_link[dest][seq];
    if (down_allowed[first_link] || link_down_ns[first_link] >= rx_ns[dest][seq] ||
        (link_down_ns[first_link] > 0.0 && rx_ns[dest][seq] < up_since_ns[first_link] + 1500.0 * core_ns)) begin
      return;
    end
    // The failure scan reads an entry's link a cycle or two before a new flit's write updates it, so a flit sent
    // just as the scan passes its slot can go out again at once.
    scan_race = down_allowed != 4'h0 || $realtime < last_down_ns() + 600.0 * core_ns;
    if (scan_race && $realtime - first_ns[dest][seq] < 15.0) begin
      return;
    end
    if (report_ns[dest][seq] < 0.0) begin
      bench_error($sformatf("far die: copy of dest %0d seq %0d on link %0d, sent on link %0d that stayed up, %s",
                            dest, seq, link, first_link, "and never the expected sequence"));
      return;
    end
    earliest = report_ns[dest][seq];
    // A flit held at the sprayer has its sequence, so its stall timer runs from then and not from the send
    if (held_ns[dest] >= 0.0) begin
      earliest = held_ns[dest] > earliest ? held_ns[dest] : earliest;
    end else if (!first_resent[dest][seq] && first_ns[dest][seq] - copy_lag(first_link) > earliest) begin
      earliest = first_ns[dest][seq] - copy_lag(first_link);
    end
    if ($realtime < earliest + (dut_resend_timeout - 5) * core_ns) begin
      bench_error($sformatf("far die: copy of dest %0d seq %0d on link %0d %0.1f ns after %s, RESEND_TIMEOUT %0d",
                            dest, seq, link, $realtime - earliest, "its pointer could stall", dut_resend_timeout));
    end
  endfunction

  // Longest time from the dut's sprayer to this die's receiver: a full TX buffer, the crossing and the pipe
  function automatic real copy_lag(int link);
    return (latency_in[link] + 18) * 2.5;
  endfunction

  function automatic real last_down_ns();
    real latest;
    latest = link_down_ns[0];
    for (int link = 1; link < 4; link++) begin
      latest = link_down_ns[link] > latest ? link_down_ns[link] : latest;
    end
    return latest;
  endfunction

  function automatic void note_arrival(int link, int dest, logic [7:0] seq, bit resent);
    if (!resent && original_ns[dest][seq] < 0.0) begin
      original_ns[dest][seq] = $realtime;
      original_link[dest][seq] = link;
    end
    if (first_ns[dest][seq] < 0.0) begin
      first_ns[dest][seq] = $realtime;
      first_resent[dest][seq] = resent;
    end
    rx_link[dest][seq] = link;
    rx_ns[dest][seq] = $realtime;
  endfunction

  // TRANSMIT
  function automatic logic [159:0] data_word(int link, int dest, logic [7:0] seq, bit resent);
    store_link[dest][seq % 16] = link;
    return link_word(KIND_DATA, resent, 4'(dest), seq, store_flit[dest][seq % 16]);
  endfunction

  function automatic bit take_resend(int link, output logic [159:0] word);
    resend_t entry;
    while (resend_queue.size() > 0) begin
      entry = resend_queue.pop_front();
      store_queued[entry.dest][entry.seq % 16] = 1'b0;
      if (live(entry.dest, entry.seq)) begin
        resends++;
        sent_count[link]++;
        word = data_word(link, entry.dest, entry.seq, 1'b1);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int tag_flit(int dest);
    logic [127:0] flit;
    logic [7:0]   seq;
    flit = data_flit(4'(dest), egress_board.take_serial(dest), ORIGIN_FAR, rng.bits128());
    egress_board.add(flit);
    seq = next_seq[dest];
    if (next_seq[dest] == acked_seq[dest]) begin
      acked_moved_ns[dest] = $realtime;
    end
    store_flit[dest][seq % 16] = flit;
    store_queued[dest][seq % 16] = 1'b0;
    next_seq[dest]++;
    return int'(seq);
  endfunction

  // A copy of a live entry queued on one link, sent at that link's next free word.
  function automatic void force_send(int link, int dest, logic [7:0] seq, bit resent);
    forced[link].push_back(data_word(link, dest, seq, resent));
  endfunction

  function automatic bit take_new(int link, output logic [159:0] word);
    int dest;
    if (data_held || !rng.chance(data_permille)) begin
      return 1'b0;
    end
    for (int step = 0; step < 16; step++) begin
      dest = (round_robin + step) % 16;
      if (dest_mask[dest] && 8'(next_seq[dest] - acked_seq[dest]) < 16) begin
        round_robin = dest + 1;
        sent_count[link]++;
        word = data_word(link, dest, 8'(tag_flit(dest)), 1'b0);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void check_stalls();
    resend_t entry;
    for (int d = 0; d < 16; d++) begin
      if (next_seq[d] != acked_seq[d] && $realtime - acked_moved_ns[d] >= resend_timeout * core_ns) begin
        acked_moved_ns[d] = $realtime;
        if (!store_queued[d][acked_seq[d] % 16]) begin
          entry.dest = d;
          entry.seq = acked_seq[d];
          store_queued[d][acked_seq[d] % 16] = 1'b1;
          resend_queue.push_front(entry);
          stall_resends++;
        end
      end
    end
  endfunction

  function automatic logic [127:0] pointers();
    logic [127:0] payload;
    for (int d = 0; d < 16; d++) begin
      payload[8*d +: 8] = expected[d];
      if (report_ns[d][expected[d]] < 0.0) begin
        report_ns[d][expected[d]] = $realtime;
      end
      report_ns[d][8'(expected[d] + 8'd128)] = -1.0;
    end
    return payload;
  endfunction

  function automatic logic [159:0] next_word(int link);
    logic [159:0] word;
    update_link(link);
    if (state[link] == LINK_DOWN || state[link] == LINK_TRAIN) begin
      word = training_word(train_index[link], locked[link]);
      train_index[link]++;
      return word;
    end
    if (state[link] == LINK_PROBE) begin
      if (heard[link]) begin
        flagged_probes[link]++;
      end
      return link_word(KIND_PROBE, heard[link], '0, '0, '0);
    end
    check_stalls();
    if (silent[link]) begin
      return link_word(KIND_IDLE, 1'b0, '0, '0, '0);
    end
    if (pending_acks[link] > 0 && !hold_acks[link]) begin
      pending_acks[link]--;
      sent_count[link]++;
      since_ctrl[link]++;
      return link_word(KIND_RESTART_ACK, 1'b0, '0, '0, '0);
    end
    if (since_ctrl[link] >= control_every[link] - 1) begin
      since_ctrl[link] = 0;
      if (!synced[link] && (!restart_done || restart_turn[link])) begin
        restart_turn[link] = 1'b0;
        sent_count[link]++;
        return link_word(KIND_RESTART, restart_done, '0, '0, '0);
      end
      restart_turn[link] = 1'b1;
      if (!hold_control[link]) begin
        if (freeze_count[link] && freeze_ns[link] < 0.0) begin
          freeze_ns[link] = $realtime;
        end
        sent_count[link]++;
        return link_word(KIND_CONTROL, 1'b1, '0, freeze_count[link] ? frozen_count[link] : rx_count[link],
                         pointers());
      end
    end
    since_ctrl[link]++;
    if (forced[link].size() > 0) begin
      sent_count[link]++;
      return forced[link].pop_front();
    end
    if (usable(link) && data_links[link]) begin
      if (take_resend(link, word)) begin
        return word;
      end
      if (take_new(link, word)) begin
        return word;
      end
    end
    if (odd_kinds[link] > 0) begin
      odd_kinds[link]--;
      return link_word(odd_kinds[link] % 2 == 0 ? 3'd6 : 3'd7, 1'b0, '0, '0, '0);
    end
    return link_word(KIND_IDLE, 1'b0, '0, '0, '0);
  endfunction

  function automatic logic [159:0] flip_bit(logic [159:0] word);
    int position;
    position = rng.below(160);
    word[position] = ~word[position];
    return word;
  endfunction

  function automatic logic [159:0] launch(int link);
    logic [159:0] word;
    logic [159:0] sent;
    logic [3:0]   index;
    bit           marked;
    last_launch_ns[link] = $realtime;
    if (in_reset) begin
      word = '0;
    end else begin
      word = next_word(link);
      if (flips_out[link] > 0 && state[link] == LINK_UP && !is_training(word, index, marked) &&
          (!flip_data_only || word[143:141] == KIND_DATA)) begin
        flips_out[link]--;
        flips_done_out[link]++;
        word = flip_bit(word);
      end
    end
    // A latency is changed only while its link is killed, since the pipe sends zeros while it fills.
    out_pipe[link].push_back(word);
    out_launch_ns[link].push_back(state[link] == LINK_UP && !in_reset ? $realtime : -1.0);
    sent = '0;
    while (out_pipe[link].size() > latency_out[link]) begin
      sent = out_pipe[link].pop_front();
      note_wire(link, sent, out_launch_ns[link].pop_front());
    end
    if (!kill[link] && counted(sent)) begin
      count_mark_t mark;
      wire_count[link]++;
      mark.ns = $realtime;
      mark.count = wire_count[link];
      wire_log[link].push_back(mark);
      while (wire_log[link].size() > 1 && wire_log[link][0].ns < $realtime - 2000.0) begin
        wire_floor[link] = wire_log[link].pop_front().count;
      end
    end
    for (int age = 3; age > 0; age--) begin
      history[link][age] = history[link][age-1];
    end
    history[link][0] = sent;
    for (int lane = 0; lane < 8; lane++) begin
      word[20*lane +: 20] = history[link][skew[link][lane]][20*lane +: 20];
    end
    if (kill[link]) begin
      word = '0;
    end
    // The word whose most delayed lane goes out now is whole on the pins
    if (rxc_watch && !kill[link] && history[link][largest_skew(link)][143:141] == KIND_DATA &&
        crc_good(history[link][largest_skew(link)])) begin
      pin_flits[link].push_back(history[link][largest_skew(link)][127:0]);
    end
    return word;
  endfunction

  function automatic int unsigned largest_skew(int link);
    int unsigned largest;
    largest = 0;
    for (int lane = 0; lane < 8; lane++) begin
      largest = skew[link][lane] > largest ? skew[link][lane] : largest;
    end
    return largest;
  endfunction

  function automatic void note_wire(int link, logic [159:0] word, real launched_ns);
    bit         early;
    bit         session;
    logic [2:0] kind;
    early = before_action[link] > 0;
    if (early) begin
      before_action[link]--;
    end
    if (kill[link] || launched_ns < 0.0 || !crc_good(word)) begin
      return;
    end
    session = launched_ns > session_ns;
    if (launched_ns >= up_since_ns[link] && up_wire_ns[link] < up_since_ns[link]) begin
      up_wire_ns[link] = $realtime;
    end
    kind = word[143:141];
    if (kind == KIND_DATA || kind == KIND_CONTROL) begin
      if (session && traffic_wire_ns < 0.0) begin
        traffic_wire_ns = $realtime;
      end
      if (early && ack_wire_ns >= 0.0 && up_wire_ns[link] > ack_wire_ns + 5.0) begin
        stale_words++;
        if (trace) begin
          $display("NOTE %0.1f ns far die link %0d: %s sent before acting, on a link that came up at the dut %s",
                   $realtime, link, kind == KIND_DATA ? "DATA" : "CONTROL",
                   $sformatf("%0.1f ns after the RESTART_ACK that completed its restart",
                             up_wire_ns[link] - ack_wire_ns));
        end
      end
    end else if (kind == KIND_RESTART && !word[140] && session && traffic_wire_ns >= 0.0 &&
                 up_wire_ns[link] > traffic_wire_ns + 5.0) begin
      late_restarts++;
      if (trace) begin
        $display("NOTE %0.1f ns far die link %0d: unflagged RESTART on a link that came up at the dut %0.1f ns %s",
                 $realtime, link, up_wire_ns[link] - traffic_wire_ns, "after the word that ended its hold");
      end
    end else if (kind == KIND_RESTART_ACK && !early && ack_wire_ns < 0.0) begin
      ack_wire_ns = $realtime;
    end
  endfunction

  // RECEIVE
  function automatic void take_pointers(logic [127:0] payload);
    logic [7:0] pointer;
    for (int d = 0; d < 16; d++) begin
      pointer = payload[8*d +: 8];
      if (pointer != acked_seq[d] && 8'(pointer - acked_seq[d]) <= 8'(next_seq[d] - acked_seq[d])) begin
        acked_seq[d] = pointer;
        acked_moved_ns[d] = $realtime;
      end
    end
  endfunction

  function automatic void take_data(int link, logic [159:0] word);
    int           dest;
    logic [7:0]   seq;
    logic [127:0] flit;
    dest = word[139:136];
    seq = word[135:128];
    flit = word[127:0];
    if (flit[127] || flit[123:120] != 4'(dest)) begin
      bench_error($sformatf("far die: DATA word on link %0d has destination %0d but carries %s", link, dest,
                            flit_name(flit)));
      return;
    end
    if (word[140]) begin
      check_copy(link, dest, seq);
    end else if (original_ns[dest][seq] >= 0.0) begin
      bench_error($sformatf("far die: DATA dest %0d seq %0d on link %0d without the resend flag, %s", dest, seq, link,
                            $sformatf("the second such word, the first came on link %0d %0.1f ns before",
                                      original_link[dest][seq], $realtime - original_ns[dest][seq])));
    end
    note_arrival(link, dest, seq, word[140]);
    // The dut's window ends 16 past a pointer that this die sent, so a flit ahead of it shows a stale pointer
    if (8'(seq - expected[dest]) >= 16 && 8'(seq - expected[dest]) < 128) begin
      bench_error($sformatf("far die: DATA dest %0d seq %0d on link %0d, %0d ahead of the expected sequence", dest,
                            seq, link, 8'(seq - expected[dest])));
      return;
    end
    if (8'(seq - expected[dest]) >= 16) begin
      return;
    end
    if (slot_valid[dest][seq % 16]) begin
      if (slot_flit[dest][seq % 16] != flit) begin
        bench_error($sformatf("far die: two different flits with dest %0d seq %0d: %s and %s", dest, seq,
                              flit_name(slot_flit[dest][seq % 16]), flit_name(flit)));
      end
      return;
    end
    slot_valid[dest][seq % 16] = 1'b1;
    slot_flit[dest][seq % 16] = flit;
    while (slot_valid[dest][expected[dest] % 16]) begin
      slot_valid[dest][expected[dest] % 16] = 1'b0;
      ingress_board.deliver(slot_flit[dest][expected[dest] % 16]);
      expected[dest]++;
      first_ns[dest][8'(expected[dest] + 8'd64)] = -1.0;     // free for its next lap
      original_ns[dest][8'(expected[dest] + 8'd64)] = -1.0;
    end
  endfunction

  // PROBE and RESTART words carry a flag
  function automatic void check_empty_fields(int link, logic [159:0] word, string kind_name);
    if (word[143:141] == KIND_PROBE || word[143:141] == KIND_RESTART) begin
      if (word[139:0] != '0) begin
        bench_error($sformatf("far die: %s word on link %0d has fields set: %h", kind_name, link, word[143:0]));
      end
    end else if (word[140:0] != '0) begin
      bench_error($sformatf("far die: %s word on link %0d has fields set: %h", kind_name, link, word[143:0]));
    end
  endfunction

  // A DATA or CONTROL word ends the hold and clears the link's mark, also on a link that drops it as not yet
  // synchronized.
  function automatic void end_hold(int link);
    peer_restart[link] = 1'b0;
    if (data_held) begin
      data_held = 1'b0;
      hold_end_ns = $realtime;
    end
  endfunction

  function automatic void take_word(int link, logic [159:0] word);
    logic [2:0] kind;
    kind = word[143:141];

    // Only PROBE words take part in the handshake. A CONTROL word only keeps the PROBE timer from expiring.
    if (state[link] == LINK_PROBE) begin
      if (kind == KIND_PROBE || kind == KIND_CONTROL) begin
        heard_ns[link] = $realtime;
      end
      if (kind == KIND_PROBE) begin
        check_empty_fields(link, word, "PROBE");
        heard[link] = 1'b1;
        if (word[140]) begin
          peer_heard[link] = 1'b1;
        end
        if (peer_heard[link] && flagged_probes[link] > 0) begin
          enter_up(link);
        end
      end
      return;
    end
    case (kind)
      KIND_IDLE: begin
        check_empty_fields(link, word, "IDLE");
      end
      KIND_PROBE: begin
        check_empty_fields(link, word, "PROBE");
        cadence_valid[link] = 1'b0;
        if (dut_down_ns[link] < 0.0) begin
          dut_down_ns[link] = $realtime;
        end
        if (!word[140]) begin
          go_down(link, 1);
        end
      end
      KIND_CONTROL: begin
        if (!word[140] || word[139:136] != '0) begin
          bench_error($sformatf("far die: CONTROL word on link %0d without its flag or with a destination: %h",
                                link, word[143:128]));
        end
        cadence_ns[link] = $realtime;
        check_cadence(link);
        check_count(link, word[135:128]);
        if (freeze_arm[link]) begin
          freeze_arm[link] = 1'b0;
          frozen_count[link] = 8'((dut_words[link] + freeze_add[link]) ^ freeze_flip[link]);
          freeze_count[link] = 1'b1;
          freeze_ns[link] = -1.0;
          since_ctrl[link] = control_every[link];
        end
        last_ctrl_ns[link] = $realtime;
        ctrl_heard_ns[link] = $realtime;
        if (word[135:128] != acked_count[link]) begin
          acked_count[link] = word[135:128];
          ack_moved_ns[link] = $realtime;
        end
        rx_count[link]++;
        end_hold(link);
        if (synced[link]) begin
          if (fresh(link)) begin
            dut_restart_expected = 1'b0;
          end
          check_pointers(link, word[127:0]);
          take_pointers(word[127:0]);
        end
      end
      KIND_DATA: begin
        data_heard[link]++;
        rx_count[link]++;
        end_hold(link);
        if (synced[link]) begin
          if (fresh(link)) begin
            dut_restart_expected = 1'b0;
          end
          take_data(link, word);
        end
      end
      KIND_RESTART: begin
        check_empty_fields(link, word, "RESTART");
        cadence_ns[link] = $realtime;
        check_cadence(link);
        rx_count[link]++;
        // A flagged RESTART only asks for the acknowledgement that synchronizes one more link
        if (!word[140] && !peer_restart[link]) begin
          restart_flows(link);
        end
        pending_acks[link]++;
      end
      default: begin
        check_empty_fields(link, word, "RESTART_ACK");
        rx_count[link]++;
        synced[link] = 1'b1;
        if (!restart_done) begin
          for (int other = 0; other < 4; other++) begin
            restart_turn[other] = 1'b1;
          end
          // The dut dropped its in-flight flits and cleared its banks before it answered. Every flit it took so
          // far may be lost, and LOST_FLITS bounds how many. Old flits of this die can no longer come out.
          ingress_board.mark_lossable();
          egress_board.drop_lossable();
        end
        restart_done = 1'b1;
      end
    endcase
  endfunction

  function automatic void receive(int link, logic [159:0] raw);
    wire_word_t   arriving;
    wire_word_t   taken;
    bit           arrived;
    logic [3:0]   index;
    bit           marked;
    arriving.word = kill[link] ? '0 : raw;
    arriving.injected = kill[link];
    if (!in_reset && !kill[link] && counted(raw)) begin
      dut_words[link]++;
      if (raw[143:141] == KIND_DATA && raw[140] && raw[135:128] == watch_seq[raw[139:136]] &&
          watch_copy_ns[raw[139:136]] < 0.0) begin
        watch_copy_ns[raw[139:136]] = $realtime;
      end
      if (raw[143:141] == KIND_DATA && !raw[140] && lose_dests[raw[139:136]]) begin
        lose_dests[raw[139:136]] = 1'b0;
        watch_seq[raw[139:136]] = raw[135:128];
        watch_lost_ns[raw[139:136]] = $realtime;
        watch_copy_ns[raw[139:136]] = -1.0;
        arriving.word = link_word(KIND_IDLE, 1'b0, '0, '0, '0);
      end
    end
    if (!in_reset && flips_in[link] > 0 && state[link] == LINK_UP && !is_training(arriving.word, index, marked) &&
        crc_good(arriving.word) && (!flip_data_only || arriving.word[143:141] == KIND_DATA)) begin
      flips_in[link]--;
      flips_done_in[link]++;
      if (arriving.word[143:141] == KIND_DATA) begin
        data_flips_in[link]++;
      end
      arriving.word = flip_bit(arriving.word);
      arriving.injected = 1'b1;
    end
    in_pipe[link].push_back(arriving);
    arrived = 1'b0;
    while (in_pipe[link].size() > latency_in[link]) begin
      taken = in_pipe[link].pop_front();
      arrived = 1'b1;
    end
    if (in_reset || !arrived) begin
      return;
    end
    update_link(link);
    if (is_training(taken.word, index, marked)) begin
      cadence_valid[link] = 1'b0;
      busy_run[link] = 0;
      if (state[link] == LINK_UP && dut_down_ns[link] < 0.0) begin
        dut_down_ns[link] = $realtime;
      end
      if ((state[link] == LINK_DOWN || state[link] == LINK_TRAIN) && index == 0) begin
        locked[link] = 1'b1;
      end
      if (state[link] == LINK_TRAIN && marked) begin
        peer_locked[link] = 1'b1;
      end
      if (last_training[link] && index != 4'(last_train_index[link] + 1) && index != 0) begin
        bench_error($sformatf("far die: training index on link %0d went from %0d to %0d", link,
                              last_train_index[link], index));
      end
      last_training[link] = 1'b1;
      last_train_index[link] = index;
      return;
    end
    last_training[link] = 1'b0;
    if (state[link] == LINK_TRAIN && crc_good(taken.word) && taken.word[143:141] == KIND_PROBE) begin
      peer_locked[link] = 1'b1;
      probe_in_train[link] = 1'b1;
    end
    if (state[link] == LINK_DOWN || state[link] == LINK_TRAIN) begin
      return;
    end
    if (!crc_good(taken.word) || taken.word[143:141] > KIND_PROBE) begin
      // A word spoilt by the bench may have been a CONTROL word
      cadence_valid[link] = 1'b0;
      if (taken.injected) begin
        cadence_ns[link] = $realtime;
      end
      busy_run[link]++;
      if (!taken.injected && !dut_tx_garbage && state[link] == LINK_UP) begin
        bench_error($sformatf("far die: word on link %0d from the dut has a bad CRC or kind: %h", link,
                              taken.word));
      end
      count_crc_error(link);
      return;
    end
    take_word(link, taken.word);
    busy_run[link] = taken.word[143:141] == KIND_IDLE ? 0 : busy_run[link] + 1;
  endfunction

endmodule
