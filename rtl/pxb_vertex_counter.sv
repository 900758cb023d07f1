module pxb_vertex_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        increment,
  input  logic        preset,
  input  logic [31:0] preset_value,
  input  logic        preset_parity,
  output logic [31:0] value,
  output logic        parity_error,
  output logic        bit31_changed
);

  logic [31:0] value_q;
  logic        parity_q;
  logic        parity_error_q;
  logic        bit31_changed_q;

  logic [31:0] incremented;

  assign incremented = value_q + 32'd1;

  // The carries are built again here rather than taken from the adder. They
  // predict the new parity, so a fault in either path shows as a parity error.
  logic [31:0] carry;
  logic        carry_parity;

  always_comb begin
    logic ripple;
    ripple = 1'b1;
    for (int i = 0; i < 32; i++) begin
      carry[i] = ripple;
      ripple   = ripple & value_q[i];
    end
    carry_parity = ^carry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value_q         <= '0;
      parity_q        <= 1'b0;
      parity_error_q  <= 1'b0;
      bit31_changed_q <= 1'b0;
    end else begin
      bit31_changed_q <= 1'b0;
      if (preset) begin
        value_q  <= preset_value;
        parity_q <= preset_parity;
      end else if (increment) begin
        value_q         <= incremented;
        parity_q        <= parity_q ^ carry_parity;
        bit31_changed_q <= incremented[31] ^ value_q[31];
      end
      parity_error_q <= parity_q ^ (^value_q);
    end
  end

  assign value         = value_q;
  assign parity_error  = parity_error_q;
  assign bit31_changed = bit31_changed_q;

endmodule
