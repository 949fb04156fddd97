// Link partition: deskew, CRC, elastic buffers, link monitor and registers of one die-to-die link.
module sandpoint_link
  import sandpoint_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 tx_clk,
  input  logic                 rx_clk,
  input  logic                 core_rst_n,
  input  logic                 tx_rst_n,
  input  logic                 rx_rst_n,
  input  logic [WORD_BITS-1:0] rx_data,
  output logic [WORD_BITS-1:0] tx_data,
  output logic                 rxc_valid,
  output logic [BODY_BITS-1:0] rxc_word,
  input  logic                 txc_valid,
  input  logic [BODY_BITS-1:0] txc_word,
  output logic                 txc_credit,
  output logic                 link_up,
  output logic [1:0]           link_cause,
  input  logic                 cfg_valid,
  input  logic                 cfg_write,
  input  logic [7:0]           cfg_addr,
  input  logic [31:0]          cfg_wdata,
  output logic                 cfg_rvalid,
  output logic [31:0]          cfg_rdata,
  input  logic                 scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]           scan_in,        // chains are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]           scan_out
);

  logic                 core_rst;
  logic                 tx_rst;
  logic                 rx_rst;

  logic [WORD_BITS-1:0] aligned_word;
  logic                 aligned_valid;
  logic                 deskew_locked;
  logic [2*LANES-1:0]   deskew_offsets;
  logic                 deskew_far_locked;
  logic [BODY_BITS-1:0] checked_word;
  logic                 checked_valid;
  logic                 checked_error;
  logic                 checked_deliver;
  logic                 rx_flush;
  logic                 rx_reset_pending;
  logic                 tx_reset_pending;

  logic                 buffer_read;
  logic [BODY_BITS-1:0] buffer_word;
  logic                 buffer_empty;
  logic                 buffer_hold;
  logic                 probe_flag_sent;

  logic                 flush_request;
  logic                 buffer_ready;
  logic                 stay_up;
  logic                 rx_flush_acknowledged;
  logic                 tx_flush_acknowledged;
  logic                 rx_flushed;
  logic                 tx_flushed;
  logic                 tx_empty;
  logic                 read_valid;
  logic                 read_error;
  logic                 send_probe;
  logic                 heard;
  logic                 search;
  logic                 relock;
  logic                 mark_locked;

  logic                 enable;
  logic                 retrain;
  logic [15:0]          ctrl_timeout;
  logic [7:0]           crc_count;
  logic [15:0]          crc_window;
  logic [15:0]          ack_timeout;
  logic [1:0]           state;
  logic                 locked;
  logic                 tx_in_reset;
  logic                 rx_in_reset;
  logic [2*LANES-1:0]   lane_offsets;
  logic [31:0]          crc_errors;
  logic [31:0]          words_received;
  logic [15:0]          down_count;

  assign scan_out = '0;

  if (EB_DEPTH % 2 != 0 || EB_DEPTH < 6 || EB_DEPTH > 12) begin : g_depth_check
    $error("EB_DEPTH must be even and from 6 to 12");
  end

  // RESETS
  reset_sync u_core_reset (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .rst   (core_rst)
  );

  reset_sync u_tx_reset (
    .clk   (tx_clk),
    .rst_n (tx_rst_n),
    .rst   (tx_rst)
  );

  reset_sync u_rx_reset (
    .clk   (rx_clk),
    .rst_n (rx_rst_n),
    .rst   (rx_rst)
  );

  // RECEIVE PATH
  link_deskew u_deskew (
    .clk           (rx_clk),
    .rst           (rx_rst),
    .rx_data       (rx_data),
    .search        (search),
    .relock        (relock),
    .flush         (rx_flush),
    .aligned_word  (aligned_word),
    .aligned_valid (aligned_valid),
    .locked        (deskew_locked),
    .lane_offsets  (deskew_offsets),
    .far_locked    (deskew_far_locked)
  );

  link_crc_check u_crc_check (
    .clk             (rx_clk),
    .rst             (rx_rst),
    .flush           (rx_flush),
    .aligned_word    (aligned_word),
    .aligned_valid   (aligned_valid),
    .checked_word    (checked_word),
    .checked_valid   (checked_valid),
    .checked_error   (checked_error),
    .checked_deliver (checked_deliver)
  );

  link_rx_buffer u_rx_buffer (
    .rx_clk             (rx_clk),
    .rx_rst             (rx_rst),
    .scan_en            (scan_en),
    .write_word         (checked_word),
    .write_valid        (checked_valid),
    .write_error        (checked_error),
    .write_deliver      (checked_deliver),
    .flush              (rx_flush),
    .reset_pending      (rx_reset_pending),
    .core_clk           (core_clk),
    .core_rst           (core_rst),
    .flush_request      (flush_request),
    .buffer_ready       (buffer_ready),
    .stay_up            (stay_up),
    .flush_acknowledged (rx_flush_acknowledged),
    .flushed            (rx_flushed),
    .rxc_valid          (rxc_valid),
    .rxc_word           (rxc_word),
    .read_valid         (read_valid),
    .read_error         (read_error)
  );

  // TRANSMIT PATH
  link_tx_buffer u_tx_buffer (
    .core_clk           (core_clk),
    .core_rst           (core_rst),
    .scan_en            (scan_en),
    .txc_valid          (txc_valid),
    .txc_word           (txc_word),
    .link_up            (link_up),
    .flush_request      (flush_request),
    .buffer_ready       (buffer_ready),
    .txc_credit         (txc_credit),
    .empty              (tx_empty),
    .flush_acknowledged (tx_flush_acknowledged),
    .flushed            (tx_flushed),
    .tx_clk             (tx_clk),
    .tx_rst             (tx_rst),
    .read               (buffer_read),
    .read_word          (buffer_word),
    .read_empty         (buffer_empty),
    .read_hold          (buffer_hold),
    .reset_pending      (tx_reset_pending)
  );

  link_crc_gen u_crc_gen (
    .clk             (tx_clk),
    .rst             (tx_rst),
    .send_words      (link_up),
    .send_probe      (send_probe),
    .heard           (heard),
    .mark_locked     (mark_locked),
    .reset_pending   (tx_reset_pending),
    .buffer_empty    (buffer_empty),
    .buffer_hold     (buffer_hold),
    .buffer_word     (buffer_word),
    .buffer_read     (buffer_read),
    .tx_data         (tx_data),
    .probe_flag_sent (probe_flag_sent)
  );

  // LINK MONITOR AND REGISTERS
  link_monitor u_monitor (
    .clk                   (core_clk),
    .rst                   (core_rst),
    .tx_reset              (tx_rst),
    .rx_reset              (rx_rst),
    .tx_reset_pending      (tx_reset_pending),
    .rx_reset_pending      (rx_reset_pending),
    .deskew_locked         (deskew_locked),
    .deskew_offsets        (deskew_offsets),
    .deskew_far_locked     (deskew_far_locked),
    .probe_flag_sent       (probe_flag_sent),
    .enable                (enable),
    .retrain               (retrain),
    .ctrl_timeout          (ctrl_timeout),
    .ack_timeout           (ack_timeout),
    .crc_count             (crc_count),
    .crc_window            (crc_window),
    .word_valid            (read_valid),
    .word_error            (read_error),
    .word_header           (rxc_word[BODY_BITS-1:FLIT_BITS]),
    .rxc_valid             (rxc_valid),
    .txc_valid             (txc_valid),
    .tx_empty              (tx_empty),
    .rx_flush_acknowledged (rx_flush_acknowledged),
    .tx_flush_acknowledged (tx_flush_acknowledged),
    .rx_flushed            (rx_flushed),
    .tx_flushed            (tx_flushed),
    .flush_request         (flush_request),
    .buffer_ready          (buffer_ready),
    .link_up               (link_up),
    .link_cause            (link_cause),
    .stay_up               (stay_up),
    .send_probe            (send_probe),
    .heard                 (heard),
    .search                (search),
    .relock                (relock),
    .mark_locked           (mark_locked),
    .state                 (state),
    .locked                (locked),
    .tx_in_reset           (tx_in_reset),
    .rx_in_reset           (rx_in_reset),
    .lane_offsets          (lane_offsets),
    .crc_errors            (crc_errors),
    .words_received        (words_received),
    .down_count            (down_count)
  );

  link_regs u_regs (
    .clk            (core_clk),
    .rst            (core_rst),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rdata      (cfg_rdata),
    .enable         (enable),
    .retrain        (retrain),
    .ctrl_timeout   (ctrl_timeout),
    .crc_count      (crc_count),
    .crc_window     (crc_window),
    .ack_timeout    (ack_timeout),
    .state          (state),
    .link_cause     (link_cause),
    .locked         (locked),
    .tx_in_reset    (tx_in_reset),
    .rx_in_reset    (rx_in_reset),
    .lane_offsets   (lane_offsets),
    .crc_errors     (crc_errors),
    .words_received (words_received),
    .down_count     (down_count)
  );

endmodule
