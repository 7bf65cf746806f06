`timescale 1ps / 1ps

module framing_tb #(
  parameter int DEPTH = 8
);

  localparam int CORE_HALF = 6068;
  localparam int RX_HALF = 2 * CORE_HALF;
  localparam int RX_PERIOD = 2 * RX_HALF;

  logic       core_clk = 1'b0;
  logic       core_reset_n = 1'b0;
  logic [9:0] rx_clk = '0;
  logic [9:0] rx_reset_n = '0;
  int         rx_phase [10];
  int         rx_drift [10];
  int         rx_shift [10];
  logic       stopped [10];

  initial begin
    forever #(CORE_HALF) core_clk = !core_clk;
  end

  for (genvar i = 0; i < 10; i++) begin : g_clock
    initial begin
      int half;
      #1;
      #(1000 + rx_phase[i]);
      forever begin
        half = RX_HALF + rx_drift[i] + rx_shift[i];
        rx_shift[i] = 0;
        #(half);
        if (!stopped[i]) begin
          rx_clk[i] = !rx_clk[i];
        end
      end
    end
  end

  // links: link i sends crossing c, word k as word 4c + k + lag[i] of its own count, or a word
  // with odd parity and no marker while it is quiet
  int          lag [10];
  logic        quiet [10];
  int unsigned sent_words [10];
  logic [31:0] rx_data [10];

  // record faults: no marker in one crossing and the unmarked_more after it, another tag in the next
  int unsigned unmarked [10];
  int unsigned unmarked_more [10];
  int unsigned retagged [10];
  logic [2:0]  retag [10];

  // accept bit (bit 29 of word 0) of one crossing set to accept_value
  int unsigned accept_crossing [10];
  logic        accept_value [10];

  // extra words sent at the next record boundary, without marker and with even parity, so that the
  // link falls that many words behind
  int unsigned filler [10];

  // tag bit (bit 29) of one word of one crossing inverted, with the parity left odd or made even again
  int unsigned flipped [10];
  int          flipped_word [10];
  bit          flipped_odd [10];

  function automatic logic [31:0] make_word(input int unsigned crossing, input int link, input int k);
    logic [27:0] data;
    logic [31:0] word;
    data = {crossing[15:0], 2'(k), 4'(link), 6'(crossing + k)};
    word = {1'b0, 1'b0, k == 0 ? crossing[4] : crossing[k-1], k == 0, data};
    word[31] = ^word;
    return word;
  endfunction

  function automatic logic [31:0] sent_word(input int unsigned crossing, input int link, input int k);
    logic [31:0] word;
    word = make_word(crossing, link, k);
    if (crossing == accept_crossing[link] && k == 0) begin
      word[29] = accept_value[link];
      word[31] = ^word[30:0];
    end
    return word;
  endfunction

  for (genvar i = 0; i < 10; i++) begin : g_stream
    always @(negedge rx_clk[i]) begin
      int unsigned position;
      logic [31:0] word;
      sent_words[i]++;
      position = sent_words[i] + 4000 - lag[i];
      if (filler[i] != 0 && position % 4 == 0) begin
        filler[i]--;
        lag[i]++;
        word = {4'b0000, 28'(sent_words[i] * 28'h0012345)};
      end else begin
        word = make_word(position / 4, i, position % 4);
        if (position / 4 >= unmarked[i] && position / 4 <= unmarked[i] + unmarked_more[i] && position % 4 == 0) begin
          word[28] = 1'b0;
        end
        if (position / 4 == accept_crossing[i] && position % 4 == 0) begin
          word[29] = accept_value[i];
        end
        if (position / 4 == retagged[i] && position % 4 != 0) begin
          word[29] = retag[i][position % 4 - 1];
        end
      end
      word[31] = ^word[30:0];
      if (position / 4 == flipped[i] && position % 4 == flipped_word[i]) begin
        word[29] = !word[29];
        word[31] = word[31] ^ !flipped_odd[i];
      end
      rx_data[i] <= quiet[i] ? 32'h1 : word;
    end
  end

  // framing side
  logic [9:0]    cfg_mask = '0;
  logic          clear_errors = 1'b0;
  logic          frame_running;
  logic          frame_targeting;
  logic [2:0]    frame_phase;
  logic [2:0]    frame_tag;
  logic          frame_skip;
  logic [9:0]    link_masked;
  logic [9:0]    link_rearm;
  logic [9:0]    sync_error;
  logic [9:0]    skew_error;
  logic [9:0]    accept_error;
  logic [9:0]    link_up;
  logic [9:0]    link_active;
  logic [9:0]    link_holding;
  logic [9:0]    link_dropping;
  logic [9:0]    link_full;
  logic [9:0]    link_fresh;
  logic [59:0]   link_words;
  logic [29:0]   link_tag;
  logic [9:0]    link_good;
  logic [9:0]    link_accept;
  logic [9:0]    link_restart;
  logic [69:0]   link_errors;
  logic [1279:0] record_raw;
  logic [9:0]    record_contribute;
  logic          record_valid;
  logic [11:0]   record_crossing;
  logic          record_accept;
  logic          voter_restart;
  logic          voter_running;
  logic [11:0]   crossing_now;
  logic [69:0]   link_flags;
  logic [9:0]    links_up;

  for (genvar i = 0; i < 10; i++) begin : g_link
    link_front_end #(
      .DEPTH(DEPTH)
    ) u_link (
      .rx_clk           (rx_clk[i]),
      .rx_reset_n       (rx_reset_n[i]),
      .rx_data          (rx_data[i]),
      .core_clk         (core_clk),
      .core_reset_n     (core_reset_n),
      .frame_running    (frame_running),
      .frame_targeting  (frame_targeting),
      .frame_phase      (frame_phase),
      .frame_tag        (frame_tag),
      .frame_skip       (frame_skip),
      .frame_rearm      (link_rearm[i]),
      .link_masked      (link_masked[i]),
      .sync_error       (sync_error[i]),
      .skew_error       (skew_error[i]),
      .accept_error     (accept_error[i]),
      .clear_errors     (clear_errors),
      .link_up          (link_up[i]),
      .link_active      (link_active[i]),
      .link_holding     (link_holding[i]),
      .link_dropping    (link_dropping[i]),
      .link_full        (link_full[i]),
      .link_fresh       (link_fresh[i]),
      .link_words       (link_words[6*i +: 6]),
      .link_tag         (link_tag[3*i +: 3]),
      .record_good      (link_good[i]),
      .record_accept_bit(link_accept[i]),
      .restart_request  (link_restart[i]),
      .error_flags      (link_errors[7*i +: 7]),
      .record_words     (record_raw[128*i +: 128]),
      .record_contribute(record_contribute[i])
    );
  end

  framing_voter #(
    .DEPTH(DEPTH)
  ) u_voter (
    .clk            (core_clk),
    .reset_n        (core_reset_n),
    .cfg_mask       (cfg_mask),
    .link_up        (link_up),
    .link_active    (link_active),
    .link_holding   (link_holding),
    .link_dropping  (link_dropping),
    .link_full      (link_full),
    .link_fresh     (link_fresh),
    .link_words     (link_words),
    .link_tag       (link_tag),
    .link_good      (link_good),
    .link_accept    (link_accept),
    .link_restart   (link_restart),
    .link_errors    (link_errors),
    .frame_running  (frame_running),
    .frame_targeting(frame_targeting),
    .frame_phase    (frame_phase),
    .frame_tag      (frame_tag),
    .frame_skip     (frame_skip),
    .link_masked    (link_masked),
    .link_rearm     (link_rearm),
    .sync_error     (sync_error),
    .skew_error     (skew_error),
    .accept_error   (accept_error),
    .record_valid   (record_valid),
    .record_crossing(record_crossing),
    .record_accept  (record_accept),
    .voter_restart  (voter_restart),
    .voter_running  (voter_running),
    .crossing_now   (crossing_now),
    .link_flags     (link_flags),
    .links_up       (links_up)
  );

  int failures = 0;

  task automatic fail(input string message);
    failures++;
    $display("FAIL %0t ps: %s", $time, message);
  endtask

  // record bus checks
  // Every contributing record must be the crossing whose tag the voter counts, the same on
  // every link, and records must come every eight cycles while the voter runs.
  int          framed = 0;
  int          restarts = 0;
  int          contributions [10];
  int          cycle = 0;
  int          last_valid = -1;
  int unsigned expected_crossing = 0;
  bit          expect_gapless = 0;
  // links far out of range may deliver a crossing a multiple of eight away, which their 3-bit tag
  // cannot tell apart; for them only the tag and the words of their own crossing are checked
  logic [9:0]  aliasing = '0;

  // contributions and vote of the crossing whose accept bits were set
  logic [9:0]  accept_contribute;
  logic        accept_voted;

  // one link watched from a given crossing on
  int          watch_link = -1;
  int unsigned watch_from = 0;
  int          watch_crossings = 0;
  int          watch_missed = 0;

  // the history selects its write word by its step alone, which needs records eight cycles apart or more
  int          previous_record = -1;

  always @(posedge core_clk) begin
    cycle++;
    if (voter_restart) begin
      restarts++;
    end
    if (record_valid) begin
      int unsigned crossing;
      bit          first;
      int          voted;
      int          counted;
      first = 1;
      framed++;
      if (previous_record >= 0 && cycle - previous_record < 8) begin
        fail($sformatf("records %0d cycles apart, under the history's eight", cycle - previous_record));
      end
      previous_record = cycle;
      if (expect_gapless && last_valid >= 0 && cycle - last_valid != 8) begin
        fail($sformatf("records %0d cycles apart", cycle - last_valid));
      end
      last_valid = cycle;
      for (int i = 0; i < 10; i++) begin
        if (record_contribute[i]) begin
          contributions[i]++;
          crossing = {16'h0, record_raw[128*i+12 +: 16]};
          if (crossing[2:0] != record_crossing[2:0]) begin
            fail($sformatf("link %0d delivered crossing %0d for tag %0d", i, crossing, record_crossing[2:0]));
          end
          if (aliasing[i]) begin
            // tag checked above, words below
          end else if (first) begin
            expected_crossing = crossing;
            first = 0;
          end else if (crossing != expected_crossing) begin
            fail($sformatf("link %0d delivered crossing %0d with %0d", i, crossing, expected_crossing));
          end
          for (int k = 0; k < 4; k++) begin
            if (record_raw[128*i+32*k +: 32] != sent_word(crossing, i, k)) begin
              fail($sformatf("link %0d word %0d of crossing %0d wrong", i, k, crossing));
            end
          end
        end
        if (link_masked[i] && record_raw[128*i +: 128] != '0) begin
          fail($sformatf("masked link %0d record not zero", i));
        end
      end

      // The bench sends normal records in order only, so the contributing records are exactly the good
      // ones, and the vote and the accept flags must follow their accept bits.
      voted = 0;
      counted = 0;
      for (int i = 0; i < 10; i++) begin
        if (record_contribute[i]) begin
          counted++;
          voted += record_raw[128*i+29];
        end
      end
      if (record_accept != (2 * voted > counted)) begin
        fail($sformatf("voted accept %b with %0d of %0d contributing records accepting, contributing %b",
                       record_accept, voted, counted, record_contribute));
      end
      for (int i = 0; i < 10; i++) begin
        if (record_contribute[i] && accept_error[i] != (record_raw[128*i+29] != record_accept)) begin
          fail($sformatf("link %0d contributed accept %b to a vote of %b with accept flag event %b", i,
                         record_raw[128*i+29], record_accept, accept_error[i]));
        end
      end

      if (!first && expected_crossing == accept_crossing[0]) begin
        accept_contribute = record_contribute;
        accept_voted = record_accept;
      end

      if (watch_link >= 0 && !first && expected_crossing >= watch_from) begin
        watch_crossings++;
        if (!record_contribute[watch_link]) begin
          watch_missed++;
        end
      end
    end
  end

  // flags, late sides and restart requests seen since the last clear of these counts
  logic [69:0] flags_seen = '0;
  logic [9:0]  late_seen = '0;
  int          restart_requests [10];

  always @(posedge core_clk) begin
    flags_seen = flags_seen | link_flags;
    late_seen = late_seen | skew_error;
    for (int i = 0; i < 10; i++) begin
      if (link_restart[i]) begin
        restart_requests[i]++;
      end
    end
  end

  // steps end just after a rising edge, once every process of that edge has run
  // four-state check: once the resets are released, no control signal may be unknown
  bit check_known = 0;

  always @(negedge core_clk) begin
    if (check_known && (^{record_valid, record_contribute, record_crossing, record_accept, voter_restart,
                           voter_running, crossing_now, link_flags, links_up, frame_running, frame_targeting,
                           frame_phase, frame_tag, frame_skip, link_active, link_holding, link_dropping, link_full,
                           link_fresh, link_tag, link_good, link_accept, link_restart, sync_error,
                           accept_error}) === 1'bx) begin
      fail("unknown control signal");
    end
  end

  // a link that takes part in a target wait must never read a stale word
  localparam logic [1:0] TARGET_STATE = 2'd1;

  logic [9:0] stale_load;
  bit         check_target = 0;
  int         target_stale = 0;
  int         leave_outs = 0;

  for (genvar i = 0; i < 10; i++) begin : g_stale
    assign stale_load[i] = g_link[i].u_link.load && g_link[i].u_link.read_stale;
  end

  always @(posedge core_clk) begin
    if (check_target && u_voter.state == TARGET_STATE && (stale_load & u_voter.participating) != '0) begin
      target_stale++;
    end
    if (check_target && u_voter.left_out != '0) begin
      leave_outs++;
    end
  end

  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
    #1;
  endtask

  task automatic clear_flags();
    @(posedge core_clk);
    clear_errors <= 1'b1;
    @(posedge core_clk);
    clear_errors <= 1'b0;
    // step past the edge, so that a count window that follows starts after its record
    #1;
  endtask

  task automatic reset_counts();
    framed = 0;
    restarts = 0;
    for (int i = 0; i < 10; i++) begin
      contributions[i] = 0;
    end
  endtask

  function automatic logic [9:0] flag(input int f);
    return link_flags[10*f +: 10];
  endfunction

  task automatic expect_run(input string label, input int crossings, input logic [9:0] contributing);
    for (int i = 0; i < 10; i++) begin
      if (contributing[i] && contributions[i] != crossings) begin
        fail($sformatf("%s: link %0d contributed %0d of %0d", label, i, contributions[i], crossings));
      end
    end
    if (framed != crossings) begin
      fail($sformatf("%s: %0d of %0d crossings framed", label, framed, crossings));
    end
  endtask

  task automatic wait_running(input int limit);
    int waited = 0;
    while (!voter_running && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!voter_running) begin
      fail("voter never started");
    end
  endtask

  // Word n of link i leaves its pins at placement_time + arrival[i] + (n - placement_word) rx periods.
  // Each link takes its new lag and clock shift at its next falling edge.
  int     arrival [10];
  longint placement_time;
  longint placement_word;

  // Watch the whole clock vector, because Icarus can miss the edge of a bit selected by a variable.
  task automatic falling_edge(input int link);
    logic last;
    last = rx_clk[link];
    forever begin
      @(rx_clk);
      if (last && !rx_clk[link]) begin
        break;
      end
      last = rx_clk[link];
    end
  endtask

  task automatic place_links();
    longint word;
    word = sent_words[0];
    placement_time = $time;
    placement_word = word + 4000 - lag[0];
    for (int i = 0; i < 10; i++) begin
      longint now;
      longint due;
      longint words;
      falling_edge(i);
      #1;
      now = $time;
      word = sent_words[i];
      word = word + 4000 - lag[i];
      due = placement_time + arrival[i] - (now - 1) - (placement_word - word) * RX_PERIOD;
      words = due / RX_PERIOD;
      if (due % RX_PERIOD < 0) begin
        words--;
      end
      lag[i] += int'(words);
      rx_shift[i] = int'(due - words * RX_PERIOD);
    end
  endtask

  // every link later by the same amount, with no word lost
  task automatic shift_links(input int amount);
    for (int i = 0; i < 10; i++) begin
      falling_edge(i);
      #1;
      rx_shift[i] = amount;
    end
    cycles(8);
  endtask

  // the link's clock stops for a number of rx periods, so its words arrive that much later
  task automatic hold_clock(input int link, input int words);
    falling_edge(link);
    #1;
    stopped[link] = 1'b1;
    #(2 * words * RX_HALF + RX_HALF / 2 - 1);
    stopped[link] = 1'b0;
  endtask

  // every reset asserted while the links are placed, then the chosen rx resets and the core released
  task automatic start_placed(input logic [9:0] released);
    core_reset_n = 1'b0;
    rx_reset_n = '0;
    cycles(2);
    place_links();
    cycles(4);
    rx_reset_n = released;
    cycles(3);
    core_reset_n = 1'b1;
  endtask

  int unsigned random_state = 32'h1d87_2b41;

  function automatic int next_random(input int range);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state % range);
  endfunction

  // every reset released in a random order within three core cycles
  task automatic release_scattered();
    int release_ns [11];
    for (int j = 0; j < 11; j++) begin
      release_ns[j] = next_random(6 * CORE_HALF / 1000);
    end
    for (int t = 0; t <= 6 * CORE_HALF / 1000; t++) begin
      for (int j = 0; j < 10; j++) begin
        if (release_ns[j] == t) begin
          rx_reset_n[j] = 1'b1;
        end
      end
      if (release_ns[10] == t) begin
        core_reset_n = 1'b1;
      end
      #1000;
    end
  endtask

  function automatic int unsigned link_crossing(input int link);
    return (sent_words[link] + 4000 - lag[link]) / 4;
  endfunction

  function automatic logic [9:0] seen(input int f);
    return flags_seen[10*f +: 10];
  endfunction

  task automatic clear_seen();
    flags_seen = '0;
    late_seen = '0;
    for (int i = 0; i < 10; i++) begin
      restart_requests[i] = 0;
    end
  endtask

  // A record without a marker, then a discarded record whose tag reads ahead, at a skew of DEPTH-2
  // words. The link numbered latest comes last and the one after it first (links 5 and 6 by default),
  // and the record without a marker is of the next crossing whose tag is first_tag. The next complete
  // record must teach the link its tag again, so that it is aligned from the fourth crossing on.
  task automatic wrong_tag(input int link, input int ahead, input string label, input int latest = 5,
                           input int first_tag = 0);
    int unsigned crossing;
    int          waited;
    for (int i = 0; i < 10; i++) begin
      arrival[i] = (DEPTH - 2) * RX_PERIOD * ((i + 9 - latest) % 10) / 9;
    end
    start_placed('1);
    wait_running(400);
    cycles(8 * 20);
    crossing = (link_crossing(link) + 3 + 7) / 8 * 8 + first_tag;
    reset_counts();
    clear_seen();
    expect_gapless = 1;
    unmarked[link] = crossing;
    retagged[link] = crossing + 1;
    retag[link] = 3'(crossing + 1 + ahead);
    watch_link = link;
    watch_from = crossing + 4;
    watch_crossings = 0;
    watch_missed = 0;
    waited = 0;
    while (watch_crossings < 10 && waited < 8 * 30) begin
      cycles(1);
      waited++;
    end
    watch_link = -1;
    unmarked[link] = 0;
    retagged[link] = 0;
    if (watch_crossings < 10) begin
      fail($sformatf("%s: %0d of 10 crossings framed from crossing %0d on", label, watch_crossings, crossing + 4));
    end
    if (watch_missed != 0) begin
      fail({$sformatf("%s: link %0d not aligned again, missing from %0d of %0d crossings from crossing %0d on",
                      label, link, watch_missed, watch_crossings, crossing + 4),
            $sformatf(" (sync %b, overflow %b, restart requests %0d)", flags_seen[30 + link], flags_seen[40 + link],
                      restart_requests[link])});
    end
    if (restarts != 0) begin
      fail($sformatf("%s: %0d voter restarts", label, restarts));
    end
    for (int i = 0; i < 10; i++) begin
      if (i != link && contributions[i] != framed) begin
        fail($sformatf("%s: link %0d contributed %0d of %0d", label, i, contributions[i], framed));
      end
    end
    expect_gapless = 0;
  endtask

  // The late link must be left out and flagged, and the other nine framed in every crossing after at
  // most two restarts. Restarts are counted over 48 crossings of settling and the 20 crossings checked.
  task automatic expect_left_out(input string label, input int late);
    logic [9:0] others;
    int         settle_restarts;
    bit         overflow_late;
    others = ~(10'b1 << late);
    reset_counts();
    clear_seen();
    cycles(8 * 48);
    settle_restarts = restarts;
    overflow_late = flags_seen[40 + late];
    clear_flags();
    reset_counts();
    clear_seen();
    expect_gapless = 1;
    cycles(8 * 20);
    expect_gapless = 0;
    if (settle_restarts + restarts > 2 || framed != 20) begin
      fail($sformatf("%s: %0d voter restarts in 68 crossings, %0d of the last 20 framed, voter running %b", label,
                     settle_restarts + restarts, framed, voter_running));
    end else begin
      expect_run(label, 20, others);
    end
    if (contributions[late] != 0) begin
      fail($sformatf("%s: link %0d contributed %0d of %0d", label, late, contributions[late], framed));
    end
    if (!flags_seen[30 + late] || !overflow_late) begin
      fail($sformatf("%s: link %0d sync flag %b in the last 20 crossings, overflow flag %b before them", label, late,
                     flags_seen[30 + late], overflow_late));
    end
    if (((seen(3) | seen(4)) & others) != '0) begin
      fail($sformatf("%s: sync flags %b, overflow flags %b in the last 20 crossings", label, seen(3), seen(4)));
    end
  endtask

  // Links 0 to 7 and 9 within 0.3 word, or in two groups with the links of later_group offset_percent
  // hundredths of a word behind the rest, and link 8 words_late behind the early group from the start
  // or after a stop of its clock.
  task automatic late_link(input int words_late, input bit mid_run, input logic [9:0] later_group = '0,
                           input int offset_percent = 0);
    string label;
    label = $sformatf("link 8 %0d words late from the start", words_late);
    if (mid_run) begin
      label = $sformatf("link 8 falls %0d words behind in mid-run", words_late);
    end
    if (later_group != '0) begin
      label = $sformatf("%s, links %b %0d.%02d words after the rest", label, later_group, offset_percent / 100,
                        offset_percent % 100);
    end
    for (int i = 0; i < 10; i++) begin
      arrival[i] = RX_PERIOD * 3 * i / 100;
      if (later_group[i]) begin
        arrival[i] += RX_PERIOD * offset_percent / 100;
      end
    end
    arrival[8] = mid_run ? RX_PERIOD * 15 / 100 : words_late * RX_PERIOD + RX_PERIOD * 15 / 100;
    start_placed('1);
    if (mid_run) begin
      wait_running(400);
      cycles(8 * 10);
      hold_clock(8, words_late);
    end
    expect_left_out(label, 8);
  endtask

  // result line of one named test
  int test_failures = 0;

  task automatic begin_test();
    test_failures = failures;
  endtask

  task automatic end_test(input string label);
    if (failures == test_failures) begin
      $display("PASS %s", label);
    end else begin
      $display("FAIL %s: %0d failures", label, failures - test_failures);
    end
  endtask

  // Links 1 to 9 within 0.23 word of each other and link 0 DEPTH-0.75 words after the latest of them
  // (DEPTH-0.52 after the earliest), all from power-up. The rx clocks sit phase_percent hundredths of a
  // word after a reference edge. Link 0 lies beyond what its storage absorbs but less than DEPTH words
  // behind.
  task automatic short_late_link(input int phase_percent);
    string label;
    int    phase;
    label = $sformatf("link 0 %0d.25 to %0d.48 words behind nine links from power-up, phase %0d.%02d word", DEPTH - 1,
                      DEPTH - 1, phase_percent / 100, phase_percent % 100);
    begin_test();
    phase = RX_PERIOD * phase_percent / 100;
    for (int i = 1; i < 10; i++) begin
      arrival[i] = phase + RX_PERIOD * 23 * (i - 1) / 800;
    end
    arrival[0] = phase + RX_PERIOD * (100 * DEPTH - 52) / 100;
    start_placed('1);
    expect_left_out(label, 0);
    end_test(label);
  endtask

  // Ten links within 0.5 word, link 7 the earliest and the others 0.2 to 0.5 word after it, framed. Link 7
  // then sends DEPTH extra words after one record, so that it lies DEPTH-0.5 to DEPTH-0.2 words behind
  // the others. The rx clocks sit phase_percent hundredths of a word after a reference edge.
  task automatic fallen_behind_link(input int phase_percent);
    string label;
    int    phase;
    int    other;
    label = $sformatf("link 7 falls %0d words behind in mid-run, to %0d.50 to %0d.80 words behind, phase %0d.%02d word",
                      DEPTH, DEPTH - 1, DEPTH - 1, phase_percent / 100, phase_percent % 100);
    begin_test();
    phase = RX_PERIOD * phase_percent / 100;
    other = 0;
    for (int i = 0; i < 10; i++) begin
      if (i == 7) begin
        arrival[i] = phase;
      end else begin
        arrival[i] = phase + RX_PERIOD * (20 + 30 * other / 8) / 100;
        other++;
      end
    end
    start_placed('1);
    wait_running(400);
    cycles(8 * 10);
    reset_counts();
    expect_gapless = 1;
    cycles(8 * 10);
    expect_gapless = 0;
    expect_run({label, ", before the fault"}, 10, '1);
    filler[7] = DEPTH;
    expect_left_out(label, 7);
    end_test(label);
  endtask

  // stale reads of one link while counted, and links left out by the voter
  bit         stale_watch = 0;
  int         stale_link = 0;
  bit         stale_read = 0;
  logic [9:0] left_out_seen = '0;

  always @(posedge core_clk) begin
    if (stale_watch && stale_load[stale_link]) begin
      stale_read = 1;
    end
    left_out_seen = left_out_seen | u_voter.left_out;
  end

  // Links 1 to 9 evenly spread over width_percent hundredths of a word, link 1 the earliest, and link 0
  // beyond_percent hundredths of a word beyond the legal skew, behind link 1 or ahead of link 9. The skew of
  // the ten is then DEPTH-2 words plus beyond_percent.
  task automatic spread_nine(input bit ahead, input int width_percent, input int beyond_percent,
                             input int phase_percent);
    string label;
    int    phase;
    int    base;
    int    skew_percent;
    skew_percent = 100 * (DEPTH - 2) + beyond_percent;
    label = $sformatf("nine links spread over %0d.%02d words, link 0 %0d.%02d words %s, phase %0d.%02d word",
                      width_percent / 100, width_percent % 100, skew_percent / 100, skew_percent % 100,
                      ahead ? "ahead of the latest" : "behind the earliest", phase_percent / 100,
                      phase_percent % 100);
    begin_test();
    phase = RX_PERIOD * phase_percent / 100;
    base = ahead ? phase + RX_PERIOD * (skew_percent - width_percent) / 100 : phase;
    for (int i = 1; i < 10; i++) begin
      arrival[i] = base + RX_PERIOD * width_percent * (i - 1) / 800;
    end
    arrival[0] = ahead ? phase : phase + RX_PERIOD * skew_percent / 100;
    start_placed('1);
    expect_spread(label, 0);
    end_test(label);
  endtask

  // The nine links other than the outlier must frame every crossing after at most two restarts and carry
  // no flag once settled. The outlier may be framed in every crossing without a stale read, or left out
  // with its sync flag.
  task automatic expect_spread(input string label, input int outlier);
    int         settle_restarts;
    int         failures_before;
    logic [9:0] nine;
    logic [6:0] nine_flags;
    string      counts;
    failures_before = failures;
    nine = ~(10'b1 << outlier);

    // settle for 48 crossings, then count 20
    reset_counts();
    clear_seen();
    left_out_seen = '0;
    cycles(8 * 48);
    settle_restarts = restarts;
    clear_flags();
    reset_counts();
    clear_seen();
    stale_link = outlier;
    stale_read = 0;
    stale_watch = 1;
    expect_gapless = 1;
    cycles(8 * 20);
    expect_gapless = 0;
    stale_watch = 0;

    if (settle_restarts + restarts > 2 || framed != 20) begin
      fail($sformatf("%s: %0d voter restarts in 68 crossings, %0d of the last 20 framed", label,
                     settle_restarts + restarts, framed));
    end else begin
      expect_run(label, 20, nine);
    end
    for (int f = 0; f < 7; f++) begin
      nine_flags[f] = (seen(f) & nine) != '0;
    end
    if (nine_flags != '0) begin
      fail($sformatf("%s: flags on the nine in the last 20 crossings, sync %b, overflow %b, all kinds %b", label,
                     seen(3) & nine, seen(4) & nine, nine_flags));
    end
    if (contributions[outlier] == 0) begin
      if (!flags_seen[30 + outlier]) begin
        fail($sformatf("%s: link %0d left out without its sync flag", label, outlier));
      end
    end else if (contributions[outlier] != framed || stale_read) begin
      fail($sformatf("%s: link %0d contributed %0d of %0d, stale reads %b", label, outlier, contributions[outlier],
                     framed, stale_read));
    end

    // what happened, on a failure
    if (failures != failures_before) begin
      counts = "";
      for (int i = 0; i < 10; i++) begin
        counts = {counts, $sformatf(" %0d", contributions[i])};
      end
      $display("%s: links 0 to 9 contributed%s of %0d, %0d restarts, left out by the voter %b, sync %b, overflow %b",
               label, counts, framed, settle_restarts + restarts, left_out_seen, seen(3), seen(4));
    end
  endtask

  // Ten links from power-up at spread_percent hundredths of a word after a common reference, which lies
  // phase_percent hundredths of a word after a reference edge.
  int spread_percent [10];

  task automatic spread_ten(input string name, input int outlier, input int phase_percent);
    string label;
    int    phase;
    label = $sformatf("%s, phase %0d.%02d word", name, phase_percent / 100, phase_percent % 100);
    begin_test();
    phase = RX_PERIOD * phase_percent / 100;
    for (int i = 0; i < 10; i++) begin
      arrival[i] = phase + RX_PERIOD * spread_percent[i] / 100;
    end
    start_placed('1);
    expect_spread(label, outlier);
    end_test(label);
  endtask

  // Nine links spread over 1.95 words from link 7, and link 9 DEPTH-0.49 words after link 7.
  task automatic spread_case_a();
    string name;
    int    failed_phases;
    spread_percent = '{49, 171, 97, 195, 122, 24, 73, 0, 146, 100 * DEPTH - 49};
    name = $sformatf("nine links spread over 1.95 words from link 7, link 9 %0d.%02d words after link 7",
                     spread_percent[9] / 100, spread_percent[9] % 100);
    failed_phases = 0;
    for (int step = 0; step < 8; step++) begin
      spread_ten(name, 9, 50 * step / 8);
      failed_phases += failures != test_failures;
    end
    $display("%s %s: %0d of 8 phases failed", failed_phases == 0 ? "PASS" : "FAIL", name, failed_phases);
  endtask

  // Link 9 first, the other nine 2.27 to 12.08 words after it, within 9.81 words of each other. Given for
  // DEPTH 12, where the legal skew is 10 words.
  task automatic spread_case_b();
    string name;
    int    failed_phases;
    spread_percent = '{963, 718, 227, 1208, 350, 840, 472, 595, 1085, 0};
    name = "link 9 12.08 words before link 3, the other nine spread over 9.81 words from 2.27 words after it";
    failed_phases = 0;
    for (int step = 0; step < 8; step++) begin
      spread_ten(name, 9, 50 * step / 8);
      failed_phases += failures != test_failures;
    end
    $display("%s %s: %0d of 8 phases failed", failed_phases == 0 ? "PASS" : "FAIL", name, failed_phases);
  endtask

  // Links 1 to 5 one word before links 0 and 6 to 9, all ten within 1.4 words. Link 0 loses the marker
  // of the target to a quiet record as soon as the voter waits for it, so the others fill while they
  // wait. The start is retried with a later release until the hunt ends in a target wait.
  // Link 0 learns its prediction again when the first holder fills, so it is on neither side and the
  // full holders are left out. A link that waited may still be flagged overflow as late for the full
  // holders, so an overflow without a stale read is printed and not failed.
  task automatic lost_marker_in_wait();
    string       label;
    bit          reached;
    bit          held;
    bit          waiting;
    logic [2:0]  target;
    int          waited;
    int          run_restarts;
    logic [9:0]  stale_seen;
    logic [9:0]  skew_seen;
    logic [9:0]  unexplained;
    label = "marker lost in a target wait";
    for (int i = 0; i < 10; i++) begin
      arrival[i] = rx_phase[i] + (i >= 1 && i <= 5 ? 0 : RX_PERIOD);
    end
    reached = 0;
    for (int attempt = 0; attempt < 16 && !reached; attempt++) begin
      if (attempt == 0) begin
        start_placed('1);
      end else begin
        core_reset_n = 1'b0;
        rx_reset_n = '0;
        cycles(4 + attempt);
        rx_reset_n = '1;
        core_reset_n = 1'b1;
      end
      for (waited = 0; waited < 200 && !voter_running && !frame_targeting; waited++) begin
        cycles(1);
      end

      // a start straight from the hunt is no wait, and it lasts one cycle
      cycles(1);
      reached = frame_targeting;
    end
    if (!reached) begin
      fail($sformatf("%s: no target wait reached", label));
      return;
    end

    // lose one record of link 0, and watch it through the wait
    clear_flags();
    clear_seen();
    reset_counts();
    stale_seen = '0;
    skew_seen = '0;
    held = 0;
    target = frame_tag;
    waiting = 1;
    quiet[0] = 1'b1;
    for (waited = 0; waited < 400 && !voter_running; waited++) begin
      if (waited == 8) begin
        quiet[0] = 1'b0;
      end
      waiting &= frame_targeting && frame_tag == target;
      if (waiting && link_holding[0]) begin
        held = 1;
      end
      stale_seen |= stale_load;
      skew_seen |= skew_error;
      cycles(1);
    end
    quiet[0] = 1'b0;
    if (held) begin
      fail($sformatf("%s: link 0 held the target, so no marker was lost in the wait", label));
    end
    if (!voter_running) begin
      fail($sformatf("%s: voter never started", label));
    end

    // every crossing framed from the fifth of the run on, with no restart
    reset_counts();
    for (waited = 0; waited < 8 * 4; waited++) begin
      stale_seen |= stale_load;
      skew_seen |= skew_error;
      cycles(1);
    end
    run_restarts = restarts;
    reset_counts();
    expect_gapless = 1;
    for (waited = 0; waited < 8 * 20; waited++) begin
      stale_seen |= stale_load;
      skew_seen |= skew_error;
      cycles(1);
    end
    expect_gapless = 0;
    run_restarts += restarts;
    if (run_restarts != 0) begin
      fail($sformatf("%s: %0d voter restarts in the first 24 crossings of the run", label, run_restarts));
    end
    expect_run(label, 20, '1);

    // flags
    if (seen(3) == '0) begin
      fail($sformatf("%s: no link left out with its sync flag (overflow %b)", label, seen(4)));
    end
    if (skew_seen[0]) begin
      fail($sformatf("%s: link 0 on the late side (sync %b, overflow %b)", label, seen(3), seen(4)));
    end
    unexplained = seen(4) & ~stale_seen & ~skew_seen;
    if (unexplained != '0) begin
      fail($sformatf("%s: overflow flags %b without a stale read or a skew error", label, unexplained));
    end
    $display("%s: overflow %b, sync %b, stale reads %b, overflow without a stale read %b", label, seen(4), seen(3),
             stale_seen, seen(4) & ~stale_seen & 10'h3fe);
  endtask

  // Skew of exactly DEPTH-2 words, links 0 to 2 at the early end within 0.1 word, link 3 at the late
  // end. No start may leave an overflow flag, whatever the phase of the link clocks.
  task automatic legal_skew_starts();
    int flagged;
    int starts;
    flagged = 0;
    starts = 0;
    arrival[0] = 0;
    arrival[1] = RX_PERIOD * 5 / 100;
    arrival[2] = RX_PERIOD * 10 / 100;
    arrival[3] = (DEPTH - 2) * RX_PERIOD;
    for (int i = 4; i < 10; i++) begin
      arrival[i] = (DEPTH - 2) * RX_PERIOD * (i - 3) / 7;
    end
    for (int step = 0; step < 24; step++) begin
      string label;
      if (step % 2 == 0) begin
        label = $sformatf("core reset alone, phase step %0d", step / 2);
        if (step == 0) begin
          start_placed('1);
        end else begin
          // the odd 211 ps keeps these phases off the twelfths that the scattered starts use
          core_reset_n = 1'b0;
          shift_links(RX_PERIOD / 12 + 211);
          cycles(step % 5);
          core_reset_n = 1'b1;
        end
      end else begin
        label = $sformatf("every reset scattered, phase step %0d", step / 2);
        for (int i = 0; i < 10; i++) begin
          arrival[i] += RX_PERIOD * 5 / 12;
        end
        core_reset_n = 1'b0;
        rx_reset_n = '0;
        cycles(2);
        place_links();
        cycles(4);
        release_scattered();
      end
      cycles(2);
      clear_seen();
      wait_running(400);
      cycles(8 * 2);
      reset_counts();
      cycles(8 * 10);
      starts++;
      expect_run(label, 10, '1);
      if (seen(4) != '0) begin
        flagged++;
        fail($sformatf("%s: overflow flags %b after a start at a skew of %0d words", label, seen(4), DEPTH - 2));
      end
    end
    $display("legal skew: %0d of %0d starts left an overflow flag", flagged, starts);
  endtask

  // Repeated start at the largest skew: link 0 DEPTH-2 words before link 9, the others within the
  // first half. Link 9 comes up while the voter waits for a target, so the start is made
  // without it, and it then asks for a restart. No overflow flag may follow the restart.
  // Where link 9 still joins the start, the start is retried with link 9 released four cycles
  // later in the wait.
  task automatic repeated_start(input int phase);
    string label;
    int    waited;
    int    attempts;
    bit    joined;
    label = $sformatf("repeated start at the largest skew, phase %0d ps", phase);
    arrival[0] = phase;
    for (int i = 1; i < 9; i++) begin
      arrival[i] = phase + (DEPTH - 2) * RX_PERIOD * i / 16;
    end
    arrival[9] = phase + (DEPTH - 2) * RX_PERIOD;
    joined = 1;
    attempts = 0;
    for (int attempt = 0; attempt < 6 && joined; attempt++) begin
      attempts++;
      if (attempt == 0) begin
        start_placed(10'h1ff);
      end else begin
        core_reset_n = 1'b0;
        rx_reset_n = '0;
        cycles(4);
        rx_reset_n = 10'h1ff;
        cycles(3);
        core_reset_n = 1'b1;
      end
      waited = 0;
      while (!frame_targeting && waited < 400) begin
        cycles(1);
        waited++;
      end
      if (!frame_targeting) begin
        fail($sformatf("%s: no target wait", label));
      end
      cycles(4 * attempt);
      rx_reset_n[9] = 1'b1;
      clear_seen();
      reset_counts();

      // link 9 in the first framed crossing means that it joined the start
      waited = 0;
      while (framed == 0 && waited < 8 * 40) begin
        cycles(1);
        waited++;
      end
      joined = contributions[9] != 0;
    end
    if (joined) begin
      fail($sformatf("%s: link 9 joined the start in every attempt", label));
    end else if (attempts > 1) begin
      $display("%s: link 9 left out of the start with its release %0d cycles into the wait", label,
               4 * (attempts - 1));
    end
    waited = 0;
    while (restart_requests[9] == 0 && waited < 8 * 40) begin
      cycles(1);
      waited++;
    end
    if (restart_requests[9] == 0) begin
      fail($sformatf("%s: link 9 never asked for a restart", label));
    end
    waited = 0;
    reset_counts();
    while (restarts == 0 && waited < 16) begin
      cycles(1);
      waited++;
    end
    if (restarts == 0) begin
      fail($sformatf("%s: no voter restart after link 9 asked for one", label));
    end
    clear_flags();
    clear_seen();
    wait_running(400);
    cycles(8 * 4);
    reset_counts();
    cycles(8 * 10);
    expect_run(label, 10, '1);
    if (seen(4) != '0) begin
      fail($sformatf("%s: overflow flags %b after the restart", label, seen(4)));
    end
  endtask

  // record of one link in one crossing, taken from the record bus when a record of another link shows
  // that crossing
  int           capture_link = -1;
  int unsigned  capture_crossing = 0;
  bit           captured = 0;
  logic [127:0] captured_words;
  logic [9:0]   captured_contribute;
  bit           captured_good;
  bit           captured_sync;
  int           held_drops = 0;
  logic [9:0]   run_drop;

  for (genvar i = 0; i < 10; i++) begin : g_drop
    assign run_drop[i] = frame_running && g_link[i].u_link.drop;
  end

  always @(posedge core_clk) begin
    if (capture_link >= 0) begin
      if (run_drop[capture_link]) begin
        held_drops++;
      end
      if (record_valid && !captured) begin
        for (int i = 0; i < 10; i++) begin
          if (i != capture_link && record_contribute[i] && record_raw[128*i+12 +: 16] == capture_crossing[15:0]) begin
            captured = 1;
          end
        end
        if (captured) begin
          captured_words = record_raw[128*capture_link +: 128];
          captured_contribute = record_contribute;
          captured_good = link_good[capture_link];
          captured_sync = sync_error[capture_link];
        end
      end
    end
  end

  // Ten links at the largest legal skew, link 9 the earliest. Once they are framed, the tag bit of word 1
  // or 2 of one crossing of link 9 is inverted, with odd parity or with the parity made even again. The
  // crossing is one whose records carry the accept bit (crossing bit 4 set). Link 9 holds the marker of
  // that crossing before its phase 0, when the faulty word can already be in its head queue, and must
  // still deliver the record as sent, which is not good. The other nine frame the crossing, and link 9
  // is framed again two crossings later at the latest.
  task automatic held_tag(input int word, input bit odd);
    string        label;
    string        parity;
    int unsigned  crossing;
    int           waited;
    logic [31:0]  sent;
    logic [69:0]  allowed;
    parity = "even";
    if (odd) begin
      parity = "odd";
    end
    label = $sformatf("tag bit of word %0d inverted with %s parity on link 9, the earliest at a skew of %0d words",
                      word, parity, DEPTH - 2);
    begin_test();
    arrival[9] = 0;
    for (int i = 0; i < 9; i++) begin
      arrival[i] = (DEPTH - 2) * RX_PERIOD * (i + 1) / 9;
    end
    start_placed('1);
    wait_running(400);
    cycles(8 * 20);

    // framed without a flag before the fault
    clear_flags();
    clear_seen();
    reset_counts();
    expect_gapless = 1;
    cycles(8 * 10);
    expect_run({label, ", before the fault"}, 10, '1);
    if (link_flags != '0) begin
      fail($sformatf("%s, before the fault: flags %h", label, link_flags));
    end

    // fault, then ten crossings from two after it
    crossing = link_crossing(9) + 3;
    while (crossing[4] == 1'b0) begin
      crossing++;
    end
    flipped[9] = crossing;
    flipped_word[9] = word;
    flipped_odd[9] = odd;
    captured = 0;
    held_drops = 0;
    capture_crossing = crossing;
    capture_link = 9;
    watch_from = crossing + 2;
    watch_crossings = 0;
    watch_missed = 0;
    watch_link = 9;
    reset_counts();
    waited = 0;
    while (watch_crossings < 10 && waited < 8 * 40) begin
      cycles(1);
      waited++;
    end
    watch_link = -1;
    capture_link = -1;
    flipped[9] = 0;
    expect_gapless = 0;

    // the faulty crossing
    if (!captured) begin
      fail($sformatf("%s: crossing %0d not framed", label, crossing));
    end else begin
      if (captured_contribute[8:0] != '1) begin
        fail($sformatf("%s: crossing %0d framed with links %b contributing", label, crossing, captured_contribute));
      end
      for (int k = 0; k < 4; k++) begin
        sent = make_word(crossing, 9, k);
        if (k == word) begin
          sent[29] = !sent[29];
          sent[31] = sent[31] ^ !odd;
        end
        if (captured_words[32*k +: 32] != sent) begin
          fail($sformatf("%s: link 9 word %0d of crossing %0d recorded as %h, sent %h", label, k, crossing,
                         captured_words[32*k +: 32], sent));
        end
      end
      if (captured_good || !captured_sync) begin
        fail($sformatf("%s: link 9 in crossing %0d good %b, sync %b", label, crossing, captured_good, captured_sync));
      end
    end

    // flags, and the links framed after it
    if (flags_seen[9] != odd) begin
      fail($sformatf("%s: link 9 parity flag %b", label, flags_seen[9]));
    end
    allowed = '0;
    allowed[39] = 1'b1;
    allowed[9] = odd;
    if ((flags_seen & ~allowed) != '0) begin
      fail($sformatf("%s: flags %h beyond link 9 sync and parity", label, flags_seen & ~allowed));
    end
    if (watch_crossings < 10) begin
      fail($sformatf("%s: %0d of 10 crossings framed from crossing %0d on", label, watch_crossings, crossing + 2));
    end
    if (watch_missed != 0) begin
      fail($sformatf("%s: link 9 missing from %0d of %0d crossings from crossing %0d on", label, watch_missed,
                     watch_crossings, crossing + 2));
    end
    if (restarts != 0) begin
      fail($sformatf("%s: %0d voter restarts", label, restarts));
    end
    for (int i = 0; i < 9; i++) begin
      if (contributions[i] != framed) begin
        fail($sformatf("%s: link %0d contributed %0d of %0d", label, i, contributions[i], framed));
      end
    end
    if (failures != test_failures) begin
      $display("%s: link 9 gave up a held marker %0d times in the run, contributed %0d of %0d, %0d restarts, flags %h",
               label, held_drops, contributions[9], framed, restarts, flags_seen);
    end
    end_test(label);
  endtask

  task automatic held_tag_cases();
    int failed_variants;
    failed_variants = 0;
    for (int word = 1; word <= 2; word++) begin
      held_tag(word, 1'b1);
      failed_variants += failures != test_failures;
      held_tag(word, 1'b0);
      failed_variants += failures != test_failures;
    end
    $display("%s tag bit inverted on link 9 while it holds its marker, at a skew of %0d words: %0d of 4 variants failed",
             failed_variants == 0 ? "PASS" : "FAIL", DEPTH - 2, failed_variants);
  endtask

  // links discarding the rest of a record given up outside the run, predicting the target, at the
  // cycle in which a full holder ends a target wait
  localparam logic [1:0] START_STATE = 2'd2;

  logic [9:0] giving_up;
  logic [9:0] given_up_at_full = '0;
  logic [9:0] skew_seen = '0;
  bit         given_up_watch = 0;
  int         given_up_arrivals [10];
  bit         arrivals_pending = 0;

  for (genvar i = 0; i < 10; i++) begin : g_given_up
    assign giving_up[i] = g_link[i].u_link.forced && g_link[i].u_link.position != 3'd0
                       && g_link[i].u_link.position < 3'd4 && g_link[i].u_link.predicted == frame_tag;
  end

  always @(posedge core_clk) begin
    if (given_up_watch) begin
      if ((u_voter.state == TARGET_STATE || u_voter.state == START_STATE) && u_voter.any_participating
          && u_voter.full_holder && (giving_up & u_voter.participating) != '0 && given_up_at_full == '0) begin
        given_up_at_full = giving_up & u_voter.participating;
        arrivals_pending = 1;
      end else if (arrivals_pending && u_voter.full_step[1]) begin
        for (int i = 0; i < 10; i++) begin
          given_up_arrivals[i] = int'(u_voter.full_arrivals[6*i +: 6]);
        end
        arrivals_pending = 0;
      end
      if (given_up_at_full != '0) begin
        skew_seen = skew_seen | skew_error;
      end
    end
  end

  // Links 0 to 8 spread evenly over 3 words from link 0 and link 9 DEPTH-2 words after link 0, so all ten
  // lie within the legal skew. Links 0 to 8 come up from power-up and link 9 some core cycles after the
  // core. The latest of the nine can learn its tag a record before the others and hold the record before
  // theirs, while the hunt waits for link 9 to learn its own. Where that link gives the record up at its
  // high threshold in the cycle in which link 9 first holds, the target wait begins with it discarding the
  // rest of the record, and the earliest links show link_full before it is done. The release of link 9 is
  // retried from 26 cycles down to 6 until that happens. A link that gave up its record there must not be
  // left out as beyond the skew, and after at most two restarts all ten must frame every crossing without
  // a sync or overflow flag.
  task automatic given_up_record(input int phase_percent);
    string       label;
    string       counts;
    int          phase;
    int          release_delay;
    int          waited;
    int          run_restarts;
    int          highest;
    int          first;
    label = $sformatf("record before the target given up in the hunt at a full-holder leave-out, link 9 %0d words after link 0, phase %0d.%02d word",
                      DEPTH - 2, phase_percent / 100, phase_percent % 100);
    begin_test();
    phase = RX_PERIOD * phase_percent / 100;
    for (int i = 0; i < 9; i++) begin
      arrival[i] = phase + 3 * RX_PERIOD * i / 8;
    end
    arrival[9] = phase + (DEPTH - 2) * RX_PERIOD;

    // retry the release of link 9 until a link gives up a record as a full holder ends the wait
    given_up_at_full = '0;
    for (release_delay = 26; release_delay >= 6 && given_up_at_full == '0; release_delay--) begin
      start_placed(10'h1ff);
      given_up_at_full = '0;
      skew_seen = '0;
      arrivals_pending = 0;
      given_up_watch = 1;
      cycles(release_delay);
      rx_reset_n[9] = 1'b1;
      reset_counts();
      for (waited = 0; waited < 8 * 20 && given_up_at_full == '0; waited++) begin
        cycles(1);
      end
    end
    if (given_up_at_full == '0) begin
      given_up_watch = 0;
      fail($sformatf("%s: no target wait ended by a full holder while a link gave up its record", label));
      end_test(label);
      return;
    end
    release_delay++;

    // settle for 48 crossings, then count 20
    clear_seen();
    cycles(8 * 48);
    run_restarts = restarts;
    clear_flags();
    reset_counts();
    clear_seen();
    expect_gapless = 1;
    cycles(8 * 20);
    expect_gapless = 0;
    given_up_watch = 0;
    run_restarts += restarts;

    // the link that gave up its record, and the rules of the spread cases for all ten
    if ((skew_seen & given_up_at_full) != '0) begin
      fail($sformatf("%s: links %b, giving up a record at the leave-out, flagged beyond the skew", label,
                     skew_seen & given_up_at_full));
    end
    if ((skew_seen & ~given_up_at_full) != '0) begin
      fail($sformatf("%s: links %b flagged beyond the skew", label, skew_seen & ~given_up_at_full));
    end
    if (run_restarts > 2 || framed != 20) begin
      fail($sformatf("%s: %0d voter restarts in 68 crossings, %0d of the last 20 framed", label, run_restarts,
                     framed));
    end else begin
      expect_run(label, 20, '1);
    end
    if ((seen(3) | seen(4)) != '0) begin
      fail($sformatf("%s: sync flags %b, overflow flags %b in the last 20 crossings", label, seen(3), seen(4)));
    end

    // the leave-out that the case reached
    counts = "";
    highest = 0;
    first = -1;
    for (int i = 0; i < 10; i++) begin
      counts = {counts, $sformatf(" %0d", contributions[i])};
      if (given_up_arrivals[i] > highest) begin
        highest = given_up_arrivals[i];
      end
      if (first < 0 && given_up_at_full[i]) begin
        first = i;
      end
    end
    $display("%s: link 9 released %0d cycles after the core, links %b giving up a record, link %0d read %0d half words against %0d, beyond the skew %b",
             label, release_delay, given_up_at_full, first, given_up_arrivals[first], highest, skew_seen);
    if (failures != test_failures) begin
      $display("%s: links 0 to 9 contributed%s of %0d, %0d restarts", label, counts, framed, run_restarts);
    end
    end_test(label);
  endtask

  task automatic given_up_cases();
    int failed_phases;
    failed_phases = 0;
    for (int step = 0; step < 4; step++) begin
      given_up_record(50 * step / 4);
      failed_phases += failures != test_failures;
    end
    $display("%s record before the target given up in the hunt at a full-holder leave-out, link 9 %0d words after link 0: %0d of 4 phases failed",
             failed_phases == 0 ? "PASS" : "FAIL", DEPTH - 2, failed_phases);
  endtask

  // Nine links within 0.3 word and link 2 0.8 word after the earliest, framed from power-up. Link 2 then
  // sends two extra words after its record first_fault, so that it lies 2.8 words after the earliest,
  // within the legal skew at every depth. It is late in the next two crossings and spends its restart.
  task automatic spend_restart(input string label, input int phase_percent, output int unsigned first_fault);
    int phase;
    int other;
    phase = RX_PERIOD * phase_percent / 100;
    other = 0;
    for (int i = 0; i < 10; i++) begin
      if (i == 2) begin
        arrival[i] = phase + RX_PERIOD * 80 / 100;
      end else begin
        arrival[i] = phase + RX_PERIOD * 30 * other / 800;
        other++;
      end
    end
    start_placed('1);
    wait_running(400);
    cycles(8 * 10);
    reset_counts();
    expect_gapless = 1;
    cycles(8 * 10);
    expect_gapless = 0;
    expect_run({label, ", before the fault"}, 10, '1);

    // the extra words go in ahead of the next record
    falling_edge(2);
    #1;
    first_fault = link_crossing(2);
    filler[2] = 2;
    clear_flags();
    clear_seen();
    reset_counts();
  endtask

  // wait for the record of a crossing on the record bus
  task automatic wait_framed(input int unsigned crossing, input int limit);
    int waited;
    waited = 0;
    while (expected_crossing < crossing && waited < limit) begin
      cycles(1);
      waited++;
    end
  endtask

  // the nine links other than one in every crossing framed since the counts were reset
  task automatic expect_nine(input string label, input int link);
    for (int i = 0; i < 10; i++) begin
      if (i != link && contributions[i] != framed) begin
        fail($sformatf("%s: link %0d contributed %0d of %0d", label, i, contributions[i], framed));
      end
    end
  endtask

  // Link 2 spends its restart and its records first_fault+4 to first_fault+13 carry no marker, so its
  // header timeout expires while the voter hunts and the start is made without it. It comes back late
  // in every crossing and must request a restart again, because it lies within the legal skew, and
  // take part in the next start. Its clean records begin at first_fault+14, so two late crossings and a
  // start frame it well before first_fault+24, from where all ten must frame 30 crossings.
  task automatic rearm_timeout(input int phase_percent);
    string       label;
    int unsigned first_fault;
    int          settle_restarts;
    label = $sformatf("link 2 spends its restart and times out in the hunt, phase %0d.%02d word", phase_percent / 100,
                      phase_percent % 100);
    begin_test();
    spend_restart(label, phase_percent, first_fault);
    unmarked[2] = first_fault + 4;
    unmarked_more[2] = 9;

    // the nine framed while link 2 is away
    wait_framed(first_fault + 14, 8 * 40);
    expect_nine({label, ", while link 2 is away"}, 2);
    if (restart_requests[2] == 0 || seen(2) != 10'h004) begin
      fail($sformatf("%s: link 2 requested %0d restarts before its timeout, timeout flags %b", label,
                     restart_requests[2], seen(2)));
    end

    // back with clean records, at most one restart until first_fault+24
    reset_counts();
    clear_seen();
    wait_framed(first_fault + 24, 8 * 40);
    settle_restarts = restarts;
    expect_nine({label, ", while link 2 comes back"}, 2);
    unmarked[2] = 0;
    unmarked_more[2] = 0;
    reset_counts();
    expect_gapless = 1;
    cycles(8 * 30);
    expect_gapless = 0;
    if (settle_restarts > 1) begin
      fail($sformatf("%s: %0d voter restarts while link 2 came back", label, settle_restarts));
    end
    expect_run({label, ", from crossing ", $sformatf("%0d", first_fault + 24)}, 30, '1);
    if (failures != test_failures) begin
      $display("%s: link 2 requested %0d restarts after its timeout, %0d voter restarts, late sides %b, flags %h",
               label, restart_requests[2], settle_restarts, late_seen, flags_seen);
    end
    end_test(label);
  endtask

  task automatic rearm_timeout_cases();
    int failed_phases;
    failed_phases = 0;
    for (int step = 0; step < 4; step++) begin
      rearm_timeout(50 * step / 4);
      failed_phases += failures != test_failures;
    end
    $display("%s link 2 spends its restart and times out in the hunt: %0d of 4 phases failed",
             failed_phases == 0 ? "PASS" : "FAIL", failed_phases);
  endtask

  // Link 2 spends its restart, and its record first_fault+lost carries no marker. With lost 5 or 6 that
  // is the record before the target or the target of the wait that follows the restart, so link 2 learns
  // its prediction again while the other nine hold the target and fill. Link 2 lies within the legal
  // skew, so it must never be left out as the late side, and it must be framed again from
  // first_fault+lost+16, with the nine framed in every crossing.
  task automatic rearm_lost_marker(input int lost, input int phase_percent);
    string       label;
    int unsigned first_fault;
    int          settle_restarts;
    label = $sformatf("link 2 spends its restart and loses the marker of record %0d after, phase %0d.%02d word", lost,
                      phase_percent / 100, phase_percent % 100);
    begin_test();
    spend_restart(label, phase_percent, first_fault);
    unmarked[2] = first_fault + lost;
    wait_framed(first_fault + lost + 16, 8 * 60);
    settle_restarts = restarts;
    if (restart_requests[2] == 0) begin
      fail($sformatf("%s: link 2 never requested a restart", label));
    end
    expect_nine({label, ", while link 2 comes back"}, 2);
    unmarked[2] = 0;
    reset_counts();
    expect_gapless = 1;
    cycles(8 * 30);
    expect_gapless = 0;
    expect_run({label, ", from crossing ", $sformatf("%0d", first_fault + lost + 16)}, 30, '1);
    if (late_seen != '0) begin
      fail($sformatf("%s: links %b left out as the late side", label, late_seen));
    end
    if (failures != test_failures) begin
      $display("%s: link 2 requested %0d restarts, %0d voter restarts before the count, flags %h", label,
               restart_requests[2], settle_restarts, flags_seen);
    end
    end_test(label);
  endtask

  // Ten links within 0.9 word, framed. In crossing Y link 8 sends accept 0, links 0 to 4 accept 1 and
  // links 5, 6, 7 and 9 accept 0. rx_rst_n[8] falls at phase reset_phase of Y and rises 20 cycles later.
  // Link 8 is dropped by phase 7 of Y, so its record of Y must count in neither the sums nor the vote,
  // which the record bus checks also hold against the accept bits. It must be framed again once it has
  // realigned.
  task automatic link_reset_vote(input int reset_phase);
    string       label;
    int unsigned crossing;
    int          waited;
    int          down_phase;
    label = $sformatf("link 8 reset at phase %0d of a crossing that its accept bit would turn", reset_phase);
    begin_test();
    for (int i = 0; i < 10; i++) begin
      arrival[i] = RX_PERIOD * 10 * i / 100;
    end
    start_placed('1);
    wait_running(400);
    cycles(8 * 10);

    // accept bits of crossing Y, two records ahead of every link's pins
    crossing = 0;
    for (int i = 0; i < 10; i++) begin
      if (link_crossing(i) > crossing) begin
        crossing = link_crossing(i);
      end
    end
    crossing += 2;
    for (int i = 0; i < 10; i++) begin
      accept_crossing[i] = crossing;
      accept_value[i] = i < 5;
    end
    reset_counts();
    clear_seen();
    expect_gapless = 1;

    // reset in crossing Y
    wait_framed(crossing - 1, 8 * 10);
    if (expected_crossing != crossing - 1) begin
      fail($sformatf("%s: crossing %0d framed ahead of crossing %0d", label, expected_crossing, crossing - 1));
    end
    while (frame_phase != 3'(reset_phase)) begin
      cycles(1);
    end
    rx_reset_n[8] = 1'b0;
    down_phase = -1;
    for (waited = 0; waited < 20; waited++) begin
      cycles(1);
      if (down_phase < 0 && !links_up[8]) begin
        down_phase = int'(frame_phase);
      end
    end
    rx_reset_n[8] = 1'b1;

    // link 8 is not up at phase 7 of Y, so Y is voted 5 of 9
    if (expected_crossing < crossing) begin
      fail($sformatf("%s: crossing %0d not framed", label, crossing));
    end else if (accept_contribute != 10'h2ff || !accept_voted) begin
      fail($sformatf("%s: crossing %0d voted %b with links %b contributing, link 8 down from phase %0d", label,
                     crossing, accept_voted, accept_contribute, down_phase));
    end

    // back with the others
    expect_gapless = 0;
    cycles(8 * 12);
    for (int i = 0; i < 10; i++) begin
      accept_crossing[i] = 0;
    end
    reset_counts();
    expect_gapless = 1;
    cycles(8 * 10);
    expect_gapless = 0;
    expect_run({label, ", after the reset"}, 10, '1);
    if (failures != test_failures) begin
      $display("%s: link 8 went down at phase %0d", label, down_phase);
    end
    end_test(label);
  endtask

  task automatic link_reset_vote_cases();
    int failed_phases;
    failed_phases = 0;
    for (int phase = 3; phase <= 4; phase++) begin
      link_reset_vote(phase);
      failed_phases += failures != test_failures;
    end
    $display("%s link 8 reset in a crossing that its accept bit would turn: %0d of 2 phases failed",
             failed_phases == 0 ? "PASS" : "FAIL", failed_phases);
  endtask

  task automatic rearm_lost_marker_cases();
    int failed_phases;
    failed_phases = 0;
    for (int lost = 5; lost <= 6; lost++) begin
      for (int step = 0; step < 4; step++) begin
        rearm_lost_marker(lost, 50 * step / 4);
        failed_phases += failures != test_failures;
      end
    end
    $display("%s link 2 spends its restart and loses a marker in the target wait: %0d of 8 variants failed",
             failed_phases == 0 ? "PASS" : "FAIL", failed_phases);
  endtask

  // A core reset of 30 cycles from phase reset_phase of a running crossing, while the ten links stream
  // within the legal skew as placed by the caller. Every link learns its prediction again after the
  // reset. When the voter first waits for a target, the links in lost send the record after the one at
  // their pins without a marker, so that they are learning again when the first holders of the target
  // fill. No link may be left out as the late side, and all ten must frame every crossing from the 24th
  // after the release.
  task automatic reset_learning(input string name, input logic [9:0] lost, input int reset_phase);
    string label;
    int    waited;
    int    settle_restarts;
    label = $sformatf("%s, core reset from phase %0d, links %b lose a marker in the first target wait", name,
                      reset_phase, lost);
    begin_test();
    wait_running(400);
    cycles(8 * 2);
    while (frame_phase != 3'(reset_phase)) begin
      cycles(1);
    end
    core_reset_n = 1'b0;
    cycles(30);
    core_reset_n = 1'b1;
    clear_seen();
    reset_counts();
    for (waited = 0; waited < 8 * 12 && !frame_targeting; waited++) begin
      cycles(1);
    end
    if (!frame_targeting) begin
      fail($sformatf("%s: no target wait after the reset", label));
    end
    for (int i = 0; i < 10; i++) begin
      if (lost[i]) begin
        unmarked[i] = link_crossing(i) + 1;
      end
    end
    cycles(8 * 24 - waited);
    settle_restarts = restarts;
    for (int i = 0; i < 10; i++) begin
      unmarked[i] = 0;
    end
    reset_counts();
    expect_gapless = 1;
    cycles(8 * 20);
    expect_gapless = 0;
    expect_run(label, 20, '1);
    if (late_seen != '0) begin
      fail($sformatf("%s: links %b left out as the late side", label, late_seen));
    end
    if (failures != test_failures) begin
      $display("%s: %0d voter restarts in the first 24 crossings, flags %h", label, settle_restarts, flags_seen);
    end
    end_test(label);
  endtask

  // links 1, 2, 6 and 8 the latest, link 1 last
  int learning_reset_phases [3] = '{0, 2, 7};

  task automatic reset_learning_cases();
    int failed_variants;
    failed_variants = 0;
    for (int step = 0; step < 4; step++) begin
      string name;
      int    phase;
      phase = RX_PERIOD * 50 * step / 400;
      spread_percent = '{120, 250, 210, 30, 80, 0, 230, 60, 190, 150};
      for (int i = 0; i < 10; i++) begin
        arrival[i] = phase + RX_PERIOD * spread_percent[i] / 100;
      end
      start_placed('1);
      name = $sformatf("ten links within 2.5 words, phase %0d.%02d word", 50 * step / 400, 50 * step / 4 % 100);
      foreach (learning_reset_phases[index]) begin
        reset_learning(name, 10'h002, learning_reset_phases[index]);
        failed_variants += failures != test_failures;
        reset_learning(name, 10'h146, learning_reset_phases[index]);
        failed_variants += failures != test_failures;
      end
    end
    $display("%s core reset, links learning again when the first holders fill: %0d of 24 variants failed",
             failed_variants == 0 ? "PASS" : "FAIL", failed_variants);
  endtask

  task automatic finish_bench(input string scope);
    if (failures == 0) begin
      $display("PASS framing_tb DEPTH=%0d%s", DEPTH, scope);
      $finish;
    end else begin
      $fatal(1, "FAIL framing_tb DEPTH=%0d%s: %0d failures", DEPTH, scope, failures);
    end
  endtask

  int far_lags [3] = '{56, 48, 57};

  initial begin
    int unsigned seed;
    string       selected;
    seed = 7;
    for (int i = 0; i < 10; i++) begin
      rx_phase[i] = 1000 * i + 537 * (i % 3);
      rx_drift[i] = 0;
      stopped[i] = 1'b0;
      quiet[i] = 1'b0;
      sent_words[i] = 0;
      lag[i] = (DEPTH - 2) * i / 9;
    end
    lag[9] = DEPTH - 2;

    // one group of cases alone (+case=spread_a, spread_b, held_tag, given_up, rearm_timeout,
    // rearm_lost_marker, reset_learning or link_reset_vote)
    if ($value$plusargs("case=%s", selected)) begin
      cycles(2);
      check_known = 1;
      if (selected == "spread_a") begin
        spread_case_a();
      end else if (selected == "spread_b" && DEPTH == 12) begin
        spread_case_b();
      end else if (selected == "held_tag") begin
        held_tag_cases();
      end else if (selected == "given_up") begin
        given_up_cases();
      end else if (selected == "rearm_timeout") begin
        rearm_timeout_cases();
      end else if (selected == "rearm_lost_marker") begin
        rearm_lost_marker_cases();
      end else if (selected == "reset_learning") begin
        reset_learning_cases();
      end else if (selected == "link_reset_vote") begin
        link_reset_vote_cases();
      end else begin
        fail($sformatf("no case %s at DEPTH %0d", selected, DEPTH));
      end
      finish_bench({" case ", selected});
    end

    // start from reset, skews spread from 0 to DEPTH-2 words
    cycles(2);
    check_known = 1;
    cycles(2);
    rx_reset_n = '1;
    cycles(3);
    core_reset_n = 1'b1;
    wait_running(400);
    cycles(40);
    clear_flags();
    reset_counts();
    expect_gapless = 1;
    cycles(8 * 30);
    expect_run("spread skew", 30, '1);
    if (link_flags != '0) begin
      fail($sformatf("spread skew: flags %h", link_flags));
    end

    // slow drift of one link by a third of a word across a hundred crossings
    rx_drift[4] = 8;
    reset_counts();
    cycles(8 * 100);
    rx_drift[4] = 0;
    expect_run("drift", 100, '1);
    if (link_flags != '0) begin
      fail($sformatf("drift: flags %h", link_flags));
    end

    // mask: no contribution, zero record, no flags, other links framed
    @(posedge core_clk);
    cfg_mask <= 10'h004;
    cycles(16);
    reset_counts();
    cycles(8 * 10);
    expect_run("mask", 10, 10'h3fb);
    if (contributions[2] != 0) begin
      fail("masked link contributed");
    end
    @(posedge core_clk);
    cfg_mask <= '0;
    cycles(16);

    // one link reset in mid-traffic: others stay framed, the link returns alone
    clear_flags();
    reset_counts();
    rx_reset_n[6] = 1'b0;
    cycles(32);
    rx_reset_n[6] = 1'b1;
    cycles(8 * 12);
    expect_run("link reset", 16, 10'h3bf);
    if (contributions[6] < 6) begin
      fail($sformatf("link reset: link 6 contributed %0d of 16", contributions[6]));
    end
    if (flag(4) != '0 || (flag(3) & 10'h3bf) != '0) begin
      fail($sformatf("link reset: flags %h", link_flags));
    end

    // six links lose one record: the crossing is unframed and the voter restarts with every link
    // holding stored records, and must start again on a fresh marker without any overflow
    expect_gapless = 0;
    clear_flags();
    reset_counts();
    for (int i = 0; i < 6; i++) begin
      quiet[i] = 1'b1;
    end
    cycles(8);
    for (int i = 0; i < 6; i++) begin
      quiet[i] = 1'b0;
    end
    cycles(8 * 5);
    if (restarts != 1) begin
      fail($sformatf("one record lost: %0d restarts", restarts));
    end
    wait_running(400);
    cycles(8 * 4);
    clear_flags();
    reset_counts();
    expect_gapless = 1;
    cycles(8 * 10);
    expect_run("restart with stored records", 10, '1);
    if (link_flags != '0) begin
      fail($sformatf("restart with stored records: flags %h", link_flags));
    end

    // six links without markers: the crossing is unframed and the voter restarts, then starts
    // with the other four once the six have timed out, and restarts again when they return
    expect_gapless = 0;
    reset_counts();
    for (int i = 0; i < 6; i++) begin
      quiet[i] = 1'b1;
    end
    cycles(8 * 5);
    if (voter_running || restarts != 1) begin
      fail($sformatf("majority silent: running %b, %0d restarts", voter_running, restarts));
    end
    wait_running(400);
    cycles(8);
    reset_counts();
    cycles(8 * 6);
    expect_run("four links", 6, 10'h3c0);
    if (flag(2) != 10'h03f) begin
      fail($sformatf("majority silent: timeout flags %h", flag(2)));
    end
    for (int i = 0; i < 6; i++) begin
      quiet[i] = 1'b0;
    end
    cycles(8 * 4);
    wait_running(400);
    cycles(8 * 8);
    reset_counts();
    expect_gapless = 1;
    cycles(8 * 10);
    expect_run("after restart", 10, '1);

    // a link whose skew is too large is left out and flagged; the others stay framed
    // It is late in every crossing and asks for one restart, after which it is left out.
    expect_gapless = 0;
    rx_reset_n[9] = 1'b0;
    lag[9] = DEPTH + 3;
    cycles(20);
    rx_reset_n[9] = 1'b1;
    cycles(8 * 30);
    clear_flags();
    reset_counts();
    cycles(8 * 20);
    if (contributions[9] != 0 || flag(3) != 10'h200 || framed != 20) begin
      fail($sformatf("excess skew: link 9 contributed %0d, sync flags %h, %0d framed", contributions[9], flag(3),
                     framed));
    end

    // core reset with traffic running, then a start with the laggard present
    expect_gapless = 0;
    core_reset_n = 1'b0;
    cycles(4);
    core_reset_n = 1'b1;
    wait_running(400);
    cycles(8 * 20);
    reset_counts();
    cycles(8 * 10);
    if (framed != 10 || contributions[9] != 0) begin
      fail($sformatf("start with a laggard: %0d framed, link 9 contributed %0d", framed, contributions[9]));
    end

    // link that cannot hold the target while the others wait for it (Q1)
    // Link 1 is one word ahead of links 2 to 9 and link 0 three words behind them, masked until the
    // voter waits for a target. Link 0 then loses the target's marker to a quiet record, and the
    // wait ends at the first full holder. The full holders must be left out, because their storage
    // can have been written again, so no link that takes part reads a stale word in the target state.
    // The start is retried with a later release until the hunt ends in a target wait.
    expect_gapless = 0;
    begin
      bit reached;
      reached = 0;
      for (int attempt = 0; attempt < 8 && !reached; attempt++) begin
        core_reset_n = 1'b0;
        rx_reset_n = '0;
        cfg_mask <= 10'h001;
        for (int i = 0; i < 10; i++) begin
          lag[i] = i == 0 ? 4 : i == 1 ? 0 : 1;
        end
        cycles(4 + attempt);
        rx_reset_n = '1;
        core_reset_n = 1'b1;
        for (int waited = 0; waited < 200 && !voter_running && u_voter.state != TARGET_STATE; waited++) begin
          cycles(1);
        end
        reached = u_voter.state == TARGET_STATE;
      end
      if (!reached) begin
        fail("full holder: no target wait reached");
      end
    end
    check_target = 1;
    cfg_mask <= '0;
    quiet[0] = 1'b1;
    cycles(8);
    quiet[0] = 1'b0;
    wait_running(400);
    check_target = 0;
    cycles(8 * 20);
    clear_flags();
    reset_counts();
    cycles(8 * 10);
    expect_run("full holder", 10, '1);
    if (leave_outs == 0) begin
      fail("full holder: the target wait did not end in a leave-out");
    end
    if (target_stale != 0) begin
      fail($sformatf("full holder: %0d stale reads by links taking part in a target wait", target_stale));
    end

    // link more than a record late (Q2)
    // Link 9 comes up five words behind links 0 to 8, or four at DEPTH 6 where that is the largest
    // skew. Its rx clock is in the same core cycle as the latest of them, so at five words its marker
    // reaches the head at phase 0 of the next crossing, behind the counter. It must count as late, ask
    // for one restart and then be aligned with the others.
    core_reset_n = 1'b0;
    rx_reset_n = '0;
    for (int i = 0; i < 10; i++) begin
      lag[i] = 0;
    end
    cycles(4);
    rx_reset_n[8:0] = '1;
    core_reset_n = 1'b1;
    wait_running(400);
    cycles(8 * 4);
    lag[9] = DEPTH > 6 ? 5 : 4;
    reset_counts();
    rx_reset_n[9] = 1'b1;
    cycles(8 * 12);
    if (restarts != 1) begin
      fail($sformatf("late link: %0d restarts", restarts));
    end
    wait_running(400);
    cycles(8 * 4);
    clear_flags();
    reset_counts();
    expect_gapless = 1;
    cycles(8 * 10);
    expect_run("late link", 10, '1);
    if (flag(4) != '0 || flag(3) != '0) begin
      fail($sformatf("late link: flags %h", link_flags));
    end

    // links resumed far behind (T1)
    // Link 0 comes up 56 words (fourteen crossings) behind the other nine, so its 3-bit tags read two
    // crossings ahead of theirs, then 48 words, so that they read four away and no tag is newest, and
    // then 57 words, so that it reads one record and three words ahead, beyond what its storage
    // holds while the others reach its tag. The nine must be framed. Where its storage holds enough
    // records, link 0 may align with a crossing a multiple of eight away, which its tag cannot tell
    // apart, so its own crossing is not compared.
    foreach (far_lags[index]) begin
      expect_gapless = 0;
      aliasing = 10'h001;
      core_reset_n = 1'b0;
      rx_reset_n = '0;
      for (int i = 0; i < 10; i++) begin
        lag[i] = i == 0 ? far_lags[index] : 0;
      end
      cycles(4);
      rx_reset_n = '1;
      core_reset_n = 1'b1;
      wait_running(400);
      cycles(8 * 40);
      clear_flags();
      reset_counts();
      cycles(8 * 10);
      expect_run($sformatf("link %0d words behind", far_lags[index]), 10, 10'h3fe);
      $display("link %0d words behind: link 0 contributed %0d of 10", far_lags[index], contributions[0]);
    end
    aliasing = '0;

    // a link whose clock stops for fourteen records while framing runs (T1)
    // It resumes fourteen crossings behind, so that its tags read two ahead. Framing of the other
    // nine may pause for one restart and must then go on.
    core_reset_n = 1'b0;
    rx_reset_n = '0;
    for (int i = 0; i < 10; i++) begin
      lag[i] = 0;
    end
    cycles(4);
    rx_reset_n = '1;
    core_reset_n = 1'b1;
    wait_running(400);
    cycles(8 * 10);
    aliasing = 10'h001;
    stopped[0] = 1'b1;
    cycles(8 * 14);
    stopped[0] = 1'b0;
    cycles(8 * 6);
    wait_running(400);
    cycles(8 * 40);
    reset_counts();
    cycles(8 * 10);
    expect_run("link clock stopped for 14 records", 10, 10'h3fe);
    $display("link clock stopped for 14 records: link 0 contributed %0d of 10", contributions[0]);
    aliasing = '0;

    // a link whose clock stops for fourteen records while its words run on, so that it loses them
    // It times out, and its next marker is not the last one plus 1. It must learn its tag again and
    // be aligned with the others. Link 0 first catches up the words that it missed in the case before.
    core_reset_n = 1'b0;
    rx_reset_n = '0;
    for (int i = 0; i < 10; i++) begin
      lag[i] = sent_words[i] - sent_words[1];
    end
    cycles(4);
    rx_reset_n = '1;
    core_reset_n = 1'b1;
    wait_running(400);
    cycles(8 * 10);
    // stop after word 3 of a record has been taken, so that the words resume with a marker
    do begin
      @(negedge rx_clk[0]);
      #1;
    end while ((sent_words[0] + 4000 - lag[0]) % 4 != 3);
    @(posedge rx_clk[0]);
    #1;
    stopped[0] = 1'b1;
    cycles(8 * 14);
    lag[0] = lag[0] - 4 * 14;
    stopped[0] = 1'b0;
    cycles(8 * 6);
    wait_running(400);
    cycles(8 * 20);
    reset_counts();
    cycles(8 * 10);
    expect_run("link clock stopped, words lost", 10, '1);

    // a wrong tag in a discarded record
    $display("failures before the framing fault cases: %0d", failures);
    wrong_tag(6, 1, "tag one ahead on the earliest link");
    wrong_tag(5, 2, "tag two ahead on the latest link");

    // the same on link 3, the latest, from a crossing with tag 6
    begin
      string label;
      label = $sformatf("tag two ahead on link 3, the latest, at a skew of %0d words", DEPTH - 2);
      begin_test();
      wrong_tag(3, 2, label, 3, 6);
      end_test(label);
    end

    // one link less than DEPTH words but beyond the absorbable skew behind the others
    // A word is two core cycles, so eight phases across half a word step the synchronizers through a
    // whole core cycle.
    begin
      int failed_phases;
      failed_phases = 0;
      for (int step = 0; step < 8; step++) begin
        short_late_link(50 * step / 8);
        failed_phases += failures != test_failures;
      end
      $display("%s link 0 %0d.25 to %0d.48 words behind from power-up: %0d of 8 phases failed",
               failed_phases == 0 ? "PASS" : "FAIL", DEPTH - 1, DEPTH - 1, failed_phases);
      failed_phases = 0;
      for (int step = 0; step < 8; step++) begin
        fallen_behind_link(50 * step / 8);
        failed_phases += failures != test_failures;
      end
      $display("%s link 7 falls %0d words behind in mid-run: %0d of 8 phases failed",
               failed_phases == 0 ? "PASS" : "FAIL", DEPTH, failed_phases);
    end

    // one link beyond the absorbable skew behind the others
    for (int words = DEPTH; words <= DEPTH + 3; words++) begin
      late_link(words, 1'b0);
      late_link(words, 1'b1);
    end

    // the same with the nine in two groups, five and four or six and three, within the legal skew
    // At DEPTH 6 the widest offset is 3.5 words, because the later group spreads over 0.27 word more.
    begin
      int widest;
      widest = DEPTH > 6 ? 400 : 350;
      late_link(DEPTH + 2, 1'b0, 10'h2e0, 200);
      late_link(DEPTH, 1'b0, 10'h2e0, 150);
      late_link(DEPTH + 3, 1'b0, 10'h2e0, widest);
      late_link(DEPTH + 2, 1'b0, 10'h2c0, 200);
      late_link(DEPTH + 1, 1'b0, 10'h2c0, 300);
      late_link(DEPTH, 1'b0, 10'h2c0, widest);
    end

    // nine links spread over 2 words or the legal skew, link 0 beyond the skew
    begin
      int failed_phases;
      failed_phases = 0;
      for (int step = 0; step < 4; step++) begin
        spread_nine(1'b0, 200, 150, 50 * step / 4);
        failed_phases += failures != test_failures;
      end
      $display("%s nine links spread over 2 words, link 0 %0d.50 words behind the earliest: %0d of 4 phases failed",
               failed_phases == 0 ? "PASS" : "FAIL", DEPTH - 1, failed_phases);
      failed_phases = 0;
      for (int step = 0; step < 4; step++) begin
        spread_nine(1'b1, 100 * (DEPTH - 2), 200, 50 * step / 4);
        failed_phases += failures != test_failures;
      end
      $display("%s nine links spread over %0d words, link 0 %0d words ahead of the latest: %0d of 4 phases failed",
               failed_phases == 0 ? "PASS" : "FAIL", DEPTH - 2, DEPTH, failed_phases);
    end

    // one marker lost while the voter waits for it
    lost_marker_in_wait();

    // starts at the legal skew
    legal_skew_starts();

    // repeated start at the largest skew, at twelve phases
    for (int phase = 0; phase < RX_PERIOD; phase += RX_PERIOD / 12) begin
      repeated_start(phase);
    end

    // nine links spread over 1.95 words, link 9 beyond the skew
    spread_case_a();

    // link 9 first, beyond the skew, the other nine within it
    if (DEPTH == 12) begin
      spread_case_b();
    end

    // tag bit fault on a link that holds its marker
    held_tag_cases();

    // record before the target given up in the hunt as a full holder ends the wait
    given_up_cases();

    // restart spent by a link within the skew, which then times out or loses a marker in the target wait
    rearm_timeout_cases();
    rearm_lost_marker_cases();

    // core reset with links learning their prediction again as the first holders fill
    reset_learning_cases();

    // link reset in a crossing whose vote its record would turn
    link_reset_vote_cases();

    finish_bench("");
  end

  initial begin
    #(1_200_000_000);
    $fatal(1, "FAIL framing_tb DEPTH=%0d: time-out", DEPTH);
  end

endmodule
