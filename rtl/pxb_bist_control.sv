module pxb_bist_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tck,
  input  logic        run,
  output logic [5:0]  bist_run,
  input  logic [5:0]  bist_done,
  input  logic [5:0]  bist_fail,
  output logic [11:0] status);

  logic       run_synced;
  logic       run_centre;
  logic [5:0] done_centre;
  logic [5:0] fail_centre;
  logic [5:0] done_synced;

  // run level into clk, then the tree to the partitions
  pxb_sync #(.WIDTH(1)) u_run_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (run),
    .q     (run_synced));

  // the run level belongs to the test access port, so a core reset leaves
  // it alone and a run bit held across rst_n starts no new run
  always_ff @(posedge clk) begin
    run_centre <= run_synced;
    bist_run   <= {6{run_centre}};
  end

  // results at the centre
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_centre <= '0;
      fail_centre <= '0;
    end else begin
      done_centre <= bist_done;
      fail_centre <= bist_fail;
    end
  end

  // fail is read in tck only behind a synchronized done, by which time it is stable
  pxb_sync #(.WIDTH(6)) u_done_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     (done_centre),
    .q     (done_synced));

  assign status = {fail_centre & done_synced, done_synced};

endmodule
