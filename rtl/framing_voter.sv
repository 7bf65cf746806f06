module framing_voter #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [9:0]  cfg_mask,
  input  logic [9:0]  link_up,
  input  logic [9:0]  link_active,
  input  logic [9:0]  link_holding,
  input  logic [9:0]  link_dropping,
  input  logic [9:0]  link_full,
  input  logic [9:0]  link_fresh,
  input  logic [59:0] link_words,
  input  logic [29:0] link_tag,
  input  logic [9:0]  link_good,
  input  logic [9:0]  link_accept,
  input  logic [9:0]  link_restart,
  input  logic [69:0] link_errors,
  output logic        frame_running,
  output logic        frame_targeting,
  output logic [2:0]  frame_phase,
  output logic [2:0]  frame_tag,
  output logic        frame_skip,
  output logic [9:0]  link_masked,
  output logic [9:0]  link_rearm,
  output logic [9:0]  sync_error,
  output logic [9:0]  skew_error,
  output logic [9:0]  accept_error,
  output logic        record_valid,
  output logic [11:0] record_crossing,
  output logic        record_accept,
  output logic        voter_restart,
  output logic        voter_running,
  output logic [11:0] crossing_now,
  output logic [69:0] link_flags,
  output logic [9:0]  links_up
);

  typedef enum logic [1:0] {
    HUNT,
    TARGET,
    START,
    RUN
  } state_t;

  state_t state;

  // number of ones in ten bits, as a balanced tree of full and half adders: each output bit is
  // at most two full adders and a half adder, a full adder and a half adder deep
  function automatic logic [1:0] full_add(input logic a, input logic b, input logic c);
    return {(a & b) | (c & (a ^ b)), a ^ b ^ c};
  endfunction

  function automatic logic [3:0] ones(input logic [9:0] bits);
    logic [2:0] sum;
    logic [2:0] carry;
    logic [1:0] ones_a;
    logic [1:0] twos_a;
    logic [1:0] ones_b;
    logic [1:0] twos_b;
    for (int g = 0; g < 3; g++) begin
      {carry[g], sum[g]} = full_add(bits[3*g], bits[3*g+1], bits[3*g+2]);
    end
    ones_a = full_add(sum[0], sum[1], sum[2]);
    twos_a = full_add(carry[0], carry[1], carry[2]);
    ones_b = {bits[9] & ones_a[0], bits[9] ^ ones_a[0]};
    twos_b = full_add(twos_a[0], ones_a[1], ones_b[1]);
    return {twos_a[1] & twos_b[1], twos_a[1] ^ twos_b[1], twos_b[0], ones_b[0]};
  endfunction

  // participating links
  logic [9:0] participating;
  logic       any_participating;
  logic [3:0] participating_count;

  // links left out of a start count as not taking part until the start
  // The links that are neither masked nor left out have a register of their own, loaded with the
  // next values of both, which keeps the mask's fanout to the link front ends off the counts.
  logic [9:0] excluded;
  logic [9:0] excluded_next;
  logic [9:0] masked_next;
  logic [9:0] voting;

  assign participating = link_active & voting;
  assign any_participating = participating != '0;

  assign participating_count = ones(participating);

  // newest held tag: present, with none of the four tags after it present
  // A link that is giving up a record counts as waiting with the tag of the marker it goes to.
  logic [9:0] holders;
  logic [9:0] waiting;
  logic       all_holding;
  logic       all_waiting;
  logic [7:0] present;
  logic [7:0] newest;
  logic [2:0] newest_tag;
  logic [2:0] newest_after;
  logic       single_tag;

  assign holders = participating & link_holding;
  assign waiting = participating & (link_holding | link_dropping);
  assign all_holding = any_participating && holders == participating;
  assign all_waiting = any_participating && waiting == participating;

  always_comb begin
    present = '0;
    for (int i = 0; i < 10; i++) begin
      if (waiting[i]) begin
        present[link_tag[3*i +: 3]] = 1'b1;
      end
    end
    newest_tag = '0;
    newest_after = 3'd1;
    for (int t = 0; t < 8; t++) begin
      newest[t] = present[t] && !present[(t+1)%8] && !present[(t+2)%8] && !present[(t+3)%8]
               && !present[(t+4)%8];
      if (newest[t]) begin
        newest_tag = 3'(t);
        newest_after = 3'((t+1)%8);
      end
    end
  end

  // at most one tag present, which is then the newest, found from present alone to keep it short
  always_comb begin
    single_tag = 1'b1;
    for (int t = 0; t < 8; t++) begin
      for (int u = t + 1; u < 8; u++) begin
        if (present[t] && present[u]) begin
          single_tag = 1'b0;
        end
      end
    end
  end

  // Where no tag is newest, as with a link that reads four crossings from the others, the target
  // is the lowest held tag. A target that too few links can hold ends with them left out of the
  // next hunt, so either case reaches a start.
  // Links that hold different tags target the record after the chosen tag. A link that holds an
  // older record then reaches the target as it arrives and not from its storage, so the start
  // needs no give-up of the target while the earliest link fills. The tag after is encoded
  // alongside the tag, which keeps an incrementer off the path to frame_tag.
  logic [2:0] lowest_after;
  logic [2:0] target_tag;

  always_comb begin
    lowest_after = 3'd1;
    for (int t = 7; t >= 0; t--) begin
      if (present[t]) begin
        lowest_after = 3'((t+1)%8);
      end
    end
  end

  assign target_tag = single_tag ? newest_tag
                    : newest != '0 ? newest_after : lowest_after;

  // The start needs a holder whose marker has just arrived, so that phase 0 comes exactly two cycles
  // after the latest link's marker. When every link holds but none has just arrived, all give up one
  // record and wait for the next.
  logic fresh_holder;

  assign fresh_holder = (holders & link_fresh) != '0;

  // counts at phase 7, and of the holders of the target at a leave-out
  // The two counts have their own adders, so that the holders, which follow the state through the
  // link front ends, do not reach the state again through the phase 7 vote.
  logic [9:0] good;
  logic [3:0] good_total;
  logic [3:0] holders_total;
  logic [3:0] accept_total;
  logic       majority;
  logic       voted_accept;

  assign good = participating & link_good;

  assign good_total = ones(good);
  assign holders_total = ones(holders);
  assign accept_total = ones(good & link_accept);

  assign majority = {good_total, 1'b0} > {1'b0, participating_count};

  // The majority of target holders is taken from the cycle before the wait ends, which keeps it off
  // the path to the state. Holders of the target keep holding, so it can only be low by a link that
  // reached the target in the last cycle.
  logic holders_majority;
  assign voted_accept = {accept_total, 1'b0} > {1'b0, good_total};

  // a target holder one word short of full ends the wait ahead of any start, the time limit after it
  // The time limit counts from the last link that began to hold. A holder whose words arrive fills
  // within the limit, so the limit ends only a wait whose holders have stopped, and a holder close
  // to full never gives up the target at the limit, where it would read a word written again.
  logic [4:0] target_count;
  logic       time_limit;
  logic       full_holder;
  logic [9:0] holders_before;
  logic       new_holder;

  assign time_limit = target_count == 5'd31;
  assign full_holder = (holders & link_full) != '0;
  assign new_holder = (holders & ~holders_before) != '0;

  // A full holder while the wait goes on shows a skew beyond what storage absorbs. Its cycle records
  // the links taking part and the full holders, and the next cycle takes each link's arrival against
  // the target record. The hunt then leaves out one side, decided over a pipeline of eight cycles with
  // at most two comparisons in each, which keeps the decision off the paths of the state. The
  // arrivals are in half words, so two links compare to within half a word. The late side is every
  // link DEPTH - 1 words or more behind the earliest, the early side every link as far ahead of the
  // latest, or where neither holds a link, half a word nearer (below). Either side alone can hold links within the legal skew of the others, so the
  // smaller side goes, and of two equal sides the one that leaves the others over fewer words, the
  // late side on a tie. The late side is flagged as beyond the skew. Where no link is that far behind,
  // the full holders go as the early side.
  localparam int BEYOND = 2 * DEPTH - 3;
  localparam int BEYOND_WIDE = BEYOND + 1;
  localparam int DECIDE_STEPS = 9;

  typedef logic [5:0] arrival_t;

  function automatic arrival_t higher(input arrival_t first, input arrival_t second);
    return first > second ? first : second;
  endfunction

  function automatic arrival_t lower(input arrival_t first, input arrival_t second);
    return first < second ? first : second;
  endfunction

  // the highest of ten down to three, and of three down to one
  function automatic logic [17:0] highest_three(input logic [59:0] arrivals);
    arrival_t pair [5];
    for (int i = 0; i < 5; i++) begin
      pair[i] = higher(arrivals[12*i +: 6], arrivals[12*i+6 +: 6]);
    end
    return {pair[4], higher(pair[2], pair[3]), higher(pair[0], pair[1])};
  endfunction

  function automatic logic [17:0] lowest_three(input logic [59:0] arrivals);
    arrival_t pair [5];
    for (int i = 0; i < 5; i++) begin
      pair[i] = lower(arrivals[12*i +: 6], arrivals[12*i+6 +: 6]);
    end
    return {pair[4], lower(pair[2], pair[3]), lower(pair[0], pair[1])};
  endfunction

  function automatic arrival_t highest_one(input logic [17:0] three);
    return higher(higher(three[5:0], three[11:6]), three[17:12]);
  endfunction

  function automatic arrival_t lowest_one(input logic [17:0] three);
    return lower(lower(three[5:0], three[11:6]), three[17:12]);
  endfunction

  // arrivals of the links in a set, the others as the lowest or the highest value
  function automatic logic [59:0] for_highest(input logic [59:0] arrivals, input logic [9:0] links);
    for (int i = 0; i < 10; i++) begin
      for_highest[6*i +: 6] = links[i] ? arrivals[6*i +: 6] : 6'd0;
    end
  endfunction

  function automatic logic [59:0] for_lowest(input logic [59:0] arrivals, input logic [9:0] links);
    for (int i = 0; i < 10; i++) begin
      for_lowest[6*i +: 6] = links[i] ? arrivals[6*i +: 6] : 6'd63;
    end
  endfunction

  logic [DECIDE_STEPS-1:0] full_step;
  logic                    deciding;
  logic [9:0]              full_taking_part;
  logic [9:0]              full_early;
  logic [59:0]             full_arrivals;
  logic [17:0]             most_three;
  logic [17:0]             least_three;
  arrival_t                arrival_most;
  arrival_t                arrival_least;
  logic [9:0]              beyond_late;
  logic [9:0]              beyond_early;
  logic [3:0]              late_count;
  logic [3:0]              early_count;
  logic [17:0]             rest_least_three;
  logic [17:0]             rest_most_three;
  arrival_t                rest_least;
  arrival_t                rest_most;
  arrival_t                without_late;
  arrival_t                without_early;
  logic                    take_late;
  logic [9:0]              late_wide;
  logic [9:0]              early_wide;
  logic [9:0]              late_near;
  logic [9:0]              early_near;
  logic                    declining;
  logic                    fallback_declined;
  logic [9:0]              full_measured;

  // sides a half word further apart first, which one cycle more of synchronizer delay on a link at the legal
  // skew cannot reach
  always_comb begin
    for (int i = 0; i < 10; i++) begin
      late_wide[i] = full_measured[i] && 7'(full_arrivals[6*i +: 6]) + 7'(BEYOND_WIDE) <= 7'(arrival_most);
      early_wide[i] = full_measured[i] && 7'(full_arrivals[6*i +: 6]) >= 7'(arrival_least) + 7'(BEYOND_WIDE);
      late_near[i] = full_measured[i] && 7'(full_arrivals[6*i +: 6]) + 7'(BEYOND) <= 7'(arrival_most);
      early_near[i] = full_measured[i] && 7'(full_arrivals[6*i +: 6]) >= 7'(arrival_least) + 7'(BEYOND);
    end
  end

  assign deciding = full_step[DECIDE_STEPS-2:0] != '0;

  // arrivals of the cycle after the full holder's, as every link registers its own
  // A link that reads no arrival does not know its record while it learns its prediction, so it is
  // on neither side.
  always_ff @(posedge clk) begin
    if (full_step[0]) begin
      full_arrivals <= link_words;
      for (int i = 0; i < 10; i++) begin
        full_measured[i] <= full_taking_part[i] && link_words[6*i +: 6] != '0;
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      most_three <= '0;
      least_three <= '0;
      arrival_most <= '0;
      arrival_least <= '0;
      beyond_late <= '0;
      beyond_early <= '0;
      late_count <= '0;
      early_count <= '0;
      rest_least_three <= '0;
      rest_most_three <= '0;
      rest_least <= '0;
      rest_most <= '0;
      without_late <= '0;
      without_early <= '0;
      take_late <= 1'b0;
      declining <= 1'b0;
    end else begin
      most_three <= highest_three(for_highest(full_arrivals, full_measured));
      least_three <= lowest_three(for_lowest(full_arrivals, full_measured));

      arrival_most <= highest_one(most_three);
      arrival_least <= lowest_one(least_three);

      // Sides found only at the nearer distance can be a link at the legal skew whose words crossed a cycle
      // later, so the first such wait since every link was last good leaves out the full holders instead.
      if ((late_wide | early_wide) != '0) begin
        beyond_late <= late_wide;
        beyond_early <= early_wide;
        declining <= 1'b0;
      end else if (fallback_declined) begin
        beyond_late <= late_near;
        beyond_early <= early_near;
        declining <= 1'b0;
      end else begin
        beyond_late <= '0;
        beyond_early <= '0;
        declining <= (late_near | early_near) != '0;
      end

      late_count <= ones(beyond_late);
      early_count <= ones(beyond_early);
      rest_least_three <= lowest_three(for_lowest(full_arrivals, full_measured & ~beyond_late));
      rest_most_three <= highest_three(for_highest(full_arrivals, full_measured & ~beyond_early));

      rest_least <= lowest_one(rest_least_three);
      rest_most <= highest_one(rest_most_three);

      without_late <= arrival_most - rest_least;
      without_early <= rest_most - arrival_least;

      take_late <= late_count < early_count || (late_count == early_count && without_late <= without_early);
    end
  end

  // state
  // frame_tag follows the target tag in every cycle of the hunt, keeps the target until the
  // start, where the counter takes it, and then counts with the counter. This keeps the tag choice
  // off the path through the state decision.
  logic [2:0] phase_next;
  logic [9:0] participated;
  logic [9:0] left_out;
  logic [9:0] side_left_out;
  logic [9:0] sided;
  logic [9:0] sided_next;
  logic       unframed;
  logic       restart_requested;

  assign phase_next = state == HUNT && all_holding && single_tag && fresh_holder ? 3'd7
                    : state == TARGET && all_holding && fresh_holder ? 3'd7
                    : frame_phase + 1'b1;
  assign restart_requested = state == RUN && frame_phase == 3'd0 && link_restart != '0;

  // links left out of the start under way, and those of them left out as one side of a wait
  // A link that takes no part in a start can request a restart again (link_rearm), unless it was left
  // out as one side of a wait, so that a link beyond the skew restarts the voter only once more.
  assign side_left_out = beyond_late == '0 ? full_early : take_late ? beyond_late : beyond_early;
  assign masked_next = state != RUN || frame_phase == 3'd6 ? cfg_mask : link_masked;

  always_comb begin
    excluded_next = excluded;
    sided_next = sided;
    case (state)
      HUNT: begin
        if (!any_participating) begin
          excluded_next = '0;
          sided_next = '0;
        end
        if (full_step[DECIDE_STEPS-1]) begin
          excluded_next = excluded | side_left_out;
          sided_next = sided | side_left_out;
        end
      end
      TARGET, START: begin
        if ((state == START && !full_holder) || !any_participating) begin
          excluded_next = '0;
          sided_next = '0;
        end else if (!full_holder && !all_holding && time_limit) begin
          excluded_next = excluded | (holders_majority ? participating & ~holders : holders);
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= HUNT;
      frame_phase <= '0;
      crossing_now <= '0;
      frame_tag <= '0;
      target_count <= '0;
      frame_skip <= 1'b0;
      link_masked <= '0;
      voting <= '1;
      left_out <= '0;
      excluded <= '0;
      sided <= '0;
      link_rearm <= '0;
      participated <= '0;
      record_valid <= 1'b0;
      record_accept <= 1'b0;
      record_crossing <= '0;
      holders_majority <= 1'b0;
      holders_before <= '0;
      full_step <= '0;
      fallback_declined <= 1'b0;
      full_taking_part <= '0;
      full_early <= '0;
      skew_error <= '0;
      unframed <= 1'b0;
      voter_restart <= 1'b0;
    end else begin
      frame_phase <= phase_next;
      frame_skip <= 1'b0;
      left_out <= '0;
      skew_error <= '0;
      record_valid <= 1'b0;
      unframed <= 1'b0;
      voter_restart <= unframed || restart_requested;
      holders_majority <= {holders_total, 1'b0} > {1'b0, participating_count};
      holders_before <= holders;
      full_step <= {full_step[DECIDE_STEPS-2:0], 1'b0};
      link_rearm <= '0;

      // while running, the mask is sampled for every phase 7 and holds until the next one
      link_masked <= masked_next;
      excluded <= excluded_next;
      sided <= sided_next;
      voting <= ~masked_next & ~excluded_next;

      case (state)
        HUNT: begin
          frame_tag <= target_tag;
          if (full_step[DECIDE_STEPS-1]) begin
            if (declining) begin
              fallback_declined <= 1'b1;
            end
            left_out <= side_left_out;
            if (beyond_late != '0 && take_late) begin
              skew_error <= beyond_late;
            end
          end else if (deciding) begin
            // the leave-out is still being decided
          end else if (all_waiting && !(all_holding && single_tag)) begin
            state <= TARGET;
            target_count <= '0;
          end else if (all_waiting && fresh_holder) begin
            state <= START;
          end else if (all_waiting) begin
            frame_skip <= 1'b1;
          end
        end

        // A start is withdrawn when a holder is full in its cycle, as a link beyond the skew can make
        // a holder full only then, with its storage already written again. Within the legal skew a
        // holder is at most DEPTH - 2 words full in the start cycle.
        TARGET, START: begin
          target_count <= new_holder ? '0 : target_count + 1'b1;
          if (state == START && !full_holder) begin
            state <= RUN;
            link_rearm <= ~participating & ~sided;
            crossing_now[2:0] <= frame_tag;
          end else if (!any_participating) begin
            state <= HUNT;
          end else if (full_holder) begin
            state <= HUNT;
            full_step[0] <= 1'b1;
            full_taking_part <= participating;
            full_early <= holders & link_full;
          end else if (all_holding && fresh_holder) begin
            state <= START;
          end else if (all_holding) begin
            frame_skip <= 1'b1;
            frame_tag <= frame_tag + 1'b1;
            target_count <= '0;
          end else if (time_limit) begin
            if (holders_majority) begin
              left_out <= participating & ~holders;
              frame_skip <= 1'b1;
              frame_tag <= frame_tag + 1'b1;
              target_count <= '0;
            end else begin
              // The few links that held the target cannot hold it long enough for the others, as
              // with a link far out of range whose tag reads newest, so the next hunt goes without them.
              state <= HUNT;
            end
          end
        end

        RUN: begin
          if (restart_requested) begin
            state <= HUNT;
          end
          if (frame_phase == 3'd7) begin
            record_valid <= majority;
            record_accept <= voted_accept;
            record_crossing <= crossing_now;
            frame_tag <= frame_tag + 1'b1;
            participated <= participating;
            crossing_now <= crossing_now + 1'b1;
            if (majority && (participating & ~link_good) == '0) begin
              fallback_declined <= 1'b0;
            end
            if (!majority) begin
              state <= HUNT;
              unframed <= 1'b1;
            end
          end
        end
      endcase
    end
  end

  assign frame_running = state == RUN;
  assign frame_targeting = state == TARGET || state == START;
  assign voter_running = frame_running;

  // flags decided here, kept in the link front ends
  assign sync_error = left_out | (record_valid ? participated & ~link_good : '0);
  assign accept_error = record_valid ? participated & link_good & (link_accept ^ {10{record_accept}}) : '0;

  // status, flag-major
  for (genvar i = 0; i < 10; i++) begin : g_status
    for (genvar f = 0; f < 7; f++) begin : g_flag
      assign link_flags[10*f+i] = link_errors[7*i+f];
    end
  end

  assign links_up = link_up;

endmodule
