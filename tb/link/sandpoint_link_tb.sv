module sandpoint_link_tb;

  import sandpoint_pkg::*;
  import link_bench_pkg::*;

  // BOUNDS OF THE BENCH (ns)
  // Latencies between domains are not fixed by the interface, so these bounds are generous. Everything else
  // is checked to the cycle.
  localparam realtime TX_GRACE = 20.0;         // tx side still sends the words of the old state
  localparam realtime TX_LATENCY = 30.0;       // txc acceptance to tx_data
  localparam realtime RX_LATENCY = 60.0;       // rx_data to rxc
  localparam realtime CREDIT_LATENCY = 30.0;   // tx_data to txc_credit
  localparam realtime RESET_SEEN = 16.0;       // tx or rx reset pin to the core side
  localparam realtime RESET_CLEAR = 20.0;
  localparam realtime FLAG_LATENCY = 150.0;    // good PROBE sent to flagged PROBE seen
  localparam realtime MARK_LATENCY = 25.0;     // deskew lock or loss of lock to the mark on tx_data
  localparam realtime MARK_DROP_LAG = 60.0;    // reset, LINK_CTRL write or lane skew change to the searching mark
  localparam realtime FAR_PROBE_TIMEOUT = 400.0;
  localparam realtime FAR_CTRL_TIMEOUT = 300.0;

  localparam logic [31:0] LINK_CTRL_RESET = 32'h1;
  localparam logic [31:0] CTRL_TIMEOUT_RESET = 32'd256;
  localparam logic [31:0] CRC_LIMIT_RESET = 32'h0400_0004;
  localparam logic [31:0] ACK_TIMEOUT_RESET = 32'd1024;

  localparam logic [7:0] LINK_CTRL = 8'h00;
  localparam logic [7:0] CTRL_TIMEOUT = 8'h01;
  localparam logic [7:0] CRC_LIMIT = 8'h02;
  localparam logic [7:0] ACK_TIMEOUT = 8'h03;
  localparam logic [7:0] LINK_STATUS = 8'h04;
  localparam logic [7:0] CRC_ERRORS = 8'h05;
  localparam logic [7:0] WORDS_RECEIVED = 8'h06;
  localparam logic [7:0] DOWN_COUNT = 8'h07;

  // DUT PORTS
  logic                 core_clk = 1'b0;
  logic                 tx_clk = 1'b0;
  logic                 rx_clk = 1'b0;
  logic                 core_rst_n = 1'b0;
  logic                 tx_rst_n = 1'b0;
  logic                 rx_rst_n = 1'b0;
  logic [WORD_BITS-1:0] rx_data = '0;
  logic [WORD_BITS-1:0] tx_data;
  logic                 rxc_valid;
  logic [BODY_BITS-1:0] rxc_word;
  logic                 txc_valid = 1'b0;
  logic [BODY_BITS-1:0] txc_word = '0;
  logic                 txc_credit;
  logic                 link_up;
  logic [1:0]           link_cause;
  logic                 cfg_valid = 1'b0;
  logic                 cfg_write = 1'b0;
  logic [7:0]           cfg_addr = '0;
  logic [31:0]          cfg_wdata = '0;
  logic                 cfg_rvalid;
  logic [31:0]          cfg_rdata;
  logic                 scan_en = 1'b0;
  logic [7:0]           scan_in = '0;
  logic [7:0]           scan_out;

  sandpoint_link dut (
    .core_clk   (core_clk),
    .tx_clk     (tx_clk),
    .rx_clk     (rx_clk),
    .core_rst_n (core_rst_n),
    .tx_rst_n   (tx_rst_n),
    .rx_rst_n   (rx_rst_n),
    .rx_data    (rx_data),
    .tx_data    (tx_data),
    .rxc_valid  (rxc_valid),
    .rxc_word   (rxc_word),
    .txc_valid  (txc_valid),
    .txc_word   (txc_word),
    .txc_credit (txc_credit),
    .link_up    (link_up),
    .link_cause (link_cause),
    .cfg_valid  (cfg_valid),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rvalid (cfg_rvalid),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // RUN OPTIONS
  string   test_name = "traffic";
  int      seed = 1;
  real     core_period = 0.941;
  int      tx_period_ps = 2500;
  int      rx_period_ps = 2499;
  realtime watchdog_ns = 400000.0;
  bit      verbose = 1'b0;
  real     trace_from = 1.0e12;       // word trace window (ns)
  real     trace_to = 0.0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("tx_ps=%d", tx_period_ps));
    void'($value$plusargs("rx_ps=%d", rx_period_ps));
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("trace_from=%f", trace_from));
    void'($value$plusargs("trace_to=%f", trace_to));
    far_new_skew = $test$plusargs("new_skew");
  end

  // CLOCKS
  bit core_clock_run = 1'b1;
  bit tx_clock_run = 1'b1;
  bit rx_clock_run = 1'b1;

  initial begin
    realtime high;
    realtime low;
    #0.001;
    high = real'(int'(core_period * 1000.0) / 2) / 1000.0;
    low = real'(int'(core_period * 1000.0)) / 1000.0 - high;
    forever begin
      if (core_clock_run) begin
        core_clk = 1'b1;
      end
      #(high);
      core_clk = 1'b0;
      #(low);
    end
  end

  initial begin
    realtime high;
    realtime low;
    #0.313;
    high = real'(tx_period_ps / 2) / 1000.0;
    low = real'(tx_period_ps - tx_period_ps / 2) / 1000.0;
    forever begin
      if (tx_clock_run) begin
        tx_clk = 1'b1;
      end
      #(high);
      tx_clk = 1'b0;
      #(low);
    end
  end

  initial begin
    realtime high;
    realtime low;
    #0.727;
    high = real'(rx_period_ps / 2) / 1000.0;
    low = real'(rx_period_ps - rx_period_ps / 2) / 1000.0;
    forever begin
      if (rx_clock_run) begin
        rx_clk = 1'b1;
      end
      #(high);
      rx_clk = 1'b0;
      #(low);
    end
  end

  // FAILURES
  int    failures = 0;
  string last_failure = "";
  int    repeats = 0;

  // A failure that repeats in every cycle is printed once
  function automatic void fail(input string message);
    if (message == last_failure) begin
      repeats++;
      return;
    end
    if (repeats > 0) begin
      $display("%0.3f ns BENCH FAIL (previous failure repeated %0d times)", $realtime, repeats);
    end
    repeats = 0;
    last_failure = message;
    failures++;
    $display("%0.3f ns BENCH FAIL %s", $realtime, message);
    if (failures >= 40) begin
      $display("BENCH FAIL: stopped after %0d failed checks", failures);
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("%0.3f ns %s", $realtime, message);
  endfunction

  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running", test_name));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // SHARED STATE
  // Written by one clock domain's block or by the test sequence, read asynchronously by the others.
  longint  cycle = 0;
  bit      core_checks = 1'b0;        // the first reset has acted
  bit      expect_up = 1'b0;          // a fall of link_up is a failure
  int      epoch = 0;                 // count of link_up rises
  bit      epoch_ok = 1'b0;           // far end has retrained since the last fall
  realtime rise_time = -1.0e9;
  bit      rise_stale = 1'b0;         // rise on PROBE words from the far end's previous session
  realtime fall_time = -1.0e9;
  longint  fall_cycle = -100;
  int      rise_count = 0;
  int      fall_count = 0;
  realtime core_reset_time = -1.0e9;
  realtime core_release_time = -1.0e9;
  realtime core_resume_time = -1.0e9; // core_clk started again
  realtime link_ctrl_time = -1.0e9;   // last LINK_CTRL write that took effect
  longint  reset_down_cycle = 0;      // first cycle out of the synchronized core reset
  bit      reset_down_open = 1'b0;    // DOWN since that cycle, its end not yet seen
  int      reset_downs_judged = 0;
  realtime enable_set_time = -1.0e9;  // LINK_CTRL.enable last set after being cleared
  realtime enable_clear_time = -1.0e9;
  bit      enable_clear_in_down = 1'b0; // the clear found the link in DOWN, maybe holding a lock
  realtime tx_reset_time = -1.0e9;
  realtime tx_release_time = -1.0e9;
  realtime rx_reset_time = -1.0e9;
  realtime rx_release_time = -1.0e9;
  realtime tx_quiet_until = 1.0e12;   // tx_data is not judged before this time
  realtime tx_resume_time = -1.0e9;   // tx_clk started again
  bit      stuck_down = 1'b0;         // every polled state must be DOWN
  logic [31:0] shadow [0:3];          // RW registers

  // RECEIVE SCOREBOARD
  typedef struct {
    logic [BODY_BITS-1:0] body;
    realtime              sent;
    bit                   mandatory;
  } rx_entry_t;

  rx_entry_t rx_expect[$];
  realtime   latency_low = 1.0e9;     // rx_data to rxc, seen
  realtime   latency_high = 0.0;
  longint    words_model = 0;
  int        downs_model = 0;
  longint    last_control_cycle = 0;
  longint    last_ack_change_cycle = 0;
  logic [7:0] last_control_seq = '0;
  int        control_count = 0;
  int        words_since_ack_change = 0;

  // CRC error model: a bad word counts when it meets the core side in UP
  typedef struct {
    realtime sent;
    bit      up;
    bit      counts;                  // not a training word
  } bad_entry_t;

  bad_entry_t bad_pending[$];
  int         crc_low = 0;
  int         crc_high = 0;

  // TRANSMIT SCOREBOARD
  typedef struct {
    logic [BODY_BITS-1:0] body;
    realtime              accepted;
    int                   epoch;
  } tx_entry_t;

  typedef struct {
    realtime sent;
    int      epoch;
  } tx_out_t;

  tx_entry_t tx_expect[$];
  tx_out_t   tx_out[$];
  int        accepted_in_epoch = 0;
  int        returned_in_epoch = 0;
  int        credit_due = 0;
  longint    words_accepted = 0;
  longint    words_accepted_since_reset = 0;
  longint    credits_total = 0;
  bit        txc_enable = 1'b0;
  int        txc_rate = 100;          // percent of cycles with a word offered
  bit        txc_speculate = 1'b1;    // offer words while link_up is 0
  int        txc_keepalive = 40;      // longest gap between words while up, 0 for none
  int unsigned txc_id = 32'h7000_0000;
  longint    txc_last_cycle = 0;

  // FAR END
  typedef enum int {FE_TRAIN, FE_PROBE, FE_UP} far_state_t;

  typedef struct {
    logic [WORD_BITS-1:0] word;
    bit                   bad;
  } special_t;

  far_state_t far_state = FE_TRAIN;
  realtime    far_state_time = 0.0;
  realtime    far_train_time = 0.0;
  int         skew [LANES];
  int         fixed_skew [LANES];
  bit         far_random_plan = 1'b1;
  bit         far_new_skew = 1'b0;       // a new lane skew at every training, else one for the run
  logic [15:0] expected_offsets = '0;
  realtime    skew_time = 0.0;
  bit         skew_chosen = 1'b0;
  logic [WORD_BITS-1:0] far_history [0:3];
  logic [3:0] far_train_index = 4'd1;
  bit         far_locked = 1'b0;         // the far end's own deskew, modelled on the partition's training words
  bit         far_zero_heard = 1'b0;
  int         far_lock_count = 0;
  int         far_lock_words = 8;        // training words heard after index 0 before the far end locks
  bit         far_hold_search = 1'b0;    // the far end never locks
  bit         far_skip_zero = 1'b0;      // training without index 0
  bit         far_decoy = 1'b0;          // a spoiled word of index 0 in place of each skipped one
  realtime    far_locked_sent_time = -1.0e9;  // last training word with the locked mark
  realtime    far_zero_time = -1.0e9;    // last training word of index 0
  bit         far_probe_once = 1'b0;     // one PROBE word, then CONTROL words only
  bit         far_lazy = 1'b0;           // in UP, ignore training words and go down only on a timeout
  int         far_exit_words = 0;        // locked training words sent before the far end leaves TRAIN
  int         far_exit_count = 0;
  bit         far_good_since_train = 1'b0;   // good PROBE or CONTROL, which hold off the PROBE timeout
  realtime    far_probe_time = -1.0e9;       // last good PROBE sent
  realtime    far_flagged_time = -1.0e9;     // last good PROBE with its flag set
  realtime    far_first_probe_time = 0.0;
  int         far_plain_sent = 0;
  bit         far_hold_train = 1'b0;
  bit         far_hold_plain = 1'b0;
  bit         far_plain_bad = 1'b0;       // answer PROBE with words that fail the CRC
  int         far_plain_words = 4;
  int         far_extra_flagged = 0;     // flagged PROBE words after the partition's flag is seen
  int         far_flagged_sent = 0;
  realtime    far_up_time = 0.0;
  bit         far_up_pending = 1'b0;     // far end is UP and link_up has not risen yet
  bit         far_flag_reported = 1'b0;
  int         far_data_pct = 50;
  int         far_restart_pct = 3;
  int         far_ack_pct = 3;
  int         far_ctrl_interval = 16;
  bit         far_ctrl_enable = 1'b1;
  int         far_since_ctrl = 0;
  bit         far_ack_freeze = 1'b0;
  logic [7:0] far_ack_frozen = '0;
  special_t   far_specials[$];
  int         far_special_gap = 0;
  int         far_gap_left = 0;
  logic [7:0] far_rx_count = '0;      // DUT words heard by the far end
  logic [7:0] far_data_seq [DESTS];
  int unsigned far_id = 32'h5000_0000;
  longint     rx_edge = 0;
  longint     far_zero_edge = -1;        // rx edge that sends the only training word of index 0
  bit         far_no_zero = 1'b0;        // training without index 0

  // TX MONITOR
  realtime dut_down_time = -1.0;      // DOWN began no earlier than this
  realtime dut_run_time = -1.0;       // first training word of the current run
  realtime dut_probe_time = -1.0;
  realtime dut_probe_start = -1.0;    // first PROBE of the current run
  realtime dut_word_time = -1.0e9;    // last DATA, CONTROL, RESTART or RESTART_ACK word
  realtime dut_plain_probe_time = -1.0e9;    // last PROBE with its flag clear
  realtime dut_locked_word_time = -1.0e9;    // last training word with the locked mark
  realtime dut_searching_word_time = -1.0e9;
  bit      tx_run_locked = 1'b0;      // a training word of the current run was marked locked
  bit      tx_prev_probe = 1'b0;
  realtime status_locked_time = -1.0;        // LINK_STATUS has shown TRAIN and locked since then
  realtime rx_resume_time = -1.0e9;
  realtime dut_flag_time = -1.0;      // first flagged PROBE of the current run
  bit      dut_flag = 1'b0;           // flag of the latest PROBE word
  bit      tx_prev_training = 1'b0;
  int      tx_prev_index = 0;
  longint  tx_words_seen = 0;

  // STATE TRACE FROM LINK_STATUS POLLS
  bit      trace_valid = 1'b0;
  longint  trace_cycle = 0;
  int      trace_state = 0;
  longint  trace_entry_cycle = 0;
  bit      trace_entry_known = 1'b0;
  realtime probe_entry_time = -1.0;
  bit      down_exact = 1'b1;         // DOWN must last 64 to 66 cycles
  realtime train_entry_time = -1.0;
  int      locked_polls = 0;          // polls in a row with the deskew locked
  logic [15:0] locked_offsets [0:3];
  longint  drop_watch_cycle = -1;     // entry to DOWN, with no training word of index 0 sent shortly before
  realtime drop_watch_zero = 0.0;
  int      probe_timeouts_seen = 0;

  // RESET VALUES OF THE MODEL
  function automatic void reset_shadow();
    shadow[0] = LINK_CTRL_RESET;
    shadow[1] = CTRL_TIMEOUT_RESET;
    shadow[2] = CRC_LIMIT_RESET;
    shadow[3] = ACK_TIMEOUT_RESET;
  endfunction

  initial begin
    reset_shadow();
    for (int lane = 0; lane < LANES; lane++) begin
      skew[lane] = 0;
      fixed_skew[lane] = 0;
    end
    for (int d = 0; d < DESTS; d++) begin
      far_data_seq[d] = '0;
    end
    for (int i = 0; i < 4; i++) begin
      far_history[i] = '0;
    end
  end

  function automatic logic [31:0] register_mask(input logic [7:0] addr);
    case (addr)
      LINK_CTRL:    return 32'h0000_0003;
      CTRL_TIMEOUT: return 32'h0000_FFFF;
      CRC_LIMIT:    return 32'hFFFF_00FF;
      ACK_TIMEOUT:  return 32'h0000_FFFF;
      default:      return 32'hFFFF_FFFF;
    endcase
  endfunction

  // CONFIGURATION AGENT
  typedef enum int {CHECK_NONE, CHECK_VALUE, CHECK_STATUS, CHECK_WORDS, CHECK_DOWNS, CHECK_CRC} check_t;

  typedef struct {
    bit          write;
    logic [7:0]  addr;
    logic [31:0] wdata;
    int          id;
  } cfg_request_t;

  typedef struct {
    bit          valid;
    bit          answer;              // must be answered
    bit          ignore;              // must not be answered
    bit          write;
    logic [7:0]  addr;
    logic [31:0] wdata;
    check_t      check;
    logic [31:0] expected;
    logic [31:0] mask;
    int          id;
    bit          poll;
  } cfg_slot_t;

  cfg_request_t cfg_queue[$];
  cfg_slot_t    cfg_issued [0:7];
  int           cfg_next_id = 1;
  int           cfg_done_id = 0;
  logic [31:0]  cfg_last_data = '0;
  bit           poll_status = 1'b0;

  // Per-cycle history, index 0 is the cycle that has just ended
  bit      rstn_history [0:7];
  bit      up_history [0:7];
  logic [1:0] cause_history [0:7];
  realtime time_history [0:7];
  longint  words_history [0:7];
  int      downs_history [0:7];

  initial begin
    for (int i = 0; i < 8; i++) begin
      rstn_history[i] = 1'b1;
      up_history[i] = 1'b0;
      cause_history[i] = '0;
      time_history[i] = 0.0;
      words_history[i] = 0;
      downs_history[i] = 0;
      cfg_issued[i] = empty_slot();
    end
  end

  function automatic cfg_slot_t empty_slot();
    cfg_slot_t slot;
    slot.valid = 1'b0;
    slot.answer = 1'b0;
    slot.ignore = 1'b0;
    slot.write = 1'b0;
    slot.addr = '0;
    slot.wdata = '0;
    slot.check = CHECK_NONE;
    slot.expected = '0;
    slot.mask = '0;
    slot.id = 0;
    slot.poll = 1'b0;
    return slot;
  endfunction

  // A read's expected value is taken when it is issued, after every earlier write.
  function automatic cfg_slot_t cfg_prepare(input cfg_request_t request, input bit poll);
    cfg_slot_t slot;
    slot = empty_slot();
    slot.valid = 1'b1;
    slot.write = request.write;
    slot.addr = request.addr;
    slot.wdata = request.wdata;
    slot.id = request.id;
    slot.poll = poll;
    slot.mask = 32'hFFFF_FFFF;
    slot.expected = '0;
    slot.check = CHECK_VALUE;

    // Access in cycle a: the synchronized reset in cycle a is the pin in cycle a-2
    slot.ignore = !rstn_history[1];
    slot.answer = rstn_history[1] && rstn_history[0];
    if (slot.ignore) begin
      reset_shadow();
    end

    if (request.write) begin
      if (slot.answer && request.addr <= ACK_TIMEOUT) begin
        if (request.addr == LINK_CTRL) begin
          link_ctrl_time = $realtime;
        end
        if (request.addr == LINK_CTRL && request.wdata[0] && !shadow[0][0]) begin
          enable_set_time = $realtime;
        end
        if (request.addr == LINK_CTRL && !request.wdata[0] && shadow[0][0]) begin
          enable_clear_time = $realtime;
          enable_clear_in_down = trace_valid && trace_state == 0 && !link_up;
        end
        shadow[request.addr] = request.wdata & register_mask(request.addr) & (request.addr == LINK_CTRL ? 32'h1 : 32'hFFFF_FFFF);
      end
      slot.expected = '0;
    end else begin
      case (request.addr)
        LINK_CTRL, CTRL_TIMEOUT, CRC_LIMIT, ACK_TIMEOUT: begin
          slot.expected = shadow[request.addr];
          slot.mask = register_mask(request.addr);
        end
        LINK_STATUS:    slot.check = CHECK_STATUS;
        CRC_ERRORS:     slot.check = CHECK_CRC;
        WORDS_RECEIVED: slot.check = CHECK_WORDS;
        DOWN_COUNT:     slot.check = CHECK_DOWNS;
        default:        slot.expected = '0;
      endcase
    end
    return slot;
  endfunction

  function automatic string access_text(input cfg_slot_t slot);
    return $sformatf("%s 0x%02h%s", slot.write ? "write" : "read", slot.addr,
                     slot.write ? $sformatf(" data 0x%08h", slot.wdata) : "");
  endfunction

  function automatic void check_response(input cfg_slot_t slot, input bit rvalid, input logic [31:0] rdata);
    if (!slot.valid) begin
      if (rvalid) begin
        fail("cfg_rvalid without an access 2 cycles before");
      end
      return;
    end

    if (rvalid && slot.ignore) begin
      fail($sformatf("%s during core reset was answered (seen 0x%08h)", access_text(slot), rdata));
    end
    if (!rvalid && slot.answer) begin
      fail($sformatf("%s got no cfg_rvalid 2 cycles later", access_text(slot)));
    end

    if (rvalid && !slot.ignore) begin
      if (slot.write) begin
        if (rdata != 0) begin
          fail($sformatf("%s answered with 0x%08h, expected 0", access_text(slot), rdata));
        end
      end else begin
        case (slot.check)
          CHECK_VALUE: begin
            if ((rdata & slot.mask) != (slot.expected & slot.mask)) begin
              fail($sformatf("%s: expected 0x%08h (mask 0x%08h), seen 0x%08h", access_text(slot), slot.expected,
                             slot.mask, rdata));
            end
          end
          CHECK_STATUS: check_status(rdata, slot.poll);
          CHECK_WORDS: begin
            if (longint'(rdata) < (words_history[4] & 64'hFFFF_FFFF) || longint'(rdata) > (words_history[0] & 64'hFFFF_FFFF)) begin
              fail($sformatf("WORDS_RECEIVED: expected %0d to %0d words delivered on rxc, seen %0d", words_history[4],
                             words_history[0], rdata));
            end
          end
          CHECK_DOWNS: begin
            if (int'(rdata) < downs_history[4] || int'(rdata) > downs_history[0]) begin
              fail($sformatf("DOWN_COUNT: expected %0d to %0d falls of link_up, seen %0d", downs_history[4],
                             downs_history[0], rdata));
            end
          end
          CHECK_CRC: begin
            if (int'(rdata) < crc_low || int'(rdata) > crc_high + bad_pending.size()) begin
              fail($sformatf("CRC_ERRORS: expected %0d to %0d, seen %0d", crc_low, crc_high + bad_pending.size(), rdata));
            end
          end
          default: ;
        endcase
      end
    end

    if (!slot.poll) begin
      cfg_done_id = slot.id;
      cfg_last_data = rdata;
    end
  endfunction

  // LINK_STATUS CHECKS
  // The value is taken somewhere in the two cycles after the access, so a field is judged only when the port
  // that shows it held still over the access and those two cycles.
  function automatic void check_status(input logic [31:0] value, input bit poll);
    bit up_all;
    bit down_all;
    bit cause_still;
    int state;
    realtime access_time;

    state = int'(value[1:0]);
    up_all = up_history[0] && up_history[1] && up_history[2];
    down_all = !up_history[0] && !up_history[1] && !up_history[2];
    cause_still = cause_history[0] == cause_history[1] && cause_history[1] == cause_history[2];
    access_time = time_history[2];

    if (up_all && state != 3) begin
      fail($sformatf("LINK_STATUS state %0d while link_up is 1", state));
    end
    if (down_all && state == 3) begin
      fail("LINK_STATUS state UP while link_up is 0");
    end
    if (cause_still && value[3:2] != cause_history[0]) begin
      fail($sformatf("LINK_STATUS cause %0d, link_cause %0d", value[3:2], cause_history[0]));
    end
    // an rx reset drops the lock a few cycles before the state follows
    if (state >= 2 && !value[4] && rx_rst_n && access_time - rx_reset_time > RESET_SEEN + 10.0) begin
      fail($sformatf("LINK_STATUS state %0d with deskew not locked", state));
    end
    // Offsets are the positions of index 0 when the lock is taken. A lock that was dropped while a word of
    // index 0 was already in the lanes is taken later, with every offset larger by the same amount.
    if (state >= 2 && value[4]) begin
      bit fresh;
      bit aligned;
      bit exact;
      fresh = (state == 3 && rise_time > skew_time) || (state == 2 && probe_entry_time > skew_time);
      aligned = 1'b1;
      for (int lane = 1; lane < LANES; lane++) begin
        aligned &= int'(value[8+2*lane +: 2]) + skew[lane] == int'(value[9:8]) + skew[0];
      end
      // the deskew does not search while LINK_CTRL.enable is 0, and may lock at once when it is set again
      exact = far_train_time + 20.0 > core_release_time + 15.0 && far_train_time + 20.0 > rx_release_time + 15.0 &&
              far_train_time + 20.0 > tx_reset_time + 30.0 && far_train_time + 20.0 > enable_set_time + 15.0;
      if (fresh && (!aligned || (exact && value[23:8] != expected_offsets))) begin
        fail($sformatf("LINK_STATUS lane offsets 0x%04h, expected 0x%04h%s (lane skews %0d %0d %0d %0d %0d %0d %0d %0d)",
                       value[23:8], expected_offsets, exact ? "" : " or larger by the same amount in every lane",
                       skew[0], skew[1], skew[2], skew[3], skew[4], skew[5], skew[6], skew[7]));
      end
    end

    if (!tx_rst_n && access_time - tx_reset_time >= RESET_SEEN && !value[5]) begin
      fail("LINK_STATUS tx side not in reset while tx_rst_n is held low");
    end
    if (tx_rst_n && access_time - tx_release_time >= RESET_CLEAR && value[5]) begin
      fail("LINK_STATUS tx side in reset after tx_rst_n was released");
    end
    if (!rx_rst_n && access_time - rx_reset_time >= RESET_SEEN && !value[6]) begin
      fail("LINK_STATUS rx side not in reset while rx_rst_n is held low");
    end
    if (rx_rst_n && access_time - rx_release_time >= RESET_CLEAR && value[6]) begin
      fail("LINK_STATUS rx side in reset after rx_rst_n was released");
    end

    if (((!tx_rst_n && access_time - tx_reset_time >= RESET_SEEN) || (!rx_rst_n && access_time - rx_reset_time >= RESET_SEEN)) &&
        state != 0) begin
      fail($sformatf("LINK_STATUS state %0d while %s is held low", state, tx_rst_n ? "rx_rst_n" : "tx_rst_n"));
    end

    // while LINK_CTRL.enable is 0 the link stays in DOWN and the deskew does not search
    if (!shadow[0][0] && access_time - enable_clear_time > 10.0 && state != 0) begin
      fail($sformatf("LINK_STATUS state %0d while LINK_CTRL.enable is 0", state));
    end
    if (!shadow[0][0] && !enable_clear_in_down && access_time - enable_clear_time > 30.0 && value[4]) begin
      fail("LINK_STATUS deskew locked while LINK_CTRL.enable is 0");
    end

    // lock dropped on entry to DOWN, and no training word of index 0 sent since to lock again
    if (poll && state == 0 && trace_valid && trace_state == 0 && drop_watch_cycle >= 0 &&
        cycle - 2 - drop_watch_cycle >= 14 && far_zero_time == drop_watch_zero && value[4] && rx_clock_run &&
        access_time - rx_resume_time > 20.0) begin
      fail($sformatf("LINK_STATUS deskew locked %0d cycles after entry to DOWN, with no training word of index 0 sent since %0.3f ns",
                     cycle - 2 - drop_watch_cycle, drop_watch_zero));
      drop_watch_cycle = -1;
    end

    // Offsets are taken at the lock and held until it is lost. The locked bit and the offsets may reach the
    // register a cycle apart, so the first and the last poll of a lock are not compared.
    if (poll) begin
      if (value[4] && trace_valid && cycle - 2 - trace_cycle == 1) begin
        locked_polls++;
      end else begin
        locked_polls = value[4] ? 1 : 0;
      end
      for (int i = 3; i > 0; i--) begin
        locked_offsets[i] = locked_offsets[i-1];
      end
      locked_offsets[0] = value[23:8];
      if (locked_polls >= 4 && locked_offsets[1] != locked_offsets[2] && rx_rst_n &&
          access_time - rx_reset_time > RESET_SEEN + 10.0) begin
        fail($sformatf("LINK_STATUS lane offsets went from 0x%04h to 0x%04h with the deskew locked", locked_offsets[2],
                       locked_offsets[1]));
      end
    end

    // the mark on tx_data follows a lock held in TRAIN
    if (poll && state == 1 && value[4] && rx_rst_n) begin
      if (status_locked_time < 0.0) begin
        status_locked_time = access_time;
      end
    end else if (poll) begin
      status_locked_time = -1.0;
    end

    if (stuck_down && state != 0) begin
      fail($sformatf("LINK_STATUS state %0d while a stopped clock keeps the flush from completing", state));
    end

    if (verbose && poll && (!trace_valid || state != trace_state)) begin
      note($sformatf("LINK_STATUS 0x%08h (state %0d, access in cycle %0d)", value, state, cycle - 2));
    end
    if (poll) begin
      trace_status(state, cycle - 2, access_time);
    end
  endfunction

  realtime clock_stop_time = -1.0e9;

  function automatic bit disturbed_since(input realtime since);
    return tx_reset_time >= since || rx_reset_time >= since || core_reset_time >= since || clock_stop_time >= since ||
           !tx_rst_n || !rx_rst_n || !core_rst_n || !tx_clock_run || !rx_clock_run;
  endfunction

  // A core reset alone, with the other sides out of reset and their clocks running since before it
  function automatic bit core_reset_alone();
    return tx_rst_n && rx_rst_n && tx_clock_run && rx_clock_run && tx_release_time < core_reset_time &&
           rx_release_time < core_reset_time && clock_stop_time < core_reset_time &&
           tx_resume_time < core_reset_time && rx_resume_time < core_reset_time && link_ctrl_time < core_release_time;
  endfunction

  // A poll in every cycle gives each state's length to the cycle.
  function automatic void trace_status(input int state, input longint access_cycle, input realtime access_time);
    bit next;
    int length;

    next = trace_valid && access_cycle - trace_cycle == 1;

    // DOWN after a core reset counts from the first cycle out of the synchronized reset, as fin_ready does at
    // the top. The flush ends well inside it, so it lasts exactly 64 cycles, and a retrain request left
    // over from the reset would start it again. A poll shows the state of the cycle after its access.
    if (reset_down_open && state != 0) begin
      reset_down_open = 1'b0;
      if (next && trace_state == 0 && state == 1 && core_reset_alone()) begin
        reset_downs_judged++;
        if (verbose) begin
          note($sformatf("DOWN after the core reset lasted %0d cycles", access_cycle + 1 - reset_down_cycle));
        end
        if (access_cycle + 1 - reset_down_cycle != 64) begin
          fail($sformatf("DOWN after a core reset lasted %0d cycles from the end of the synchronized reset, %s",
                         access_cycle + 1 - reset_down_cycle, "64 expected"));
        end
      end
    end
    if (next && state != trace_state) begin
      if (!((trace_state == 0 && state == 1) || (trace_state == 1 && state == 2) || (trace_state == 2 && state == 3) ||
            (state == 0))) begin
        fail($sformatf("LINK_STATUS state went from %0d to %0d", trace_state, state));
      end
      if (trace_entry_known) begin
        length = int'(access_cycle - trace_entry_cycle);
        if (verbose) begin
          note($sformatf("state %0d lasted %0d cycles", trace_state, length));
        end
        if (trace_state == 0) begin
          if (length < 64) begin
            fail($sformatf("DOWN lasted %0d cycles, at least 64 expected", length));
          end
          if (down_exact && length > 66 && enable_set_time < access_time - real'(length) * core_period) begin
            fail($sformatf("DOWN lasted %0d cycles with every side ready, 64 expected", length));
          end
        end
        if (trace_state == 2 && state == 0 && (far_hold_train || far_plain_bad) && !far_good_since_train &&
            !disturbed_since(probe_entry_time - 30.0)) begin
          probe_timeouts_seen++;
          if (length < int'(shadow[1][15:0]) || length > int'(shadow[1][15:0]) + 3) begin
            fail($sformatf("PROBE without an answer lasted %0d cycles, CTRL_TIMEOUT is %0d (%0d to %0d expected)", length,
                           shadow[1][15:0], int'(shadow[1][15:0]), int'(shadow[1][15:0]) + 3));
          end
        end
      end
      // TRAIN ends on a locked training word or a good PROBE word that arrived in TRAIN
      if (trace_state == 1 && state == 2 && train_entry_time > 0.0) begin
        realtime evidence;
        evidence = far_locked_sent_time > far_probe_time ? far_locked_sent_time : far_probe_time;
        if (evidence < train_entry_time - RX_LATENCY) begin
          fail($sformatf("LINK_STATUS went from TRAIN to PROBE with no locked training word or good PROBE word sent since TRAIN began (last sent at %0.3f ns, TRAIN from %0.3f ns)",
                         evidence, train_entry_time));
        end
      end
      trace_entry_cycle = access_cycle;
      trace_entry_known = 1'b1;
      train_entry_time = state == 1 ? access_time - core_period : -1.0;
      if (state == 2) begin
        probe_entry_time = access_time;
      end
      if (state == 0 && far_zero_time < access_time - RX_LATENCY) begin
        drop_watch_cycle = access_cycle;
        drop_watch_zero = far_zero_time;
      end else begin
        drop_watch_cycle = -1;
      end
    end else if (!next) begin
      train_entry_time = -1.0;
      drop_watch_cycle = -1;
      trace_entry_known = 1'b0;
      if (state == 2 && trace_state != 2) begin
        probe_entry_time = access_time;
      end
    end
    trace_valid = 1'b1;
    trace_cycle = access_cycle;
    trace_state = state;
  endfunction

  // Words that reached the partition while core_clk was stopped are timed from its restart
  function automatic realtime rx_age(input realtime sent, input realtime now);
    return now - (sent > core_resume_time ? sent : core_resume_time);
  endfunction

  // RECEIVE CHECK
  function automatic void check_rxc_word(input logic [BODY_BITS-1:0] word);
    int match;
    logic [2:0] kind;

    kind = word[KIND_MSB:KIND_LSB];
    if ($realtime >= trace_from && $realtime <= trace_to) begin
      note($sformatf("rxc %s 0x%036h", kind_name(kind), word));
    end
    if (!(kind inside {KIND_DATA, KIND_CONTROL, KIND_RESTART, KIND_RESTART_ACK})) begin
      fail($sformatf("rxc delivered a %s word 0x%036h", kind_name(kind), word));
    end

    match = -1;
    for (int i = 0; i < rx_expect.size(); i++) begin
      if (rx_expect[i].body == word) begin
        match = i;
        break;
      end
    end

    if (match < 0) begin
      fail($sformatf("rxc delivered a word that was not sent in this UP period: %s 0x%036h (expected %s)",
                     kind_name(kind), word, rx_expect.size() > 0 ? $sformatf("0x%036h", rx_expect[0].body) : "none"));
      return;
    end
    if (rx_expect[match].mandatory && rx_expect[match].sent > core_resume_time) begin
      latency_low = $realtime - rx_expect[match].sent < latency_low ? $realtime - rx_expect[match].sent : latency_low;
      latency_high = $realtime - rx_expect[match].sent > latency_high ? $realtime - rx_expect[match].sent : latency_high;
    end
    for (int i = 0; i < match; i++) begin
      if (rx_expect[0].mandatory) begin
        fail($sformatf("rxc skipped %s 0x%036h sent at %0.3f ns", kind_name(rx_expect[0].body[KIND_MSB:KIND_LSB]),
                       rx_expect[0].body, rx_expect[0].sent));
      end
      void'(rx_expect.pop_front());
    end
    void'(rx_expect.pop_front());

    if (kind == KIND_CONTROL) begin
      if (control_count == 0 || word[SEQ_MSB:SEQ_LSB] != last_control_seq) begin
        last_ack_change_cycle = cycle;
        words_since_ack_change = 0;
      end
      last_control_cycle = cycle;
      last_control_seq = word[SEQ_MSB:SEQ_LSB];
      control_count++;
    end
  endfunction

  // CORE DOMAIN
  bit     rxc_previous = 1'b0;
  bit     up_previous = 1'b0;
  longint cause_change_cycle = -100;
  longint core_low_cycle = -100;

  always @(posedge core_clk) begin
    realtime now;
    bit up;
    bit reset_out;
    bit sync_reset;
    cfg_slot_t slot;
    cfg_request_t request;

    now = $realtime;
    cycle++;
    for (int i = 7; i > 0; i--) begin
      rstn_history[i] = rstn_history[i-1];
      up_history[i] = up_history[i-1];
      cause_history[i] = cause_history[i-1];
      time_history[i] = time_history[i-1];
      words_history[i] = words_history[i-1];
      downs_history[i] = downs_history[i-1];
    end
    rstn_history[0] = core_rst_n;
    up_history[0] = link_up;
    cause_history[0] = link_cause;
    time_history[0] = now;
    up = link_up;

    // Outputs of this cycle came from registers reset by the pin three cycles ago
    reset_out = !rstn_history[3] && !rstn_history[4];
    sync_reset = !rstn_history[2];

    if (core_checks) begin
      if (reset_out) begin
        if (up) begin
          fail("link_up is 1 during core reset");
        end
        if (rxc_valid) begin
          fail("rxc_valid is 1 during core reset");
        end
        if (link_cause != 2'd0) begin
          fail($sformatf("link_cause is %0d during core reset, 0 expected", link_cause));
        end
      end
      // The pin is driven at a falling edge, so its synchronized reset rises one and a half periods later,
      // and link_up must fall within 3 core cycles of that.
      if (up && !tx_rst_n && now > tx_reset_time + 1.5 * real'(tx_period_ps) / 1000.0 + 4.0 * core_period + 0.01) begin
        fail($sformatf("link_up still 1 %0.3f ns after tx_rst_n fell, over 3 core cycles after the synchronized reset",
                       now - tx_reset_time));
      end
      if (up && !rx_rst_n && now > rx_reset_time + 1.5 * real'(rx_period_ps) / 1000.0 + 4.0 * core_period + 0.01) begin
        fail($sformatf("link_up still 1 %0.3f ns after rx_rst_n fell, over 3 core cycles after the synchronized reset",
                       now - rx_reset_time));
      end

      // link_up edges
      if (up && !up_previous) begin
        if (far_flagged_time < dut_down_time - TX_GRACE - RX_LATENCY) begin
          fail("link_up rose without a flagged PROBE word from the far end since the partition went down");
        end
        if (dut_flag_time < dut_down_time) begin
          fail("link_up rose before the partition sent a flagged PROBE word");
        end
        if (verbose) begin
          note($sformatf("link_up rises, cycle %0d", cycle));
        end
        epoch++;
        rise_time = now;
        rise_stale = far_flagged_time < far_train_time;
        rise_count++;
        accepted_in_epoch = 0;
        returned_in_epoch = 0;
        credit_due = 0;
        tx_out.delete();
        while (tx_expect.size() > 0) begin
          void'(tx_expect.pop_front());
        end
      end
      if (!up && up_previous) begin
        if (verbose) begin
          note($sformatf("link_up falls, cycle %0d, link_cause %0d, %0.3f ns after tx_rst_n fell, %0.3f ns after rx_rst_n fell",
                         cycle, link_cause, now - tx_reset_time, now - rx_reset_time));
        end
        fall_time = now;
        fall_cycle = cycle;
        fall_count++;
        if (rstn_history[0] && rstn_history[1] && rstn_history[2] && rstn_history[3] && rstn_history[4]) begin
          downs_model++;
        end
        if (expect_up) begin
          fail($sformatf("link went down unexpectedly, link_cause %0d", link_cause));
          expect_up = 1'b0;
        end
        rx_expect.delete();
        epoch_ok = 1'b0;
        tx_out.delete();
      end

      // link_cause moves only with a fall of link_up
      if (cause_history[0] != cause_history[1]) begin
        cause_change_cycle = cycle;
      end
      if (!core_rst_n) begin
        core_low_cycle = cycle;
      end
      if (cause_change_cycle == cycle - 2 && fall_cycle < cycle - 4 && cycle - core_low_cycle > 10) begin
        fail($sformatf("link_cause changed to %0d without a fall of link_up", cause_history[2]));
      end

      // rxc
      if (rxc_valid) begin
        if (!up) begin
          fail($sformatf("rxc_valid while link_up is 0 (word 0x%036h)", rxc_word));
        end
        if (rxc_previous) begin
          fail("rxc_valid in two cycles in a row");
        end
        check_rxc_word(rxc_word);
        if (!sync_reset) begin
          words_model++;
        end
      end
      rxc_previous = rxc_valid;

      // A word that reached the core side while the link was not UP was dropped there
      while (!up && rx_expect.size() > 0 && rx_age(rx_expect[0].sent, now) > RX_LATENCY) begin
        void'(rx_expect.pop_front());
      end
      for (int i = 0; i < rx_expect.size(); i++) begin
        if (rx_expect[i].mandatory) begin
          if (rx_age(rx_expect[i].sent, now) > RX_LATENCY) begin
            fail($sformatf("%s 0x%036h sent at %0.3f ns was not delivered on rxc",
                           kind_name(rx_expect[i].body[KIND_MSB:KIND_LSB]), rx_expect[i].body, rx_expect[i].sent));
            rx_expect.delete(i);
          end
          break;
        end
      end

      // txc credits
      if (txc_credit) begin
        credits_total++;
        if (up) begin
          returned_in_epoch++;
          if (returned_in_epoch > accepted_in_epoch) begin
            fail($sformatf("txc_credit pulse %0d after the rise of link_up, only %0d words accepted before this cycle",
                           returned_in_epoch, accepted_in_epoch));
          end
        end
      end

      // txc acceptance
      if (txc_valid && up) begin
        tx_expect.push_back('{txc_word, now, epoch});
        accepted_in_epoch++;
        words_accepted++;
        words_accepted_since_reset++;
        words_since_ack_change++;
      end

      while (tx_out.size() > 0 && now - tx_out[0].sent > CREDIT_LATENCY) begin
        if (up && tx_out[0].epoch == epoch) begin
          credit_due++;
          if (returned_in_epoch < credit_due) begin
            fail($sformatf("no txc_credit for the word sent on tx_data at %0.3f ns (%0d credits for %0d words)",
                           tx_out[0].sent, returned_in_epoch, credit_due));
            returned_in_epoch = credit_due;
          end
        end
        void'(tx_out.pop_front());
      end

      // CRC error model
      while (bad_pending.size() > 0 && now - bad_pending[0].sent > RX_LATENCY) begin
        bit fell;
        bit rose;
        fell = fall_time >= bad_pending[0].sent;
        rose = rise_time >= bad_pending[0].sent;
        if (bad_pending[0].up && !fell && bad_pending[0].counts) begin
          crc_low++;
          crc_high++;
        end else if (bad_pending[0].up || rose) begin
          crc_high++;
        end
        void'(bad_pending.pop_front());
      end
    end

    if (rstn_history[2] && !rstn_history[3]) begin
      reset_down_cycle = cycle;
      reset_down_open = 1'b1;
    end

    if (sync_reset) begin
      reset_shadow();
      words_model = 0;
      downs_model = 0;
      crc_low = 0;
      crc_high = 0;
      bad_pending.delete();
      control_count = 0;
      words_accepted_since_reset = 0;
    end
    words_history[0] = words_model;
    downs_history[0] = downs_model;
    up_previous = up;

    // cfg response to the access two cycles ago
    slot = cfg_issued[(cycle - 2) & 7];
    if (core_checks) begin
      check_response(slot, cfg_rvalid, cfg_rdata);
    end else if (slot.valid && !slot.poll) begin
      cfg_done_id = slot.id;
    end

    // cfg access for the next cycle
    slot = empty_slot();
    if (cfg_queue.size() > 0) begin
      request = cfg_queue.pop_front();
      slot = cfg_prepare(request, 1'b0);
    end else if (poll_status) begin
      request = '{write: 1'b0, addr: LINK_STATUS, wdata: '0, id: 0};
      slot = cfg_prepare(request, 1'b1);
    end
    cfg_issued[(cycle + 1) & 7] = slot;
    cfg_valid <= slot.valid;
    cfg_write <= slot.valid ? slot.write : 1'($urandom_range(1));
    cfg_addr <= slot.valid ? slot.addr : 8'($urandom);
    cfg_wdata <= slot.valid ? slot.wdata : $urandom;

    // txc word for the next cycle
    begin
      bit offer;
      int credits;
      credits = up ? EB_DEPTH - accepted_in_epoch + returned_in_epoch : EB_DEPTH;
      if (txc_valid && up) begin
        txc_last_cycle = cycle;
      end
      offer = txc_enable && credits > 0 && (up || txc_speculate) && rstn_history[0];
      offer = offer && (int'($urandom_range(99)) < txc_rate || (txc_keepalive > 0 && cycle - txc_last_cycle >= txc_keepalive));
      if (offer) begin
        txc_valid <= 1'b1;
        txc_word <= random_txc_body();
      end else begin
        txc_valid <= 1'b0;
        txc_word <= {$urandom, $urandom, $urandom, $urandom, 16'($urandom)};
      end
    end
  end

  function automatic logic [BODY_BITS-1:0] random_txc_body();
    logic [2:0] kind;
    int pick;
    pick = $urandom_range(99);
    kind = pick < 70 ? KIND_DATA : pick < 90 ? KIND_CONTROL : pick < 95 ? KIND_RESTART : KIND_RESTART_ACK;
    txc_id++;
    return make_body(kind, 1'($urandom_range(1)), 4'($urandom), 8'($urandom),
                     {$urandom, $urandom, $urandom, txc_id});
  endfunction

  // TX MONITOR
  realtime up_edge_time = -1.0e9;
  realtime down_edge_time = -1.0e9;

  always @(link_up) begin
    if (core_checks && link_up) begin
      up_edge_time = $realtime;
    end else if (core_checks) begin
      down_edge_time = $realtime;
    end
  end

  // The deskew can hold a lock only on a training word of index 0 that the far end sent after the lock was
  // last dropped: on entry to DOWN, which the current run of training words follows, and at an rx reset.
  function automatic bit lock_possible();
    realtime floor;
    if (!rx_rst_n) begin
      return 1'b0;
    end
    floor = dut_down_time - TX_GRACE - RX_LATENCY;
    if (rx_release_time > floor) begin
      floor = rx_release_time - 2.0 * real'(rx_period_ps) / 1000.0;
    end
    return far_zero_time >= floor;
  endfunction

  // A stale mark may follow a loss of lock for a while, and nothing moves while the rx clock is stopped
  function automatic bit mark_settled(input realtime now);
    return now - dut_down_time > MARK_LATENCY && now - rx_reset_time > MARK_LATENCY && rx_clock_run &&
           now - rx_resume_time > MARK_LATENCY;
  endfunction

  // The lock drops only on entry to DOWN, at an rx reset and on misaligned training words while searching. Within
  // one run of training words the first two follow a reset or a LINK_CTRL write, and the last a change of lane
  // skew at the far end.
  function automatic bit lock_drop_since(input realtime since);
    return disturbed_since(since) || link_ctrl_time >= since || skew_time >= since || !shadow[0][0];
  endfunction

  // Leaving TRAIN needs the partition's own lock and, since TRAIN began, a locked training word or a good
  // PROBE word. TRAIN begins 64 cycles after DOWN, which began no earlier than the run of training words.
  function automatic void check_train_exit(input realtime now);
    realtime train_floor;
    realtime evidence;
    train_floor = dut_down_time - TX_GRACE + 64.0 * core_period;
    evidence = far_locked_sent_time > far_probe_time ? far_locked_sent_time : far_probe_time;
    if (evidence < train_floor - RX_LATENCY) begin
      fail($sformatf("tx left TRAIN with no locked training word or good PROBE word from the far end since TRAIN began (last sent at %0.3f ns, training since %0.3f ns)",
                     evidence, dut_down_time));
    end
    if (mark_settled(now) && !lock_possible()) begin
      fail($sformatf("tx left TRAIN although no training word of index 0 reached the deskew since it last lost its lock (last sent at %0.3f ns, training since %0.3f ns)",
                     far_zero_time, dut_down_time));
    end
  endfunction

  bit tx_prev_quiet = 1'b1;
  bit tx_measure = 1'b0;
  int tx_measure_cycles = 0;
  int tx_measure_words = 0;

  always @(posedge rx_clock_run) begin
    rx_resume_time = $realtime;
  end

  always @(posedge tx_clk) begin
    realtime now;
    logic [WORD_BITS-1:0] word;
    logic [2:0] kind;
    bit prev_training;
    bit prev_probe;

    now = $realtime;
    word = tx_data;
    if (tx_measure) begin
      tx_measure_cycles++;
      tx_measure_words += word_crc_good(word) && word[KIND_MSB:KIND_LSB] inside {KIND_DATA, KIND_CONTROL, KIND_RESTART,
                                                                                  KIND_RESTART_ACK};
    end
    prev_training = tx_prev_training;
    prev_probe = tx_prev_probe;
    tx_prev_probe = 1'b0;
    if (!tx_rst_n || now < tx_quiet_until) begin
      // tx_data is not judged here, but a flagged PROBE still tells the partition's state
      tx_prev_training = 1'b0;
      tx_prev_quiet = 1'b1;
      if (word_crc_good(word) && word[BODY_BITS-1:0] == make_body(KIND_PROBE, 1'b1, 4'd0, 8'd0, '0)) begin
        dut_flag_time = now;
        dut_flag = 1'b1;
      end
    end else if (is_training(word)) begin
      int index;
      int locked;
      index = training_index(word);
      locked = locked_lanes(word);
      if (index < 0) begin
        fail($sformatf("tx training word with lanes at different indices: 0x%040h", word));
      end else if (prev_training && index != (tx_prev_index + 1) % 16) begin
        fail($sformatf("tx training index %0d after %0d", index, tx_prev_index));
      end
      if (link_up) begin
        fail("tx sent a training word while link_up is 1");
      end
      if (!prev_training) begin
        // DOWN began with the tx reset when the run follows it
        dut_down_time = tx_prev_quiet ? tx_reset_time : now;
        dut_run_time = now;
        tx_run_locked = 1'b0;
      end

      // marks
      if (locked != 0 && locked != LANES) begin
        fail($sformatf("tx training word with %0d of %0d lanes marked locked: 0x%040h", locked, LANES, word));
      end else if (locked == LANES) begin
        dut_locked_word_time = now;
        tx_run_locked = 1'b1;
        if (!shadow[0][0] && !enable_clear_in_down && now - enable_clear_time > MARK_LATENCY + 10.0) begin
          fail("tx training word marked locked while LINK_CTRL.enable is 0");
        end
        if (mark_settled(now) && !lock_possible()) begin
          fail($sformatf("tx training word marked locked although no training word of index 0 reached the deskew since it last lost its lock (last sent at %0.3f ns, training since %0.3f ns)",
                         far_zero_time, dut_down_time));
        end
      end else begin
        dut_searching_word_time = now;
        if (status_locked_time > 0.0 && now - status_locked_time > MARK_LATENCY && trace_state == 1 && cycle - trace_cycle <= 3 &&
            !disturbed_since(status_locked_time - 30.0) && status_locked_time > skew_time) begin
          fail($sformatf("tx training word marked searching %0.1f ns after LINK_STATUS showed the deskew locked in TRAIN",
                         now - status_locked_time));
          status_locked_time = -1.0;
        end
        // the first locked mark of a run shows the lock, which stands until something drops it
        if (tx_run_locked && !lock_drop_since(dut_locked_word_time - MARK_DROP_LAG)) begin
          fail($sformatf("tx training word marked searching after one marked locked at %0.3f ns in the same run, with no reset, LINK_CTRL write or lane skew change since",
                         dut_locked_word_time));
          tx_run_locked = 1'b0;
        end
      end

      // the far end's deskew locks on these words
      if (far_state == FE_TRAIN && !far_locked && !far_hold_search) begin
        if (index == 0) begin
          far_zero_heard = 1'b1;
        end
        if (far_zero_heard) begin
          far_lock_count++;
          far_locked = far_lock_count > far_lock_words;
        end
      end

      dut_flag = 1'b0;
      tx_prev_training = 1'b1;
      tx_prev_index = index < 0 ? 0 : index;
      while (tx_expect.size() > 0 && !link_up) begin
        void'(tx_expect.pop_front());
      end
    end else begin
      tx_prev_training = 1'b0;
      kind = word[KIND_MSB:KIND_LSB];
      if (!word_crc_good(word)) begin
        fail($sformatf("tx word with a bad CRC: 0x%040h (CRC 0x%04h expected)", word, crc16(word[BODY_BITS-1:0])));
      end else if (kind == KIND_IDLE) begin
        if (word[BODY_BITS-1:0] != '0) begin
          fail($sformatf("tx IDLE word with fields set: 0x%040h", word));
        end
        if (!link_up && now - down_edge_time > TX_GRACE && now - tx_resume_time > TX_GRACE) begin
          fail("tx sent IDLE while the link is not UP");
        end
        if (link_up && now - up_edge_time > TX_GRACE && tx_expect.size() > 0 && now - tx_expect[0].accepted > TX_LATENCY) begin
          fail($sformatf("tx sent IDLE while the word accepted at %0.3f ns waits", tx_expect[0].accepted));
        end
      end else if (kind == KIND_PROBE) begin
        if (word[139:0] != '0) begin
          fail($sformatf("tx PROBE word with fields set: 0x%040h", word));
        end
        if (link_up && now - up_edge_time > TX_GRACE) begin
          fail("tx sent PROBE while link_up is 1");
        end
        if (!link_up && now - down_edge_time < 60.0 && now - up_edge_time > TX_GRACE) begin
          fail("tx sent PROBE less than 64 cycles after the link left UP");
        end
        if (!word[FLAG_BIT]) begin
          dut_plain_probe_time = now;
        end
        if (!prev_probe) begin
          dut_probe_start = now;
          if (prev_training) begin
            check_train_exit(now);
          end
        end
        tx_prev_probe = 1'b1;
        // the flag counts PROBE words received in PROBE, which began no earlier than the tx latency before
        // its first PROBE word
        if (word[FLAG_BIT]) begin
          if (far_probe_time < dut_probe_start - TX_GRACE - RX_LATENCY) begin
            fail($sformatf("tx PROBE flag set with no good PROBE word sent to the partition since it entered PROBE (last sent at %0.3f ns, PROBE since %0.3f ns)",
                           far_probe_time, dut_probe_start));
          end
          if (dut_flag_time < dut_down_time) begin
            dut_flag_time = now;
          end
        end
        dut_flag = word[FLAG_BIT];
        dut_probe_time = now;
      end else begin
        if (tx_expect.size() == 0 || tx_expect[0].body != word[BODY_BITS-1:0]) begin
          fail($sformatf("tx sent %s 0x%036h, expected %s", kind_name(kind), word[BODY_BITS-1:0],
                         tx_expect.size() > 0 ? $sformatf("0x%036h", tx_expect[0].body) : "IDLE or nothing"));
        end else begin
          tx_out.push_back('{now, tx_expect[0].epoch});
          void'(tx_expect.pop_front());
          dut_word_time = now;
          far_rx_count++;
          tx_words_seen++;
        end
      end
    end
    if (tx_rst_n && now >= tx_quiet_until) begin
      tx_prev_quiet = 1'b0;
    end
  end

  // FAR END
  // A new lane skew only where the partition certainly goes through DOWN
  function automatic void far_enter_train(input bit reskew);
    int most;
    far_state = FE_TRAIN;
    far_state_time = $realtime;
    far_train_time = $realtime;
    far_good_since_train = 1'b0;
    far_plain_sent = 0;
    far_flagged_sent = 0;
    far_flag_reported = 1'b0;
    far_up_pending = 1'b0;
    far_locked = 1'b0;
    far_zero_heard = 1'b0;
    far_lock_count = 0;
    far_exit_count = 0;
    epoch_ok = 1'b1;
    far_specials.delete();
    if (reskew) begin
      most = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (!far_random_plan) begin
          skew[lane] = fixed_skew[lane];
        end else if (far_new_skew || !skew_chosen) begin
          skew[lane] = int'($urandom_range(3));
        end
        most = skew[lane] > most ? skew[lane] : most;
      end
      skew_chosen = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        expected_offsets[2*lane +: 2] = 2'(most - skew[lane]);
      end
      skew_time = $realtime;
    end
    if (verbose) begin
      note($sformatf("far end trains, lane skews %0d %0d %0d %0d %0d %0d %0d %0d, offsets 0x%04h", skew[0], skew[1],
                     skew[2], skew[3], skew[4], skew[5], skew[6], skew[7], expected_offsets));
    end
    // Index 0 must not reach a lane before the new skew has filled its history, nor the partition's deskew
    // before the lock it held in UP has had time to drop
    far_train_index = 4'($urandom_range(1, 8));
    if (far_random_plan) begin
      far_extra_flagged = $urandom_range(3) == 0 ? $urandom_range(1, 6) : 0;
      far_plain_words = $urandom_range(0, 12);
      far_lock_words = $urandom_range(0, 40);
      far_exit_words = $urandom_range(0, 3);
    end
  endfunction

  // A new lane skew while the far end trains, by other than the same amount in every lane. Index 0 comes
  // at least 8 words later, after the partition has seen the change.
  function automatic void far_change_skew();
    int old [LANES];
    int most;
    bit uniform;
    old = skew;
    uniform = 1'b1;
    while (uniform) begin
      for (int lane = 0; lane < LANES; lane++) begin
        skew[lane] = int'($urandom_range(3));
        uniform &= skew[lane] - old[lane] == skew[0] - old[0];
      end
    end
    most = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      most = skew[lane] > most ? skew[lane] : most;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      expected_offsets[2*lane +: 2] = 2'(most - skew[lane]);
    end
    skew_time = $realtime;
    far_train_time = $realtime;
    far_train_index = 4'($urandom_range(1, 8));
    if (verbose) begin
      note($sformatf("far end changes lane skews to %0d %0d %0d %0d %0d %0d %0d %0d, offsets 0x%04h", skew[0], skew[1],
                     skew[2], skew[3], skew[4], skew[5], skew[6], skew[7], expected_offsets));
    end
  endfunction

  function automatic void far_send(input logic [WORD_BITS-1:0] word, input bit bad);
    logic [2:0] kind;
    kind = word[KIND_MSB:KIND_LSB];
    if ($realtime >= trace_from && $realtime <= trace_to) begin
      note($sformatf("rx_data %s%s 0x%040h, link_up %0d", bad ? "bad " : "", kind_name(kind), word, link_up));
    end
    if (bad || kind == 3'd6 || kind == 3'd7) begin
      bad_pending.push_back('{$realtime, link_up, 1'b1});
    end else if (kind inside {KIND_DATA, KIND_CONTROL, KIND_RESTART, KIND_RESTART_ACK}) begin
      if (link_up || epoch_ok) begin
        rx_expect.push_back('{word[BODY_BITS-1:0], $realtime, link_up});
      end
    end
    if (!bad && (kind == KIND_PROBE || kind == KIND_CONTROL)) begin
      far_good_since_train = 1'b1;
    end
    if (!bad && kind == KIND_PROBE) begin
      if (far_probe_time < far_state_time) begin
        far_first_probe_time = $realtime;
      end
      far_probe_time = $realtime;
      if (word[FLAG_BIT]) begin
        far_flagged_time = $realtime;
      end
    end
  endfunction

  function automatic logic [WORD_BITS-1:0] far_control(input logic flag);
    far_id++;
    return seal(make_body(KIND_CONTROL, flag, 4'd0, far_ack_freeze ? far_ack_frozen : far_rx_count,
                          {$urandom, $urandom, $urandom, far_id}));
  endfunction

  function automatic logic [WORD_BITS-1:0] far_traffic(output bit bad);
    int pick;
    logic [3:0] dest;
    bad = 1'b0;
    if (far_specials.size() > 0 && far_gap_left == 0) begin
      special_t special;
      special = far_specials.pop_front();
      far_gap_left = far_special_gap;
      if (verbose) begin
        note($sformatf("far end sends %s%s 0x%040h", special.bad ? "bad " : "",
                       kind_name(special.word[KIND_MSB:KIND_LSB]), special.word));
      end
      bad = special.bad;
      return special.word;
    end
    if (far_gap_left > 0) begin
      far_gap_left--;
    end
    if (far_ctrl_enable && far_since_ctrl >= far_ctrl_interval - 1) begin
      far_since_ctrl = 0;
      return far_control(1'b1);
    end
    far_since_ctrl++;
    pick = $urandom_range(99);
    if (pick < far_data_pct) begin
      dest = 4'($urandom);
      far_id++;
      far_data_seq[dest]++;
      return seal(make_body(KIND_DATA, 1'($urandom_range(9) == 0), dest, far_data_seq[dest],
                            {$urandom, $urandom, $urandom, far_id}));
    end
    pick -= far_data_pct;
    // RESTART words are all alike, so none is sent before link_up is seen, where delivery is optional
    if (!link_up) begin
      return seal('0);
    end
    if (pick < far_restart_pct) begin
      return seal(make_body(KIND_RESTART, 1'b0, 4'd0, 8'd0, '0));
    end
    pick -= far_restart_pct;
    if (pick < far_ack_pct) begin
      return seal(make_body(KIND_RESTART_ACK, 1'b0, 4'd0, 8'd0, '0));
    end
    return seal('0);
  endfunction

  always @(posedge rx_clk) begin
    logic [WORD_BITS-1:0] word;
    logic [WORD_BITS-1:0] skewed;
    bit bad;
    realtime now;

    now = $realtime;
    bad = 1'b0;
    rx_edge++;
    if (rx_edge == far_zero_edge) begin
      far_enter_train(1'b1);
      far_no_zero = 1'b1;
      far_train_index = 4'd0;
    end else if (far_state == FE_PROBE && dut_run_time > far_state_time ||
                 far_state == FE_UP && !far_lazy && dut_run_time > far_state_time) begin
      far_enter_train(1'b1);
    end else if (far_state == FE_UP && far_lazy &&
                 (now - (dut_word_time > far_up_time ? dut_word_time : far_up_time) > FAR_CTRL_TIMEOUT ||
                  dut_plain_probe_time > far_up_time)) begin
      // the far end's own control timeout, or our PROBE words telling it that we retrain
      far_enter_train(1'b1);
    end else if (far_state == FE_PROBE &&
               now - (dut_probe_time > far_state_time ? dut_probe_time : far_state_time) > FAR_PROBE_TIMEOUT) begin
      // the far end's own PROBE timeout
      far_enter_train(1'b0);
    end else if (far_state == FE_TRAIN && !far_hold_train && far_locked && far_exit_count >= far_exit_words &&
                 (dut_locked_word_time > far_train_time || dut_probe_time > far_train_time)) begin
      // the far end leaves TRAIN on the same terms as the partition
      far_state = FE_PROBE;
      far_state_time = now;
      far_no_zero = 1'b0;
    end

    case (far_state)
      FE_TRAIN: begin
        if (far_train_index == 4'd0 && (far_skip_zero || (far_no_zero && rx_edge != far_zero_edge))) begin
          word = far_decoy ? decoy_word(far_locked, 40) : training_word(4'd1, far_locked);
          far_train_index = far_decoy ? 4'd1 : 4'd2;
        end else begin
          word = training_word(far_train_index, far_locked);
          if (far_train_index == 4'd0) begin
            far_zero_time = now;
          end
          far_train_index++;
        end
        if (far_locked) begin
          far_locked_sent_time = now;
          far_exit_count++;
        end
      end

      FE_PROBE: begin
        bit heard;
        heard = dut_probe_time > far_state_time;
        if (far_probe_once) begin
          word = far_plain_sent == 0 ? seal(make_body(KIND_PROBE, 1'b0, 4'd0, 8'd0, '0)) : far_control(1'b1);
          far_plain_sent++;
        end else if (far_hold_plain || far_plain_bad || far_plain_sent < far_plain_words || !heard) begin
          word = seal(make_body(KIND_PROBE, 1'b0, 4'd0, 8'd0, '0));
          if (far_plain_bad) begin
            word = corrupt(word, 1);
            bad = 1'b1;
          end
          far_plain_sent++;
        end else begin
          word = seal(make_body(KIND_PROBE, 1'b1, 4'd0, 8'd0, '0));
          far_flagged_sent++;
          if (dut_flag && far_flagged_sent > far_extra_flagged) begin
            far_state = FE_UP;
            far_up_time = now;
            far_up_pending = !link_up;
            far_since_ctrl = 0;
          end
        end
        // measured from the later of the first good PROBE word and the partition's first PROBE word
        if (!far_flag_reported && !far_plain_bad && !far_probe_once &&
            far_probe_time >= far_state_time && !dut_flag && tx_prev_probe && now - far_first_probe_time > FLAG_LATENCY &&
            now - dut_probe_start > FLAG_LATENCY) begin
          fail($sformatf("tx PROBE flag still 0 %0.1f ns after the first good PROBE word, %0.1f ns after the partition's first PROBE word",
                         now - far_first_probe_time, now - dut_probe_start));
          far_flag_reported = 1'b1;
        end
      end

      default: begin
        word = far_traffic(bad);
        if (link_up) begin
          far_up_pending = 1'b0;
        end else if (far_up_pending && now - far_up_time > 100.0) begin
          fail("link_up did not rise within 100 ns of the far end going UP");
          far_up_pending = 1'b0;
        end
      end
    endcase
    // The deskew drops training words, so they only widen the tolerance of the CRC count
    if (is_training(word)) begin
      bad_pending.push_back('{now, link_up, 1'b0});
    end else begin
      far_send(word, bad);
    end

    // lane skew
    for (int i = 3; i > 0; i--) begin
      far_history[i] = far_history[i-1];
    end
    far_history[0] = word;
    for (int lane = 0; lane < LANES; lane++) begin
      skewed[lane*LANE_BITS +: LANE_BITS] = far_history[skew[lane]][lane*LANE_BITS +: LANE_BITS];
    end
    rx_data <= skewed;
  end

  `include "tb/link/sandpoint_link_tests.svh"

endmodule
