module pxb_binner #(
  parameter int PW = 4
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [3:0]        tile_shift,
  input  logic [47:0]       owner_table,

  input  logic              position_valid,
  input  logic [PW-2:0]     position_entry,
  input  logic [1:0]        position_vertex,
  input  logic [63:0]       position_data,

  output logic              mask_write,
  output logic [PW-2:0]     mask_entry,
  output logic [7:0]        mask_data,
  output logic [PW-1:0]     binned
);

  // tile of each vertex
  logic          tile_valid;
  logic [PW-2:0] tile_entry;
  logic          tile_last;
  logic          tile_first;
  logic [31:0]   tile_x;
  logic [31:0]   tile_y;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_valid <= 1'b0;
      tile_entry <= '0;
      tile_first <= 1'b0;
      tile_last  <= 1'b0;
      tile_x     <= '0;
      tile_y     <= '0;
    end else begin
      tile_valid <= position_valid;
      tile_entry <= position_entry;
      tile_first <= position_vertex == 2'd0;
      tile_last  <= position_vertex == 2'd2;
      tile_x     <= position_data[31:0] >> tile_shift;
      tile_y     <= position_data[63:32] >> tile_shift;
    end
  end

  // bounding box, one vertex a cycle
  logic [31:0] x_min, x_max, y_min, y_max;
  logic [31:0] next_x_min, next_x_max, next_y_min, next_y_max;

  always_comb begin
    if (tile_first) begin
      next_x_min = tile_x;
      next_x_max = tile_x;
      next_y_min = tile_y;
      next_y_max = tile_y;
    end else begin
      next_x_min = (tile_x < x_min) ? tile_x : x_min;
      next_x_max = (tile_x > x_max) ? tile_x : x_max;
      next_y_min = (tile_y < y_min) ? tile_y : y_min;
      next_y_max = (tile_y > y_max) ? tile_y : y_max;
    end
  end

  logic          box_valid;
  logic [PW-2:0] box_entry;
  logic [31:0]   box_x_min, box_x_max, box_y_min, box_y_max;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_min     <= '0;
      x_max     <= '0;
      y_min     <= '0;
      y_max     <= '0;
      box_valid <= 1'b0;
      box_entry <= '0;
      box_x_min <= '0;
      box_x_max <= '0;
      box_y_min <= '0;
      box_y_max <= '0;
    end else begin
      if (tile_valid) begin
        x_min <= next_x_min;
        x_max <= next_x_max;
        y_min <= next_y_min;
        y_max <= next_y_max;
      end
      box_valid <= tile_valid && tile_last;
      if (tile_valid && tile_last) begin
        box_entry <= tile_entry;
        box_x_min <= next_x_min;
        box_x_max <= next_x_max;
        box_y_min <= next_y_min;
        box_y_max <= next_y_max;
      end
    end
  end

  // span of the box, then the columns and rows covered
  logic          span_valid;
  logic [PW-2:0] span_entry;
  logic          x_full, y_full;
  logic [1:0]    x_low, x_high, y_low, y_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      span_valid <= 1'b0;
      span_entry <= '0;
      x_full     <= 1'b0;
      y_full     <= 1'b0;
      x_low      <= '0;
      x_high     <= '0;
      y_low      <= '0;
      y_high     <= '0;
    end else begin
      span_valid <= box_valid;
      span_entry <= box_entry;
      x_full     <= box_x_max - box_x_min >= 32'd3;
      y_full     <= box_y_max - box_y_min >= 32'd3;
      x_low      <= box_x_min[1:0];
      x_high     <= box_x_max[1:0];
      y_low      <= box_y_min[1:0];
      y_high     <= box_y_max[1:0];
    end
  end

  function automatic logic [3:0] covered(input logic full, input logic [1:0] low, input logic [1:0] high);
    for (int c = 0; c < 4; c++)
      covered[c] = full || ((2'(c) - low) <= (high - low));
  endfunction

  logic          cover_valid;
  logic [PW-2:0] cover_entry;
  logic [3:0]    columns;
  logic [3:0]    rows;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cover_valid <= 1'b0;
      cover_entry <= '0;
      columns     <= '0;
      rows        <= '0;
    end else begin
      cover_valid <= span_valid;
      cover_entry <= span_entry;
      columns     <= covered(x_full, x_low, x_high);
      rows        <= covered(y_full, y_low, y_high);
    end
  end

  // owner mask from the table
  always_comb begin
    mask_data = '0;
    for (int r = 0; r < 4; r++)
      for (int c = 0; c < 4; c++)
        if (rows[r] && columns[c])
          mask_data[owner_table[3*(4*r+c) +: 3]] = 1'b1;
  end

  assign mask_write = cover_valid;
  assign mask_entry = cover_entry;

  always_ff @(posedge clk) begin
    if (!rst_n)
      binned <= '0;
    else if (cover_valid)
      binned <= binned + 1'b1;
  end

endmodule
