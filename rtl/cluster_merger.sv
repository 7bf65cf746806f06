module cluster_merger (
  input  logic          clk,
  input  logic          reset_n,
  input  logic          scan_enable,
  input  logic          record_valid,
  input  logic [9:0]    record_contribute,
  input  logic [1279:0] record_raw,
  output logic [239:0]  l2_cluster
);

  // entry {phi, link, position, cluster[3:0]}: the rank {phi, link, position}
  // orders by phi and breaks ties by link and position
  localparam int WIDTH = 17;
  localparam int RANK_LSB = 4;

  typedef logic [WIDTH-1:0] entry_t;

  // crossing timing, bit c high in cycle c
  logic [17:9] cycle_valid;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cycle_valid <= '0;
    end else begin
      cycle_valid <= {cycle_valid[16:9], record_valid};
    end
  end

  // The paths between the banks are timed over two cycles (constraints/func.sdc).
  // That holds because each bank loads two cycles after the one before it and
  // record_valid pulses are at least eight cycles apart, which is checked here.
  always_ff @(posedge clk) begin
    if (record_valid) begin
      assert (cycle_valid[15:9] == '0);
    end
  end

  // cluster entries
  entry_t [19:0] entries;

  for (genvar link = 0; link < 10; link++) begin : g_link
    for (genvar position = 0; position < 2; position++) begin : g_position
      logic [11:0] cluster;

      assign cluster = record_contribute[link] ? record_raw[128*link+32*(position+2) +: 12] : 12'hFFF;
      assign entries[2*link+position] = {cluster[11:4], 4'(link), 1'(position), cluster[3:0]};
    end
  end

  // cycle 8: merge link pairs
  entry_t [19:0] pair_merged;
  entry_t [19:0] pair_lists;
  logic          pair_clk;

  for (genvar pair = 0; pair < 5; pair++) begin : g_pair
    odd_even_merge #(
      .WIDTH   (WIDTH),
      .RANK_LSB(RANK_LSB),
      .SIZE    (4)
    ) u_merge (
      .entries_in (entries[4*pair +: 4]),
      .entries_out(pair_merged[4*pair +: 4])
    );
  end

  clock_gate u_gate_pair (
    .clk        (clk),
    .enable     (record_valid),
    .test_enable(scan_enable),
    .clk_gated  (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_lists <= pair_merged;
  end

  // cycles 9 and 10: merge links 0-3 and 4-7
  entry_t [15:0] quad_merged;
  entry_t [15:0] quad_lists;
  logic          quad_clk;

  for (genvar quad = 0; quad < 2; quad++) begin : g_quad
    odd_even_merge #(
      .WIDTH   (WIDTH),
      .RANK_LSB(RANK_LSB),
      .SIZE    (8)
    ) u_merge (
      .entries_in (pair_lists[8*quad +: 8]),
      .entries_out(quad_merged[8*quad +: 8])
    );
  end

  clock_gate u_gate_quad (
    .clk        (clk),
    .enable     (cycle_valid[10]),
    .test_enable(scan_enable),
    .clk_gated  (quad_clk)
  );

  always_ff @(posedge quad_clk) begin
    quad_lists <= quad_merged;
  end

  // cycles 11 and 12: links 0-7, levels 1 to 3
  entry_t [15:0] octet_merging;
  entry_t [15:0] octet_partial;
  logic          octet_clk;

  odd_even_merge #(
    .WIDTH         (WIDTH),
    .RANK_LSB      (RANK_LSB),
    .SIZE          (16),
    .FIRST_DISTANCE(8),
    .LAST_DISTANCE (2)
  ) u_merge_octet_first (
    .entries_in (quad_lists),
    .entries_out(octet_merging)
  );

  clock_gate u_gate_octet (
    .clk        (clk),
    .enable     (cycle_valid[12]),
    .test_enable(scan_enable),
    .clk_gated  (octet_clk)
  );

  always_ff @(posedge octet_clk) begin
    octet_partial <= octet_merging;
  end

  // cycles 13 and 14: last level of links 0-7, then add links 8-9, levels 1 and 2.
  // links 8-9 are read from pair_lists, which holds them until cycle 16
  entry_t [15:0] octet_list;
  entry_t [19:0] all_merging;
  entry_t [19:0] all_partial;
  logic          all_clk;

  odd_even_merge #(
    .WIDTH         (WIDTH),
    .RANK_LSB      (RANK_LSB),
    .SIZE          (16),
    .FIRST_DISTANCE(1),
    .LAST_DISTANCE (1)
  ) u_merge_octet_last (
    .entries_in (octet_partial),
    .entries_out(octet_list)
  );

  odd_even_merge #(
    .WIDTH         (WIDTH),
    .RANK_LSB      (RANK_LSB),
    .SIZE          (32),
    .USED          (20),
    .FIRST_DISTANCE(16),
    .LAST_DISTANCE (8)
  ) u_merge_all_first (
    .entries_in ({pair_lists[19:16], octet_list}),
    .entries_out(all_merging)
  );

  clock_gate u_gate_all (
    .clk        (clk),
    .enable     (cycle_valid[14]),
    .test_enable(scan_enable),
    .clk_gated  (all_clk)
  );

  always_ff @(posedge all_clk) begin
    all_partial <= all_merging;
  end

  // cycles 15 and 16: levels 3 to 5 into the sorted list
  entry_t [19:0] all_list;
  logic [239:0]  sorted_next;
  logic [239:0]  sorted;
  logic          sorted_clk;

  odd_even_merge #(
    .WIDTH         (WIDTH),
    .RANK_LSB      (RANK_LSB),
    .SIZE          (32),
    .USED          (20),
    .FIRST_DISTANCE(4),
    .LAST_DISTANCE (1)
  ) u_merge_all_last (
    .entries_in (all_partial),
    .entries_out(all_list)
  );

  for (genvar e = 0; e < 20; e++) begin : g_entry
    assign sorted_next[12*e +: 12] = {all_list[e][16:9], all_list[e][3:0]};
  end

  clock_gate u_gate_sorted (
    .clk        (clk),
    .enable     (cycle_valid[16]),
    .test_enable(scan_enable),
    .clk_gated  (sorted_clk)
  );

  always_ff @(posedge sorted_clk) begin
    sorted <= sorted_next;
  end

  // cycle 17 on: delay line to the output registers
  cluster_delay u_delay (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_enable(scan_enable),
    .list_valid (cycle_valid[17]),
    .list       (sorted),
    .l2_cluster (l2_cluster)
  );

endmodule
