module pxb_spine_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [4:0]   enq_in,
  input  logic         flit_valid_in,
  input  logic [135:0] flit_in,
  input  logic [16:0]  flit_par_in,
  input  logic [1:0]   flit_owner_in,
  input  logic         flit_opar_in,
  output logic [4:0]   enq_out,
  output logic         flit_valid_out,
  output logic [135:0] flit_out,
  output logic [16:0]  flit_par_out,
  output logic [1:0]   flit_owner_out,
  output logic         flit_opar_out,
  input  logic [4:0]   grant_in,
  output logic [4:0]   grant_out);

  // towards the centre
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_out        <= '0;
      flit_valid_out <= 1'b0;
      flit_out       <= '0;
      flit_par_out   <= '0;
      flit_owner_out <= '0;
      flit_opar_out  <= 1'b0;
    end else begin
      enq_out        <= enq_in;
      flit_valid_out <= flit_valid_in;
      flit_out       <= flit_in;
      flit_par_out   <= flit_par_in;
      flit_owner_out <= flit_owner_in;
      flit_opar_out  <= flit_opar_in;
    end
  end

  // towards the partition
  always_ff @(posedge clk) begin
    if (!rst_n) grant_out <= '0;
    else        grant_out <= grant_in;
  end

endmodule
