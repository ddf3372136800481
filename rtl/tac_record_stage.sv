// ---------------------------------------------------------------------------
// tac_record_stage.sv  fail records of one beat and its counts
// ---------------------------------------------------------------------------

module tac_record_stage (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // compare stage
  input  logic             compare_valid,
  input  logic [7:0][15:0] compare_mismatch,
  input  logic [7:0]       compare_fail,
  input  logic             compare_pattern_start,
  output logic             record_ready,

  // fail FIFO
  input  logic             fifo_room,
  output logic             record_valid,
  output logic [7:0]       fail,
  output logic [7:0][15:0] mismatch,
  output logic [7:0][7:0]  position,
  output logic [3:0]       fail_count,
  output logic [8:0]       fail_count_onehot,
  output logic [7:0]       fail_thermometer,
  output logic [19:0]      pattern_count,
  output logic [21:0]      cycle_count
);

  // Batcher's odd-even merge sort of eight bits, ones first
  localparam int          SORT_PAIRS = 19;
  localparam int unsigned SORT_LOW  [SORT_PAIRS] = '{0, 2, 4, 6, 0, 1, 4, 5, 1, 5,
                                                    0, 1, 2, 3, 2, 3, 1, 3, 5};
  localparam int unsigned SORT_HIGH [SORT_PAIRS] = '{1, 3, 5, 7, 2, 3, 6, 7, 2, 6,
                                                    4, 5, 6, 7, 4, 5, 2, 4, 6};

  logic            advance;
  logic            data_clk;
  logic [8:0]      prefix [9];
  logic [8:0]      count_onehot_next;
  logic [7:0][7:0] position_next;
  logic [7:0]      thermometer_next;
  logic [3:0]      count_next;
  logic [19:0]     pattern_next;
  logic [21:0]     cycle_next;
  logic            pattern_full;
  logic            cycle_full;
  logic            reset_n;

  // ----------------------------------------------------------------- local reset
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ----------------------------------------------------------------- handshake
  assign record_ready = ~record_valid | fifo_room;
  assign advance      = compare_valid & record_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      record_valid <= 1'b0;
    end else if (record_ready) begin
      record_valid <= compare_valid;
    end
  end

  // ----------------------------------------------------------------- packing
  // prefix[c] is one-hot in the number of failing cores below core c, which
  // is the position of core c's record among the records of the beat.
  assign prefix[0] = 9'd1;

  for (genvar c = 0; c < 8; c++) begin : g_prefix
    assign prefix[c+1] = compare_fail[c] ? {prefix[c][7:0], 1'b0} : prefix[c];
    assign position_next[c] = prefix[c][7:0];
  end

  // The record count comes from a sorting network of the fail flags, which
  // gives its thermometer code in six levels of AND and OR.
  always_comb begin
    thermometer_next = compare_fail;
    for (int p = 0; p < SORT_PAIRS; p++) begin
      {thermometer_next[SORT_LOW[p]], thermometer_next[SORT_HIGH[p]]} =
        {thermometer_next[SORT_LOW[p]] | thermometer_next[SORT_HIGH[p]],
         thermometer_next[SORT_LOW[p]] & thermometer_next[SORT_HIGH[p]]};
    end
  end

  assign count_onehot_next = {thermometer_next, 1'b1} & ~{1'b0, thermometer_next};

  always_comb begin
    count_next = '0;
    for (int k = 1; k <= 8; k++) begin
      if (count_onehot_next[k]) begin
        count_next = count_next | 4'(k);
      end
    end
  end

  // ----------------------------------------------------------------- register
  tac_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (advance | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!reset_n) begin
      fail              <= '0;
      mismatch          <= '0;
      position          <= '0;
      fail_count        <= '0;
      fail_count_onehot <= 9'd1;
      fail_thermometer  <= '0;
    end else begin
      fail              <= compare_fail;
      mismatch          <= compare_mismatch;
      position          <= position_next;
      fail_count        <= count_next;
      fail_count_onehot <= count_onehot_next;
      fail_thermometer  <= thermometer_next;
    end
  end

  // ----------------------------------------------------------------- pattern and cycle
  // The counts step as each shift beat enters this stage, so they belong to
  // the beat held here. Each count keeps a flag that its lower half is all
  // ones, so the carry into the upper half comes from a flop and the longest
  // carry tree spans half the count.
  always_ff @(posedge data_clk) begin
    if (!reset_n) begin
      pattern_count <= '0;
      pattern_full  <= 1'b0;
      cycle_count   <= '1;
      cycle_full    <= 1'b1;
    end else if (compare_pattern_start) begin
      pattern_count <= pattern_next;
      pattern_full  <= (pattern_count[9:0] == 10'h3FE);
      cycle_count   <= '0;
      cycle_full    <= 1'b0;
    end else begin
      cycle_count   <= cycle_next;
      cycle_full    <= (cycle_count[10:0] == 11'h7FE);
    end
  end

  for (genvar i = 0; i < 10; i++) begin : g_pattern_low
    assign pattern_next[i] = pattern_count[i] ^ &(pattern_count[9:0] | ~10'((1 << i) - 1));
  end

  for (genvar i = 10; i < 20; i++) begin : g_pattern_high
    assign pattern_next[i] = pattern_count[i] ^ (pattern_full & &(pattern_count[19:10] | ~10'((1 << (i - 10)) - 1)));
  end

  for (genvar i = 0; i < 11; i++) begin : g_cycle_low
    assign cycle_next[i] = cycle_count[i] ^ &(cycle_count[10:0] | ~11'((1 << i) - 1));
  end

  for (genvar i = 11; i < 22; i++) begin : g_cycle_high
    assign cycle_next[i] = cycle_count[i] ^ (cycle_full & &(cycle_count[21:11] | ~11'((1 << (i - 11)) - 1)));
  end

endmodule
