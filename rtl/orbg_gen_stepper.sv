module orbg_gen_stepper
  import orbg_gen_sequence_pkg::*;
#(
  parameter int TILES = 16,
  parameter int WRITES = 6
) (
  input  logic                               core_clk,
  input  logic                               rst_n,
  input  logic                               restart,
  input  logic [5:0]                         queue_free,
  output logic [2:0]                         write_count,
  output logic [WRITES-1:0][RUN_W+5:0]       write_runs,
  output logic                               done
);

  localparam logic [UNIT_W+13:0] START = stepper_start(TILES);
  localparam logic [UNIT_W-1:0] START_UNIT = START[UNIT_W+13:14];
  localparam logic [3:0] START_P = START[13:10];
  localparam logic [3:0] START_U = START[9:6];
  localparam logic [5:0] START_QUERY = START[5:0];
  localparam logic [5:0] LAST_WEIGHT = 6'(last_weight());

  // unit queue: entry 0 is the unit being emitted, then up to two look-ahead units
  logic [2:0][UNIT_W-1:0] units;
  logic [2:0]             units_valid;
  logic [UNIT_W-1:0]      source_unit;
  logic                   source_done;

  // position of the next run in units[0]
  logic [3:0] position_p;
  logic [3:0] position_u;
  logic       position_at_start;

  // output register
  logic                              hold_valid;
  logic [2:0]                        hold_count;
  logic [WRITES-1:0][RUN_W-1:0]      hold_desc;
  logic [WRITES-1:0][4:0]            hold_length;
  logic [5:0]                        next_query;

  // candidate groups: the rest of the current one and the next two
  logic [UNIT_W-1:0] unit0;
  logic [UNIT_W-1:0] unit1;
  logic [3:0]        p0;
  logic [3:0]        u0;
  logic              inner0;
  logic [1:0]        index1;
  logic [UNIT_W-1:0] group1_unit;
  logic [3:0]        p1;
  logic              valid1;
  logic              inner1;
  logic [1:0]        index2;
  logic [UNIT_W-1:0] group2_unit;
  logic [3:0]        p2;
  logic              valid2;
  logic [4:0]        runs0;
  logic [4:0]        runs1;
  logic [4:0]        runs2;
  logic [5:0]        end0;
  logic [5:0]        end1;
  logic [5:0]        end2;
  logic              hold_free;
  logic              drain;
  logic [2:0]        emit;
  logic              decode_free;

  // decode stage: the groups of one emission, turned into runs a cycle later
  logic              decode_valid;
  logic [2:0]        decode_count;
  logic [UNIT_W-1:0] decode_unit0;
  logic [UNIT_W-1:0] decode_unit1;
  logic [UNIT_W-1:0] decode_unit2;
  logic [3:0]        decode_p0;
  logic [3:0]        decode_p1;
  logic [3:0]        decode_p2;
  logic [3:0]        decode_u0;
  logic [5:0]        decode_end0;
  logic [5:0]        decode_end1;

  assign unit0 = units[0];
  assign unit1 = units[1];
  assign p0 = position_at_start ? unit_first_p(unit0) : position_p;
  assign u0 = position_at_start ? group_first_u(unit0, p0) : position_u;
  assign inner0 = (unit_kind(unit0) >= KIND_4) && (p0 < unit_last_p(unit0));

  always_comb begin
    if (inner0) begin
      index1 = 2'd0;
      group1_unit = unit0;
      p1 = p0 + 4'd1;
      valid1 = units_valid[0];
    end else begin
      index1 = 2'd1;
      group1_unit = unit1;
      p1 = unit_first_p(unit1);
      valid1 = units_valid[1];
    end
  end

  assign inner1 = (unit_kind(group1_unit) >= KIND_4) && (p1 < unit_last_p(group1_unit));

  // a third group may still come from units[1], never from further on
  always_comb begin
    if (inner1) begin
      index2 = index1;
      group2_unit = group1_unit;
      p2 = p1 + 4'd1;
      valid2 = valid1;
    end else begin
      index2 = 2'd1;
      group2_unit = unit1;
      p2 = unit_first_p(unit1);
      valid2 = valid1 && (index1 == 2'd0) && units_valid[1];
    end
  end

  assign runs0 = {1'b0, group_last_u(unit0, p0)} - {1'b0, u0} + 5'd1;
  assign runs1 = {1'b0, group_last_u(group1_unit, p1)} - {1'b0, group_first_u(group1_unit, p1)} + 5'd1;
  assign runs2 = {1'b0, group_last_u(group2_unit, p2)} - {1'b0, group_first_u(group2_unit, p2)} + 5'd1;
  assign end0 = {1'b0, runs0};
  assign end1 = end0 + (valid1 ? {1'b0, runs1} : 6'd0);
  assign end2 = end1 + (valid2 ? {1'b0, runs2} : 6'd0);

  assign drain = hold_valid && (queue_free >= {3'd0, hold_count});
  assign hold_free = !hold_valid || drain;
  assign decode_free = !decode_valid || hold_free;

  always_comb begin
    emit = 3'd0;
    if (units_valid[0] && decode_free) begin
      if (end2 >= 6'(WRITES)) begin
        emit = 3'(WRITES);
      end else begin
        emit = end2[2:0];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n || restart) begin
      decode_valid <= 1'b0;
      decode_count <= 3'd0;
    end else if (decode_free) begin
      decode_valid <= emit != 3'd0;
      decode_count <= emit;
    end
  end

  always_ff @(posedge core_clk) begin
    if (decode_free) begin
      decode_unit0 <= unit0;
      decode_unit1 <= group1_unit;
      decode_unit2 <= group2_unit;
      decode_p0 <= p0;
      decode_p1 <= p1;
      decode_p2 <= p2;
      decode_u0 <= u0;
      decode_end0 <= end0;
      decode_end1 <= end1;
    end
  end

  // runs of one emission
  logic [WRITES-1:0][RUN_W-1:0] slot_desc;
  logic [WRITES-1:0][4:0]       slot_length;

  for (genvar slot = 0; slot < WRITES; slot++) begin : g_slot
    logic [UNIT_W-1:0] slot_unit;
    logic [3:0]        slot_p;
    logic [3:0]        slot_u;
    always_comb begin
      if (6'(slot) < decode_end0) begin
        slot_unit = decode_unit0;
        slot_p = decode_p0;
        slot_u = decode_u0 + 4'(slot);
      end else if (6'(slot) < decode_end1) begin
        slot_unit = decode_unit1;
        slot_p = decode_p1;
        slot_u = group_first_u(decode_unit1, decode_p1) + 4'(6'(slot) - decode_end0);
      end else begin
        slot_unit = decode_unit2;
        slot_p = decode_p2;
        slot_u = group_first_u(decode_unit2, decode_p2) + 4'(6'(slot) - decode_end1);
      end
    end
    assign slot_desc[slot] = run_desc(slot_unit, slot_p, slot_u);
    assign slot_length[slot] = run_length(slot_unit, slot_p, slot_u);
  end

  // where the next cycle starts
  logic [1:0]        consumed;
  logic [3:0]        new_p;
  logic [3:0]        new_u;
  logic              new_at_start;
  logic [1:0]        last_index;
  logic [UNIT_W-1:0] last_unit;
  logic [3:0]        last_p;

  always_comb begin
    if (valid2) begin
      last_index = index2;
      last_unit = group2_unit;
      last_p = p2;
    end else if (valid1) begin
      last_index = index1;
      last_unit = group1_unit;
      last_p = p1;
    end else begin
      last_index = 2'd0;
      last_unit = unit0;
      last_p = p0;
    end
  end

  always_comb begin
    consumed = 2'd0;
    new_p = p0;
    new_u = u0;
    new_at_start = position_at_start;
    if (emit != 3'd0) begin
      new_at_start = 1'b0;
      if ({3'd0, emit} < end0) begin
        new_u = u0 + {1'b0, emit};
      end else if ({3'd0, emit} < end1) begin
        consumed = index1;
        new_p = p1;
        new_u = group_first_u(group1_unit, p1) + 4'({3'd0, emit} - end0);
      end else if ({3'd0, emit} < end2) begin
        consumed = index2;
        new_p = p2;
        new_u = group_first_u(group2_unit, p2) + 4'({3'd0, emit} - end1);
      end else if ((unit_kind(last_unit) >= KIND_4) && (last_p < unit_last_p(last_unit))) begin
        consumed = last_index;
        new_p = last_p + 4'd1;
        new_u = group_first_u(last_unit, last_p + 4'd1);
      end else begin
        consumed = last_index + 2'd1;
        new_at_start = 1'b1;
      end
    end
  end

  // unit queue shift and refill, one new unit a cycle
  logic [2:0][UNIT_W-1:0] shifted_units;
  logic [2:0]             shifted_valid;
  logic                   append;
  logic [1:0]             append_index;

  always_comb begin
    shifted_units = units;
    shifted_valid = units_valid;
    case (consumed)
      2'd1: begin
        shifted_units = {units[2], units[2], units[1]};
        shifted_valid = {1'b0, units_valid[2], units_valid[1]};
      end
      2'd2: begin
        shifted_units = {units[2], units[2], units[2]};
        shifted_valid = {2'b00, units_valid[2]};
      end
      default: begin
      end
    endcase
    append = !source_done && !shifted_valid[2];
    if (!shifted_valid[0]) begin
      append_index = 2'd0;
    end else if (!shifted_valid[1]) begin
      append_index = 2'd1;
    end else begin
      append_index = 2'd2;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n || restart) begin
      units <= {3{START_UNIT}};
      units_valid <= 3'b001;
      source_unit <= unit_next(START_UNIT);
      source_done <= 1'b0;
      position_p <= START_P;
      position_u <= START_U;
      position_at_start <= 1'b0;
    end else begin
      units <= shifted_units;
      units_valid <= shifted_valid;
      if (append) begin
        units[append_index] <= source_unit;
        units_valid[append_index] <= 1'b1;
        source_unit <= unit_next(source_unit);
        source_done <= unit_weight(unit_next(source_unit)) > LAST_WEIGHT;
      end
      position_p <= new_p;
      position_u <= new_u;
      position_at_start <= new_at_start || !shifted_valid[0];
    end
  end

  // query index of each run, counted modulo 64
  logic [WRITES:0][5:0] offsets;
  logic [5:0]           write_span;

  always_comb begin
    offsets[0] = 6'd0;
    for (int slot = 0; slot < WRITES; slot++) begin
      if (3'(slot) < hold_count) begin
        offsets[slot + 1] = offsets[slot] + {1'b0, hold_length[slot]};
      end else begin
        offsets[slot + 1] = offsets[slot];
      end
    end
  end

  assign write_span = offsets[WRITES];

  // output register
  always_ff @(posedge core_clk) begin
    if (!rst_n || restart) begin
      hold_valid <= 1'b0;
      hold_count <= 3'd0;
      next_query <= START_QUERY;
    end else begin
      if (hold_free) begin
        hold_valid <= decode_valid;
        hold_count <= decode_count;
      end
      if (drain) begin
        next_query <= next_query + write_span;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (hold_free) begin
      hold_desc <= slot_desc;
      hold_length <= slot_length;
    end
  end

  assign write_count = drain ? hold_count : 3'd0;

  for (genvar slot = 0; slot < WRITES; slot++) begin : g_write
    assign write_runs[slot] = {hold_desc[slot], next_query + offsets[slot]};
  end

  assign done = source_done && !units_valid[0] && !decode_valid && !hold_valid;

endmodule
