module top_select #(
  parameter int WIDTH = 16,
  parameter int RANK_LSB = 0,
  parameter int SIZE = 16,
  parameter int SHORT_SIZE = SIZE
) (
  input  logic [SIZE-1:0][WIDTH-1:0]       first_list,
  input  logic [SHORT_SIZE-1:0][WIDTH-1:0] second_list,
  output logic [SIZE-1:0][WIDTH-1:0]       entries_out
);

  // entry i meets entry SIZE-1-i of the other list, and the lower ranks form
  // the SIZE best entries as one bitonic sequence
  for (genvar position = 0; position < SIZE; position++) begin : g_position
    if (position < SIZE - SHORT_SIZE) begin : g_pass
      assign entries_out[position] = first_list[position];
    end else begin : g_select
      logic [WIDTH-1:0] other;
      logic             other_below;

      assign other = second_list[SIZE-1-position];

      rank_below #(
        .WIDTH(WIDTH - RANK_LSB)
      ) u_compare (
        .first_rank  (first_list[position][WIDTH-1:RANK_LSB]),
        .second_rank (other[WIDTH-1:RANK_LSB]),
        .second_below(other_below)
      );

      assign entries_out[position] = other_below ? other : first_list[position];
    end
  end

endmodule
