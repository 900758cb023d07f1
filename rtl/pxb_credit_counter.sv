module pxb_credit_counter #(
  parameter int CREDITS = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic credit_return,
  input  logic take,
  output logic available);

  localparam int WIDTH = $clog2(CREDITS + 2);
  localparam logic [WIDTH-1:0] FULL = WIDTH'(CREDITS);

  logic             return_pulse;
  logic             taken;
  logic [WIDTH-1:0] count;
  logic [WIDTH-1:0] settled;
  logic [WIDTH-1:0] credits;

  // a take is subtracted from count one cycle late, so only the flag waits for
  // the arbiter; the credits held are count - taken
  always_comb begin
    unique case ({return_pulse, taken})
      2'b10:   settled = count + 1'b1;
      2'b01:   settled = count - 1'b1;
      default: settled = count;
    endcase
    credits = count - WIDTH'(taken);
  end

  // centre register of the returned pulse, then the count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_pulse <= 1'b0;
      taken        <= 1'b0;
      count        <= FULL;
      available    <= CREDITS != 0;
    end else begin
      return_pulse <= credit_return;
      taken        <= take;
      count        <= settled;
      available    <= take ? settled > WIDTH'(1) : settled != '0;
    end
  end

  credit_within_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credits <= FULL);
  credit_no_underflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(take && credits == '0));
  credit_no_overflow:  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                                        !(return_pulse && !take && credits == FULL));
  credit_flag_matches: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                                        available == (credits != '0));

endmodule
