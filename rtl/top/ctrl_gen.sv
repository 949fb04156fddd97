// Control, restart and acknowledge words for each link, the restart exchange and the merge of returned pointers.
module ctrl_gen
  import sandpoint_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [3:0]   link_up,          // registered beside the partitions

  // received words, classified at the top
  input  logic [3:0]   rx_word,          // any word on rxc
  input  logic [3:0]   rx_control,       // CONTROL on a synchronized link
  input  logic [3:0]   rx_traffic,       // DATA or CONTROL on any link
  input  logic [3:0]   rx_restart,
  input  logic [3:0]   rx_restart_flagged,  // RESTART sent after the far die's restart was complete
  input  logic [3:0]   rx_restart_ack,
  input  logic [511:0] rx_payload,

  // restart state
  output logic [3:0]   synced,
  output logic [3:0]   link_ready,       // synced, and the far end's RESTART answered: data may go out
  output logic         restart_done,     // our own restart is complete
  output logic         data_enable,      // restart_done and no hold: new data flits may be sent
  output logic         clear,            // the far die restarted

  // control words to the sprayer
  output logic [3:0]   ctrl_request,
  output logic [11:0]  ctrl_kind,
  input  logic [3:0]   ctrl_sent,
  output logic [31:0]  rx_count,

  // acknowledged pointers to the tagger
  output logic         ack_valid,
  output logic [127:0] ack_pointer
);

  // A control word is asked for 33 to 36 cycles after the last one, in the link's own slot of four cycles.
  // The slots keep the links from asking in the same cycle, which would leave a data flit no link at all.
  // A full link returns a credit about every 2.7 cycles, so the gap stays within the 40 cycles allowed while
  // the control share of a link stays near 7.5%.
  localparam logic [5:0] CONTROL_DUE = 6'd33;
  localparam logic [5:0] SINCE_MAX = 6'd63;

  // After the hold ends, a link that comes up within this many cycles still gets peer_restart
  localparam logic [6:0] MARK_CYCLES = 7'd64;

  // RESTART EXCHANGE
  logic [3:0] link_up_last;
  logic [3:0] link_rise;
  logic [3:0] peer_restart;
  logic [3:0] marked;
  logic       restart_event;
  logic       data_held;
  logic [6:0] mark_left;
  logic       done_next;
  logic       held_next;

  assign link_rise = link_up & ~link_up_last;
  assign marked = peer_restart | (link_rise & {4{data_held | (mark_left != 7'd0)}});
  assign restart_event = (rx_restart & ~rx_restart_flagged & ~marked) != 4'd0;
  assign done_next = restart_done | (rx_restart_ack != 4'd0);
  assign held_next = restart_event | (data_held & (rx_traffic == 4'd0));

  // Every bring-up waits for its own RESTART_ACK, also after our restart is complete, because the far end may
  // have sent words on the link before the far die acted on our restart. The ACK comes after those words.
  // Data waits in addition for our answer to the far end's RESTART. The far end drops DATA until that answer
  // reaches it, and the answer goes out on the link ahead of any data word.
  logic [3:0] ack_sent_any;
  logic [3:0] answered;

  always_ff @(posedge clk) begin
    if (rst) begin
      link_up_last <= '0;
      synced <= '0;
      answered <= '0;
      restart_done <= 1'b0;
    end else begin
      link_up_last <= link_up;
      synced <= (synced | rx_restart_ack) & link_up;
      answered <= (answered | ack_sent_any) & link_up;
      restart_done <= done_next;
    end
  end

  assign link_ready = synced & answered;

  // Acting marks every link that is up, and every link that comes up while new data is held or in the
  // MARK_CYCLES after, so that an unflagged RESTART of the same restart still in flight on it changes nothing.
  // A link that was in PROBE when the hold ended comes up within the difference of two link latencies. A link
  // counts as marked in the cycle it comes up, because its first word can arrive in that cycle. The first DATA
  // or CONTROL word from the far die ends the hold. Acting wins over such a word in the same cycle, and the
  // hold then waits for the next one.
  always_ff @(posedge clk) begin
    if (rst) begin
      peer_restart <= '0;
      data_held <= 1'b0;
      mark_left <= '0;
      data_enable <= 1'b0;
      clear <= 1'b0;
    end else begin
      if (restart_event) begin
        peer_restart <= link_up;
      end else begin
        peer_restart <= marked & ~rx_traffic & link_up;
      end
      if (restart_event) begin
        mark_left <= '0;
      end else if (data_held & ~held_next) begin
        mark_left <= MARK_CYCLES;
      end else if (mark_left != 7'd0) begin
        mark_left <= mark_left - 7'd1;
      end
      data_held <= held_next;
      data_enable <= done_next & ~held_next;
      clear <= restart_event;
    end
  end

  // WORDS PER LINK
  logic [1:0] slot;
  logic [5:0] since [LINKS];
  logic [3:0] periodic;
  logic [3:0] restart_turn;
  logic [1:0] acks_owed [LINKS];
  logic [7:0] received [LINKS];

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= '0;
    end else begin
      slot <= slot + 2'd1;
    end
  end

  for (genvar l = 0; l < LINKS; l++) begin : g_link
    logic ack_first;
    logic ack_sent;
    logic periodic_sent;
    logic send_restart;

    assign ack_first = acks_owed[l] != 2'd0;
    assign ack_sent = ctrl_sent[l] & ack_first;
    assign ack_sent_any[l] = ack_sent;
    assign periodic_sent = ctrl_sent[l] & ~ack_first;
    assign ctrl_request[l] = link_up[l] & (ack_first | periodic[l]);
    // Until its RESTART_ACK arrives, a link of a die whose restart is complete alternates RESTART with CONTROL,
    // counted from the link's first slot, which is a RESTART; until the restart is complete every slot is a
    // RESTART. The ACK needs a round trip, and on a slow link the far end's control timeout would expire if only
    // RESTART words arrived meanwhile. The kind is chosen from the completion state of the next cycle, in which
    // the partition port register sets the RESTART flag, so that kind and flag come from one state.
    assign send_restart = ~synced[l] & (~done_next | restart_turn[l]);
    assign ctrl_kind[3*l +: 3] = ack_first ? KIND_RESTART_ACK : (send_restart ? KIND_RESTART : KIND_CONTROL);
    assign rx_count[8*l +: 8] = received[l];

    // Every RESTART is answered by exactly one RESTART_ACK. Owed answers are kept in a small count, because
    // two RESTART words can arrive before the first answer gets a credit.
    always_ff @(posedge clk) begin
      if (rst | ~link_up[l]) begin
        since[l] <= SINCE_MAX;
        periodic[l] <= 1'b0;
        restart_turn[l] <= 1'b1;
        acks_owed[l] <= '0;
      end else begin
        if (periodic_sent) begin
          restart_turn[l] <= ~restart_turn[l];
        end
        if (periodic_sent) begin
          since[l] <= '0;
        end else if (since[l] != SINCE_MAX) begin
          since[l] <= since[l] + 6'd1;
        end
        if (periodic_sent) begin
          periodic[l] <= 1'b0;
        end else if ((since[l] >= CONTROL_DUE) & (slot == 2'(l))) begin
          periodic[l] <= 1'b1;
        end
        if (rx_restart[l] & ~ack_sent & (acks_owed[l] != 2'd3)) begin
          acks_owed[l] <= acks_owed[l] + 2'd1;
        end else if (ack_sent & ~rx_restart[l]) begin
          acks_owed[l] <= acks_owed[l] - 2'd1;
        end
      end
    end

    // The count starts again with every bring-up, like the far end's count of words sent. A word that arrives
    // in the cycle the registered link_up still shows the link down is the first of the new count.
    always_ff @(posedge clk) begin
      if (rst) begin
        received[l] <= '0;
      end else if (~link_up[l]) begin
        received[l] <= 8'(rx_word[l]);
      end else begin
        received[l] <= received[l] + 8'(rx_word[l]);
      end
    end
  end

  // POINTER MERGE
  // The latest pointers of each link wait in a holding register and are handed to the tagger one link per
  // cycle. Pointers are cumulative, so a newer word from one link replaces the older, and taking links in turn
  // ends at the most advanced pointer of each destination.
  logic [3:0]   hold_valid;
  logic [127:0] hold_pointer [LINKS];
  logic [1:0]   turn;
  logic [3:0]   pick;
  logic [127:0] pick_pointer;
  logic         ack_clk;

  for (genvar l = 0; l < LINKS; l++) begin : g_hold
    logic         hold_clk;
    logic [127:0] pointer_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (rx_control[l]),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      pointer_q <= rx_payload[128*l +: 128];
    end

    assign hold_pointer[l] = pointer_q;
  end

  // Round robin from the link after the last one taken
  always_comb begin
    logic [7:0] doubled;
    logic [3:0] rotated;
    logic [3:0] first;
    doubled = {hold_valid, hold_valid};
    rotated = 4'(doubled >> turn);
    first = rotated & ~(rotated - 4'd1);
    pick = 4'(({first, first} << turn) >> 4);
  end

  always_comb begin
    pick_pointer = '0;
    for (int l = 0; l < LINKS; l++) begin
      pick_pointer = pick_pointer | (hold_pointer[l] & {128{pick[l]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst | restart_event) begin
      hold_valid <= '0;
      turn <= '0;
      ack_valid <= 1'b0;
    end else begin
      hold_valid <= (hold_valid & ~pick) | rx_control;
      if (pick != 4'd0) begin
        turn <= {pick[3] | pick[2], pick[3] | pick[1]} + 2'd1;
      end
      ack_valid <= pick != 4'd0;
    end
  end

  clock_gate u_ack_gate (
    .clk         (clk),
    .enable      (hold_valid != 4'd0),
    .test_enable (scan_en),
    .gated_clk   (ack_clk)
  );

  always_ff @(posedge ack_clk) begin
    ack_pointer <= pick_pointer;
  end

endmodule
