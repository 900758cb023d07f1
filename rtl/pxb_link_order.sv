module pxb_link_order #(
  parameter int DEPTH = 12
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       push,
  input  logic [1:0] push_mask,
  input  logic       pop,
  output logic [1:0] head,
  output logic [1:0] next_head
);

  localparam int CW = $clog2(DEPTH + 1);

  // shift register, so the head is always entry 0
  logic [DEPTH-1:0][1:0] entry;
  logic [CW-1:0]         count;
  logic [CW-1:0]         slot;

  assign slot = pop ? count - 1'b1 : count;
  assign head      = entry[0];
  assign next_head = pop ? entry[1] : entry[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry <= '0;
      count <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push && slot == CW'(i))
          entry[i] <= push_mask;
        else if (pop)
          entry[i] <= (i == DEPTH - 1) ? 2'd0 : entry[i+1];
      end
      count <= count + CW'(push) - CW'(pop);
    end
  end

endmodule
