module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [63:0] wdata_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wmask_in,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic        wclk,
  input  logic        rclk
);

  logic [63:0] memory [128];

  always @(posedge wclk) begin
    if (wen_in) memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // stuck cell at word 5, bit 0 while the fault flag is set
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
      if (pxb_macro_fault_pkg::vertex_fault && raddr_in == 7'd5) rdata_out[0] <= ~memory[5][0];
    end
  end

endmodule
