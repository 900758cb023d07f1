`timescale 1ns / 1ps

// Every functional input but rst_n is left open, so a chain that depends on one reads X.
module scan_tb;

  localparam int CHAINS = 16;
  localparam int WINDOW = 64;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  `DESIGN dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out));

  int length_max;
  int scan_flops;
  int cycles;
  logic pattern [CHAINS][];
  logic seen    [CHAINS][];

  // first delay d at which the chain's output repeats its input, inverted once a flop
  function automatic int delay_of(int chain);
    for (int d = 0; d <= length_max; d++) begin
      bit match = 1;
      for (int t = d; t < cycles && match; t++)
        match = (seen[chain][t] === (pattern[chain][t - d] ^ d[0]));
      if (match) return d;
    end
    return -1;
  endfunction

  initial begin
    automatic int total = 0;
    automatic int failed = 0;

    if (!$value$plusargs("length_max=%d", length_max) || !$value$plusargs("scan_flops=%d", scan_flops))
      $fatal(1, "scan: +length_max and +scan_flops are required");
    cycles = length_max + WINDOW;
    foreach (pattern[chain]) begin
      pattern[chain] = new[cycles];
      seen[chain] = new[cycles];
      foreach (pattern[chain, t]) pattern[chain][t] = $urandom_range(1);
    end

    // shift, sampling the output mid-cycle
    for (int t = 0; t < cycles; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][t] = scan_out[chain];
        scan_in[chain] = pattern[chain][t];
      end
      #5 clk = 1'b1;
      #5 clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int d = delay_of(chain);
      if (d < 0) begin
        $display("scan: chain %0d: the pattern never came out intact within %0d cycles", chain, length_max);
        failed++;
      end else begin
        $display("scan: chain %0d: %0d flops", chain, d);
        total += d;
      end
    end
    if (failed == 0 && total != scan_flops) begin
      $display("scan: the chains hold %0d flops, the netlist %0d scan flops", total, scan_flops);
      failed++;
    end
    if (failed != 0) $fatal(1, "scan: %0d failures", failed);
    $display("scan: pass, %0d flops in %0d chains", total, CHAINS);
    $finish;
  end

endmodule
