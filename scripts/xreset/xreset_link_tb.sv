`timescale 1ns/1ps

module xreset_link_tb;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int LINK_RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 400;

  // CLOCKS
  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic rx_clk = 1'b0;

  always begin
    #0.470 core_clk = 1'b1;
    #0.471 core_clk = 1'b0;
  end

  always begin
    #1.250 tx_clk = ~tx_clk;
  end

  initial begin
    #0.37;
    forever begin
      #1.249 rx_clk = 1'b1;
      #1.250 rx_clk = 1'b0;
    end
  end

  // DESIGN
  logic         core_rst_n = 1'b0;
  logic         tx_rst_n = 1'b0;
  logic         rx_rst_n = 1'b0;
  logic [159:0] rx_data;
  logic [159:0] tx_data;
  logic         rxc_valid;
  logic [143:0] rxc_word;
  logic         txc_credit;
  logic         link_up;
  logic [1:0]   link_cause;
  logic         cfg_rvalid;
  logic [31:0]  cfg_rdata;
  logic [7:0]   scan_out;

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
    .txc_valid  (1'b0),
    .txc_word   ('0),
    .txc_credit (txc_credit),
    .link_up    (link_up),
    .link_cause (link_cause),
    .cfg_valid  (1'b0),
    .cfg_write  (1'b0),
    .cfg_addr   ('0),
    .cfg_wdata  ('0),
    .cfg_rvalid (cfg_rvalid),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  // The link hears its own transmitter, retimed on the falling edge of rx_clk.
  always @(negedge rx_clk) begin
    rx_data <= tx_data;
  end

  // CHECKED SIGNALS
  localparam int CHECKED = 14;

  logic [CHECKED-1:0] control;
  string              names [CHECKED];
  logic [CHECKED-1:0] reported = '0;

  assign control = {rxc_valid, txc_credit, link_up, link_cause, cfg_rvalid, scan_out};

  initial begin
    names[13] = "rxc_valid";
    names[12] = "txc_credit";
    names[11] = "link_up";
    names[10] = "link_cause[1]";
    names[9] = "link_cause[0]";
    names[8] = "cfg_rvalid";
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      names[bit_index] = $sformatf("scan_out[%0d]", bit_index);
    end
  end

  // CHECK
  logic  checking = 1'b0;
  string phase = "power-on";
  int    samples = 0;
  int    unknown = 0;
  int    data_unknown = 0;
  int    up_samples = 0;

  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      for (int index = 0; index < CHECKED; index++) begin
        if (control[index] !== 1'b0 && control[index] !== 1'b1) begin
          unknown++;
          if (!reported[index]) begin
            reported[index] = 1'b1;
            $display("UNKNOWN %s = %b at %0.3f ns, %s", names[index], control[index], $realtime, phase);
          end
        end
      end
      if ($isunknown(tx_data)) begin
        data_unknown++;
      end
      if (link_up === 1'b1) begin
        up_samples++;
      end
    end
  end

  // RESETS
  task automatic core_reset();
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #0.1 core_rst_n = 1'b1;
  endtask

  task automatic tx_reset();
    tx_rst_n = 1'b0;
    repeat (LINK_RESET_CYCLES) @(posedge tx_clk);
    #0.1 tx_rst_n = 1'b1;
  endtask

  task automatic rx_reset();
    rx_rst_n = 1'b0;
    repeat (LINK_RESET_CYCLES) @(posedge rx_clk);
    #0.1 rx_rst_n = 1'b1;
  endtask

  task automatic idle(input string name);
    repeat (IDLE_CYCLES) @(posedge core_clk);
    $display("PHASE %s done at %0.3f ns", name, $realtime);
  endtask

  // SEQUENCE
  initial begin
    fork
      core_reset();
      tx_reset();
      rx_reset();
    join
    checking = 1'b1;
    idle("power-on");

    phase = "core reset alone";
    core_reset();
    idle(phase);

    phase = "tx reset alone";
    tx_reset();
    idle(phase);

    phase = "rx reset alone";
    rx_reset();
    idle(phase);

    $display("NOTE tx_data unknown in %0d of %0d samples", data_unknown, samples);
    $display("NOTE link_up high in %0d samples", up_samples);
    $display("XRESET checked %0d signals in %0d samples, %0d unknown", CHECKED, samples, unknown);
    $finish;
  end

  initial begin
    #20000;
    $display("XRESET ERROR: watchdog");
    $finish;
  end

endmodule
