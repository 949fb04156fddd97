// Fabric ingress port with separate credit-covered buffers for data flits and configuration packets.
module fabric_ingress
  import sandpoint_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // fabric port
  input  logic         fin_valid,
  input  logic [127:0] fin_flit,
  output logic         fin_ready,
  output logic         fin_credit,
  output logic         fin_cfg_credit,

  // remap table lookup in the sprayer
  output logic [5:0]   lookup_bucket,
  input  logic [1:0]   lookup_link,

  // head of the data buffer
  output logic         head_valid,
  output logic [127:0] head_flit,
  output logic [15:0]  head_dest,        // one-hot
  output logic [1:0]   head_link,        // link of the flit's bucket
  input  logic         head_pop,

  // head of the configuration buffer
  output logic         packet_valid,
  output logic         packet_write,
  output logic [3:0]   packet_target,
  output logic [7:0]   packet_index,
  output logic [7:0]   packet_tag,
  output logic [31:0]  packet_wdata,
  input  logic         packet_pop,

  output logic         flit_in           // a data flit was accepted
);

  localparam int DATA_ENTRIES = 8;
  localparam int CFG_ENTRIES = 2;
  localparam int CFG_BITS = 53;

  // PORT REGISTERS
  logic         port_valid;
  logic [127:0] port_flit;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= fin_valid & fin_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_flit <= fin_flit;
  end

  // DECODE
  logic        data_write;
  logic        cfg_write;
  logic [15:0] port_dest;

  assign data_write = port_valid & ~port_flit[127];
  assign cfg_write = port_valid & port_flit[127];
  assign flit_in = data_write;

  always_comb begin
    port_dest = '0;
    port_dest[port_flit[123:120]] = 1'b1;
  end

  // Bucket of the flit's address, looked up in the remap table on the way into the buffer
  assign lookup_bucket = port_flit[11:6] ^ port_flit[17:12] ^ port_flit[23:18] ^ port_flit[29:24]
                       ^ port_flit[35:30] ^ port_flit[41:36] ^ port_flit[47:42];

  // DATA BUFFER
  logic [DATA_ENTRIES-1:0] write_slot;   // one-hot
  logic [DATA_ENTRIES-1:0] read_slot;    // one-hot, entry of the head
  logic [DATA_ENTRIES-1:0] follow_slot;  // one-hot, entry after the head
  logic [3:0]              data_count;
  logic [3:0]              count_in;
  logic [127:0]            entry_flit [DATA_ENTRIES];
  logic [1:0]              entry_link [DATA_ENTRIES];
  logic                    read_clk;

  assign follow_slot = {read_slot[DATA_ENTRIES-2:0], read_slot[DATA_ENTRIES-1]};
  assign count_in = data_count + 4'(data_write);

  // The pop is decided late in the cycle, so it only selects between two prepared counts
  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= 8'b0000_0001;
      data_count <= '0;
      head_valid <= 1'b0;
    end else begin
      if (data_write) begin
        write_slot <= {write_slot[DATA_ENTRIES-2:0], write_slot[DATA_ENTRIES-1]};
      end
      if (head_pop) begin
        data_count <= count_in - 4'd1;
        head_valid <= count_in != 4'd1;
      end else begin
        data_count <= count_in;
        head_valid <= count_in != 4'd0;
      end
    end
  end

  // The read pointer and the head registers are loaded through clock gates that the pop opens, so that the
  // pop drives two gate enables instead of a multiplexer at every flip-flop
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (head_pop | rst),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst) begin
      read_slot <= 8'b0000_0001;
    end else begin
      read_slot <= follow_slot;
    end
  end

  // Each entry is loaded once per eight flits, so it sits behind its own clock gate
  for (genvar i = 0; i < DATA_ENTRIES; i++) begin : g_data_entry
    logic         entry_clk;
    logic [127:0] flit_q;
    logic [1:0]   link_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (data_write & write_slot[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      flit_q <= port_flit;
      link_q <= lookup_link;
    end

    assign entry_flit[i] = flit_q;
    assign entry_link[i] = link_q;
  end

  always_comb begin
    head_flit = '0;
    for (int i = 0; i < DATA_ENTRIES; i++) begin
      head_flit = head_flit | (entry_flit[i] & {128{read_slot[i]}});
    end
  end

  // HEAD REGISTERS
  // The head's destination and link are loaded when its entry becomes the head, so that the window check
  // and the link choice downstream start from flip-flops rather than from the read multiplexer.
  logic [3:0]  follow_code;
  logic [15:0] follow_dest;
  logic [1:0]  follow_link;
  logic        write_follow;
  logic        take_port;
  logic        head_load;
  logic        head_clk;

  always_comb begin
    follow_code = '0;
    follow_link = '0;
    for (int i = 0; i < DATA_ENTRIES; i++) begin
      follow_code = follow_code | (entry_flit[i][123:120] & {4{follow_slot[i]}});
      follow_link = follow_link | (entry_link[i] & {2{follow_slot[i]}});
    end
  end

  always_comb begin
    follow_dest = '0;
    follow_dest[follow_code] = 1'b1;
  end

  // A write into an empty buffer makes a new head, and a pop takes the entry after the head, which the port
  // may write in the same cycle. In both cases a flit written now comes from the port register. The choice
  // needs no pop, because a pop always finds the buffer holding a flit.
  assign write_follow = data_write & ((write_slot & follow_slot) != '0);
  assign take_port = write_follow | ~head_valid;
  assign head_load = head_pop | (data_write & ~head_valid) | rst;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (rst) begin
      head_dest <= '0;
      head_link <= '0;
    end else if (take_port) begin
      head_dest <= port_dest;
      head_link <= lookup_link;
    end else begin
      head_dest <= follow_dest;
      head_link <= follow_link;
    end
  end

  // CONFIGURATION BUFFER
  logic                cfg_write_slot;
  logic                cfg_read_slot;
  logic [1:0]          cfg_count;
  logic [CFG_BITS-1:0] cfg_entry [CFG_ENTRIES];
  logic [CFG_BITS-1:0] cfg_fields;
  logic [CFG_BITS-1:0] cfg_head;

  assign cfg_fields = {port_flit[126], port_flit[123:104], port_flit[31:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_write_slot <= 1'b0;
      cfg_read_slot <= 1'b0;
      cfg_count <= '0;
    end else begin
      if (cfg_write) begin
        cfg_write_slot <= ~cfg_write_slot;
      end
      if (packet_pop) begin
        cfg_read_slot <= ~cfg_read_slot;
      end
      cfg_count <= cfg_count + 2'(cfg_write) - 2'(packet_pop);
    end
  end

  for (genvar i = 0; i < CFG_ENTRIES; i++) begin : g_cfg_entry
    logic                entry_clk;
    logic [CFG_BITS-1:0] fields_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (cfg_write & (cfg_write_slot == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      fields_q <= cfg_fields;
    end

    assign cfg_entry[i] = fields_q;
  end

  assign cfg_head = cfg_read_slot ? cfg_entry[1] : cfg_entry[0];
  assign packet_valid = cfg_count != 2'd0;
  assign packet_write = cfg_head[52];
  assign packet_target = cfg_head[51:48];
  assign packet_index = cfg_head[47:40];
  assign packet_tag = cfg_head[39:32];
  assign packet_wdata = cfg_head[31:0];

  // READY AND CREDITS
  logic       ready_delay;
  logic [3:0] data_owed;
  logic [1:0] cfg_owed;
  logic       owed_any;
  logic [3:0] owed_if_pop;
  logic [3:0] owed_if_idle;
  logic       cfg_grant;

  // The port opens two cycles after the synchronized reset ends. The mesh stop then counts every credit
  // from zero, so the whole buffer is owed to it.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_delay <= 1'b0;
      fin_ready <= 1'b0;
    end else begin
      ready_delay <= 1'b1;
      fin_ready <= ready_delay;
    end
  end

  // An entry freed in this cycle is granted at once, so the credit pulse leaves at the edge that frees it.
  // The owed count for both values of the pop is prepared from registers.
  assign owed_any = data_owed != 4'd0;
  assign owed_if_pop = data_owed + {3'd0, ~fin_ready};
  assign owed_if_idle = data_owed - 4'(fin_ready & owed_any);
  assign cfg_grant = fin_ready & ((cfg_owed != 2'd0) | packet_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      data_owed <= 4'(DATA_ENTRIES);
      cfg_owed <= 2'(CFG_ENTRIES);
      fin_credit <= 1'b0;
      fin_cfg_credit <= 1'b0;
    end else begin
      data_owed <= head_pop ? owed_if_pop : owed_if_idle;
      cfg_owed <= cfg_owed + 2'(packet_pop) - 2'(cfg_grant);
      fin_credit <= fin_ready & (owed_any | head_pop);
      fin_cfg_credit <= cfg_grant;
    end
  end

endmodule
