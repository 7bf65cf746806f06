`timescale 1ns / 1ps

module datapath_tb;

  int crossings = 3000;
  int seed = 1;

  // clock and reset
  logic clk = 1'b0;
  logic reset_n = 1'b0;

  always #6.068 clk = ~clk;

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // record bus
  logic          record_valid = 1'b0;
  logic [11:0]   record_crossing = '0;
  logic [9:0]    record_contribute = '0;
  logic          record_accept = 1'b0;
  logic [1279:0] record_raw = '0;

  // units under test
  logic         l1_valid;
  logic [63:0]  l1_data;
  logic         l2_valid;
  logic [255:0] l2_track;
  logic [239:0] l2_cluster;

  l1_summer u_l1 (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_enable      (1'b0),
    .record_valid     (record_valid),
    .record_crossing  (record_crossing),
    .record_contribute(record_contribute),
    .record_accept    (record_accept),
    .record_raw       (record_raw),
    .l1_valid         (l1_valid),
    .l1_data          (l1_data)
  );

  track_sorter u_tracks (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_enable      (1'b0),
    .record_valid     (record_valid),
    .record_contribute(record_contribute),
    .record_raw       (record_raw),
    .l2_valid         (l2_valid),
    .l2_track         (l2_track)
  );

  cluster_merger u_clusters (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_enable      (1'b0),
    .record_valid     (record_valid),
    .record_contribute(record_contribute),
    .record_raw       (record_raw),
    .l2_cluster       (l2_cluster)
  );

  // xorshift generator, the same sequence in every simulator
  logic [31:0] random_state;

  function automatic logic [31:0] draw();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int below(int limit);
    return int'(draw() % limit);
  endfunction

  // reference: L1 word
  function automatic logic [63:0] expected_l1(logic [11:0] crossing, logic [9:0] contribute, logic accept,
                                              logic [1279:0] raw);
    logic [63:0] word;
    int          sum;
    int          count;

    word = '0;
    for (int f = 0; f < 8; f++) begin
      sum = 0;
      for (int i = 0; i < 10; i++) begin
        if (contribute[i]) begin
          sum = sum + int'(raw[128*i+32*(f/4)+3*(f%4) +: 3]);
        end
      end
      word[7*f +: 7] = 7'(sum);
    end
    count = 0;
    for (int i = 0; i < 10; i++) begin
      count = count + int'(contribute[i]);
    end
    word[58:56] = crossing[2:0];
    word[62:59] = 4'(count);
    word[63] = accept;
    return word;
  endfunction

  // reference: top 16 tracks by pT, ties by link then position
  function automatic logic [255:0] expected_tracks(logic [9:0] contribute, logic [1279:0] raw);
    logic [15:0]  slot [40];
    bit           taken [40];
    logic [255:0] list;
    int           best;

    for (int i = 0; i < 10; i++) begin
      for (int k = 0; k < 4; k++) begin
        slot[4*i+k] = contribute[i] ? raw[128*i+32*k+12 +: 16] : 16'h0000;
        taken[4*i+k] = 1'b0;
      end
    end
    for (int e = 0; e < 16; e++) begin
      best = -1;
      for (int s = 0; s < 40; s++) begin
        if (!taken[s] && (best < 0 || slot[s][15:10] > slot[best][15:10])) begin
          best = s;
        end
      end
      taken[best] = 1'b1;
      list[16*e +: 16] = slot[best];
    end
    return list;
  endfunction

  // reference: all 20 clusters by phi, ties by link then position
  function automatic logic [239:0] expected_clusters(logic [9:0] contribute, logic [1279:0] raw);
    logic [11:0]  slot [20];
    bit           taken [20];
    logic [239:0] list;
    int           best;

    for (int i = 0; i < 10; i++) begin
      for (int k = 0; k < 2; k++) begin
        slot[2*i+k] = contribute[i] ? raw[128*i+32*(k+2) +: 12] : 12'hFFF;
        taken[2*i+k] = 1'b0;
      end
    end
    for (int e = 0; e < 20; e++) begin
      best = -1;
      for (int s = 0; s < 20; s++) begin
        if (!taken[s] && (best < 0 || slot[s][11:4] < slot[best][11:4])) begin
          best = s;
        end
      end
      taken[best] = 1'b1;
      list[12*e +: 12] = slot[best];
    end
    return list;
  endfunction

  // random record: contributing links send ordered lists, the others anything
  function automatic logic [5:0] draw_pt(int mode);
    case (mode)
      0: return 6'(below(4));
      1: return 6'(60 + below(4));
      2: return (below(3) == 0) ? 6'd0 : 6'(draw());
      default: return 6'(draw());
    endcase
  endfunction

  function automatic logic [7:0] draw_phi(int mode);
    case (mode)
      0: return 8'(below(3));
      1: return 8'(252 + below(4));
      2: return (below(3) == 0) ? 8'hFF : 8'(draw());
      default: return 8'(draw());
    endcase
  endfunction

  task automatic draw_record();
    logic [5:0]  pt [4];
    logic [5:0]  swap_pt;
    logic [7:0]  phi [2];
    logic [7:0]  swap_phi;
    logic [31:0] word;
    int          pt_mode;
    int          phi_mode;

    case (below(8))
      0: record_contribute = '0;
      1: record_contribute = '1;
      default: record_contribute = 10'(draw() | draw());
    endcase
    record_accept = draw() % 2 == 1;
    record_crossing = record_crossing + 12'(1 + below(3));
    pt_mode = below(4);
    phi_mode = below(4);
    for (int i = 0; i < 10; i++) begin
      if (!record_contribute[i] && below(2) == 0) begin
        for (int k = 0; k < 4; k++) begin
          record_raw[128*i+32*k +: 32] = draw();
        end
      end else begin
        for (int k = 0; k < 4; k++) begin
          pt[k] = draw_pt(pt_mode);
        end
        for (int a = 0; a < 4; a++) begin
          for (int b = 0; b < 3 - a; b++) begin
            if (pt[b] < pt[b+1]) begin
              swap_pt = pt[b];
              pt[b] = pt[b+1];
              pt[b+1] = swap_pt;
            end
          end
        end
        phi[0] = draw_phi(phi_mode);
        phi[1] = draw_phi(phi_mode);
        if (phi[1] < phi[0]) begin
          swap_phi = phi[0];
          phi[0] = phi[1];
          phi[1] = swap_phi;
        end
        for (int k = 0; k < 4; k++) begin
          word = draw();
          word[27:12] = {pt[k], word[21:12]};
          if (k >= 2) begin
            word[11:4] = phi[k-2];
          end
          record_raw[128*i+32*k +: 32] = word;
        end
      end
    end
  endtask

  // scoreboard, one entry per crossing in flight
  localparam int DEPTH = 16;

  logic [63:0]  l1_expected [DEPTH];
  int           l1_due [DEPTH];
  int           l1_head = 0;
  int           l1_tail = 0;
  logic [255:0] track_expected [DEPTH];
  logic [239:0] cluster_expected [DEPTH];
  int           l2_due [DEPTH];
  int           l2_head = 0;
  int           l2_tail = 0;

  int errors = 0;
  int l1_checked = 0;
  int l2_checked = 0;
  int tie_lists = 0;
  int back_to_back = 0;
  int resets = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic push_expected();
    l1_expected[l1_tail % DEPTH] = expected_l1(record_crossing, record_contribute, record_accept, record_raw);
    l1_due[l1_tail % DEPTH] = cycle + 4;
    l1_tail++;
    track_expected[l2_tail % DEPTH] = expected_tracks(record_contribute, record_raw);
    cluster_expected[l2_tail % DEPTH] = expected_clusters(record_contribute, record_raw);
    l2_due[l2_tail % DEPTH] = cycle + 24;
    l2_tail++;
  endtask

  // outputs sampled in the middle of every cycle. A reset asserted in the cycle
  // of an output clears the valid but not the data, so the data is taken again.
  logic         resync = 1'b0;
  logic         l1_seen = 1'b0;
  logic [63:0]  l1_last;
  logic         l2_seen = 1'b0;
  logic [255:0] track_last;
  logic [239:0] cluster_last;

  always @(negedge clk) begin
    logic l1_due_now;
    logic l2_due_now;

    l1_due_now = l1_head != l1_tail && l1_due[l1_head % DEPTH] == cycle;
    l2_due_now = l2_head != l2_tail && l2_due[l2_head % DEPTH] == cycle;

    if (resync) begin
      l1_last = l1_data;
      track_last = l2_track;
      cluster_last = l2_cluster;
      resync = 1'b0;
    end

    if (l1_valid !== l1_due_now) begin
      fail($sformatf("l1_valid %b, expected %b", l1_valid, l1_due_now));
    end else if (l1_due_now) begin
      if (l1_data !== l1_expected[l1_head % DEPTH]) begin
        fail($sformatf("l1_data %h, expected %h", l1_data, l1_expected[l1_head % DEPTH]));
      end
      l1_seen = 1'b1;
      l1_last = l1_data;
      l1_head++;
      l1_checked++;
    end else if (l1_seen && l1_data !== l1_last) begin
      fail("l1_data changed without l1_valid");
    end

    if (l2_valid !== l2_due_now) begin
      fail($sformatf("l2_valid %b, expected %b", l2_valid, l2_due_now));
    end else if (l2_due_now) begin
      if (l2_track !== track_expected[l2_head % DEPTH]) begin
        fail($sformatf("l2_track %h, expected %h", l2_track, track_expected[l2_head % DEPTH]));
      end
      if (l2_cluster !== cluster_expected[l2_head % DEPTH]) begin
        fail($sformatf("l2_cluster %h, expected %h", l2_cluster, cluster_expected[l2_head % DEPTH]));
      end
      for (int e = 0; e < 15; e++) begin
        if (l2_track[16*e+10 +: 6] != 6'd0 && l2_track[16*e+10 +: 6] == l2_track[16*e+26 +: 6]) begin
          tie_lists++;
          break;
        end
      end
      l2_seen = 1'b1;
      track_last = l2_track;
      cluster_last = l2_cluster;
      l2_head++;
      l2_checked++;
    end else if (l2_seen && (l2_track !== track_last || l2_cluster !== cluster_last)) begin
      fail("l2 lists changed without l2_valid");
    end
  end

  // a core reset drops every crossing in flight
  task automatic pulse_reset(int length);
    @(posedge clk);
    #2;
    reset_n = 1'b0;
    l1_head = l1_tail;
    l2_head = l2_tail;
    resets++;
    resync = 1'b1;
    repeat (length) @(posedge clk);
    #1;
    reset_n = 1'b1;
  endtask

  // stimulus
  initial begin
    int gap;
    int reset_after;

    void'($value$plusargs("crossings=%d", crossings));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E3779B9 ^ 32'(seed);

    repeat (4) @(posedge clk);
    #1;
    reset_n = 1'b1;
    repeat (3) @(posedge clk);

    for (int n = 0; n < crossings; n++) begin
      gap = (below(4) == 0) ? 8 + below(12) : 8;
      if (gap == 8) begin
        back_to_back++;
      end
      repeat (gap - 1) @(posedge clk);
      #1;
      draw_record();
      record_valid = 1'b1;
      push_expected();
      @(posedge clk);
      #1;
      record_valid = 1'b0;

      // resets that catch crossings in the adder, the networks and the delay line
      if (n % 100 == 50) begin
        reset_after = below(30);
        repeat (reset_after) @(posedge clk);
        pulse_reset(1 + below(5));
        repeat (3) @(posedge clk);
      end
    end

    repeat (40) @(posedge clk);
    if (l1_head != l1_tail || l2_head != l2_tail) begin
      fail("crossings left without output");
    end
    $display("datapath: %0d crossings, %0d L1 words and %0d L2 lists checked, %0d back to back, %0d lists with pT ties, %0d resets",
             crossings, l1_checked, l2_checked, back_to_back, tie_lists, resets);
    if (errors == 0 && l2_checked > 0) begin
      $display("PASS datapath");
    end else begin
      $display("FAIL datapath: %0d errors", errors);
    end
    $finish;
  end

  // control outputs are known and low from the first cycle of the reset
  initial begin
    @(negedge clk);
    if (l1_valid !== 1'b0 || l2_valid !== 1'b0) begin
      fail("valid unknown or high in reset");
    end
  end

endmodule
