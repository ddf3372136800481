// ---------------------------------------------------------------------------
// tac_fail_fifo.sv  multi-write fail record FIFO
// ---------------------------------------------------------------------------

module tac_fail_fifo #(
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [2:0]       tile_id,

  // record stage
  input  logic             record_valid,
  input  logic [7:0]       fail,
  input  logic [7:0][15:0] mismatch,
  input  logic [7:0][7:0]  position,
  input  logic [3:0]       fail_count,
  input  logic [8:0]       fail_count_onehot,
  input  logic [7:0]       fail_thermometer,
  input  logic [19:0]      pattern_count,
  input  logic [21:0]      cycle_count,
  output logic             fifo_room,

  // record port
  output logic [3:0]       rec_added,
  input  logic             rec_pop,
  output logic             rec_valid,
  output logic [63:0]      rec_data,
  output logic             fifo_empty
);

  localparam int COUNT_WIDTH = 5;

  logic                         accept;
  logic [COUNT_WIDTH-1:0]       free;
  logic [DEPTH-1:0]             write_select;
  logic [DEPTH-1:0]             write_select_next;
  logic [DEPTH-1:0]             read_select;
  logic [DEPTH-1:0][7:0]        relative;
  logic [DEPTH-1:0]             write;
  logic [DEPTH-1:0][7:0]        source;
  logic [7:0]                   live_fail;
  logic [41:0]                  counts;
  logic [DEPTH-1:0][60:0]       write_word;
  logic [DEPTH-1:0]             entry_clk;
  logic [60:0]                  entry [DEPTH];
  logic [60:0]                  head;
  logic                         pop_request;
  logic                         pop;
  logic                         output_clk;
  logic                         reset_n;

  // ----------------------------------------------------------------- local reset
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ----------------------------------------------------------------- room check
  assign fifo_room = ({1'b0, fail_count} <= free);
  assign accept    = record_valid & fifo_room;
  assign pop       = pop_request & ~fifo_empty;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free <= COUNT_WIDTH'(DEPTH);
    end else if (accept) begin
      free <= free - {1'b0, fail_count} + {4'd0, pop};
    end else begin
      free <= free + {4'd0, pop};
    end
  end

  assign fifo_empty = (free == COUNT_WIDTH'(DEPTH));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rec_added <= '0;
    end else if (accept) begin
      rec_added <= fail_count;
    end else begin
      rec_added <= '0;
    end
  end

  // ----------------------------------------------------------------- write placement
  // relative[j][k] marks entry j as the k-th entry after the write pointer.
  // Record k of the beat goes there, and core c's record is record k when
  // position[c] has bit k set.
  for (genvar j = 0; j < DEPTH; j++) begin : g_place
    for (genvar k = 0; k < 8; k++) begin : g_offset
      assign relative[j][k] = write_select[(j - k + DEPTH) % DEPTH];
    end

    assign write[j] = accept & |(fail_thermometer & relative[j]);

    for (genvar c = 0; c < 8; c++) begin : g_source
      assign source[j][c] = live_fail[c] & |(position[c] & relative[j]);
    end
  end

  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      write_select_next[j] = 1'b0;
      for (int k = 0; k <= 8; k++) begin
        write_select_next[j] = write_select_next[j]
                               | (fail_count_onehot[k] & write_select[(j - k + DEPTH) % DEPTH]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_select <= DEPTH'(1);
    end else if (accept) begin
      write_select <= write_select_next;
    end
  end

  // ----------------------------------------------------------------- write data
  // Reset loads zero through the shared record fields, so the entries need no
  // reset gate of their own.
  assign live_fail = fail & {8{reset_n}};
  assign counts    = {pattern_count, cycle_count} & {42{reset_n}};

  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      write_word[j] = {3'd0, counts, 16'd0};
      for (int c = 0; c < 8; c++) begin
        write_word[j] = write_word[j] | ({3'(c), 42'd0, mismatch[c]} & {61{source[j][c]}});
      end
    end
  end

  for (genvar j = 0; j < DEPTH; j++) begin : g_entry
    logic [60:0] word;

    tac_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write[j] | ~reset_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[j])
    );

    always_ff @(posedge entry_clk[j]) begin
      word <= write_word[j];
    end

    assign entry[j] = word;
  end

  // ----------------------------------------------------------------- read
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pop_request <= 1'b0;
    end else begin
      pop_request <= rec_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_select <= DEPTH'(1);
    end else if (pop) begin
      read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
    end
  end

  always_comb begin
    head = '0;
    for (int j = 0; j < DEPTH; j++) begin
      head = head | (entry[j] & {61{read_select[j]}});
    end
  end

  // ----------------------------------------------------------------- record port
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rec_valid <= 1'b0;
    end else begin
      rec_valid <= pop;
    end
  end

  tac_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (pop | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!reset_n) begin
      rec_data <= '0;
    end else begin
      rec_data <= {tile_id, head};
    end
  end

endmodule
