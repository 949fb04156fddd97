// Receive elastic buffer from the forwarded clock into the core clock.
module link_rx_buffer
  import sandpoint_pkg::*;
  import link_pkg::*;
(
  // RX SIDE
  input  logic                 rx_clk,
  input  logic                 rx_rst,
  input  logic                 scan_en,
  input  logic [BODY_BITS-1:0] write_word,
  input  logic                 write_valid,
  input  logic                 write_error,
  input  logic                 write_deliver,
  output logic                 flush,               // flush request as seen on the RX side
  output logic                 reset_pending,       // rx reset not yet followed by a flush

  // CORE SIDE
  input  logic                 core_clk,
  input  logic                 core_rst,
  input  logic                 flush_request,
  input  logic                 buffer_ready,
  input  logic                 stay_up,
  output logic                 flush_acknowledged,
  output logic                 flushed,             // read pointer back at the first position
  output logic                 rxc_valid,
  output logic [BODY_BITS-1:0] rxc_word,
  output logic                 read_valid,
  output logic                 read_error
);

  localparam int ENTRY_BITS = BODY_BITS + 2;       // word, error, deliver

  logic [ENTRY_BITS-1:0]  entry [EB_DEPTH];

  logic [INDEX_BITS-1:0]  write_index;
  logic                   write_lap;
  logic [GRAY_BITS-1:0]   write_gray;
  logic [INDEX_BITS-1:0]  write_index_next;
  logic                   write_lap_next;
  logic [GRAY_BITS-1:0]   read_gray_rx;
  logic                   write_full;
  logic                   write_fire;
  logic                   flush_ack;
  logic                   write_hold;

  logic [INDEX_BITS-1:0]  read_index;
  logic                   read_lap;
  logic [GRAY_BITS-1:0]   read_gray;
  logic [INDEX_BITS-1:0]  read_index_next;
  logic                   read_lap_next;
  logic [GRAY_BITS-1:0]   write_gray_core;
  logic                   read_empty;
  logic                   read_fire;
  logic [ENTRY_BITS-1:0]  read_entry;

  // RX SIDE: FLUSH HANDSHAKE
  sync_bit u_sync_flush_request (
    .clk (rx_clk),
    .rst (rx_rst),
    .d   (flush_request),
    .q   (flush)
  );

  // The acknowledge waits one cycle after the request, by which time the pointer is back at the first
  // position and the deskew and CRC stages hold no word.
  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      flush_ack <= 1'b0;
    end else begin
      flush_ack <= flush && write_gray == GRAY_FIRST && !write_valid;
    end
  end

  // A rx reset is kept until the next flush acknowledge. The core's clock may be stopped for the whole reset,
  // and the core would then never see the reset level itself.
  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      reset_pending <= 1'b1;
    end else if (flush_ack) begin
      reset_pending <= 1'b0;
    end
  end

  // Writes stay off for one cycle after the request falls, which covers the synchronizer skew between the
  // request and the core's cleared read pointer. They also stay off from a reset until its flush, so that
  // no word lands behind a core read pointer that the reset has not cleared.
  assign write_hold = flush || flush_ack || reset_pending;

  // RX SIDE: WRITE POINTER
  for (genvar bit_index = 0; bit_index < GRAY_BITS; bit_index++) begin : g_sync_read_gray
    sync_bit u_sync_read_gray (
      .clk (rx_clk),
      .rst (rx_rst),
      .d   (read_gray[bit_index]),
      .q   (read_gray_rx[bit_index])
    );
  end

  assign write_full = read_gray_rx == gray_code(!write_lap, write_index);

  // The core reads faster than the link writes, so the buffer fills only if the core side stops, and a word
  // that finds it full is dropped.
  assign write_fire = write_valid && !write_hold && !write_full;

  always_comb begin
    if (write_index == INDEX_BITS'(EB_DEPTH - 1)) begin
      write_index_next = '0;
      write_lap_next = !write_lap;
    end else begin
      write_index_next = write_index + 1'b1;
      write_lap_next = write_lap;
    end
  end

  always_ff @(posedge rx_clk) begin
    if (rx_rst || flush) begin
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
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] value;

    clock_gate u_gate (
      .clk         (rx_clk),
      .enable      (write_fire && write_index == INDEX_BITS'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {write_deliver, write_error, write_word};
    end

    assign entry[index] = value;
  end

  // CORE SIDE: SYNCHRONIZERS
  for (genvar bit_index = 0; bit_index < GRAY_BITS; bit_index++) begin : g_sync_write_gray
    sync_bit u_sync_write_gray (
      .clk (core_clk),
      .rst (core_rst),
      .d   (write_gray[bit_index]),
      .q   (write_gray_core[bit_index])
    );
  end

  sync_bit u_sync_flush_ack (
    .clk (core_clk),
    .rst (core_rst),
    .d   (flush_ack),
    .q   (flush_acknowledged)
  );

  // CORE SIDE: READ POINTER
  // The read pointer has no reset. It is cleared during a flush once the RX side holds its own pointer, so
  // the RX side never sees it jump while it writes. Core reset starts such a flush.
  assign read_empty = write_gray_core == read_gray;
  assign read_fire = buffer_ready && !read_valid && !read_empty;
  assign flushed = read_gray == GRAY_FIRST;

  always_comb begin
    if (read_index == INDEX_BITS'(EB_DEPTH - 1)) begin
      read_index_next = '0;
      read_lap_next = !read_lap;
    end else begin
      read_index_next = read_index + 1'b1;
      read_lap_next = read_lap;
    end
  end

  always_ff @(posedge core_clk) begin
    if (flush_request && flush_acknowledged) begin
      read_index <= '0;
      read_lap <= 1'b0;
      read_gray <= GRAY_FIRST;
    end else if (read_fire) begin
      read_index <= read_index_next;
      read_lap <= read_lap_next;
      read_gray <= gray_code(read_lap_next, read_index_next);
    end
  end

  // CORE SIDE: RXC PORT REGISTER
  // The entry is read only after the synchronized write pointer has passed it, so its value is stable.
  assign read_entry = entry[read_index];

  always_ff @(posedge core_clk) begin
    if (read_fire) begin
      rxc_word <= read_entry[BODY_BITS-1:0];
      read_error <= read_entry[BODY_BITS];
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      read_valid <= 1'b0;
      rxc_valid <= 1'b0;
    end else begin
      read_valid <= read_fire;
      rxc_valid <= read_fire && read_entry[BODY_BITS+1] && stay_up;
    end
  end

endmodule
