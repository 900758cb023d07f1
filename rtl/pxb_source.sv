module pxb_source #(
  parameter int QUEUE_DEPTH = 7
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   die_id,
  input  logic         geo_valid,
  output logic         geo_ready,
  input  logic [127:0] geo_data,
  input  logic [15:0]  geo_par,
  input  logic [1:0]   geo_kind,
  input  logic         geo_kpar,
  output logic [4:0]   enq,
  input  logic [4:0]   grant,
  output logic         flit_valid,
  output logic [135:0] flit,
  output logic [16:0]  flit_par,
  output logic [1:0]   flit_owner,
  output logic         flit_opar,
  input  logic         bist_run,
  output logic         bist_done,
  output logic         bist_fail,
  output logic         err,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int ENTRIES = 8;
  localparam int PW      = $clog2(ENTRIES) + 1;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // input registers
  logic       reset_n;
  logic [1:0] die;
  logic       run;

  always_ff @(posedge clk)
    reset_n <= rst_n;

  always_ff @(posedge clk) begin
    if (!reset_n)
      die <= '0;
    else
      die <= die_id;
  end

  // The run level belongs to the test access port, as at the top. Cleared by a core reset, a run
  // bit held across rst_n would rise again after it and start a new run.
  always_ff @(posedge clk)
    run <= bist_run;

  // memory BIST
  logic            bist_active;
  logic            bist_started;
  logic            bist_end;
  logic            bist_error;
  logic            bist_vertex_write_en;
  logic [6:0]      bist_vertex_write_addr;
  logic [63:0]     bist_vertex_write_data;
  logic            bist_vertex_read_en;
  logic [6:0]      bist_vertex_read_addr;
  logic            bist_tag_write_en;
  logic [5:0]      bist_tag_write_addr;
  logic [63:0]     bist_tag_write_data;
  logic            bist_tag_read_en;
  logic [5:0]      bist_tag_read_addr;
  logic [3:0][63:0] vertex_read_data;
  logic [3:0][63:0] tag_read_data;

  pxb_bist_engine u_bist (
    .clk               (clk),
    .rst_n             (reset_n),
    .run               (run),
    .active            (bist_active),
    .started           (bist_started),
    .done              (bist_end),
    .fail              (bist_error),
    .vertex_write_en   (bist_vertex_write_en),
    .vertex_write_addr (bist_vertex_write_addr),
    .vertex_write_data (bist_vertex_write_data),
    .vertex_read_en    (bist_vertex_read_en),
    .vertex_read_addr  (bist_vertex_read_addr),
    .vertex_read_data  (vertex_read_data),
    .tag_write_en      (bist_tag_write_en),
    .tag_write_addr    (bist_tag_write_addr),
    .tag_write_data    (bist_tag_write_data),
    .tag_read_en       (bist_tag_read_en),
    .tag_read_addr     (bist_tag_read_addr),
    .tag_read_data     (tag_read_data));

  // ingress
  logic               mirror_suspect;
  logic               suspect_clear;
  logic               ingress_error;
  logic [3:0]         vertex_write_en;
  logic [6:0]         vertex_write_addr;
  logic [127:0]       vertex_write_data;
  logic [1:0]         vertex_folded;
  logic [6:0]         vertex_index;
  logic               vertex_increment;
  logic               hold;
  logic               table_full;
  logic               table_empty;
  logic               triangle_write;
  logic [2:0][31:0]   triangle_index;
  logic [2:0]         triangle_index_par;
  logic [15:0]        triangle_tag;
  logic [1:0]         triangle_tag_par;
  logic [2:1]         triangle_uncached;
  logic               triangle_index_error;
  logic               triangle_tag_error;
  logic               triangle_poison_all;
  logic [3:0]         tile_shift;
  logic [47:0]        owner_table;
  logic               tag_clear;
  logic [5:0]         tag_clear_addr;

  pxb_ingress u_ingress (
    .clk                  (clk),
    .rst_n                (reset_n),
    .ready_rst_n          (rst_n),
    .geo_valid            (geo_valid),
    .geo_ready            (geo_ready),
    .geo_data             (geo_data),
    .geo_par              (geo_par),
    .geo_kind             (geo_kind),
    .geo_kpar             (geo_kpar),
    .bist_started         (bist_started),
    .mirror_suspect       (mirror_suspect),
    .suspect_clear        (suspect_clear),
    .error                (ingress_error),
    .vertex_write_en      (vertex_write_en),
    .vertex_write_addr    (vertex_write_addr),
    .vertex_write_data    (vertex_write_data),
    .vertex_folded        (vertex_folded),
    .vertex_index         (vertex_index),
    .vertex_increment     (vertex_increment),
    .hold                 (hold),
    .table_full           (table_full),
    .table_empty          (table_empty),
    .triangle_write       (triangle_write),
    .triangle_index       (triangle_index),
    .triangle_index_par   (triangle_index_par),
    .triangle_tag         (triangle_tag),
    .triangle_tag_par     (triangle_tag_par),
    .triangle_uncached    (triangle_uncached),
    .triangle_index_error (triangle_index_error),
    .triangle_tag_error   (triangle_tag_error),
    .triangle_poison_all  (triangle_poison_all),
    .tile_shift           (tile_shift),
    .owner_table          (owner_table),
    .tag_clear            (tag_clear),
    .tag_clear_addr       (tag_clear_addr));

  // triangles in flight
  logic [PW-1:0]      tail;
  logic [PW-2:0]      read_entry;
  logic [2:0][6:0]    read_address;
  logic               position_valid;
  logic [PW-2:0]      position_entry;
  logic [1:0]         position_vertex;
  logic [63:0]        position_data;
  logic               position_bad;
  logic               mask_write;
  logic [PW-2:0]      mask_entry;
  logic [7:0]         mask_data;
  logic [PW-1:0]      binned;
  logic [PW-2:0]      lookup_entry;
  logic [2:0][31:0]   lookup_index;
  logic [2:1]         lookup_uncached;
  logic [7:0]         lookup_mask;
  logic               fill_write;
  logic [PW-2:0]      fill_entry;
  logic [1:0]         fill_vertex;
  logic [7:0]         fill_data;
  logic [PW-1:0]      looked;
  logic [PW-2:0]      pack_entry;
  logic [2:0][7:0]    pack_index;
  logic [2:0]         pack_index_par;
  logic [15:0]        pack_tag;
  logic [1:0]         pack_tag_par;
  logic [2:1]         pack_uncached;
  logic               pack_index_error;
  logic               pack_tag_error;
  logic               pack_poison_all;
  logic [2:0][63:0]   pack_position;
  logic               pack_position_bad;
  logic [7:0]         pack_mask;
  logic [2:0][7:0]    pack_fill;
  logic [PW-2:0]      pack_next_entry;
  logic [2:0]         pack_next_has;
  logic               hold_clear;
  logic               retire;

  pxb_triangle_table #(.ENTRIES(ENTRIES)) u_table (
    .clk               (clk),
    .rst_n             (reset_n),
    .write             (triangle_write),
    .write_index       (triangle_index),
    .write_index_par   (triangle_index_par),
    .write_tag         (triangle_tag),
    .write_tag_par     (triangle_tag_par),
    .write_uncached    (triangle_uncached),
    .write_index_error (triangle_index_error),
    .write_tag_error   (triangle_tag_error),
    .write_poison_all  (triangle_poison_all),
    .tail              (tail),
    .full              (table_full),
    .empty             (table_empty),
    .vertex_index      (vertex_index),
    .vertex_increment  (vertex_increment),
    .hold              (hold),
    .read_entry        (read_entry),
    .read_address      (read_address),
    .position_write    (position_valid),
    .position_entry    (position_entry),
    .position_vertex   (position_vertex),
    .position_data     (position_data),
    .position_bad      (position_bad),
    .mask_write        (mask_write),
    .mask_entry        (mask_entry),
    .mask_data         (mask_data),
    .lookup_entry      (lookup_entry),
    .lookup_index      (lookup_index),
    .lookup_uncached   (lookup_uncached),
    .lookup_mask       (lookup_mask),
    .fill_write        (fill_write),
    .fill_entry        (fill_entry),
    .fill_vertex       (fill_vertex),
    .fill_data         (fill_data),
    .pack_entry        (pack_entry),
    .pack_index        (pack_index),
    .pack_index_par    (pack_index_par),
    .pack_tag          (pack_tag),
    .pack_tag_par      (pack_tag_par),
    .pack_uncached     (pack_uncached),
    .pack_index_error  (pack_index_error),
    .pack_tag_error    (pack_tag_error),
    .pack_poison_all   (pack_poison_all),
    .pack_position     (pack_position),
    .pack_position_bad (pack_position_bad),
    .pack_mask         (pack_mask),
    .pack_fill         (pack_fill),
    .next_entry        (pack_next_entry),
    .next_has          (pack_next_has),
    .hold_clear        (hold_clear),
    .hold_clear_entry  (pack_entry),
    .retire            (retire));

  // folded parity beside the vertex buffer
  logic [6:0] position_folded_addr;
  logic       position_folded_bit;
  logic [6:0] pack_folded_addr;
  logic [3:1] pack_folded_bits;

  pxb_folded_parity u_folded (
    .clk           (clk),
    .rst_n         (reset_n),
    .write_en      (vertex_write_en),
    .write_addr    (vertex_write_addr),
    .write_bits    (vertex_folded),
    .position_addr (position_folded_addr),
    .position_bit  (position_folded_bit),
    .pack_addr     (pack_folded_addr),
    .pack_bits     (pack_folded_bits));

  // vertex buffer: macro 0 for the read stage, 1 to 3 for the packer
  logic [3:0] vertex_read_en;
  logic [6:0] position_read_addr;
  logic [6:0] pack_read_addr;

  for (genvar q = 0; q < 4; q++) begin : g_vertex
    pxb_vertex_ram u_ram (
      .clk             (clk),
      .bist_sel        (bist_active),
      .write_en        (vertex_write_en[q]),
      .write_addr      (vertex_write_addr),
      .write_data      (vertex_write_data[64*(q%2) +: 64]),
      .read_en         (vertex_read_en[q]),
      .read_addr       (q == 0 ? position_read_addr : pack_read_addr),
      .read_data       (vertex_read_data[q]),
      .bist_write_en   (bist_vertex_write_en),
      .bist_write_addr (bist_vertex_write_addr),
      .bist_write_data (bist_vertex_write_data),
      .bist_read_en    (bist_vertex_read_en),
      .bist_read_addr  (bist_vertex_read_addr));
  end

  // read stage
  pxb_read_stage #(.PW(PW)) u_read (
    .clk             (clk),
    .rst_n           (reset_n),
    .tail            (tail),
    .entry           (read_entry),
    .address         (read_address),
    .read_en         (vertex_read_en[0]),
    .read_addr       (position_read_addr),
    .read_data       (vertex_read_data[0]),
    .folded_addr     (position_folded_addr),
    .folded_bit      (position_folded_bit),
    .position_valid  (position_valid),
    .position_entry  (position_entry),
    .position_vertex (position_vertex),
    .position_data   (position_data),
    .position_bad    (position_bad));

  // binner
  pxb_binner #(.PW(PW)) u_binner (
    .clk             (clk),
    .rst_n           (reset_n),
    .tile_shift      (tile_shift),
    .owner_table     (owner_table),
    .position_valid  (position_valid),
    .position_entry  (position_entry),
    .position_vertex (position_vertex),
    .position_data   (position_data),
    .mask_write      (mask_write),
    .mask_entry      (mask_entry),
    .mask_data       (mask_data),
    .binned          (binned));

  // tag lookup
  logic             tag_read_en;
  logic [5:0]       tag_read_addr;
  logic [3:0]       tag_write_en;
  logic [5:0]       tag_write_addr;
  logic [63:0]      tag_write_data;
  logic [3:0][63:0] tag_write_mask;

  pxb_tag_lookup #(.PW(PW)) u_lookup (
    .clk            (clk),
    .rst_n          (reset_n),
    .binned         (binned),
    .entry          (lookup_entry),
    .index          (lookup_index),
    .uncached       (lookup_uncached),
    .mask           (lookup_mask),
    .clear          (tag_clear),
    .clear_addr     (tag_clear_addr),
    .tag_read_en    (tag_read_en),
    .tag_read_addr  (tag_read_addr),
    .tag_read_data  (tag_read_data),
    .tag_write_en   (tag_write_en),
    .tag_write_addr (tag_write_addr),
    .tag_write_data (tag_write_data),
    .tag_write_mask (tag_write_mask),
    .fill_write     (fill_write),
    .fill_entry     (fill_entry),
    .fill_vertex    (fill_vertex),
    .fill_data      (fill_data),
    .looked         (looked));

  for (genvar k = 0; k < 4; k++) begin : g_tag
    pxb_tag_ram u_ram (
      .clk             (clk),
      .bist_sel        (bist_active),
      .write_en        (tag_write_en[k]),
      .write_addr      (tag_write_addr),
      .write_data      (tag_write_data),
      .write_mask      (tag_write_mask[k]),
      .read_en         (tag_read_en),
      .read_addr       (tag_read_addr),
      .read_data       (tag_read_data[k]),
      .bist_write_en   (bist_tag_write_en),
      .bist_write_addr (bist_tag_write_addr),
      .bist_write_data (bist_tag_write_data),
      .bist_read_en    (bist_tag_read_en),
      .bist_read_addr  (bist_tag_read_addr));
  end

  // packer
  logic         packer_error;
  logic [7:0]   queue_ready;
  logic         queue_write;
  logic [7:0]   queue_write_mask;
  logic [135:0] queue_write_flit;
  logic [16:0]  queue_write_par;

  pxb_packer #(.PW(PW)) u_packer (
    .clk            (clk),
    .rst_n          (reset_n),
    .die_id         (die),
    .looked         (looked),
    .entry          (pack_entry),
    .next_entry     (pack_next_entry),
    .next_has       (pack_next_has),
    .index          (pack_index),
    .index_par      (pack_index_par),
    .tag            (pack_tag),
    .tag_par        (pack_tag_par),
    .uncached       (pack_uncached),
    .index_error    (pack_index_error),
    .tag_error      (pack_tag_error),
    .poison_all     (pack_poison_all),
    .position       (pack_position),
    .position_bad   (pack_position_bad),
    .mask           (pack_mask),
    .fill           (pack_fill),
    .hold_clear     (hold_clear),
    .retire         (retire),
    .read_en        (vertex_read_en[3:1]),
    .read_addr      (pack_read_addr),
    .read_data      (vertex_read_data[3:1]),
    .folded_addr    (pack_folded_addr),
    .folded_bits    (pack_folded_bits),
    .suspect_clear  (suspect_clear),
    .mirror_suspect (mirror_suspect),
    .error          (packer_error),
    .queue_ready    (queue_ready),
    .write          (queue_write),
    .write_mask     (queue_write_mask),
    .write_flit     (queue_write_flit),
    .write_par      (queue_write_par));

  // owner queues, link order and the flit output
  pxb_output_queues #(.QUEUE_DEPTH(QUEUE_DEPTH)) u_queues (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .write      (queue_write),
    .write_mask (queue_write_mask),
    .write_flit (queue_write_flit),
    .write_par  (queue_write_par),
    .ready      (queue_ready),
    .enq        (enq),
    .grant      (grant),
    .flit_valid (flit_valid),
    .flit       (flit),
    .flit_par   (flit_par),
    .flit_owner (flit_owner),
    .flit_opar  (flit_opar));

  // status outputs
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      err       <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      err       <= err || ingress_error || position_bad || packer_error;
      bist_done <= bist_end;
      bist_fail <= bist_end && bist_error;
    end
  end

  // test_mode and scan_in are used once the chains are stitched
  logic unused;
  assign unused = test_mode ^ (^scan_in);

endmodule
