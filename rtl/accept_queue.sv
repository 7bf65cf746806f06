module accept_queue (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        record_valid,
  input  logic [11:0] record_crossing,
  input  logic        record_accept,
  input  logic        voter_restart,
  input  logic [11:0] crossing_now,
  input  logic [5:0]  cfg_depth,
  input  logic [2:0]  cfg_octant,
  input  logic        clear_errors,
  input  logic        copy_grant,
  input  logic        copy_active,
  input  logic        copy_overwritten,
  output logic        copy_request,
  output logic        copy_skip,
  output logic        start_valid,
  output logic [11:0] start_crossing,
  output logic [5:0]  start_depth,
  output logic [2:0]  start_octant,
  output logic [7:0]  dropped_full,
  output logic [7:0]  dropped_stale,
  output logic        history_full
);

  localparam int ENTRIES = 4;
  localparam logic [11:0] MAX_AGE = 12'd56;

  logic [5:0]  depth_at_phase6;
  logic [2:0]  octant_at_phase6;
  logic [5:0]  depth_at_phase7;
  logic [2:0]  octant_at_phase7;
  logic [6:0]  written_count;
  logic [6:0]  count_with_record;
  logic [11:0] entry_crossing [ENTRIES];
  logic [5:0]  entry_depth [ENTRIES];
  logic [2:0]  entry_octant [ENTRIES];
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [2:0]  waiting;
  logic [2:0]  occupied;
  logic [11:0] head_age;
  logic        head_too_old;
  logic        request;
  logic        unwritten;
  logic        full;
  logic        enqueue;
  logic        pop;
  logic [2:0]  stale_events;
  logic        full_event;

  // the value in effect at phase 7 is the one of phase 6, two cycles
  // before record_valid, as for the mask on the framing side
  always_ff @(posedge clk) begin
    depth_at_phase6 <= cfg_depth;
    octant_at_phase6 <= cfg_octant;
    depth_at_phase7 <= depth_at_phase6;
    octant_at_phase7 <= octant_at_phase6;
  end

  // entry rules
  assign count_with_record = written_count[6] ? written_count : written_count + 7'd1;
  assign request = record_valid && record_accept;
  assign unwritten = {1'b0, depth_at_phase7} >= count_with_record;
  assign occupied = waiting + {2'b00, copy_active};
  assign full = occupied == 3'(ENTRIES);
  assign enqueue = request && !voter_restart && !unwritten && !full;

  // start or skip on a grant
  assign pop = copy_grant && !voter_restart && waiting != 3'd0;
  assign start_valid = pop && !head_too_old;
  assign start_crossing = entry_crossing[head];
  assign start_depth = entry_depth[head];
  assign start_octant = entry_octant[head];

  // a restart drops the waiting requests, and a copy under way goes on
  // unless its crossing is written again
  always_comb begin
    stale_events = {2'b00, copy_overwritten};
    if (voter_restart) begin
      stale_events = stale_events + waiting + {2'b00, request};
    end else begin
      stale_events = stale_events + {2'b00, request && unwritten} + {2'b00, pop && head_too_old};
    end
  end

  assign full_event = request && !voter_restart && !unwritten && full;

  assign history_full = written_count[6];

  // written crossings since the last start
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      written_count <= '0;
    end else if (voter_restart) begin
      written_count <= '0;
    end else if (record_valid) begin
      written_count <= count_with_record;
    end
  end

  // queue storage
  always_ff @(posedge clk) begin
    if (enqueue) begin
      entry_crossing[tail] <= record_crossing;
      entry_depth[tail] <= depth_at_phase7;
      entry_octant[tail] <= octant_at_phase7;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      head <= '0;
      tail <= '0;
      waiting <= '0;
    end else if (voter_restart) begin
      head <= '0;
      tail <= '0;
      waiting <= '0;
    end else begin
      if (pop) begin
        head <= head + 2'd1;
      end
      if (enqueue) begin
        tail <= tail + 2'd1;
      end
      waiting <= waiting + {2'b00, enqueue} - {2'b00, pop};
    end
  end

  // age of the head entry, registered: a grant never comes in the cycle
  // after the head changes, so the flag is always that of the current head
  assign head_age = crossing_now - entry_crossing[head] + {6'd0, entry_depth[head]};

  always_ff @(posedge clk) begin
    head_too_old <= head_age > MAX_AGE;
  end

  // request from the registered count, so that the earliest grant for a new
  // entry comes in cycle 11 of its crossing, after bank 0 has been written
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      copy_request <= 1'b0;
      copy_skip <= 1'b0;
    end else begin
      copy_request <= waiting != 3'd0 && !voter_restart;
      copy_skip <= copy_grant && !start_valid;
    end
  end

  // drop counters
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      dropped_full <= '0;
      dropped_stale <= '0;
    end else begin
      if (clear_errors) begin
        dropped_full <= {7'd0, full_event};
      end else if (full_event && dropped_full != 8'hff) begin
        dropped_full <= dropped_full + 8'd1;
      end

      if (clear_errors) begin
        dropped_stale <= {5'd0, stale_events};
      end else if ({1'b0, dropped_stale} + {6'd0, stale_events} > 9'h0ff) begin
        dropped_stale <= 8'hff;
      end else begin
        dropped_stale <= dropped_stale + {5'd0, stale_events};
      end
    end
  end

endmodule
