// =====================================================================
// chunk_allocator.sv
// Four chunks from the free map in one cycle
// =====================================================================

module chunk_allocator (
  input  logic [63:0]     free_map,
  output logic            grant,
  output logic [3:0][5:0] chunk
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
  logic              spare_any;
  logic              spare_two;
  logic              spare_three;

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

  assign spare_any = |spare;
  assign spare_two = |spare_rest;
  assign spare_three = |(spare_rest & ~spare_high);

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
      end else if (rank == 2'd0) begin
        chunk[child] = low_index;
      end else if (rank == 2'd1) begin
        chunk[child] = high_index;
      end else begin
        chunk[child] = second_index;
      end
    end
  end

  // Grant when four distinct chunks exist
  always_comb begin
    case (needy_count)
      3'd0:    grant = 1'b1;
      3'd1:    grant = spare_any;
      3'd2:    grant = spare_two;
      3'd3:    grant = spare_three;
      default: grant = 1'b0;
    endcase
  end

endmodule
