module pxb_packer #(
  parameter int PW = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [1:0]        die_id,

  input  logic [PW-1:0]     looked,
  output logic [PW-2:0]     entry,
  output logic [PW-2:0]     next_entry,
  input  logic [2:0]        next_has,
  input  logic [2:0][7:0]   index,
  input  logic [2:0]        index_par,
  input  logic [15:0]       tag,
  input  logic [1:0]        tag_par,
  input  logic [2:1]        uncached,
  input  logic              index_error,
  input  logic              tag_error,
  input  logic              poison_all,
  input  logic [2:0][63:0]  position,
  input  logic              position_bad,
  input  logic [7:0]        mask,
  input  logic [2:0][7:0]   fill,
  output logic              hold_clear,
  output logic              retire,

  output logic [3:1]        read_en,
  output logic [6:0]        read_addr,
  input  logic [3:1][63:0]  read_data,
  output logic [6:0]        folded_addr,
  input  logic [3:1]        folded_bits,

  input  logic              suspect_clear,
  output logic              mirror_suspect,
  output logic              error,

  input  logic [7:0]        queue_ready,
  output logic              write,
  output logic [7:0]        write_mask,
  output logic [135:0]      write_flit,
  output logic [16:0]       write_par
);

  localparam logic [2:0] STEP_TRIANGLE = 3'd6;

  localparam logic [1:0] KIND_FILL     = 2'd0;
  localparam logic [1:0] KIND_UNCACHED = 2'd1;
  localparam logic [1:0] KIND_TRIANGLE = 2'd2;

  // slot order: ras0, ras1, then the two owners of each link
  function automatic logic [7:0] slot_order(input logic [7:0] owners, input logic [1:0] first_die);
    for (int j = 0; j < 4; j++)
      slot_order[2*j +: 2] = owners[2*(2'(first_die + 2'(j))) +: 2];
  endfunction

  logic b_ready;
  logic f_ready;

  // step selection
  // The step is a register so that the vertex select starts from flops. The
  // next triangle's first step is chosen as the current one's last flit issues.
  logic [PW-1:0] pointer;
  logic [PW-1:0] next_pointer;
  logic [2:0]    step;
  logic          started;
  logic [2:0]    has;
  logic [1:0]    vertex;
  logic          second;
  logic          triangle;
  logic          issue;
  logic [2:0]    after;

  function automatic logic [2:0] first_step(input logic [2:0] present);
    if (present[0])      return 3'd0;
    else if (present[1]) return 3'd2;
    else if (present[2]) return 3'd4;
    else                 return STEP_TRIANGLE;
  endfunction

  always_comb
    for (int k = 0; k < 3; k++)
      has[k] = |fill[k];

  assign vertex       = step[2:1];
  assign second       = step[0];
  assign triangle     = step == STEP_TRIANGLE;
  assign issue        = started && b_ready;
  assign entry        = pointer[PW-2:0];
  assign next_pointer = pointer + 1'b1;
  assign next_entry   = next_pointer[PW-2:0];

  always_comb begin
    if (!second)
      after = step + 3'd1;
    else if (vertex == 2'd0 && has[1])
      after = 3'd2;
    else if (vertex != 2'd2 && has[2])
      after = 3'd4;
    else
      after = STEP_TRIANGLE;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
      step    <= '0;
      started <= 1'b0;
    end else if (!started) begin
      if (pointer != looked) begin
        step    <= first_step(has);
        started <= 1'b1;
      end
    end else if (issue) begin
      if (triangle) begin
        pointer <= next_pointer;
        step    <= first_step(next_has);
        started <= next_pointer != looked;
      end else begin
        step <= after;
      end
    end
  end

  // current vertex
  logic [6:0]  vertex_index;
  logic [63:0] vertex_position;
  logic [7:0]  vertex_fill;
  logic        vertex_uncached;

  always_comb begin
    case (vertex)
      2'd1:    {vertex_index, vertex_position, vertex_fill, vertex_uncached} = {index[1][6:0], position[1], fill[1], uncached[1]};
      2'd2:    {vertex_index, vertex_position, vertex_fill, vertex_uncached} = {index[2][6:0], position[2], fill[2], uncached[2]};
      default: {vertex_index, vertex_position, vertex_fill, vertex_uncached} = {index[0][6:0], position[0], fill[0], 1'b0};
    endcase
  end

  assign read_en[1]  = issue && !triangle && !second;
  assign read_en[2]  = issue && !triangle && second;
  assign read_en[3]  = issue && !triangle && second;
  assign read_addr   = vertex_index;
  assign hold_clear  = issue && triangle;

  // triangle payload with its predicted byte parity
  logic [47:0] triangle_low;
  logic [5:0]  triangle_par;

  always_comb begin
    triangle_low = '0;
    triangle_par = '0;
    for (int k = 0; k < 3; k++) begin
      triangle_low[8*k +: 6] = index[k][5:0];
      triangle_par[k]        = index_par[k] ^ index[k][7] ^ index[k][6];
    end
    triangle_low[25]    = uncached[1];
    triangle_low[26]    = uncached[2];
    triangle_par[3]     = uncached[1] ^ uncached[2];
    triangle_low[47:32] = tag;
    triangle_par[5:4]   = tag_par;
  end

  // read stage of the packer
  logic        b_valid;
  logic [1:0]  b_kind;
  logic        b_second;
  logic [6:0]  b_addr;
  logic [7:0]  b_header;
  logic [63:0] b_low;
  logic [5:0]  b_triangle_par;
  logic [7:0]  b_mask;
  logic        b_poison;
  logic        b_index_error;
  logic        b_move;

  assign b_ready = !b_valid || f_ready;
  assign b_move  = b_valid && f_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid        <= 1'b0;
      b_kind         <= '0;
      b_second       <= 1'b0;
      b_addr         <= '0;
      b_header       <= '0;
      b_low          <= '0;
      b_triangle_par <= '0;
      b_mask         <= '0;
      b_poison       <= 1'b0;
      b_index_error  <= 1'b0;
    end else begin
      if (b_ready)
        b_valid <= issue;
      if (issue) begin
        b_second       <= second;
        b_addr         <= read_addr;
        b_triangle_par <= triangle_par;
        b_index_error  <= index_error;
        if (triangle) begin
          b_kind   <= KIND_TRIANGLE;
          b_header <= {KIND_TRIANGLE, 6'd0};
          b_low    <= {16'd0, triangle_low};
          b_mask   <= slot_order(mask, die_id);
          b_poison <= poison_all || index_error || position_bad || tag_error;
        end else begin
          if (vertex_uncached) begin
            b_kind   <= KIND_UNCACHED;
            b_header <= {KIND_UNCACHED, 4'd0, vertex};
          end else begin
            b_kind   <= KIND_FILL;
            b_header <= {KIND_FILL, vertex_index[5:0]};
          end
          b_low    <= vertex_position;
          b_mask   <= slot_order(vertex_fill, die_id);
          b_poison <= poison_all || index_error || position_bad;
        end
      end
    end
  end

  assign folded_addr = b_addr;

  // flit register
  logic         f_valid;
  logic         f_triangle;
  logic         f_fill;
  logic [135:0] f_flit;
  logic [5:0]   f_triangle_par;
  logic [7:0]   f_mask;
  logic         f_poison;
  logic         f_index_error;
  logic         f_check_low;
  logic         f_check_high;
  logic [1:0]   f_folded;
  logic         can_write;

  assign f_ready = !f_valid || can_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f_valid        <= 1'b0;
      f_triangle     <= 1'b0;
      f_fill         <= 1'b0;
      f_flit         <= '0;
      f_triangle_par <= '0;
      f_mask         <= '0;
      f_poison       <= 1'b0;
      f_index_error  <= 1'b0;
      f_check_low    <= 1'b0;
      f_check_high   <= 1'b0;
      f_folded       <= '0;
    end else begin
      if (f_ready)
        f_valid <= b_valid;
      if (b_move) begin
        f_triangle      <= b_kind == KIND_TRIANGLE;
        f_fill          <= b_kind == KIND_FILL;
        f_triangle_par  <= b_triangle_par;
        f_mask          <= b_mask;
        f_index_error   <= b_index_error;
        f_flit[135:128] <= b_header;
        f_poison        <= b_poison;
        f_check_high    <= b_kind != KIND_TRIANGLE;
        f_check_low     <= (b_kind != KIND_TRIANGLE) && b_second;
        f_folded        <= b_second ? folded_bits[3:2] : {folded_bits[1], 1'b0};
        if (b_kind == KIND_TRIANGLE)
          f_flit[127:0] <= {64'd0, b_low};
        else
          f_flit[127:0] <= b_second ? {read_data[3], read_data[2]} : {read_data[1], b_low};
      end
    end
  end

  // queue write, with the folded parity of the quarters read checked against
  // the byte parity of the data
  logic [15:0] data_par;
  logic        fold_bad;
  logic        poison;

  always_comb
    for (int i = 0; i < 16; i++)
      data_par[i] = ^f_flit[8*i +: 8];

  assign fold_bad  = (f_check_high && ((^data_par[15:8]) != f_folded[1]))
                  || (f_check_low && ((^data_par[7:0]) != f_folded[0]));
  assign can_write = &(~f_mask | queue_ready);
  assign write     = f_valid && can_write;
  assign poison    = f_poison || fold_bad || (f_triangle && mirror_suspect);
  assign error     = write && fold_bad;

  always_comb begin
    write_par[15:0] = data_par;
    if (f_triangle)
      write_par[5:0] = f_triangle_par;
    write_par[16] = (^f_flit[135:128]) ^ poison;
  end

  assign write_mask = f_mask;
  assign write_flit = f_flit;
  assign retire     = write && f_triangle;

  always_ff @(posedge clk) begin
    if (!rst_n)
      mirror_suspect <= 1'b0;
    else if (suspect_clear)
      mirror_suspect <= 1'b0;
    else if (write && ((f_fill && poison) || f_index_error))
      mirror_suspect <= 1'b1;
  end

endmodule
