module pxb_reset_tree (
  input  logic       clk,
  input  logic       rst_n,
  output logic [5:0] partition_rst_n,
  output logic       centre_rst_n,
  output logic       east_rst_n,
  output logic       west_rst_n);

  logic synced_rst_n;
  logic trunk_rst_n;

  pxb_sync #(.WIDTH(1)) u_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (synced_rst_n));

  // trunk at the centre, then one leaf per partition and per top region
  always_ff @(posedge clk) begin
    trunk_rst_n     <= synced_rst_n;
    partition_rst_n <= {6{trunk_rst_n}};
    centre_rst_n    <= trunk_rst_n;
    east_rst_n      <= trunk_rst_n;
    west_rst_n      <= trunk_rst_n;
  end

endmodule
