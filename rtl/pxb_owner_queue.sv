module pxb_owner_queue #(
  parameter int DEPTH = 6,
  parameter int WIDTH = 153
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  input  logic             pop,
  input  logic             select,
  output logic             ready,
  output logic [WIDTH-1:0] head
);

  localparam int AW = $clog2(DEPTH);

  logic [AW-1:0] write_pointer;
  logic [AW-1:0] read_pointer;
  logic          full;

  // an entry freed by this cycle's pop may take this cycle's write
  assign ready = !full || pop;

  function automatic logic [AW-1:0] advance(input logic [AW-1:0] pointer);
    return (pointer == AW'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      full          <= 1'b0;
    end else begin
      if (write)
        write_pointer <= advance(write_pointer);
      if (pop)
        read_pointer <= advance(read_pointer);
      if (write && !pop)
        full <= advance(write_pointer) == read_pointer;
      else if (pop && !write)
        full <= 1'b0;
    end
  end

  // One clock gate per entry, so the shared write bus needs no hold mux. The
  // gates stay open during reset, and the bus carries zero then.
  logic [WIDTH-1:0]            bus;
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  assign bus = rst_n ? write_data : '0;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             gated_clk;
    logic [WIDTH-1:0] stored;

    pxb_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || (write && write_pointer == AW'(e))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk));

    always_ff @(posedge gated_clk)
      stored <= bus;

    assign entry[e] = stored;
  end

  // The head is chosen a cycle ahead from the select for the next cycle, so
  // the output mux starts from flops. It is zero when not selected.
  logic [AW-1:0]    next_read;
  logic [DEPTH-1:0] pick;

  assign next_read = pop ? advance(read_pointer) : read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pick <= '0;
    else
      for (int e = 0; e < DEPTH; e++)
        pick[e] <= select && (next_read == AW'(e));
  end

  always_comb begin
    head = '0;
    for (int e = 0; e < DEPTH; e++)
      head |= {WIDTH{pick[e]}} & entry[e];
  end

endmodule
