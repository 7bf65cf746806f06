module odd_even_merge #(
  parameter int WIDTH = 16,
  parameter int RANK_LSB = 0,
  parameter int SIZE = 8,
  parameter int USED = SIZE,
  parameter int FIRST_DISTANCE = SIZE / 2,
  parameter int LAST_DISTANCE = 1
) (
  input  logic [USED-1:0][WIDTH-1:0] entries_in,
  output logic [USED-1:0][WIDTH-1:0] entries_out
);

  localparam int LEVELS = $clog2(FIRST_DISTANCE) - $clog2(LAST_DISTANCE) + 1;

  // the first list fills positions 0 to SIZE/2-1 and the second starts at SIZE/2.
  // positions from USED up would hold entries ranked last, which never move, so
  // the exchanges that reach them are left out
  function automatic bit exchange_at(int position, int distance);
    if (position + distance >= USED) begin
      return 1'b0;
    end
    if (distance == SIZE / 2) begin
      return (position & distance) == 0;
    end
    return (position & distance) != 0;
  endfunction

  wire [LEVELS:0][USED-1:0][WIDTH-1:0] level_entries;

  assign level_entries[0] = entries_in;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int DISTANCE = FIRST_DISTANCE >> level;

    for (genvar position = 0; position < USED; position++) begin : g_position
      if (exchange_at(position, DISTANCE)) begin : g_exchange
        compare_exchange #(
          .WIDTH   (WIDTH),
          .RANK_LSB(RANK_LSB)
        ) u_exchange (
          .first_in  (level_entries[level][position]),
          .second_in (level_entries[level][position+DISTANCE]),
          .first_out (level_entries[level+1][position]),
          .second_out(level_entries[level+1][position+DISTANCE])
        );
      end else if (position < DISTANCE || !exchange_at(position - DISTANCE, DISTANCE)) begin : g_pass
        assign level_entries[level+1][position] = level_entries[level][position];
      end
    end
  end

  assign entries_out = level_entries[LEVELS];

endmodule
