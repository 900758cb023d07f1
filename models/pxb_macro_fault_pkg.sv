package pxb_macro_fault_pkg;

  // set by a testbench to make every vertex macro model read bit 0 of word 5 inverted
  bit vertex_fault = 0;

endpackage
