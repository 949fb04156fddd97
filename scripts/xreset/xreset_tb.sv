`timescale 1ns/1ps

module xreset_tb;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int LINK_RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 400;

  // CLOCKS
  // 941 ps core, 2500 ps tx and 2499 ps rx, at unrelated phases
  logic       core_clk = 1'b0;
  logic       tx_clk = 1'b0;
  logic [3:0] rx_clk = '0;

  always begin
    #0.470 core_clk = 1'b1;
    #0.471 core_clk = 1'b0;
  end

  always begin
    #1.250 tx_clk = ~tx_clk;
  end

  for (genvar link = 0; link < 4; link++) begin : g_rx_clock
    initial begin
      #(0.13 + 0.61 * link);
      forever begin
        #1.249 rx_clk[link] = 1'b1;
        #1.250 rx_clk[link] = 1'b0;
      end
    end
  end

  // DESIGN
  logic         core_rst_n = 1'b0;
  logic         tx_rst_n = 1'b0;
  logic [3:0]   rx_rst_n = '0;
  logic [159:0] rx_data [4];
  logic [159:0] tx_data [4];
  logic         fin_ready;
  logic         fin_credit;
  logic         fin_cfg_credit;
  logic         fout_valid;
  logic [127:0] fout_flit;
  logic [7:0]   scan_out;

  sandpoint dut (
    .core_clk       (core_clk),
    .tx_clk         (tx_clk),
    .rx_clk0        (rx_clk[0]),
    .rx_clk1        (rx_clk[1]),
    .rx_clk2        (rx_clk[2]),
    .rx_clk3        (rx_clk[3]),
    .scan_clk       (1'b0),
    .core_rst_n     (core_rst_n),
    .tx_rst_n       (tx_rst_n),
    .rx_rst_n0      (rx_rst_n[0]),
    .rx_rst_n1      (rx_rst_n[1]),
    .rx_rst_n2      (rx_rst_n[2]),
    .rx_rst_n3      (rx_rst_n[3]),
    .rx_data0       (rx_data[0]),
    .rx_data1       (rx_data[1]),
    .rx_data2       (rx_data[2]),
    .rx_data3       (rx_data[3]),
    .tx_data0       (tx_data[0]),
    .tx_data1       (tx_data[1]),
    .tx_data2       (tx_data[2]),
    .tx_data3       (tx_data[3]),
    .fin_valid      (1'b0),
    .fin_flit       ('0),
    .fin_ready      (fin_ready),
    .fin_credit     (fin_credit),
    .fin_cfg_credit (fin_cfg_credit),
    .fout_valid     (fout_valid),
    .fout_flit      (fout_flit),
    .fout_ready     (1'b1),
    .fout_credit    (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // Each link hears its own transmitter, retimed on the falling edge of its rx clock, so that the links
  // train and the receive side runs on real words.
  for (genvar link = 0; link < 4; link++) begin : g_loopback
    always @(negedge rx_clk[link]) begin
      rx_data[link] <= tx_data[link];
    end
  end

  // CHECKED SIGNALS
  localparam int CHECKED = 42;

  logic [CHECKED-1:0] control;
  string              names [CHECKED];
  logic [CHECKED-1:0] reported = '0;

  assign control = {
    fin_ready, fin_credit, fin_cfg_credit, fout_valid, scan_out,
    dut.u_core_clk_mux.clk_out, dut.u_tx_clk_mux.clk_out,
    dut.u_rx_clk0_mux.clk_out, dut.u_rx_clk1_mux.clk_out, dut.u_rx_clk2_mux.clk_out, dut.u_rx_clk3_mux.clk_out,
    dut.u_link0.link_up, dut.u_link0.link_cause, dut.u_link0.rxc_valid, dut.u_link0.txc_credit, dut.u_link0.cfg_rvalid,
    dut.u_link1.link_up, dut.u_link1.link_cause, dut.u_link1.rxc_valid, dut.u_link1.txc_credit, dut.u_link1.cfg_rvalid,
    dut.u_link2.link_up, dut.u_link2.link_cause, dut.u_link2.rxc_valid, dut.u_link2.txc_credit, dut.u_link2.cfg_rvalid,
    dut.u_link3.link_up, dut.u_link3.link_cause, dut.u_link3.rxc_valid, dut.u_link3.txc_credit, dut.u_link3.cfg_rvalid
  };

  int    position = CHECKED;

  task automatic add_name(input string text);
    position = position - 1;
    names[position] = text;
  endtask

  initial begin
    add_name("fin_ready");
    add_name("fin_credit");
    add_name("fin_cfg_credit");
    add_name("fout_valid");
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      add_name($sformatf("scan_out[%0d]", bit_index));
    end
    add_name("u_core_clk_mux.clk_out");
    add_name("u_tx_clk_mux.clk_out");
    for (int link = 0; link < 4; link++) begin
      add_name($sformatf("u_rx_clk%0d_mux.clk_out", link));
    end
    for (int link = 0; link < 4; link++) begin
      add_name($sformatf("u_link%0d.link_up", link));
      add_name($sformatf("u_link%0d.link_cause[1]", link));
      add_name($sformatf("u_link%0d.link_cause[0]", link));
      add_name($sformatf("u_link%0d.rxc_valid", link));
      add_name($sformatf("u_link%0d.txc_credit", link));
      add_name($sformatf("u_link%0d.cfg_rvalid", link));
    end
    if (position != 0) begin
      $display("XRESET ERROR: %0d names left unassigned", position);
      $finish;
    end
  end

  // CHECK
  // Every core cycle from the end of the power-on reset, on the falling edge so that the outputs have settled
  logic  checking = 1'b0;
  string phase = "power-on";
  int    samples = 0;
  int    unknown = 0;
  int    data_unknown = 0;
  int    up_samples [4] = '{0, 0, 0, 0};
  int    ready_samples = 0;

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
      if ($isunknown({tx_data[0], tx_data[1], tx_data[2], tx_data[3]}) ||
          (fout_valid === 1'b1 && $isunknown(fout_flit))) begin
        data_unknown++;
      end
      if (fin_ready === 1'b1) begin
        ready_samples++;
      end
      up_samples[0] += int'(dut.u_link0.link_up === 1'b1);
      up_samples[1] += int'(dut.u_link1.link_up === 1'b1);
      up_samples[2] += int'(dut.u_link2.link_up === 1'b1);
      up_samples[3] += int'(dut.u_link3.link_up === 1'b1);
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

  task automatic rx_reset(input int link);
    rx_rst_n[link] = 1'b0;
    repeat (LINK_RESET_CYCLES) @(posedge rx_clk[link]);
    #0.1 rx_rst_n[link] = 1'b1;
  endtask

  task automatic idle(input string name);
    repeat (IDLE_CYCLES) @(posedge core_clk);
    $display("PHASE %s done at %0.3f ns", name, $realtime);
  endtask

  // SEQUENCE
  // Every reset at its minimum length from power-on, then each reset alone
  initial begin
    fork
      core_reset();
      tx_reset();
      rx_reset(0);
      rx_reset(1);
      rx_reset(2);
      rx_reset(3);
    join
    checking = 1'b1;
    idle("power-on");

    phase = "core reset alone";
    core_reset();
    idle(phase);

    phase = "tx reset alone";
    tx_reset();
    idle(phase);

    for (int link = 0; link < 4; link++) begin
      phase = $sformatf("rx reset %0d alone", link);
      rx_reset(link);
      idle(phase);
    end

    $display("NOTE tx_data, or fout_flit while valid, unknown in %0d of %0d samples", data_unknown, samples);
    $display("NOTE fin_ready high in %0d samples, link_up high in %0d %0d %0d %0d", ready_samples,
             up_samples[0], up_samples[1], up_samples[2], up_samples[3]);
    $display("XRESET checked %0d signals in %0d samples, %0d unknown", CHECKED, samples, unknown);
    $finish;
  end

  initial begin
    #20000;
    $display("XRESET ERROR: watchdog");
    $finish;
  end

endmodule
