`timescale 1ns/1ps

module octant_concentrator_tb;

  localparam int LINKS = 10;
  // LINK_FIFO_DEPTH of the design, which the bench cannot read back; the largest start-up skew
  // that the storage absorbs is FIFO_DEPTH - 2 words (interface chapter, Skew)
  localparam int FIFO_DEPTH = 6;
  localparam int SKEW_MAX = FIFO_DEPTH - 2;
  localparam int MAXG = 2048;
  localparam int MAXSEG = 128;
  localparam int MAXVC = 1024;
  localparam int L1_LATENCY = 12;
  localparam int L2_LATENCY = 32;
  localparam int CMD_DELAY = 2;
  localparam int NEVER = 32'h3fff_ffff;

  // flag numbers
  localparam int FL_PARITY = 0;
  localparam int FL_TIMEOUT = 1;
  localparam int FL_SYNC = 2;
  localparam int FL_OVERFLOW = 3;
  localparam int FL_PATTERN = 4;
  localparam int FL_ACCEPT = 5;
  localparam int FL_ORDER = 6;
  localparam int EV_COMMAND = 10;
  localparam int EV_FLUSH = 11;

  // record faults
  localparam int X_PARITY0 = 1;
  localparam int X_PARITY1 = 2;
  localparam int X_PARITY2 = 4;
  localparam int X_PARITY3 = 8;
  localparam int X_NOMARKER = 16;
  localparam int X_BADTAG = 32;
  localparam int X_TEST = 64;
  localparam int X_TESTBAD = 128;
  localparam int X_ORDER = 256;
  localparam int X_ACCFLIP = 512;
  localparam int X_TAGNEXT = 1024;
  localparam int X_TAGSKIP = 2048;

  // expectation per link and crossing
  localparam int C_GOOD = 0;
  localparam int C_BAD = 1;
  localparam int C_NONE = 2;
  localparam int C_MAYBE = 3;
  localparam int C_MASKED = 4;

  // registers
  localparam int R_DEPTH = 0;
  localparam int R_OCTANT = 1;
  localparam int R_MASK = 2;

  // readout ready modes
  localparam int RO_ALWAYS = 0;
  localparam int RO_RANDOM = 1;
  localparam int RO_HOLD = 2;

  logic [9:0]   rx_clk = '0;
  logic [9:0]   rx_rst_n = '0;
  logic [319:0] rx_data = '0;
  logic         l1_valid;
  logic [63:0]  l1_data;
  logic         l2_valid;
  logic [255:0] l2_track;
  logic [239:0] l2_cluster;
  logic         cmd_valid = 1'b0;
  logic [7:0]   cmd_data = 8'h00;
  logic         ro_valid;
  logic [31:0]  ro_data;
  logic         ro_ready = 1'b0;
  logic         core_clk = 1'b0;
  logic         ro_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ro_rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  octant_concentrator dut (
    .rx_clk    (rx_clk),
    .rx_rst_n  (rx_rst_n),
    .rx_data   (rx_data),
    .l1_valid  (l1_valid),
    .l1_data   (l1_data),
    .l2_valid  (l2_valid),
    .l2_track  (l2_track),
    .l2_cluster(l2_cluster),
    .cmd_valid (cmd_valid),
    .cmd_data  (cmd_data),
    .ro_valid  (ro_valid),
    .ro_data   (ro_data),
    .ro_ready  (ro_ready),
    .core_clk  (core_clk),
    .ro_clk    (ro_clk),
    .scan_clk  (scan_clk),
    .core_rst_n(core_rst_n),
    .ro_rst_n  (ro_rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // run settings
  string   test_name = "workload";
  string   case_list = "random,ties,order,masked";
  string   case_dir = "tests/cases";
  realtime core_period = 12.1359;
  realtime rx_period = 24.2718;
  realtime ro_period = 16.0;
  realtime core_t0 = 12.1359;
  bit      config_ready = 1'b0;
  int      core_cycle = -1;
  int      error_count = 0;
  int      note_count = 0;
  bit      verbose = 1'b0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR cycle %0d: %s", core_cycle, message);
  endfunction

  function automatic void note(string message);
    note_count++;
    if (note_count <= 60)
      $display("NOTE cycle %0d: %s", core_cycle, message);
  endfunction

  function automatic int cycle_of_time(realtime t);
    return int'($floor((t - core_t0) / core_period));
  endfunction

  // random numbers
  longint unsigned random_state = 64'h2545_f491_4f6c_dd1d;

  function automatic int unsigned rnd();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int rnd_range(int low, int high);
    return low + int'(rnd() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rnd() % 100) < percent;
  endfunction

  // clocks
  initial begin
    int      seed;
    real     period;
    int      edge_count;
    realtime next_edge;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("case=%s", case_list)) begin
    end
    if ($value$plusargs("case_dir=%s", case_dir)) begin
    end
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ longint'(seed) * 64'h9e37_79b9;
    if ($test$plusargs("verbose"))
      verbose = 1'b1;
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    rx_period = 2.0 * core_period;
    core_t0 = core_period;
    config_ready = 1'b1;
    edge_count = 0;
    forever begin
      next_edge = core_t0 + edge_count * core_period;
      if (next_edge > $realtime)
        #(next_edge - $realtime);
      core_cycle = edge_count;
      core_clk = 1'b1;
      edge_count++;
      #(core_period / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    #5.3;
    forever begin
      ro_clk = 1'b1;
      #(ro_period / 2.0);
      ro_clk = 1'b0;
      #(ro_period / 2.0);
    end
  end

  // records
  logic [31:0] record_word [MAXG][LINKS][4];
  bit          record_made [MAXG][LINKS];
  int          fault_at [MAXG][LINKS];
  int          accept_plan [MAXG];
  int          accept_percent = 0;
  int          accept_flip_percent = 0;
  int          crowd_percent = 20;
  int          odd_empty_percent = 0;
  bit          clusters_dense = 1'b0;
  bit          prediction_lost [MAXG][LINKS];
  bit          link_nomarker [LINKS];
  int          test_position [MAXG][LINKS];
  int          test_second [MAXG][LINKS];
  int          crowd_track [MAXG];
  int          crowd_cluster [MAXG];

  // vectors
  logic [31:0]  vector_links [MAXVC * 40];
  logic [63:0]  vector_l1 [MAXVC];
  logic [255:0] vector_track [MAXVC];
  logic [239:0] vector_cluster [MAXVC];
  logic [31:0]  vector_info [4];
  int           vector_base = -1;
  int           vector_count = 0;
  int           vector_next = -1;
  int           vector_matched = 0;
  int           vector_l2_matched = 0;
  int           vector_l2_pending [$];

  function automatic logic [27:0] rotate_left(logic [27:0] value, int places);
    logic [55:0] doubled;
    places = places % 28;
    doubled = {value, value} << places;
    return doubled[55:28];
  endfunction

  function automatic logic [31:0] finish_word(logic [27:0] data, bit marker, bit bit29, bit test);
    logic [30:0] low;
    low = {test, bit29, marker, data};
    return {^low, low};
  endfunction

  function automatic bit in_vectors(int g);
    return vector_base >= 0 && g >= vector_base && g < vector_base + vector_count;
  endfunction

  function automatic void make_record(int g, int i);
    logic [27:0] data [4];
    logic [15:0] track [4];
    logic [11:0] cluster [2];
    logic [23:0] fields;
    int          faults;
    int          count;
    int          key [4];
    int          temp;
    int          position;
    bit          accept;
    bit          test;
    logic [2:0]  tag;
    logic [31:0] word;
    faults = fault_at[g][i];
    tag = g[2:0];
    if ((faults & X_TAGNEXT) != 0)
      tag = tag + 3'd1;
    if ((faults & X_TAGSKIP) != 0)
      tag = tag + 3'd2;
    test = 1'b0;
    if (accept_plan[g] < 0)
      accept_plan[g] = chance(accept_percent) ? 1 : 0;
    accept = accept_plan[g] != 0;
    if (chance(accept_flip_percent) || (faults & X_ACCFLIP) != 0)
      accept = !accept;

    if (in_vectors(g)) begin
      for (int k = 0; k < 4; k++)
        record_word[g][i][k] = vector_links[40 * (g - vector_base) + 4 * i + k];
      record_made[g][i] = 1'b1;
      return;
    end

    // test record
    if ((faults & (X_TEST | X_TESTBAD)) != 0) begin
      logic [27:0] pattern;
      test = 1'b1;
      position = (test_position[g][i] >= 0) ? test_position[g][i] : rnd_range(0, 27);
      pattern = 28'd1 << position;
      if (test_second[g][i] >= 0)
        pattern = pattern | (28'd1 << test_second[g][i]);
      for (int k = 0; k < 4; k++)
        data[k] = rotate_left(pattern, k);
      if ((faults & X_TESTBAD) != 0)
        data[2] = data[2] ^ (28'd1 << ((position + 9) % 28));
    end else begin
      // normal record
      if (crowd_track[g] < 0)
        crowd_track[g] = rnd_range(1, 61);
      if (crowd_cluster[g] < 0)
        crowd_cluster[g] = rnd_range(0, 252);
      fields = 24'(rnd());
      count = rnd_range(0, 4);
      for (int k = 0; k < 4; k++)
        key[k] = chance(crowd_percent) ? rnd_range(crowd_track[g], crowd_track[g] + 2) : rnd_range(1, 63);
      for (int a = 0; a < 4; a++)
        for (int b = a + 1; b < 4; b++)
          if (key[b] > key[a]) begin
            temp = key[a];
            key[a] = key[b];
            key[b] = temp;
          end
      if ((faults & X_ORDER) != 0) begin
        count = 4;
        if (key[0] == key[1])
          key[0] = key[1] + 1;
        temp = key[0];
        key[0] = key[1];
        key[1] = temp;
      end
      for (int k = 0; k < 4; k++) begin
        if (k < count)
          track[k] = {6'(key[k]), 10'(rnd())};
        else if (chance(odd_empty_percent))
          track[k] = {6'd0, 10'(rnd())};
        else
          track[k] = 16'h0000;
      end
      count = rnd_range(0, 2);
      for (int k = 0; k < 2; k++)
        key[k] = chance(crowd_percent) ? rnd_range(crowd_cluster[g], crowd_cluster[g] + 2) : rnd_range(0, 254);
      // full lists inside one aligned block of four phi values, so the merge compares keys that differ in
      // the low bits alone
      if (clusters_dense) begin
        count = 2;
        for (int k = 0; k < 2; k++)
          key[k] = (crowd_cluster[g] & ~7) + rnd_range(0, 3);
      end
      if (key[1] < key[0]) begin
        temp = key[0];
        key[0] = key[1];
        key[1] = temp;
      end
      for (int k = 0; k < 2; k++) begin
        if (k < count)
          cluster[k] = {8'(key[k]), 4'(rnd())};
        else if (chance(odd_empty_percent))
          cluster[k] = {8'hff, 4'(rnd())};
        else
          cluster[k] = 12'hfff;
      end
      data[0] = {track[0], fields[11:0]};
      data[1] = {track[1], fields[23:12]};
      data[2] = {track[2], cluster[0]};
      data[3] = {track[3], cluster[1]};
    end

    for (int k = 0; k < 4; k++) begin
      bit marker;
      bit bit29;
      marker = (k == 0) && (faults & X_NOMARKER) == 0 && !link_nomarker[i];
      bit29 = (k == 0) ? accept : tag[k-1];
      if (k == 1 && (faults & X_BADTAG) != 0)
        bit29 = !bit29;
      word = finish_word(data[k], marker, bit29, test);
      if ((faults & (1 << k)) != 0)
        word[31] = !word[31];
      record_word[g][i][k] = word;
    end
    record_made[g][i] = 1'b1;
  endfunction

  // link streams
  realtime     rx_phase [LINKS];
  real         drift_amplitude [LINKS];
  real         drift_edges [LINKS];
  real         drift_angle [LINKS];
  real         ramp [LINKS];
  real         ramp_target [LINKS];
  real         ramp_step [LINKS];
  bit          rx_stopped [LINKS];
  bit          link_dead [LINKS];
  int          word_offset [LINKS];
  int          word_offset_next [LINKS];
  int          driven_word [LINKS];
  int          rx_edges [LINKS];
  int          generated_upto [LINKS];
  int          rx_stage [LINKS];

  logic [31:0] sent_word [MAXG][LINKS][4];
  logic [3:0]  sent_mask [MAXG][LINKS];
  bit          sent_in_reset [MAXG][LINKS];
  realtime     word0_time [MAXG][LINKS];

  function automatic logic [31:0] link_word(int i, int w);
    int g;
    if (w < 0)
      return 32'h0;
    g = w / 4;
    if (g >= MAXG) begin
      fail("crossing table exhausted");
      return 32'h0;
    end
    if (!record_made[g][i])
      make_record(g, i);
    if (g > generated_upto[i])
      generated_upto[i] = g;
    return record_word[g][i][w % 4];
  endfunction

  function automatic void drive_link(int i);
    int w;
    if (word_offset_next[i] != word_offset[i])
      word_offset[i] = word_offset_next[i];
    w = rx_edges[i] + word_offset[i];
    driven_word[i] = w;
    if (link_dead[i])
      rx_data[32*i +: 32] = 32'h0;
    else
      rx_data[32*i +: 32] = link_word(i, w);
  endfunction

  function automatic void note_capture(int i);
    int w;
    int g;
    int k;
    w = driven_word[i];
    if (w < 0)
      return;
    g = w / 4;
    k = w % 4;
    if (g >= MAXG)
      return;
    sent_word[g][i][k] = rx_data[32*i +: 32];
    sent_mask[g][i][k] = 1'b1;
    if (!rx_rst_n[i] || rx_stage[i] < 2)
      sent_in_reset[g][i] = 1'b1;
    if (k == 0)
      word0_time[g][i] = $realtime;
  endfunction

  function automatic int link_crossing_now(int i);
    return driven_word[i] / 4;
  endfunction

  for (genvar i = 0; i < LINKS; i++) begin : g_link
    initial begin
      realtime t;
      wait (config_ready);
      #0.1;
      rx_edges[i] = 0;
      drive_link(i);
      forever begin
        t = rx_phase[i] + rx_edges[i] * rx_period + ramp[i]
            + drift_amplitude[i] * $sin(6.2831853 * rx_edges[i] / drift_edges[i] + drift_angle[i]);
        if (t > $realtime)
          #(t - $realtime);
        if (!rx_stopped[i]) begin
          rx_clk[i] = 1'b1;
          note_capture(i);
          if (!rx_rst_n[i])
            rx_stage[i] = 0;
          else if (rx_stage[i] < 2)
            rx_stage[i]++;
        end
        #(rx_period / 2.0);
        rx_clk[i] = 1'b0;
        rx_edges[i]++;
        if (ramp[i] < ramp_target[i])
          ramp[i] = (ramp[i] + ramp_step[i] > ramp_target[i]) ? ramp_target[i] : ramp[i] + ramp_step[i];
        else if (ramp[i] > ramp_target[i])
          ramp[i] = (ramp[i] - ramp_step[i] < ramp_target[i]) ? ramp_target[i] : ramp[i] - ramp_step[i];
        drive_link(i);
      end
    end
  end

  // record contents as sent
  function automatic bit marker_ok(int g, int i);
    return sent_word[g][i][0][28] && !sent_word[g][i][1][28] && !sent_word[g][i][2][28] && !sent_word[g][i][3][28];
  endfunction

  function automatic bit tag_ok(int g, int i);
    return {sent_word[g][i][3][29], sent_word[g][i][2][29], sent_word[g][i][1][29]} == 3'(g);
  endfunction

  function automatic bit parity_ok(int g, int i);
    return !(^sent_word[g][i][0]) && !(^sent_word[g][i][1]) && !(^sent_word[g][i][2]) && !(^sent_word[g][i][3]);
  endfunction

  function automatic bit complete(int g, int i);
    return g >= 0 && g < MAXG && sent_mask[g][i] == 4'hf;
  endfunction

  function automatic bit clean(int g, int i);
    return complete(g, i) && marker_ok(g, i) && tag_ok(g, i) && parity_ok(g, i) && !sent_in_reset[g][i];
  endfunction

  function automatic bit is_test(int g, int i);
    return sent_word[g][i][0][30];
  endfunction

  function automatic bit pattern_ok(int g, int i);
    logic [27:0] first;
    first = sent_word[g][i][0][27:0];
    if ($countones(first) != 1)
      return 1'b0;
    for (int k = 1; k < 4; k++)
      if (sent_word[g][i][k][27:0] != rotate_left(first, k))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit order_ok(int g, int i);
    for (int k = 0; k < 3; k++)
      if (sent_word[g][i][k][27:22] < sent_word[g][i][k+1][27:22])
        return 1'b0;
    return sent_word[g][i][2][11:4] <= sent_word[g][i][3][11:4];
  endfunction

  function automatic bit accept_bit(int g, int i);
    return sent_word[g][i][0][29];
  endfunction

  function automatic int l1_field(int g, int i, int f);
    if (f < 4)
      return int'(sent_word[g][i][0][3*f +: 3]);
    return int'(sent_word[g][i][1][3*(f-4) +: 3]);
  endfunction

  function automatic logic [9:0] contributors(int g, logic [9:0] good);
    logic [9:0] result;
    result = '0;
    for (int i = 0; i < LINKS; i++)
      result[i] = good[i] && !is_test(g, i) && order_ok(g, i);
    return result;
  endfunction

  function automatic logic [63:0] expect_l1(int g, logic [9:0] good);
    logic [63:0] result;
    logic [9:0]  contrib;
    int          sum [8];
    int          count;
    int          accepts;
    int          goods;
    contrib = contributors(g, good);
    count = 0;
    accepts = 0;
    goods = 0;
    for (int f = 0; f < 8; f++)
      sum[f] = 0;
    for (int i = 0; i < LINKS; i++) begin
      if (good[i]) begin
        goods++;
        if (accept_bit(g, i))
          accepts++;
      end
      if (contrib[i]) begin
        count++;
        for (int f = 0; f < 8; f++)
          sum[f] += l1_field(g, i, f);
      end
    end
    result = '0;
    for (int f = 0; f < 8; f++)
      result[7*f +: 7] = 7'(sum[f]);
    result[58:56] = 3'(g);
    result[62:59] = 4'(count);
    result[63] = 2 * accepts > goods;
    return result;
  endfunction

  function automatic logic [255:0] expect_tracks(int g, logic [9:0] contrib);
    logic [15:0]  value [40];
    bit           used [40];
    logic [255:0] result;
    int           best;
    for (int i = 0; i < LINKS; i++)
      for (int k = 0; k < 4; k++) begin
        value[4*i+k] = contrib[i] ? sent_word[g][i][k][27:12] : 16'h0000;
        used[4*i+k] = 1'b0;
      end
    result = '0;
    for (int e = 0; e < 16; e++) begin
      best = -1;
      for (int j = 0; j < 40; j++)
        if (!used[j] && (best < 0 || value[j][15:10] > value[best][15:10]))
          best = j;
      used[best] = 1'b1;
      result[16*e +: 16] = value[best];
    end
    return result;
  endfunction

  function automatic logic [239:0] expect_clusters(int g, logic [9:0] contrib);
    logic [11:0]  value [20];
    bit           used [20];
    logic [239:0] result;
    int           best;
    for (int i = 0; i < LINKS; i++)
      for (int k = 0; k < 2; k++) begin
        value[2*i+k] = contrib[i] ? sent_word[g][i][2+k][11:0] : 12'hfff;
        used[2*i+k] = 1'b0;
      end
    result = '0;
    for (int e = 0; e < 20; e++) begin
      best = -1;
      for (int j = 0; j < 20; j++)
        if (!used[j] && (best < 0 || value[j][11:4] < value[best][11:4]))
          best = j;
      used[best] = 1'b1;
      result[12*e +: 12] = value[best];
    end
    return result;
  endfunction

  // registers as written by commands
  typedef struct {
    int id;
    int value;
    int cycle;
    bit is_reset;
  } register_write_t;

  register_write_t register_log [$];

  function automatic void register_reset(int cycle);
    register_log.push_back('{R_DEPTH, 37, cycle, 1'b1});
    register_log.push_back('{R_OCTANT, 0, cycle, 1'b1});
    register_log.push_back('{R_MASK, 0, cycle, 1'b1});
  endfunction

  function automatic int value_in_effect(int id, int p7);
    for (int j = register_log.size() - 1; j >= 0; j--) begin
      if (register_log[j].id != id)
        continue;
      if (register_log[j].is_reset && register_log[j].cycle <= p7)
        return register_log[j].value;
      if (!register_log[j].is_reset && register_log[j].cycle + CMD_DELAY <= p7)
        return register_log[j].value;
    end
    return (id == R_DEPTH) ? 37 : 0;
  endfunction

  function automatic int value_written(int id, int cycle);
    for (int j = register_log.size() - 1; j >= 0; j--)
      if (register_log[j].id == id && register_log[j].cycle < cycle)
        return register_log[j].value;
    return (id == R_DEPTH) ? 37 : 0;
  endfunction

  // a status record may show the value in effect or the last value written
  function automatic bit register_allowed(int id, int value, int low, int high, int last_p7);
    int from;
    from = (last_p7 >= 0) ? last_p7 - CMD_DELAY : low - 400;
    if (value == value_in_effect(id, from) || value == value_written(id, from))
      return 1'b1;
    foreach (register_log[j])
      if (register_log[j].id == id && register_log[j].cycle >= from && register_log[j].cycle < high
          && register_log[j].value == value)
        return 1'b1;
    return 1'b0;
  endfunction

  // flag and counter events
  typedef struct {
    int kind;
    int link;
    int low;
    int high;
    bit must;
  } event_t;

  event_t events [$];
  int     clear_cycles [$];

  function automatic void add_event(int kind, int link, int low, int high, bit must);
    events.push_back('{kind, link, low, high, must});
  endfunction

  function automatic bit cleared_between(int from, int to);
    foreach (clear_cycles[j])
      if (clear_cycles[j] >= from && clear_cycles[j] < to)
        return 1'b1;
    return 1'b0;
  endfunction

  // a status header written in a cycle of [low, high] must or may show the event
  function automatic void event_range(int kind, int link, int low, int high, output int minimum, output int maximum);
    minimum = 0;
    maximum = 0;
    foreach (events[j]) begin
      if (events[j].kind != kind || events[j].link != link)
        continue;
      if (events[j].must && events[j].high < low && !cleared_between(events[j].low - 1, high))
        minimum++;
      if (events[j].low <= high && !cleared_between(events[j].high + 1, low))
        maximum++;
    end
  endfunction

  // per crossing results
  int          crossing_l1_cycle [MAXG];
  int          crossing_segment [MAXG];
  int          crossing_class [MAXG][LINKS];
  logic [9:0]  crossing_candidate [MAXG][8];
  int          crossing_candidates [MAXG];

  // link intervals: crossings of uncertain state, cycles of a link reset
  typedef struct {
    int link;
    int low;
    int high;
  } interval_t;

  interval_t   maybe_marks [$];
  interval_t   link_downs [$];

  // voter runs, one segment for each stretch of l1 outputs 8 cycles apart
  int segment_count = 0;
  int current_segment = -1;
  int segment_first_g [MAXSEG];
  int segment_first_cycle [MAXSEG];
  int segment_last_cycle [MAXSEG];
  bit segment_offset_known [MAXSEG];
  bit segment_offset_assumed [MAXSEG];
  int segment_offset [MAXSEG];
  int segment_latency [MAXSEG];
  int segment_reset_generation [MAXSEG];
  int last_l1_cycle = -1000;
  int last_g = -1;
  int reset_generation = 0;
  int generation_cycle = -100;
  bit restart_allowed = 1'b0;
  bit overflow_strict = 1'b0;
  int l1_outputs = 0;
  int l1_hold_valid = 0;
  logic [63:0] l1_last;
  bit l2_hold_valid = 0;
  logic [255:0] l2_track_last;
  logic [239:0] l2_cluster_last;

  typedef struct {
    int cycle;
    int g;
  } pending_l2_t;

  pending_l2_t pending_l2 [$];

  function automatic bit maybe_marked(int g, int i);
    foreach (maybe_marks[j])
      if (maybe_marks[j].link == i && g >= maybe_marks[j].low && g <= maybe_marks[j].high)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void link_maybe_begin(int i);
    maybe_marks.push_back('{i, link_crossing_now(i) - 3, NEVER});
  endfunction

  function automatic void link_maybe_end(int i, int recovery);
    for (int j = maybe_marks.size() - 1; j >= 0; j--)
      if (maybe_marks[j].link == i && maybe_marks[j].high == NEVER) begin
        maybe_marks[j].high = link_crossing_now(i) + recovery;
        break;
      end
  endfunction

  function automatic realtime median_word0(int g);
    realtime times [$];
    for (int i = 0; i < LINKS; i++)
      if (word0_time[g][i] >= 0)
        times.push_back(word0_time[g][i]);
    if (times.size() < 3)
      return -1.0;
    times.sort();
    return times[times.size() / 2];
  endfunction

  function automatic int identify_crossing(int cycle, int tag);
    realtime phase0;
    realtime median;
    int      top;
    phase0 = core_t0 + (cycle - L1_LATENCY) * core_period;
    top = 0;
    for (int i = 0; i < LINKS; i++)
      if (generated_upto[i] > top)
        top = generated_upto[i];
    for (int g = top; g >= 0 && g > top - 300; g--) begin
      if (g % 8 != tag)
        continue;
      median = median_word0(g);
      if (median >= 0 && median < phase0)
        return g;
    end
    return -1;
  endfunction

  function automatic bit link_live(int g, int i);
    for (int h = g - 3; h < g; h++)
      if (h < 0 || !clean(h, i) || maybe_marked(h, i))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int classify(int g, int i, int p7, logic [9:0] masked);
    if (masked[i])
      return C_MASKED;
    if (maybe_marked(g, i))
      return C_MAYBE;
    if (value_in_effect(R_MASK, p7 - 8) & (1 << i))
      return C_MAYBE;
    if (!complete(g, i) || sent_in_reset[g][i])
      return C_MAYBE;
    if (!marker_ok(g, i))
      return C_NONE;
    if (prediction_lost[g][i])
      return C_NONE;
    for (int h = g - 2; h < g; h++)
      if (h < 0 || !complete(h, i) || !marker_ok(h, i) || !tag_ok(h, i) || sent_in_reset[h][i])
        return C_MAYBE;
    if (!tag_ok(g, i) || !parity_ok(g, i))
      return C_BAD;
    return C_GOOD;
  endfunction

  // accepts and their copies
  typedef struct {
    int g;
    int segment;
    int p7;
    int depth;
    int count;
    bit must_stale;
    bit may_full;
    bit may_age;
    bit may_restart;
    bit may_flush;
    bit may_core;
    bit resolved;
    bit copied;
    int resolve_cycle;
  } accept_t;

  accept_t accepts [$];
  int      accept_next = 0;
  int      copies_received = 0;

  typedef struct {
    int g;
    int segment;
    int expect_depth;
    int early_depth;
    int late_depth;
    bit first;
  } probe_t;

  probe_t probes [$];

  function automatic int unresolved_accepts();
    int count;
    count = 0;
    for (int j = accept_next; j < accepts.size(); j++)
      if (!accepts[j].resolved && !accepts[j].must_stale && !accepts[j].may_core)
        count++;
    return count;
  endfunction

  function automatic void note_accept(int g, int p7, int count);
    accept_t entry;
    entry.g = g;
    entry.segment = current_segment;
    entry.p7 = p7;
    entry.depth = value_in_effect(R_DEPTH, p7);
    entry.count = (count > 64) ? 64 : count;
    entry.must_stale = entry.depth >= entry.count;
    entry.may_full = unresolved_accepts() >= 4;
    entry.may_age = 1'b0;
    entry.may_restart = 1'b0;
    entry.may_flush = 1'b0;
    entry.may_core = 1'b0;
    entry.resolved = 1'b0;
    entry.copied = 1'b0;
    entry.resolve_cycle = NEVER;
    accepts.push_back(entry);
    if (verbose)
      $display("accept crossing %0d run %0d depth %0d count %0d stale %0d full %0d", g, current_segment, entry.depth,
               entry.count, entry.must_stale, entry.may_full);
  endfunction

  function automatic void mark_unresolved(int reason);
    for (int j = accept_next; j < accepts.size(); j++)
      if (!accepts[j].resolved) begin
        if (reason == 0)
          accepts[j].may_restart = 1'b1;
        if (reason == 1)
          accepts[j].may_flush = 1'b1;
        if (reason == 2)
          accepts[j].may_core = 1'b1;
      end
  endfunction

  function automatic bit drop_possible(int j, int cycle);
    if (cycle - accepts[j].p7 > (56 - accepts[j].depth) * 8 - 24)
      accepts[j].may_age = 1'b1;
    return accepts[j].must_stale || accepts[j].may_full || accepts[j].may_age || accepts[j].may_restart
           || accepts[j].may_flush || accepts[j].may_core;
  endfunction

  function automatic void resolve_dropped(int j, int cycle);
    if (accepts[j].resolved)
      return;
    if (!drop_possible(j, cycle))
      fail($sformatf("accept of crossing %0d (depth %0d, %0d crossings written) was neither copied nor allowed to drop",
                     accepts[j].g, accepts[j].depth, accepts[j].count));
    accepts[j].resolved = 1'b1;
    accepts[j].copied = 1'b0;
    accepts[j].resolve_cycle = cycle;
  endfunction

  // commands
  typedef struct {
    int cycle;
    logic [7:0] data;
  } command_byte_t;

  command_byte_t command_queue [$];
  bit            commands_forced = 1'b0;
  int            parse_opcode = -1;
  logic [7:0]    parse_payload [2];
  int            parse_count = 0;
  int            status_requests [$];
  int            status_request_state [$];
  int            command_bytes_taken = 0;
  int            core_stage = 0;
  bit            core_active = 1'b0;
  int            core_release_cycle = -1;
  int            status_floor_request = NEVER;
  int            status_floor_cycle = -1;

  function automatic void command_taken(logic [7:0] data, int cycle);
    int value;
    command_bytes_taken++;
    if (parse_opcode < 0) begin
      case (data)
        8'h10, 8'h11: begin
          parse_opcode = data;
          parse_count = 0;
        end
        8'h12: begin
          parse_opcode = data;
          parse_count = 0;
        end
        8'h20: clear_cycles.push_back(cycle);
        8'h21: begin
          status_requests.push_back(cycle);
          status_request_state.push_back(0);
        end
        default: add_event(EV_COMMAND, 0, cycle, cycle + 3, 1'b1);
      endcase
      return;
    end
    parse_payload[parse_count] = data;
    parse_count++;
    if (parse_opcode == 8'h10) begin
      if (data > 40)
        add_event(EV_COMMAND, 0, cycle, cycle + 3, 1'b1);
      else
        register_log.push_back('{R_DEPTH, int'(data), cycle, 1'b0});
      parse_opcode = -1;
    end else if (parse_opcode == 8'h11) begin
      if (data[7:3] != 0)
        add_event(EV_COMMAND, 0, cycle, cycle + 3, 1'b1);
      else
        register_log.push_back('{R_OCTANT, int'(data[2:0]), cycle, 1'b0});
      parse_opcode = -1;
    end else if (parse_opcode == 8'h12 && parse_count == 2) begin
      if (data[7:2] != 0)
        add_event(EV_COMMAND, 0, cycle, cycle + 3, 1'b1);
      else begin
        value = {data[1:0], parse_payload[0]};
        register_log.push_back('{R_MASK, value, cycle, 1'b0});
      end
      parse_opcode = -1;
    end
  endfunction

  // core edge: reset synchronizer model and command sampling
  always @(posedge core_clk) begin
    core_active = core_rst_n && core_stage >= 2;
    if (!core_rst_n) begin
      core_stage = 0;
      parse_opcode = -1;
    end else if (core_stage < 2) begin
      core_stage++;
      if (core_stage == 2)
        core_release_cycle = core_cycle;
    end
    if (core_active && cmd_valid)
      command_taken(cmd_data, core_cycle - 1);
  end

  function automatic void drive_command(int cycle);
    if (commands_forced)
      return;
    if (command_queue.size() > 0 && command_queue[0].cycle <= cycle) begin
      cmd_valid = 1'b1;
      cmd_data = command_queue[0].data;
      void'(command_queue.pop_front());
    end else begin
      cmd_valid = 1'b0;
      cmd_data = 8'(rnd());
    end
  endfunction

  // l1 output
  function automatic void open_segment(int g, int cycle);
    int s;
    if (segment_count >= MAXSEG) begin
      fail("too many voter runs");
      return;
    end
    s = segment_count;
    segment_count++;
    current_segment = s;
    segment_first_g[s] = g;
    segment_first_cycle[s] = cycle;
    segment_last_cycle[s] = cycle;
    segment_latency[s] = -1;
    segment_reset_generation[s] = reset_generation;
    segment_offset_known[s] = 1'b0;
    segment_offset_assumed[s] = 1'b0;
    if (s == 0 || segment_reset_generation[s-1] != reset_generation) begin
      // crossing counter cleared by the core reset, its low bits set to the first tag
      segment_offset_known[s] = 1'b1;
      segment_offset_assumed[s] = 1'b1;
      segment_offset[s] = (g % 8) - g;
    end
  endfunction

  // a guess at the cause of an l1 mismatch: one link left out, or one link's record from another crossing
  function automatic string explain_l1(int g, logic [9:0] good, logic [63:0] data);
    logic [63:0] shifted;
    for (int i = 0; i < LINKS; i++) begin
      logic [9:0] fewer;
      fewer = good;
      fewer[i] = 1'b0;
      if (good[i] && expect_l1(g, fewer) == data)
        return $sformatf("; matches with link %0d left out", i);
    end
    for (int i = 0; i < LINKS; i++)
      for (int d = -3; d <= 3; d++) begin
        int h;
        logic [31:0] keep [4];
        h = g + d;
        if (d == 0 || h < 0 || h >= MAXG || !complete(h, i))
          continue;
        for (int k = 0; k < 4; k++) begin
          keep[k] = sent_word[g][i][k];
          sent_word[g][i][k] = sent_word[h][i][k];
        end
        shifted = expect_l1(g, good | (10'd1 << i));
        for (int k = 0; k < 4; k++)
          sent_word[g][i][k] = keep[k];
        if (shifted[62:0] == data[62:0])
          return $sformatf("; matches with link %0d delivering crossing %0d", i, h);
      end
    return "";
  endfunction

  function automatic void handle_l1(int cycle, logic [63:0] data);
    int         tag;
    int         g;
    int         p7;
    int         count;
    int         maybe [$];
    int         match_count;
    logic [9:0] masked;
    logic [9:0] good_base;
    logic [9:0] good;
    logic [9:0] all_good;
    logic [9:0] any_good;
    logic [63:0] expected;
    bit         new_segment;
    bit         vote;
    realtime    phase0_time;

    tag = data[58:56];
    l1_outputs++;
    new_segment = current_segment < 0 || cycle - last_l1_cycle != 8
                  || segment_reset_generation[current_segment] != reset_generation;
    if (new_segment) begin
      g = identify_crossing(cycle, tag);
      if (g < 0) begin
        fail($sformatf("l1 output with tag %0d match_count no crossing sent", tag));
        return;
      end
      if (current_segment >= 0 && segment_reset_generation[current_segment] == reset_generation) begin
        if (!restart_allowed)
          fail($sformatf("framing restarted (l1 outputs at cycles %0d and %0d) without a cause", last_l1_cycle, cycle));
        if (g <= last_g)
          fail($sformatf("crossing %0d framed again after crossing %0d", g, last_g));
        mark_unresolved(0);
      end
      open_segment(g, cycle);
    end else begin
      g = last_g + 1;
      if (tag != g % 8)
        fail($sformatf("l1 tag %0d, expected %0d for the next crossing of the run", tag, g % 8));
    end
    last_g = g;
    last_l1_cycle = cycle;
    segment_last_cycle[current_segment] = cycle;
    count = g - segment_first_g[current_segment] + 1;
    p7 = cycle - L1_LATENCY + 7;
    crossing_l1_cycle[g] = cycle;
    crossing_segment[g] = current_segment;
    masked = 10'(value_in_effect(R_MASK, p7));

    // expected state of each link
    good_base = '0;
    for (int i = 0; i < LINKS; i++) begin
      crossing_class[g][i] = classify(g, i, p7, masked);
      if (crossing_class[g][i] == C_GOOD)
        good_base[i] = 1'b1;
      if (crossing_class[g][i] == C_MAYBE && clean(g, i))
        maybe.push_back(i);
    end
    if (maybe.size() > 7) begin
      fail($sformatf("too many links in an uncertain state at crossing %0d", g));
      return;
    end

    // every subset of the uncertain links
    match_count = 0;
    all_good = '1;
    any_good = '0;
    for (int subset = 0; subset < (1 << maybe.size()); subset++) begin
      good = good_base;
      foreach (maybe[j])
        if (subset & (1 << j))
          good[maybe[j]] = 1'b1;
      if (expect_l1(g, good) == data) begin
        if (match_count < 8)
          crossing_candidate[g][match_count] = good;
        match_count++;
        all_good = all_good & good;
        any_good = any_good | good;
      end
    end
    crossing_candidates[g] = (match_count > 8) ? 8 : match_count;
    if (match_count == 0) begin
      expected = expect_l1(g, good_base);
      fail($sformatf("l1 of crossing %0d: expected %h (good links %b, uncertain %0d), seen %h%s",
                     g, expected, good_base, maybe.size(), data, explain_l1(g, good_base, data)));
      crossing_candidates[g] = 1;
      crossing_candidate[g][0] = good_base;
      all_good = good_base;
      any_good = good_base;
    end
    pending_l2.push_back('{cycle + L2_LATENCY - L1_LATENCY, g});

    // model vectors
    if (in_vectors(g) || vector_next >= 0)
      check_vector_l1(g, data);

    // the drive side bounds the first aligned word
    phase0_time = core_t0 + (cycle - L1_LATENCY) * core_period;
    for (int i = 0; i < LINKS; i++) begin
      if (!all_good[i] || word0_time[g][i] < 0)
        continue;
      if (word0_time[g][i] + rx_period + core_period > phase0_time)
        fail($sformatf("crossing %0d: l1 at cycle %0d implies word 0 of link %0d used %.1f ns after it reached the pins",
                       g, cycle, i, phase0_time - word0_time[g][i]));
      if (phase0_time - word0_time[g][i] > (FIFO_DEPTH + 4) * rx_period)
        fail($sformatf("crossing %0d: l1 at cycle %0d implies word 0 of link %0d held %.1f ns, beyond the storage",
                       g, cycle, i, phase0_time - word0_time[g][i]));
    end

    if (verbose) begin
      string line;
      line = "";
      for (int i = 0; i < LINKS; i++)
        line = {line, $sformatf(" %0.1f", word0_time[g][i] < 0 ? -1.0 : (phase0_time - word0_time[g][i]) / core_period)};
      $display("l1 crossing %0d cycle %0d good %b candidates %0d, cycles from word 0 at the pins:%s", g, cycle,
               crossing_candidate[g][0], crossing_candidates[g], line);
    end

    // flags
    vote = data[63];
    for (int i = 0; i < LINKS; i++) begin
      int low;
      int high;
      int class_now;
      bit must;
      low = cycle - L1_LATENCY;
      high = p7 + 8;
      class_now = crossing_class[g][i];
      if (class_now == C_MASKED)
        continue;
      if (class_now == C_GOOD || (class_now == C_MAYBE && all_good[i])) begin
        must = class_now == C_GOOD || all_good[i];
        if (is_test(g, i) && !pattern_ok(g, i))
          add_event(FL_PATTERN, i, low, high, must);
        if (!is_test(g, i) && !order_ok(g, i))
          add_event(FL_ORDER, i, low, high, must);
        if (accept_bit(g, i) != vote)
          add_event(FL_ACCEPT, i, low, high, must);
      end else if (class_now == C_BAD) begin
        if (!parity_ok(g, i))
          add_event(FL_PARITY, i, low, high, 1'b1);
        if (is_test(g, i) && !pattern_ok(g, i))
          add_event(FL_PATTERN, i, low, high, 1'b0);
        add_event(FL_SYNC, i, low, high, link_live(g, i));
      end else if (class_now == C_NONE) begin
        add_event(FL_SYNC, i, low, high, link_live(g, i));
      end else begin
        if (any_good[i]) begin
          if (is_test(g, i) && !pattern_ok(g, i))
            add_event(FL_PATTERN, i, low, high, 1'b0);
          if (!is_test(g, i) && !order_ok(g, i))
            add_event(FL_ORDER, i, low, high, 1'b0);
          if (accept_bit(g, i) != vote)
            add_event(FL_ACCEPT, i, low, high, 1'b0);
        end
        if (complete(g, i) && !parity_ok(g, i))
          add_event(FL_PARITY, i, low, high, 1'b0);
        if (complete(g, i) && is_test(g, i) && !pattern_ok(g, i))
          add_event(FL_PATTERN, i, low, high, 1'b0);
        add_event(FL_SYNC, i, low - 40, high, 1'b0);
        add_event(FL_TIMEOUT, i, low - 60, high + 40, 1'b0);
        if (!overflow_strict)
          add_event(FL_OVERFLOW, i, low - 60, high + 40, 1'b0);
      end
    end

    if (vote)
      note_accept(g, p7, count);
  endfunction

  function automatic void handle_l2(int cycle);
    pending_l2_t expected;
    logic [9:0]  contrib;
    bit          found;
    if (pending_l2.size() == 0 || pending_l2[0].cycle != cycle) begin
      fail("l2_valid without an l1 output 20 cycles earlier");
      return;
    end
    expected = pending_l2.pop_front();
    found = 1'b0;
    for (int j = 0; j < crossing_candidates[expected.g]; j++) begin
      contrib = contributors(expected.g, crossing_candidate[expected.g][j]);
      if (expect_tracks(expected.g, contrib) == l2_track && expect_clusters(expected.g, contrib) == l2_cluster)
        found = 1'b1;
    end
    if (!found) begin
      contrib = contributors(expected.g, crossing_candidate[expected.g][0]);
      fail($sformatf("l2 of crossing %0d: expected track %h cluster %h, seen track %h cluster %h",
                     expected.g, expect_tracks(expected.g, contrib), expect_clusters(expected.g, contrib),
                     l2_track, l2_cluster));
    end
    if (in_vectors(expected.g) || vector_next >= 0)
      check_vector_l2(expected.g);
  endfunction

  // model vectors, matched in order from the first l1 output found in them
  function automatic void check_vector_l1(int g, logic [63:0] data);
    if (vector_count == 0)
      return;
    if (vector_next < 0) begin
      for (int k = 0; k < vector_count; k++)
        if (vector_l1[k] == data) begin
          vector_next = k;
          if (k != g - vector_base)
            note($sformatf("first model l1 word %0d matched crossing %0d of the vectors", k, g - vector_base));
          break;
        end
      if (vector_next < 0)
        return;
    end
    if (vector_next >= vector_count)
      return;
    if (vector_l1[vector_next] != data)
      fail($sformatf("vector l1 %0d: expected %h, seen %h", vector_next, vector_l1[vector_next], data));
    else
      vector_matched++;
    vector_l2_pending.push_back(vector_next);
    vector_next++;
  endfunction

  function automatic void check_vector_l2(int g);
    int k;
    if (vector_l2_pending.size() == 0)
      return;
    k = vector_l2_pending.pop_front();
    if (vector_track[k] != l2_track || vector_cluster[k] != l2_cluster)
      fail($sformatf("vector l2 %0d: expected track %h cluster %h, seen track %h cluster %h",
                     k, vector_track[k], vector_cluster[k], l2_track, l2_cluster));
    else
      vector_l2_matched++;
  endfunction

  // core side monitor, outputs sampled in the middle of the cycle
  bit framing_expected = 1'b0;
  int framing_gap_limit = 9;

  always @(negedge core_clk) begin
    if (config_ready && core_cycle >= 0)
      core_monitor(core_cycle);
  end

  function automatic void core_monitor(int cycle);
    check_reset_outputs(cycle);
    if (core_rst_n && core_stage >= 2) begin
      if (l1_valid) begin
        handle_l1(cycle, l1_data);
        l1_last = l1_data;
        l1_hold_valid = 1;
      end else if (l1_hold_valid != 0 && l1_data != l1_last) begin
        fail($sformatf("l1_data changed without l1_valid: %h to %h", l1_last, l1_data));
        l1_last = l1_data;
      end
      if (l2_valid) begin
        handle_l2(cycle);
        l2_track_last = l2_track;
        l2_cluster_last = l2_cluster;
        l2_hold_valid = 1'b1;
      end else if (l2_hold_valid && (l2_track != l2_track_last || l2_cluster != l2_cluster_last)) begin
        fail("l2_track or l2_cluster changed without l2_valid");
        l2_track_last = l2_track;
        l2_cluster_last = l2_cluster;
      end
      while (pending_l2.size() > 0 && pending_l2[0].cycle < cycle) begin
        fail($sformatf("no l2_valid for crossing %0d at cycle %0d", pending_l2[0].g, pending_l2[0].cycle));
        void'(pending_l2.pop_front());
      end
      if (framing_expected && !restart_allowed && current_segment >= 0 && cycle - last_l1_cycle == framing_gap_limit
          && segment_reset_generation[current_segment] == reset_generation)
        fail($sformatf("framing lost after crossing %0d without a cause", last_g));
    end
    drive_command(cycle);
    process_records(cycle, 0);
  endfunction

  function automatic void check_reset_outputs(int cycle);
    if (!core_rst_n || core_stage < 2) begin
      if (l1_valid === 1'b1 || l2_valid === 1'b1)
        fail("l1_valid or l2_valid high while the core is in reset");
      l1_hold_valid = 0;
      l2_hold_valid = 1'b0;
      pending_l2.delete();
      vector_l2_pending.delete();
    end
  endfunction

  // readout side
  int          ro_mode = RO_RANDOM;
  int          ro_ready_percent = 90;
  int          ro_stage = 0;
  bit          ro_pending = 1'b0;
  logic [31:0] ro_pending_word;
  bit          ro_was_waiting = 1'b0;
  logic [31:0] ro_waiting_word;
  int          ro_quiet_until = -1;
  logic [31:0] record_buffer [$];
  int          record_need = 0;
  int          record_start_cycle = 0;
  int          record_generation = 0;
  int          ro_idle_cycles = 0;
  int          ro_words = 0;

  typedef struct {
    int kind;
    int arrival;
    int generation;
    logic [31:0] words [41];
  } ro_record_t;

  ro_record_t records_waiting [$];
  int         status_received = 0;

  always @(negedge ro_clk) begin
    if (config_ready)
      readout_monitor();
  end

  function automatic void readout_monitor();
    bit next_ready;
    if (!ro_rst_n || ro_stage < 2 || ro_quiet_until > 0) begin
      if (ro_valid === 1'b1)
        fail("ro_valid high while the readout side is in reset or before its flush handshake");
    end
    if (ro_was_waiting && ro_rst_n && ro_stage >= 2) begin
      if (ro_valid !== 1'b1 || ro_data !== ro_waiting_word)
        fail($sformatf("ro_data or ro_valid changed while ro_ready was low: %h to %h (valid %b)",
                       ro_waiting_word, ro_data, ro_valid));
    end
    case (ro_mode)
      RO_ALWAYS: next_ready = 1'b1;
      RO_HOLD: next_ready = 1'b0;
      default: next_ready = chance(ro_ready_percent);
    endcase
    ro_ready = next_ready;
    ro_pending = ro_valid === 1'b1 && next_ready;
    ro_pending_word = ro_data;
    ro_was_waiting = ro_valid === 1'b1 && !next_ready;
    ro_waiting_word = ro_data;
    if (ro_valid === 1'b1)
      ro_idle_cycles = 0;
    else
      ro_idle_cycles++;
  endfunction

  always @(posedge ro_clk) begin
    bit active;
    active = ro_rst_n && ro_stage >= 2;
    if (!ro_rst_n)
      ro_stage = 0;
    else if (ro_stage < 2)
      ro_stage++;
    else if (ro_quiet_until > 0)
      ro_quiet_until--;
    if (active && ro_pending)
      readout_word(ro_pending_word);
    ro_pending = 1'b0;
    if (!active)
      ro_was_waiting = 1'b0;
  end

  function automatic void readout_word(logic [31:0] word);
    ro_record_t entry;
    ro_words++;
    if (record_buffer.size() == 0) begin
      record_start_cycle = cycle_of_time($realtime);
      // a record may start while the core reset crosses into the readout domain
      record_generation = (cycle_of_time($realtime) - generation_cycle < 16) ? reset_generation - 1 : reset_generation;
      if (word[31:28] == 4'ha)
        record_need = 41;
      else if (word[31:28] == 4'h5)
        record_need = 5;
      else begin
        fail($sformatf("readout word %h where a record header was expected", word));
        return;
      end
    end
    record_buffer.push_back(word);
    if (record_buffer.size() == record_need) begin
      entry.kind = record_need;
      entry.arrival = record_start_cycle;
      entry.generation = record_generation;
      for (int k = 0; k < 41; k++)
        entry.words[k] = (k < record_need) ? record_buffer[k] : 32'h0;
      records_waiting.push_back(entry);
      record_buffer.delete();
    end
  endfunction

  // records are checked once the core side has run well past their arrival
  function automatic void process_records(int cycle, bit all);
    ro_record_t entry;
    while (records_waiting.size() > 0 && (all || cycle > records_waiting[0].arrival + 100)) begin
      entry = records_waiting.pop_front();
      if (entry.kind == 41)
        check_copy(entry);
      else
        check_status(entry);
    end
  endfunction

  function automatic int crossing_number(int s, int g);
    return (g + segment_offset[s]) & 12'hfff;
  endfunction

  function automatic void check_copy(ro_record_t entry);
    logic [31:0] header;
    int          number;
    int          depth;
    int          octant;
    int          found;
    int          target;
    int          s;
    int          class_now;
    logic [9:0]  all_good;
    logic [9:0]  any_good;
    bit          prefix_ok;
    header = entry.words[0];
    number = header[11:0];
    depth = header[24:19];
    octant = header[27:25];
    copies_received++;
    if (header[18:12] != 0)
      fail($sformatf("copy header %h has bits 18:12 set", header));

    // the oldest pending accept with this crossing number
    // where the run's counter offset is not known yet, the tag, the depth and the stale rule pick the accept
    found = -1;
    for (int pass = 0; pass < 2 && found < 0; pass++)
      for (int j = accept_next; j < accepts.size(); j++) begin
        if (accepts[j].resolved)
          continue;
        s = accepts[j].segment;
        if (segment_reset_generation[s] != entry.generation)
          continue;
        if (segment_offset_known[s] ? crossing_number(s, accepts[j].g) == number
            : accepts[j].g % 8 == number % 8 && (pass == 1 || (!accepts[j].must_stale && accepts[j].depth == depth))) begin
          found = j;
          break;
        end
      end
    if (found < 0) begin
      fail($sformatf("copy record for crossing number %0d (header %h) match_count no pending accept", number, header));
      return;
    end
    s = accepts[found].segment;
    if (verbose)
      $display("copy header %h matched accept %0d of crossing %0d run %0d", header, found, accepts[found].g, s);
    if (!segment_offset_known[s]) begin
      segment_offset_known[s] = 1'b1;
      segment_offset[s] = number - accepts[found].g;
    end
    for (int j = accept_next; j < found; j++)
      resolve_dropped(j, entry.arrival);
    accepts[found].resolved = 1'b1;
    accepts[found].copied = 1'b1;
    accepts[found].resolve_cycle = entry.arrival;
    while (accept_next < accepts.size() && accepts[accept_next].resolved)
      accept_next++;

    if (accepts[found].must_stale)
      fail($sformatf("copy made for the accept of crossing %0d with depth %0d and only %0d crossings written",
                     accepts[found].g, accepts[found].depth, accepts[found].count));
    check_probe(accepts[found].g, s, depth);
    if (depth != accepts[found].depth)
      fail($sformatf("copy header depth %0d for the accept of crossing %0d, depth in effect at its phase 7 was %0d",
                     depth, accepts[found].g, accepts[found].depth));
    if (!register_allowed(R_OCTANT, octant, accepts[found].p7, entry.arrival, accepts[found].p7))
      fail($sformatf("copy header octant %0d for crossing %0d not a value in effect", octant, accepts[found].g));

    // copied crossing
    target = accepts[found].g - depth;
    if (target < 0 || crossing_l1_cycle[target] < 0 || crossing_segment[target] != s) begin
      fail($sformatf("copy of crossing %0d (accept %0d, depth %0d) is not a crossing framed in the same voter run",
                     target, accepts[found].g, depth));
      return;
    end
    all_good = '1;
    any_good = '0;
    for (int j = 0; j < crossing_candidates[target]; j++) begin
      all_good = all_good & crossing_candidate[target][j];
      any_good = any_good | crossing_candidate[target][j];
    end
    for (int i = 0; i < LINKS; i++) begin
      logic [31:0] seen [4];
      logic [31:0] raw [4];
      for (int k = 0; k < 4; k++) begin
        seen[k] = entry.words[1 + 4 * i + k];
        raw[k] = sent_mask[target][i][k] ? sent_word[target][i][k] : 32'hx;
      end
      class_now = crossing_class[target][i];
      if (class_now == C_GOOD || class_now == C_BAD || (class_now == C_MAYBE && all_good[i])) begin
        for (int k = 0; k < 4; k++)
          if (seen[k] !== raw[k])
            fail($sformatf("copy of crossing %0d link %0d word %0d: expected %h, seen %h", target, i, k, raw[k], seen[k]));
      end else if (class_now == C_NONE || class_now == C_MASKED) begin
        for (int k = 0; k < 4; k++)
          if (seen[k] !== 32'h0)
            fail($sformatf("copy of crossing %0d link %0d word %0d: link not aligned or masked, expected 0, seen %h",
                           target, i, k, seen[k]));
      end else begin
        prefix_ok = 1'b0;
        for (int p = 0; p <= 4; p++) begin
          bit this_ok;
          this_ok = 1'b1;
          for (int k = 0; k < 4; k++)
            if (k < p ? seen[k] !== raw[k] : seen[k] !== 32'h0)
              this_ok = 1'b0;
          if (this_ok)
            prefix_ok = 1'b1;
        end
        if (!prefix_ok)
          fail($sformatf("copy of crossing %0d link %0d: words %h %h %h %h are not a delivered prefix of %h %h %h %h",
                         target, i, seen[0], seen[1], seen[2], seen[3], raw[0], raw[1], raw[2], raw[3]));
      end
    end
  endfunction

  // phase probe: SET_DEPTH on the last cycle that reaches one crossing's phase 7 and the first that misses the next
  function automatic void check_probe(int g, int s, int depth);
    foreach (probes[j]) begin
      if (probes[j].g != g || probes[j].segment != s)
        continue;
      if (depth == probes[j].expect_depth) begin
        if (segment_latency[s] < 0)
          segment_latency[s] = L1_LATENCY;
      end else if (probes[j].first && depth == probes[j].early_depth) begin
        segment_latency[s] = L1_LATENCY + 1;
        fail($sformatf("phase probe: SET_DEPTH two cycles before the phase 7 implied by l1_valid missed crossing %0d, %s",
                       g, "so the L1 latency exceeds 12 or the command acts later than specified"));
      end else if (!probes[j].first && depth == probes[j].late_depth) begin
        segment_latency[s] = L1_LATENCY - 1;
        fail($sformatf("phase probe: SET_DEPTH one cycle before the phase 7 implied by l1_valid reached crossing %0d, %s",
                       g, "so the L1 latency is below 12 or the command acts earlier than specified"));
      end
      probes.delete(j);
      return;
    end
  endfunction

  // status records
  int last_status_low = -1;
  bit final_status = 1'b0;
  int final_from = NEVER;
  int status_header_g = -1;
  bit status_history_full = 1'b0;
  logic [9:0] status_parity;
  logic [31:0] last_status [5];

  // history count: crossings framed since the voter's last start, saturating at 64
  localparam int HISTORY_CROSSINGS = 64;
  int core_reset_cycles [$];

  // A framed crossing is counted in its cycle 8, the cycle of its record on the record bus, and shows from
  // cycle 9. A restart clears the count within about a crossing after the last framed one.
  function automatic void history_count(int t, output int minimum, output int maximum);
    int s;
    int first_p7;
    int last_p7;
    int written;
    bit ended;
    minimum = 0;
    maximum = 0;
    s = -1;
    for (int j = 0; j < segment_count; j++)
      if (segment_first_cycle[j] - L1_LATENCY + 9 <= t)
        s = j;
    if (s < 0)
      return;
    first_p7 = segment_first_cycle[s] - L1_LATENCY + 7;
    last_p7 = segment_last_cycle[s] - L1_LATENCY + 7;
    foreach (core_reset_cycles[j])
      if (core_reset_cycles[j] >= first_p7 && core_reset_cycles[j] + 1 < t)
        return;
    ended = s != current_segment || core_cycle > segment_last_cycle[s] + 8;
    if (ended && t > last_p7 + 2)
      written = (last_p7 - first_p7) / 8 + 1;
    else
      written = (t - 2 - first_p7) / 8 + 1;
    if (written > HISTORY_CROSSINGS)
      written = HISTORY_CROSSINGS;
    minimum = written;
    maximum = written;
    if (ended && t > last_p7 + 2)
      minimum = 0;
    if (ended && t > last_p7 + 18)
      maximum = 0;
  endfunction

  function automatic void check_history_full(bit seen, int low, int high);
    int minimum;
    int maximum;
    int lowest;
    int highest;
    lowest = HISTORY_CROSSINGS;
    highest = 0;
    for (int t = low; t <= high; t++) begin
      history_count(t, minimum, maximum);
      if (minimum < lowest)
        lowest = minimum;
      if (maximum > highest)
        highest = maximum;
    end
    status_history_full = seen;
    if (seen && highest < HISTORY_CROSSINGS)
      fail($sformatf("status history full is 1, header in cycles %0d to %0d with %0d to %0d crossings written",
                     low, high, lowest, highest));
    if (!seen && lowest >= HISTORY_CROSSINGS)
      fail($sformatf("status history full is 0, header in cycles %0d to %0d with 64 crossings written", low, high));
  endfunction

  function automatic int last_p7_before(int cycle);
    int best;
    best = -1;
    for (int s = 0; s < segment_count; s++) begin
      int first_p7;
      int last_p7;
      first_p7 = segment_first_cycle[s] - 5;
      last_p7 = segment_last_cycle[s] - 5;
      if (first_p7 <= cycle) begin
        int p7;
        p7 = (last_p7 <= cycle) ? last_p7 : first_p7 + 8 * ((cycle - first_p7) / 8);
        if (p7 > best)
          best = p7;
      end
    end
    return best;
  endfunction

  function automatic int segment_covering(int low, int high);
    for (int s = 0; s < segment_count; s++)
      if (segment_first_cycle[s] - L1_LATENCY + 16 <= low && segment_last_cycle[s] - L1_LATENCY - 16 >= high)
        return s;
    return -1;
  endfunction

  function automatic void check_flag_field(string name, int kind, logic [9:0] seen, int low, int high);
    int minimum;
    int maximum;
    for (int i = 0; i < LINKS; i++) begin
      event_range(kind, i, low, high, minimum, maximum);
      if (minimum > 0 && !seen[i])
        fail($sformatf("status %s flag of link %0d is 0, an event before the header sets it", name, i));
      if (maximum == 0 && seen[i])
        fail($sformatf("status %s flag of link %0d is 1 with no event since the last clear", name, i));
    end
  endfunction

  function automatic void check_counter(string name, int kind, int seen, int low, int high);
    int minimum;
    int maximum;
    event_range(kind, 0, low, high, minimum, maximum);
    if (minimum > 255)
      minimum = 255;
    if (maximum > 255)
      maximum = 255;
    if (seen < minimum || seen > maximum)
      fail($sformatf("status %s counter %0d, expected %0d to %0d", name, seen, minimum, maximum));
  endfunction

  function automatic void check_drops(int full, int stale, int low, int high);
    int total_min;
    int total_max;
    int stale_min;
    int stale_max;
    int full_max;
    total_min = 0;
    total_max = 0;
    stale_min = 0;
    stale_max = 0;
    full_max = 0;
    for (int j = 0; j < accepts.size(); j++) begin
      int  drop_high;
      bit  may_drop;
      bit  must_drop;
      bit  counted_after;
      if (accepts[j].p7 > high)
        continue;
      if (accepts[j].resolved && accepts[j].copied)
        continue;
      drop_high = accepts[j].resolved ? accepts[j].resolve_cycle : high;
      may_drop = drop_possible(j, drop_high);
      must_drop = accepts[j].resolved && !accepts[j].may_flush && !accepts[j].may_core;
      counted_after = !cleared_between(accepts[j].p7 - 1, high);
      if (must_drop && counted_after && accepts[j].p7 + 8 < low && drop_high < low)
        total_min++;
      if (accepts[j].must_stale && counted_after && accepts[j].p7 + 8 < low)
        stale_min++;
      if (may_drop && !cleared_between(drop_high + 1, low)) begin
        total_max++;
        if (accepts[j].must_stale || accepts[j].may_age || accepts[j].may_restart)
          stale_max++;
        if (accepts[j].may_full)
          full_max++;
      end
    end
    if (total_min > 255)
      total_min = 255;
    if (stale_min > 255)
      stale_min = 255;
    if (stale_max > 255)
      stale_max = 255;
    if (full_max > 255)
      full_max = 255;
    if (full + stale < total_min || full + stale > total_max)
      fail($sformatf("status drop counters full %0d stale %0d, expected %0d to %0d dropped accepts in total",
                     full, stale, total_min, total_max));
    if (stale < stale_min || stale > stale_max)
      fail($sformatf("status dropped_stale %0d, expected %0d to %0d", stale, stale_min, stale_max));
    if (full > full_max)
      fail($sformatf("status dropped_full %0d, at most %0d accepts met a full queue", full, full_max));
  endfunction


  function automatic void check_status(ro_record_t entry);
    int low;
    int high;
    int request;
    int s;
    int number;
    int last_p7;
    int header_p0;
    logic [31:0] w [5];
    for (int k = 0; k < 5; k++)
      w[k] = entry.words[k];
    status_received++;
    status_header_g = -1;
    status_parity = w[1][9:0];
    header_p0 = -1;

    // the oldest request not yet answered
    request = -1;
    foreach (status_requests[j])
      if (status_request_state[j] != 1 && status_requests[j] < entry.arrival) begin
        request = j;
        break;
      end
    if (request < 0) begin
      fail($sformatf("status record %h without a STATUS_REQUEST", w[0]));
      return;
    end
    low = status_requests[request] + 1;
    if (low <= last_status_low)
      low = last_status_low + 1;
    if (status_requests[request] >= status_floor_request && low < status_floor_cycle)
      low = status_floor_cycle;
    high = entry.arrival;
    last_status_low = low;
    status_request_state[request] = 1;
    foreach (status_requests[j])
      if (status_request_state[j] == 0 && status_requests[j] < high)
        status_request_state[j] = 2;

    if (final_status && status_requests[request] >= final_from) begin
      for (int j = accept_next; j < accepts.size(); j++)
        if (!accepts[j].resolved && accepts[j].p7 < final_from)
          resolve_dropped(j, low);
      while (accept_next < accepts.size() && accepts[accept_next].resolved)
        accept_next++;
    end

    // header
    last_p7 = last_p7_before(low);
    if (w[0][31:28] != 4'h5 || w[0][18:12] != 0)
      fail($sformatf("status header %h malformed", w[0]));
    if (!register_allowed(R_OCTANT, w[0][27:25], low, high, last_p7))
      fail($sformatf("status header octant %0d not a value in effect", w[0][27:25]));
    if (!register_allowed(R_DEPTH, w[0][24:19], low, high, last_p7))
      fail($sformatf("status header depth %0d not a value in effect (last written %0d)",
                     w[0][24:19], value_written(R_DEPTH, high)));
    number = w[0][11:0];
    s = segment_covering(low, high);
    if (s >= 0) begin
      int first;
      int last;
      bit ok;
      first = segment_first_g[s] + (low - (segment_first_cycle[s] - L1_LATENCY)) / 8 - 1;
      last = segment_first_g[s] + (high - (segment_first_cycle[s] - L1_LATENCY)) / 8 + 1;
      if (!segment_offset_known[s] && last - first < 8)
        for (int g = first; g <= last; g++)
          if (g % 8 == number % 8) begin
            segment_offset_known[s] = 1'b1;
            segment_offset[s] = number - g;
          end
      ok = 1'b0;
      for (int g = first; g <= last; g++)
        if (segment_offset_known[s] ? crossing_number(s, g) == number : g % 8 == number % 8)
          ok = 1'b1;
      if (!ok)
        fail($sformatf("status header crossing counter %0d, expected one of crossings %0d to %0d%s", number,
                       segment_offset_known[s] ? crossing_number(s, first) : first,
                       segment_offset_known[s] ? crossing_number(s, last) : last,
                       segment_offset_assumed[s] ? " (counter cleared by the core reset)" : ""));
      if (!w[3][31])
        fail("status voter running bit 0 while crossings are framed");

      // the counter places the header within a crossing or so
      if (ok && segment_offset_known[s])
        for (int g = first; g <= last; g++)
          if (crossing_number(s, g) == number) begin
            int phase0;
            phase0 = crossing_l1_cycle[g] >= 0 ? crossing_l1_cycle[g] - L1_LATENCY
                     : segment_first_cycle[s] - L1_LATENCY + 8 * (g - segment_first_g[s]);
            status_header_g = g;
            header_p0 = phase0;
            if (phase0 + 17 < low || phase0 - 9 > high)
              fail($sformatf("status header crossing counter %0d lies outside cycles %0d to %0d of its request",
                             number, low, high));
            else begin
              if (low < phase0 - 9)
                low = phase0 - 9;
              if (high > phase0 + 17)
                high = phase0 + 17;
            end
          end
    end

    // flags
    check_flag_field("parity", FL_PARITY, w[1][9:0], low, high);
    check_flag_field("timeout", FL_TIMEOUT, w[1][19:10], low, high);
    check_flag_field("sync", FL_SYNC, w[1][29:20], low, high);
    check_flag_field("pattern", FL_PATTERN, w[2][9:0], low, high);
    check_flag_field("overflow", FL_OVERFLOW, w[2][19:10], low, high);
    check_flag_field("accept", FL_ACCEPT, w[2][29:20], low, high);
    check_flag_field("order", FL_ORDER, w[3][29:20], low, high);
    if (w[1][31:30] != 0 || w[2][31:30] != 0)
      fail($sformatf("status reserved bits set: %h %h", w[1], w[2]));

    // the counter runs with the crossing's phases 0 to 7, so where it names a crossing of a run the header
    // was written in one of those cycles
    if (header_p0 >= 0)
      check_history_full(w[3][30], header_p0, header_p0 + 7);
    else
      check_history_full(w[3][30], low, high);
    if (!register_allowed(R_MASK, w[3][9:0], low, high, last_p7))
      fail($sformatf("status mask %b not a value in effect", w[3][9:0]));

    // links up
    for (int i = 0; i < LINKS; i++) begin
      bit may_down;
      bit must_down;
      may_down = 1'b0;
      must_down = 1'b0;
      foreach (link_downs[j]) begin
        if (link_downs[j].link != i)
          continue;
        if (link_downs[j].low - 2 <= high && link_downs[j].high + 80 >= low)
          may_down = 1'b1;
        if (link_downs[j].low + 8 <= low && link_downs[j].high >= high)
          must_down = 1'b1;
      end
      if (!w[3][10 + i] && !may_down)
        fail($sformatf("status shows link %0d not up", i));
      if (w[3][10 + i] && must_down)
        fail($sformatf("status shows link %0d up during its reset", i));
    end

    // counters
    check_counter("command_errors", EV_COMMAND, w[4][7:0], low, high);
    check_counter("flush_losses", EV_FLUSH, w[4][15:8], low, high);
    check_drops(w[4][31:24], w[4][23:16], low, high);
    for (int k = 0; k < 5; k++)
      last_status[k] = w[k];
    $display("status record at cycle %0d: %h %h %h %h %h", high, w[0], w[1], w[2], w[3], w[4]);
  endfunction

  // command bytes
  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_commands();
    while (command_queue.size() > 0)
      @(negedge core_clk);
    @(negedge core_clk);
  endtask

  function automatic int command_tail();
    if (command_queue.size() == 0)
      return core_cycle + 1;
    return command_queue[command_queue.size() - 1].cycle + 1;
  endfunction

  function automatic void queue_byte(logic [7:0] data, int gap);
    int cycle;
    cycle = command_tail() + gap;
    if (cycle <= core_cycle)
      cycle = core_cycle + 1;
    command_queue.push_back('{cycle, data});
  endfunction

  function automatic void queue_byte_at(logic [7:0] data, int cycle);
    command_queue.push_back('{cycle, data});
  endfunction

  function automatic void command_depth(int depth);
    queue_byte(8'h10, 0);
    queue_byte(8'(depth), 0);
  endfunction

  function automatic void command_octant(int octant);
    queue_byte(8'h11, 0);
    queue_byte(8'(octant), 0);
  endfunction

  function automatic void command_mask(int mask);
    queue_byte(8'h12, 0);
    queue_byte(mask[7:0], 0);
    queue_byte({6'd0, mask[9:8]}, 0);
  endfunction

  function automatic void command_clear();
    queue_byte(8'h20, 0);
  endfunction

  function automatic void command_status();
    queue_byte(8'h21, 0);
  endfunction

  // waits on framing
  task automatic wait_l1(int timeout, output int g);
    int start;
    int seen;
    start = core_cycle;
    seen = l1_outputs;
    while (l1_outputs == seen && core_cycle - start < timeout)
      @(negedge core_clk);
    if (l1_outputs == seen) begin
      fail($sformatf("no framed crossing within %0d cycles", timeout));
      g = -1;
    end else
      g = last_g;
  endtask

  task automatic wait_crossings(int count);
    int g;
    for (int j = 0; j < count; j++)
      wait_l1(200, g);
  endtask

  function automatic int newest_generated();
    int top;
    top = 0;
    for (int i = 0; i < LINKS; i++)
      if (generated_upto[i] > top)
        top = generated_upto[i];
    return top;
  endfunction

  // accepts planned on crossings that no link has started
  function automatic void plan_accepts(int first, int count, int value);
    for (int g = first; g < first + count && g < MAXG; g++)
      accept_plan[g] = value;
  endfunction

  task automatic wait_accepts_settled(int timeout);
    int start;
    start = core_cycle;
    while (core_cycle - start < timeout && (unresolved_accepts() > 0 || records_waiting.size() > 0
           || record_buffer.size() > 0))
      @(negedge core_clk);
  endtask

  task automatic probe_phase();
    int g0;
    int cycle0;
    int s;
    int target;
    int p7;
    int depth0;
    int depth1;
    int depth2;
    int saved;
    saved = accept_percent;
    accept_percent = 0;
    wait_commands();
    plan_accepts(newest_generated() + 1, 40, 0);
    wait_accepts_settled(2000);
    wait_l1(200, g0);
    if (g0 < 0)
      return;
    cycle0 = last_l1_cycle;
    s = current_segment;
    target = newest_generated() + 2;
    if (target < g0 + 4)
      target = g0 + 4;
    plan_accepts(target - 4, 14, 0);
    plan_accepts(target, 2, 1);
    depth0 = value_written(R_DEPTH, core_cycle + 1);
    depth1 = (depth0 == 1) ? 2 : 1;
    depth2 = (depth0 == 3 || depth1 == 3) ? ((depth0 == 2 || depth1 == 2) ? 1 : 2) : 3;
    if (depth2 == depth0 || depth2 == depth1)
      depth2 = 4;
    p7 = cycle0 - L1_LATENCY + 7 + 8 * (target - g0);
    queue_byte_at(8'h10, p7 - 3);
    queue_byte_at(8'(depth1), p7 - 2);
    queue_byte_at(8'h10, p7 + 8 - 2);
    queue_byte_at(8'(depth2), p7 + 8 - 1);
    queue_byte_at(8'h10, p7 + 40);
    queue_byte_at(8'(depth0), p7 + 41);
    probes.push_back('{target, s, depth1, depth0, depth2, 1'b1});
    probes.push_back('{target + 1, s, depth1, depth0, depth2, 1'b0});
    wait_commands();
    wait_cycles(100);
    wait_accepts_settled(1500);
    wait_cycles(120);
    if (segment_latency[s] < 0)
      note($sformatf("phase probe at crossing %0d gave no answer", target));
    accept_percent = saved;
  endtask

  // a core reset ends: registers to reset values, flags and counters cleared
  function automatic void core_released();
    core_reset_cycles.push_back(generation_cycle);
    register_reset(core_cycle);
    clear_cycles.push_back(core_cycle);
    for (int i = 0; i < LINKS; i++)
      add_event(FL_OVERFLOW, i, core_cycle, core_cycle + 60, 1'b0);
  endfunction

  // resets
  task automatic core_reset(int hold_cycles);
    @(negedge core_clk);
    #(core_period / 4.0);
    core_rst_n = 1'b0;
    reset_generation++;
    generation_cycle = core_cycle;
    mark_unresolved(2);
    wait_cycles(hold_cycles);
    core_released();
    core_rst_n = 1'b1;
  endtask

  task automatic release_all_resets();
    for (int i = 0; i < LINKS; i++) begin
      @(negedge rx_clk[i]);
      rx_rst_n[i] = 1'b1;
    end
    @(negedge ro_clk);
    ro_rst_n = 1'b1;
    @(negedge core_clk);
    core_released();
    core_rst_n = 1'b1;
  endtask

  // link set-up: skews in words and phases in ns
  function automatic void setup_links(int max_skew, real amplitude, real spread = 1.0);
    for (int i = 0; i < LINKS; i++) begin
      rx_phase[i] = 2.0 + (rnd() % 1000) * spread * rx_period / 1000.0;
      word_offset[i] = 40 - rnd_range(0, max_skew);
      word_offset_next[i] = word_offset[i];
      drift_amplitude[i] = amplitude * rx_period * (rnd() % 100) / 100.0;
      drift_edges[i] = 300.0 + rnd_range(0, 400);
      drift_angle[i] = (rnd() % 628) / 100.0;
      ramp[i] = 0.0;
      ramp_target[i] = 0.0;
      ramp_step[i] = 0.02;
      generated_upto[i] = 0;
    end
  endfunction

  task automatic bring_up();
    release_all_resets();
    framing_expected = 1'b0;
    begin
      int g;
      wait_l1(400, g);
    end
    framing_expected = 1'b1;
  endtask

  // quiescent status: every accept settled, so the drop counters are exact
  task automatic final_check();
    int seen;
    int start;
    accept_percent = 0;
    plan_accepts(newest_generated() + 1, 100, 0);
    ro_mode = RO_ALWAYS;
    wait_commands();
    start = core_cycle;
    wait_cycles(300);
    while (core_cycle - start < 4000 && (ro_idle_cycles < 150 || record_buffer.size() > 0))
      @(negedge core_clk);
    final_status = 1'b1;
    final_from = core_cycle;
    seen = status_received;
    command_status();
    start = core_cycle;
    while (status_received == seen && core_cycle - start < 1500)
      @(negedge core_clk);
    if (status_received == seen)
      fail("final status record not received");
    final_status = 1'b0;
    foreach (status_request_state[j])
      if (status_request_state[j] == 0)
        fail($sformatf("STATUS_REQUEST of cycle %0d never answered", status_requests[j]));
  endtask

  function automatic void finish_bench();
    int measured;
    int unpinned;
    process_records(core_cycle, 1);
    measured = -1;
    unpinned = 0;
    for (int s = 0; s < segment_count; s++) begin
      if (segment_latency[s] > measured)
        measured = segment_latency[s];
      if (segment_latency[s] < 0)
        unpinned++;
    end
    if (measured < 0)
      fail("l1 latency not measured: no phase probe answered");
    else
      $display("FIGURE l1_latency_cycles %0d", measured);
    $display("runs of the voter %0d (%0d without a phase probe), l1 outputs %0d, copies %0d, status records %0d",
             segment_count, unpinned, l1_outputs, copies_received, status_received);
    if (error_count > 0) begin
      $display("errors %0d", error_count);
      $display("BENCH FAIL");
    end else
      $display("BENCH PASS");
    $finish;
  endfunction

  // watchdog
  initial begin
    #2_000_000;
    $display("ERROR watchdog expired at %0t", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  // initial state
  initial begin
    for (int g = 0; g < MAXG; g++) begin
      accept_plan[g] = -1;
      crossing_l1_cycle[g] = -1;
      crossing_segment[g] = -1;
      crossing_candidates[g] = 0;
      crowd_track[g] = -1;
      crowd_cluster[g] = -1;
      for (int i = 0; i < LINKS; i++) begin
        test_position[g][i] = -1;
        test_second[g][i] = -1;
        word0_time[g][i] = -1.0;
        sent_mask[g][i] = 4'h0;
        sent_in_reset[g][i] = 1'b0;
        record_made[g][i] = 1'b0;
        fault_at[g][i] = 0;
        prediction_lost[g][i] = 1'b0;
      end
    end
    for (int i = 0; i < LINKS; i++) begin
      link_nomarker[i] = 1'b0;
      rx_stopped[i] = 1'b0;
      link_dead[i] = 1'b0;
      rx_stage[i] = 0;
      generated_upto[i] = 0;
    end
    register_reset(0);
  end

  function automatic void step(string text);
    $display("cycle %0d: %s", core_cycle, text);
  endfunction

  // fault on the next record that link i has not started
  function automatic int inject(int i, int faults);
    int g;
    g = generated_upto[i] + 2;
    fault_at[g][i] |= faults;
    return g;
  endfunction

  task automatic wait_for_crossing(int g, int timeout);
    int start;
    start = core_cycle;
    while (last_g < g && core_cycle - start < timeout)
      @(negedge core_clk);
    if (last_g < g)
      fail($sformatf("crossing %0d not framed within %0d cycles", g, timeout));
  endtask

  task automatic request_status_and_wait();
    int seen;
    int start;
    seen = status_received;
    command_status();
    start = core_cycle;
    while (status_received == seen && core_cycle - start < 1500)
      @(negedge core_clk);
    if (status_received == seen)
      fail("status record not received");
  endtask

  task automatic quiet_period();
    accept_percent = 0;
    plan_accepts(newest_generated() + 1, 30, 0);
    wait_commands();
    wait_accepts_settled(3000);
    wait_cycles(150);
  endtask

  function automatic void mark_requests_lost();
    foreach (status_request_state[j])
      if (status_request_state[j] != 1)
        status_request_state[j] = 3;
  endfunction

  // link reset, released so that the first rx cycle after the release carries word 0 of a record
  task automatic link_reset(int i, int hold_edges);
    int first;
    while ((driven_word[i] % 4) != 2)
      @(negedge rx_clk[i]);
    #(rx_period / 4.0);
    link_maybe_begin(i);
    link_downs.push_back('{i, core_cycle, NEVER});
    rx_rst_n[i] = 1'b0;
    repeat (hold_edges)
      @(posedge rx_clk[i]);
    forever begin
      @(negedge rx_clk[i]);
      if ((driven_word[i] + 2) % 4 == 0)
        break;
    end
    rx_rst_n[i] = 1'b1;
    first = (driven_word[i] + 2) / 4;
    link_downs[link_downs.size() - 1].high = core_cycle;
    link_maybe_end(i, 6);
    $display("link %0d reset released, word 0 of crossing %0d in the first cycle after the release", i, first);
  endtask

  task automatic readout_reset(int hold_edges);
    bit lost;
    bit maybe;
    int cycle;
    @(negedge ro_clk);
    #(ro_period / 5.0);
    cycle = cycle_of_time($realtime);
    lost = record_buffer.size() > 0 || ro_valid === 1'b1;
    maybe = lost || unresolved_accepts() > 0 || records_waiting.size() > 0;
    foreach (status_request_state[j])
      if (status_request_state[j] != 1)
        maybe = 1'b1;
    ro_rst_n = 1'b0;
    ro_quiet_until = 2;
    if (record_buffer.size() > 0)
      $display("readout reset with %0d words of a record read", record_buffer.size());
    record_buffer.delete();
    mark_unresolved(1);
    mark_requests_lost();
    repeat (hold_edges)
      @(posedge ro_clk);
    @(negedge ro_clk);
    ro_rst_n = 1'b1;
    if (maybe)
      add_event(EV_FLUSH, 0, cycle, core_cycle + 80, lost);
  endtask

  // skews: word offsets relative to the newest link, phases equal
  task automatic core_reset_with_skews(int ahead [LINKS], int hold_cycles);
    int top;
    @(negedge core_clk);
    #(core_period / 4.0);
    core_rst_n = 1'b0;
    reset_generation++;
    generation_cycle = core_cycle;
    mark_unresolved(2);
    mark_requests_lost();
    top = 0;
    for (int i = 0; i < LINKS; i++)
      if (word_offset[i] > top)
        top = word_offset[i];
    for (int i = 0; i < LINKS; i++) begin
      word_offset_next[i] = top + 8 + ahead[i];
      drift_amplitude[i] = 0.0;
      ramp[i] = 0.0;
      ramp_target[i] = 0.0;
      rx_phase[i] = 3.0;
    end
    wait_cycles(hold_cycles);
    core_released();
    core_rst_n = 1'b1;
    step($sformatf("core reset released, words ahead of the latest link %p", ahead));
  endtask

  task automatic check_crossings_after_start(int count);
    int g;
    framing_expected = 1'b0;
    wait_l1(500, g);
    framing_expected = 1'b1;
    wait_crossings(count);
    probe_phase();
    request_status_and_wait();
  endtask

  // sustained traffic for the power workload and the crossing rate
  task automatic run_workload();
    int first_cycle;
    int first_count;
    setup_links(2, 0.1);
    odd_empty_percent = 5;
    ro_mode = RO_RANDOM;
    ro_ready_percent = 90;
    #200;
    bring_up();
    probe_phase();
    accept_percent = 8;
    first_cycle = last_l1_cycle;
    first_count = l1_outputs;
    for (int j = 0; j < 6; j++) begin
      wait_cycles(450);
      command_status();
    end
    if (l1_outputs > first_count)
      $display("FIGURE crossing_cycles %0.2f", real'(last_l1_cycle - first_cycle) / real'(l1_outputs - first_count));
    if (last_l1_cycle - first_cycle != 8 * (l1_outputs - first_count))
      fail($sformatf("%0d crossings framed in %0d cycles", l1_outputs - first_count, last_l1_cycle - first_cycle));
    final_check();
  endtask

  // model vectors
  task automatic run_vectors();
    string names [$];
    string name;
    int    start;
    int    tag;
    int    depth;
    int    mask;
    int    release_cycle;
    name = "";
    for (int j = 0; j < case_list.len(); j++) begin
      if (case_list[j] == ",") begin
        if (name.len() > 0)
          names.push_back(name);
        name = "";
      end else
        name = {name, string'(case_list[j])};
    end
    if (name.len() > 0)
      names.push_back(name);
    if (names.size() == 0) begin
      fail("no vector case named");
      return;
    end
    setup_links(2, 0.0);
    for (int j = 0; j < LINKS; j++)
      word_offset[j] = 40 - (j % 3);
    ro_mode = RO_RANDOM;
    ro_ready_percent = 90;
    for (int i = 0; i < LINKS; i++) begin
      @(negedge rx_clk[i]);
      rx_rst_n[i] = 1'b1;
    end
    @(negedge ro_clk);
    ro_rst_n = 1'b1;

    foreach (names[n]) begin
      for (int k = 0; k < 4; k++)
        vector_info[k] = 32'hffff_ffff;
      $readmemh({case_dir, "/", names[n], "_info.mem"}, vector_info);
      if (vector_info[0] == 32'hffff_ffff || vector_info[0] == 0 || vector_info[0] > MAXVC) begin
        fail($sformatf("vector case %s: bad or missing info file", names[n]));
        continue;
      end
      vector_count = 0;
      vector_base = -1;
      $readmemh({case_dir, "/", names[n], "_links.mem"}, vector_links);
      $readmemh({case_dir, "/", names[n], "_l1.mem"}, vector_l1);
      $readmemh({case_dir, "/", names[n], "_l2track.mem"}, vector_track);
      $readmemh({case_dir, "/", names[n], "_l2cluster.mem"}, vector_cluster);
      depth = vector_info[1];
      mask = vector_info[2];
      tag = {vector_links[3][29], vector_links[2][29], vector_links[1][29]};
      if (core_rst_n) begin
        @(negedge core_clk);
        #(core_period / 4.0);
        core_rst_n = 1'b0;
        reset_generation++;
        generation_cycle = core_cycle;
        mark_unresolved(2);
        mark_requests_lost();
      end

      // vector crossing 0 becomes bench crossing start
      start = newest_generated() + 3;
      while (start % 8 != tag)
        start++;
      vector_base = start;
      vector_count = vector_info[0];
      vector_next = -1;
      vector_l2_pending.delete();
      vector_matched = 0;
      vector_l2_matched = 0;
      plan_accepts(start + vector_count, 80, 0);
      accept_percent = 0;
      $display("vector case %s: %0d crossings, depth %0d, mask %h, from crossing %0d", names[n], vector_count,
               depth, mask, start);
      while (link_crossing_now(0) < start - 2)
        @(negedge core_clk);
      core_released();
      core_rst_n = 1'b1;
      release_cycle = core_cycle;
      queue_byte_at(8'h10, release_cycle + 2);
      queue_byte_at(8'(depth), release_cycle + 3);
      queue_byte_at(8'h12, release_cycle + 4);
      queue_byte_at(mask[7:0], release_cycle + 5);
      queue_byte_at({6'd0, mask[9:8]}, release_cycle + 6);
      framing_expected = 1'b0;
      wait_for_crossing(start + vector_count + 2, 8 * vector_count + 800);
      framing_expected = 1'b1;
      if (vector_matched == 0)
        fail($sformatf("vector case %s: no l1 output matched the model", names[n]));
      else if (vector_next < vector_count)
        fail($sformatf("vector case %s: outputs ended at model crossing %0d of %0d", names[n], vector_next,
                       vector_count));
      wait_cycles(40);
      $display("vector case %s: %0d l1 and %0d l2 outputs matched the model", names[n], vector_matched,
               vector_l2_matched);
      vector_base = -1;
      vector_next = -1;
      if (mask != 0) begin
        command_mask(0);
        wait_crossings(6);
      end
      probe_phase();
    end
    final_check();
  endtask

  task automatic run_reset_link();
    int other_links [7] = '{1, 2, 4, 5, 6, 8, 9};
    setup_links(1, 0.05, 0.5);
    ro_mode = RO_RANDOM;
    ro_ready_percent = 90;
    #200;
    bring_up();
    probe_phase();
    accept_percent = 10;
    wait_crossings(10);
    link_reset(3, 6);
    wait_crossings(12);
    command_status();
    wait_crossings(4);

    step("a long reset with a status record inside it");
    quiet_period();
    fork
      link_reset(7, 60);
      begin
        wait_cycles(40);
        command_status();
      end
    join
    wait_crossings(12);
    accept_percent = 10;
    link_reset(0, 3);
    wait_crossings(12);

    // the flush after a link reset leaves no word of the old lap in the storage
    step("every other link reset alone, no stale word after any of them");
    wait_crossings(6);
    command_clear();
    wait_commands();
    overflow_strict = 1'b1;
    foreach (other_links[j]) begin
      link_reset(other_links[j], 4 + j % 3);
      wait_crossings(10);
    end

    // words since the last flush differ by a record each time, so the lap of the first slots
    // differs too, and a pointer cleared to a wrong address reads a word of the old lap
    step("link 9 reset after 10, 11 and 12 crossings");
    for (int j = 0; j < 3; j++) begin
      link_reset(9, 4);
      wait_crossings(10 + j);
    end
    request_status_and_wait();
    overflow_strict = 1'b0;
    final_check();
  endtask

  task automatic run_reset_readout();
    int start;
    setup_links(2, 0.1);
    ro_mode = RO_RANDOM;
    ro_ready_percent = 60;
    #200;
    bring_up();
    probe_phase();
    accept_percent = 25;
    start = core_cycle;
    while ((record_buffer.size() < 3 || record_need != 41) && core_cycle - start < 3000)
      @(negedge ro_clk);
    if (record_buffer.size() < 3)
      fail("no copy record in flight for the readout reset");
    ro_mode = RO_ALWAYS;
    readout_reset(3);
    wait_crossings(20);
    ro_mode = RO_RANDOM;
    command_status();
    wait_crossings(20);

    step("a reset with nothing in the buffer loses nothing");
    quiet_period();
    readout_reset(4);
    wait_crossings(4);
    accept_percent = 10;
    wait_crossings(20);
    final_check();
  endtask

  task automatic run_reset_core();
    int start;
    int release_cycle;
    int g;
    setup_links(2, 0.1);
    ro_mode = RO_RANDOM;
    ro_ready_percent = 50;
    #200;

    // scan_clk clocks every domain in test mode, and the reset pins pass straight through
    step("core reset held in test mode, readout released: no command taken, every valid low");
    test_mode = 1'b1;
    #100;
    ro_rst_n = 1'b1;
    commands_forced = 1'b1;
    cmd_valid = 1'b1;
    cmd_data = 8'h21;
    for (int j = 0; j < 300; j++) begin
      #25 scan_clk = 1'b1;
      #25 scan_clk = 1'b0;
      if (l1_valid !== 1'b0 || l2_valid !== 1'b0 || ro_valid !== 1'b0) begin
        fail($sformatf("test mode with core_rst_n low: l1_valid %b l2_valid %b ro_valid %b", l1_valid, l2_valid,
                       ro_valid));
        break;
      end
    end
    cmd_valid = 1'b0;
    commands_forced = 1'b0;
    ro_rst_n = 1'b0;
    #100;
    test_mode = 1'b0;
    #200;
    bring_up();
    probe_phase();
    command_octant(3);
    command_depth(12);
    command_mask(10'h200);
    accept_percent = 20;
    void'(inject(2, X_PARITY2));
    wait_crossings(20);
    command_mask(0);
    command_status();
    wait_crossings(6);

    step("core reset while a copy record is being read");
    start = core_cycle;
    while ((record_buffer.size() < 2 || record_buffer.size() > 12 || record_need != 41) && core_cycle - start < 3000)
      @(negedge core_clk);
    if (record_need != 41 || record_buffer.size() == 0)
      fail("no copy record in flight for the core reset");
    else
      $display("core reset with %0d words of a copy record read", record_buffer.size());
    accept_percent = 0;
    @(negedge core_clk);
    #(core_period / 4.0);
    core_rst_n = 1'b0;
    reset_generation++;
    generation_cycle = core_cycle;
    mark_unresolved(2);
    mark_requests_lost();
    plan_accepts(newest_generated() + 1, 10, 1);
    queue_byte(8'h21, 3);
    wait_cycles(12);
    core_released();
    core_rst_n = 1'b1;
    release_cycle = core_cycle;

    step("a byte in the last reset cycle is not taken, one in the first cycle after the release is");
    command_queue.delete();
    queue_byte_at(8'h21, release_cycle + 1);
    queue_byte_at(8'h10, release_cycle + 2);
    queue_byte_at(8'd3, release_cycle + 3);
    framing_expected = 1'b0;
    wait_l1(500, g);
    framing_expected = 1'b1;
    wait_crossings(14);
    ro_mode = RO_ALWAYS;
    probe_phase();
    quiet_period();
    request_status_and_wait();

    step("second core reset with the depth at its reset value");
    @(negedge core_clk);
    #(core_period / 3.0);
    core_rst_n = 1'b0;
    reset_generation++;
    generation_cycle = core_cycle;
    mark_unresolved(2);
    mark_requests_lost();
    plan_accepts(newest_generated() + 1, 12, 1);
    wait_cycles(5);
    core_released();
    core_rst_n = 1'b1;
    framing_expected = 1'b0;
    wait_l1(500, g);
    framing_expected = 1'b1;
    wait_crossings(16);
    probe_phase();
    accept_percent = 10;
    wait_crossings(10);
    final_check();
  endtask

  // The start rules use tags only relative to each other, so a core reset released at the same word of a
  // record must frame the same crossing after the same number of cycles whatever that crossing's tag is.
  // Needs equal link phases and no drift.
  task automatic start_sweep();
    int g;
    int g_release;
    int release_cycle;
    int offset;
    int delay;
    int first_offset;
    int first_delay;
    accept_percent = 0;
    for (int tag = 0; tag < 8; tag++) begin
      @(negedge core_clk);
      #(core_period / 4.0);
      core_rst_n = 1'b0;
      reset_generation++;
      generation_cycle = core_cycle;
      mark_unresolved(2);
      mark_requests_lost();
      wait_cycles(6);
      while (link_crossing_now(0) % 8 != tag || driven_word[0] % 4 != 1)
        @(negedge core_clk);
      g_release = link_crossing_now(0);
      core_released();
      core_rst_n = 1'b1;
      release_cycle = core_cycle;
      framing_expected = 1'b0;
      wait_l1(500, g);
      framing_expected = 1'b1;
      offset = g - g_release;
      delay = last_l1_cycle - release_cycle;
      $display("release at word 1 of crossing %0d (tag %0d): crossing %0d framed first, l1 after %0d cycles",
               g_release, tag, g, delay);
      if (tag == 0) begin
        first_offset = offset;
        first_delay = delay;
      end else if (offset != first_offset || delay != first_delay)
        fail($sformatf("start at tag %0d: first crossing %0d after the release and l1 after %0d cycles, at tag 0 %0d and %0d",
                       tag, offset, delay, first_offset, first_delay));
      wait_crossings(2);
    end
  endtask

  task automatic run_align();
    int ahead [LINKS];
    int g;
    setup_links(0, 0.0);
    for (int i = 0; i < LINKS; i++) begin
      rx_phase[i] = 4.0;
      word_offset[i] = 40;
      word_offset_next[i] = 40;
    end
    rx_phase[6] = 4.0 + core_period;
    ro_mode = RO_RANDOM;
    ro_ready_percent = 90;
    #200;
    bring_up();
    wait_crossings(10);
    probe_phase();
    accept_percent = 10;

    step("full cluster lists with phi inside one block of four values");
    clusters_dense = 1'b1;
    wait_crossings(16);
    clusters_dense = 1'b0;
    wait_crossings(4);

    step("link 4 drifts later across a phase boundary");
    restart_allowed = 1'b1;
    link_maybe_begin(4);
    ramp_step[4] = 0.25;
    ramp_target[4] = 3.0 * rx_period;
    while (ramp[4] < ramp_target[4])
      @(negedge core_clk);
    wait_crossings(8);
    link_maybe_end(4, 6);
    wait_crossings(10);
    restart_allowed = 1'b0;
    wait_crossings(10);
    probe_phase();
    request_status_and_wait();

    // Skews of 5 and 6 words lie beyond a depth of 6; framing_tb runs them at depths 8 and 12.
    step($sformatf("start-up skews of 3 and %0d words", SKEW_MAX));
    for (int i = 0; i < LINKS; i++)
      ahead[i] = 0;
    ahead[0] = 3;
    core_reset_with_skews(ahead, 10);
    check_crossings_after_start(12);
    for (int i = 0; i < LINKS; i++)
      ahead[i] = SKEW_MAX;
    ahead[9] = 0;
    core_reset_with_skews(ahead, 10);
    check_crossings_after_start(12);

    // the tag error makes the record suspect, so the link has no prediction for the next marker and
    // leaves that crossing out, even with its storage near full
    step($sformatf("a bad tag on link 4, %0d words ahead, loses the next crossing", SKEW_MAX));
    g = inject(4, X_BADTAG);
    prediction_lost[g + 1][4] = 1'b1;
    wait_for_crossing(g + 4, 400);
    for (int i = 0; i < LINKS; i++)
      ahead[i] = rnd_range(0, SKEW_MAX);
    ahead[3] = SKEW_MAX;
    ahead[7] = 0;
    core_reset_with_skews(ahead, 10);
    check_crossings_after_start(8);
    accept_percent = 10;
    wait_crossings(8);

    step($sformatf("the link %0d words ahead realigns alone after a lost marker", SKEW_MAX));
    link_maybe_begin(3);
    g = inject(3, X_NOMARKER);
    wait_for_crossing(g, 400);
    link_maybe_end(3, 4);
    wait_crossings(10);

    step("link 8 two words behind the others when the core reset ends");
    for (int i = 0; i < LINKS; i++)
      ahead[i] = 2;
    ahead[8] = 0;
    core_reset_with_skews(ahead, 10);
    check_crossings_after_start(12);

    step("core resets released at each crossing tag");
    for (int i = 0; i < LINKS; i++)
      ahead[i] = 0;
    core_reset_with_skews(ahead, 10);
    check_crossings_after_start(4);
    start_sweep();

    // a link that is down keeps the tag it predicted last, which the voter must not read
    step("core resets released at each crossing tag, link 2 in reset");
    fork
      link_reset(2, 900);
      begin
        wait_cycles(20);
        start_sweep();
        if (rx_rst_n[2])
          fail("link 2 came out of reset before the last start");
      end
    join
    wait_crossings(12);
    probe_phase();
    request_status_and_wait();
    final_check();
  endtask

  task automatic run_link_errors();
    int g;
    int cycle;
    setup_links(1, 0.05, 0.5);
    ro_mode = RO_RANDOM;
    ro_ready_percent = 90;
    #200;
    bring_up();
    probe_phase();
    accept_percent = 10;
    command_clear();
    wait_crossings(2);

    step("parity");
    g = inject(2, X_PARITY1);
    wait_for_crossing(g + 3, 400);
    request_status_and_wait();
    command_clear();

    step("walking pattern, good then bad");
    g = inject(5, X_TEST);
    wait_for_crossing(g + 1, 400);
    g = inject(5, X_TESTBAD);
    wait_for_crossing(g + 3, 400);
    request_status_and_wait();
    command_clear();

    step("walking one at every position on every link, no pattern flag");
    g = newest_generated() + 2;
    for (int p = 0; p < 28; p++)
      for (int i = 0; i < LINKS; i++) begin
        fault_at[g + p][i] |= X_TEST;
        test_position[g + p][i] = (p + 3 * i) % 28;
      end
    wait_for_crossing(g + 30, 600);
    request_status_and_wait();

    // a flag stays set, so every pair is read out and cleared before the next
    step("two adjacent bits at every position on every link, each flagged");
    for (int p = 0; p < 27; p++) begin
      g = newest_generated() + 2;
      for (int i = 0; i < LINKS; i++) begin
        fault_at[g][i] |= X_TEST;
        test_position[g][i] = (p + 3 * i) % 27;
        test_second[g][i] = (p + 3 * i) % 27 + 1;
      end
      wait_for_crossing(g + 2, 400);
      request_status_and_wait();
      command_clear();
    end

    step("missing marker");
    g = inject(7, X_NOMARKER);
    wait_for_crossing(g + 4, 400);
    request_status_and_wait();
    command_clear();

    step("order and accept disagreement");
    g = inject(6, X_ORDER);
    g = inject(8, X_ACCFLIP);
    wait_for_crossing(g + 3, 400);
    request_status_and_wait();
    command_clear();

    step("header timeout");
    link_maybe_begin(1);
    link_nomarker[1] = 1'b1;
    cycle = core_cycle;
    wait_cycles(8 * 13);
    link_nomarker[1] = 1'b0;
    add_event(FL_TIMEOUT, 1, cycle, cycle + 110, 1'b1);
    wait_crossings(4);
    link_maybe_end(1, 6);
    wait_crossings(8);
    request_status_and_wait();
    command_clear();

    step("masked link, its flags stay clear");
    command_mask(10'h200);
    wait_crossings(4);
    g = inject(9, X_PARITY2 | X_NOMARKER);
    wait_for_crossing(g + 3, 400);
    request_status_and_wait();
    command_mask(0);
    wait_crossings(8);
    command_clear();

    step("a link that stops, at each word of a record");
    for (int k = 0; k < 4; k++) begin
      while (driven_word[0] % 4 != k)
        @(negedge rx_clk[0]);
      step($sformatf("link 0 stops before word %0d of a record for 14 records", k));
      link_maybe_begin(0);
      rx_stopped[0] = 1'b1;
      cycle = core_cycle;
      wait_cycles(8 * 14);
      add_event(FL_TIMEOUT, 0, cycle, cycle + 80, 1'b1);

      // a link that comes back may be late and ask for one restart, after which framing must start again
      restart_allowed = 1'b1;
      framing_expected = 1'b0;
      rx_stopped[0] = 1'b0;
      wait_cycles(8 * 6);
      wait_crossings(2);
      framing_expected = 1'b1;
      restart_allowed = 1'b0;
      link_maybe_end(0, 6);
      wait_crossings(10);
    end
    request_status_and_wait();

    step("a link dead at start");
    @(negedge core_clk);
    #(core_period / 4.0);
    core_rst_n = 1'b0;
    reset_generation++;
    generation_cycle = core_cycle;
    mark_unresolved(2);
    mark_requests_lost();
    link_maybe_begin(4);
    link_dead[4] = 1'b1;
    wait_cycles(20);
    core_released();
    core_rst_n = 1'b1;
    cycle = core_cycle;
    framing_expected = 1'b0;
    wait_l1(300, g);
    framing_expected = 1'b1;
    add_event(FL_TIMEOUT, 4, cycle, cycle + 80, 1'b1);
    wait_crossings(4);
    probe_phase();
    request_status_and_wait();
    link_dead[4] = 1'b0;
    wait_crossings(2);
    link_maybe_end(4, 6);
    wait_crossings(10);
    final_check();
  endtask

  task automatic run_accepts();
    int g;
    int release_cycle;
    setup_links(2, 0.1);
    ro_mode = RO_ALWAYS;
    #200;
    bring_up();
    probe_phase();
    command_clear();

    step("depth 0 copies the accepted crossing itself");
    command_depth(0);
    wait_commands();
    wait_crossings(2);
    g = newest_generated() + 2;
    plan_accepts(g, 1, 1);
    plan_accepts(g + 6, 1, 1);
    plan_accepts(g + 7, 1, 1);
    wait_for_crossing(g + 10, 400);
    wait_accepts_settled(1000);

    step("burst with the readout stalled: buffer full, queue full, drops");
    command_depth(2);
    wait_commands();
    ro_mode = RO_HOLD;
    g = newest_generated() + 2;
    plan_accepts(g, 30, 1);
    wait_for_crossing(g + 30, 800);
    wait_cycles(300);
    command_status();
    wait_cycles(200);
    ro_mode = RO_ALWAYS;
    quiet_period();
    request_status_and_wait();

    step("depth 40 set in the first cycle after a core reset, boundary at 40 crossings written");
    @(negedge core_clk);
    #(core_period / 4.0);
    core_rst_n = 1'b0;
    reset_generation++;
    generation_cycle = core_cycle;
    mark_unresolved(2);
    mark_requests_lost();
    plan_accepts(newest_generated() + 1, 60, 0);
    wait_cycles(8);
    core_released();
    core_rst_n = 1'b1;
    release_cycle = core_cycle;
    queue_byte_at(8'h10, release_cycle + 2);
    queue_byte_at(8'd40, release_cycle + 3);
    framing_expected = 1'b0;
    wait_l1(500, g);
    framing_expected = 1'b1;
    g = segment_first_g[current_segment];
    plan_accepts(g + 39, 2, 1);
    plan_accepts(g + 45, 1, 1);
    wait_for_crossing(g + 47, 800);
    wait_accepts_settled(1000);

    step("41 is rejected and the depth stays 40");
    command_depth(41);
    wait_commands();
    wait_crossings(2);
    g = newest_generated() + 2;
    plan_accepts(g, 1, 1);
    wait_for_crossing(g + 2, 400);
    wait_accepts_settled(1000);
    request_status_and_wait();

    // a restart, then 32 accepts within the first 40 crossings of the new run, all stale
    step("dropped_stale saturates at 255");
    command_clear();
    wait_commands();
    for (int r = 0; r < 9; r++) begin
      int runs;
      int start;
      restart_allowed = 1'b1;
      framing_expected = 1'b0;
      g = newest_generated() + 2;
      for (int i = 0; i < 6; i++)
        fault_at[g][i] |= X_PARITY0;
      for (int i = 0; i < 6; i++)
        add_event(FL_PARITY, i, core_cycle, core_cycle + 120, 1'b1);
      runs = segment_count;
      start = core_cycle;
      while (segment_count == runs && core_cycle - start < 600)
        @(negedge core_clk);
      if (segment_count == runs)
        fail("framing did not start again after a crossing with six parity errors");
      framing_expected = 1'b1;
      restart_allowed = 1'b0;
      g = newest_generated() + 2;
      plan_accepts(g, 32, 1);
      wait_for_crossing(g + 32, 600);
    end
    wait_crossings(4);
    request_status_and_wait();
    command_clear();
    probe_phase();
    final_check();
  endtask

  task automatic run_commands();
    int g;
    int seen;
    int floor_request;
    setup_links(1, 0.05, 0.5);
    ro_mode = RO_RANDOM;
    ro_ready_percent = 85;
    #200;
    bring_up();
    probe_phase();

    step("every opcode, rejected forms and bytes with gaps");
    queue_byte(8'h11, 0);
    queue_byte(8'h05, 3);
    queue_byte(8'h11, 2);
    queue_byte(8'h0d, 1);
    queue_byte(8'h00, 2);
    queue_byte(8'h13, 0);
    queue_byte(8'hff, 5);
    queue_byte(8'h12, 0);
    queue_byte(8'h00, 2);
    queue_byte(8'h04, 2);
    queue_byte(8'h10, 0);
    queue_byte(8'd41, 0);
    queue_byte(8'h12, 4);
    queue_byte(8'h00, 0);
    queue_byte(8'h00, 7);
    queue_byte(8'h1a, 2);
    queue_byte(8'h01, 0);
    queue_byte(8'h02, 0);
    wait_commands();
    request_status_and_wait();

    step("mask changes on the last cycle that reaches a phase 7 and on the first that misses it");
    for (int j = 0; j < 2; j++) begin
      int p7;
      wait_commands();
      wait_l1(200, g);
      p7 = last_l1_cycle - L1_LATENCY + 7 + 8 * 3;
      queue_byte_at(8'h12, p7 - 4 + j);
      queue_byte_at(8'h20 << j, p7 - 3 + j);
      queue_byte_at(8'h00, p7 - 2 + j);
      queue_byte_at(8'h12, p7 + 16 - 4 + j);
      queue_byte_at(8'h00, p7 + 16 - 3 + j);
      queue_byte_at(8'h00, p7 + 16 - 2 + j);
      wait_commands();
      wait_crossings(6);
    end

    step("configuration changes in mid-traffic");
    accept_percent = 20;
    for (int j = 0; j < 14; j++) begin
      int value;
      wait_cycles(rnd_range(10, 50));
      case (rnd_range(0, 2))
        0: begin
          value = 0;
          if (chance(70))
            value = value | (1 << rnd_range(0, 9));
          if (chance(30))
            value = value | (1 << rnd_range(0, 9));
          command_mask(value);
        end
        1: command_depth(rnd_range(1, 30));
        default: command_octant(rnd_range(0, 7));
      endcase
    end
    command_mask(0);
    wait_crossings(6);

    step("status records among copies");
    accept_percent = 30;
    for (int j = 0; j < 8; j++) begin
      command_status();
      if (j == 3)
        command_status();
      wait_cycles(rnd_range(25, 70));
    end
    accept_percent = 0;

    step("a CLEAR_ERRORS well after the header leaves the flags in the record");
    quiet_period();
    g = inject(3, X_PARITY1);
    wait_for_crossing(g + 2, 400);
    wait_cycles(20);
    command_status();
    wait_cycles(45);
    command_clear();
    wait_cycles(200);

    step("a CLEAR_ERRORS while the status request waits for room is in the record");
    g = inject(3, X_PARITY2);
    wait_for_crossing(g + 2, 400);
    command_depth(1);
    wait_commands();
    ro_mode = RO_HOLD;
    g = newest_generated() + 2;
    for (int j = 0; j < 16; j++)
      plan_accepts(g + 5 * j, 1, 1);
    wait_for_crossing(g + 80, 1200);
    wait_cycles(150);
    for (int j = 0; j < 4; j++) begin
      command_status();
      wait_cycles(25);
    end
    wait_cycles(40);
    seen = status_received;
    floor_request = core_cycle;
    command_status();
    queue_byte(8'h21, 4);
    queue_byte(8'h20, 6);
    wait_commands();
    wait_cycles(30);
    status_floor_request = floor_request;
    status_floor_cycle = core_cycle;
    ro_mode = RO_ALWAYS;
    quiet_period();
    if (status_received - seen != 5)
      fail($sformatf("%0d status records after the buffer filled, expected 5 (four, then one for two merged requests)",
                     status_received - seen));
    status_floor_request = NEVER;

    step("a voter restart drops the queued accepts");
    command_depth(2);
    wait_commands();
    ro_mode = RO_HOLD;
    g = newest_generated() + 2;
    plan_accepts(g, 8, 1);
    wait_for_crossing(g + 7, 400);
    restart_allowed = 1'b1;
    g = newest_generated() + 2;
    for (int i = 0; i < 6; i++)
      fault_at[g][i] |= X_PARITY0;
    for (int i = 0; i < 6; i++)
      add_event(FL_PARITY, i, core_cycle, core_cycle + 120, 1'b1);
    wait_cycles(200);
    framing_expected = 1'b0;
    begin
      int first;
      wait_l1(400, first);
    end
    framing_expected = 1'b1;
    restart_allowed = 1'b0;
    wait_crossings(4);
    ro_mode = RO_ALWAYS;
    probe_phase();
    final_check();
  endtask

  // history full
  int status_latency = -1;

  function automatic int crossing_p0(int g);
    return segment_first_cycle[current_segment] - L1_LATENCY + 8 * (g - segment_first_g[current_segment]);
  endfunction

  task automatic wait_status(int seen);
    int start;
    start = core_cycle;
    while (status_received == seen && core_cycle - start < 1500)
      @(negedge core_clk);
    if (status_received == seen)
      fail("status record not received");
  endtask

  task automatic status_at(int cycle);
    int seen;
    seen = status_received;
    queue_byte_at(8'h21, cycle);
    wait_status(seen);
  endtask

  function automatic void expect_history(bit full, string what);
    if (status_history_full != full)
      fail($sformatf("history full %0d %s, expected %0d", status_history_full, what, full));
  endfunction

  // Requests a cycle later each time, one per crossing, walk the header across a phase 7 to phase 0 boundary,
  // which the counter in the header shows. Copies are off, so the write port is idle.
  task automatic measure_status_latency();
    int target [8];
    int seen [8];
    int g;
    int found;
    int request;
    int seen_records;
    quiet_period();
    for (int k = 0; k < 8; k++) begin
      wait_l1(200, g);
      target[k] = g + 3;
      status_at(crossing_p0(target[k]) + k);
      seen[k] = status_header_g;
    end
    found = 0;
    for (int latency = 1; latency < 64; latency++) begin
      bit fits;
      fits = 1'b1;
      for (int k = 0; k < 8; k++)
        if (seen[k] - target[k] != (k + latency) / 8)
          fits = 1'b0;
      if (fits) begin
        status_latency = latency;
        found++;
      end
    end
    if (found != 1) begin
      status_latency = -1;
      fail($sformatf("status headers in crossings %p for requests 0 to 7 cycles after phase 0 of crossings %p",
                     seen, target));
      return;
    end
    $display("status header written %0d cycles after its STATUS_REQUEST", status_latency);

    // the same cycle from the CLEAR_ERRORS rule: taken two cycles before the header it is in the record,
    // one cycle before it is not
    for (int gap = 2; gap > 0; gap--) begin
      if (status_latency - gap < 1)
        continue;
      g = inject(2, X_PARITY1);
      wait_for_crossing(g + 2, 400);
      wait_commands();
      request = core_cycle + 4;
      seen_records = status_received;
      queue_byte_at(8'h21, request);
      queue_byte_at(8'h20, request + status_latency - gap);
      wait_status(seen_records);
      if (status_parity[2] != (gap == 1))
        fail($sformatf("parity flag %0d with a CLEAR_ERRORS %0d cycles before the header that the counter places",
                       status_parity[2], gap));
      command_clear();
      wait_crossings(3);
    end
  endtask

  // parity errors on six links leave a crossing unframed
  function automatic int unframe_crossing();
    int g;
    restart_allowed = 1'b1;
    framing_expected = 1'b0;
    g = newest_generated() + 2;
    for (int i = 0; i < 6; i++) begin
      fault_at[g][i] |= X_PARITY0;
      add_event(FL_PARITY, i, core_cycle, core_cycle + 120, 1'b1);
    end
    return g;
  endfunction

  task automatic wait_restart(int runs);
    int start;
    start = core_cycle;
    while (segment_count == runs && core_cycle - start < 600)
      @(negedge core_clk);
    if (segment_count == runs)
      fail("framing did not start again after an unframed crossing");
    framing_expected = 1'b1;
    restart_allowed = 1'b0;
  endtask

  task automatic run_history();
    int g;
    int first;
    int runs;
    int start;
    int release_cycle;
    setup_links(1, 0.05, 0.5);
    ro_mode = RO_ALWAYS;
    #200;
    bring_up();

    step("history full below 64 crossings");
    request_status_and_wait();
    expect_history(1'b0, "a few crossings after the start");
    probe_phase();
    measure_status_latency();

    step("a voter restart clears history full, seen during the start and after it");
    wait_commands();
    runs = segment_count;
    g = unframe_crossing();
    wait_for_crossing(g - 1, 400);
    wait_cycles(10);
    request_status_and_wait();
    expect_history(1'b0, "during the start after a restart");
    wait_restart(runs);
    request_status_and_wait();
    expect_history(1'b0, "after a restart");

    // the 64th crossing is counted in its cycle 8, phase 0 of the 65th, and each aim needs a run of its own
    step("headers in the cycle that counts the 64th crossing and in the cycle after it");
    if (status_latency < 0)
      fail("no header aimed at the 64th crossing, since the status latency is not known");
    for (int j = 0; j < 2 && status_latency >= 0; j++) begin
      if (j > 0) begin
        runs = segment_count;
        void'(unframe_crossing());
        wait_restart(runs);
      end
      first = segment_first_g[current_segment];
      status_at(crossing_p0(first + 64) + j - status_latency);
      if (status_header_g != first + 64)
        fail($sformatf("status header in crossing %0d of the run, aimed at crossing 65", status_header_g - first + 1));
      else
        expect_history(j[0], $sformatf("with the header %0d cycles after the cycle that counts the 64th crossing", j));
    end

    step("CLEAR_ERRORS leaves history full");
    command_clear();
    request_status_and_wait();
    expect_history(1'b1, "after CLEAR_ERRORS");

    step("link 5 reset alone in mid-traffic, a crossing and a STATUS_REQUEST in the first cycle after it");
    accept_percent = 10;
    wait_crossings(6);
    link_reset(5, 5);
    status_at(core_cycle + 1);
    expect_history(1'b1, "after a link reset");
    wait_crossings(8);
    request_status_and_wait();
    expect_history(1'b1, "after a link reset and 8 crossings");

    step("readout reset alone in mid-traffic, a STATUS_REQUEST in the first cycle after it");
    accept_percent = 25;
    ro_mode = RO_RANDOM;
    ro_ready_percent = 60;
    start = core_cycle;
    while ((record_buffer.size() < 3 || record_need != 41) && core_cycle - start < 3000)
      @(negedge ro_clk);
    if (record_buffer.size() < 3)
      fail("no copy record in flight for the readout reset");
    ro_mode = RO_ALWAYS;
    readout_reset(3);
    repeat (2)
      @(posedge ro_clk);
    accept_percent = 10;
    status_at(core_cycle + 1);
    expect_history(1'b1, "after a readout reset");
    wait_crossings(8);
    request_status_and_wait();
    expect_history(1'b1, "after a readout reset and 8 crossings");

    step("core reset alone in mid-traffic, a STATUS_REQUEST in the first cycle after it");
    wait_commands();
    @(negedge core_clk);
    #(core_period / 4.0);
    core_rst_n = 1'b0;
    reset_generation++;
    generation_cycle = core_cycle;
    mark_unresolved(2);
    mark_requests_lost();
    wait_cycles(6);
    core_released();
    core_rst_n = 1'b1;
    release_cycle = core_cycle;
    framing_expected = 1'b0;
    status_at(release_cycle + 2);
    expect_history(1'b0, "after a core reset");
    wait_l1(500, g);
    framing_expected = 1'b1;
    probe_phase();
    wait_for_crossing(segment_first_g[current_segment] + 64, 1200);
    request_status_and_wait();
    expect_history(1'b1, "64 crossings after a core reset");
    final_check();
  endtask

  // framing faults
  // A record without a marker, then a record whose tag reads one or two crossings ahead, on a link that
  // is not aligned and so discards it. The bench expects the link good again from the fourth crossing on.
  task automatic wrong_tag(int i, int faults, string label);
    int g;
    int whole;
    g = generated_upto[i] + 3;
    while (g % 8 != 0)
      g++;
    fault_at[g][i] |= X_NOMARKER;
    fault_at[g + 1][i] |= faults;
    step($sformatf("%s: no marker on link %0d in crossing %0d, its tag reads ahead in crossing %0d", label, i, g,
                   g + 1));
    wait_for_crossing(g + 3, 600);
    whole = 0;
    for (int j = 0; j < 10; j++) begin
      int seen;
      wait_l1(200, seen);
      if (seen < 0)
        break;
      if (l1_data[62:59] == LINKS)
        whole++;
      else
        fail($sformatf("%s: crossing %0d framed with %0d records, link %0d not aligned again", label, seen,
                       l1_data[62:59], i));
    end
    step($sformatf("%s: %0d of the 10 crossings from crossing %0d on framed with all ten records", label, whole,
                   g + 4));
  endtask

  // Nine links within 0.3 word and the chosen link words_late behind them, from power-up or, when the core
  // already runs, from a core reset. The late link must be left out of the sums and flagged (sync, overflow),
  // and the nine framed in every crossing after at most two restarts.
  task automatic late_link_from_power_up(int link, int words_late);
    int start;
    int runs;
    int framed;
    int first_cycle;
    int top;
    int first_run;
    bit powered;
    string origin;
    logic [31:0] status_sync;
    logic [31:0] status_overflow;
    powered = core_rst_n;
    origin = powered ? "the core reset" : "power-up";
    first_run = segment_count;
    if (powered) begin
      @(negedge core_clk);
      #(core_period / 4.0);
      core_rst_n = 1'b0;
      reset_generation++;
      generation_cycle = core_cycle;
      mark_unresolved(2);
      mark_requests_lost();
      top = 0;
      for (int i = 0; i < LINKS; i++)
        if (word_offset[i] > top)
          top = word_offset[i];
      for (int i = 0; i < LINKS; i++) begin
        word_offset_next[i] = top + 8;
        drift_amplitude[i] = 0.0;
        ramp[i] = 0.0;
        ramp_target[i] = 0.0;
        rx_phase[i] = 3.0 + 0.03 * i * rx_period;
      end
      word_offset_next[link] = top + 8 - words_late;
    end
    else begin
      setup_links(0, 0.0);
      for (int i = 0; i < LINKS; i++) begin
        rx_phase[i] = 3.0 + 0.03 * i * rx_period;
        word_offset[i] = 40;
        word_offset_next[i] = 40;
      end
      word_offset[link] = 40 - words_late;
      word_offset_next[link] = word_offset[link];
    end
    rx_phase[link] = 3.0 + 0.15 * rx_period;
    link_maybe_begin(link);
    restart_allowed = 1'b1;
    framing_expected = 1'b0;
    #200;
    start = core_cycle;
    if (powered) begin
      core_released();
      core_rst_n = 1'b1;
      step($sformatf("link %0d %0d words behind the other nine from a core reset", link, words_late));
    end
    else begin
      release_all_resets();
      step($sformatf("link %0d %0d words behind the other nine from power-up", link, words_late));
    end
    wait_cycles(8 * 48);
    for (int i = 0; i < LINKS; i++) begin
      add_event(FL_SYNC, i, start, core_cycle, 1'b0);
      add_event(FL_OVERFLOW, i, start, core_cycle, 1'b0);
      add_event(FL_TIMEOUT, i, start, core_cycle, 1'b0);
    end
    request_status_and_wait();
    status_overflow = last_status[2];
    command_clear();
    wait_commands();
    runs = segment_count - first_run;
    framed = 0;
    first_cycle = -1;
    start = core_cycle;
    while (framed < 20 && core_cycle - start < 8 * 24) begin
      int seen;
      seen = l1_outputs;
      @(negedge core_clk);
      if (l1_outputs != seen) begin
        if (first_cycle < 0)
          first_cycle = last_l1_cycle;
        framed++;
        if (l1_data[62:59] != LINKS - 1)
          fail($sformatf("link %0d %0d words late: crossing %0d framed with %0d records, not the nine", link, words_late,
                         last_g, l1_data[62:59]));
      end
    end
    step($sformatf("link %0d %0d words late: %0d starts of the voter since %s, %0d of 20 crossings framed after them",
                   link, words_late, segment_count - first_run, origin, framed));
    if (runs > 3 || framed < 20 || segment_count - first_run != runs || last_l1_cycle - first_cycle != 8 * 19)
      fail($sformatf("link %0d %0d words late: the nine not framed in every crossing after at most two restarts",
                     link, words_late));
    request_status_and_wait();
    status_sync = last_status[1];
    if (!status_sync[20 + link] || !status_overflow[10 + link])
      fail($sformatf("link %0d %0d words late: sync flag %b after the 20 crossings, overflow flag %b before them",
                     link, words_late, status_sync[20 + link], status_overflow[10 + link]));
    restart_allowed = 1'b0;
  endtask

  // A link that gives up a held marker while the voter waits for a target predicts that marker's tag plus 1,
  // whatever the words of its record hold. With link 8 LINK_FIFO_DEPTH words behind the other nine, the first
  // wait after a core reset ends at the time limit, and the nine give up the target and start at the crossing
  // after it. A second core reset released at the same word of a record, with a wrong tag in link 5's record of
  // the given-up target, must frame the same crossing first, after the same delay and with the same records.
  task automatic given_up_target();
    int ahead [LINKS];
    int g;
    int g_release;
    int release_cycle;
    int start;
    int offset [2];
    int delay [2];
    int records [2];
    accept_percent = 0;
    for (int i = 0; i < LINKS; i++)
      ahead[i] = FIFO_DEPTH;
    ahead[8] = 0;
    restart_allowed = 1'b1;
    framing_expected = 1'b0;
    start = core_cycle;
    core_reset_with_skews(ahead, 10);
    wait_l1(8 * 40, g);
    wait_crossings(2);
    for (int run = 0; run < 2; run++) begin
      @(negedge core_clk);
      #(core_period / 4.0);
      core_rst_n = 1'b0;
      reset_generation++;
      generation_cycle = core_cycle;
      mark_unresolved(2);
      mark_requests_lost();
      wait_cycles(6);
      while (link_crossing_now(0) % 8 != 0 || driven_word[0] % 4 != 1)
        @(negedge core_clk);
      g_release = link_crossing_now(0);
      if (run == 1)
        fault_at[g_release + offset[0] - 1][5] |= X_BADTAG;
      core_released();
      core_rst_n = 1'b1;
      release_cycle = core_cycle;
      wait_l1(8 * 40, g);
      offset[run] = g - g_release;
      delay[run] = last_l1_cycle - release_cycle;
      records[run] = l1_data[62:59];
      step($sformatf("given-up target%s: release at word 1 of crossing %0d, crossing %0d framed first with %0d records, l1 after %0d cycles",
                     run == 1 ? ", wrong tag on link 5" : "", g_release, g, records[run], delay[run]));
      wait_crossings(2);
    end
    if (records[0] != LINKS - 1)
      fail($sformatf("given-up target: first crossing framed with %0d records, not the nine", records[0]));
    if (offset[1] != offset[0] || delay[1] != delay[0] || records[1] != records[0])
      fail($sformatf("given-up target: with a wrong tag in link 5's given-up record, crossing %0d after the release framed first with %0d records after %0d cycles, without it %0d with %0d after %0d",
                     offset[1], records[1], delay[1], offset[0], records[0], delay[0]));
    for (int i = 0; i < LINKS; i++) begin
      add_event(FL_SYNC, i, start, core_cycle, 1'b0);
      add_event(FL_OVERFLOW, i, start, core_cycle, 1'b0);
      add_event(FL_TIMEOUT, i, start, core_cycle, 1'b0);
    end
    restart_allowed = 1'b0;
  endtask

  task automatic run_framing();
    int ahead [LINKS];
    ro_mode = RO_RANDOM;
    ro_ready_percent = 90;
    late_link_from_power_up(8, 6);
    given_up_target();
    late_link_from_power_up(2, 6);

    // skew of SKEW_MAX words, link 6 the earliest and link 5 the latest
    for (int i = 0; i < LINKS; i++)
      ahead[i] = SKEW_MAX * ((15 - i) % 10) / 9;
    core_reset_with_skews(ahead, 10);
    link_maybe_end(8, 6);
    link_maybe_end(2, 6);
    framing_expected = 1'b0;
    begin
      int g;
      wait_l1(500, g);
    end
    framing_expected = 1'b1;
    wait_crossings(10);
    probe_phase();
    accept_percent = 10;
    wrong_tag(6, X_TAGNEXT, "tag one ahead on the earliest link");

    // a core reset brings link 6 back if it is still lost
    link_maybe_begin(6);
    core_reset_with_skews(ahead, 10);
    link_maybe_end(6, 6);
    check_crossings_after_start(10);
    wrong_tag(5, X_TAGSKIP, "tag two ahead on the latest link");
    request_status_and_wait();
    final_check();
  endtask

  initial begin
    wait (config_ready);
    case (test_name)
      "workload": run_workload();
      "vectors": run_vectors();
      "reset_link": run_reset_link();
      "reset_readout": run_reset_readout();
      "reset_core": run_reset_core();
      "align": run_align();
      "link_errors": run_link_errors();
      "accepts": run_accepts();
      "commands": run_commands();
      "history": run_history();
      "framing": run_framing();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
