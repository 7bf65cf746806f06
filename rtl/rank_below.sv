module rank_below #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] first_rank,
  input  logic [WIDTH-1:0] second_rank,
  output logic             second_below
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int SPAN = 1 << LEVELS;

  // a prefix tree of (below, equal) pairs rather than a subtraction, because
  // synthesis maps a subtraction to a half-adder chain that costs about 2.8 ns
  // of the 12.1 ns cycle at the slow corner
  logic [LEVELS:0][SPAN-1:0]   below;
  logic [LEVELS-1:0][SPAN-1:0] equal;

  for (genvar bit_index = 0; bit_index < SPAN; bit_index++) begin : g_bit
    if (bit_index < WIDTH) begin : g_rank
      assign below[0][bit_index] = ~second_rank[bit_index] & first_rank[bit_index];
      assign equal[0][bit_index] = ~(second_rank[bit_index] ^ first_rank[bit_index]);
    end else begin : g_pad
      assign below[0][bit_index] = 1'b0;
      assign equal[0][bit_index] = 1'b1;
    end
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar group = 0; group < SPAN; group++) begin : g_group
      if (group < (SPAN >> (level + 1))) begin : g_pair
        assign below[level+1][group] = below[level][2*group+1] | (equal[level][2*group+1] & below[level][2*group]);

        if (level + 1 < LEVELS) begin : g_equal
          assign equal[level+1][group] = equal[level][2*group+1] & equal[level][2*group];
        end
      end else begin : g_unused
        assign below[level+1][group] = 1'b0;

        if (level + 1 < LEVELS) begin : g_equal
          assign equal[level+1][group] = 1'b1;
        end
      end
    end
  end

  assign second_below = below[LEVELS][0];

endmodule
