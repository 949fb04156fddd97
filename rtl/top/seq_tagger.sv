// Next and acknowledged sequence of each destination, and the send window between them.
module seq_tagger
  import sandpoint_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // new flit leaving the sprayer
  input  logic         issue,
  input  logic [15:0]  issue_dest,       // one-hot

  // pointers returned in the control words
  input  logic         ack_valid,
  input  logic [127:0] ack_pointer,

  // restart from the far die
  input  logic         restart,

  output logic [127:0] next_seq,
  output logic [127:0] acked_seq,
  output logic [79:0]  outstanding,      // next - acked, 0 to 16
  output logic [15:0]  window_open,
  output logic [15:0]  ack_moved,
  output logic         freeze,
  output logic         lost_valid,
  output logic [4:0]   lost_count
);

  logic [7:0]  next_q [DESTS];
  logic [7:0]  acked_q [DESTS];
  logic [4:0]  count [DESTS];
  logic [7:0]  issue_next;      // next of the issue's destination, plus one
  logic [15:0] issue_hit;
  logic        frozen;
  logic [3:0]  step;
  logic        restart_end;

  assign freeze = frozen | restart;
  assign restart_end = frozen & (step == 4'd15);

  // NEXT SEQUENCE
  // The issue's destination comes from a register early in the cycle and the issue itself late, so the
  // incremented sequence is prepared from the destination alone and the issue only selects it. A sum formed
  // per destination would let synthesis fold the issue into its carry chain.
  always_comb begin
    logic [7:0] selected;
    selected = '0;
    for (int d = 0; d < DESTS; d++) begin
      selected = selected | (next_q[d] & {8{issue_dest[d]}});
    end
    issue_next = selected + 8'd1;
  end

  // POINTER CHECK
  // A pointer is taken when it lies in (acked, next]. Both distances come straight from registers, and with
  // at most 16 flits in flight their sum equals next - acked whenever both are in range.
  for (genvar d = 0; d < DESTS; d++) begin : g_dest
    logic [7:0] pointer;
    logic [7:0] ahead;
    logic [7:0] behind;

    assign pointer = ack_pointer[8*d +: 8];
    assign ahead = pointer - acked_q[d];
    assign behind = next_q[d] - pointer;
    assign count[d] = next_q[d][4:0] - acked_q[d][4:0];
    assign ack_moved[d] = ack_valid & ~frozen & (ahead != 8'd0) & (ahead <= 8'd16) & (behind < 8'd16);
    assign issue_hit[d] = issue & issue_dest[d];

    assign next_seq[8*d +: 8] = next_q[d];
    assign acked_seq[8*d +: 8] = acked_q[d];
    assign outstanding[5*d +: 5] = count[d];

    always_ff @(posedge clk) begin
      if (rst | restart_end) begin
        next_q[d] <= '0;
        acked_q[d] <= '0;
      end else begin
        if (issue_hit[d]) begin
          next_q[d] <= issue_next;
        end
        if (ack_moved[d]) begin
          acked_q[d] <= pointer;
        end
      end
    end
  end

  // WINDOW
  // Each flag is registered from this cycle's count. A flit sent in this cycle is allowed for by a limit one
  // lower, and a pointer taken in this cycle opens the window one cycle late.
  always_ff @(posedge clk) begin
    if (rst | restart_end) begin
      window_open <= '1;
    end else begin
      for (int d = 0; d < DESTS; d++) begin
        if (issue_hit[d]) begin
          window_open[d] <= ~count[d][4] & (count[d][3:0] != 4'hF);
        end else begin
          window_open[d] <= ~count[d][4];
        end
      end
    end
  end

  // RESTART
  // The far die lost its banks, so every flit in flight is dropped. Sending stops while the counts are added
  // up one destination per cycle, and then both pointers of every destination go to zero.
  always_ff @(posedge clk) begin
    if (rst) begin
      frozen <= 1'b0;
      step <= '0;
      lost_valid <= 1'b0;
      lost_count <= '0;
    end else begin
      if (restart & ~frozen) begin
        frozen <= 1'b1;
      end else if (restart_end) begin
        frozen <= 1'b0;
      end
      if (frozen) begin
        step <= step + 4'd1;
      end else begin
        step <= '0;
      end
      lost_valid <= frozen;
      lost_count <= count[step];
    end
  end

endmodule
