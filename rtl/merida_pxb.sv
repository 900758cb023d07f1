module merida_pxb #(
  parameter int          CREDITS     = 16,
  parameter logic [31:0] IDCODE      = 32'h2A75_0001
) (
  input  logic         geo0_valid,
  output logic         geo0_ready,
  input  logic [127:0] geo0_data,
  input  logic [15:0]  geo0_par,
  input  logic [1:0]   geo0_kind,
  input  logic         geo0_kpar,

  input  logic         geo1_valid,
  output logic         geo1_ready,
  input  logic [127:0] geo1_data,
  input  logic [15:0]  geo1_par,
  input  logic [1:0]   geo1_kind,
  input  logic         geo1_kpar,

  input  logic         geo2_valid,
  output logic         geo2_ready,
  input  logic [127:0] geo2_data,
  input  logic [15:0]  geo2_par,
  input  logic [1:0]   geo2_kind,
  input  logic         geo2_kpar,

  input  logic         geo3_valid,
  output logic         geo3_ready,
  input  logic [127:0] geo3_data,
  input  logic [15:0]  geo3_par,
  input  logic [1:0]   geo3_kind,
  input  logic         geo3_kpar,

  input  logic         geo4_valid,
  output logic         geo4_ready,
  input  logic [127:0] geo4_data,
  input  logic [15:0]  geo4_par,
  input  logic [1:0]   geo4_kind,
  input  logic         geo4_kpar,

  input  logic         geo5_valid,
  output logic         geo5_ready,
  input  logic [127:0] geo5_data,
  input  logic [15:0]  geo5_par,
  input  logic [1:0]   geo5_kind,
  input  logic         geo5_kpar,

  output logic         ras0_valid,
  output logic [135:0] ras0_flit,
  output logic [16:0]  ras0_par,
  output logic [2:0]   ras0_src,
  output logic         ras0_spar,
  output logic         ras0_perr,
  input  logic         ras0_credit,

  output logic         ras1_valid,
  output logic [135:0] ras1_flit,
  output logic [16:0]  ras1_par,
  output logic [2:0]   ras1_src,
  output logic         ras1_spar,
  output logic         ras1_perr,
  input  logic         ras1_credit,

  output logic         lnk0_valid,
  output logic [135:0] lnk0_flit,
  output logic [16:0]  lnk0_par,
  output logic [2:0]   lnk0_src,
  output logic [1:0]   lnk0_owner,
  output logic         lnk0_spar,
  output logic         lnk0_perr,
  input  logic         lnk0_credit,

  output logic         lnk1_valid,
  output logic [135:0] lnk1_flit,
  output logic [16:0]  lnk1_par,
  output logic [2:0]   lnk1_src,
  output logic [1:0]   lnk1_owner,
  output logic         lnk1_spar,
  output logic         lnk1_perr,
  input  logic         lnk1_credit,

  output logic         lnk2_valid,
  output logic [135:0] lnk2_flit,
  output logic [16:0]  lnk2_par,
  output logic [2:0]   lnk2_src,
  output logic [1:0]   lnk2_owner,
  output logic         lnk2_spar,
  output logic         lnk2_perr,
  input  logic         lnk2_credit,

  input  logic         clk,
  input  logic         rst_n,
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         trst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic [1:0]   die_id,
  output logic         err);

  localparam int SOURCES = 6;
  localparam int OUTPUTS = 5;

  logic [SOURCES-1:0]        partition_rst_n;
  logic                      centre_rst_n;
  logic                      east_rst_n;
  logic                      west_rst_n;

  logic [SOURCES-1:0][4:0]   source_enq;
  logic [SOURCES-1:0]        source_flit_valid;
  logic [SOURCES-1:0][135:0] source_flit;
  logic [SOURCES-1:0][16:0]  source_flit_par;
  logic [SOURCES-1:0][1:0]   source_flit_owner;
  logic [SOURCES-1:0]        source_flit_opar;

  logic [SOURCES-1:0][4:0]   column_enq;
  logic [SOURCES-1:0]        column_flit_valid;
  logic [SOURCES-1:0][135:0] column_flit;
  logic [SOURCES-1:0][16:0]  column_flit_par;
  logic [SOURCES-1:0][1:0]   column_flit_owner;
  logic [SOURCES-1:0]        column_flit_opar;

  logic [SOURCES-1:0][4:0]   centre_enq;
  logic [SOURCES-1:0]        centre_flit_valid;
  logic [SOURCES-1:0][135:0] centre_flit;
  logic [SOURCES-1:0][16:0]  centre_flit_par;
  logic [SOURCES-1:0][1:0]   centre_flit_owner;
  logic [SOURCES-1:0]        centre_flit_opar;

  logic [SOURCES-1:0][4:0]   arbiter_grant;
  logic [SOURCES-1:0][4:0]   centre_grant;
  logic [SOURCES-1:0][4:0]   column_grant;

  logic [OUTPUTS-1:0]        route_valid;
  logic [OUTPUTS-1:0][2:0]   route_source;
  logic [OUTPUTS-1:0]        credit_available;
  logic [OUTPUTS-1:0]        credit_return;

  logic [OUTPUTS-1:0]        out_valid;
  logic [OUTPUTS-1:0][135:0] out_flit;
  logic [OUTPUTS-1:0][16:0]  out_par;
  logic [OUTPUTS-1:0][2:0]   out_src;
  logic [OUTPUTS-1:0][1:0]   out_owner;
  logic [OUTPUTS-1:0]        out_spar;
  logic [OUTPUTS-1:0]        output_err;
  logic [1:0][1:0]           unused_ras_owner;

  logic [SOURCES-1:0]        bist_run;
  logic [SOURCES-1:0]        bist_done;
  logic [SOURCES-1:0]        bist_fail;
  logic [SOURCES-1:0]        source_err;
  logic                      tap_bist_run;
  logic [11:0]               bist_status;
  logic [10:0]               err_status;

  logic [SOURCES:0][15:0]    scan_chain;

  // reset
  pxb_reset_tree u_reset_tree (
    .clk             (clk),
    .rst_n           (rst_n),
    .partition_rst_n (partition_rst_n),
    .centre_rst_n    (centre_rst_n),
    .east_rst_n      (east_rst_n),
    .west_rst_n      (west_rst_n));

  // partitions
  pxb_source u_source0 (
    .clk        (clk),
    .rst_n      (partition_rst_n[0]),
    .die_id     (die_id),
    .geo_valid  (geo0_valid),
    .geo_ready  (geo0_ready),
    .geo_data   (geo0_data),
    .geo_par    (geo0_par),
    .geo_kind   (geo0_kind),
    .geo_kpar   (geo0_kpar),
    .enq        (source_enq[0]),
    .grant      (column_grant[0]),
    .flit_valid (source_flit_valid[0]),
    .flit       (source_flit[0]),
    .flit_par   (source_flit_par[0]),
    .flit_owner (source_flit_owner[0]),
    .flit_opar  (source_flit_opar[0]),
    .bist_run   (bist_run[0]),
    .bist_done  (bist_done[0]),
    .bist_fail  (bist_fail[0]),
    .err        (source_err[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_chain[0]),
    .scan_out   (scan_chain[1]));

  pxb_source u_source1 (
    .clk        (clk),
    .rst_n      (partition_rst_n[1]),
    .die_id     (die_id),
    .geo_valid  (geo1_valid),
    .geo_ready  (geo1_ready),
    .geo_data   (geo1_data),
    .geo_par    (geo1_par),
    .geo_kind   (geo1_kind),
    .geo_kpar   (geo1_kpar),
    .enq        (source_enq[1]),
    .grant      (column_grant[1]),
    .flit_valid (source_flit_valid[1]),
    .flit       (source_flit[1]),
    .flit_par   (source_flit_par[1]),
    .flit_owner (source_flit_owner[1]),
    .flit_opar  (source_flit_opar[1]),
    .bist_run   (bist_run[1]),
    .bist_done  (bist_done[1]),
    .bist_fail  (bist_fail[1]),
    .err        (source_err[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_chain[1]),
    .scan_out   (scan_chain[2]));

  pxb_source u_source2 (
    .clk        (clk),
    .rst_n      (partition_rst_n[2]),
    .die_id     (die_id),
    .geo_valid  (geo2_valid),
    .geo_ready  (geo2_ready),
    .geo_data   (geo2_data),
    .geo_par    (geo2_par),
    .geo_kind   (geo2_kind),
    .geo_kpar   (geo2_kpar),
    .enq        (source_enq[2]),
    .grant      (column_grant[2]),
    .flit_valid (source_flit_valid[2]),
    .flit       (source_flit[2]),
    .flit_par   (source_flit_par[2]),
    .flit_owner (source_flit_owner[2]),
    .flit_opar  (source_flit_opar[2]),
    .bist_run   (bist_run[2]),
    .bist_done  (bist_done[2]),
    .bist_fail  (bist_fail[2]),
    .err        (source_err[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_chain[2]),
    .scan_out   (scan_chain[3]));

  pxb_source u_source3 (
    .clk        (clk),
    .rst_n      (partition_rst_n[3]),
    .die_id     (die_id),
    .geo_valid  (geo3_valid),
    .geo_ready  (geo3_ready),
    .geo_data   (geo3_data),
    .geo_par    (geo3_par),
    .geo_kind   (geo3_kind),
    .geo_kpar   (geo3_kpar),
    .enq        (source_enq[3]),
    .grant      (column_grant[3]),
    .flit_valid (source_flit_valid[3]),
    .flit       (source_flit[3]),
    .flit_par   (source_flit_par[3]),
    .flit_owner (source_flit_owner[3]),
    .flit_opar  (source_flit_opar[3]),
    .bist_run   (bist_run[3]),
    .bist_done  (bist_done[3]),
    .bist_fail  (bist_fail[3]),
    .err        (source_err[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_chain[5]),
    .scan_out   (scan_chain[6]));

  pxb_source u_source4 (
    .clk        (clk),
    .rst_n      (partition_rst_n[4]),
    .die_id     (die_id),
    .geo_valid  (geo4_valid),
    .geo_ready  (geo4_ready),
    .geo_data   (geo4_data),
    .geo_par    (geo4_par),
    .geo_kind   (geo4_kind),
    .geo_kpar   (geo4_kpar),
    .enq        (source_enq[4]),
    .grant      (column_grant[4]),
    .flit_valid (source_flit_valid[4]),
    .flit       (source_flit[4]),
    .flit_par   (source_flit_par[4]),
    .flit_owner (source_flit_owner[4]),
    .flit_opar  (source_flit_opar[4]),
    .bist_run   (bist_run[4]),
    .bist_done  (bist_done[4]),
    .bist_fail  (bist_fail[4]),
    .err        (source_err[4]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_chain[4]),
    .scan_out   (scan_chain[5]));

  pxb_source u_source5 (
    .clk        (clk),
    .rst_n      (partition_rst_n[5]),
    .die_id     (die_id),
    .geo_valid  (geo5_valid),
    .geo_ready  (geo5_ready),
    .geo_data   (geo5_data),
    .geo_par    (geo5_par),
    .geo_kind   (geo5_kind),
    .geo_kpar   (geo5_kpar),
    .enq        (source_enq[5]),
    .grant      (column_grant[5]),
    .flit_valid (source_flit_valid[5]),
    .flit       (source_flit[5]),
    .flit_par   (source_flit_par[5]),
    .flit_owner (source_flit_owner[5]),
    .flit_opar  (source_flit_opar[5]),
    .bist_run   (bist_run[5]),
    .bist_done  (bist_done[5]),
    .bist_fail  (bist_fail[5]),
    .err        (source_err[5]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_chain[3]),
    .scan_out   (scan_chain[4]));

  // the top's own segment is stitched after synthesis
  // chains run 0, 1, 2 along the north row and back 5, 4, 3 along the south
  // row, so that every hop between partitions is short
  assign scan_chain[0] = scan_in;
  assign scan_out      = scan_chain[SOURCES];

  // spine, columns west (0, 3), centre (1, 4) and east (2, 5)
  pxb_spine_stage u_column_stage0 (
    .clk            (clk),
    .rst_n          (partition_rst_n[0]),
    .enq_in         (source_enq[0]),
    .flit_valid_in  (source_flit_valid[0]),
    .flit_in        (source_flit[0]),
    .flit_par_in    (source_flit_par[0]),
    .flit_owner_in  (source_flit_owner[0]),
    .flit_opar_in   (source_flit_opar[0]),
    .enq_out        (column_enq[0]),
    .flit_valid_out (column_flit_valid[0]),
    .flit_out       (column_flit[0]),
    .flit_par_out   (column_flit_par[0]),
    .flit_owner_out (column_flit_owner[0]),
    .flit_opar_out  (column_flit_opar[0]),
    .grant_in       (centre_grant[0]),
    .grant_out      (column_grant[0]));

  pxb_spine_stage u_centre_stage0 (
    .clk            (clk),
    .rst_n          (centre_rst_n),
    .enq_in         (column_enq[0]),
    .flit_valid_in  (column_flit_valid[0]),
    .flit_in        (column_flit[0]),
    .flit_par_in    (column_flit_par[0]),
    .flit_owner_in  (column_flit_owner[0]),
    .flit_opar_in   (column_flit_opar[0]),
    .enq_out        (centre_enq[0]),
    .flit_valid_out (centre_flit_valid[0]),
    .flit_out       (centre_flit[0]),
    .flit_par_out   (centre_flit_par[0]),
    .flit_owner_out (centre_flit_owner[0]),
    .flit_opar_out  (centre_flit_opar[0]),
    .grant_in       (arbiter_grant[0]),
    .grant_out      (centre_grant[0]));

  pxb_spine_stage u_column_stage1 (
    .clk            (clk),
    .rst_n          (partition_rst_n[1]),
    .enq_in         (source_enq[1]),
    .flit_valid_in  (source_flit_valid[1]),
    .flit_in        (source_flit[1]),
    .flit_par_in    (source_flit_par[1]),
    .flit_owner_in  (source_flit_owner[1]),
    .flit_opar_in   (source_flit_opar[1]),
    .enq_out        (column_enq[1]),
    .flit_valid_out (column_flit_valid[1]),
    .flit_out       (column_flit[1]),
    .flit_par_out   (column_flit_par[1]),
    .flit_owner_out (column_flit_owner[1]),
    .flit_opar_out  (column_flit_opar[1]),
    .grant_in       (centre_grant[1]),
    .grant_out      (column_grant[1]));

  pxb_spine_stage u_centre_stage1 (
    .clk            (clk),
    .rst_n          (centre_rst_n),
    .enq_in         (column_enq[1]),
    .flit_valid_in  (column_flit_valid[1]),
    .flit_in        (column_flit[1]),
    .flit_par_in    (column_flit_par[1]),
    .flit_owner_in  (column_flit_owner[1]),
    .flit_opar_in   (column_flit_opar[1]),
    .enq_out        (centre_enq[1]),
    .flit_valid_out (centre_flit_valid[1]),
    .flit_out       (centre_flit[1]),
    .flit_par_out   (centre_flit_par[1]),
    .flit_owner_out (centre_flit_owner[1]),
    .flit_opar_out  (centre_flit_opar[1]),
    .grant_in       (arbiter_grant[1]),
    .grant_out      (centre_grant[1]));

  pxb_spine_stage u_column_stage2 (
    .clk            (clk),
    .rst_n          (partition_rst_n[2]),
    .enq_in         (source_enq[2]),
    .flit_valid_in  (source_flit_valid[2]),
    .flit_in        (source_flit[2]),
    .flit_par_in    (source_flit_par[2]),
    .flit_owner_in  (source_flit_owner[2]),
    .flit_opar_in   (source_flit_opar[2]),
    .enq_out        (column_enq[2]),
    .flit_valid_out (column_flit_valid[2]),
    .flit_out       (column_flit[2]),
    .flit_par_out   (column_flit_par[2]),
    .flit_owner_out (column_flit_owner[2]),
    .flit_opar_out  (column_flit_opar[2]),
    .grant_in       (centre_grant[2]),
    .grant_out      (column_grant[2]));

  pxb_spine_stage u_centre_stage2 (
    .clk            (clk),
    .rst_n          (centre_rst_n),
    .enq_in         (column_enq[2]),
    .flit_valid_in  (column_flit_valid[2]),
    .flit_in        (column_flit[2]),
    .flit_par_in    (column_flit_par[2]),
    .flit_owner_in  (column_flit_owner[2]),
    .flit_opar_in   (column_flit_opar[2]),
    .enq_out        (centre_enq[2]),
    .flit_valid_out (centre_flit_valid[2]),
    .flit_out       (centre_flit[2]),
    .flit_par_out   (centre_flit_par[2]),
    .flit_owner_out (centre_flit_owner[2]),
    .flit_opar_out  (centre_flit_opar[2]),
    .grant_in       (arbiter_grant[2]),
    .grant_out      (centre_grant[2]));

  pxb_spine_stage u_column_stage3 (
    .clk            (clk),
    .rst_n          (partition_rst_n[3]),
    .enq_in         (source_enq[3]),
    .flit_valid_in  (source_flit_valid[3]),
    .flit_in        (source_flit[3]),
    .flit_par_in    (source_flit_par[3]),
    .flit_owner_in  (source_flit_owner[3]),
    .flit_opar_in   (source_flit_opar[3]),
    .enq_out        (column_enq[3]),
    .flit_valid_out (column_flit_valid[3]),
    .flit_out       (column_flit[3]),
    .flit_par_out   (column_flit_par[3]),
    .flit_owner_out (column_flit_owner[3]),
    .flit_opar_out  (column_flit_opar[3]),
    .grant_in       (centre_grant[3]),
    .grant_out      (column_grant[3]));

  pxb_spine_stage u_centre_stage3 (
    .clk            (clk),
    .rst_n          (centre_rst_n),
    .enq_in         (column_enq[3]),
    .flit_valid_in  (column_flit_valid[3]),
    .flit_in        (column_flit[3]),
    .flit_par_in    (column_flit_par[3]),
    .flit_owner_in  (column_flit_owner[3]),
    .flit_opar_in   (column_flit_opar[3]),
    .enq_out        (centre_enq[3]),
    .flit_valid_out (centre_flit_valid[3]),
    .flit_out       (centre_flit[3]),
    .flit_par_out   (centre_flit_par[3]),
    .flit_owner_out (centre_flit_owner[3]),
    .flit_opar_out  (centre_flit_opar[3]),
    .grant_in       (arbiter_grant[3]),
    .grant_out      (centre_grant[3]));

  pxb_spine_stage u_column_stage4 (
    .clk            (clk),
    .rst_n          (partition_rst_n[4]),
    .enq_in         (source_enq[4]),
    .flit_valid_in  (source_flit_valid[4]),
    .flit_in        (source_flit[4]),
    .flit_par_in    (source_flit_par[4]),
    .flit_owner_in  (source_flit_owner[4]),
    .flit_opar_in   (source_flit_opar[4]),
    .enq_out        (column_enq[4]),
    .flit_valid_out (column_flit_valid[4]),
    .flit_out       (column_flit[4]),
    .flit_par_out   (column_flit_par[4]),
    .flit_owner_out (column_flit_owner[4]),
    .flit_opar_out  (column_flit_opar[4]),
    .grant_in       (centre_grant[4]),
    .grant_out      (column_grant[4]));

  pxb_spine_stage u_centre_stage4 (
    .clk            (clk),
    .rst_n          (centre_rst_n),
    .enq_in         (column_enq[4]),
    .flit_valid_in  (column_flit_valid[4]),
    .flit_in        (column_flit[4]),
    .flit_par_in    (column_flit_par[4]),
    .flit_owner_in  (column_flit_owner[4]),
    .flit_opar_in   (column_flit_opar[4]),
    .enq_out        (centre_enq[4]),
    .flit_valid_out (centre_flit_valid[4]),
    .flit_out       (centre_flit[4]),
    .flit_par_out   (centre_flit_par[4]),
    .flit_owner_out (centre_flit_owner[4]),
    .flit_opar_out  (centre_flit_opar[4]),
    .grant_in       (arbiter_grant[4]),
    .grant_out      (centre_grant[4]));

  pxb_spine_stage u_column_stage5 (
    .clk            (clk),
    .rst_n          (partition_rst_n[5]),
    .enq_in         (source_enq[5]),
    .flit_valid_in  (source_flit_valid[5]),
    .flit_in        (source_flit[5]),
    .flit_par_in    (source_flit_par[5]),
    .flit_owner_in  (source_flit_owner[5]),
    .flit_opar_in   (source_flit_opar[5]),
    .enq_out        (column_enq[5]),
    .flit_valid_out (column_flit_valid[5]),
    .flit_out       (column_flit[5]),
    .flit_par_out   (column_flit_par[5]),
    .flit_owner_out (column_flit_owner[5]),
    .flit_opar_out  (column_flit_opar[5]),
    .grant_in       (centre_grant[5]),
    .grant_out      (column_grant[5]));

  pxb_spine_stage u_centre_stage5 (
    .clk            (clk),
    .rst_n          (centre_rst_n),
    .enq_in         (column_enq[5]),
    .flit_valid_in  (column_flit_valid[5]),
    .flit_in        (column_flit[5]),
    .flit_par_in    (column_flit_par[5]),
    .flit_owner_in  (column_flit_owner[5]),
    .flit_opar_in   (column_flit_opar[5]),
    .enq_out        (centre_enq[5]),
    .flit_valid_out (centre_flit_valid[5]),
    .flit_out       (centre_flit[5]),
    .flit_par_out   (centre_flit_par[5]),
    .flit_owner_out (centre_flit_owner[5]),
    .flit_opar_out  (centre_flit_opar[5]),
    .grant_in       (arbiter_grant[5]),
    .grant_out      (centre_grant[5]));

  // arbiter and credits
  pxb_arbiter u_arbiter (
    .clk              (clk),
    .rst_n            (centre_rst_n),
    .enq              (centre_enq),
    .credit_available (credit_available),
    .grant            (arbiter_grant),
    .route_valid      (route_valid),
    .route_source     (route_source));

  for (genvar o = 0; o < OUTPUTS; o++) begin : g_credit
    pxb_credit_counter #(.CREDITS(CREDITS)) u_credit_counter (
      .clk           (clk),
      .rst_n         (centre_rst_n),
      .credit_return (credit_return[o]),
      .take          (route_valid[o]),
      .available     (credit_available[o]));
  end

  // crossbar
  pxb_crossbar u_crossbar (
    .clk          (clk),
    .rst_n        (centre_rst_n),
    .route_valid  (route_valid),
    .route_source (route_source),
    .flit_valid   (centre_flit_valid),
    .flit         (centre_flit),
    .flit_par     (centre_flit_par),
    .flit_owner   (centre_flit_owner),
    .flit_opar    (centre_flit_opar),
    .out_valid    (out_valid),
    .out_flit     (out_flit),
    .out_par      (out_par),
    .out_src      (out_src),
    .out_owner    (out_owner),
    .out_spar     (out_spar));

  // output checks and edge registers, rasterizers east and links west
  pxb_output_stage #(.LINK(1'b0)) u_output_ras0 (
    .clk           (clk),
    .rst_n         (east_rst_n),
    .in_valid      (out_valid[0]),
    .in_flit       (out_flit[0]),
    .in_par        (out_par[0]),
    .in_src        (out_src[0]),
    .in_owner      (out_owner[0]),
    .in_spar       (out_spar[0]),
    .port_valid    (ras0_valid),
    .port_flit     (ras0_flit),
    .port_par      (ras0_par),
    .port_src      (ras0_src),
    .port_owner    (unused_ras_owner[0]),
    .port_spar     (ras0_spar),
    .port_perr     (ras0_perr),
    .port_credit   (ras0_credit),
    .credit_return (credit_return[0]),
    .error         (output_err[0]));

  pxb_output_stage #(.LINK(1'b0)) u_output_ras1 (
    .clk           (clk),
    .rst_n         (east_rst_n),
    .in_valid      (out_valid[1]),
    .in_flit       (out_flit[1]),
    .in_par        (out_par[1]),
    .in_src        (out_src[1]),
    .in_owner      (out_owner[1]),
    .in_spar       (out_spar[1]),
    .port_valid    (ras1_valid),
    .port_flit     (ras1_flit),
    .port_par      (ras1_par),
    .port_src      (ras1_src),
    .port_owner    (unused_ras_owner[1]),
    .port_spar     (ras1_spar),
    .port_perr     (ras1_perr),
    .port_credit   (ras1_credit),
    .credit_return (credit_return[1]),
    .error         (output_err[1]));

  pxb_output_stage #(.LINK(1'b1)) u_output_lnk0 (
    .clk           (clk),
    .rst_n         (west_rst_n),
    .in_valid      (out_valid[2]),
    .in_flit       (out_flit[2]),
    .in_par        (out_par[2]),
    .in_src        (out_src[2]),
    .in_owner      (out_owner[2]),
    .in_spar       (out_spar[2]),
    .port_valid    (lnk0_valid),
    .port_flit     (lnk0_flit),
    .port_par      (lnk0_par),
    .port_src      (lnk0_src),
    .port_owner    (lnk0_owner),
    .port_spar     (lnk0_spar),
    .port_perr     (lnk0_perr),
    .port_credit   (lnk0_credit),
    .credit_return (credit_return[2]),
    .error         (output_err[2]));

  pxb_output_stage #(.LINK(1'b1)) u_output_lnk1 (
    .clk           (clk),
    .rst_n         (west_rst_n),
    .in_valid      (out_valid[3]),
    .in_flit       (out_flit[3]),
    .in_par        (out_par[3]),
    .in_src        (out_src[3]),
    .in_owner      (out_owner[3]),
    .in_spar       (out_spar[3]),
    .port_valid    (lnk1_valid),
    .port_flit     (lnk1_flit),
    .port_par      (lnk1_par),
    .port_src      (lnk1_src),
    .port_owner    (lnk1_owner),
    .port_spar     (lnk1_spar),
    .port_perr     (lnk1_perr),
    .port_credit   (lnk1_credit),
    .credit_return (credit_return[3]),
    .error         (output_err[3]));

  pxb_output_stage #(.LINK(1'b1)) u_output_lnk2 (
    .clk           (clk),
    .rst_n         (west_rst_n),
    .in_valid      (out_valid[4]),
    .in_flit       (out_flit[4]),
    .in_par        (out_par[4]),
    .in_src        (out_src[4]),
    .in_owner      (out_owner[4]),
    .in_spar       (out_spar[4]),
    .port_valid    (lnk2_valid),
    .port_flit     (lnk2_flit),
    .port_par      (lnk2_par),
    .port_src      (lnk2_src),
    .port_owner    (lnk2_owner),
    .port_spar     (lnk2_spar),
    .port_perr     (lnk2_perr),
    .port_credit   (lnk2_credit),
    .credit_return (credit_return[4]),
    .error         (output_err[4]));

  // test access
  pxb_tap #(.IDCODE(IDCODE)) u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .bist_run    (tap_bist_run),
    .bist_status (bist_status),
    .err_status  (err_status));

  pxb_bist_control u_bist_control (
    .clk       (clk),
    .rst_n     (centre_rst_n),
    .tck       (tck),
    .run       (tap_bist_run),
    .bist_run  (bist_run),
    .bist_done (bist_done),
    .bist_fail (bist_fail),
    .status    (bist_status));

  pxb_error_status u_error_status (
    .clk           (clk),
    .rst_n         (centre_rst_n),
    .tck           (tck),
    .partition_err (source_err),
    .output_err    (output_err),
    .err           (err),
    .status        (err_status));

  // die_id is a strap, so its paths to the partitions take two cycles
  die_id_static: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $stable(die_id));

endmodule
