// ---------------------------------------------------------------------------
// tac_apb.sv  APB4 slave and hub registers
// ---------------------------------------------------------------------------

module tac_apb (
  input  logic        pclk,
  input  logic        rst_n,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // log
  input  logic        record_ready,
  input  logic [63:0] record,
  input  logic        log_full,
  output logic        record_take,

  // power
  input  logic [1:0]  power_state,
  input  logic        power_lost,
  input  logic        power_good,
  input  logic        power_on,
  output logic        power_on_write,
  output logic        power_on_value,
  output logic        power_clear
);

  // ======================================================================
  // Register map
  // ======================================================================

  localparam logic [11:0] ADDRESS_ID          = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS      = 12'h004;
  localparam logic [11:0] ADDRESS_POWER_CTRL  = 12'h008;
  localparam logic [11:0] ADDRESS_POWER_CLEAR = 12'h00C;
  localparam logic [11:0] ADDRESS_LOG_LO      = 12'h010;
  localparam logic [11:0] ADDRESS_LOG_HI      = 12'h014;

  localparam logic [31:0] ID_VALUE            = 32'h5441_4301;

  logic        setup;
  logic        access;

  logic        is_id;
  logic        is_status;
  logic        is_power_ctrl;
  logic        is_power_clear;
  logic        is_log_lo;
  logic        is_log_hi;
  logic        is_known;
  logic        is_read_only;
  logic        is_log;

  logic        error;
  logic [31:0] status;
  logic [31:0] read_value;

  logic        error_q;
  logic [31:0] read_data_q;
  logic        ctrl_write_q;
  logic        clear_write_q;
  logic        take_q;
  logic        decoded_q;
  logic [33:0] unused_bits;

  // ======================================================================
  // Decode in the setup phase
  // ======================================================================

  // The answer is registered at the end of the setup phase, so the access
  // phase drives prdata and pslverr straight from flops. The pclk reset
  // asserts at once with presetn, while the flops loaded at the setup edge
  // keep their values until the next edge: an access phase takes effect only
  // outside reset, since the read pointer and POWER_LOST that it reaches do
  // not reset with presetn.
  assign setup  = psel & ~penable;
  assign access = psel & penable & rst_n;

  assign is_id          = paddr == ADDRESS_ID;
  assign is_status      = paddr == ADDRESS_STATUS;
  assign is_power_ctrl  = paddr == ADDRESS_POWER_CTRL;
  assign is_power_clear = paddr == ADDRESS_POWER_CLEAR;
  assign is_log_lo      = paddr == ADDRESS_LOG_LO;
  assign is_log_hi      = paddr == ADDRESS_LOG_HI;
  assign is_log         = is_log_lo | is_log_hi;
  assign is_read_only   = is_id | is_status | is_log;
  assign is_known       = is_read_only | is_power_ctrl | is_power_clear;

  assign error = ~is_known
               | (pwrite & is_read_only)
               | (~pwrite & is_log & ~record_ready);

  // status
  assign status = {22'd0, power_good, power_lost, 2'd0, power_state, 2'd0, log_full, record_ready};

  always_comb begin
    read_value = '0;
    if (is_id) begin
      read_value = ID_VALUE;
    end
    if (is_status) begin
      read_value = status;
    end
    if (is_power_ctrl) begin
      read_value = {31'd0, power_on};
    end
    if (is_log_lo) begin
      read_value = record[31:0];
    end
    if (is_log_hi) begin
      read_value = record[63:32];
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      error_q       <= 1'b0;
      read_data_q   <= '0;
      ctrl_write_q  <= 1'b0;
      clear_write_q <= 1'b0;
      take_q        <= 1'b0;
      decoded_q     <= 1'b0;
    end else if (setup) begin
      error_q       <= error;
      read_data_q   <= (pwrite | error) ? '0 : read_value;
      ctrl_write_q  <= pwrite & is_power_ctrl;
      clear_write_q <= pwrite & is_power_clear;
      take_q        <= ~pwrite & is_log_hi & record_ready;
      decoded_q     <= 1'b1;
    end else begin
      error_q       <= 1'b0;
      read_data_q   <= '0;
      ctrl_write_q  <= 1'b0;
      clear_write_q <= 1'b0;
      take_q        <= 1'b0;
      decoded_q     <= 1'b0;
    end
  end

  // ======================================================================
  // Effects at the end of the access phase
  // ======================================================================

  assign record_take    = access & take_q;
  assign power_on_write = access & ctrl_write_q & pstrb[0];
  assign power_on_value = pwdata[0];
  assign power_clear    = access & clear_write_q & pstrb[0] & pwdata[0];

  // only byte 0 holds writable bits
  assign unused_bits = {pwdata[31:1], pstrb[3:1]};

  assign prdata  = read_data_q;
  assign pready  = 1'b1;
  // A transfer whose setup phase met the tail of the reset synchronizer was
  // never decoded, and one whose access phase ends in reset has no effect:
  // both end in error.
  assign pslverr = error_q | (psel & penable & ~(decoded_q & rst_n));

endmodule
