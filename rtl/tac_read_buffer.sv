// ---------------------------------------------------------------------------
// tac_read_buffer.sv  four-record log read buffer, clk to pclk
// ---------------------------------------------------------------------------

module tac_read_buffer (
  // clk side
  input  logic        clk,
  input  logic        clk_rst_n,
  input  logic        scan_en,
  input  logic        fill,
  input  logic [63:0] fill_data,
  output logic [2:0]  count,
  output logic        remove,

  // pclk side
  input  logic        pclk,
  input  logic        clk_busy,
  input  logic        take,
  output logic        ready,
  output logic [63:0] record
);

  logic [3:0][63:0] storage;

  logic [2:0] write_pointer;
  logic [2:0] write_gray;
  logic [2:0] write_gray_seen;
  logic [2:0] read_pointer;
  logic [2:0] read_gray;
  logic [2:0] read_gray_seen;
  logic [2:0] read_gray_last;
  logic [2:0] read_seen;

  // ======================================================================
  // clk side
  // ======================================================================

  tac_sync #(
    .WIDTH (3)
  ) u_read_sync (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .d     (read_gray),
    .q     (read_gray_seen)
  );

  assign read_seen[2] = read_gray_seen[2];
  assign read_seen[1] = read_gray_seen[2] ^ read_gray_seen[1];
  assign read_seen[0] = read_gray_seen[2] ^ read_gray_seen[1] ^ read_gray_seen[0];

  // A record leaves the log one cycle after a step of the read pointer
  // arrives, so the log counts start from a register.
  assign count = write_pointer - read_seen;

  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      write_pointer  <= '0;
      write_gray     <= '0;
      read_gray_last <= '0;
      remove         <= 1'b0;
    end else begin
      read_gray_last <= read_gray_seen;
      remove         <= read_gray_seen != read_gray_last;
      if (fill) begin
        write_pointer <= write_pointer + 3'd1;
        write_gray    <= (write_pointer + 3'd1) ^ ((write_pointer + 3'd1) >> 1);
      end
    end
  end

  // storage, one clock gate a slot
  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic        slot_clk;
    logic [63:0] slot_q;

    tac_clock_gate u_gate (
      .clk         (clk),
      .enable      (fill & (write_pointer[1:0] == 2'(s))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= fill_data;
    end

    assign storage[s] = slot_q;
  end

  // ======================================================================
  // pclk side
  // ======================================================================

  // Neither pointer moves in presetn, so the records in the buffer stay in
  // the log and are read again. Resetting the read pointer instead would
  // race with its last step on the way to the clk side.
  tac_sync #(
    .WIDTH (3)
  ) u_write_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (write_gray),
    .q     (write_gray_seen)
  );

  // The read side keeps its pointer in Gray code alone. A take that the
  // asynchronous assertion of presetn cuts at an edge can then step one
  // flop or none, never part of a binary count.
  assign read_pointer[2] = read_gray[2];
  assign read_pointer[1] = read_gray[2] ^ read_gray[1];
  assign read_pointer[0] = read_gray[2] ^ read_gray[1] ^ read_gray[0];

  // rst_n empties the buffer
  always_ff @(posedge pclk) begin
    if (clk_busy) begin
      read_gray <= '0;
    end else if (take & ready) begin
      read_gray <= (read_pointer + 3'd1) ^ ((read_pointer + 3'd1) >> 1);
    end
  end

  assign ready  = (write_gray_seen != read_gray) & ~clk_busy;
  assign record = storage[read_pointer[1:0]];

endmodule
