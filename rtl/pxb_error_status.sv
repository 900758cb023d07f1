module pxb_error_status (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tck,
  input  logic [5:0]  partition_err,
  input  logic [4:0]  output_err,
  output logic        err,
  output logic [10:0] status);

  always_ff @(posedge clk) begin
    if (!rst_n) err <= 1'b0;
    else        err <= |{output_err, partition_err};
  end

  pxb_sync #(.WIDTH(11)) u_status_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     ({output_err, partition_err}),
    .q     (status));

endmodule
