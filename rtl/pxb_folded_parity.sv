module pxb_folded_parity (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] write_en,
  input  logic [6:0] write_addr,
  input  logic [1:0] write_bits,
  input  logic [6:0] position_addr,
  output logic       position_bit,
  input  logic [6:0] pack_addr,
  output logic [3:1] pack_bits
);

  logic [3:0][127:0] folded;

  // quarters 0 and 2 take the low half of a beat, 1 and 3 the high half
  always_ff @(posedge clk) begin
    if (!rst_n)
      folded <= '0;
    else
      for (int q = 0; q < 4; q++)
        if (write_en[q])
          folded[q][write_addr] <= write_bits[q % 2];
  end

  assign position_bit = folded[0][position_addr];

  always_comb
    for (int q = 1; q < 4; q++)
      pack_bits[q] = folded[q][pack_addr];

endmodule
