module compare_exchange #(
  parameter int WIDTH = 16,
  parameter int RANK_LSB = 0
) (
  input  logic [WIDTH-1:0] first_in,
  input  logic [WIDTH-1:0] second_in,
  output logic [WIDTH-1:0] first_out,
  output logic [WIDTH-1:0] second_out
);

  logic exchange;

  // ranks are unique, so no tie rule is needed
  assign exchange = second_in[WIDTH-1:RANK_LSB] < first_in[WIDTH-1:RANK_LSB];

  assign first_out = exchange ? second_in : first_in;
  assign second_out = exchange ? first_in : second_in;

endmodule
