// Transmit elastic buffer from the core clock into the transmit clock.
module link_tx_buffer
  import sandpoint_pkg::*;
  import link_pkg::*;
(
  // CORE SIDE
  input  logic                 core_clk,
  input  logic                 core_rst,
  input  logic                 scan_en,
  input  logic                 txc_valid,
  input  logic [BODY_BITS-1:0] txc_word,
  input  logic                 link_up,
  input  logic                 flush_request,
  input  logic                 buffer_ready,
  output logic                 txc_credit,
  output logic                 empty,
  output logic                 flush_acknowledged,
  output logic                 flushed,             // write pointer back at the first position

  // TX SIDE
  input  logic                 tx_clk,
  input  logic                 tx_rst,
  input  logic                 read,
  output logic [BODY_BITS-1:0] read_word,
  output logic                 read_empty,
  output logic                 read_hold,
  output logic                 reset_pending        // tx reset not yet followed by a flush
);

  logic [BODY_BITS-1:0]   entry [EB_DEPTH];

  logic [BODY_BITS-1:0]   accepted_word;
  logic                   accepted;
  logic [INDEX_BITS-1:0]  write_index;
  logic                   write_lap;
  logic [GRAY_BITS-1:0]   write_gray;
  logic [INDEX_BITS-1:0]  write_index_next;
  logic                   write_lap_next;
  logic [GRAY_BITS-1:0]   read_gray_core;
  logic [GRAY_BITS-1:0]   drained_gray;
  logic                   write_full;
  logic                   write_fire;

  logic [INDEX_BITS-1:0]  read_index;
  logic                   read_lap;
  logic [GRAY_BITS-1:0]   read_gray;
  logic [INDEX_BITS-1:0]  read_index_next;
  logic                   read_lap_next;
  logic [GRAY_BITS-1:0]   write_gray_tx;
  logic                   flush_tx;
  logic                   flush_ack;

  // CORE SIDE: TXC PORT REGISTER
  always_ff @(posedge core_clk) begin
    accepted_word <= txc_word;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      accepted <= 1'b0;
    end else begin
      accepted <= txc_valid && link_up;
    end
  end

  // CORE SIDE: SYNCHRONIZERS
  for (genvar bit_index = 0; bit_index < GRAY_BITS; bit_index++) begin : g_sync_read_gray
    sync_bit u_sync_read_gray (
      .clk (core_clk),
      .rst (core_rst),
      .d   (read_gray[bit_index]),
      .q   (read_gray_core[bit_index])
    );
  end

  sync_bit u_sync_flush_ack (
    .clk (core_clk),
    .rst (core_rst),
    .d   (flush_ack),
    .q   (flush_acknowledged)
  );

  // CORE SIDE: WRITE POINTER
  // A word that finds no free entry is dropped. The sender holds a credit per free entry, so this happens
  // only if it sends without one.
  assign write_full = read_gray_core == gray_code(!write_lap, write_index);
  assign write_fire = accepted && buffer_ready && !write_full;
  assign empty = read_gray_core == write_gray;
  assign flushed = write_gray == GRAY_FIRST;

  always_comb begin
    if (write_index == INDEX_BITS'(EB_DEPTH - 1)) begin
      write_index_next = '0;
      write_lap_next = !write_lap;
    end else begin
      write_index_next = write_index + 1'b1;
      write_lap_next = write_lap;
    end
  end

  // The write pointer has no reset. It is cleared during a flush once the TX side holds its own pointer, so
  // the TX side never sees it jump while it reads. Core reset starts such a flush.
  always_ff @(posedge core_clk) begin
    if (flush_request && flush_acknowledged) begin
      write_index <= '0;
      write_lap <= 1'b0;
      write_gray <= GRAY_FIRST;
    end else if (write_fire) begin
      write_index <= write_index_next;
      write_lap <= write_lap_next;
      write_gray <= gray_code(write_lap_next, write_index_next);
    end
  end

  // ENTRIES
  for (genvar index = 0; index < EB_DEPTH; index++) begin : g_entry
    logic                 entry_clk;
    logic [BODY_BITS-1:0] value;

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (write_fire && write_index == INDEX_BITS'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= accepted_word;
    end

    assign entry[index] = value;
  end

  // CORE SIDE: CREDITS
  // The synchronized read pointer moves at most one step per core cycle, because the TX side reads at most
  // once per transmit cycle. Each step returns one credit. Steps during a flush or a TX reset return none.
  always_ff @(posedge core_clk) begin
    drained_gray <= read_gray_core;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      txc_credit <= 1'b0;
    end else begin
      txc_credit <= buffer_ready && read_gray_core != drained_gray;
    end
  end

  // TX SIDE: FLUSH HANDSHAKE
  sync_bit u_sync_flush_request (
    .clk (tx_clk),
    .rst (tx_rst),
    .d   (flush_request),
    .q   (flush_tx)
  );

  always_ff @(posedge tx_clk) begin
    if (tx_rst) begin
      flush_ack <= 1'b0;
    end else begin
      flush_ack <= flush_tx && read_gray == GRAY_FIRST;
    end
  end

  assign read_hold = flush_tx || flush_ack;

  // TX SIDE: RESET NOTICE
  // A tx reset is kept until the next flush acknowledge. The core's clock may be stopped for the whole reset,
  // and the core would then never see the reset level itself.
  always_ff @(posedge tx_clk) begin
    if (tx_rst) begin
      reset_pending <= 1'b1;
    end else if (flush_ack) begin
      reset_pending <= 1'b0;
    end
  end

  // TX SIDE: READ POINTER
  for (genvar bit_index = 0; bit_index < GRAY_BITS; bit_index++) begin : g_sync_write_gray
    sync_bit u_sync_write_gray (
      .clk (tx_clk),
      .rst (tx_rst),
      .d   (write_gray[bit_index]),
      .q   (write_gray_tx[bit_index])
    );
  end

  assign read_empty = write_gray_tx == read_gray;

  always_comb begin
    if (read_index == INDEX_BITS'(EB_DEPTH - 1)) begin
      read_index_next = '0;
      read_lap_next = !read_lap;
    end else begin
      read_index_next = read_index + 1'b1;
      read_lap_next = read_lap;
    end
  end

  always_ff @(posedge tx_clk) begin
    if (tx_rst || flush_tx) begin
      read_index <= '0;
      read_lap <= 1'b0;
      read_gray <= GRAY_FIRST;
    end else if (read) begin
      read_index <= read_index_next;
      read_lap <= read_lap_next;
      read_gray <= gray_code(read_lap_next, read_index_next);
    end
  end

  // The word is used only when the synchronized write pointer has passed the entry.
  assign read_word = entry[read_index];

endmodule
