module framing_voter (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [9:0]  cfg_mask,
  input  logic [9:0]  link_up,
  input  logic [9:0]  link_active,
  input  logic [9:0]  link_holding,
  input  logic [9:0]  link_dropping,
  input  logic [9:0]  link_full,
  input  logic [9:0]  link_fresh,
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
  output logic [9:0]  sync_error,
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

  // number of ones in ten bits, as a tree of full adders
  function automatic logic [3:0] ones(input logic [9:0] bits);
    logic [2:0] sum;
    logic [2:0] carry;
    logic [2:0] low;
    logic [2:0] high;
    for (int g = 0; g < 3; g++) begin
      {carry[g], sum[g]} = 2'(bits[3*g]) + 2'(bits[3*g+1]) + 2'(bits[3*g+2]);
    end
    low = 3'(sum[0]) + 3'(sum[1]) + 3'(sum[2]) + 3'(bits[9]);
    high = 3'(carry[0]) + 3'(carry[1]) + 3'(carry[2]);
    return {high, 1'b0} + 4'(low);
  endfunction

  // participating links
  logic [9:0] participating;
  logic       any_participating;
  logic [3:0] participating_count;

  // links left out of a start in the target state count as not taking part until the start
  logic [9:0] excluded;

  assign participating = link_active & ~link_masked & ~excluded;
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
    for (int t = 0; t < 8; t++) begin
      newest[t] = present[t] && !present[(t+1)%8] && !present[(t+2)%8] && !present[(t+3)%8]
               && !present[(t+4)%8];
      if (newest[t]) begin
        newest_tag = 3'(t);
      end
    end
  end

  assign single_tag = present == newest;

  // target tag
  // A held tag t qualifies when a majority of the participating links wait with t or with the tag
  // before it, since a link one crossing behind reaches t by giving up one record. The target is
  // the later of two qualifying tags, or the newest tag when none qualifies. A link whose tags read
  // ahead of the majority, such as one resumed many crossings behind, is so left out of the start
  // instead of drawing every other link after it.
  logic [7:0][9:0] at_tag;
  logic [7:0]      qualifies;
  logic [2:0]      majority_tag;
  logic            any_qualifies;
  logic [2:0]      target_tag;

  for (genvar t = 0; t < 8; t++) begin : g_target
    for (genvar i = 0; i < 10; i++) begin : g_link
      assign at_tag[t][i] = waiting[i] && link_tag[3*i +: 3] == 3'(t);
    end
    assign qualifies[t] = present[t]
                       && {ones(at_tag[t] | at_tag[(t+7)%8]), 1'b0} > {1'b0, participating_count};
  end

  always_comb begin
    majority_tag = '0;
    for (int t = 0; t < 8; t++) begin
      if (qualifies[t] && !qualifies[(t+1)%8]) begin
        majority_tag = 3'(t);
      end
    end
  end

  assign any_qualifies = qualifies != '0;
  assign target_tag = any_qualifies ? majority_tag : newest_tag;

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

  // a target holder whose storage is full ends the wait, like the time limit
  logic [4:0] target_count;
  logic       target_ends;

  assign target_ends = target_count == 5'd31 || (holders & link_full) != '0;

  // A full holder is left out with the links that do not hold, because its storage may already
  // have been written again and it could not hold the next target.
  logic [9:0] leaving;

  assign leaving = participating & ~(holders & ~link_full);

  // state
  // frame_tag follows the target tag in every cycle of the hunt, keeps the target until the
  // start, where the counter takes it, and then counts with the counter. This keeps the tag choice
  // off the path through the state decision.
  logic [2:0] phase_next;
  logic [9:0] participated;
  logic [9:0] left_out;
  logic       unframed;
  logic       restart_requested;

  assign phase_next = state == HUNT && all_holding && single_tag && fresh_holder ? 3'd7
                    : state == TARGET && all_holding && fresh_holder ? 3'd7
                    : frame_phase + 1'b1;
  assign restart_requested = state == RUN && frame_phase == 3'd0 && link_restart != '0;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= HUNT;
      frame_phase <= '0;
      crossing_now <= '0;
      frame_tag <= '0;
      target_count <= '0;
      frame_skip <= 1'b0;
      link_masked <= '0;
      left_out <= '0;
      excluded <= '0;
      participated <= '0;
      record_valid <= 1'b0;
      record_accept <= 1'b0;
      record_crossing <= '0;
      holders_majority <= 1'b0;
      unframed <= 1'b0;
      voter_restart <= 1'b0;
    end else begin
      frame_phase <= phase_next;
      frame_skip <= 1'b0;
      left_out <= '0;
      record_valid <= 1'b0;
      unframed <= 1'b0;
      voter_restart <= unframed || restart_requested;
      holders_majority <= {holders_total, 1'b0} > {1'b0, participating_count};

      // while running, the mask is sampled for every phase 7 and holds until the next one
      if (state != RUN || frame_phase == 3'd6) begin
        link_masked <= cfg_mask;
      end

      case (state)
        HUNT: begin
          // A target wait starts whenever every link waits and they do not all hold one tag, also
          // where no tag is newest, as with a link that reads four crossings from the others.
          frame_tag <= target_tag;
          if (all_waiting && !(all_holding && single_tag)) begin
            state <= TARGET;
            target_count <= '0;
          end else if (all_waiting && fresh_holder) begin
            state <= START;
          end else if (all_waiting) begin
            frame_skip <= 1'b1;
          end
        end

        TARGET: begin
          target_count <= target_count + 1'b1;
          if (!any_participating) begin
            state <= HUNT;
            excluded <= '0;
          end else if (all_holding && fresh_holder) begin
            state <= START;
            excluded <= '0;
          end else if (all_holding) begin
            frame_skip <= 1'b1;
            frame_tag <= frame_tag + 1'b1;
            target_count <= '0;
          end else if (target_ends) begin
            if (holders_majority) begin
              left_out <= leaving;
              excluded <= excluded | leaving;
              frame_skip <= 1'b1;
              frame_tag <= frame_tag + 1'b1;
              target_count <= '0;
            end else begin
              state <= HUNT;
              excluded <= '0;
            end
          end
        end

        START: begin
          state <= RUN;
          crossing_now[2:0] <= frame_tag;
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
