`timescale 1ns / 1ps

// history unit: bank addressing, accept queue, drop counters and copy engine
// timing, against a cycle model of the queue and the words of every crossing
// written. The kit model stops the run on a read and a write of one address
// in one cycle.
module copy_engine_tb;

  localparam int CYCLES = 120000;
  localparam int MAX_AGE = 56;

  logic          clk = 1'b0;
  logic          reset_n = 1'b1;
  logic          record_valid = 1'b0;
  logic [11:0]   record_crossing = '0;
  logic          record_accept = 1'b0;
  logic [1279:0] record_raw = '0;
  logic          voter_restart = 1'b0;
  logic [11:0]   crossing_now = '0;
  logic [5:0]    cfg_depth = 6'd37;
  logic [2:0]    cfg_octant = '0;
  logic          clear_errors = 1'b0;
  logic          copy_grant = 1'b0;
  logic          copy_request;
  logic          copy_skip;
  logic          copy_word_valid;
  logic          copy_word_cancel;
  logic [31:0]   copy_word;
  logic [7:0]    dropped_full;
  logic [7:0]    dropped_stale;

  always #6.068 clk = ~clk;

  history dut (
    .clk             (clk),
    .reset_n         (reset_n),
    .record_valid    (record_valid),
    .record_crossing (record_crossing),
    .record_accept   (record_accept),
    .record_raw      (record_raw),
    .voter_restart   (voter_restart),
    .crossing_now    (crossing_now),
    .cfg_depth       (cfg_depth),
    .cfg_octant      (cfg_octant),
    .clear_errors    (clear_errors),
    .copy_grant      (copy_grant),
    .copy_request    (copy_request),
    .copy_skip       (copy_skip),
    .copy_word_valid (copy_word_valid),
    .copy_word_cancel(copy_word_cancel),
    .copy_word       (copy_word),
    .dropped_full    (dropped_full),
    .dropped_stale   (dropped_stale)
  );

  // random numbers
  int unsigned rng = 1;

  function int unsigned random32();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function bit chance(int unsigned per_mille);
    return (random32() % 1000) < per_mille;
  endfunction

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors < 20) begin
      $display("%0t ERROR %s", $time, what);
    end
  endtask

  // cycle model of the queue and the copy engine
  typedef struct {
    logic [11:0] crossing;
    logic [5:0]  depth;
    logic [2:0]  octant;
  } entry_t;

  entry_t      waiting [$];
  int          count = 0;
  logic [5:0]  depth_d1 = 6'd37;
  logic [2:0]  octant_d1 = 3'd0;
  logic [5:0]  depth_d2 = 6'd37;
  logic [2:0]  octant_d2 = 3'd0;
  logic        too_old_q = 1'b0;
  logic        request_q = 1'b0;
  logic        skip_q = 1'b0;
  logic [7:0]  full_count = 8'd0;
  logic [7:0]  stale_count = 8'd0;
  bit          active = 1'b0;
  int          slot = 0;
  int          start_cycle = 0;
  logic [5:0]  target = '0;
  bit          cancelled = 1'b0;
  int          cycle = 0;
  logic [31:0] expect_word [int];
  logic        expect_cancel [int];

  int          records = 0;
  int          cancelled_records = 0;
  int          full_drops = 0;
  int          stale_drops = 0;
  int          age_drops = 0;
  int          depth0_copies = 0;
  int          back_to_back = 0;
  int          last_start = -100;

  // scenario knobs
  int unsigned accept_rate = 300;
  int unsigned framed_rate = 995;
  int unsigned room_rate = 1000;
  int unsigned status_rate = 0;
  bit          force_overwrite = 1'b0;
  bit          room = 1'b1;
  bit          no_stale_expected = 1'b0;

  // framing side: a crossing every 8 cycles, record bus in the cycle after phase 7
  bit          running = 1'b0;
  int          phase = 0;
  int          hunt_left = 5;
  logic [11:0] counter = 12'd100;
  logic [1279:0] raw_store [int];

  task automatic framing_step();
    record_valid = 1'b0;
    voter_restart = 1'b0;
    if (running) begin
      if (phase == 7) begin
        if (chance(framed_rate)) begin
          record_valid = 1'b1;
          record_crossing = counter;
          record_accept = chance(accept_rate);
          for (int w = 0; w < 40; w++) begin
            record_raw[32*w +: 32] = random32();
          end
          raw_store[int'(counter)] = record_raw;
          counter = counter + 12'd1;
          phase = 0;
        end else begin
          voter_restart = 1'b1;
          running = 1'b0;
          hunt_left = 3 + int'(random32() % 40);
        end
      end else begin
        phase++;
      end
    end else if (hunt_left == 0) begin
      // a start keeps the upper bits and takes a new tag, so numbers can repeat
      running = 1'b1;
      phase = 0;
      counter = {counter[11:3], 3'(random32())};
      if (force_overwrite && active && chance(700)) begin
        counter = {counter[11:6], target} - 12'(random32() % 3);
      end
    end else begin
      hunt_left--;
    end
    crossing_now = counter;
  endtask

  // arbiter of the readout side: registered decision, one slot per record,
  // status slots of 5 cycles in between
  int arbiter_timer = 0;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      copy_grant <= 1'b0;
      arbiter_timer = 0;
    end else begin
      copy_grant <= 1'b0;
      if (arbiter_timer == 0 && room) begin
        if (chance(status_rate)) begin
          arbiter_timer = 4;
        end else if (copy_request) begin
          copy_grant <= 1'b1;
          arbiter_timer = 40;
        end
      end else if (copy_skip) begin
        arbiter_timer = 0;
      end else if (arbiter_timer != 0) begin
        arbiter_timer--;
      end
    end
  end

  function automatic logic [31:0] raw_word(input logic [1279:0] raw, input int s);
    int i;
    int link;
    int j;
    i = s - 1;
    link = 2 * (i / 8) + (i % 8) / 4;
    j = i % 4;
    return raw[128*link + 32*j +: 32];
  endfunction

  function automatic logic [7:0] saturate(input logic [7:0] value, input int add);
    int sum;
    sum = int'(value) + add;
    return sum > 255 ? 8'hff : 8'(sum);
  endfunction

  always @(posedge clk) begin
    bit          request;
    int          with_record;
    bit          unwritten;
    bit          full;
    bit          last_slot;
    bit          overwritten;
    bit          pop;
    bit          start;
    int          stale_events;
    bit          full_event;
    bit          enqueue;
    logic [11:0] age;
    logic [1279:0] raw;
    logic [11:0] copied;
    entry_t      head;

    if (reset_n) begin
      // registered outputs of this cycle
      if (copy_request !== request_q || copy_skip !== skip_q) begin
        fail($sformatf("request %b skip %b, expected %b %b", copy_request, copy_skip, request_q, skip_q));
      end
      if (dropped_full !== full_count || dropped_stale !== stale_count) begin
        fail($sformatf("dropped_full %0d dropped_stale %0d, expected %0d %0d", dropped_full, dropped_stale,
                       full_count, stale_count));
      end
      if (expect_word.exists(cycle)) begin
        if (copy_word_valid !== 1'b1 || copy_word !== expect_word[cycle]
            || copy_word_cancel !== expect_cancel[cycle]) begin
          fail($sformatf("copy word %08x cancel %b valid %b, expected %08x %b", copy_word, copy_word_cancel,
                         copy_word_valid, expect_word[cycle], expect_cancel[cycle]));
        end
        expect_word.delete(cycle);
        expect_cancel.delete(cycle);
      end else if (copy_word_valid !== 1'b0) begin
        fail("copy word outside a copy");
      end

      // this cycle's events
      request = record_valid && record_accept;
      with_record = count == 64 ? 64 : count + 1;
      unwritten = int'(depth_d2) >= with_record;
      full = waiting.size() + int'(active) == 4;
      last_slot = active && slot == 40;
      overwritten = active && !last_slot && !cancelled && record_valid && record_crossing[5:0] == target;
      pop = copy_grant && !voter_restart && waiting.size() != 0;
      start = pop && !too_old_q;
      full_event = request && !voter_restart && !unwritten && full;
      enqueue = request && !voter_restart && !unwritten && !full;
      stale_events = int'(overwritten);
      if (voter_restart) begin
        stale_events += waiting.size() + int'(request);
      end else begin
        stale_events += int'(request && unwritten) + int'(pop && too_old_q);
      end
      full_drops += int'(full_event);
      stale_drops += stale_events;
      age_drops += int'(pop && too_old_q);
      if (no_stale_expected && pop && too_old_q) begin
        fail("request too old at depth 40 with the readout side at full rate");
      end

      // registers
      if (waiting.size() != 0) begin
        age = crossing_now - waiting[0].crossing + 12'(waiting[0].depth);
        too_old_q = age > 12'(MAX_AGE);
      end
      request_q = waiting.size() != 0 && !voter_restart;
      skip_q = copy_grant && !start;
      full_count = clear_errors ? {7'd0, full_event} : saturate(full_count, int'(full_event));
      stale_count = clear_errors ? 8'(stale_events) : saturate(stale_count, stale_events);

      // copy engine
      if (start) begin
        head = waiting[0];
        if (active) begin
          back_to_back++;
        end
        active = 1'b1;
        slot = 0;
        start_cycle = cycle;
        cancelled = 1'b0;
        target = head.crossing[5:0] - head.depth;
        if (head.depth == 6'd0) begin
          depth0_copies++;
        end
        copied = head.crossing - 12'(head.depth);
        raw = raw_store[int'(copied)];
        expect_word[cycle + 4] = {4'hA, head.octant, head.depth, 7'd0, head.crossing};
        expect_cancel[cycle + 4] = 1'b0;
        for (int s = 1; s <= 40; s++) begin
          expect_word[cycle + 4 + s] = raw_word(raw, s);
          expect_cancel[cycle + 4 + s] = 1'b0;
        end
        records++;
      end else if (active) begin
        if (overwritten) begin
          cancelled = 1'b1;
          cancelled_records++;
          for (int s = slot + 1; s <= 40; s++) begin
            expect_word[start_cycle + 4 + s] = 32'd0;
            expect_cancel[start_cycle + 4 + s] = 1'b1;
          end
        end
        if (slot == 40) begin
          active = 1'b0;
        end else begin
          slot++;
        end
      end

      // queue
      if (voter_restart) begin
        waiting.delete();
      end else begin
        if (pop) begin
          void'(waiting.pop_front());
        end
        if (enqueue) begin
          waiting.push_back('{crossing: record_crossing, depth: depth_d2, octant: octant_d2});
        end
      end
      if (voter_restart) begin
        count = 0;
      end else if (record_valid) begin
        count = with_record;
      end
      depth_d2 = depth_d1;
      octant_d2 = octant_d1;
      depth_d1 = cfg_depth;
      octant_d1 = cfg_octant;
      cycle++;
    end
  end

  // scenarios
  task automatic scenario(input int which);
    no_stale_expected = 1'b0;
    case (which % 5)
      0: begin
        // a fast readout side and depth 0: copies of the crossing just written
        accept_rate = 200;
        framed_rate = 998;
        room_rate = 1000;
        status_rate = 0;
        force_overwrite = 1'b0;
        cfg_depth = chance(700) ? 6'd0 : 6'(random32() % 3);
      end
      1: begin
        // heavy accepts and a slow readout side: full queue, requests too old
        accept_rate = 900;
        framed_rate = 998;
        room_rate = 15;
        status_rate = 100;
        force_overwrite = 1'b0;
        cfg_depth = 6'd30 + 6'(random32() % 11);
      end
      2: begin
        // restarts while copies run, with crossing numbers repeated on purpose
        accept_rate = 500;
        framed_rate = 960;
        room_rate = 1000;
        status_rate = 50;
        force_overwrite = 1'b1;
        cfg_depth = 6'(random32() % 4);
      end
      3: begin
        // every accept at the largest depth with a readout side at full rate
        accept_rate = 1000;
        framed_rate = 1000;
        room_rate = 1000;
        status_rate = 0;
        force_overwrite = 1'b0;
        cfg_depth = 6'd40;
        no_stale_expected = 1'b1;
      end
      default: begin
        accept_rate = 300;
        framed_rate = 990;
        room_rate = 500;
        status_rate = 100;
        force_overwrite = 1'b0;
        cfg_depth = 6'(random32() % 41);
      end
    endcase
  endtask

  int written_before_restart = 0;

  initial begin
    int unsigned seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    rng = seed * 2654435761 + 777;
    scenario(0);

    #1 reset_n = 1'b0;
    repeat (3) @(posedge clk);
    #1 reset_n = 1'b1;

    for (int n = 0; n < CYCLES; n++) begin
      @(negedge clk);
      if (n % 3000 == 0) begin
        scenario(n / 3000);
      end
      framing_step();
      if (chance(3)) begin
        cfg_octant = 3'(random32());
      end
      room = chance(room_rate) || room_rate == 1000;
      clear_errors = chance(1);
    end

    @(negedge clk);
    record_valid = 1'b0;
    voter_restart = 1'b0;
    clear_errors = 1'b0;
    room = 1'b1;
    repeat (400) @(posedge clk);

    $display("copy_engine_tb: %0d cycles, %0d copies (%0d of depth 0, %0d back to back), %0d cancelled by an overwrite,",
             cycle, records, depth0_copies, back_to_back, cancelled_records);
    $display("copy_engine_tb: %0d dropped full, %0d dropped stale (%0d too old at the start)", full_drops, stale_drops,
             age_drops);
    if (expect_word.size() != 0) begin
      fail("copy words still expected at the end");
    end
    if (records < 500 || depth0_copies < 50 || back_to_back < 50 || cancelled_records < 3 || full_drops < 50
        || age_drops < 10) begin
      fail("too little traffic to judge");
    end
    if (errors != 0) begin
      $fatal(1, "copy_engine_tb FAILED with %0d errors", errors);
    end
    $display("copy_engine_tb PASSED");
    $finish;
  end

endmodule
