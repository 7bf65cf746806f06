module bitonic_merge #(
  parameter int WIDTH = 16,
  parameter int RANK_LSB = 0,
  parameter int SIZE = 16,
  parameter int FIRST_DISTANCE = SIZE / 2,
  parameter int LAST_DISTANCE = 1
) (
  input  logic [SIZE-1:0][WIDTH-1:0] entries_in,
  output logic [SIZE-1:0][WIDTH-1:0] entries_out
);

  localparam int LEVELS = $clog2(FIRST_DISTANCE) - $clog2(LAST_DISTANCE) + 1;

  wire [LEVELS:0][SIZE-1:0][WIDTH-1:0] level_entries;

  assign level_entries[0] = entries_in;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int DISTANCE = FIRST_DISTANCE >> level;

    for (genvar position = 0; position < SIZE; position++) begin : g_position
      if ((position & DISTANCE) == 0) begin : g_exchange
        compare_exchange #(
          .WIDTH   (WIDTH),
          .RANK_LSB(RANK_LSB)
        ) u_exchange (
          .first_in  (level_entries[level][position]),
          .second_in (level_entries[level][position+DISTANCE]),
          .first_out (level_entries[level+1][position]),
          .second_out(level_entries[level+1][position+DISTANCE])
        );
      end
    end
  end

  assign entries_out = level_entries[LEVELS];

endmodule
