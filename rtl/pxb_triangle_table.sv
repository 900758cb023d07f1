module pxb_triangle_table #(
  parameter int ENTRIES = 8,
  localparam int PW = $clog2(ENTRIES) + 1
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // ingress
  input  logic                  write,
  input  logic [2:0][31:0]      write_index,
  input  logic [2:0]            write_index_par,
  input  logic [15:0]           write_tag,
  input  logic [1:0]            write_tag_par,
  input  logic [2:1]            write_uncached,
  input  logic                  write_index_error,
  input  logic                  write_tag_error,
  input  logic                  write_poison_all,
  output logic [PW-1:0]         tail,
  output logic                  full,
  output logic                  empty,

  // hold-back of vertex writes
  input  logic [6:0]            vertex_index,
  input  logic                  vertex_increment,
  output logic                  hold,

  // read stage
  input  logic [PW-2:0]         read_entry,
  output logic [2:0][6:0]       read_address,
  input  logic                  position_write,
  input  logic [PW-2:0]         position_entry,
  input  logic [1:0]            position_vertex,
  input  logic [63:0]           position_data,
  input  logic                  position_bad,

  // binner
  input  logic                  mask_write,
  input  logic [PW-2:0]         mask_entry,
  input  logic [7:0]            mask_data,

  // tag lookup
  input  logic [PW-2:0]         lookup_entry,
  output logic [2:0][31:0]      lookup_index,
  output logic [2:1]            lookup_uncached,
  output logic [7:0]            lookup_mask,
  input  logic                  fill_write,
  input  logic [PW-2:0]         fill_entry,
  input  logic [1:0]            fill_vertex,
  input  logic [7:0]            fill_data,

  // packer
  input  logic [PW-2:0]         pack_entry,
  output logic [2:0][7:0]       pack_index,
  output logic [2:0]            pack_index_par,
  output logic [15:0]           pack_tag,
  output logic [1:0]            pack_tag_par,
  output logic [2:1]            pack_uncached,
  output logic                  pack_index_error,
  output logic                  pack_tag_error,
  output logic                  pack_poison_all,
  output logic [2:0][63:0]      pack_position,
  output logic                  pack_position_bad,
  output logic [7:0]            pack_mask,
  output logic [2:0][7:0]       pack_fill,
  input  logic [PW-2:0]         next_entry,
  output logic [2:0]            next_has,
  input  logic                  hold_clear,
  input  logic [PW-2:0]         hold_clear_entry,
  input  logic                  retire
);

  logic [PW-1:0] head;

  logic [ENTRIES-1:0][2:0][31:0] index;
  logic [ENTRIES-1:0][2:0]       index_par;
  logic [ENTRIES-1:0][15:0]      tag;
  logic [ENTRIES-1:0][1:0]       tag_par;
  logic [ENTRIES-1:0][2:1]       uncached;
  logic [ENTRIES-1:0]            index_error;
  logic [ENTRIES-1:0]            tag_error;
  logic [ENTRIES-1:0]            poison_all;
  logic [ENTRIES-1:0][2:0][63:0] position;
  logic [ENTRIES-1:0][2:0]       position_bad_bits;
  logic [ENTRIES-1:0][7:0]       mask;
  logic [ENTRIES-1:0][2:0][7:0]  fill;
  logic [ENTRIES-1:0]            in_flight;
  logic [ENTRIES-1:0][2:0][6:0]  lower;

  // pointers
  assign empty = tail == head;
  assign full  = (tail[PW-2:0] == head[PW-2:0]) && (tail[PW-1] != head[PW-1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      head <= '0;
    end else begin
      if (write)
        tail <= tail + 1'b1;
      if (retire)
        head <= head + 1'b1;
    end
  end

  // fields of the ingress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index       <= '0;
      index_par   <= '0;
      tag         <= '0;
      tag_par     <= '0;
      uncached    <= '0;
      index_error <= '0;
      tag_error   <= '0;
      poison_all  <= '0;
    end else if (write) begin
      index[tail[PW-2:0]]       <= write_index;
      index_par[tail[PW-2:0]]   <= write_index_par;
      tag[tail[PW-2:0]]         <= write_tag;
      tag_par[tail[PW-2:0]]     <= write_tag_par;
      uncached[tail[PW-2:0]]    <= write_uncached;
      index_error[tail[PW-2:0]] <= write_index_error;
      tag_error[tail[PW-2:0]]   <= write_tag_error;
      poison_all[tail[PW-2:0]]  <= write_poison_all;
    end
  end

  // fields of the later stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position          <= '0;
      position_bad_bits <= '0;
      mask              <= '0;
      fill              <= '0;
    end else begin
      if (position_write) begin
        position[position_entry][position_vertex]          <= position_data;
        position_bad_bits[position_entry][position_vertex] <= position_bad;
      end
      if (mask_write)
        mask[mask_entry] <= mask_data;
      if (fill_write)
        fill[fill_entry][fill_vertex] <= fill_data;
    end
  end

  // read ports
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      read_address[k] = index[read_entry][k][6:0];
      pack_index[k]   = index[pack_entry][k][7:0];
    end
  end

  assign lookup_index      = index[lookup_entry];
  assign lookup_uncached   = uncached[lookup_entry];
  assign lookup_mask       = mask[lookup_entry];
  assign pack_index_par    = index_par[pack_entry];
  assign pack_tag          = tag[pack_entry];
  assign pack_tag_par      = tag_par[pack_entry];
  assign pack_uncached     = uncached[pack_entry];
  assign pack_index_error  = index_error[pack_entry];
  assign pack_tag_error    = tag_error[pack_entry];
  assign pack_poison_all   = poison_all[pack_entry];
  assign pack_position     = position[pack_entry];
  assign pack_position_bad = |position_bad_bits[pack_entry];
  assign pack_mask         = mask[pack_entry];
  assign pack_fill         = fill[pack_entry];

  always_comb
    for (int k = 0; k < 3; k++)
      next_has[k] = |fill[next_entry][k];

  // hold-back
  // A triangle in flight may still read the buffer word of each vertex it
  // names, so a vertex write to the same address waits until the packer has
  // issued the triangle's last read. For a triangle that names only the newest
  // 128 vertices this is exactly the rule n - m >= 128 on its oldest vertex.
  // Each address is also kept less one, so the compare against the index
  // after an increment needs no adder.
  logic match_now;
  logic match_next;
  logic match_new;

  always_comb begin
    match_now  = 1'b0;
    match_next = 1'b0;
    match_new  = 1'b0;
    for (int e = 0; e < ENTRIES; e++)
      for (int k = 0; k < 3; k++) begin
        match_now  |= in_flight[e] && (index[e][k][6:0] == vertex_index);
        match_next |= in_flight[e] && (lower[e][k] == vertex_index);
      end
    for (int k = 0; k < 3; k++)
      match_new |= write && (write_index[k][6:0] == vertex_index);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
      lower     <= '0;
      hold      <= 1'b0;
    end else begin
      hold <= vertex_increment ? match_next : (match_now || match_new);
      if (write)
        for (int k = 0; k < 3; k++)
          lower[tail[PW-2:0]][k] <= write_index[k][6:0] - 7'd1;
      for (int e = 0; e < ENTRIES; e++) begin
        if (write && (tail[PW-2:0] == (PW-1)'(e)))
          in_flight[e] <= 1'b1;
        else if (hold_clear && (hold_clear_entry == (PW-1)'(e)))
          in_flight[e] <= 1'b0;
      end
    end
  end

endmodule
