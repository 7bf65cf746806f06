`timescale 1ps / 1ps

module link_tb #(
  parameter int DEPTH = 8
);

  localparam int CORE_HALF = 6068;
  localparam int RX_HALF = 2 * CORE_HALF;

  // clocks and resets
  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic core_reset_n = 1'b0;
  logic rx_reset_n = 1'b0;
  int   rx_shift = 0;

  initial begin
    forever #(CORE_HALF) core_clk = !core_clk;
  end

  initial begin
    #(3000);
    forever begin
      #(RX_HALF + rx_shift);
      rx_shift = 0;
      rx_clk = !rx_clk;
    end
  end

  // device under test
  logic         frame_running = 1'b0;
  logic         frame_targeting = 1'b0;
  logic [2:0]   frame_phase = '0;
  logic [2:0]   frame_tag = '0;
  logic         frame_skip = 1'b0;
  logic         link_masked = 1'b0;
  logic         frame_rearm = 1'b0;
  logic         sync_error = 1'b0;
  logic         skew_error = 1'b0;
  logic         accept_error = 1'b0;
  logic         clear_errors = 1'b0;
  logic [31:0]  rx_data = '0;
  logic         link_up;
  logic         link_active;
  logic         link_holding;
  logic         link_dropping;
  logic         link_full;
  logic         link_fresh;
  logic [2:0]   link_tag;
  logic         record_good;
  logic         record_accept_bit;
  logic         restart_request;
  logic [6:0]   error_flags;
  logic [127:0] record_words;
  logic         record_contribute;

  link_front_end #(
    .DEPTH(DEPTH)
  ) dut (
    .rx_clk           (rx_clk),
    .rx_reset_n       (rx_reset_n),
    .rx_data          (rx_data),
    .core_clk         (core_clk),
    .core_reset_n     (core_reset_n),
    .frame_running    (frame_running),
    .frame_targeting  (frame_targeting),
    .frame_phase      (frame_phase),
    .frame_tag        (frame_tag),
    .frame_skip       (frame_skip),
    .frame_rearm      (frame_rearm),
    .link_masked      (link_masked),
    .sync_error       (sync_error),
    .skew_error       (skew_error),
    .accept_error     (accept_error),
    .clear_errors     (clear_errors),
    .link_up          (link_up),
    .link_active      (link_active),
    .link_holding     (link_holding),
    .link_dropping    (link_dropping),
    .link_full        (link_full),
    .link_fresh       (link_fresh),
    .link_tag         (link_tag),
    .record_good      (record_good),
    .record_accept_bit(record_accept_bit),
    .restart_request  (restart_request),
    .error_flags      (error_flags),
    .record_words     (record_words),
    .record_contribute(record_contribute)
  );

  localparam int PARITY = 0;
  localparam int PATTERN = 1;
  localparam int TIMEOUT = 2;
  localparam int SYNC = 3;
  localparam int OVERFLOW = 4;
  localparam int ACCEPT = 5;
  localparam int ORDER = 6;

  int failures = 0;

  task automatic fail(input string message);
    failures++;
    $display("FAIL %0t ps: %s", $time, message);
  endtask

  // link_active is a register of its own; it must equal link_up && !timed_out in every cycle
  int active_checks = 0;
  always @(negedge core_clk) begin
    active_checks++;
    if (link_active !== (dut.link_up && !dut.timeout_count[5])) begin
      fail($sformatf("link_active %b, link_up %b, timeout count %0d", link_active, dut.link_up, dut.timeout_count));
    end
  end

  // link_full is matched against a register of write codes; it must equal the fill test on the
  // decoded pointers in every cycle
  localparam int POINTER_WIDTH = $clog2(2 * DEPTH);

  int full_cycles = 0;
  always @(negedge core_clk) begin
    logic nearly_full;
    nearly_full = dut.difference[POINTER_WIDTH]
                ? dut.difference >= (POINTER_WIDTH+1)'(2 ** (POINTER_WIDTH + 1) - DEPTH - 1)
                : dut.difference >= (POINTER_WIDTH+1)'(DEPTH - 1);
    full_cycles += link_full === 1'b1;
    if (link_full !== (dut.link_up && nearly_full)) begin
      fail($sformatf("link_full %b, link_up %b, pointer difference %0d", link_full, dut.link_up, dut.difference));
    end
  end

  // link stream
  // Normal data carries the crossing number in the track bits, so a record can be traced to
  // its crossing. Faults are requested per crossing number.
  localparam int NORMAL = 0;
  localparam int BAD_PARITY = 1;
  localparam int BAD_TAG = 2;
  localparam int WALKING = 3;
  localparam int BAD_WALKING = 4;
  localparam int BAD_ORDER = 5;
  localparam int NO_MARKER = 6;
  localparam int SHORT = 7;

  int          fault [256];
  logic [31:0] sent [256][4];
  int unsigned send_crossing = 1000;
  int          send_word = 0;

  function automatic logic [27:0] rotate(input logic [27:0] value, input int places);
    logic [27:0] result;
    result = value;
    for (int p = 0; p < places; p++) begin
      result = {result[26:0], result[27]};
    end
    return result;
  endfunction

  function automatic logic [31:0] make_word(input int unsigned crossing, input int k, input int kind);
    logic [27:0] data;
    logic [2:0]  control;
    logic [31:0] word;
    data = {crossing[15:0], 2'(k), 10'(crossing * 7 + k)};
    if (kind == WALKING || kind == BAD_WALKING) begin
      data = rotate(28'h1 << (crossing % 28), k);
      if (kind == BAD_WALKING && k == 2) begin
        data = data ^ 28'h10;
      end
    end
    if (kind == BAD_ORDER && k < 2) begin
      data[27:22] = k == 0 ? 6'd0 : 6'd63;
    end
    control[0] = k == 0 && kind != NO_MARKER;
    control[1] = k == 0 ? crossing[3] : crossing[k-1];
    control[2] = kind == WALKING || kind == BAD_WALKING;
    if (kind == BAD_TAG && k == 2) begin
      control[1] = !control[1];
    end
    word = {1'b0, control, data};
    word[31] = ^word;
    if (kind == BAD_PARITY && k == 1) begin
      word[5] = !word[5];
    end
    return word;
  endfunction

  always @(negedge rx_clk) begin
    int kind;
    kind = fault[send_crossing % 256];
    rx_data <= make_word(send_crossing, send_word, kind);
    sent[send_crossing % 256][send_word] = make_word(send_crossing, send_word, kind);
    if (send_word == 3 || (kind == SHORT && send_word == 2)) begin
      send_word = 0;
      send_crossing++;
      fault[(send_crossing + 128) % 256] = NORMAL;
    end else begin
      send_word++;
    end
  end

  task automatic request_fault(input int unsigned crossing, input int kind);
    fault[crossing % 256] = kind;
  endtask

  // voter stand-in
  // The one link is taken as the earliest of a set whose latest link holds each marker
  // 2 x skew + extra cycles after this link does.
  localparam int V_HUNT = 0;
  localparam int V_TARGET = 1;
  localparam int V_START = 2;
  localparam int V_RUN = 3;

  int          vstate = V_HUNT;
  bit          auto_start = 0;
  int          skew = 0;
  int          extra = 0;
  int          target_ahead = 0;
  int          cycle = 0;
  int          first_hold [8];
  logic [2:0]  last_tag = '0;
  bit          last_holding = 0;
  int          start_cycle = 0;
  logic [2:0]  target_tag = '0;
  int          target_count = 0;
  int unsigned crossing = 0;
  bit          voted_flip = 0;
  bit          skip_request = 0;

  bit          have_record = 0;
  int          good_count = 0;
  int          bad_data = 0;
  int          bad_contribute = 0;
  int          requests = 0;
  logic        last_good = 1'b0;
  logic        last_participating = 1'b0;
  int unsigned last_crossing = 0;
  int          last_kind = NORMAL;
  logic        last_masked = 1'b0;

  function automatic int unsigned crossing_in_head();
    return {16'h0, dut.head_word[27:12]};
  endfunction

  always @(posedge core_clk) begin
    cycle++;
    sync_error <= 1'b0;
    accept_error <= 1'b0;
    frame_skip <= skip_request;
    skip_request = 0;

    if (link_holding && (!last_holding || link_tag != last_tag)) begin
      first_hold[link_tag] = cycle;
    end
    last_holding = link_holding;
    last_tag = link_tag;

    case (vstate)
      V_HUNT: begin
        frame_phase <= frame_phase + 1'b1;
        if (auto_start && link_holding) begin
          target_tag = link_tag + 3'(target_ahead);
          if (skew < 0 && target_ahead == 0) begin
            target_tag = link_tag + 3'd1;
          end
          start_cycle = first_hold[link_tag] + 8 * int'(3'(target_tag - link_tag)) + 2 * skew + extra;
          frame_tag <= target_tag;
          crossing = crossing_in_head() + int'(3'(target_tag - link_tag));
          vstate = V_TARGET;
          target_count = 0;
          frame_targeting <= 1'b1;
        end
      end

      V_TARGET: begin
        frame_phase <= frame_phase + 1'b1;
        target_count++;
        if (link_holding && first_hold[target_tag] + 2 * skew + extra > start_cycle) begin
          start_cycle = first_hold[target_tag] + 2 * skew + extra;
        end
        if (cycle >= start_cycle || target_count == 32) begin
          if (!link_holding && target_count == 32) begin
            sync_error <= 1'b1;
          end
          vstate = V_START;
          frame_phase <= 3'd7;
        end
      end

      V_START: begin
        vstate = V_RUN;
        have_record = 0;
        frame_targeting <= 1'b0;
        frame_running <= 1'b1;
        frame_phase <= 3'd0;
      end

      V_RUN: begin
        frame_phase <= frame_phase + 1'b1;
        if (frame_phase == 3'd7) begin
          last_good = record_good;
          last_participating = link_active && !link_masked;
          last_crossing = crossing;
          last_kind = fault[crossing % 256];
          last_masked = link_masked;
          crossing++;
          frame_tag <= 3'(crossing);
          have_record = 1;
        end else if (frame_phase == 3'd0 && have_record) begin
          check_record();
        end
        if (restart_request) begin
          requests++;
        end
      end
    endcase
  end

  task automatic check_record();
    logic [127:0] expected;
    logic         contribute;
    for (int k = 0; k < 4; k++) begin
      expected[32*k +: 32] = sent[last_crossing % 256][k];
    end
    if (last_good) begin
      good_count++;
      if (record_words != (last_masked ? 128'h0 : expected)) begin
        bad_data++;
        fail($sformatf("crossing %0d: record words %h, expected %h", last_crossing, record_words, expected));
      end
    end
    if (last_masked && record_words != '0) begin
      fail("masked link record not zero");
    end
    contribute = last_good && !last_masked && last_kind != WALKING && last_kind != BAD_WALKING
              && last_kind != BAD_ORDER;
    if (record_contribute != contribute) begin
      bad_contribute++;
      fail($sformatf("crossing %0d: contribute %b, expected %b", last_crossing, record_contribute, contribute));
    end
    if (last_participating && !last_good) begin
      sync_error <= 1'b1;
    end
    if (last_good && voted_flip) begin
      accept_error <= 1'b1;
    end
  endtask

  // scenario steps
  // steps end just after a rising edge, once every process of that edge has run
  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
    #1;
  endtask

  task automatic stop_voter();
    cycles(1);
    vstate = V_HUNT;
    auto_start = 0;
    frame_running <= 1'b0;
    frame_targeting <= 1'b0;
  endtask

  task automatic start_voter(input int skew_words, input int extra_cycles, input int ahead);
    stop_voter();
    skew = skew_words;
    extra = extra_cycles;
    target_ahead = ahead;
    auto_start = 1;
  endtask

  task automatic clear_flags();
    @(posedge core_clk);
    clear_errors <= 1'b1;
    @(posedge core_clk);
    clear_errors <= 1'b0;
  endtask

  task automatic reset_counts();
    cycles(1);
    good_count = 0;
    bad_data = 0;
    bad_contribute = 0;
    requests = 0;
  endtask

  task automatic wait_running(input int limit);
    int waited = 0;
    while (vstate != V_RUN && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (vstate != V_RUN) begin
      fail("voter stand-in never started");
    end
  endtask

  task automatic expect_flags(input logic [6:0] expected, input string label);
    if (error_flags != expected) begin
      fail($sformatf("%s: flags %b, expected %b", label, error_flags, expected));
    end
  endtask

  task automatic bring_up();
    int waited = 0;
    while (!link_up && waited < 200) begin
      @(posedge core_clk);
      waited++;
    end
    if (!link_up) begin
      fail("link never came up");
    end
  endtask

  // skew run: this link is the earliest, the latest link is skew_words behind it
  task automatic skew_run(input int skew_words, input int extra_cycles, input int offset, input int crossings,
                          output int good, output logic [6:0] start_flags, output logic [6:0] flags);
    rx_reset_n = 1'b0;
    rx_shift = offset;
    cycles(20);
    rx_reset_n = 1'b1;
    start_voter(skew_words, extra_cycles, 0);
    clear_flags();
    bring_up();
    wait_running(400);
    cycles(40);
    start_flags = error_flags;
    clear_flags();
    reset_counts();
    cycles(8 * crossings);
    good = good_count;
    flags = error_flags;
    stop_voter();
  endtask

  initial begin
    int         good;
    logic [6:0] start_flags;
    logic [6:0] flags;
    int         held;

    for (int c = 0; c < 256; c++) begin
      fault[c] = NORMAL;
    end

    // resets with traffic running
    cycles(5);
    rx_reset_n = 1'b1;
    cycles(3);
    core_reset_n = 1'b1;
    bring_up();
    cycles(20);
    if (link_active !== 1'b1 || error_flags !== '0) begin
      fail("link not active and clean after reset");
    end

    // hunt without a decision: the link holds and gives up records as its storage fills, never
    // overflowing, and is seen waiting in every cycle
    held = 0;
    for (int i = 0; i < 400; i++) begin
      @(posedge core_clk);
      held += int'(link_holding || link_dropping);
    end
    expect_flags('0, "long hunt");
    if (held != 400) begin
      fail($sformatf("link waiting in only %0d of 400 hunt cycles", held));
    end

    // skip: the held record is given up and the next marker held
    begin
      logic [2:0] tag_before;
      wait (link_holding);
      @(negedge core_clk);
      tag_before = link_tag;
      skip_request = 1;
      cycles(2);
      wait (link_holding);
      @(negedge core_clk);
      if (link_tag != tag_before + 3'd1) begin
        fail($sformatf("after a skip the link holds tag %0d, expected %0d", link_tag, tag_before + 3'd1));
      end
    end

    // target two records ahead: the link discards two records
    start_voter(0, 0, 2);
    wait_running(200);
    reset_counts();
    cycles(8 * 10);
    if (good_count != 10 || bad_data != 0) begin
      fail($sformatf("target ahead: %0d good of 10", good_count));
    end
    expect_flags('0, "target ahead");

    // largest legal skew, both synchronizer outcomes of the latest link, several rx phases
    for (int offset = 0; offset < 6; offset++) begin
      for (int extra_cycles = 0; extra_cycles < 2; extra_cycles++) begin
        skew_run(DEPTH - 2, extra_cycles, 2000, 20, good, start_flags, flags);
        $display("skew %0d extra %0d phase step %0d: %0d good of 20, flags %b at the start, %b running",
                 DEPTH - 2, extra_cycles, offset, good, start_flags, flags);
        if (good != 20 || flags != '0 || start_flags != '0) begin
          fail("legal skew not absorbed");
        end
      end
    end

    // at the largest legal skew the early link loses its alignment in a link reset and finds it
    // again alone, holding a marker more than a record ahead of the crossing counter
    rx_reset_n = 1'b0;
    cycles(20);
    rx_reset_n = 1'b1;
    start_voter(DEPTH - 2, 1, 0);
    bring_up();
    wait_running(400);
    cycles(40);
    @(negedge rx_clk);
    rx_reset_n = 1'b0;
    cycles(16);
    rx_reset_n = 1'b1;
    bring_up();
    cycles(8 * 6);
    clear_flags();
    reset_counts();
    cycles(8 * 10);
    $display("skew %0d after a link reset: %0d good of 10, flags %b", DEPTH - 2, good_count, error_flags);
    if (good_count != 10 || error_flags != '0) begin
      fail("early link did not realign alone");
    end

    // beyond the legal skew the link reads words written again and must flag them, and it never
    // delivers a wrong record as good
    for (int skew_words = DEPTH - 1; skew_words <= DEPTH + 1; skew_words++) begin
      for (int extra_cycles = 0; extra_cycles < 2; extra_cycles++) begin
        skew_run(skew_words, extra_cycles, 4100, 20, good, start_flags, flags);
        $display("skew %0d extra %0d: %0d good of 20, flags %b at the start, %b running", skew_words,
                 extra_cycles, good, start_flags, flags);
        if (!(flags[OVERFLOW] || start_flags[OVERFLOW]) && (skew_words >= DEPTH || extra_cycles == 1)) begin
          fail("excess skew not flagged as an overflow");
        end
      end
    end

    // faults in running records, at skew 0
    skew_run(0, 0, 0, 4, good, start_flags, flags);
    start_voter(0, 0, 0);
    wait_running(200);
    cycles(24);
    clear_flags();
    reset_counts();
    request_fault(send_crossing + 4, BAD_PARITY);
    cycles(8 * 8);
    expect_flags(7'b0001000 | 7'b0000001, "parity fault");
    if (good_count != 7) begin
      fail($sformatf("parity fault: %0d good of 8", good_count));
    end

    clear_flags();
    reset_counts();
    request_fault(send_crossing + 4, BAD_TAG);
    cycles(8 * 8);
    expect_flags(7'b0001000, "tag fault");

    clear_flags();
    reset_counts();
    request_fault(send_crossing + 4, WALKING);
    request_fault(send_crossing + 5, BAD_WALKING);
    request_fault(send_crossing + 6, BAD_ORDER);
    cycles(8 * 10);
    expect_flags(7'b1000010, "test records and order");
    if (good_count != 10) begin
      fail($sformatf("test records and order: %0d good of 10", good_count));
    end

    // accept bit against the vote
    clear_flags();
    voted_flip = 1;
    cycles(16);
    voted_flip = 0;
    cycles(8);
    expect_flags(7'b0100000, "accept");

    // masked: record zero, nothing contributes, no flag
    clear_flags();
    @(posedge core_clk);
    link_masked <= 1'b1;
    cycles(8);
    reset_counts();
    request_fault(send_crossing + 4, BAD_PARITY);
    cycles(8 * 8);
    expect_flags('0, "masked");
    @(posedge core_clk);
    link_masked <= 1'b0;
    cycles(16);

    // a short record breaks the prediction; the link realigns by itself
    // The short record's word 3 slot then holds the next marker, whose accept bit is chosen
    // to differ from the tag bit it stands in for.
    clear_flags();
    reset_counts();
    begin
      int unsigned short_crossing;
      short_crossing = send_crossing + 4;
      while (short_crossing[2] == ((short_crossing + 1) >> 3 & 1)) begin
        short_crossing++;
      end
      request_fault(short_crossing, SHORT);
    end
    cycles(8 * 12);
    if (!error_flags[SYNC] || good_count < 8) begin
      fail($sformatf("short record: %0d good of 12, flags %b", good_count, error_flags));
    end

    // header timeout: markers missing for six records
    clear_flags();
    for (int c = 4; c < 10; c++) begin
      request_fault(send_crossing + c, NO_MARKER);
    end
    begin
      int waited = 0;
      while (link_active && waited < 120) begin
        @(posedge core_clk);
        waited++;
      end
    end
    cycles(2);
    if (link_active || !error_flags[TIMEOUT]) begin
      fail("header timeout not reported");
    end
    cycles(8 * 8);
    if (!link_active) begin
      fail("link not active again after the timeout");
    end

    // link reset in mid-traffic: the link goes down and realigns alone
    clear_flags();
    @(negedge rx_clk);
    rx_reset_n = 1'b0;
    cycles(6);
    if (link_up) begin
      fail("link still up in its reset");
    end
    cycles(10);
    rx_reset_n = 1'b1;
    bring_up();
    cycles(8 * 5);
    reset_counts();
    cycles(8 * 6);
    if (good_count != 6 || error_flags[OVERFLOW]) begin
      fail($sformatf("after a link reset: %0d good of 6, flags %b", good_count, error_flags));
    end

    // core reset alone in mid-traffic
    stop_voter();
    core_reset_n = 1'b0;
    cycles(3);
    if (link_up || error_flags != '0) begin
      fail("core reset did not clear the core side");
    end
    core_reset_n = 1'b1;
    bring_up();
    start_voter(0, 0, 0);
    wait_running(200);
    cycles(16);
    reset_counts();
    cycles(8 * 8);
    if (good_count != 8) begin
      fail($sformatf("after a core reset: %0d good of 8", good_count));
    end

    // phase 0 a word before the marker: late in every crossing, one restart request until the
    // link has been good again
    start_voter(-2, 0, 0);
    wait_running(200);
    reset_counts();
    cycles(8 * 12);
    if (requests != 1 || good_count != 0) begin
      fail($sformatf("late link: %0d restart requests, %0d good", requests, good_count));
    end
    start_voter(0, 0, 0);
    wait_running(200);
    cycles(8 * 4);
    start_voter(-2, 0, 0);
    wait_running(200);
    reset_counts();
    cycles(8 * 6);
    if (requests != 1) begin
      fail($sformatf("late link after good records: %0d restart requests", requests));
    end
    if (full_cycles == 0) begin
      fail("link_full never set, so its check saw no full storage");
    end

    if (failures == 0) begin
      $display("PASS link_tb DEPTH=%0d", DEPTH);
      $finish;
    end else begin
      $fatal(1, "FAIL link_tb DEPTH=%0d: %0d failures", DEPTH, failures);
    end
  end

  initial begin
    #(400_000_000);
    $fatal(1, "FAIL link_tb DEPTH=%0d: time-out", DEPTH);
  end

endmodule
