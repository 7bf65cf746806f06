module link_front_end #(
  parameter int DEPTH = 8
) (
  input  logic         rx_clk,
  input  logic         rx_reset_n,
  input  logic [31:0]  rx_data,
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         frame_running,
  input  logic         frame_targeting,
  input  logic [2:0]   frame_phase,
  input  logic [2:0]   frame_tag,
  input  logic         frame_skip,
  input  logic         frame_rearm,
  input  logic         link_masked,
  input  logic         sync_error,
  input  logic         skew_error,
  input  logic         accept_error,
  input  logic         clear_errors,
  output logic         link_up,
  output logic         link_active,
  output logic         link_holding,
  output logic         link_dropping,
  output logic         link_full,
  output logic         link_fresh,
  output logic [5:0]   link_words,
  output logic [2:0]   link_tag,
  output logic         record_good,
  output logic         record_accept_bit,
  output logic         restart_request,
  output logic [6:0]   error_flags,
  output logic [127:0] record_words,
  output logic         record_contribute
);

  localparam int POINTER_WIDTH = $clog2(2 * DEPTH);
  localparam int ADDRESS_WIDTH = $clog2(DEPTH);
  localparam int OFFSET = 2 ** (POINTER_WIDTH - 1) - DEPTH;
  localparam int FILL_NEARLY_FULL = DEPTH - 1;
  localparam int FILL_HIGH = DEPTH - 2;

  // Within the legal skew a link's marker is at most DEPTH/4 crossings ahead of the counter at
  // phase 0, so a marker held further ahead at phase 0 was predicted from a corrupt tag.
  localparam int AHEAD_LIMIT = DEPTH / 4;

  localparam int MARKER = 28;
  localparam int ACCEPT = 29;
  localparam int TEST = 30;

  localparam int PARITY_FLAG = 0;
  localparam int PATTERN_FLAG = 1;
  localparam int TIMEOUT_FLAG = 2;
  localparam int SYNC_FLAG = 3;
  localparam int OVERFLOW_FLAG = 4;
  localparam int ACCEPT_FLAG = 5;
  localparam int ORDER_FLAG = 6;

  // rx side
  logic                     link_down;
  logic                     link_down_seen;
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [33*DEPTH-1:0]      storage_words;

  link_writer #(
    .DEPTH(DEPTH)
  ) u_writer (
    .rx_clk        (rx_clk),
    .rx_reset_n    (rx_reset_n),
    .rx_data       (rx_data),
    .link_down_seen(link_down_seen),
    .link_down     (link_down),
    .write_gray    (write_gray),
    .storage_words (storage_words)
  );

  // synchronizers into the core clock
  logic [POINTER_WIDTH-1:0] write_gray_sync;
  logic                     link_down_sync;

  sync_bits #(
    .WIDTH      (POINTER_WIDTH),
    .RESET_VALUE('0)
  ) u_pointer_sync (
    .clk     (core_clk),
    .reset_n (core_reset_n),
    .async_in(write_gray),
    .sync_out(write_gray_sync)
  );

  sync_bits #(
    .WIDTH      (1),
    .RESET_VALUE(1'b1)
  ) u_down_sync (
    .clk     (core_clk),
    .reset_n (core_reset_n),
    .async_in(link_down),
    .sync_out(link_down_sync)
  );

  // link reset handshake, core half
  // The synchronizer still shows its reset value in the first cycles after a core reset, so
  // the core acts on link_down only once it has settled.
  logic [1:0] settle;
  logic [1:0] wait_count;
  logic       settled;
  logic       rebase;

  assign settled = settle[1];
  assign rebase = settled && !link_up && !link_down_sync && wait_count == 2'd2;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      settle <= '0;
      link_down_seen <= 1'b0;
      link_up <= 1'b0;
      wait_count <= '0;
    end else begin
      settle <= {settle[0], 1'b1};
      if (settled) begin
        if (link_down_sync) begin
          link_down_seen <= 1'b1;
          link_up <= 1'b0;
          wait_count <= '0;
        end else if (rebase) begin
          link_down_seen <= 1'b0;
          link_up <= 1'b1;
        end else if (!link_up) begin
          wait_count <= wait_count + 1'b1;
        end
      end
    end
  end

  // read pointer in the code of the write pointer
  // The read pointer is kept as an offset index like the decoded write pointer, so that the fill
  // needs one subtraction. Its top bit is the lap bit, because the offset and DEPTH add up to half
  // the code range.
  localparam int CODE_FIRST = OFFSET;
  localparam int CODE_LAST = OFFSET + 2 * DEPTH - 1;

  logic [POINTER_WIDTH-1:0] read_code;
  logic [POINTER_WIDTH-1:0] read_code_next;
  logic [ADDRESS_WIDTH-1:0] read_address;
  logic                     read_lap;

  assign read_lap = read_code[POINTER_WIDTH-1];
  assign read_code_next = read_code == POINTER_WIDTH'(CODE_LAST) ? POINTER_WIDTH'(CODE_FIRST) : read_code + 1'b1;

  // gray decode as a prefix tree of xors
  localparam int DECODE_LEVELS = $clog2(POINTER_WIDTH);

  logic [POINTER_WIDTH-1:0] prefix [0:DECODE_LEVELS];
  logic [POINTER_WIDTH-1:0] write_code;

  assign prefix[0] = write_gray_sync;

  for (genvar level = 0; level < DECODE_LEVELS; level++) begin : g_decode
    assign prefix[level+1] = prefix[level] ^ (prefix[level] >> (1 << level));
  end

  assign write_code = prefix[DECODE_LEVELS];

  // fill thresholds
  // The empty and one-word tests compare gray codes, which keeps the subtraction off the paths
  // into the head queue. The full and high thresholds are compared on the signed difference, so
  // that the modulo 2 x DEPTH wrap needs no second adder.
  logic [POINTER_WIDTH-1:0] read_gray;
  logic [POINTER_WIDTH-1:0] read_gray_next;
  logic [POINTER_WIDTH:0]   difference;
  logic                     readable;
  logic                     single;
  logic                     full_now;
  logic                     high_now;
  logic                     full;
  logic                     high;

  assign read_gray = read_code ^ (read_code >> 1);
  assign read_gray_next = read_code_next ^ (read_code_next >> 1);
  assign readable = link_up && write_gray_sync != read_gray;
  assign single = write_gray_sync == read_gray_next;

  assign difference = {1'b0, write_code} - {1'b0, read_code};
  assign full_now = difference[POINTER_WIDTH] ? difference >= (POINTER_WIDTH+1)'(2 ** (POINTER_WIDTH + 1) - DEPTH)
                                              : difference >= (POINTER_WIDTH+1)'(DEPTH);
  assign high_now = difference[POINTER_WIDTH] ? difference >= (POINTER_WIDTH+1)'(2 ** (POINTER_WIDTH + 1) - DEPTH - 2)
                                              : difference >= (POINTER_WIDTH+1)'(FILL_HIGH);

  // The synchronized fill lags the writes, so it cannot show an overwrite. A word read with a lap
  // bit that differs from the read lap is one that was written again, and counts as an overflow.
  // The voter sees a holder one word short of full (link_full), because the synchronized fill lags
  // the writes and a holder that shows DEPTH - 1 when the last marker arrives can already have its
  // storage written again. Within the legal skew no holder shows it before phase 0. link_full stays
  // combinational. Registered, it ends a target wait one cycle later, and a holder one word behind
  // the full one then reads a stale word after the leave-out. To keep the gray decode and the
  // subtraction off the voter's paths, a register marks the write codes at which the storage holds
  // DEPTH - 1 words or more, and the synchronized gray pointer is matched against it.
  logic [2*DEPTH-1:0] code_seen;
  logic [2*DEPTH-1:0] nearly_full_codes;

  for (genvar index = 0; index < 2 * DEPTH; index++) begin : g_code
    localparam int CODE = OFFSET + index;
    assign code_seen[index] = write_gray_sync == POINTER_WIDTH'(CODE ^ (CODE >> 1));
  end

  assign link_full = link_up && (code_seen & nearly_full_codes) != '0;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      full <= 1'b0;
      high <= 1'b0;
    end else begin
      full <= link_up && full_now;
      high <= link_up && high_now;
    end
  end

  // write codes at DEPTH - 1 words or more from a read code, bit i for code OFFSET + i
  function automatic logic [2*DEPTH-1:0] codes_nearly_full(input logic [POINTER_WIDTH-1:0] code);
    logic [POINTER_WIDTH:0] index;
    index = (POINTER_WIDTH+1)'(code) - (POINTER_WIDTH+1)'(OFFSET);
    for (int i = 0; i < 2 * DEPTH; i++) begin
      codes_nearly_full[i] = index <= (POINTER_WIDTH+1)'(i)
                           ? (POINTER_WIDTH+1)'(i) - index >= (POINTER_WIDTH+1)'(FILL_NEARLY_FULL)
                           : (POINTER_WIDTH+1)'(i + 2 * DEPTH) - index >= (POINTER_WIDTH+1)'(FILL_NEARLY_FULL);
    end
  endfunction

  // head queue
  logic [1:0]  head_count;
  logic [31:0] head_word;
  logic [31:0] next_word;
  logic        head_stale;
  logic        next_stale;
  logic [32:0] read_entry;
  logic        read_stale;
  logic        head_valid;
  logic        consume;
  logic        load;
  logic        load_head;

  assign read_entry = storage_words[33*read_address +: 33];
  assign read_stale = read_entry[32] != read_lap;
  assign head_valid = head_count != 2'd0;
  assign load = readable && (head_count != 2'd2 || consume);
  assign load_head = load && (head_count == 2'd0 || (head_count == 2'd1 && consume));

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      head_count <= '0;
      read_code <= POINTER_WIDTH'(CODE_FIRST);
      nearly_full_codes <= codes_nearly_full(POINTER_WIDTH'(CODE_FIRST));
      read_address <= '0;
    end else if (rebase) begin
      head_count <= '0;
      read_code <= write_code;
      nearly_full_codes <= codes_nearly_full(write_code);
      read_address <= write_code[POINTER_WIDTH-1] ? ADDRESS_WIDTH'(write_code)
                                                  : ADDRESS_WIDTH'(write_code - POINTER_WIDTH'(OFFSET));
    end else if (!link_up) begin
      head_count <= '0;
    end else begin
      head_count <= head_count - 2'(consume) + 2'(load);
      if (load) begin
        read_code <= read_code_next;
        nearly_full_codes <= {nearly_full_codes[2*DEPTH-2:0], nearly_full_codes[2*DEPTH-1]};
        if (read_address == ADDRESS_WIDTH'(DEPTH - 1)) begin
          read_address <= '0;
        end else begin
          read_address <= read_address + 1'b1;
        end
      end
    end
  end

  // storage words are taken only under the synchronized pointer, so these registers have no reset
  always_ff @(posedge core_clk) begin
    if (load_head || (consume && head_count == 2'd2)) begin
      head_word <= load_head ? read_entry[31:0] : next_word;
      head_stale <= load_head ? read_stale : next_stale;
    end
    if (load && !load_head) begin
      next_word <= read_entry[31:0];
      next_stale <= read_stale;
    end
  end

  // accept bit of the oldest stored word, the third of a held record
  // It is loaded only while the head queue is full and holds still, so that it belongs to the record
  // of the head word, and like the head queue only under the synchronized pointer.
  logic third_load;
  logic third_accept;
  logic third_valid;

  assign third_load = readable && head_count == 2'd2 && !consume && !read_stale;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      third_valid <= 1'b0;
    end else begin
      third_valid <= third_load;
    end
  end

  always_ff @(posedge core_clk) begin
    if (third_load) begin
      third_accept <= read_entry[ACCEPT];
    end
  end

  // fresh marker: the head word arrived in the previous cycle as the only readable word, so its
  // arrival time is known to the cycle, which the start of the crossing phase needs
  logic stored;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      stored <= 1'b0;
      link_fresh <= 1'b0;
    end else begin
      stored <= readable && (!single || !load);
      link_fresh <= load_head && single && !stored;
    end
  end

  // head word decisions, declared ahead of the tracker that follows them
  logic       drop;
  logic       hunt_drop;
  logic       dropping;
  logic       participating;
  logic       head_marker;
  logic       match_current;
  logic [2:0] ahead;
  logic       match_ahead;
  logic       too_far_ahead;
  logic       held_tag_wrong;
  logic       match_behind;
  logic       phase_zero;
  logic       phase_delivery;
  logic       aligned;
  logic       deliver;
  logic       discard;
  logic       late;
  logic       late_marker;

  // tag tracker
  // position counts the words since the last marker that left the head queue: 0 before any
  // marker, 4 after a complete record, 5 once the record is too long or suspect. A record is
  // suspect when a word was written again before it was read, a delivered tag bit differs from
  // the crossing counter or a discarded word has odd parity, so that a corrupt tag never leads the
  // link to keep a wrong marker. After a marker dropped outside the run the next prediction is the
  // dropped one plus 1, whatever the dropped record holds. A marker dropped in the run starts a
  // record like any other, so a wrong prediction is never carried from drop to drop there. The record
  // in progress is known when its marker was the predicted one.
  logic       suspect;
  logic       forced;
  logic [2:0] position;
  logic [1:0] tag_bits;
  logic [2:0] predicted;
  logic       predicted_valid;
  logic       timed_out;
  logic       record_known;

  assign predicted_valid = position == 3'd4;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      position <= '0;
      forced <= 1'b0;
      tag_bits <= '0;
      predicted <= '0;
      record_known <= 1'b0;
    end else if (!link_up || timed_out) begin
      // A link that timed out may have lost records, so that the next marker's tag is not the last
      // one plus 1. Its prediction is dropped and learned again from the next whole record.
      position <= '0;
      forced <= 1'b0;
    end else if (consume) begin
      if (drop) begin
        position <= 3'd1;
        forced <= !frame_running;
        predicted <= predicted + 3'd1;
        record_known <= 1'b1;
      end else if (suspect && !forced) begin
        position <= 3'd5;
      end else if (head_marker) begin
        position <= 3'd1;
        forced <= 1'b0;
        record_known <= predicted_valid;
      end else if (position != 3'd0 && position != 3'd5) begin
        position <= position + 1'b1;
        if (position == 3'd1) begin
          tag_bits[0] <= head_word[ACCEPT];
        end
        if (position == 3'd2) begin
          tag_bits[1] <= head_word[ACCEPT];
        end
        if (position == 3'd3 && !forced) begin
          predicted <= {head_word[ACCEPT], tag_bits} + 3'd1;
        end
      end
    end
  end

  // head word decisions
  assign participating = link_active && !link_masked;
  assign head_marker = head_valid && head_word[MARKER] && !head_stale;
  assign match_current = head_marker && predicted_valid && predicted == frame_tag;
  // A link that is not aligned keeps a marker of one of the next three crossings, because an early
  // link of the legal skew can be more than a record ahead. A marker of one of the four crossings
  // before is late, so that a link more than a record behind fails and asks for a restart.
  assign ahead = predicted - frame_tag;
  assign match_ahead = head_marker && predicted_valid && ahead != 3'd0 && !ahead[2];
  assign match_behind = head_marker && predicted_valid && ahead[2];
  assign too_far_ahead = match_ahead && ahead > 3'(AHEAD_LIMIT);

  // Words 1 and 2 of a held record carry the low two bits of its own tag. A link that is not aligned
  // and holds a marker whose bits differ from the prediction was predicted from a corrupt tag, and
  // holding it until the predicted crossing would leave a backlog that makes the link late. Tags one
  // to three crossings off always differ in these bits. An aligned link's prediction was confirmed
  // by its last record, so there the bits mark a corrupt record, which delivery checks.
  assign held_tag_wrong = (head_count == 2'd2 && !next_stale && next_word[ACCEPT] != predicted[0])
                       || (third_valid && third_accept != predicted[1]);

  assign phase_zero = frame_phase == 3'd0;
  assign phase_delivery = frame_phase == 3'd2 || frame_phase == 3'd4 || frame_phase == 3'd6;

  always_comb begin
    deliver = 1'b0;
    discard = 1'b0;
    drop = 1'b0;
    link_holding = 1'b0;
    late = 1'b0;
    late_marker = 1'b0;
    if (frame_running) begin
      if (aligned && !phase_zero && frame_phase != 3'd7) begin
        deliver = phase_delivery && head_valid;
        late = phase_delivery && !head_valid;
      end else begin
        deliver = phase_zero && match_current && !link_masked;
        drop = !deliver && match_ahead && (full || (phase_zero && too_far_ahead) || (held_tag_wrong && !aligned));
        discard = head_valid && !deliver && !(match_ahead && !drop);
        late_marker = (!phase_zero && match_current) || match_behind;
      end
    end else if (frame_targeting) begin
      // a full holder drops at once, so a link left out of the wait never holds past its storage
      link_holding = match_current && !frame_skip && !full;
      drop = (head_marker && predicted_valid && frame_skip) || (match_current && full);
      discard = head_valid && !link_holding;
    end else begin
      drop = hunt_drop;
      link_holding = head_marker && predicted_valid && !hunt_drop;
      discard = head_valid && !link_holding;
    end
  end

  assign consume = deliver || discard;

  // arrival against the target record
  // The words that the link has of the record before the target and of the target itself, as seen
  // through the synchronized write pointer, in half words with the last bit set when the count did
  // not step in the cycle before. The voter compares them across links when a holder fills, to tell
  // the links beyond the skew. A link further behind reads 1. A link whose tracker does not know
  // the record it is in, while it learns its prediction, reads 0 and is on neither side, and so does
  // a link past the target, which lost its marker. A record given up outside the run already
  // predicts the marker after it.
  localparam int WORDS_WIDTH = POINTER_WIDTH + 3;

  logic [WORDS_WIDTH-1:0] stored_words;
  logic [WORDS_WIDTH-1:0] record_base;
  logic [WORDS_WIDTH-1:0] arrived_words;
  logic                   in_target;
  logic                   in_previous;
  logic                   arrival_known;
  logic                   arrival_valid;
  logic [2:0]             next_tag;
  logic [2:0]             past_target;
  logic [4:0]             arrived_now;
  logic [4:0]             arrived_last;

  logic [POINTER_WIDTH:0] fill;

  assign fill = difference[POINTER_WIDTH] ? difference + (POINTER_WIDTH+1)'(2 * DEPTH) : difference;
  assign stored_words = WORDS_WIDTH'(fill);
  assign in_target = link_holding || (predicted_valid && predicted == frame_tag);
  assign in_previous = position != 3'd0 && position < 3'd4 && predicted == (forced ? frame_tag : frame_tag - 3'd1);
  assign next_tag = predicted_valid || forced ? predicted : predicted + 3'd1;
  assign past_target = next_tag - frame_tag;
  assign arrival_known = (predicted_valid || (position != 3'd0 && position < 3'd4 && record_known))
                      && (past_target == 3'd0 || past_target[2]);
  assign record_base = in_target ? WORDS_WIDTH'(4) : WORDS_WIDTH'(position);
  assign arrived_words = record_base + WORDS_WIDTH'(head_count) + stored_words;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      arrived_now <= '0;
      arrived_last <= '0;
      arrival_valid <= 1'b0;
    end else begin
      arrived_last <= arrived_now;
      arrival_valid <= link_up && arrival_known;
      if (!link_up || !(in_target || in_previous)) begin
        arrived_now <= '0;
      end else if (arrived_words > WORDS_WIDTH'(31)) begin
        arrived_now <= 5'd31;
      end else begin
        arrived_now <= 5'(arrived_words);
      end
    end
  end

  assign link_words = !arrival_valid ? 6'd0
                    : arrived_now == '0 ? 6'd1
                    : {arrived_now, arrived_now == arrived_last};

  // giving up a held record in the hunt
  // A link whose storage fills while it holds gives up the record and holds the next marker. It
  // reports the next tag from the first cycle on, so the voter sees it waiting without a gap. The
  // voter reads these outputs in the hunt only, so they leave out the other states' logic.
  assign hunt_drop = head_marker && predicted_valid && (high || (frame_skip && !dropping));
  assign link_dropping = hunt_drop || dropping;
  assign link_tag = hunt_drop ? predicted + 3'd1 : predicted;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      dropping <= 1'b0;
    end else if (frame_running || frame_targeting || !link_up) begin
      dropping <= 1'b0;
    end else if (drop) begin
      dropping <= 1'b1;
    end else if (link_holding) begin
      dropping <= 1'b0;
    end
  end

  // word checks
  logic [3:0][31:0] record_stage;
  logic [27:0] data;
  logic [27:0] previous_data;
  logic [27:0] walking_data;
  logic        last_word;
  logic        tag_bit;
  logic        parity_error;
  logic        tag_error;
  logic        walking_error;
  logic        order_error;
  logic        one_hot;

  assign data = head_word[27:0];
  assign previous_data = record_stage[3][27:0];
  assign walking_data = {previous_data[26:0], previous_data[27]};
  assign last_word = frame_phase == 3'd6;
  assign tag_bit = frame_phase[2] ? (frame_phase[1] ? frame_tag[2] : frame_tag[1]) : frame_tag[0];
  assign parity_error = ^head_word;
  assign tag_error = head_word[ACCEPT] != tag_bit;
  assign suspect = head_stale || (deliver ? !phase_zero && tag_error : parity_error);
  assign walking_error = data != walking_data;

  // pT in bits 27:22, phi of the clusters in words 2 and 3 in bits 11:4
  assign order_error = data[27:22] > previous_data[27:22]
                    || (last_word && data[11:4] < previous_data[11:4]);

  // one-hot test as a tree of (any bit set, more than one set), node n above nodes 2n and 2n+1
  logic [63:1] any_set;
  logic [63:1] many_set;

  assign any_set[63:32] = {4'h0, data};
  assign many_set[63:32] = '0;

  for (genvar node = 1; node < 32; node++) begin : g_node
    assign any_set[node] = any_set[2*node] || any_set[2*node+1];
    assign many_set[node] = many_set[2*node] || many_set[2*node+1] || (any_set[2*node] && any_set[2*node+1]);
  end

  assign one_hot = any_set[1] && !many_set[1];

  // record of the crossing
  // Undelivered words enter the stage as 0. The record register takes the stage at phase 7 and
  // holds it for the next crossing, while the stage fills again.
  logic stage_shift;
  logic phase_seven;

  assign stage_shift = frame_running && (phase_zero || phase_delivery);
  assign phase_seven = frame_phase == 3'd7;

  always_ff @(posedge core_clk) begin
    if (stage_shift) begin
      record_stage <= {deliver ? head_word : 32'h0, record_stage[3:1]};
    end
    if (phase_seven) begin
      record_words <= link_masked ? '0 : record_stage;
    end
  end

  // per-crossing state
  // A link that is late, or reads a word written again, in two crossings in a row asks the voter for
  // a restart. It can ask again once it has been good in a framed crossing, has come up again, or
  // has not taken part in a start other than as one side of a wait (frame_rearm). A
  // crossing was framed when the voter still runs at the phase 0 after it. A link that waits for
  // the marker of a later crossing is neither. A crossing that is neither good nor failed keeps the
  // failure of the one before, because a marker on the phase 7 boundary can fail every other
  // crossing only.
  logic failed;
  logic failing;
  logic delivered;
  logic test_record;
  logic record_error;
  logic pattern_error;
  logic disorder;
  logic failed_last;
  logic restart_armed;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      aligned <= 1'b0;
      delivered <= 1'b0;
      test_record <= 1'b0;
      record_accept_bit <= 1'b0;
      record_error <= 1'b0;
      pattern_error <= 1'b0;
      disorder <= 1'b0;
      record_good <= 1'b0;
      record_contribute <= 1'b0;
      failed_last <= 1'b0;
      failing <= 1'b0;
      restart_armed <= 1'b1;
      restart_request <= 1'b0;
    end else begin
      restart_request <= 1'b0;
      if (rebase || frame_rearm) begin
        restart_armed <= 1'b1;
      end

      if (!frame_running) begin
        aligned <= 1'b0;
        delivered <= 1'b0;
        record_good <= 1'b0;
        record_contribute <= 1'b0;
        failed_last <= 1'b0;
        failing <= 1'b0;
      end else begin
        if (phase_zero) begin
          aligned <= deliver;
          delivered <= deliver;
          if (record_good) begin
            restart_armed <= 1'b1;
          end
          if (deliver) begin
            test_record <= head_word[TEST];
            record_accept_bit <= head_word[ACCEPT];
            record_error <= parity_error || head_stale;
            pattern_error <= !one_hot;
            disorder <= 1'b0;
          end
        end else if (deliver) begin
          record_error <= record_error || parity_error || tag_error || head_stale;
          pattern_error <= pattern_error || walking_error;
          disorder <= disorder || order_error;
        end else if (late) begin
          aligned <= 1'b0;
        end

        if (last_word) begin
          record_good <= deliver && !record_error && !parity_error && !tag_error && !head_stale;
        end

        if (phase_seven) begin
          record_contribute <= record_good && participating && !test_record && !disorder;
          failing <= 1'b0;
          if (record_good) begin
            failed_last <= 1'b0;
          end else if (participating && failed) begin
            failed_last <= !(failed_last && restart_armed);
            if (failed_last && restart_armed) begin
              restart_request <= 1'b1;
              restart_armed <= 1'b0;
            end
          end
        end else begin
          failing <= failed;
        end
      end
    end
  end

  assign failed = failing || late || late_marker || (load && read_stale);

  // header timeout
  logic [5:0] timeout_count;
  logic       link_up_next;
  logic       timed_out_next;

  assign timed_out = timeout_count[5];

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      timeout_count <= '0;
    end else if (!link_up || head_marker) begin
      timeout_count <= '0;
    end else if (!timed_out) begin
      timeout_count <= timeout_count + 1'b1;
    end
  end

  // link_active is link_up && !timed_out in every cycle, held in a register of its own from the
  // next values of both, so that the voter's counts start at a register and not behind this logic
  assign link_up_next = settled && link_down_sync ? 1'b0
                      : settled && rebase ? 1'b1
                      : link_up;
  assign timed_out_next = link_up && !head_marker && (timed_out || timeout_count[4:0] == 5'h1f);

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      link_active <= 1'b0;
    end else begin
      link_active <= link_up_next && !timed_out_next;
    end
  end

  // error flags, an event in the cycle of a clear is kept
  logic [6:0] flag_set;

  always_comb begin
    flag_set = '0;
    flag_set[PARITY_FLAG] = deliver && parity_error;
    flag_set[PATTERN_FLAG] = frame_running && phase_seven && delivered && test_record && pattern_error;
    flag_set[TIMEOUT_FLAG] = timed_out;
    flag_set[SYNC_FLAG] = sync_error;
    flag_set[OVERFLOW_FLAG] = (load && read_stale) || skew_error;
    flag_set[ACCEPT_FLAG] = accept_error;
    flag_set[ORDER_FLAG] = frame_running && phase_seven && record_good && !test_record && disorder;
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      error_flags <= '0;
    end else begin
      error_flags <= (clear_errors ? '0 : error_flags) | (link_masked ? '0 : flag_set);
    end
  end

endmodule
