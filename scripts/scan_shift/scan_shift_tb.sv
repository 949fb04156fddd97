`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_cycles.svh"

  localparam real HALF_PERIOD = 5.0;  // 100 MHz scan_clk

  logic       scan_clk = 1'b0;
  logic       scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // DESIGN
  // Functional clocks are tied low at the top. At the partition, scan_clk drives all three clock ports.
  `include "scan_dut.svh"

  // STREAMS
  logic [30:0] lfsr [8];
  logic [7:0]  sent [SHIFT_CYCLES];
  logic [7:0]  seen [SHIFT_CYCLES];

  function automatic logic [30:0] step(input logic [30:0] value);
    return {value[29:0], value[30] ^ value[27]};
  endfunction

  initial begin
    for (int k = 0; k < 8; k++) begin
      lfsr[k] = 31'h1234567 + 31'(k * 7919);
    end

    // Test protocol: functional clocks stopped low, scan_en raised and settled, then shift
    #(4 * HALF_PERIOD);
    scan_en = 1'b1;
    #(4 * HALF_PERIOD);

    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      for (int k = 0; k < 8; k++) begin
        lfsr[k] = step(lfsr[k]);
        scan_in[k] = lfsr[k][0];
      end
      sent[cycle] = scan_in;
      #(HALF_PERIOD - 1.0);
      seen[cycle] = scan_out;
      #1.0;
      scan_clk = 1'b1;
      #HALF_PERIOD;
      scan_clk = 1'b0;
    end

    // Stop scan_clk low, then lower scan_en
    #(4 * HALF_PERIOD);
    scan_en = 1'b0;
    #(4 * HALF_PERIOD);

    for (int k = 0; k < 8; k++) begin
      $write("STREAM %0d IN ", k);
      for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
        $write("%b", sent[cycle][k]);
      end
      $write("\nSTREAM %0d OUT ", k);
      for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
        $write("%b", seen[cycle][k]);
      end
      $write("\n");
    end
    $display("SHIFT DONE cycles %0d", SHIFT_CYCLES);
    $finish;
  end

endmodule
