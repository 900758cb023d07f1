module pxb_read_stage #(
  parameter int PW = 4
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [PW-1:0]     tail,
  output logic [PW-2:0]     entry,
  input  logic [2:0][6:0]   address,

  output logic              read_en,
  output logic [6:0]        read_addr,
  input  logic [63:0]       read_data,
  output logic [6:0]        folded_addr,
  input  logic              folded_bit,

  output logic              position_valid,
  output logic [PW-2:0]     position_entry,
  output logic [1:0]        position_vertex,
  output logic [63:0]       position_data,
  output logic              position_bad
);

  logic [PW-1:0] pointer;
  logic [1:0]    vertex;

  assign entry     = pointer[PW-2:0];
  assign read_en   = pointer != tail;
  assign read_addr = (vertex == 2'd2) ? address[2] : vertex[0] ? address[1] : address[0];

  // issue, one vertex a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
      vertex  <= '0;
    end else if (read_en) begin
      if (vertex == 2'd2) begin
        vertex  <= '0;
        pointer <= pointer + 1'b1;
      end else begin
        vertex <= vertex + 2'd1;
      end
    end
  end

  // macro output
  logic          issued_valid;
  logic [PW-2:0] issued_entry;
  logic [1:0]    issued_vertex;
  logic [6:0]    issued_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_valid  <= 1'b0;
      issued_entry  <= '0;
      issued_vertex <= '0;
      issued_addr   <= '0;
    end else begin
      issued_valid  <= read_en;
      issued_entry  <= entry;
      issued_vertex <= vertex;
      issued_addr   <= read_addr;
    end
  end

  assign folded_addr = issued_addr;

  logic [63:0] data;
  logic        expected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position_valid  <= 1'b0;
      position_entry  <= '0;
      position_vertex <= '0;
      data            <= '0;
      expected        <= 1'b0;
    end else begin
      position_valid  <= issued_valid;
      position_entry  <= issued_entry;
      position_vertex <= issued_vertex;
      if (issued_valid) begin
        data     <= read_data;
        expected <= folded_bit;
      end
    end
  end

  assign position_data = data;
  assign position_bad  = position_valid && ((^data) != expected);

endmodule
