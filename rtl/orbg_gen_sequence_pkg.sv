package orbg_gen_sequence_pkg;

  localparam int QUERY_LIMIT = 3072;
  localparam int MAX_TILES = 16;

  // the last batch may reach past the largest cap by up to MAX_TILES - 1 queries
  localparam int QUERY_SPAN = QUERY_LIMIT + MAX_TILES;

  localparam int RANK_W = 6;

  // pattern = {largest rank, enable[5:0], rank 5 .. rank 0}
  localparam int PATTERN_W = RANK_W + 6 + 6 * RANK_W;

  typedef logic [PATTERN_W-1:0] pattern_t;
  typedef logic [QUERY_SPAN-1:0][PATTERN_W-1:0] sequence_t;

  function automatic int table_batches(input int tiles);
    return (QUERY_LIMIT + tiles - 1) / tiles;
  endfunction

  // query order: the empty pattern, then by logistic weight, by flips and lexicographically
  function automatic sequence_t sequence_build();
    sequence_t patterns;
    pattern_t pattern;
    int ranks [6];
    int query;
    int weight;
    int total;
    int sum;
    int trial [6];
    bit more;
    ranks = '{0, 0, 0, 0, 0, 0};
    patterns[0] = '0;
    query = 1;
    weight = 1;
    while (query < QUERY_SPAN) begin
      for (int flips = 1; flips <= 6; flips++) begin
        total = weight - flips;
        sum = 0;
        for (int port = 0; port < 6; port++) begin
          ranks[port] = (port < flips - 1) ? port : 0;
          sum = sum + ranks[port];
        end
        ranks[flips - 1] = total - sum;
        more = (flips == 1) ? (total >= 0) : (ranks[flips - 1] > ranks[flips - 2]);
        while (more && query < QUERY_SPAN) begin
          pattern = '0;
          for (int port = 0; port < flips; port++) begin
            pattern[port*RANK_W +: RANK_W] = RANK_W'(ranks[port]);
            pattern[6*RANK_W + port] = 1'b1;
          end
          pattern[PATTERN_W-1 -: RANK_W] = RANK_W'(ranks[flips - 1]);
          patterns[query] = pattern;
          query = query + 1;
          more = 1'b0;
          // next tuple of the same sum: raise the rightmost rank that can rise, the rest follow in a row
          for (int place = flips - 2; place >= 0; place--) begin
            if (!more) begin
              trial = ranks;
              trial[place] = ranks[place] + 1;
              sum = 0;
              for (int port = 0; port <= place; port++) begin
                sum = sum + trial[port];
              end
              for (int port = place + 1; port < flips - 1; port++) begin
                trial[port] = trial[port - 1] + 1;
                sum = sum + trial[port];
              end
              trial[flips - 1] = total - sum;
              if (trial[flips - 1] > trial[flips - 2]) begin
                ranks = trial;
                more = 1'b1;
              end
            end
          end
        end
      end
      weight = weight + 1;
    end
    return patterns;
  endfunction

  localparam sequence_t SEQUENCE = sequence_build();

endpackage
