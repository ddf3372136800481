// ---------------------------------------------------------------------------
// tac_drain.sv  round-robin record drain with log reservations
// ---------------------------------------------------------------------------

module tac_drain (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            discard,

  input  logic [7:0][3:0] added,
  input  logic [7:0]      added_any,
  input  logic            log_write,
  input  logic            log_remove,

  output logic [7:0]      pop,
  output logic            drained
);

  localparam int TILES          = 8;
  localparam int OCCUPANCY_BITS = 5;

  logic [TILES-1:0][OCCUPANCY_BITS-1:0] occupancy;
  logic [TILES-1:0][OCCUPANCY_BITS-1:0] occupancy_added;
  logic [TILES-1:0][OCCUPANCY_BITS-1:0] occupancy_popped;
  logic [TILES-1:0]                     several;
  logic [TILES-1:0]                     single;
  logic [TILES-1:0]                     filled;
  logic [TILES-1:0]                     waiting;
  logic [TILES-1:0]                     request;
  logic [TILES-1:0]                     after_last;
  logic [TILES-1:0]                     masked;
  logic [TILES-1:0]                     first_masked;
  logic [TILES-1:0]                     first_request;
  logic [TILES-1:0]                     grant;
  logic [2:0]                           grant_index;
  logic [2:0]                           last;
  logic                                 popping;
  logic                                 log_room;
  logic [9:0]                           used;
  logic [9:0]                           used_next;
  logic                                 room_for_one;
  logic                                 room_for_two;
  logic                                 popped;
  logic [3:0]                           pending;
  logic                                 empty_copies;

  // ======================================================================
  // Requests
  // ======================================================================

  // A tile is served when its copy or the count arriving now is not zero,
  // so a record can be popped in the cycle its count reaches the centre.
  // The copy keeps a flag of its own, so the loop through the choice does
  // not wait for the sums.
  for (genvar t = 0; t < TILES; t++) begin : g_request
    assign occupancy_added[t]  = occupancy[t] + OCCUPANCY_BITS'(added[t]);
    assign occupancy_popped[t] = occupancy_added[t] - 1'b1;
    assign several[t]          = occupancy_added[t] > OCCUPANCY_BITS'(1);
    assign single[t]           = occupancy_added[t] == OCCUPANCY_BITS'(1);
    assign waiting[t]          = filled[t] | added_any[t];
  end

  // search from the tile after the last popped
  assign after_last = 8'hFF << ({1'b0, last} + 4'd1);

  // Every pop holds a log entry until its record is written. The count of
  // entries takes a pop a cycle after it leaves, so both room flags are kept.
  assign popped   = pop != '0;
  assign log_room = popped ? room_for_two : room_for_one;
  assign request  = waiting & {TILES{log_room}};

  // ======================================================================
  // Round-robin choice
  // ======================================================================

  assign masked        = request & after_last;
  assign first_masked  = masked & (~masked + 1'b1);
  assign first_request = request & (~request + 1'b1);
  assign grant         = (masked != '0) ? first_masked : first_request;
  assign popping       = request != '0;

  always_comb begin
    grant_index = '0;
    for (int t = 0; t < TILES; t++) begin
      grant_index = grant_index | ({3{grant[t]}} & 3'(t));
    end
  end

  // ======================================================================
  // Copies, reservations and the pop register
  // ======================================================================

  // A loss drops the entries of the pops in flight.
  assign used_next = discard ? used - {6'd0, pending} - {9'd0, log_remove}
                             : used + {9'd0, popped} - {9'd0, log_remove};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used         <= '0;
      room_for_one <= 1'b1;
      room_for_two <= 1'b1;
    end else begin
      used         <= used_next;
      room_for_one <= used_next < 10'd512;
      room_for_two <= used_next < 10'd511;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
      filled    <= '0;
      last      <= 3'(TILES - 1);
      pop       <= '0;
      pending   <= '0;
    end else if (discard) begin
      occupancy <= '0;
      filled    <= '0;
      pop       <= '0;
      pending   <= '0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        occupancy[t] <= grant[t] ? occupancy_popped[t] : occupancy_added[t];
        filled[t]    <= several[t] | (single[t] & ~grant[t]);
      end
      pop     <= grant;
      pending <= pending + {3'd0, popped} - {3'd0, log_write};
      if (popping) begin
        last <= grant_index;
      end
    end
  end

  // ======================================================================
  // Drained
  // ======================================================================

  always_comb begin
    empty_copies = 1'b1;
    for (int t = 0; t < TILES; t++) begin
      empty_copies = empty_copies & (occupancy[t] == '0);
    end
  end

  assign drained = empty_copies & ~popped & (pending == '0);

  // one answer for each pop
  a_pending_in_range : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1) pending <= 4'd8
  );

endmodule
