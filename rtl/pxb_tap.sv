module pxb_tap #(
  parameter logic [31:0] IDCODE = 32'h2A75_0001
) (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        bist_run,
  input  logic [11:0] bist_status,
  input  logic [10:0] err_status);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0] INSTR_IDCODE      = 4'b0001;
  localparam logic [3:0] INSTR_BIST_CTRL   = 4'b0100;
  localparam logic [3:0] INSTR_BIST_STATUS = 4'b0101;
  localparam logic [3:0] INSTR_ERR_STATUS  = 4'b0110;

  logic        tap_rst_n;
  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  instruction;
  logic [3:0]  ir_shift;
  logic [31:0] dr_shift;
  logic [31:0] dr_capture;
  logic [5:0]  dr_length;
  logic [31:0] dr_shifted;

  // The port's reset, as IEEE 1149.1 defines TRST*: trst_n asserts it at once, with or
  // without tck, and its release is taken through two stages of tck. Every register of the
  // port is cleared by it asynchronously, so none follows tms from its power-up state once
  // trst_n is low.
  logic trst_stage1_q;
  logic trst_stage2_q;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      trst_stage1_q <= 1'b0;
      trst_stage2_q <= 1'b0;
    end else begin
      trst_stage1_q <= 1'b1;
      trst_stage2_q <= trst_stage1_q;
    end
  end

  assign tap_rst_n = trst_stage2_q;

  // controller
  always_comb begin
    unique case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) state <= TEST_LOGIC_RESET;
    else            state <= state_next;
  end

  // instruction register
  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      instruction <= INSTR_IDCODE;
      ir_shift    <= INSTR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= INSTR_IDCODE;
      ir_shift    <= INSTR_IDCODE;
    end else begin
      unique case (state)
        CAPTURE_IR: ir_shift    <= 4'b0001;
        SHIFT_IR:   ir_shift    <= {tdi, ir_shift[3:1]};
        UPDATE_IR:  instruction <= ir_shift;
        default:    ;
      endcase
    end
  end

  // data registers, shifted in from tdi at the selected length
  always_comb begin
    unique case (instruction)
      INSTR_IDCODE: begin
        dr_length  = 6'd32;
        dr_capture = IDCODE;
      end
      INSTR_BIST_CTRL: begin
        dr_length  = 6'd1;
        dr_capture = {31'd0, bist_run};
      end
      INSTR_BIST_STATUS: begin
        dr_length  = 6'd12;
        dr_capture = {20'd0, bist_status};
      end
      INSTR_ERR_STATUS: begin
        dr_length  = 6'd11;
        dr_capture = {21'd0, err_status};
      end
      default: begin
        dr_length  = 6'd1;
        dr_capture = 32'd0;
      end
    endcase
  end

  assign dr_shifted = {1'b0, dr_shift[31:1]};

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else if (state == SHIFT_DR) begin
      for (int i = 0; i < 32; i++)
        dr_shift[i] <= i == int'(dr_length) - 1 ? tdi : dr_shifted[i];
    end
  end

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n)
      bist_run <= 1'b0;
    else if (state == TEST_LOGIC_RESET)
      bist_run <= 1'b0;
    else if (state == UPDATE_DR && instruction == INSTR_BIST_CTRL)
      bist_run <= dr_shift[0];
  end

  // tdo changes on the falling edge
  always_ff @(negedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n)              tdo <= 1'b0;
    else if (state == SHIFT_IR)  tdo <= ir_shift[0];
    else                         tdo <= dr_shift[0];
  end

endmodule
