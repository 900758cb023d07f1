module pxb_arbiter (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [5:0][4:0]     enq,
  input  logic [4:0]          credit_available,
  output logic [5:0][4:0]     grant,
  output logic [4:0]          route_valid,
  output logic [4:0][2:0]     route_source);

  localparam int SOURCES = 6;
  localparam int OUTPUTS = 5;

  logic [SOURCES-1:0][OUTPUTS-1:0][3:0] count;
  logic [SOURCES-1:0][OUTPUTS-1:0]      pending;
  logic [OUTPUTS-1:0][SOURCES-1:0]      request;
  logic [OUTPUTS-1:0][SOURCES-1:0]      above;
  logic [OUTPUTS-1:0][SOURCES-1:0]      pick;
  logic [OUTPUTS-1:0][SOURCES-1:0]      accepted;
  logic [OUTPUTS-1:0][SOURCES-1:0]      above_next;

  function automatic logic [SOURCES-1:0] lowest(input logic [SOURCES-1:0] bits);
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < SOURCES; i++) begin
      lowest[i] = bits[i] && !seen;
      seen      = seen || bits[i];
    end
  endfunction

  // requests
  always_comb begin
    for (int o = 0; o < OUTPUTS; o++)
      for (int s = 0; s < SOURCES; s++)
        request[o][s] = credit_available[o] && (pending[s][o] || enq[s][o]);
  end

  // round robin per output, starting above the last accepted source
  always_comb begin
    for (int o = 0; o < OUTPUTS; o++) begin
      if ((request[o] & above[o]) != '0) pick[o] = lowest(request[o] & above[o]);
      else                               pick[o] = lowest(request[o]);
    end
  end

  // each source accepts the lowest-numbered output that picked it
  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      logic taken;
      taken = 1'b0;
      for (int o = 0; o < OUTPUTS; o++) begin
        grant[s][o]    = pick[o][s] && !taken;
        accepted[o][s] = grant[s][o];
        taken          = taken || pick[o][s];
      end
    end
  end

  // routes and next pointers
  always_comb begin
    for (int o = 0; o < OUTPUTS; o++) begin
      logic seen;
      seen            = 1'b0;
      route_valid[o]  = accepted[o] != '0;
      route_source[o] = 3'd0;
      for (int s = 0; s < SOURCES; s++) begin
        if (accepted[o][s]) route_source[o] = 3'(s);
        above_next[o][s] = seen;
        seen             = seen || accepted[o][s];
      end
    end
  end

  // counts, with the non-zero flag kept beside each so that requests start from a register
  always_ff @(posedge clk) begin
    for (int s = 0; s < SOURCES; s++) begin
      for (int o = 0; o < OUTPUTS; o++) begin
        if (!rst_n) begin
          count[s][o]   <= 4'd0;
          pending[s][o] <= 1'b0;
        end else if (grant[s][o]) begin
          count[s][o]   <= enq[s][o] ? count[s][o] : count[s][o] - 4'd1;
          pending[s][o] <= count[s][o] > 4'd1 || (enq[s][o] && pending[s][o]);
        end else begin
          count[s][o]   <= enq[s][o] ? count[s][o] + 4'd1 : count[s][o];
          pending[s][o] <= enq[s][o] || pending[s][o];
        end
      end
    end
  end

  // pointers move only on an accepted grant
  always_ff @(posedge clk) begin
    for (int o = 0; o < OUTPUTS; o++) begin
      if (!rst_n)
        above[o] <= '0;
      else if (route_valid[o])
        above[o] <= above_next[o];
    end
  end

  for (genvar s = 0; s < SOURCES; s++) begin : g_check
    for (genvar o = 0; o < OUTPUTS; o++) begin : g_output
      count_no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                                          !(count[s][o] == 4'd15 && enq[s][o] && !grant[s][o]));
      pending_matches:   assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                                          pending[s][o] == (count[s][o] != 4'd0));
    end
  end

endmodule
