module pxb_output_stage #(
  parameter bit LINK = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [135:0] in_flit,
  input  logic [16:0]  in_par,
  input  logic [2:0]   in_src,
  input  logic [1:0]   in_owner,
  input  logic         in_spar,
  output logic         port_valid,
  output logic [135:0] port_flit,
  output logic [16:0]  port_par,
  output logic [2:0]   port_src,
  output logic [1:0]   port_owner,
  output logic         port_spar,
  output logic         port_perr,
  input  logic         port_credit,
  output logic         credit_return,
  output logic         error);

  logic [16:0] byte_fail;
  logic        sideband_fail;
  logic        parity_error;

  // output check
  always_comb begin
    for (int i = 0; i < 17; i++)
      byte_fail[i] = ^in_flit[8*i +: 8] ^ in_par[i];
    sideband_fail = ^in_src ^ in_spar;
    if (LINK) sideband_fail = sideband_fail ^ (^in_owner);
    parity_error = in_valid && (byte_fail != '0 || sideband_fail);
  end

  // edge register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid    <= 1'b0;
      port_flit     <= '0;
      port_par      <= '0;
      port_src      <= '0;
      port_owner    <= '0;
      port_spar     <= 1'b0;
      port_perr     <= 1'b0;
      credit_return <= 1'b0;
      error         <= 1'b0;
    end else begin
      port_valid    <= in_valid;
      port_flit     <= in_flit;
      port_par      <= in_par;
      port_src      <= in_src;
      port_owner    <= in_owner;
      port_spar     <= in_spar;
      port_perr     <= parity_error;
      credit_return <= port_credit;
      error         <= error || parity_error;
    end
  end

endmodule
