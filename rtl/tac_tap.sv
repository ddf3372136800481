// ---------------------------------------------------------------------------
// tac_tap.sv  IEEE 1149.1 TAP controller and data registers
// ---------------------------------------------------------------------------

module tac_tap (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,

  input  logic       network_tdo,
  output logic       test_logic_reset,
  output logic       capture_dr,
  output logic       shift_dr,
  output logic       update_dr,
  output logic       network,
  output logic [2:0] select_id,
  output logic       deselect_all
);

  // ======================================================================
  // Codes
  // ======================================================================

  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] SELECT_DR        = 4'h7;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] SELECT_IR        = 4'h4;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] UPDATE_IR        = 4'hD;

  localparam logic [3:0] INSTRUCTION_IDCODE  = 4'b0001;
  localparam logic [3:0] INSTRUCTION_SELECT  = 4'b0010;
  localparam logic [3:0] INSTRUCTION_NETWORK = 4'b0011;
  localparam logic [3:0] IR_CAPTURE_VALUE    = 4'b0101;
  localparam logic [3:0] SELECT_RESET_VALUE  = 4'b1000;
  localparam logic [31:0] IDCODE_VALUE       = 32'h0A7C_0001;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  instruction;
  logic [3:0]  instruction_next;
  logic [3:0]  instruction_shift;
  logic [3:0]  select;
  logic [3:0]  select_next;
  logic [3:0]  select_shift;
  logic [31:0] idcode_shift;
  logic        bypass_shift;

  logic        capture_ir;
  logic        shift_ir;
  logic        update_ir;
  logic        idcode;
  logic        select_dr;
  logic        data_out;
  logic        tdo_next;
  logic        tck_n;

  // ======================================================================
  // Controller
  // ======================================================================

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR        : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
    endcase
  end

  // trst_n acts without tck, as IEEE 1149.1 requires
  for (genvar i = 0; i < 4; i++) begin : g_state
    tac_async_flop #(
      .RESET_VALUE (TEST_LOGIC_RESET[i])
    ) u_flop (
      .clk   (tck),
      .rst_n (trst_n),
      .d     (state_next[i]),
      .q     (state[i])
    );
  end

  assign test_logic_reset = state == TEST_LOGIC_RESET;
  assign capture_dr       = state == CAPTURE_DR;
  assign shift_dr         = state == SHIFT_DR;
  assign update_dr        = state == UPDATE_DR;
  assign capture_ir       = state == CAPTURE_IR;
  assign shift_ir         = state == SHIFT_IR;
  assign update_ir        = state == UPDATE_IR;

  // ======================================================================
  // Instruction register
  // ======================================================================

  always_ff @(posedge tck) begin
    if (capture_ir) begin
      instruction_shift <= IR_CAPTURE_VALUE;
    end else if (shift_ir) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  always_comb begin
    instruction_next = instruction;
    if (test_logic_reset) begin
      instruction_next = INSTRUCTION_IDCODE;
    end else if (update_ir) begin
      instruction_next = instruction_shift;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_instruction
    tac_async_flop #(
      .RESET_VALUE (INSTRUCTION_IDCODE[i])
    ) u_flop (
      .clk   (tck),
      .rst_n (trst_n),
      .d     (instruction_next[i]),
      .q     (instruction[i])
    );
  end

  // Codes without a register of their own select the bypass register.
  assign idcode    = instruction == INSTRUCTION_IDCODE;
  assign select_dr = instruction == INSTRUCTION_SELECT;
  assign network   = instruction == INSTRUCTION_NETWORK;

  // ======================================================================
  // Data registers
  // ======================================================================

  // IDCODE
  always_ff @(posedge tck) begin
    if (capture_dr & idcode) begin
      idcode_shift <= IDCODE_VALUE;
    end else if (shift_dr & idcode) begin
      idcode_shift <= {tdi, idcode_shift[31:1]};
    end
  end

  // SELECT
  always_ff @(posedge tck) begin
    if (capture_dr & select_dr) begin
      select_shift <= select;
    end else if (shift_dr & select_dr) begin
      select_shift <= {tdi, select_shift[3:1]};
    end
  end

  always_comb begin
    select_next = select;
    if (test_logic_reset) begin
      select_next = SELECT_RESET_VALUE;
    end else if (update_dr & select_dr) begin
      select_next = select_shift;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_select
    tac_async_flop #(
      .RESET_VALUE (SELECT_RESET_VALUE[i])
    ) u_flop (
      .clk   (tck),
      .rst_n (trst_n),
      .d     (select_next[i]),
      .q     (select[i])
    );
  end

  assign select_id    = select[2:0];
  assign deselect_all = select[3];

  // BYPASS
  always_ff @(posedge tck) begin
    if (capture_dr) begin
      bypass_shift <= 1'b0;
    end else if (shift_dr) begin
      bypass_shift <= tdi;
    end
  end

  // ======================================================================
  // tdo
  // ======================================================================

  always_comb begin
    data_out = bypass_shift;
    if (idcode) begin
      data_out = idcode_shift[0];
    end
    if (select_dr) begin
      data_out = select_shift[0];
    end
    if (network) begin
      data_out = network_tdo;
    end
  end

  assign tdo_next = (shift_ir & instruction_shift[0]) | (shift_dr & data_out);
  assign tck_n    = ~tck;

  tac_async_flop #(
    .RESET_VALUE (1'b0)
  ) u_tdo (
    .clk   (tck_n),
    .rst_n (trst_n),
    .d     (tdo_next),
    .q     (tdo)
  );

endmodule
