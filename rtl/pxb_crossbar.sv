module pxb_crossbar (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [4:0]          route_valid,
  input  logic [4:0][2:0]     route_source,
  input  logic [5:0]          flit_valid,
  input  logic [5:0][135:0]   flit,
  input  logic [5:0][16:0]    flit_par,
  input  logic [5:0][1:0]     flit_owner,
  input  logic [5:0]          flit_opar,
  output logic [4:0]          out_valid,
  output logic [4:0][135:0]   out_flit,
  output logic [4:0][16:0]    out_par,
  output logic [4:0][2:0]     out_src,
  output logic [4:0][1:0]     out_owner,
  output logic [4:0]          out_spar);

  localparam int SOURCES = 6;
  localparam int OUTPUTS = 5;
  localparam int FIRST_LINK = 2;

  // a grant decided in cycle 3 must select the centre register in cycle 9, so
  // five stages carry (valid, source) and a sixth holds the decoded select
  localparam int DELAY = 5;

  logic [DELAY-1:0][OUTPUTS-1:0]      delay_valid;
  logic [DELAY-1:0][OUTPUTS-1:0][2:0] delay_source;
  logic [OUTPUTS-1:0][SOURCES-1:0]    select;
  logic [OUTPUTS-1:0][2:0]            select_source;

  // route delay line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid   <= '0;
      delay_source  <= '0;
      select        <= '0;
      select_source <= '0;
    end else begin
      delay_valid[0]  <= route_valid;
      delay_source[0] <= route_source;
      for (int i = 1; i < DELAY; i++) begin
        delay_valid[i]  <= delay_valid[i-1];
        delay_source[i] <= delay_source[i-1];
      end
      for (int o = 0; o < OUTPUTS; o++)
        for (int s = 0; s < SOURCES; s++)
          select[o][s] <= delay_valid[DELAY-1][o] && delay_source[DELAY-1][o] == 3'(s);
      select_source <= delay_source[DELAY-1];
    end
  end

  // multiplexers and output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
      out_flit  <= '0;
      out_par   <= '0;
      out_src   <= '0;
      out_owner <= '0;
      out_spar  <= '0;
    end else begin
      for (int o = 0; o < OUTPUTS; o++) begin
        logic         valid;
        logic [135:0] data;
        logic [16:0]  par;
        logic [1:0]   owner;
        logic         opar;
        valid = 1'b0;
        data  = '0;
        par   = '0;
        owner = '0;
        opar  = 1'b0;
        for (int s = 0; s < SOURCES; s++) begin
          valid = valid | (select[o][s] & flit_valid[s]);
          data  = data  | ({136{select[o][s]}} & flit[s]);
          par   = par   | ({17{select[o][s]}} & flit_par[s]);
          owner = owner | ({2{select[o][s]}} & flit_owner[s]);
          opar  = opar  | (select[o][s] & flit_opar[s]);
        end
        out_valid[o] <= valid;
        out_flit[o]  <= data;
        out_par[o]   <= par;
        out_src[o]   <= select_source[o];
        // sideband parity is predicted, never taken from the owner bits it covers
        if (o >= FIRST_LINK) begin
          out_owner[o] <= owner;
          out_spar[o]  <= ^select_source[o] ^ opar;
        end else begin
          out_owner[o] <= 2'b00;
          out_spar[o]  <= ^select_source[o];
        end
      end
    end
  end

endmodule
