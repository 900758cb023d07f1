`timescale 1ps / 1ps

module xprop_tb;

  localparam real CLK_PERIOD = 740.7;
  localparam real TCK_PERIOD = 40000.0;
  localparam int  RESET_TREE = 6;
  localparam int  WATCH_CYCLES = 300;

  `define GEO(n) \
    logic geo``n``_valid = 1'b0; logic geo``n``_ready; logic [127:0] geo``n``_data = '0; \
    logic [15:0] geo``n``_par = '0; logic [1:0] geo``n``_kind = '0; logic geo``n``_kpar = 1'b0;
  `define RAS(n) \
    logic ras``n``_valid; logic [135:0] ras``n``_flit; logic [16:0] ras``n``_par; logic [2:0] ras``n``_src; \
    logic ras``n``_spar; logic ras``n``_perr; logic ras``n``_credit = 1'b0;
  `define LNK(n) \
    logic lnk``n``_valid; logic [135:0] lnk``n``_flit; logic [16:0] lnk``n``_par; logic [2:0] lnk``n``_src; \
    logic [1:0] lnk``n``_owner; logic lnk``n``_spar; logic lnk``n``_perr; logic lnk``n``_credit = 1'b0;

  `GEO(0) `GEO(1) `GEO(2) `GEO(3) `GEO(4) `GEO(5)
  `RAS(0) `RAS(1)
  `LNK(0) `LNK(1) `LNK(2)

  logic        clk = 1'b0;
  logic        rst_n = 1'bx;
  logic        tck = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        trst_n = 1'bx;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [1:0]  die_id = 2'd1;
  logic        err;

  merida_pxb dut (.*);

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(TCK_PERIOD / 2) tck = ~tck;

  // 6 ready, 5 valid, 5 perr, err and 16 scan outputs
  wire [32:0] controls = {
    geo0_ready, geo1_ready, geo2_ready, geo3_ready, geo4_ready, geo5_ready,
    ras0_valid, ras1_valid, lnk0_valid, lnk1_valid, lnk2_valid,
    ras0_perr, ras1_perr, lnk0_perr, lnk1_perr, lnk2_perr,
    err, scan_out};

  int failures = 0;

  task automatic expect_known(string what);
    if ($isunknown(controls)) begin
      failures++;
      if (failures <= 10)
        $display("xprop: %s at %0t ps: unknown control output (ready, valid, perr, err, scan_out: %b)",
                 what, $time, controls);
    end
  endtask

  // Both resets start unknown and are asserted off the clock edges for their minimum lengths.
  initial begin
    #(CLK_PERIOD / 4) rst_n = 1'b0;
    #(8 * CLK_PERIOD) rst_n = 1'b1;
    repeat (RESET_TREE) @(posedge clk);
    repeat (WATCH_CYCLES) begin
      @(negedge clk);
      expect_known("clk");
    end
  end

  initial begin
    #(TCK_PERIOD / 4) trst_n = 1'b0;
    #(3 * TCK_PERIOD) trst_n = 1'b1;
    repeat (8) begin
      @(posedge tck);
      if ($isunknown(tdo)) begin
        failures++;
        $display("xprop: tdo unknown at %0t ps", $time);
      end
    end
  end

  initial begin
    #(12 * TCK_PERIOD);
    if (failures != 0) $fatal(1, "xprop: %0d unknown samples after reset", failures);
    $display("xprop: pass, control outputs known through %0d clk and 8 tck cycles after reset", WATCH_CYCLES);
    $finish;
  end

endmodule
