module track_sorter (
  input  logic          clk,
  input  logic          reset_n,
  input  logic          scan_enable,
  input  logic          record_valid,
  input  logic [9:0]    record_contribute,
  input  logic [1279:0] record_raw,
  output logic          l2_valid,
  output logic [255:0]  l2_track
);

  // entry {~pT, link, position, track[9:0]}: the lowest rank leaves first, so
  // the rank {~pT, link, position} orders by pT and breaks ties by link and position
  localparam int WIDTH = 22;
  localparam int RANK_LSB = 10;

  typedef logic [WIDTH-1:0] entry_t;

  // crossing timing, bit c high in cycle c
  logic [31:9] cycle_valid;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cycle_valid <= '0;
      l2_valid <= 1'b0;
    end else begin
      cycle_valid <= {cycle_valid[30:9], record_valid};
      l2_valid <= cycle_valid[31];
    end
  end

  // The paths between the banks are timed over four cycles (constraints/func.sdc).
  // That holds because each bank loads four cycles after the one before it and
  // record_valid pulses are at least eight cycles apart, which is checked here.
  always_ff @(posedge clk) begin
    if (record_valid) begin
      assert (cycle_valid[15:9] == '0);
    end
  end

  // track entries
  entry_t [39:0] entries;

  for (genvar link = 0; link < 10; link++) begin : g_link
    for (genvar position = 0; position < 4; position++) begin : g_position
      logic [15:0] track;

      assign track = record_contribute[link] ? record_raw[128*link+32*position+12 +: 16] : 16'h0000;
      assign entries[4*link+position] = {~track[15:10], 4'(link), 2'(position), track[9:0]};
    end
  end

  // cycle 8: merge link pairs, levels 1 and 2
  entry_t [39:0] pair_merging;
  entry_t [39:0] pair_partial;
  logic          pair_clk;

  for (genvar pair = 0; pair < 5; pair++) begin : g_pair_first
    odd_even_merge #(
      .WIDTH         (WIDTH),
      .RANK_LSB      (RANK_LSB),
      .SIZE          (8),
      .FIRST_DISTANCE(4),
      .LAST_DISTANCE (2)
    ) u_merge (
      .entries_in (entries[8*pair +: 8]),
      .entries_out(pair_merging[8*pair +: 8])
    );
  end

  clock_gate u_gate_pair (
    .clk        (clk),
    .enable     (record_valid),
    .test_enable(scan_enable),
    .clk_gated  (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_partial <= pair_merging;
  end

  // cycle 12: last pair level, then links 0-3 and 4-7, levels 1 and 2
  entry_t [39:0] pair_lists;
  entry_t [31:0] quad_merging;
  entry_t [31:0] quad_partial;
  logic          quad_clk;

  for (genvar pair = 0; pair < 5; pair++) begin : g_pair_last
    odd_even_merge #(
      .WIDTH         (WIDTH),
      .RANK_LSB      (RANK_LSB),
      .SIZE          (8),
      .FIRST_DISTANCE(1),
      .LAST_DISTANCE (1)
    ) u_merge (
      .entries_in (pair_partial[8*pair +: 8]),
      .entries_out(pair_lists[8*pair +: 8])
    );
  end

  for (genvar quad = 0; quad < 2; quad++) begin : g_quad_first
    odd_even_merge #(
      .WIDTH         (WIDTH),
      .RANK_LSB      (RANK_LSB),
      .SIZE          (16),
      .FIRST_DISTANCE(8),
      .LAST_DISTANCE (4)
    ) u_merge (
      .entries_in (pair_lists[16*quad +: 16]),
      .entries_out(quad_merging[16*quad +: 16])
    );
  end

  clock_gate u_gate_quad (
    .clk        (clk),
    .enable     (cycle_valid[12]),
    .test_enable(scan_enable),
    .clk_gated  (quad_clk)
  );

  always_ff @(posedge quad_clk) begin
    quad_partial <= quad_merging;
  end

  // cycle 16: finish links 0-3 and 4-7, keep the best 16 of both
  entry_t [31:0] quad_lists;
  entry_t [15:0] octet_selected;
  entry_t [15:0] octet_best;
  entry_t [7:0]  tail_list;
  logic          octet_clk;

  for (genvar quad = 0; quad < 2; quad++) begin : g_quad_last
    odd_even_merge #(
      .WIDTH         (WIDTH),
      .RANK_LSB      (RANK_LSB),
      .SIZE          (16),
      .FIRST_DISTANCE(2),
      .LAST_DISTANCE (1)
    ) u_merge (
      .entries_in (quad_partial[16*quad +: 16]),
      .entries_out(quad_lists[16*quad +: 16])
    );
  end

  top_select #(
    .WIDTH     (WIDTH),
    .RANK_LSB  (RANK_LSB),
    .SIZE      (16),
    .SHORT_SIZE(16)
  ) u_select_octet (
    .first_list (quad_lists[15:0]),
    .second_list(quad_lists[31:16]),
    .entries_out(octet_selected)
  );

  clock_gate u_gate_octet (
    .clk        (clk),
    .enable     (cycle_valid[16]),
    .test_enable(scan_enable),
    .clk_gated  (octet_clk)
  );

  // links 8 and 9 skip banks. tail_list reads pair_partial, and final_partial
  // reads tail_list, in the eighth cycle after that bank was loaded, which still
  // holds the same crossing because crossings are at least 8 cycles apart
  always_ff @(posedge octet_clk) begin
    octet_best <= octet_selected;
    tail_list <= pair_lists[39:32];
  end

  // cycle 20: sort the best 16 of links 0-7, levels 1 to 3
  entry_t [15:0] octet_merging;
  entry_t [15:0] octet_partial;
  logic          sort_clk;

  bitonic_merge #(
    .WIDTH         (WIDTH),
    .RANK_LSB      (RANK_LSB),
    .SIZE          (16),
    .FIRST_DISTANCE(8),
    .LAST_DISTANCE (2)
  ) u_merge_octet_first (
    .entries_in (octet_best),
    .entries_out(octet_merging)
  );

  clock_gate u_gate_sort (
    .clk        (clk),
    .enable     (cycle_valid[20]),
    .test_enable(scan_enable),
    .clk_gated  (sort_clk)
  );

  always_ff @(posedge sort_clk) begin
    octet_partial <= octet_merging;
  end

  // cycle 24: last level, keep the best 16 with links 8 and 9, level 1
  entry_t [15:0] octet_list;
  entry_t [15:0] final_selected;
  entry_t [15:0] final_merging;
  entry_t [15:0] final_partial;
  logic          final_clk;

  bitonic_merge #(
    .WIDTH         (WIDTH),
    .RANK_LSB      (RANK_LSB),
    .SIZE          (16),
    .FIRST_DISTANCE(1),
    .LAST_DISTANCE (1)
  ) u_merge_octet_last (
    .entries_in (octet_partial),
    .entries_out(octet_list)
  );

  top_select #(
    .WIDTH     (WIDTH),
    .RANK_LSB  (RANK_LSB),
    .SIZE      (16),
    .SHORT_SIZE(8)
  ) u_select_final (
    .first_list (octet_list),
    .second_list(tail_list),
    .entries_out(final_selected)
  );

  bitonic_merge #(
    .WIDTH         (WIDTH),
    .RANK_LSB      (RANK_LSB),
    .SIZE          (16),
    .FIRST_DISTANCE(8),
    .LAST_DISTANCE (8)
  ) u_merge_final_first (
    .entries_in (final_selected),
    .entries_out(final_merging)
  );

  clock_gate u_gate_final (
    .clk        (clk),
    .enable     (cycle_valid[24]),
    .test_enable(scan_enable),
    .clk_gated  (final_clk)
  );

  always_ff @(posedge final_clk) begin
    final_partial <= final_merging;
  end

  // cycle 31: levels 2 to 4 into the output registers
  entry_t [15:0] final_list;
  logic [255:0]  track_next;
  logic          output_clk;

  bitonic_merge #(
    .WIDTH         (WIDTH),
    .RANK_LSB      (RANK_LSB),
    .SIZE          (16),
    .FIRST_DISTANCE(4),
    .LAST_DISTANCE (1)
  ) u_merge_final_last (
    .entries_in (final_partial),
    .entries_out(final_list)
  );

  for (genvar e = 0; e < 16; e++) begin : g_entry
    assign track_next[16*e +: 16] = {~final_list[e][21:16], final_list[e][9:0]};
  end

  clock_gate u_gate_output (
    .clk        (clk),
    .enable     (cycle_valid[31]),
    .test_enable(scan_enable),
    .clk_gated  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    l2_track <= track_next;
  end

endmodule
