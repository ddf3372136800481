// ---------------------------------------------------------------------------
// tac_resp_queue.sv  balanced response queue of one core
// ---------------------------------------------------------------------------

module tac_resp_queue #(
  parameter int DEPTH      = 18,
  parameter int SLOT_WIDTH = 5
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic [15:0]                ch_so,
  input  logic [2:0]                 balance,

  input  logic [7:0]                 lane_valid,
  input  logic [7:0][SLOT_WIDTH-1:0] lane_slot,

  input  logic                       pop,
  output logic [15:0]                head
);

  logic                  sample;
  logic                  write;
  logic [SLOT_WIDTH-1:0] write_slot;
  logic                  input_clk;
  logic [15:0]           response;
  logic [15:0]           write_word;
  logic                  entry_clk;
  logic [DEPTH-1:0]      read_select;
  logic                  read_clk;
  logic [15:0]           entry [DEPTH];
  logic                  reset_n;

  // ----------------------------------------------------------------- local reset
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ----------------------------------------------------------------- balance tap
  // B = balance + 1 = 9 - L. Instead of delaying the word by B cycles, the
  // word sampled L cycles after its shift is written straight into the slot
  // that the shift lane carried, and the compare reads every slot after lane
  // stage 8. The word that is compared is the same, and no delay line
  // toggles. The tap of lane stage L - 1 = 7 - balance is registered beside
  // the word, so the entry gates see flops only.
  assign sample = lane_valid[~balance];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write      <= 1'b0;
      write_slot <= '0;
    end else begin
      write      <= sample;
      write_slot <= lane_slot[~balance];
    end
  end

  // ----------------------------------------------------------------- response input register
  tac_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (sample | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    if (!reset_n) begin
      response <= '0;
    end else begin
      response <= ch_so;
    end
  end

  // ----------------------------------------------------------------- entries
  // Reset loads zero through the shared write word, so the entries need no
  // reset of their own. One gate serves the whole queue, open while the core
  // writes, and each entry takes a load enable. A gate per entry made the
  // bench five times slower and saved clock power only while the stream runs.
  assign write_word = reset_n ? response : '0;

  tac_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (write | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  for (genvar j = 0; j < DEPTH; j++) begin : g_entry
    logic [15:0] word;

    always_ff @(posedge entry_clk) begin
      if ((write & (write_slot == SLOT_WIDTH'(j))) | ~reset_n) begin
        word <= write_word;
      end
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
      head = head | (entry[j] & {16{read_select[j]}});
    end
  end

endmodule
