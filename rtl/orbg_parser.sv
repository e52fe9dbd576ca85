module orbg_parser (
  input  logic        core_clk,
  input  logic        pipe_rst_n,
  input  logic        scan_en,
  input  logic        head_valid,
  input  logic [81:0] head_word,
  output logic        pop,
  input  logic [1:0]  active_code,
  input  logic [11:0] active_cap,
  input  logic [7:0]  active_n,
  input  logic        active_written,
  input  logic        config_busy,
  input  logic        column_ready,
  output logic        control_write,
  output logic [1:0]  control_code,
  output logic [11:0] control_cap,
  output logic        column_valid,
  output logic        column_first,
  output logic        column_last,
  output logic [1:0]  column_code,
  output logic [7:0]  column_n,
  output logic [4:0]  column_group,
  output logic [63:0] column_data,
  input  logic        rank_done,
  input  logic        load_done,
  input  logic        egress_release,
  output logic        open_valid,
  output logic [1:0]  open_context,
  output logic [15:0] open_number,
  output logic [1:0]  open_code,
  output logic [7:0]  open_n,
  output logic [11:0] open_cap,
  output logic        open_written,
  output logic        beat_valid,
  output logic        beat_first,
  output logic        beat_commit,
  output logic [3:0]  beat_index,
  output logic [7:0]  beat_n,
  output logic [1:0]  beat_context,
  output logic [47:0] beat_llr
);

  typedef enum logic [1:0] {
    HEADER,
    CODEWORD,
    COLUMNS,
    DROP
  } state_t;

  state_t      state_q;
  logic [5:0]  index_q;
  logic [7:0]  codeword_n_q;
  logic [1:0]  column_code_q;
  logic [7:0]  column_n_q;
  logic [2:0]  ingest_q;
  logic [2:0]  ranked_q;
  logic [2:0]  loaded_q;
  logic [2:0]  released_q;
  logic        context_free;
  logic        buffer_free;
  logic        loads_finished;
  logic [63:0] data;
  logic [15:0] number;
  logic        user;
  logic        last;
  logic [3:0]  kind;
  logic [11:0] header_cap;
  logic [7:0]  header_n;
  logic        cap_ok;
  logic        n_ok;
  logic        ready;
  logic        header;
  logic        codeword_header;
  logic        codeword_beat;
  logic        final_codeword_beat;
  logic        final_column_beat;
  state_t      state_next;
  logic        header_clk;
  logic        beat_clk;

  assign data = head_word[63:0];
  assign number = head_word[79:64];
  assign user = head_word[80];
  assign last = head_word[81];
  assign kind = data[3:0];
  assign header_cap = data[27:16];
  assign header_n = data[23:16];
  assign cap_ok = header_cap != 12'd0;
  assign n_ok = (header_n != 8'd0) && (header_n <= 8'd128);

  // buffer ownership
  assign context_free = 3'(ingest_q - released_q) < 3'd4;
  assign buffer_free = 3'(ingest_q - ranked_q) < 3'd2;
  assign loads_finished = loaded_q == ingest_q;

  // A header waits until the column-write engine is idle, so that it sees settled registers. A column
  // beat is taken from the cycle of the engine's last write on.
  always_comb begin
    case (state_q)
      HEADER: ready = ~config_busy & (user | (context_free & buffer_free));
      COLUMNS: ready = column_ready & loads_finished;
      default: ready = 1'b1;
    endcase
  end

  assign pop = head_valid & ready;
  assign header = pop & (state_q == HEADER);
  assign codeword_header = header & ~user;
  assign codeword_beat = pop & (state_q == CODEWORD);
  assign final_codeword_beat = index_q == 6'd15;
  assign final_column_beat = index_q == 6'd32;

  // packet state
  always_comb begin
    state_next = state_q;
    if (pop) begin
      case (state_q)
        HEADER: begin
          if (last) begin
            state_next = HEADER;
          end else if (!user) begin
            state_next = CODEWORD;
          end else if (kind == 4'd1 && n_ok) begin
            state_next = COLUMNS;
          end else begin
            state_next = DROP;
          end
        end
        CODEWORD: begin
          if (last) begin
            state_next = HEADER;
          end else if (final_codeword_beat) begin
            state_next = DROP;
          end
        end
        COLUMNS: begin
          if (last) begin
            state_next = HEADER;
          end else if (final_column_beat) begin
            state_next = DROP;
          end
        end
        default: begin
          if (last) begin
            state_next = HEADER;
          end
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (!pipe_rst_n) begin
      state_q <= HEADER;
      index_q <= 6'd0;
    end else begin
      state_q <= state_next;
      if (header) begin
        index_q <= 6'd1;
      end else if (pop) begin
        index_q <= index_q + 6'd1;
      end
    end
  end

  // header fields
  orbg_clock_gate u_header_gate (
    .clk         (core_clk),
    .enable      (header),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    if (!user) begin
      codeword_n_q <= active_n;
    end
    column_code_q <= data[9:8];
    column_n_q <= header_n;
  end

  // sequence counters
  always_ff @(posedge core_clk) begin
    if (!pipe_rst_n) begin
      ingest_q <= 3'd0;
      ranked_q <= 3'd0;
      loaded_q <= 3'd0;
      released_q <= 3'd0;
    end else begin
      if (codeword_beat && last && final_codeword_beat) begin
        ingest_q <= ingest_q + 3'd1;
      end
      if (rank_done) begin
        ranked_q <= ranked_q + 3'd1;
      end
      if (load_done) begin
        loaded_q <= loaded_q + 3'd1;
      end
      if (egress_release) begin
        released_q <= released_q + 3'd1;
      end
    end
  end

  // configuration packets
  assign control_write = header & user & (kind == 4'd0) & last & cap_ok;
  assign control_code = data[9:8];
  assign control_cap = (header_cap > 12'd3072) ? 12'd3072 : header_cap;

  assign column_valid = pop & (state_q == COLUMNS);
  assign column_first = index_q == 6'd1;
  assign column_last = last & final_column_beat;
  assign column_code = column_code_q;
  assign column_n = column_n_q;
  assign column_group = index_q[4:0] - 5'd1;
  assign column_data = data;

  // context fields
  always_ff @(posedge core_clk) begin
    if (!pipe_rst_n) begin
      open_valid <= 1'b0;
    end else begin
      open_valid <= codeword_header;
    end
  end

  // taken at every header, and read by the context store only after a codeword header
  always_ff @(posedge header_clk) begin
    open_context <= ingest_q[1:0];
    open_number <= number;
    open_code <= active_code;
    open_n <= active_n;
    open_cap <= active_cap;
    open_written <= active_written;
  end

  // beats to the sorter
  always_ff @(posedge core_clk) begin
    if (!pipe_rst_n) begin
      beat_valid <= 1'b0;
      beat_commit <= 1'b0;
    end else begin
      beat_valid <= codeword_header | codeword_beat;
      beat_commit <= codeword_beat & last & final_codeword_beat;
    end
  end

  orbg_clock_gate u_beat_gate (
    .clk         (core_clk),
    .enable      (codeword_header | codeword_beat),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_first <= header;
    beat_index <= header ? 4'd0 : index_q[3:0];
    beat_n <= header ? active_n : codeword_n_q;
    beat_context <= ingest_q[1:0];
    for (int lane = 0; lane < 8; lane++) begin
      beat_llr[6 * lane +: 6] <= data[8 * lane +: 6];
    end
  end

endmodule
