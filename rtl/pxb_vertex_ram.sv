module pxb_vertex_ram (
  input  logic        clk,
  input  logic        bist_sel,
  input  logic        write_en,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_en,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        bist_write_en,
  input  logic [6:0]  bist_write_addr,
  input  logic [63:0] bist_write_data,
  input  logic        bist_read_en,
  input  logic [6:0]  bist_read_addr
);

  fakeregfile_128x64 u_macro (
    .rdata_out (read_data),
    .wdata_in  (bist_sel ? bist_write_data : write_data),
    .raddr_in  (bist_sel ? bist_read_addr  : read_addr),
    .waddr_in  (bist_sel ? bist_write_addr : write_addr),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (bist_sel ? bist_write_en   : write_en),
    .ren_in    (bist_sel ? bist_read_en    : read_en),
    .wclk      (clk),
    .rclk      (clk)
  );

endmodule
