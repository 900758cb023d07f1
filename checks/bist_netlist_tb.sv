`timescale 1ns / 1ps

module bist_netlist_tb;

  merida_pxb_tb bench ();

  // The stuck bit is set for the first BIST run alone, which the testbench expects to pass. Set
  // from the start, it would fail the traffic ahead of that run first, and the BIST result could
  // fall behind the testbench's limit of 25 printed errors.
  initial begin
    wait (bench.err_allowed);
    pxb_macro_fault_pkg::vertex_fault = 1;
    wait (!bench.err_allowed);
    pxb_macro_fault_pkg::vertex_fault = 0;
  end

endmodule
