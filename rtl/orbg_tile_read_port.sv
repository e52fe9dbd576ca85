module orbg_tile_read_port (
  input  logic [127:0][15:0] entry,
  input  logic [7:0]         high_select,
  input  logic [15:0]        low_select,
  output logic [15:0]        column
);

  logic [7:0][15:0] group_column;

  // select within each group of 16 entries
  always_comb begin
    for (int h = 0; h < 8; h++) begin
      group_column[h] = '0;
      for (int l = 0; l < 16; l++) begin
        group_column[h] = group_column[h] | (entry[16*h+l] & {16{low_select[l]}});
      end
    end
  end

  // select the group
  always_comb begin
    column = '0;
    for (int h = 0; h < 8; h++) begin
      column = column | (group_column[h] & {16{high_select[h]}});
    end
  end

endmodule
