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
  logic [5:0] failed_centre;
  logic [5:0] passed_centre;
  logic [5:0] failed_synced;
  logic [5:0] passed_synced;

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

  // Results at the centre, one pair of bits for each partition: failed (done with fail) and
  // passed (done without fail). A partition's done and fail change at the same edge, and fail
  // holds while done is set, so each change of a partition's result (to failed, to passed, or
  // back to neither on a core reset or a new run) changes one bit of its pair.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      failed_centre <= '0;
      passed_centre <= '0;
    end else begin
      failed_centre <= bist_done & bist_fail;
      passed_centre <= bist_done & ~bist_fail;
    end
  end

  // Both bits of every pair enter tck through the synchronizer. Since one bit of a pair changes
  // at a time, tck reads each partition's result as the old one or the new one, never a mix:
  // done never reads 1 with a fail bit that belongs to no finished run.
  pxb_sync #(.WIDTH(12)) u_result_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     ({failed_centre, passed_centre}),
    .q     ({failed_synced, passed_synced}));

  assign status = {failed_synced, failed_synced | passed_synced};

endmodule
