module orbg_gen_table
  import orbg_gen_sequence_pkg::*;
#(
  parameter int TILES = 16,
  parameter int SLOTS = 10,
  parameter int BATCHES = 18
) (
  input  logic [4:0]                   batch,
  output logic [SLOTS-1:0][SLOT_W-1:0] window,
  output logic [CARRY_W-1:0]           carry
);

  // frames are built at elaboration from the query order, one per table batch
  localparam logic [FRAME_W-1:0] FRAMES [BATCHES] = build_frames();

  function automatic logic [FRAME_W-1:0] build_frames_entry(input int index);
    return table_frame(TILES, index);
  endfunction

  typedef logic [FRAME_W-1:0] frame_array_t [BATCHES];

  function automatic frame_array_t build_frames();
    frame_array_t frames;
    for (int index = 0; index < BATCHES; index++) begin
      frames[index] = build_frames_entry(index);
    end
    return frames;
  endfunction

  logic [FRAME_W-1:0] frame;

  assign frame = (32'(batch) < BATCHES) ? FRAMES[batch] : '0;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    assign window[slot] = frame[slot*SLOT_W +: SLOT_W];
  end

  assign carry = frame[MAX_SLOTS*SLOT_W +: CARRY_W];

endmodule
