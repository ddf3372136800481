// ---------------------------------------------------------------------------
// tac_expect_queue.sv  queue of expected, mask and control bits
// ---------------------------------------------------------------------------

module tac_expect_queue #(
  parameter int DEPTH      = 18,
  parameter int SLOT_WIDTH = 5
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  allocate,
  input  logic [SLOT_WIDTH-1:0] allocate_slot,
  input  logic [15:0]           expected,
  input  logic [15:0]           mask,
  input  logic                  compare,
  input  logic                  pattern_start,

  input  logic                  pop,
  output logic [15:0]           head_expected,
  output logic [15:0]           head_mask,
  output logic                  head_compare,
  output logic                  head_pattern_start
);

  logic [33:0]      write_word;
  logic [33:0]      head;
  logic [DEPTH-1:0] entry_clk;
  logic [DEPTH-1:0] read_select;
  logic             read_clk;
  logic [33:0]      entry [DEPTH];
  logic             reset_n;

  // ----------------------------------------------------------------- local reset
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ----------------------------------------------------------------- entries
  // Reset loads zero through the shared write word.
  assign write_word = reset_n ? {pattern_start, compare, mask, expected} : '0;

  for (genvar j = 0; j < DEPTH; j++) begin : g_entry
    logic [33:0] word;

    tac_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((allocate & (allocate_slot == SLOT_WIDTH'(j))) | ~reset_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[j])
    );

    always_ff @(posedge entry_clk[j]) begin
      word <= write_word;
    end

    assign entry[j] = word;
  end

  // ----------------------------------------------------------------- head
  // Each queue keeps its own copy of the read slot, so a select line loads
  // only the bits of one queue.
  tac_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (pop | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!reset_n) begin
      read_select <= DEPTH'(1);
    end else begin
      read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
    end
  end

  always_comb begin
    head = '0;
    for (int j = 0; j < DEPTH; j++) begin
      head = head | (entry[j] & {34{read_select[j]}});
    end
  end

  assign head_expected      = head[15:0];
  assign head_mask          = head[31:16];
  assign head_compare       = head[32];
  assign head_pattern_start = head[33];

endmodule
