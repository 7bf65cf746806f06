module l1_summer (
  input  logic          clk,
  input  logic          reset_n,
  input  logic          scan_enable,
  input  logic          record_valid,
  input  logic [11:0]   record_crossing,
  input  logic [9:0]    record_contribute,
  input  logic          record_accept,
  input  logic [1279:0] record_raw,
  output logic          l1_valid,
  output logic [63:0]   l1_data
);

  // crossing timing, bit c high in cycle c
  logic [11:9] cycle_valid;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cycle_valid <= '0;
      l1_valid <= 1'b0;
    end else begin
      cycle_valid <= {cycle_valid[10:9], record_valid};
      l1_valid <= cycle_valid[11];
    end
  end

  // cycle 8: sums over links 0-4 and 5-9, and the count
  logic [7:0][9:0][2:0] fields;
  logic [7:0][1:0][5:0] half_next;
  logic [3:0]           count_next;

  for (genvar f = 0; f < 8; f++) begin : g_half_field
    for (genvar i = 0; i < 10; i++) begin : g_link
      assign fields[f][i] = record_contribute[i] ? record_raw[128*i+32*(f/4)+3*(f%4) +: 3] : 3'd0;
    end

    for (genvar half = 0; half < 2; half++) begin : g_half
      assign half_next[f][half] = 6'(fields[f][5*half])
                                + 6'(fields[f][5*half+1])
                                + 6'(fields[f][5*half+2])
                                + 6'(fields[f][5*half+3])
                                + 6'(fields[f][5*half+4]);
    end
  end

  always_comb begin
    count_next = '0;
    for (int i = 0; i < 10; i++) begin
      count_next = count_next + 4'(record_contribute[i]);
    end
  end

  logic [7:0][1:0][5:0] half_sums;
  logic [3:0]           count;
  logic [2:0]           tag;
  logic                 accept;
  logic                 half_clk;

  clock_gate u_gate_half (
    .clk        (clk),
    .enable     (record_valid),
    .test_enable(scan_enable),
    .clk_gated  (half_clk)
  );

  always_ff @(posedge half_clk) begin
    half_sums <= half_next;
    count <= count_next;
    tag <= record_crossing[2:0];
    accept <= record_accept;
  end

  // cycle 9: final sums
  logic [63:0] word_next;
  logic [63:0] word;
  logic        word_clk;

  for (genvar f = 0; f < 8; f++) begin : g_field
    assign word_next[7*f +: 7] = 7'(half_sums[f][0]) + 7'(half_sums[f][1]);
  end

  assign word_next[58:56] = tag;
  assign word_next[62:59] = count;
  assign word_next[63] = accept;

  clock_gate u_gate_word (
    .clk        (clk),
    .enable     (cycle_valid[9]),
    .test_enable(scan_enable),
    .clk_gated  (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= word_next;
  end

  // cycle 10: transport towards the east edge
  logic [63:0] word_east;
  logic        east_clk;

  clock_gate u_gate_east (
    .clk        (clk),
    .enable     (cycle_valid[10]),
    .test_enable(scan_enable),
    .clk_gated  (east_clk)
  );

  always_ff @(posedge east_clk) begin
    word_east <= word;
  end

  // cycle 11: output registers
  logic output_clk;

  clock_gate u_gate_output (
    .clk        (clk),
    .enable     (cycle_valid[11]),
    .test_enable(scan_enable),
    .clk_gated  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    l1_data <= word_east;
  end

endmodule
