// ---------------------------------------------------------------------------
// tac_queue_control.sv  shift lane, queue slots and stream room
// ---------------------------------------------------------------------------

module tac_queue_control #(
  parameter int DEPTH      = 18,
  parameter int SLOT_WIDTH = 5
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // beat in the tile input register
  input  logic                       beat_valid,
  input  logic [1:0]                 beat_code,

  // slot allocation at the channel output stage
  output logic                       allocate,
  output logic [SLOT_WIDTH-1:0]      allocate_slot,

  // shift lane and its delayed copies, stage k loaded k cycles after the shift
  output logic [7:0]                 lane_valid,
  output logic [7:0][SLOT_WIDTH-1:0] lane_slot,

  // compare side
  input  logic                       pop,
  output logic                       head_ready,
  output logic                       queue_empty,

  // stream room
  output logic                       st_room
);

  localparam logic [1:0] CODE_SHIFT = 2'b01;

  logic reset_n;

  // ----------------------------------------------------------------- local reset
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ----------------------------------------------------------------- room threshold
  // A beat accepted at edge X was allowed by st_room loaded at X-4 (two return
  // stages and the st_ready register), which counts the slots allocated up to
  // X-4, that is beats accepted up to X-8. The beats accepted at X-7 .. X are
  // then not yet counted: ingress, spine A, spine B and the tile input hold
  // four, and four more are accepted while the fall travels back. The room
  // flag therefore asks for ROOM_MARGIN = 8 free slots after the edge. Without
  // fails a slot lives from its allocation at edge e to its pop at e+10, so
  // ten slots are in use at full rate, and DEPTH = 10 + 8 = 18 never stalls.
  localparam int ROOM_MARGIN = 8;
  localparam int THRESHOLD   = DEPTH - ROOM_MARGIN;

  logic [SLOT_WIDTH-1:0] write_slot;
  logic [SLOT_WIDTH-1:0] queue_count;
  logic [SLOT_WIDTH-1:0] complete_count;
  logic                  shift_beat;
  logic                  room_next;
  logic                  complete;

  // ----------------------------------------------------------------- allocation
  assign shift_beat    = beat_valid & (beat_code == CODE_SHIFT);
  assign allocate      = shift_beat;
  assign allocate_slot = write_slot;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_slot <= '0;
    end else if (shift_beat) begin
      if (write_slot == SLOT_WIDTH'(DEPTH - 1)) begin
        write_slot <= '0;
      end else begin
        write_slot <= write_slot + 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------- shift lane
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_valid <= '0;
      lane_slot  <= '0;
      complete   <= 1'b0;
    end else begin
      lane_valid <= {lane_valid[6:0], shift_beat};
      lane_slot  <= {lane_slot[6:0], write_slot};
      complete   <= lane_valid[7];
    end
  end

  // ----------------------------------------------------------------- complete slots
  // Lane stage 8 marks the fresh words. The slowest core writes its word at
  // the edge after it, so the slot is complete from then on for every
  // balance setting.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      complete_count <= '0;
    end else if (complete & ~pop) begin
      complete_count <= complete_count + 1'b1;
    end else if (~complete & pop) begin
      complete_count <= complete_count - 1'b1;
    end
  end

  assign head_ready = (complete_count != '0);

  // ----------------------------------------------------------------- occupancy
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_count <= '0;
    end else if (shift_beat & ~pop) begin
      queue_count <= queue_count + 1'b1;
    end else if (~shift_beat & pop) begin
      queue_count <= queue_count - 1'b1;
    end
  end

  assign queue_empty = (queue_count == '0);

  // The pop arrives late, so all four outcomes are compared in advance.
  always_comb begin
    case ({pop, shift_beat})
      2'b00:   room_next = (queue_count <= SLOT_WIDTH'(THRESHOLD));
      2'b01:   room_next = (queue_count <= SLOT_WIDTH'(THRESHOLD - 1));
      2'b10:   room_next = (queue_count <= SLOT_WIDTH'(THRESHOLD + 1));
      default: room_next = (queue_count <= SLOT_WIDTH'(THRESHOLD));
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      st_room <= 1'b0;
    end else begin
      st_room <= room_next;
    end
  end

  // ----------------------------------------------------------------- checks
  // A slot is allocated only while one is free, which the room flag
  // guarantees when the spine follows it. The check waits for both the
  // input and the local copy of the reset, and an unknown reset disables it.
  a_slot_free : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_n !== 1'b1)
                   !(shift_beat && !pop && (queue_count == SLOT_WIDTH'(DEPTH))));

endmodule
