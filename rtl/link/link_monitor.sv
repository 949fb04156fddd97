// Link state machine, buffer flush handshake, timeouts and counters.
module link_monitor
  import sandpoint_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  // FROM THE RX AND TX DOMAINS
  input  logic                tx_reset,
  input  logic                rx_reset,
  input  logic                tx_reset_pending,
  input  logic                rx_reset_pending,
  input  logic                deskew_locked,
  input  logic [2*LANES-1:0]  deskew_offsets,
  input  logic                deskew_far_locked,
  input  logic                probe_flag_sent,

  // CONFIGURATION
  input  logic                enable,
  input  logic                retrain,
  input  logic [15:0]         ctrl_timeout,
  input  logic [15:0]         ack_timeout,
  input  logic [7:0]          crc_count,
  input  logic [15:0]         crc_window,

  // RECEIVED AND SENT WORDS
  input  logic                word_valid,
  input  logic                word_error,
  input  logic [15:0]         word_header,      // bits 143:128 of the word read from the RX buffer
  input  logic                rxc_valid,
  input  logic                txc_valid,

  // BUFFERS
  input  logic                tx_empty,
  input  logic                rx_flush_acknowledged,
  input  logic                tx_flush_acknowledged,
  input  logic                rx_flushed,
  input  logic                tx_flushed,
  output logic                flush_request,
  output logic                buffer_ready,

  // LINK STATE
  output logic                link_up,
  output logic [1:0]          link_cause,
  output logic                stay_up,
  output logic                send_probe,
  output logic                heard,
  output logic                search,
  output logic                relock,
  output logic                mark_locked,

  // STATUS
  output logic [1:0]          state,
  output logic                locked,
  output logic                tx_in_reset,
  output logic                rx_in_reset,
  output logic [2*LANES-1:0]  lane_offsets,
  output logic [31:0]         crc_errors,
  output logic [31:0]         words_received,
  output logic [15:0]         down_count
);

  localparam logic [1:0] STATE_DOWN = 2'd0;
  localparam logic [1:0] STATE_TRAIN = 2'd1;
  localparam logic [1:0] STATE_PROBE = 2'd2;
  localparam logic [1:0] STATE_UP = 2'd3;

  localparam logic [1:0] CAUSE_RESET = 2'd0;
  localparam logic [1:0] CAUSE_CONTROL = 2'd1;
  localparam logic [1:0] CAUSE_CRC = 2'd2;
  localparam logic [1:0] CAUSE_ACK = 2'd3;

  localparam logic [15:0] TIMER_START = 16'd2;

  logic        probe_flag_echo;
  logic        far_locked;
  logic        locked_seen;

  logic [2:0]  kind;
  logic        flag;
  logic [7:0]  sequence_count;
  logic        good_word;
  logic        good_control;
  logic        good_probe;
  logic        crc_error;

  logic [1:0]  state_next;
  logic        state_entered;
  logic        search_next;
  logic        side_reset;
  logic        force_down;
  logic        ctrl_timed_out;
  logic        probe_retrain;
  logic        exit_up;
  logic [1:0]  exit_cause;
  logic        enter_down;
  logic        far_hears;
  logic        far_trained;
  logic [5:0]  down_timer;
  logic        down_elapsed;
  logic        relock_next;

  logic [15:0] ctrl_timer;
  logic        ctrl_running;
  logic        ctrl_heard;
  logic        ctrl_restart;
  logic        ctrl_expired;

  logic        word_sent;
  logic [7:0]  sent_count;
  logic [7:0]  acked_count;
  logic        outstanding;
  logic [15:0] ack_timer;
  logic        ack_restart;
  logic        ack_expired;

  logic [15:0] window_left;
  logic        window_end;
  logic [7:0]  window_errors;
  logic        crc_limit_hit;
  logic        crc_errors_low_full;
  logic        words_low_full;

  logic        flush_release;
  logic        flush_pending;
  logic        flush_idle;
  logic        flush_trigger;
  logic        flush_start;
  logic        flush_done;
  logic        flush_acks_seen;
  logic        flush_released;

  logic        tx_reset_seen;
  logic        rx_reset_seen;
  logic        tx_pending_seen;
  logic        rx_pending_seen;

  // SYNCHRONIZERS
  // The reset indicators are the far domains' synchronized resets, which rise one far cycle before any
  // pointer there is cleared, so the core stops using the pointers before they jump. The pending flags hold
  // each reset until the flush that follows it, for a reset that came and went while the core clock stood.
  sync_bit u_sync_tx_reset (
    .clk (clk),
    .rst (rst),
    .d   (tx_reset),
    .q   (tx_reset_seen)
  );

  sync_bit u_sync_rx_reset (
    .clk (clk),
    .rst (rst),
    .d   (rx_reset),
    .q   (rx_reset_seen)
  );

  sync_bit u_sync_tx_pending (
    .clk (clk),
    .rst (rst),
    .d   (tx_reset_pending),
    .q   (tx_pending_seen)
  );

  sync_bit u_sync_rx_pending (
    .clk (clk),
    .rst (rst),
    .d   (rx_reset_pending),
    .q   (rx_pending_seen)
  );

  assign tx_in_reset = tx_reset_seen || tx_pending_seen;
  assign rx_in_reset = rx_reset_seen || rx_pending_seen;

  sync_bit u_sync_locked (
    .clk (clk),
    .rst (rst),
    .d   (deskew_locked),
    .q   (locked)
  );

  sync_bit u_sync_far_locked (
    .clk (clk),
    .rst (rst),
    .d   (deskew_far_locked),
    .q   (far_locked)
  );

  sync_bit u_sync_probe_flag (
    .clk (clk),
    .rst (rst),
    .d   (probe_flag_sent),
    .q   (probe_flag_echo)
  );

  // LANE OFFSETS
  // The deskew holds its offsets steady while it is locked, so they are taken when the lock is seen to rise.
  always_ff @(posedge clk) begin
    if (rst) begin
      locked_seen <= 1'b0;
      lane_offsets <= '0;
    end else begin
      locked_seen <= locked;
      if (locked && !locked_seen) begin
        lane_offsets <= deskew_offsets;
      end
    end
  end

  // RECEIVED WORD EVENTS
  assign kind = word_header[KIND_MSB-SEQ_LSB:KIND_LSB-SEQ_LSB];
  assign flag = word_header[FLAG_BIT-SEQ_LSB];
  assign sequence_count = word_header[SEQ_MSB-SEQ_LSB:0];
  assign good_word = word_valid && !word_error;
  assign good_control = good_word && kind == KIND_CONTROL;
  assign good_probe = good_word && kind == KIND_PROBE;
  assign crc_error = word_valid && word_error;

  // DOWN CONDITIONS
  assign side_reset = tx_in_reset || rx_in_reset;
  assign force_down = side_reset || !enable || retrain;

  // The expiry flags are registered, so the one seen in the first cycle of a state belongs to the state
  // before and is ignored.
  assign ctrl_timed_out = ctrl_expired && !state_entered;

  // A PROBE word with its flag clear means that the far end trains again and does not hear this side. A
  // flagged PROBE word is ignored, because the far end keeps sending them until it has seen ours.
  assign probe_retrain = good_probe && !flag;

  always_comb begin
    if (force_down) begin
      exit_cause = CAUSE_RESET;
    end else if (ctrl_timed_out || probe_retrain) begin
      exit_cause = CAUSE_CONTROL;
    end else if (crc_limit_hit) begin
      exit_cause = CAUSE_CRC;
    end else begin
      exit_cause = CAUSE_ACK;
    end
  end

  assign exit_up = force_down || ctrl_timed_out || probe_retrain || crc_limit_hit || ack_expired;

  // STATE MACHINE
  assign down_elapsed = down_timer == 6'd63;

  always_comb begin
    state_next = state;
    case (state)
      STATE_DOWN: begin
        if (!force_down && down_elapsed && buffer_ready) begin
          state_next = STATE_TRAIN;
        end
      end
      STATE_TRAIN: begin
        if (force_down) begin
          state_next = STATE_DOWN;
        end else if (locked && !relock && far_trained) begin
          state_next = STATE_PROBE;
        end
      end
      STATE_PROBE: begin
        if (force_down || ctrl_timed_out) begin
          state_next = STATE_DOWN;
        end else if (far_hears && probe_flag_echo && buffer_ready && tx_empty) begin
          state_next = STATE_UP;
        end
      end
      default: begin
        if (exit_up) begin
          state_next = STATE_DOWN;
        end
      end
    endcase
  end

  // A retrain request in DOWN starts DOWN again, with its own flush and wait.
  assign enter_down = state_next == STATE_DOWN && (state != STATE_DOWN || retrain);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_DOWN;
      state_entered <= 1'b1;
      link_up <= 1'b0;
      send_probe <= 1'b0;
      search <= 1'b1;
    end else begin
      state <= state_next;
      state_entered <= state_next != state;
      link_up <= state_next == STATE_UP;
      send_probe <= state_next == STATE_PROBE;
      search <= search_next;
    end
  end

  assign search_next = state_next == STATE_DOWN || state_next == STATE_TRAIN;

  assign stay_up = state == STATE_UP && !exit_up;

  always_ff @(posedge clk) begin
    if (rst || enter_down) begin
      down_timer <= '0;
    end else if (state == STATE_DOWN && !down_elapsed) begin
      down_timer <= down_timer + 6'd1;
    end
  end

  // RELOCK
  // Every entry to DOWN drops the lock, so the far PHY may change its lane skew whenever it trains. The
  // request lasts at least nine cycles, so that the RX side sees it even when the core has no lock to wait
  // for, and then until the lock is seen low. A disabled link does not lock, so the far end stays in TRAIN.
  assign relock_next = enter_down
                    || !enable
                    || (state == STATE_DOWN && down_timer < 6'd8)
                    || (relock && locked);

  always_ff @(posedge clk) begin
    if (rst) begin
      relock <= 1'b1;
    end else begin
      relock <= relock_next;
    end
  end

  // Training words carry the locked mark only for a lock seen after the last request. The mark holds from
  // the lock through PROBE and UP until the lock is dropped, so that it never changes on the edge that ends
  // the training words.
  always_ff @(posedge clk) begin
    if (rst) begin
      mark_locked <= 1'b0;
    end else begin
      mark_locked <= locked && !relock_next;
    end
  end

  // BRING-UP FLAGS
  // Each end leaves TRAIN only once the far end has locked as well, shown by a training word with the
  // locked mark or by a good PROBE word.
  always_ff @(posedge clk) begin
    if (rst || state != STATE_TRAIN) begin
      far_trained <= 1'b0;
    end else if (far_locked || good_probe) begin
      far_trained <= 1'b1;
    end
  end

  // Only PROBE words received in PROBE count. Those that arrive in DOWN or TRAIN can be left over from the
  // far end's previous session, and CONTROL words can come from a far end that is still up from one. The
  // flags hold through UP, so the last PROBE words sent before UP keep their flag.
  always_ff @(posedge clk) begin
    if (rst || enter_down) begin
      heard <= 1'b0;
      far_hears <= 1'b0;
    end else if (state == STATE_PROBE && good_probe) begin
      heard <= 1'b1;
      if (flag) begin
        far_hears <= 1'b1;
      end
    end
  end

  // LINK CAUSE AND DOWN COUNT
  always_ff @(posedge clk) begin
    if (rst) begin
      link_cause <= CAUSE_RESET;
      down_count <= '0;
    end else if (state == STATE_UP && exit_up) begin
      link_cause <= exit_cause;
      if (down_count != '1) begin
        down_count <= down_count + 16'd1;
      end
    end
  end

  // CONTROL TIMEOUT
  // Both timers start at 2 to make up for the registered expiry and the state register, so the state
  // changes T+1 cycles after the event that restarted the timer.
  assign ctrl_running = state == STATE_PROBE || state == STATE_UP;
  assign ctrl_heard = good_control || (state == STATE_PROBE && good_probe);
  assign ctrl_restart = !ctrl_running || state_entered || ctrl_heard;

  always_ff @(posedge clk) begin
    if (rst || ctrl_restart) begin
      ctrl_timer <= TIMER_START;
    end else if (ctrl_timer != '1) begin
      ctrl_timer <= ctrl_timer + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_expired <= 1'b0;
    end else begin
      ctrl_expired <= !ctrl_restart && ctrl_timer >= ctrl_timeout;
    end
  end

  // ACKNOWLEDGE STALL
  assign word_sent = txc_valid && link_up;

  always_ff @(posedge clk) begin
    if (rst) begin
      sent_count <= '0;
    end else if (word_sent) begin
      sent_count <= sent_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      acked_count <= '0;
    end else if (good_control) begin
      acked_count <= sequence_count;
    end
  end

  // Under traffic the 8-bit sent count passes a frozen acknowledged count once every 256 words, which
  // would restart the timer before a long ACK_TIMEOUT. Words are therefore settled only by a CONTROL word
  // that brings the acknowledged count up to the sent count.
  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= 1'b0;
    end else if (word_sent) begin
      outstanding <= 1'b1;
    end else if (good_control && sequence_count == sent_count) begin
      outstanding <= 1'b0;
    end
  end

  assign ack_restart = state != STATE_UP
                    || state_entered
                    || !outstanding
                    || (good_control && sequence_count != acked_count);

  always_ff @(posedge clk) begin
    if (rst || ack_restart) begin
      ack_timer <= TIMER_START;
    end else if (ack_timer != '1) begin
      ack_timer <= ack_timer + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_expired <= 1'b0;
    end else begin
      ack_expired <= !ack_restart && ack_timer >= ack_timeout;
    end
  end

  // CRC ERROR WINDOW
  // Windows are back to back from the rise of the link. A window of 0 cycles counts as 65,536, and a limit of
  // 0 acts as 1. The window counts down so that its end is a zero test rather than a compare after the add.
  assign window_end = window_left == '0;

  always_ff @(posedge clk) begin
    if (rst || state != STATE_UP || window_end) begin
      window_left <= crc_window - 16'd1;
    end else begin
      window_left <= window_left - 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || state != STATE_UP || window_end) begin
      window_errors <= '0;
    end else if (crc_error && window_errors != '1) begin
      window_errors <= window_errors + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      crc_limit_hit <= 1'b0;
    end else begin
      crc_limit_hit <= state == STATE_UP && crc_error && {1'b0, window_errors} + 9'd1 >= {1'b0, crc_count};
    end
  end

  // COUNTERS
  // The upper half of each 32-bit counter steps on a registered flag that says the lower half is all ones,
  // so no carry chain is longer than 16 bits.
  always_ff @(posedge clk) begin
    if (rst) begin
      crc_errors <= '0;
      crc_errors_low_full <= 1'b0;
    end else if (state == STATE_UP && crc_error && crc_errors != '1) begin
      crc_errors[15:0] <= crc_errors[15:0] + 16'd1;
      crc_errors_low_full <= crc_errors[15:0] == 16'hFFFE;
      if (crc_errors_low_full) begin
        crc_errors[31:16] <= crc_errors[31:16] + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      words_received <= '0;
      words_low_full <= 1'b0;
    end else if (rxc_valid) begin
      words_received[15:0] <= words_received[15:0] + 16'd1;
      words_low_full <= words_received[15:0] == 16'hFFFE;
      if (words_low_full) begin
        words_received[31:16] <= words_received[31:16] + 16'd1;
      end
    end
  end

  // BUFFER FLUSH
  // Four-phase handshake with both far domains: request until both acknowledge, then release until both
  // acknowledges fall. A trigger that comes during a handshake starts another once it is over.
  assign flush_idle = !flush_request && !flush_release;
  assign flush_trigger = enter_down || side_reset;
  assign flush_start = flush_idle && (flush_pending || flush_trigger);
  // The buffers' core-side pointers have no reset and are cleared in the first cycle that their
  // acknowledge is seen, so the flushed flags are read only once both acknowledges have been seen before.
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_acks_seen <= 1'b0;
    end else begin
      flush_acks_seen <= flush_request && rx_flush_acknowledged && tx_flush_acknowledged;
    end
  end

  assign flush_done = flush_request
                   && flush_acks_seen
                   && rx_flush_acknowledged
                   && tx_flush_acknowledged
                   && rx_flushed
                   && tx_flushed;
  assign flush_released = flush_release && !rx_flush_acknowledged && !tx_flush_acknowledged;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_request <= 1'b1;
      flush_release <= 1'b0;
      flush_pending <= 1'b0;
    end else begin
      flush_pending <= !flush_idle && (flush_pending || flush_trigger);
      if (flush_start) begin
        flush_request <= 1'b1;
      end else if (flush_done) begin
        flush_request <= 1'b0;
      end
      if (flush_done) begin
        flush_release <= 1'b1;
      end else if (flush_released) begin
        flush_release <= 1'b0;
      end
    end
  end

  assign buffer_ready = flush_idle && !flush_pending && !side_reset;

endmodule
