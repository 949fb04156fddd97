// Merge of the four reorder banks into one in-order flit stream.
module merge
  import sandpoint_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       clear,
  input  logic [LINKS-1:0]           notice_valid,
  input  logic [4*LINKS-1:0]         notice_dest,
  input  logic [8*LINKS-1:0]         notice_seq,
  input  logic [LINKS-1:0]           urgent_if_read,
  input  logic [LINKS-1:0]           urgent_if_idle,
  output logic [LINKS-1:0]           rd_valid,
  output logic [8*LINKS-1:0]         rd_addr,
  input  logic [FLIT_BITS*LINKS-1:0] rd_data,         // each bank's register, the edge after its read
  output logic [8*DESTS-1:0]         expected,
  input  logic                       credit_pulse,
  input  logic                       ready,
  input  logic                       resp_request,
  output logic                       resp_grant,
  output logic                       out_valid,
  output logic [FLIT_BITS-1:0]       out_flit         // from the bank registers through the bank select
);

  // SHARED SIGNALS
  logic [LINKS*DESTS-1:0]  notice_hot;      // bank b notices destination d, in the window
  logic [LINKS*WINDOW-1:0] notice_slot;
  logic [LINKS-1:0]        notice_at_expected;
  logic [LINKS-1:0]        notice_after_expected;
  logic [DESTS*LINKS-1:0]  first_bank;
  logic [DESTS-1:0]        request;         // some bank is available, registered
  logic [DESTS-1:0]        request_next;
  logic [DESTS-1:0]        grant;
  logic [DESTS-1:0]        picked;
  logic [LINKS-1:0]        urgent_next;     // bank queue will hold 2 or more words

  // NOTICES
  // The bank checked the notice one cycle ago, so it is checked again against this cycle's expected value.
  // A notice of the slot that this edge picks passes that check and is dropped by clearing the picked slot
  // after setting the noticed one.
  for (genvar b = 0; b < LINKS; b++) begin : g_notice
    logic [3:0] dest;
    logic [7:0] seq;
    logic [7:0] dest_expected;
    logic [7:0] distance;

    assign dest = notice_dest[4*b +: 4];
    assign seq = notice_seq[8*b +: 8];
    assign dest_expected = expected[8*dest +: 8];
    assign distance = seq - dest_expected;
    assign notice_hot[DESTS*b +: DESTS] = notice_valid[b] && distance < 8'(WINDOW) ? DESTS'(1) << dest : '0;
    assign notice_slot[WINDOW*b +: WINDOW] = WINDOW'(1) << seq[3:0];
    assign notice_at_expected[b] = seq == dest_expected;
    assign notice_after_expected[b] = seq == dest_expected + 8'd1;
  end

  localparam int CHOICE_BITS = 8 + LINKS;     // address and bank of one destination's pick

  logic [CHOICE_BITS*DESTS-1:0] choices;

  // HEAD TABLES AND EXPECTED SEQUENCES
  // held copies each bank's head bit at the expected slot into a register, so the pick needs no slot
  // lookup. On a pick it takes the bit of the following slot, else its own, each with this edge's notices.
  // available is held without the banks whose queued write wins in the next cycle. It and the request flags
  // below are registered beside held, so that the pick starts from flip-flops.
  for (genvar d = 0; d < DESTS; d++) begin : g_dest
    logic [7:0]        seq;
    logic [3:0]        following;
    logic [WINDOW-1:0] expected_slot;
    logic [WINDOW-1:0] cleared_slot;
    logic [LINKS-1:0]  held;
    logic [LINKS-1:0]  held_now;
    logic [LINKS-1:0]  held_following;
    logic [LINKS-1:0]  held_next;
    logic [LINKS-1:0]  available;
    logic [LINKS-1:0]  available_next;

    assign following = seq[3:0] + 4'd1;
    assign expected_slot = WINDOW'(1) << seq[3:0];
    assign cleared_slot = picked[d] ? expected_slot : '0;

    for (genvar b = 0; b < LINKS; b++) begin : g_bank
      logic [WINDOW-1:0] slots;
      logic              noticed;

      assign noticed = notice_hot[DESTS*b + d];
      assign held_now[b] = held[b] || (noticed && notice_at_expected[b]);
      assign held_following[b] = slots[following] || (noticed && notice_after_expected[b]);

      always_ff @(posedge clk) begin
        if (rst || clear) begin
          slots <= '0;
        end else begin
          slots <= (slots | (noticed ? notice_slot[WINDOW*b +: WINDOW] : '0)) & ~cleared_slot;
        end
      end
    end

    assign held_next = picked[d] ? held_following : held_now;
    assign available_next = held_next & ~urgent_next;
    assign request_next[d] = available_next != '0;

    always_ff @(posedge clk) begin
      if (rst || clear) begin
        seq <= '0;
        held <= '0;
        available <= '0;
      end else begin
        seq <= seq + 8'(picked[d]);
        held <= held_next;
        available <= available_next;
      end
    end

    assign first_bank[LINKS*d +: LINKS] = available & (~available + 1'b1);
    assign choices[CHOICE_BITS*d +: CHOICE_BITS] = {4'(d), seq[3:0], first_bank[LINKS*d +: LINKS]};
    assign expected[8*d +: 8] = seq;
  end

  // ROUND ROBIN
  // Prefix ORs in four doubling steps find the first request after the last pick, or else from 0
  function automatic logic [DESTS-1:0] earlier(input logic [DESTS-1:0] requests);
    logic [DESTS-1:0] span;
    span = requests | (requests << 1);
    span = span | (span << 2);
    span = span | (span << 4);
    span = span | (span << 8);
    return span << 1;
  endfunction

  logic [DESTS-1:0] turn_mask;      // destinations after the last pick
  logic [DESTS-1:0] turn_next;
  logic [DESTS-1:0] masked;         // requests after the last pick, registered
  logic [DESTS-1:0] masked_next;
  logic [DESTS-1:0] masked_earlier;
  logic [DESTS-1:0] request_earlier;
  logic             has_masked;

  assign has_masked = masked != '0;
  assign masked_earlier = earlier(masked);
  assign request_earlier = earlier(request);
  assign grant = has_masked ? masked & ~masked_earlier : request & ~request_earlier;

  // BANK READ
  // The address and bank come from two lowest-first trees, over the requests after the last pick and over
  // all requests, which run beside the one-hot grant instead of after it, because the wire to the farthest
  // bank's SRAM follows in the same cycle. With no request the bank field is 0, since a destination's
  // first_bank is 0 whenever its request is.
  function automatic logic [CHOICE_BITS-1:0] lowest(input logic [DESTS-1:0] valid,
                                                    input logic [CHOICE_BITS*DESTS-1:0] choice);
    logic [DESTS-1:0]             level_valid;
    logic [CHOICE_BITS*DESTS-1:0] level_choice;
    level_valid = valid;
    level_choice = choice;
    for (int width = DESTS / 2; width > 0; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        level_choice[CHOICE_BITS*i +: CHOICE_BITS] = level_valid[2*i] ? level_choice[CHOICE_BITS*2*i +: CHOICE_BITS]
                                                                     : level_choice[CHOICE_BITS*(2*i+1) +: CHOICE_BITS];
        level_valid[i] = level_valid[2*i] || level_valid[2*i+1];
      end
    end
    return level_choice[CHOICE_BITS-1:0];
  endfunction

  logic                   credit_held;    // credit_count is not 0
  logic                   pick_enable;
  logic                   picking;
  logic [CHOICE_BITS-1:0] masked_choice;
  logic [CHOICE_BITS-1:0] any_choice;
  logic [CHOICE_BITS-1:0] pick_choice;

  assign pick_enable = credit_held && ready && !resp_request && !clear;
  assign picked = pick_enable ? grant : '0;
  assign picking = picked != '0;

  assign masked_choice = lowest(masked, choices);
  assign any_choice = lowest(request, choices);
  assign pick_choice = has_masked ? masked_choice : any_choice;
  assign rd_valid = pick_enable ? pick_choice[LINKS-1:0] : '0;
  assign rd_addr = {LINKS{pick_choice[CHOICE_BITS-1:LINKS]}};

  // REQUEST REGISTERS
  // The turn moves only on a pick and is kept through a clear
  assign turn_next = picking ? (has_masked ? masked_earlier : request_earlier) : turn_mask;
  assign masked_next = request_next & turn_next;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      request <= '0;
      masked <= '0;
    end else begin
      request <= request_next;
      masked <= masked_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      turn_mask <= '0;
    end else begin
      turn_mask <= turn_next;
    end
  end

  // WRITE PRIORITY
  // Same update as the bank's own queue state, from the two outcomes that the bank prepares
  assign urgent_next = (rd_valid & urgent_if_read) | (~rd_valid & urgent_if_idle);

  // EGRESS CREDITS
  logic [7:0] credit_count;
  logic       credit_used;
  logic [7:0] credit_sum;

  assign resp_grant = resp_request && credit_held && ready;
  assign credit_used = resp_grant || picking;
  assign credit_sum = credit_count + 8'(credit_pulse);

  always_ff @(posedge clk) begin
    if (rst || !ready) begin
      credit_count <= '0;
      credit_held <= 1'b0;
    end else begin
      credit_count <= credit_sum - 8'(credit_used);
      credit_held <= credit_used ? credit_sum != 8'd1 : credit_sum != 8'd0;
    end
  end

  // READ DATA
  // The banks register their own read data, so only the bank select is registered here. The selected word
  // goes on to the egress staging register without a register of its own in the merge.
  logic [LINKS-1:0] read_bank;
  logic [LINKS-1:0] flit_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_bank <= '0;
      flit_bank <= '0;
      out_valid <= 1'b0;
    end else begin
      read_bank <= rd_valid;
      flit_bank <= read_bank;
      out_valid <= read_bank != '0;
    end
  end

  always_comb begin
    out_flit = '0;
    for (int b = 0; b < LINKS; b++) begin
      out_flit = out_flit | (rd_data[FLIT_BITS*b +: FLIT_BITS] & {FLIT_BITS{flit_bank[b]}});
    end
  end

endmodule
