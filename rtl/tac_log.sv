// ---------------------------------------------------------------------------
// tac_log.sv  circular record log and read-buffer refill
// ---------------------------------------------------------------------------

module tac_log (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            discard,

  // records from the spine
  input  logic [1:0]      record_valid,
  input  logic [1:0][63:0] record_data,

  // drain
  output logic            write,
  output logic            remove,
  output logic            full,

  // read buffer, clk side
  input  logic [2:0]      buffer_count,
  input  logic            buffer_remove,
  output logic            fill,
  output logic [63:0]     fill_data
);

  logic        write_valid;
  logic [63:0] write_data;
  logic        write_clk;
  logic        arriving;

  logic [9:0]  count;
  logic [9:0]  write_pointer;
  logic [9:0]  fetch_pointer;
  logic        fetch;
  logic        fetch_pending;
  logic        fetch_bank;
  logic        unread;
  logic        buffer_space;
  logic        bank_taken;

  logic [1:0]       bank_enable;
  logic [1:0]       bank_write;
  logic [1:0][7:0]  bank_address;
  logic [1:0][63:0] bank_data;

  // ======================================================================
  // Write register
  // ======================================================================

  // The register also gives a sample of the power-lost flag time to reach
  // the write enable, so a record caught as the clamps close is dropped.
  assign arriving = |record_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= arriving & ~discard;
    end
  end

  tac_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (arriving),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= record_valid[1] ? record_data[1] : record_data[0];
  end

  assign write = write_valid & ~discard;

  // ======================================================================
  // Pointers
  // ======================================================================

  assign remove       = buffer_remove;
  assign unread       = fetch_pointer != write_pointer;
  assign buffer_space = ({1'b0, buffer_count} + {3'd0, fetch_pending}) < 4'd4;

  // When a write and a refill want one bank, the write goes first.
  assign bank_taken   = write & (write_pointer[0] == fetch_pointer[0]);
  assign fetch        = unread & buffer_space & ~bank_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      fetch_pointer <= '0;
      count         <= '0;
      full          <= 1'b0;
      fetch_pending <= 1'b0;
      fetch_bank    <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {9'd0, write};
      count         <= count + {9'd0, write} - {9'd0, remove};
      full          <= count == 10'd512;
      fetch_pending <= fetch;
      fetch_bank    <= fetch_pointer[0];
      fetch_pointer <= fetch_pointer + {9'd0, fetch};
    end
  end

  // ======================================================================
  // Banks
  // ======================================================================

  // Even entries lie in bank 0 and odd entries in bank 1.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic write_here;
    logic fetch_here;
    assign write_here      = write & (write_pointer[0] == 1'(b));
    assign fetch_here      = fetch & (fetch_pointer[0] == 1'(b));
    assign bank_enable[b]  = write_here | fetch_here;
    assign bank_write[b]   = write_here;
    assign bank_address[b] = write_here ? write_pointer[8:1] : fetch_pointer[8:1];
  end

  tac_log_ram u_ram (
    .clk     (clk),
    .enable  (bank_enable),
    .write   (bank_write),
    .address (bank_address),
    .data_in (write_data),
    .data_out(bank_data)
  );

  // The macro's output is valid only in the cycle after the read.
  assign fill      = fetch_pending;
  assign fill_data = bank_data[fetch_bank];

  // ======================================================================
  // Checks
  // ======================================================================

  a_no_overflow : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1) !(count == 10'd512 && write)
  );

  a_one_half_answers : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1) !(&record_valid)
  );

endmodule
