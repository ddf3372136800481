// ---------------------------------------------------------------------------
// tac_log_ram.sv  two 256x64 banks of the record log
// ---------------------------------------------------------------------------

module tac_log_ram (
  input  logic             clk,
  input  logic [1:0]       enable,
  input  logic [1:0]       write,
  input  logic [1:0][7:0]  address,
  input  logic [63:0]      data_in,
  output logic [1:0][63:0] data_out
);

  fakeram_256x64 u_bank0 (
    .clk     (clk),
    .ce_in   (enable[0]),
    .we_in   (write[0]),
    .addr_in (address[0]),
    .wd_in   (data_in),
    .rd_out  (data_out[0])
  );

  fakeram_256x64 u_bank1 (
    .clk     (clk),
    .ce_in   (enable[1]),
    .we_in   (write[1]),
    .addr_in (address[1]),
    .wd_in   (data_in),
    .rd_out  (data_out[1])
  );

endmodule
