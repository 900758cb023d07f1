module pxb_output_queues #(
  parameter int QUEUE_DEPTH = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         write,
  input  logic [7:0]   write_mask,
  input  logic [135:0] write_flit,
  input  logic [16:0]  write_par,
  output logic [7:0]   ready,
  output logic [4:0]   enq,

  input  logic [4:0]   grant,
  output logic         flit_valid,
  output logic [135:0] flit,
  output logic [16:0]  flit_par,
  output logic [1:0]   flit_owner,
  output logic         flit_opar
);

  logic [4:0]            grant_q;
  logic [2:0][1:0]       order;
  logic [2:0][1:0]       next_order;
  logic [7:0]            pop;
  logic [7:0]            select;
  logic [7:0][152:0]     head;

  always_ff @(posedge clk) begin
    if (!rst_n)
      grant_q <= '0;
    else
      grant_q <= grant;
  end

  // A link pops the head of each owner queue in its order entry together.
  // The select for the output register is taken from the grant at the port,
  // a cycle before its pop. The order entry that the pop will need is then
  // the head after this cycle's pop, since a flit written since cannot have
  // been granted yet.
  assign pop[1:0]    = grant_q[1:0];
  assign select[1:0] = grant[1:0];

  for (genvar k = 0; k < 3; k++) begin : g_link
    pxb_link_order #(.DEPTH(2 * QUEUE_DEPTH)) u_order (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (write && (|write_mask[2+2*k +: 2])),
      .push_mask (write_mask[2+2*k +: 2]),
      .pop       (grant_q[2+k]),
      .head      (order[k]),
      .next_head (next_order[k]));

    assign pop[2+2*k]    = grant_q[2+k] && order[k][0];
    assign pop[3+2*k]    = grant_q[2+k] && order[k][1];
    assign select[2+2*k] = grant[2+k] && next_order[k][0];
    assign select[3+2*k] = grant[2+k] && next_order[k][1] && !next_order[k][0];
  end

  for (genvar q = 0; q < 8; q++) begin : g_queue
    pxb_owner_queue #(.DEPTH(QUEUE_DEPTH), .WIDTH(153)) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .write      (write && write_mask[q]),
      .write_data ({write_par, write_flit}),
      .pop        (pop[q]),
      .select     (select[q]),
      .ready      (ready[q]),
      .head       (head[q]));
  end

  // enqueue pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq <= '0;
    end else begin
      enq[1:0] <= {2{write}} & write_mask[1:0];
      for (int k = 0; k < 3; k++)
        enq[2+k] <= write && (|write_mask[2+2*k +: 2]);
    end
  end

  // flit output register
  logic [152:0] chosen;
  logic [1:0]   owner;

  always_comb begin
    chosen = '0;
    for (int q = 0; q < 8; q++)
      chosen |= head[q];
    owner = '0;
    for (int k = 0; k < 3; k++)
      owner |= {2{grant_q[2+k]}} & order[k];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_valid <= 1'b0;
      flit       <= '0;
      flit_par   <= '0;
      flit_owner <= '0;
      flit_opar  <= 1'b0;
    end else begin
      flit_valid <= |grant_q;
      flit       <= chosen[135:0];
      flit_par   <= chosen[152:136];
      flit_owner <= owner;
      flit_opar  <= ^owner;
    end
  end

endmodule
