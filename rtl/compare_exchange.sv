module compare_exchange #(
  parameter int WIDTH = 16,
  parameter int RANK_LSB = 0
) (
  input  logic [WIDTH-1:0] first_in,
  input  logic [WIDTH-1:0] second_in,
  output logic [WIDTH-1:0] first_out,
  output logic [WIDTH-1:0] second_out
);

  // ranks are unique, so no tie rule is needed
  logic exchange;

  rank_below #(
    .WIDTH(WIDTH - RANK_LSB)
  ) u_compare (
    .first_rank  (first_in[WIDTH-1:RANK_LSB]),
    .second_rank (second_in[WIDTH-1:RANK_LSB]),
    .second_below(exchange)
  );

  assign first_out = exchange ? second_in : first_in;
  assign second_out = exchange ? first_in : second_in;

endmodule
