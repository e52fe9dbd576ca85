package orbg_gen_sequence_pkg;

  // run descriptor: {weight class, rank 0..3 of the prefix, largest rank of the first pattern}
  localparam int RUN_W = 24;
  localparam int SLOT_W = RUN_W + 5;
  localparam int CARRY_W = RUN_W + 12;
  localparam int MAX_SLOTS = 16;
  localparam int FRAME_W = MAX_SLOTS * SLOT_W + CARRY_W;
  localparam int UNIT_W = 13;
  localparam int QUERY_LIMIT = 3072;

  // unit kinds
  localparam logic [2:0] KIND_PAIR = 3'd2;
  localparam logic [2:0] KIND_3 = 3'd3;
  localparam logic [2:0] KIND_4 = 3'd4;
  localparam logic [2:0] KIND_5 = 3'd5;
  localparam logic [2:0] KIND_6 = 3'd6;

  // unit = {kind[12:10], weight[9:4], fixed rank 1 [3:2], fixed rank 2 [1:0]}
  function automatic logic [UNIT_W-1:0] unit_make(input logic [2:0] kind, input logic [5:0] weight,
                                                   input logic [1:0] fixed1, input logic [1:0] fixed2);
    return {kind, weight, fixed1, fixed2};
  endfunction

  function automatic logic [2:0] unit_kind(input logic [UNIT_W-1:0] unit);
    return unit[12:10];
  endfunction

  function automatic logic [5:0] unit_weight(input logic [UNIT_W-1:0] unit);
    return unit[9:4];
  endfunction

  // sum of the ranks that the unit leaves free
  function automatic logic [5:0] unit_sum(input logic [UNIT_W-1:0] unit);
    return unit[9:4] - {3'd0, unit[12:10]} - {4'd0, unit[3:2]} - {4'd0, unit[1:0]};
  endfunction

  function automatic logic [3:0] unit_first_p(input logic [UNIT_W-1:0] unit);
    logic [3:0] p;
    case (unit[12:10])
      KIND_5: p = {2'd0, unit[3:2]} + 4'd1;
      KIND_6: p = {2'd0, unit[1:0]} + 4'd1;
      default: p = 4'd0;
    endcase
    return p;
  endfunction

  function automatic logic [3:0] unit_last_p(input logic [UNIT_W-1:0] unit);
    logic [5:0] free;
    free = unit_sum(unit) - 6'd6;
    if (unit[12:10] >= KIND_4) begin
      return free[5:2];
    end
    return unit_first_p(unit);
  endfunction

  // the unit after this one: pair, 3, 4, 5 by its first rank, 6 by its first two, then the next weight
  function automatic logic [UNIT_W-1:0] unit_next(input logic [UNIT_W-1:0] unit);
    logic [2:0] kind;
    logic [5:0] weight;
    logic [7:0] need;
    logic [UNIT_W-1:0] next_weight;
    kind = unit[12:10];
    weight = unit[9:4];
    next_weight = unit_make(KIND_PAIR, weight + 6'd1, 2'd0, 2'd0);
    case (kind)
      KIND_PAIR: begin
        if (weight >= 6'd6) begin
          return unit_make(KIND_3, weight, 2'd0, 2'd0);
        end
      end
      KIND_3: begin
        if (weight >= 6'd10) begin
          return unit_make(KIND_4, weight, 2'd0, 2'd0);
        end
      end
      KIND_4: begin
        if (weight >= 6'd15) begin
          return unit_make(KIND_5, weight, 2'd0, 2'd0);
        end
      end
      KIND_5: begin
        need = 8'd5 * ({6'd0, unit[3:2]} + 8'd1) + 8'd15;
        if (need <= {2'd0, weight}) begin
          return unit_make(KIND_5, weight, unit[3:2] + 2'd1, 2'd0);
        end
        if (weight >= 6'd21) begin
          return unit_make(KIND_6, weight, 2'd0, 2'd1);
        end
      end
      default: begin
        need = 8'd5 * ({6'd0, unit[1:0]} + 8'd1) + {6'd0, unit[3:2]} + 8'd16;
        if (need <= {2'd0, weight}) begin
          return unit_make(KIND_6, weight, unit[3:2], unit[1:0] + 2'd1);
        end
        need = 8'd6 * ({6'd0, unit[3:2]} + 8'd1) + 8'd21;
        if (need <= {2'd0, weight}) begin
          return unit_make(KIND_6, weight, unit[3:2] + 2'd1, unit[3:2] + 2'd2);
        end
      end
    endcase
    return next_weight;
  endfunction

  // sum of the ranks left for (u, a, b) in group p
  function automatic logic [5:0] group_sum(input logic [UNIT_W-1:0] unit, input logic [3:0] p);
    if (unit[12:10] >= KIND_4) begin
      return unit_sum(unit) - {2'd0, p};
    end
    return unit_sum(unit);
  endfunction

  function automatic logic [3:0] group_first_u(input logic [UNIT_W-1:0] unit, input logic [3:0] p);
    if (unit[12:10] >= KIND_4) begin
      return p + 4'd1;
    end
    return 4'd0;
  endfunction

  function automatic logic [3:0] group_last_u(input logic [UNIT_W-1:0] unit, input logic [3:0] p);
    logic [5:0] third;
    if (unit[12:10] == KIND_PAIR) begin
      return 4'd0;
    end
    third = group_sum(unit, p) / 6'd3;
    return third[3:0] - 4'd1;
  endfunction

  function automatic logic [RUN_W-1:0] run_desc(input logic [UNIT_W-1:0] unit, input logic [3:0] p,
                                                input logic [3:0] u);
    logic [RUN_W-1:0] desc;
    logic [5:0] sum;
    sum = group_sum(unit, p);
    desc = '0;
    desc[23:21] = unit[12:10];
    desc[5:0] = sum - {1'b0, u, 1'b0} - 6'd1;
    case (unit[12:10])
      KIND_PAIR: desc[5:0] = unit[9:4] - 6'd1;
      KIND_3: desc[20:17] = u;
      KIND_4: begin
        desc[20:17] = p;
        desc[16:13] = u;
      end
      KIND_5: begin
        desc[20:17] = {2'd0, unit[3:2]};
        desc[16:13] = p;
        desc[12:9] = u;
      end
      default: begin
        desc[20:17] = {2'd0, unit[3:2]};
        desc[16:13] = {2'd0, unit[1:0]};
        desc[12:9] = p;
        desc[8:6] = u[2:0];
      end
    endcase
    return desc;
  endfunction

  function automatic logic [4:0] run_length(input logic [UNIT_W-1:0] unit, input logic [3:0] p,
                                            input logic [3:0] u);
    logic [5:0] span;
    logic [5:0] weight;
    weight = unit[9:4] + 6'd1;
    if (unit[12:10] == KIND_PAIR) begin
      return weight[5:1];
    end
    span = group_sum(unit, p) - ({2'd0, u} + {1'b0, u, 1'b0}) - 6'd1;
    return span[5:1];
  endfunction

  // lower pair rank of the first pattern; the pair run starts with the single rank, marked -1
  function automatic logic [5:0] run_low(input logic [RUN_W-1:0] desc);
    case (desc[23:21])
      KIND_PAIR: return 6'h3f;
      KIND_3: return {2'd0, desc[20:17]} + 6'd1;
      KIND_4: return {2'd0, desc[16:13]} + 6'd1;
      KIND_5: return {2'd0, desc[12:9]} + 6'd1;
      KIND_6: return {3'd0, desc[8:6]} + 6'd1;
      default: return 6'd0;
    endcase
  endfunction

  // walk of the query order for elaboration: position = {unit, p, u}
  function automatic logic [UNIT_W+7:0] walk_next(input logic [UNIT_W+7:0] position);
    logic [UNIT_W-1:0] unit;
    logic [3:0] p;
    logic [3:0] u;
    logic [UNIT_W-1:0] next_unit;
    unit = position[UNIT_W+7:8];
    p = position[7:4];
    u = position[3:0];
    if (u < group_last_u(unit, p)) begin
      return {unit, p, u + 4'd1};
    end
    if (unit[12:10] >= KIND_4 && p < unit_last_p(unit)) begin
      return {unit, p + 4'd1, group_first_u(unit, p + 4'd1)};
    end
    next_unit = unit_next(unit);
    return {next_unit, unit_first_p(next_unit), group_first_u(next_unit, unit_first_p(next_unit))};
  endfunction

  function automatic logic [UNIT_W+7:0] walk_first();
    return {unit_make(KIND_PAIR, 6'd1, 2'd0, 2'd0), 8'd0};
  endfunction

  function automatic int table_batches(input int tiles);
    return (192 + tiles - 1) / tiles + 6;
  endfunction

  // most runs that start in one batch, over every batch up to the largest cap
  function automatic int window_slots(input int tiles);
    logic [UNIT_W+7:0] position;
    int start;
    int batch;
    int count;
    int most;
    position = walk_first();
    start = 1;
    batch = 0;
    count = 1;
    most = 1;
    while (start < QUERY_LIMIT) begin
      if (start / tiles != batch) begin
        batch = start / tiles;
        count = 0;
      end
      count = count + 1;
      if (count > most) begin
        most = count;
      end
      start = start + int'(run_length(position[UNIT_W+7:8], position[7:4], position[3:0]));
      position = walk_next(position);
    end
    return most;
  endfunction

  // weight of the last query under the largest cap; the stepper stops after it
  function automatic int last_weight();
    logic [UNIT_W+7:0] position;
    int start;
    position = walk_first();
    start = 1;
    while (start + int'(run_length(position[UNIT_W+7:8], position[7:4], position[3:0])) < QUERY_LIMIT) begin
      start = start + int'(run_length(position[UNIT_W+7:8], position[7:4], position[3:0]));
      position = walk_next(position);
    end
    return int'(unit_weight(position[UNIT_W+7:8]));
  endfunction

  // first run after the table: {position, start modulo 64}
  function automatic logic [UNIT_W+13:0] stepper_start(input int tiles);
    logic [UNIT_W+7:0] position;
    int start;
    int limit;
    logic [11:0] start_bits;
    position = walk_first();
    start = 1;
    limit = table_batches(tiles) * tiles;
    while (start < limit) begin
      start = start + int'(run_length(position[UNIT_W+7:8], position[7:4], position[3:0]));
      position = walk_next(position);
    end
    start_bits = 12'(start);
    return {position, start_bits[5:0]};
  endfunction

  // runs that start in a table batch, with their lane, and the run that reaches lane 0 from before
  function automatic logic [FRAME_W-1:0] table_frame(input int tiles, input int batch);
    logic [FRAME_W-1:0] frame;
    logic [UNIT_W+7:0] position;
    logic [RUN_W-1:0] desc;
    logic [5:0] offset;
    int start;
    int length;
    int low;
    int high;
    int count;
    frame = '0;
    for (int i = 0; i < MAX_SLOTS; i++) begin
      frame[i*SLOT_W +: 5] = 5'd31;
    end
    low = batch * tiles;
    high = low + tiles;
    count = 0;
    if (batch == 0) begin
      frame[0 +: SLOT_W] = '0;
      count = 1;
    end
    position = walk_first();
    start = 1;
    while (start < high) begin
      desc = run_desc(position[UNIT_W+7:8], position[7:4], position[3:0]);
      length = int'(run_length(position[UNIT_W+7:8], position[7:4], position[3:0]));
      if (start >= low) begin
        frame[count*SLOT_W +: SLOT_W] = {desc, 5'(start - low)};
        count = count + 1;
      end else if (start + length > low) begin
        offset = 6'(low - start);
        frame[MAX_SLOTS*SLOT_W +: CARRY_W] = {desc, run_low(desc) + offset, desc[5:0] - offset};
      end
      start = start + length;
      position = walk_next(position);
    end
    return frame;
  endfunction

endpackage
