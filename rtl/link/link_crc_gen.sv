// Transmit word selection, CRC generation and the PHY output register.
module link_crc_gen
  import sandpoint_pkg::*;
  import link_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 send_words,       // core register: state is UP
  input  logic                 send_probe,       // core register: state is PROBE
  input  logic                 heard,            // core register: flag of the PROBE words
  input  logic                 mark_locked,      // core register: mark training words as locked
  input  logic                 reset_pending,    // tx reset not yet followed by a flush
  input  logic                 buffer_empty,
  input  logic                 buffer_hold,
  input  logic [BODY_BITS-1:0] buffer_word,
  output logic                 buffer_read,
  output logic [WORD_BITS-1:0] tx_data,
  output logic                 probe_flag_sent   // tx_data holds a PROBE word with its flag set
);

  logic                 send_words_sync;
  logic                 send_probe_sync;
  logic                 heard_sync;
  logic                 mark_locked_sync;
  logic [3:0]           state_sync;
  logic [3:0]           state_seen;
  logic                 send_words_tx;
  logic                 send_probe_tx;
  logic                 heard_tx;
  logic                 mark_locked_tx;
  logic                 training_next;
  logic [BODY_BITS-1:0] body_next;
  logic [BODY_BITS-1:0] body;
  logic                 training;
  logic                 training_mark;
  logic [3:0]           training_index;

  // LINK STATE FROM THE CORE
  // Each bit is synchronized alone. The reset value of all four selects training words with the searching
  // mark, so the TX side never reads the buffer before the core has brought the link up.
  sync_bit u_sync_send_words (
    .clk (clk),
    .rst (rst),
    .d   (send_words),
    .q   (send_words_sync)
  );

  sync_bit u_sync_send_probe (
    .clk (clk),
    .rst (rst),
    .d   (send_probe),
    .q   (send_probe_sync)
  );

  sync_bit u_sync_heard (
    .clk (clk),
    .rst (rst),
    .d   (heard),
    .q   (heard_sync)
  );

  sync_bit u_sync_mark_locked (
    .clk (clk),
    .rst (rst),
    .d   (mark_locked),
    .q   (mark_locked_sync)
  );

  // The four bits change on core edges, and each crossing is bounded well within one tx cycle, so the bits
  // that one core edge changes are captured on one tx edge or on two successive ones. The state is taken only
  // when two successive samples agree: a sample that mixes two core states differs from the next one, and no
  // word is built from it.
  assign state_sync = {send_words_sync, send_probe_sync, heard_sync, mark_locked_sync};

  // After a reset the state stays at its reset value until the core has flushed the buffer. A core stopped
  // through the reset still shows its old state, and the buffer's entries would be sent again.
  always_ff @(posedge clk) begin
    if (rst) begin
      state_seen <= '0;
      {send_words_tx, send_probe_tx, heard_tx, mark_locked_tx} <= '0;
    end else begin
      state_seen <= state_sync;
      if (state_sync == state_seen && !reset_pending) begin
        {send_words_tx, send_probe_tx, heard_tx, mark_locked_tx} <= state_sync;
      end
    end
  end

  // WORD SELECTION
  assign training_next = !send_words_tx && !send_probe_tx;
  assign buffer_read = send_words_tx && !send_probe_tx && !buffer_hold && !buffer_empty;

  always_comb begin
    body_next = '0;
    if (buffer_read) begin
      body_next = buffer_word;
    end else if (send_probe_tx) begin
      body_next[KIND_MSB:KIND_LSB] = KIND_PROBE;
      body_next[FLAG_BIT] = heard_tx;
    end
  end

  always_ff @(posedge clk) begin
    body <= body_next;
  end

  // IDLE words go out during the reset, and the first training run starts from index 0 after it. A run of
  // index 0 words through the reset would give a receiver a wrong lane offset. The mark is registered beside
  // the word choice, so that a training word takes both from one state.
  always_ff @(posedge clk) begin
    if (rst) begin
      training <= 1'b0;
      training_mark <= 1'b0;
      training_index <= 4'd0;
    end else begin
      training <= training_next;
      training_mark <= mark_locked_tx;
      training_index <= training ? training_index + 4'd1 : 4'd0;
    end
  end

  // PHY OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (training) begin
      tx_data <= training_word(training_index, training_mark);
    end else begin
      tx_data <= {crc16(body), body};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      probe_flag_sent <= 1'b0;
    end else begin
      probe_flag_sent <= !training && body[KIND_MSB:KIND_LSB] == KIND_PROBE && body[FLAG_BIT];
    end
  end

endmodule
