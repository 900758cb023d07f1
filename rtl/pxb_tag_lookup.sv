module pxb_tag_lookup #(
  parameter int PW = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [PW-1:0]         binned,
  output logic [PW-2:0]         entry,
  input  logic [2:0][31:0]      index,
  input  logic [2:1]            uncached,
  input  logic [7:0]            mask,

  input  logic                  clear,
  input  logic [5:0]            clear_addr,

  output logic                  tag_read_en,
  output logic [5:0]            tag_read_addr,
  input  logic [3:0][63:0]      tag_read_data,
  output logic [3:0]            tag_write_en,
  output logic [5:0]            tag_write_addr,
  output logic [63:0]           tag_write_data,
  output logic [3:0][63:0]      tag_write_mask,

  output logic                  fill_write,
  output logic [PW-2:0]         fill_entry,
  output logic [1:0]            fill_vertex,
  output logic [7:0]            fill_data,
  output logic [PW-1:0]         looked
);

  logic [PW-1:0] pointer;
  logic [1:0]    vertex;
  logic          issue;
  logic [31:0]   issue_index;

  assign entry         = pointer[PW-2:0];
  assign issue         = pointer != binned;
  assign issue_index   = (vertex == 2'd2) ? index[2] : vertex[0] ? index[1] : index[0];
  assign tag_read_en   = issue;
  assign tag_read_addr = issue_index[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
      vertex  <= '0;
    end else if (issue) begin
      if (vertex == 2'd2) begin
        vertex  <= '0;
        pointer <= pointer + 1'b1;
      end else begin
        vertex <= vertex + 2'd1;
      end
    end
  end

  // compare stage
  logic          compare_valid;
  logic [PW-2:0] compare_entry;
  logic [1:0]    compare_vertex;
  logic [5:0]    compare_slot;
  logic [25:0]   compare_tag;
  logic          compare_uncached;
  logic [7:0]    compare_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid    <= 1'b0;
      compare_entry    <= '0;
      compare_vertex   <= '0;
      compare_slot     <= '0;
      compare_tag      <= '0;
      compare_uncached <= 1'b0;
      compare_mask     <= '0;
    end else begin
      compare_valid <= issue;
      if (issue) begin
        compare_entry    <= entry;
        compare_vertex   <= vertex;
        compare_slot     <= issue_index[5:0];
        compare_tag      <= issue_index[31:6];
        compare_uncached <= (vertex == 2'd1 && uncached[1]) || (vertex == 2'd2 && uncached[2]);
        compare_mask     <= mask;
      end
    end
  end

  // The macro returns the old word when the slot was written at the same
  // edge as the read, so the previous cycle's allocation overrides it.
  logic        last_valid;
  logic [5:0]  last_slot;
  logic [25:0] last_tag;
  logic [7:0]  last_mask;
  logic        bypass;
  logic        bypass_hit;
  logic [7:0]  hit;
  logic        allocate;

  assign bypass     = last_valid && (last_slot == compare_slot);
  assign bypass_hit = last_tag == compare_tag;

  always_comb
    for (int o = 0; o < 8; o++) begin
      if (bypass && last_mask[o])
        hit[o] = bypass_hit;
      else
        hit[o] = tag_read_data[o/2][32*(o%2) +: 27] == {1'b1, compare_tag};
    end

  assign allocate = compare_valid && !compare_uncached;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      last_slot  <= '0;
      last_tag   <= '0;
      last_mask  <= '0;
    end else begin
      last_valid <= allocate;
      last_slot  <= compare_slot;
      last_tag   <= compare_tag;
      last_mask  <= compare_mask;
    end
  end

  // results
  assign fill_write  = compare_valid;
  assign fill_entry  = compare_entry;
  assign fill_vertex = compare_vertex;
  assign fill_data   = compare_uncached ? compare_mask : (compare_mask & ~hit);

  always_ff @(posedge clk) begin
    if (!rst_n)
      looked <= '0;
    else if (compare_valid && compare_vertex == 2'd2)
      looked <= looked + 1'b1;
  end

  // masked tag writes, or zeros during a flush
  always_comb begin
    if (clear) begin
      tag_write_en   = '1;
      tag_write_addr = clear_addr;
      tag_write_data = '0;
      tag_write_mask = '1;
    end else begin
      tag_write_addr = compare_slot;
      tag_write_data = {2{5'd0, 1'b1, compare_tag}};
      for (int k = 0; k < 4; k++) begin
        tag_write_en[k]   = allocate && (|compare_mask[2*k +: 2]);
        tag_write_mask[k] = {{32{compare_mask[2*k+1]}}, {32{compare_mask[2*k]}}};
      end
    end
  end

endmodule
