module pxb_ingress (
  input  logic              clk,
  input  logic              rst_n,
  // the partition's reset input, one stage of the reset tree ahead of rst_n
  input  logic              ready_rst_n,

  input  logic              geo_valid,
  output logic              geo_ready,
  input  logic [127:0]      geo_data,
  input  logic [15:0]       geo_par,
  input  logic [1:0]        geo_kind,
  input  logic              geo_kpar,

  input  logic              bist_started,
  input  logic              mirror_suspect,
  output logic              suspect_clear,
  output logic              error,

  output logic [3:0]        vertex_write_en,
  output logic [6:0]        vertex_write_addr,
  output logic [127:0]      vertex_write_data,
  output logic [1:0]        vertex_folded,

  output logic [6:0]        vertex_index,
  output logic              vertex_increment,
  input  logic              hold,

  input  logic              table_full,
  input  logic              table_empty,
  output logic              triangle_write,
  output logic [2:0][31:0]  triangle_index,
  output logic [2:0]        triangle_index_par,
  output logic [15:0]       triangle_tag,
  output logic [1:0]        triangle_tag_par,
  output logic [2:1]        triangle_uncached,
  output logic              triangle_index_error,
  output logic              triangle_tag_error,
  output logic              triangle_poison_all,

  output logic [3:0]        tile_shift,
  output logic [47:0]       owner_table,

  output logic              tag_clear,
  output logic [5:0]        tag_clear_addr
);

  localparam logic [1:0] KIND_VERTEX   = 2'd0;
  localparam logic [1:0] KIND_TRIANGLE = 2'd1;
  localparam logic [1:0] KIND_CONFIG   = 2'd2;

  localparam logic [3:0] OP_OWNERS = 4'd1;
  localparam logic [3:0] OP_FLUSH  = 4'd2;
  localparam logic [3:0] OP_PRESET = 4'd3;

  typedef struct packed {
    logic         kpar;
    logic [1:0]   kind;
    logic [15:0]  par;
    logic [127:0] data;
  } beat_t;

  // arrival register and three-entry skid buffer
  // Every input pin drives one flop of the arrival register and nothing else,
  // so the geometry ports leave the top the widest window. The skid buffer
  // then needs a third entry for the beat in flight behind the arrival.
  beat_t head;
  beat_t spare;
  beat_t reserve;
  beat_t arrival;
  logic  arrival_valid;
  logic  head_valid;
  logic  spare_valid;
  logic  reserve_valid;
  logic  pop;
  logic  take;
  logic  head_valid_next;
  logic  spare_valid_next;
  logic  reserve_valid_next;
  logic  [2:0] held_next;
  logic  block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival       <= '0;
      arrival_valid <= 1'b0;
    end else begin
      arrival       <= '{kpar: geo_kpar, kind: geo_kind, par: geo_par, data: geo_data};
      arrival_valid <= geo_valid && geo_ready;
    end
  end

  assign take = pop || !head_valid;

  always_comb begin
    if (take) begin
      head_valid_next    = spare_valid || arrival_valid;
      spare_valid_next   = reserve_valid || (spare_valid && arrival_valid);
      reserve_valid_next = reserve_valid && arrival_valid;
    end else begin
      head_valid_next    = 1'b1;
      spare_valid_next   = spare_valid || arrival_valid;
      reserve_valid_next = reserve_valid || (spare_valid && arrival_valid);
    end
    held_next = 3'(head_valid_next) + 3'(spare_valid_next) + 3'(reserve_valid_next);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head          <= '0;
      spare         <= '0;
      reserve       <= '0;
      head_valid    <= 1'b0;
      spare_valid   <= 1'b0;
      reserve_valid <= 1'b0;
    end else begin
      head_valid    <= head_valid_next;
      spare_valid   <= spare_valid_next;
      reserve_valid <= reserve_valid_next;
      if (take)
        head <= spare_valid ? spare : arrival;
      if (take ? (reserve_valid || (spare_valid && arrival_valid)) : (!spare_valid && arrival_valid))
        spare <= (take && reserve_valid) ? reserve : arrival;
      if (take ? (reserve_valid && arrival_valid) : (spare_valid && !reserve_valid && arrival_valid))
        reserve <= arrival;
    end
  end

  // The ready register is cleared one stage of the reset tree earlier than the logic behind it,
  // so that it is low in the first cycle in which that logic is in reset, and rises in the first
  // cycle in which it is out of it.
  always_ff @(posedge clk) begin
    if (!ready_rst_n)
      geo_ready <= 1'b0;
    else
      // a beat may already sit in the arrival register when ready falls
      geo_ready <= (held_next + 3'(geo_ready) <= 3'd2) && !block;
  end

  // parity checks
  logic [15:0] byte_fail;
  logic [1:0]  quarter_fail;
  logic        kind_error;

  always_comb begin
    for (int i = 0; i < 16; i++)
      byte_fail[i] = head.par[i] ^ (^head.data[8*i +: 8]);
    quarter_fail[0] = |byte_fail[7:0];
    quarter_fail[1] = |byte_fail[15:8];
    kind_error = head.kpar ^ (^head.kind);
  end

  assign vertex_folded[0] = (^head.data[63:0])   ^ quarter_fail[0];
  assign vertex_folded[1] = (^head.data[127:64]) ^ quarter_fail[1];

  // vertex counter
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] counter_value;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        counter_error;
  logic        bit31_changed;
  logic        preset;

  pxb_vertex_counter u_counter (
    .clk           (clk),
    .rst_n         (rst_n),
    .increment     (vertex_increment),
    .preset        (preset),
    .preset_value  (head.data[63:32]),
    .preset_parity (^head.par[7:4]),
    .value         (counter_value),
    .parity_error  (counter_error),
    .bit31_changed (bit31_changed));

  assign vertex_index = counter_value[6:0];

  // beat decode
  logic       second_half;
  logic       flush_pending;
  logic       running;
  logic       is_vertex;
  logic       is_triangle;
  logic       is_config;
  logic       is_reserved;
  logic       sequence_error;
  logic       reserved_field;
  logic       config_error;
  logic       settled;
  logic       config_bad;
  logic [3:0] opcode;
  logic       config_known;
  logic       apply;
  logic       poison_all;

  assign running        = head_valid && !flush_pending && !tag_clear && !bist_started && !bit31_changed;
  assign is_vertex      = head.kind == KIND_VERTEX;
  assign is_triangle    = head.kind == KIND_TRIANGLE;
  assign is_config      = head.kind == KIND_CONFIG;
  assign is_reserved    = head.kind == 2'd3;
  // revision B: a triangle whose reserved field is not zero is a sequence error
  assign reserved_field = is_triangle && (|head.data[127:112]);
  assign sequence_error = (second_half && !is_vertex) || reserved_field;
  assign config_error   = is_config && settled && config_bad;
  assign opcode         = head.data[3:0];
  assign config_known   = (opcode == OP_OWNERS) || (opcode == OP_FLUSH) || (opcode == OP_PRESET);

  always_comb begin
    pop = 1'b0;
    if (running) begin
      if (is_vertex)
        pop = !hold;
      else if (is_triangle)
        pop = !table_full;
      else if (is_config)
        pop = settled && (config_bad || !config_known || table_empty);
      else
        pop = 1'b1;
    end
  end

  assign apply            = pop && is_config && !config_error;
  assign preset           = apply && (opcode == OP_PRESET);
  assign vertex_increment = pop && is_vertex && second_half;

  // A configuration beat waits a cycle at the head, so its parity verdict
  // comes from a register when it is applied.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settled    <= 1'b0;
      config_bad <= 1'b0;
    end else begin
      settled    <= head_valid && !take;
      config_bad <= |byte_fail;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      second_half <= 1'b0;
    else if (pop)
      second_half <= is_vertex && !second_half;
  end

  // vertex buffer write
  assign vertex_write_en   = {{2{pop && is_vertex && second_half}}, {2{pop && is_vertex && !second_half}}};
  assign vertex_write_addr = counter_value[6:0];
  assign vertex_write_data = head.data;

  // errors
  logic beat_poison;

  assign beat_poison = running && (kind_error || is_reserved || sequence_error || config_error);
  assign error       = beat_poison || counter_error || (running && (|byte_fail));

  always_ff @(posedge clk) begin
    if (!rst_n)
      poison_all <= 1'b0;
    else if (beat_poison || counter_error)
      poison_all <= 1'b1;
  end

  // triangle record
  logic [2:0][25:0] tag;
  logic [2:0][5:0]  slot;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      triangle_index[k]     = head.data[32*k +: 32];
      triangle_index_par[k] = head.par[4*k];
      tag[k]                = head.data[32*k+6 +: 26];
      slot[k]               = head.data[32*k +: 6];
    end
  end

  assign triangle_write       = pop && is_triangle;
  assign triangle_tag         = head.data[111:96];
  assign triangle_tag_par     = head.par[13:12];
  assign triangle_uncached[1] = (slot[1] == slot[0]) && (tag[1] != tag[0]);
  assign triangle_uncached[2] = ((slot[2] == slot[0]) && (tag[2] != tag[0]))
                             || ((slot[2] == slot[1]) && (tag[2] != tag[1]));
  assign triangle_index_error = |byte_fail[11:0];
  assign triangle_tag_error   = |byte_fail[15:12];
  assign triangle_poison_all  = poison_all || kind_error || sequence_error || counter_error;

  // configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_shift <= 4'd4;
      for (int e = 0; e < 16; e++)
        owner_table[3*e +: 3] <= 3'(e % 8);
    end else if (apply && (opcode == OP_OWNERS)) begin
      tile_shift  <= head.data[11:8];
      owner_table <= head.data[111:64];
    end
  end

  // flush control
  logic flush_request;
  logic flush_start;

  assign flush_request = bit31_changed
                      || (apply && ((opcode == OP_FLUSH) || (opcode == OP_PRESET)))
                      || (mirror_suspect && !head_valid && !spare_valid && !reserve_valid && !arrival_valid && !geo_ready && !tag_clear);
  assign flush_start   = flush_pending && table_empty && !tag_clear;
  assign suspect_clear = flush_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_pending  <= 1'b1;
      tag_clear      <= 1'b0;
      tag_clear_addr <= '0;
    end else begin
      if (flush_start) begin
        flush_pending <= 1'b0;
        tag_clear     <= 1'b1;
      end else if (flush_request) begin
        flush_pending <= 1'b1;
      end
      if (tag_clear) begin
        tag_clear_addr <= tag_clear_addr + 6'd1;
        if (tag_clear_addr == 6'd63)
          tag_clear <= 1'b0;
      end
    end
  end

  assign block = bist_started || flush_pending || tag_clear || mirror_suspect;

endmodule
