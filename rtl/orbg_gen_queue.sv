module orbg_gen_queue
  import orbg_gen_sequence_pkg::*;
#(
  parameter int TILES = 16,
  parameter int SLOTS = 10,
  parameter int WRITES = 6
) (
  input  logic                          core_clk,
  input  logic                          rst_n,
  input  logic                          clear,
  input  logic [2:0]                    write_count,
  input  logic [WRITES-1:0][RUN_W+5:0]  write_runs,
  input  logic                          stream_done,
  input  logic [5:0]                    base,
  input  logic                          take,
  output logic [SLOTS-1:0][SLOT_W-1:0]  window,
  output logic                          covered,
  output logic [5:0]                    free
);

  // 32 entries in 8 banks of 4 rows, so a write of up to 8 runs lands on distinct banks
  localparam int DEPTH = 32;
  localparam int BANKS = 8;

  logic [DEPTH-1:0][RUN_W+5:0] entries;
  logic [4:0]                  head;
  logic [4:0]                  tail;
  logic [5:0]                  count;

  // write: rotate the runs onto the banks
  logic [BANKS-1:0][RUN_W+5:0] bank_data;
  logic [BANKS-1:0]            bank_write;
  logic [BANKS-1:0][1:0]       bank_row;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_write
    logic [2:0] slot;
    assign slot = 3'(bank) - tail[2:0];
    assign bank_data[bank] = (slot < 3'(WRITES)) ? write_runs[slot] : '0;
    assign bank_write[bank] = {1'b0, slot} < {1'b0, write_count};
    assign bank_row[bank] = tail[4:3] + ((3'(bank) < tail[2:0]) ? 2'd1 : 2'd0);
  end

  always_ff @(posedge core_clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank_write[bank]) begin
        entries[{bank_row[bank], 3'(bank)}] <= bank_data[bank];
      end
    end
  end

  // read: the first two entries at or after the head in each bank
  logic [BANKS-1:0][RUN_W+5:0] first_read;
  logic [BANKS-1:0][RUN_W+5:0] second_read;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_read
    logic [1:0] row;
    assign row = head[4:3] + ((3'(bank) < head[2:0]) ? 2'd1 : 2'd0);
    assign first_read[bank] = entries[{row, 3'(bank)}];
    assign second_read[bank] = entries[{row + 2'd1, 3'(bank)}];
  end

  // rotate by the head so that slot i holds entry head + i
  logic [2*BANKS-1:0][RUN_W+5:0] ordered;
  logic [2*BANKS-1:0][RUN_W+5:0] stage1;
  logic [2*BANKS-1:0][RUN_W+5:0] stage2;

  always_comb begin
    for (int i = 0; i < BANKS; i++) begin
      stage1[i] = head[0] ? first_read[(i + 1) % BANKS] : first_read[i];
      stage1[i + BANKS] = head[0] ? second_read[(i + 1) % BANKS] : second_read[i];
    end
    for (int i = 0; i < BANKS; i++) begin
      stage2[i] = head[1] ? stage1[(i + 2) % BANKS] : stage1[i];
      stage2[i + BANKS] = head[1] ? stage1[(i + 2) % BANKS + BANKS] : stage1[i + BANKS];
    end
    for (int i = 0; i < BANKS; i++) begin
      ordered[i] = head[2] ? stage2[(i + 4) % BANKS] : stage2[i];
      ordered[i + BANKS] = head[2] ? stage2[(i + 4) % BANKS + BANKS] : stage2[i + BANKS];
    end
  end

  // lane of each run in the batch; a run counts only behind an unbroken line of runs in the batch
  logic [SLOTS:0] leading;
  logic [SLOTS-1:0] beyond;
  logic [4:0] taken;

  always_comb begin
    leading[0] = 1'b1;
    taken = 5'd0;
    for (int i = 0; i < SLOTS; i++) begin
      logic [5:0] lane;
      logic       present;
      lane = ordered[i][5:0] - base;
      present = 6'(i) < count;
      leading[i + 1] = leading[i] && present && (lane < 6'(TILES));
      beyond[i] = leading[i] && present && (lane >= 6'(TILES));
      window[i] = {ordered[i][RUN_W+5:6], leading[i + 1] ? lane[4:0] : 5'd31};
      if (leading[i + 1]) begin
        taken = 5'(i + 1);
      end
    end
  end

  assign covered = leading[SLOTS] || (|beyond) || (stream_done && (6'(taken) == count));

  always_ff @(posedge core_clk) begin
    if (!rst_n || clear) begin
      head <= 5'd0;
      tail <= 5'd0;
      count <= 6'd0;
    end else begin
      tail <= tail + {2'd0, write_count};
      if (take) begin
        head <= head + taken;
        count <= count + {3'd0, write_count} - {1'b0, taken};
      end else begin
        count <= count + {3'd0, write_count};
      end
    end
  end

  assign free = 6'(DEPTH) - count;

endmodule
