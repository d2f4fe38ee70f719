// =====================================================================
// chunk_allocator.sv
// Four chunks from the free map in one cycle
// =====================================================================

module chunk_allocator (
  input  logic [63:0]     free_map,
  output logic            grant,
  output logic [3:0][5:0] chunk,
  output logic [63:0]     taken
);

  logic [3:0]        bank_free;
  logic [3:0][15:0]  bank_first;
  logic [63:0]       preferred;
  logic [63:0]       spare;
  logic [63:0]       spare_low;
  logic [63:0]       spare_high;
  logic [63:0]       spare_rest;
  logic [63:0]       spare_second;
  logic [5:0]        low_index;
  logic [5:0]        high_index;
  logic [5:0]        second_index;
  logic [3:0]        needy;
  logic [2:0]        needy_count;
  logic [3:0][63:0]  child_onehot;
  logic [15:0][2:0]  count_nibble;
  logic [3:0][2:0]   count_quarter;
  logic [2:0]        count_total;

  // Lowest free chunk of each bank
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [15:0] bank_map;

    assign bank_map = free_map[16 * bank +: 16];
    assign bank_free[bank] = |bank_map;
    assign bank_first[bank][0] = bank_map[0];

    for (genvar bit_index = 1; bit_index < 16; bit_index++) begin : g_bit
      assign bank_first[bank][bit_index] = bank_map[bit_index] && !(|bank_map[bit_index-1:0]);
    end

    assign preferred[16 * bank +: 16] = bank_first[bank];
  end

  // Chunks left after the preferred picks
  assign spare = free_map & ~preferred;

  // Lowest, highest and second lowest spare chunks
  assign spare_low[0] = spare[0];
  assign spare_high[63] = spare[63];
  assign spare_second[0] = 1'b0;

  for (genvar bit_index = 1; bit_index < 64; bit_index++) begin : g_low
    assign spare_low[bit_index] = spare[bit_index] && !(|spare[bit_index-1:0]);
    assign spare_second[bit_index] = spare_rest[bit_index] && !(|spare_rest[bit_index-1:0]);
  end

  for (genvar bit_index = 0; bit_index < 63; bit_index++) begin : g_high
    assign spare_high[bit_index] = spare[bit_index] && !(|spare[63:bit_index+1]);
  end

  assign spare_rest = spare & ~spare_low;

  // One-hot to index
  always_comb begin
    low_index = '0;
    high_index = '0;
    second_index = '0;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      low_index = low_index | ({6{spare_low[bit_index]}} & 6'(bit_index));
      high_index = high_index | ({6{spare_high[bit_index]}} & 6'(bit_index));
      second_index = second_index | ({6{spare_second[bit_index]}} & 6'(bit_index));
    end
  end

  // Children whose own bank is full
  // They take the lowest, the highest and the second lowest spare chunk
  // in child order, which keeps the three picks apart without a chain of
  // four searches.
  assign needy = ~bank_free;
  assign needy_count = 3'(needy[0]) + 3'(needy[1]) + 3'(needy[2]) + 3'(needy[3]);

  for (genvar child = 0; child < 4; child++) begin : g_child
    logic [15:0] first_onehot;
    logic [3:0]  first_index;
    logic [1:0]  rank;

    assign first_onehot = bank_first[child];

    always_comb begin
      first_index = '0;
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        first_index = first_index | ({4{first_onehot[bit_index]}} & 4'(bit_index));
      end
    end

    if (child == 0) begin : g_first
      assign rank = 2'd0;
    end else begin : g_later
      always_comb begin
        rank = 2'd0;
        for (int lower = 0; lower < child; lower++) begin
          rank = rank + 2'(needy[lower]);
        end
      end
    end

    always_comb begin
      if (!needy[child]) begin
        chunk[child] = {2'(child), first_index};
        child_onehot[child] = 64'(first_onehot) << (16 * child);
      end else if (rank == 2'd0) begin
        chunk[child] = low_index;
        child_onehot[child] = spare_low;
      end else if (rank == 2'd1) begin
        chunk[child] = high_index;
        child_onehot[child] = spare_high;
      end else begin
        chunk[child] = second_index;
        child_onehot[child] = spare_second;
      end
    end
  end

  // Chunks taken by a grant, as a mask
  // The free map clears them without going through the indices, which
  // keeps the index encoding out of the map's one-cycle loop.
  assign taken = child_onehot[0] | child_onehot[1] | child_onehot[2] | child_onehot[3];

  // Grant when four distinct chunks exist
  // Each bank keeps its own lowest free chunk and the needy children take
  // spare ones, so four free chunks anywhere are enough. The count
  // saturates at four in a tree of nibble and quarter counts.
  for (genvar nibble = 0; nibble < 16; nibble++) begin : g_nibble
    logic [3:0] nibble_map;

    assign nibble_map = free_map[4 * nibble +: 4];
    assign count_nibble[nibble] = 3'(nibble_map[0]) + 3'(nibble_map[1])
                                + 3'(nibble_map[2]) + 3'(nibble_map[3]);
  end

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
    logic [4:0] quarter_sum;

    assign quarter_sum = 5'(count_nibble[4 * quarter]) + 5'(count_nibble[4 * quarter + 1])
                       + 5'(count_nibble[4 * quarter + 2]) + 5'(count_nibble[4 * quarter + 3]);
    assign count_quarter[quarter] = (quarter_sum >= 5'd4) ? 3'd4 : quarter_sum[2:0];
  end

  always_comb begin
    logic [4:0] total_sum;

    total_sum = 5'(count_quarter[0]) + 5'(count_quarter[1])
              + 5'(count_quarter[2]) + 5'(count_quarter[3]);
    count_total = (total_sum >= 5'd4) ? 3'd4 : total_sum[2:0];
  end

  assign grant = (count_total == 3'd4);

endmodule
