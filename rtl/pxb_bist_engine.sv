module pxb_bist_engine (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             run,
  output logic             active,
  output logic             started,
  output logic             done,
  output logic             fail,
  output logic             vertex_write_en,
  output logic [6:0]       vertex_write_addr,
  output logic [63:0]      vertex_write_data,
  output logic             vertex_read_en,
  output logic [6:0]       vertex_read_addr,
  input  logic [3:0][63:0] vertex_read_data,
  output logic             tag_write_en,
  output logic [5:0]       tag_write_addr,
  output logic [63:0]      tag_write_data,
  output logic             tag_read_en,
  output logic [5:0]       tag_read_addr,
  input  logic [3:0][63:0] tag_read_data
);

  // march c- elements
  localparam logic [2:0] W0_UP      = 3'd0;
  localparam logic [2:0] R0_W1_UP   = 3'd1;
  localparam logic [2:0] R1_W0_UP   = 3'd2;
  localparam logic [2:0] R0_W1_DOWN = 3'd3;
  localparam logic [2:0] R1_W0_DOWN = 3'd4;
  localparam logic [2:0] R0_UP      = 3'd5;

  // The run history resets high, so a run bit that is still set through a
  // core reset does not start another run. The run must fall and rise again.
  logic run_q;
  logic start;

  always_ff @(posedge clk) begin
    if (!rst_n) run_q <= 1'b1;
    else        run_q <= run;
  end

  assign start = run && !run_q;

  // sweep position, aligned with the operation registers
  logic [2:0] element_q;
  logic [6:0] address_q;

  logic       element_down;
  logic       last_address;
  logic       sweep_end;
  logic       next_active;
  logic [2:0] next_element;
  logic [6:0] next_address;

  always_comb begin
    element_down = (element_q == R0_W1_DOWN) || (element_q == R1_W0_DOWN);
    last_address = element_down ? (address_q == 7'd0) : (address_q == 7'd127);
    sweep_end    = run && active && last_address && (element_q == R0_UP);

    next_active  = active;
    next_element = element_q;
    next_address = element_down ? address_q - 7'd1 : address_q + 7'd1;

    if (start) begin
      next_active  = 1'b1;
      next_element = W0_UP;
      next_address = 7'd0;
    end else if (!run || sweep_end) begin
      next_active = 1'b0;
    end else if (active && last_address) begin
      next_element = element_q + 3'd1;
      if (element_q == R1_W0_UP || element_q == R0_W1_DOWN) next_address = 7'd127;
      else                                                  next_address = 7'd0;
    end
  end

  // operation registers
  logic next_writes;
  logic next_reads;
  logic next_tag_range;
  logic write_one_q;
  logic read_one_q;

  assign next_writes    = next_active && (next_element != R0_UP);
  assign next_reads     = next_active && (next_element != W0_UP);
  assign next_tag_range = !next_address[6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      element_q       <= W0_UP;
      address_q       <= '0;
      active          <= 1'b0;
      vertex_write_en <= 1'b0;
      vertex_read_en  <= 1'b0;
      tag_write_en    <= 1'b0;
      tag_read_en     <= 1'b0;
      write_one_q     <= 1'b0;
      read_one_q      <= 1'b0;
    end else begin
      element_q       <= next_element;
      address_q       <= next_address;
      active          <= next_active;
      vertex_write_en <= next_writes;
      vertex_read_en  <= next_reads;
      tag_write_en    <= next_writes && next_tag_range;
      tag_read_en     <= next_reads && next_tag_range;
      write_one_q     <= (next_element == R0_W1_UP) || (next_element == R0_W1_DOWN);
      read_one_q      <= (next_element == R1_W0_UP) || (next_element == R1_W0_DOWN);
    end
  end

  assign vertex_write_addr = address_q;
  assign vertex_read_addr  = address_q;
  assign vertex_write_data = {64{write_one_q}};
  assign tag_write_addr    = address_q[5:0];
  assign tag_read_addr     = address_q[5:0];
  assign tag_write_data    = {64{write_one_q}};

  // compare, one cycle after the macros read
  logic       check_vertex_q;
  logic       check_tag_q;
  logic       expect_one_q;
  logic [7:0] mismatch_q;
  logic       mismatch_seen_q;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      check_vertex_q  <= 1'b0;
      check_tag_q     <= 1'b0;
      expect_one_q    <= 1'b0;
      mismatch_q      <= '0;
      mismatch_seen_q <= 1'b0;
    end else begin
      check_vertex_q <= vertex_read_en;
      check_tag_q    <= tag_read_en;
      expect_one_q   <= read_one_q;
      for (int m = 0; m < 4; m++) begin
        mismatch_q[m]     <= check_vertex_q && (vertex_read_data[m] != {64{expect_one_q}});
        mismatch_q[4 + m] <= check_tag_q && (tag_read_data[m] != {64{expect_one_q}});
      end
      mismatch_seen_q <= mismatch_seen_q || (|mismatch_q);
    end
  end

  // completion, once the last read has been compared
  logic [1:0] finish_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_q <= '0;
      started  <= 1'b0;
      done     <= 1'b0;
      fail     <= 1'b0;
    end else if (start) begin
      finish_q <= '0;
      started  <= 1'b1;
      done     <= 1'b0;
      fail     <= 1'b0;
    end else if (!run) begin
      finish_q <= '0;
    end else begin
      finish_q <= {finish_q[0], sweep_end};
      if (finish_q[1]) begin
        done <= 1'b1;
        fail <= mismatch_seen_q || (|mismatch_q);
      end
    end
  end

endmodule
