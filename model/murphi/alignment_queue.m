const
  -- size
  LINKS: 3;
  DEPTH: 4;
  FILL_HIGH: DEPTH - 2;
  DISTANCE_MAX: 2 * DEPTH + 2;
  WORDS: 32;
  TAGS: 8;
  HEADER_TIMEOUT: 32;
  TARGET_WAIT: 32;

  -- start states, offsets in core cycles
  SKEW_LIMIT: DEPTH - 2;
  OFFSET_MAX: 2 * DEPTH + 1;
  FIRST_LOW: 0;
  FIRST_HIGH: OFFSET_MAX;
  SECOND_LOW: 0;
  SECOND_HIGH: OFFSET_MAX;
  SILENT: true;
  JOINING: false;
  ALL_CASES: true;

  -- checks
  RECOVERY_BOUND: 60;
  EVERY_READ: true;
  -- a link beyond the skew of the other two (0 or 2), whose pair must then be framed within the bound, 0 for none
  OUTLIER: 2;
  BEYOND_BOUND: 0;

  -- rules of Q1 and Q2 as in the RTL, false gives the rules that the findings were made on
  FULL_LEFT_OUT: true;
  LATE_BEHIND: true;
  FAILURE_KEPT: true;
  -- holders of a target that found no majority sit out the next hunt (T1); false gives the rule before
  EXCLUDE_HOLDERS: true;
  -- a link that timed out forgets its tag prediction (T1); false gives the rule before
  TIMEOUT_FORGETS: true;
  -- a marker dropped in the run starts a record that teaches the prediction; false keeps the dropped one plus 1
  DROP_TEACHES: true;
  -- a holder in the target or start state drops its marker once its storage is full; false holds on
  TARGET_GUARD: true;
  -- a full holder ends a wait ahead of the start and withdraws a start, and when the holders it keeps are
  -- no majority the late links are left out instead; false gives the rule before
  FULL_FIRST: true;
  -- with FULL_FIRST, the wait that a full holder ends leaves out one side in the hunt's first cycle, the late side
  -- when the rest are a majority, else the full holders; false leaves out the full holders and every other link
  -- that is not a holder below full
  SIDE_LEFT_OUT: true;
  -- the time limit of a wait counts from the last link that began to hold; false counts from the target
  HOLDER_LIMIT: true;
  -- a good record arms another restart only in a framed crossing; false arms it in any crossing
  ARM_FRAMED: true;
  -- links that hold different tags in the hunt target the record after the chosen tag (Q4); false targets the tag
  TARGET_AFTER: true;
  -- a link that is not aligned gives up at phase 0 a marker held more than AHEAD_LIMIT crossings ahead, whose
  -- record then teaches the prediction; false holds it until the storage is full
  AHEAD_DROP: true;
  AHEAD_LIMIT: DEPTH / 4;
  -- the voter sees a link as full one word short of DEPTH, while the link's own full threshold stays at DEPTH;
  -- false reports DEPTH
  NEARLY_FULL: true;
  -- where every link holds at a full holder, the late side is the holders below the high threshold; false takes
  -- the holders whose marker had just arrived
  LOW_LATE: true;
  -- a link that is not aligned in the run drops a held marker when words 1 and 2 of its record carry tag bits
  -- that differ from the prediction; false holds it
  HELD_TAG_DROP: true;
  -- with FULL_FIRST, a full holder records every link's arrival in half words and the hunt leaves out, in its
  -- fourth cycle, the smaller side beyond 2 * DEPTH - 3 half words from the other end; false gives SIDE_LEFT_OUT
  ARRIVAL_LEFT_OUT: true;
  BEYOND: 2 * DEPTH - 3;
  -- a link in the rest of a record that it gave up, whose prediction is then the tag after that record, compares
  -- that tag with the target; false compares it with the tag before the target
  GIVEN_UP_ARRIVAL: true;
  -- candidates for the threshold between the sides, not in the RTL: the sides are taken BEYOND + 1 half words
  -- apart, and BEYOND apart only where that finds no link (BEYOND_FALLBACK); the closer sides are taken only
  -- when the late side is smaller than the full holders (FALLBACK_OUTNUMBERED), or only at the second such full
  -- holder since every link that is up was last good at one framed crossing (FALLBACK_REPEATED); a fallback not
  -- taken leaves out the full holders
  BEYOND_FALLBACK: true;
  FALLBACK_OUTNUMBERED: false;
  FALLBACK_REPEATED: true;
  -- the held-tag drop spares an aligned link, whose record is then delivered and checked; false drops it too
  ALIGNED_KEEPS: true;

  -- one record of one link in the run carries the tag of a crossing 1 to 3 later, after a record without marker
  WRONG_TAG: false;
  -- false keeps the marker of the record before, so that an aligned link holds the marker of the wrong tag
  MARKER_LOST: true;
  -- every link up from the start
  ALL_UP: false;

type
  link_t: 0..LINKS-1;
  word_t: 0..WORDS-1;
  tag_t: 0..TAGS-1;
  phase_t: 0..7;
  voter_t: enum { HUNT, TARGET, START, RUN };

  link_state: record
    up: boolean;
    silent: boolean;
    offset: 0..OFFSET_MAX;
    next_word: word_t;
    distance: 0..DISTANCE_MAX;
    inflight: 0..2;
    high: boolean;
    full: boolean;
    count: 0..2;
    head: word_t;
    head_stale: boolean;
    second: word_t;
    second_stale: boolean;
    stored: boolean;
    fresh: boolean;
    position: 0..5;
    forced: boolean;
    tag_bits: 0..3;
    predicted: tag_t;
    dropping: boolean;
    timeout: 0..HEADER_TIMEOUT;
    aligned: boolean;
    record_error: boolean;
    record_good: boolean;
    failing: boolean;
    failed_last: boolean;
    restart_armed: boolean;
    restart_request: boolean;
    record_first: word_t;
    record_clean: boolean;
    third_valid: boolean;
    third: word_t;
    corrupt: tag_t;
    corrupt_as: tag_t;
    wrong_tag: boolean;
    words: 0..63;
  end;

var
  links: array [link_t] of link_state;
  cycle_parity: 0..1;
  state: voter_t;
  phase: phase_t;
  tag: tag_t;
  target_count: 0..TARGET_WAIT-1;
  skip: boolean;
  excluded: array [link_t] of boolean;
  holders_majority: boolean;
  holders_before: array [link_t] of boolean;
  kept_majority: boolean;
  full_outnumbers: boolean;
  full_leave: boolean;
  late_excluded: array [link_t] of boolean;
  early_excluded: array [link_t] of boolean;
  side_late: array [link_t] of boolean;
  side_early: array [link_t] of boolean;
  late_leaves: boolean;
  leave_wait: 0..3;
  start_fresh: array [link_t] of boolean;
  beyond_wait: 0..BEYOND_BOUND;
  in_range: boolean;
  rise_left: boolean;
  settled: boolean;
  late_joined: boolean;
  recovery: 0..RECOVERY_BOUND;
  wrong_tag_left: boolean;
  tag_drop_seen: boolean;
  fallback_declined: boolean;

function crossing_of(w: word_t): tag_t;
begin
  return w / 4;
end;

function position_of(w: word_t): 0..3;
begin
  return w % 4;
end;

-- tag that a record's accept bits carry
function tag_of(i: link_t; w: word_t): tag_t;
begin
  if !isundefined(links[i].corrupt) then
    if crossing_of(w) = links[i].corrupt then
      return links[i].corrupt_as;
    endif;
  endif;
  return crossing_of(w);
end;

-- the accept bit of word k carries bit k-1 of the tag
function accept_bit(i: link_t; w: word_t): 0..1;
var c: tag_t;
begin
  c := tag_of(i, w);
  if position_of(w) = 1 then
    return c % 2;
  elsif position_of(w) = 2 then
    return (c / 2) % 2;
  elsif position_of(w) = 3 then
    return (c / 4) % 2;
  endif;
  return 0;
end;

function tag_bit(t: tag_t; p: phase_t): 0..1;
begin
  if p = 4 then
    return (t / 2) % 2;
  elsif p = 6 then
    return (t / 4) % 2;
  endif;
  return t % 2;
end;

-- the record before the corrupt one has lost its marker
function is_marker(i: link_t; w: word_t): boolean;
begin
  if MARKER_LOST & !isundefined(links[i].corrupt) then
    if crossing_of(w) = (links[i].corrupt + TAGS - 1) % TAGS then
      return false;
    endif;
  endif;
  return position_of(w) = 0 & !links[i].silent;
end;

function fill(i: link_t): 0..DISTANCE_MAX;
begin
  return links[i].distance - links[i].inflight;
end;

function active(i: link_t): boolean;
begin
  return links[i].up & links[i].timeout < HEADER_TIMEOUT;
end;

-- a full holder needs a fill of DEPTH-3 two cycles before, so the arrivals matter only from there on
function filling(): boolean;
begin
  return exists i: link_t do links[i].up & fill(i) >= DEPTH - 3 endexists;
end;

function parity_of(i: link_t): 0..1;
begin
  return links[i].offset % 2;
end;

-- the oldest word in flight can show up after 2 or after 3 cycles
function unresolved(i: link_t): boolean;
begin
  return links[i].up & links[i].inflight = 1 & cycle_parity != parity_of(i);
end;

procedure clear_link(i: link_t);
begin
  links[i].distance := 0;
  links[i].inflight := 0;
  undefine links[i].high;
  undefine links[i].full;
  links[i].count := 0;
  undefine links[i].head;
  undefine links[i].head_stale;
  undefine links[i].second;
  undefine links[i].second_stale;
  links[i].stored := false;
  links[i].fresh := false;
  links[i].position := 0;
  links[i].forced := false;
  undefine links[i].tag_bits;
  undefine links[i].predicted;
  links[i].dropping := false;
  links[i].timeout := 0;
  links[i].aligned := false;
  links[i].record_error := false;
  links[i].record_good := false;
  links[i].failing := false;
  links[i].failed_last := false;
  links[i].restart_armed := true;
  links[i].restart_request := false;
  undefine links[i].record_first;
  undefine links[i].record_clean;
  links[i].third_valid := false;
  undefine links[i].third;
  links[i].wrong_tag := false;
  if ARRIVAL_LEFT_OUT then
    links[i].words := 0;
  else
    undefine links[i].words;
  endif;
end;

-- rebase after the link reset handshake
procedure come_up(i: link_t);
begin
  clear_link(i);
  links[i].up := true;
  links[i].high := false;
  links[i].full := false;
  recovery := 0;
  settled := false;
end;

-- idle fields to fixed values, so that equal behaviour gives equal states
procedure tidy();
begin
  for i: link_t do
    if !links[i].up then
      clear_link(i);
      links[i].restart_armed := false;
    else
      if links[i].count < 2 then
        undefine links[i].second;
        undefine links[i].second_stale;
      endif;
      if links[i].count = 0 then
        undefine links[i].head;
        undefine links[i].head_stale;
      endif;
      if links[i].position = 0 | links[i].position >= 4 then
        links[i].forced := false;
      endif;
      if links[i].forced | links[i].position < 2 | links[i].position > 3 then
        undefine links[i].tag_bits;
      elsif links[i].position = 2 then
        links[i].tag_bits := links[i].tag_bits % 2;
      endif;
      -- the arrival reads the prediction within a record too, the stale one after a suspect record included
      if ARRIVAL_LEFT_OUT then
        if links[i].position = 0 then
          undefine links[i].predicted;
        endif;
      elsif !(links[i].position = 4 | links[i].dropping | (links[i].forced & links[i].position >= 1 & links[i].position <= 3)) then
        undefine links[i].predicted;
      endif;
      if state = RUN | (state != HUNT & (!LOW_LATE | ARRIVAL_LEFT_OUT)) then
        undefine links[i].high;
      endif;
      if !links[i].third_valid then
        undefine links[i].third;
      endif;
      if state = HUNT | (state != RUN & !TARGET_GUARD) then
        undefine links[i].full;
      endif;
      if state != HUNT & state != TARGET then
        links[i].fresh := false;
      endif;
      if state = START | (state = RUN & phase >= 1 & phase <= 6) then
        links[i].stored := false;
      endif;
      if state != RUN | (phase = 0 & !ALIGNED_KEEPS) then
        links[i].aligned := false;
      endif;
      if !links[i].aligned | phase = 7 then
        links[i].record_error := false;
      endif;
      if !links[i].aligned | phase = 0 then
        undefine links[i].record_first;
        undefine links[i].record_clean;
      endif;
      if state != RUN | phase != 7 then
        links[i].record_good := false;
      endif;
      if state != RUN | phase != 0 then
        links[i].restart_request := false;
      endif;
    endif;
    -- link_words is read only at a full holder, two cycles after the run at the earliest
    if !ARRIVAL_LEFT_OUT | state = RUN then
      undefine links[i].words;
    endif;
  endfor;
  if state != TARGET then
    undefine target_count;
    holders_majority := false;
  endif;
  if state != TARGET | !HOLDER_LIMIT then
    for i: link_t do
      holders_before[i] := false;
    endfor;
  endif;
  if !full_leave | SIDE_LEFT_OUT | ARRIVAL_LEFT_OUT then
    kept_majority := false;
    full_outnumbers := false;
    for i: link_t do
      late_excluded[i] := false;
      early_excluded[i] := false;
    endfor;
  endif;
  if !full_leave | !ARRIVAL_LEFT_OUT then
    undefine leave_wait;
  endif;
  if !full_leave | !(SIDE_LEFT_OUT | ARRIVAL_LEFT_OUT) then
    late_leaves := false;
    for i: link_t do
      side_late[i] := false;
      side_early[i] := false;
    endfor;
  endif;
  if state != START | LOW_LATE then
    for i: link_t do
      undefine start_fresh[i];
    endfor;
  endif;
  if state = HUNT & !(ARRIVAL_LEFT_OUT & filling()) then
    undefine tag;
  endif;
  if state = HUNT | state = TARGET then
    undefine phase;
  endif;
end;

-- crossing numbers only matter modulo 8 and relative to each other, so every state is rotated to link 0's crossing 0
procedure normalize();
var k: tag_t;
begin
  k := crossing_of(links[0].next_word);
  for i: link_t do
    links[i].next_word := (links[i].next_word + WORDS - 4 * k) % WORDS;
    if !isundefined(links[i].head) then
      links[i].head := (links[i].head + WORDS - 4 * k) % WORDS;
    endif;
    if !isundefined(links[i].second) then
      links[i].second := (links[i].second + WORDS - 4 * k) % WORDS;
    endif;
    if !isundefined(links[i].third) then
      links[i].third := (links[i].third + WORDS - 4 * k) % WORDS;
    endif;
    if !isundefined(links[i].record_first) then
      links[i].record_first := (links[i].record_first + WORDS - 4 * k) % WORDS;
    endif;
    if !isundefined(links[i].predicted) then
      links[i].predicted := (links[i].predicted + TAGS - k) % TAGS;
    endif;
    if !isundefined(links[i].corrupt) then
      links[i].corrupt := (links[i].corrupt + TAGS - k) % TAGS;
      links[i].corrupt_as := (links[i].corrupt_as + TAGS - k) % TAGS;
    endif;
    if !isundefined(links[i].tag_bits) then
      if links[i].position = 2 then
        links[i].tag_bits := (links[i].tag_bits + TAGS - k) % 2;
      else
        links[i].tag_bits := (links[i].tag_bits + TAGS - k) % 4;
      endif;
    endif;
  endfor;
  if !isundefined(tag) then
    tag := (tag + TAGS - k) % TAGS;
  endif;
end;

ruleset fast0: boolean; fast1: boolean; fast2: boolean; rise0: boolean; rise1: boolean; rise2: boolean do
rule "core cycle"
  (fast0 -> unresolved(0)) &
  (fast1 -> unresolved(1)) &
  (fast2 -> unresolved(2)) &
  (rise0 -> !links[0].up & cycle_parity = parity_of(0)) &
  (rise1 -> !links[1].up & cycle_parity = parity_of(1)) &
  (rise2 -> !links[2].up & cycle_parity = parity_of(2)) &
  ((rise0 | rise1 | rise2) -> rise_left) &
  !(rise0 & rise1) & !(rise0 & rise2) & !(rise1 & rise2)
==>
var
  fast: array [link_t] of boolean;
  rise: array [link_t] of boolean;
  now_fill: array [link_t] of 0..DISTANCE_MAX;
  readable: array [link_t] of boolean;
  link_full: array [link_t] of boolean;
  head_valid: array [link_t] of boolean;
  head_marker: array [link_t] of boolean;
  valid: array [link_t] of boolean;
  match_current: array [link_t] of boolean;
  match_ahead: array [link_t] of boolean;
  match_behind: array [link_t] of boolean;
  too_far: array [link_t] of boolean;
  held_wrong: array [link_t] of boolean;
  deliver: array [link_t] of boolean;
  discard: array [link_t] of boolean;
  drop: array [link_t] of boolean;
  holding: array [link_t] of boolean;
  late: array [link_t] of boolean;
  late_marker: array [link_t] of boolean;
  hunt_drop: array [link_t] of boolean;
  link_dropping: array [link_t] of boolean;
  link_tag: array [link_t] of tag_t;
  consume: array [link_t] of boolean;
  load: array [link_t] of boolean;
  load_head: array [link_t] of boolean;
  participating: array [link_t] of boolean;
  holders: array [link_t] of boolean;
  present: array [tag_t] of boolean;
  ahead: tag_t;
  running: boolean;
  targeting: boolean;
  delivery_phase: boolean;
  taking: 0..LINKS;
  holder_count: 0..LINKS;
  kept_count: 0..LINKS;
  full_count: 0..LINKS;
  waited_count: 0..LINKS;
  good_count: 0..LINKS;
  full_holder: boolean;
  full_leave_next: boolean;
  late_count: 0..LINKS;
  early_count: 0..LINKS;
  arrival: array [link_t] of 0..31;
  link_words: array [link_t] of 0..63;
  arriving: boolean;
  reach: 0..63;
  in_target: boolean;
  in_previous: boolean;
  most: 0..63;
  least: 0..63;
  kept_most: 0..63;
  kept_least: 0..63;
  gap: 0..63;
  take_fallback: boolean;
  beyond_late: array [link_t] of boolean;
  beyond_early: array [link_t] of boolean;
  new_holder: boolean;
  time_limit: boolean;
  all_holding: boolean;
  all_waiting: boolean;
  newest_found: boolean;
  newest_tag: tag_t;
  newest: boolean;
  lowest_found: boolean;
  lowest_tag: tag_t;
  single_tag: boolean;
  fresh_holder: boolean;
  majority: boolean;
  target_ends: boolean;
  restart_requested: boolean;
  all_good: boolean;
  all_up_good: boolean;
  first_set: boolean;
  first: word_t;
  tag_error: boolean;
  suspect: boolean;
  failed: boolean;
  read_entry: word_t;
  read_stale: boolean;
  peek_entry: word_t;
  peek_stale: boolean;
  laps: 0..DISTANCE_MAX;
  age: 0..3;
  was_stored: boolean;
  next_state: voter_t;
begin
  fast[0] := fast0;
  fast[1] := fast1;
  fast[2] := fast2;
  rise[0] := rise0;
  rise[1] := rise1;
  rise[2] := rise2;
  tag_drop_seen := false;
  running := state = RUN;
  arriving := ARRIVAL_LEFT_OUT & filling();
  targeting := state = TARGET | state = START;
  delivery_phase := running & (phase = 2 | phase = 4 | phase = 6);

  -- link front ends, combinational
  for i: link_t do
    now_fill[i] := fill(i);
    readable[i] := links[i].up & now_fill[i] > 0;
    if NEARLY_FULL then
      link_full[i] := links[i].up & now_fill[i] >= DEPTH - 1;
    else
      link_full[i] := links[i].up & now_fill[i] >= DEPTH;
    endif;
    head_valid[i] := links[i].count > 0;
    head_marker[i] := head_valid[i] & !links[i].head_stale & is_marker(i, links[i].head);
    valid[i] := links[i].position = 4;
    match_current[i] := false;
    match_ahead[i] := false;
    match_behind[i] := false;
    too_far[i] := false;
    if state != HUNT & head_marker[i] & valid[i] then
      ahead := (links[i].predicted + TAGS - tag) % TAGS;
      match_current[i] := ahead = 0;
      match_ahead[i] := ahead >= 1 & ahead <= 3;
      match_behind[i] := ahead >= 4;
      too_far[i] := match_ahead[i] & ahead > AHEAD_LIMIT;
    endif;
    -- a wrong tag can predict any crossing, so the check holds for exact tags only
    if running & phase = 0 & in_range & !links[i].wrong_tag then
      assert !too_far[i] "marker held beyond the ahead limit at phase 0 within the skew";
    endif;
    -- in the target and start states only the late side of a full holder reads it
    hunt_drop[i] := false;
    if (state = HUNT | (LOW_LATE & !ARRIVAL_LEFT_OUT & targeting)) & head_marker[i] & valid[i] then
      hunt_drop[i] := links[i].high | (skip & !links[i].dropping);
    endif;
    link_dropping[i] := hunt_drop[i] | links[i].dropping;
    if !isundefined(links[i].predicted) then
      if hunt_drop[i] then
        link_tag[i] := (links[i].predicted + 1) % TAGS;
      else
        link_tag[i] := links[i].predicted;
      endif;
    endif;

    held_wrong[i] := false;
    deliver[i] := false;
    discard[i] := false;
    drop[i] := false;
    holding[i] := false;
    late[i] := false;
    late_marker[i] := false;
    if running then
      if links[i].aligned & phase != 0 & phase != 7 then
        deliver[i] := delivery_phase & head_valid[i];
        late[i] := delivery_phase & !head_valid[i];
      else
        -- words 1 and 2 of the held record, the second from the storage one cycle before
        held_wrong[i] := false;
        if HELD_TAG_DROP & match_ahead[i] then
          if links[i].count = 2 then
            if !links[i].second_stale then
              held_wrong[i] := accept_bit(i, links[i].second) != links[i].predicted % 2;
            endif;
          endif;
          if links[i].third_valid then
            held_wrong[i] := held_wrong[i] | accept_bit(i, links[i].third) != (links[i].predicted / 2) % 2;
          endif;
          if ALIGNED_KEEPS & links[i].aligned then
            held_wrong[i] := false;
          endif;
          if held_wrong[i] then
            assert links[i].predicted != tag_of(i, links[i].head) "held marker dropped on tag bits of another record";
          endif;
        endif;
        deliver[i] := phase = 0 & match_current[i];
        drop[i] := !deliver[i] & match_ahead[i] & (links[i].full | (AHEAD_DROP & phase = 0 & too_far[i]) | held_wrong[i]);
        if WRONG_TAG & drop[i] & held_wrong[i] & !links[i].full & !(AHEAD_DROP & phase = 0 & too_far[i]) then
          tag_drop_seen := true;
        endif;
        discard[i] := head_valid[i] & !deliver[i] & !(match_ahead[i] & !drop[i]);
        late_marker[i] := (phase != 0 & match_current[i]) | (LATE_BEHIND & match_behind[i]);
      endif;
    elsif targeting then
      holding[i] := match_current[i] & !skip & !(TARGET_GUARD & links[i].full);
      drop[i] := (head_marker[i] & valid[i] & skip) | (TARGET_GUARD & match_current[i] & links[i].full);
      discard[i] := head_valid[i] & !holding[i];
    else
      drop[i] := hunt_drop[i];
      holding[i] := head_marker[i] & valid[i] & !hunt_drop[i];
      discard[i] := head_valid[i] & !holding[i];
    endif;
    consume[i] := deliver[i] | discard[i];
    load[i] := readable[i] & (links[i].count != 2 | consume[i]);
    load_head[i] := load[i] & (links[i].count = 0 | (links[i].count = 1 & consume[i]));
  endfor;

  -- arrival against the target record, in words of the record before it and of the target
  for i: link_t do
    arrival[i] := 0;
    link_words[i] := 0;
    if !isundefined(links[i].words) then
      link_words[i] := links[i].words;
    endif;
    if arriving & links[i].up & !isundefined(tag) then
      in_target := holding[i];
      in_previous := false;
      if !isundefined(links[i].predicted) then
        if valid[i] & links[i].predicted = tag then
          in_target := true;
        endif;
        if links[i].position >= 1 & links[i].position <= 3 then
          if GIVEN_UP_ARRIVAL & links[i].forced then
            in_previous := links[i].predicted = tag;
          else
            in_previous := links[i].predicted = (tag + TAGS - 1) % TAGS;
          endif;
        endif;
      endif;
      if in_target then
        reach := 4 + links[i].count + now_fill[i];
      elsif in_previous then
        reach := links[i].position + links[i].count + now_fill[i];
      else
        reach := 0;
      endif;
      if reach > 31 then
        arrival[i] := 31;
      else
        arrival[i] := reach;
      endif;
    endif;
  endfor;

  -- framing voter, combinational
  taking := 0;
  holder_count := 0;
  good_count := 0;
  fresh_holder := false;
  target_ends := false;
  full_holder := false;
  new_holder := false;
  kept_count := 0;
  full_count := 0;
  waited_count := 0;
  restart_requested := false;
  for t: tag_t do
    present[t] := false;
  endfor;
  for i: link_t do
    participating[i] := active(i) & !excluded[i];
    holders[i] := participating[i] & holding[i];
    if participating[i] then
      taking := taking + 1;
    endif;
    if holders[i] then
      holder_count := holder_count + 1;
      if links[i].fresh then
        fresh_holder := true;
      endif;
      if link_full[i] then
        target_ends := true;
        full_holder := true;
        full_count := full_count + 1;
      else
        kept_count := kept_count + 1;
      endif;
      if !holders_before[i] then
        new_holder := true;
      endif;
    endif;
    if participating[i] & (holding[i] | link_dropping[i]) then
      present[link_tag[i]] := true;
    endif;
    if participating[i] & !holding[i] then
      waited_count := waited_count + 1;
    endif;
    if participating[i] & links[i].record_good then
      good_count := good_count + 1;
    endif;
    if running & phase = 0 & links[i].restart_request then
      restart_requested := true;
    endif;
  endfor;
  all_holding := taking > 0 & holder_count = taking;
  all_waiting := taking > 0;
  for i: link_t do
    if participating[i] & !(holding[i] | link_dropping[i]) then
      all_waiting := false;
    endif;
  endfor;
  lowest_found := false;
  lowest_tag := 0;
  for t: tag_t do
    if present[t] & !lowest_found then
      lowest_found := true;
      lowest_tag := t;
    endif;
  endfor;
  newest_found := false;
  newest_tag := 0;
  single_tag := true;
  for t: tag_t do
    newest := present[t] & !present[(t + 1) % TAGS] & !present[(t + 2) % TAGS] & !present[(t + 3) % TAGS] & !present[(t + 4) % TAGS];
    if newest then
      newest_found := true;
      newest_tag := t;
    elsif present[t] then
      single_tag := false;
    endif;
  endfor;
  if running then
    majority := 2 * good_count > taking;
  else
    majority := 2 * holder_count > taking;
  endif;
  time_limit := state = TARGET & target_count = TARGET_WAIT - 1;
  if time_limit then
    target_ends := true;
  endif;

  -- framed crossing, every good record is the same crossing, whole and in order
  if running & phase = 7 & majority then
    first_set := false;
    all_good := true;
    for i: link_t do
      if participating[i] & links[i].record_good then
        assert links[i].record_clean "good record holds a word that is overwritten or out of order";
        if first_set then
          assert links[i].record_first = first "framed crossing mixes two crossings";
        else
          first := links[i].record_first;
          first_set := true;
        endif;
      elsif participating[i] then
        all_good := false;
      endif;
    endfor;
    if all_good then
      recovery := 0;
      settled := true;
    endif;
    all_up_good := forall i: link_t do active(i) -> (participating[i] & links[i].record_good) endforall;
    if all_up_good then
      fallback_declined := false;
    endif;
    if BEYOND_BOUND > 0 & forall i: link_t do i != OUTLIER -> (participating[i] & links[i].record_good) endforall then
      beyond_wait := 0;
    endif;
  endif;

  -- link front ends, registers
  for i: link_t do
    if cycle_parity = parity_of(i) then
      links[i].next_word := (links[i].next_word + 1) % WORDS;
      -- the corrupt record is out of the storage once the writer is four records past it
      if !isundefined(links[i].corrupt) then
        if links[i].next_word = 4 * ((links[i].corrupt + 5) % TAGS) then
          undefine links[i].corrupt;
          undefine links[i].corrupt_as;
        endif;
      endif;
      if links[i].up then
        links[i].distance := links[i].distance + 1;
        links[i].inflight := links[i].inflight + 1;
      endif;
    endif;

    if links[i].up then
      assert links[i].distance <= 2 * DEPTH "write pointer lapped the read pointer twice";

      -- storage read, a slot written in this cycle counts as written again
      read_stale := false;
      if load[i] then
        laps := (links[i].distance - 1) / DEPTH;
        read_entry := (links[i].next_word + WORDS - links[i].distance + DEPTH * laps) % WORDS;
        read_stale := laps % 2 = 1;
        if EVERY_READ & in_range & settled then
          assert !read_stale "word read after it was overwritten";
        endif;
      endif;

      -- checks
      if deliver[i] & in_range & settled then
        assert !links[i].head_stale "overwritten word delivered after the links had aligned";
      endif;
      tag_error := false;
      if deliver[i] & phase != 0 then
        tag_error := accept_bit(i, links[i].head) != tag_bit(tag, phase);
      endif;
      suspect := head_valid[i] & (links[i].head_stale | tag_error);
      failed := links[i].failing | late[i] | late_marker[i] | (load[i] & read_stale);

      links[i].restart_request := false;
      if running then
        if phase = 0 then
          links[i].aligned := deliver[i];
          if deliver[i] then
            links[i].record_error := links[i].head_stale;
            links[i].record_first := links[i].head;
            links[i].record_clean := !links[i].head_stale;
          endif;
        elsif deliver[i] then
          links[i].record_error := links[i].record_error | tag_error | links[i].head_stale;
          if links[i].head_stale | links[i].head != (links[i].record_first + phase / 2) % WORDS then
            links[i].record_clean := false;
          endif;
        elsif late[i] then
          links[i].aligned := false;
        endif;
        if phase = 6 then
          links[i].record_good := deliver[i] & !links[i].record_error & !tag_error & !links[i].head_stale;
        endif;
        if phase = 7 then
          links[i].failing := false;
          if links[i].record_good then
            links[i].failed_last := false;
            if majority | !ARM_FRAMED then
              links[i].restart_armed := true;
            endif;
            if majority & isundefined(links[i].corrupt) then
              links[i].wrong_tag := false;
            endif;
          elsif active(i) & failed then
            if in_range then
              assert links[i].restart_armed | !links[i].failed_last "link in range fails again after its restart";
            endif;
            if links[i].failed_last & links[i].restart_armed then
              if in_range then
                assert !links[i].wrong_tag "restart after a wrong tag";
              endif;
              links[i].restart_request := true;
              links[i].restart_armed := false;
              links[i].failed_last := false;
            else
              links[i].failed_last := true;
            endif;
          elsif !FAILURE_KEPT then
            links[i].failed_last := false;
          endif;
        else
          links[i].failing := failed;
        endif;
      else
        links[i].aligned := false;
        links[i].record_good := false;
        links[i].failed_last := false;
        links[i].failing := false;
      endif;

      -- tag tracker
      if TIMEOUT_FORGETS & links[i].timeout >= HEADER_TIMEOUT then
        links[i].position := 0;
        links[i].forced := false;
      elsif consume[i] then
        if drop[i] then
          links[i].position := 1;
          links[i].forced := !(DROP_TEACHES & running);
          links[i].predicted := (links[i].predicted + 1) % TAGS;
        elsif suspect & !links[i].forced then
          links[i].position := 5;
        elsif head_marker[i] then
          links[i].position := 1;
          links[i].forced := false;
        elsif links[i].position != 0 & links[i].position != 5 then
          if links[i].forced then
          elsif links[i].position = 1 then
            links[i].tag_bits := accept_bit(i, links[i].head);
          elsif links[i].position = 2 then
            links[i].tag_bits := links[i].tag_bits % 2 + 2 * accept_bit(i, links[i].head);
          elsif links[i].position = 3 then
            links[i].predicted := (links[i].tag_bits + 4 * accept_bit(i, links[i].head) + 1) % TAGS;
          endif;
          links[i].position := links[i].position + 1;
        endif;
      endif;

      -- giving up a record in the hunt
      if running | targeting then
        links[i].dropping := false;
      elsif drop[i] then
        links[i].dropping := true;
      elsif holding[i] then
        links[i].dropping := false;
      endif;

      -- header timeout
      if head_marker[i] then
        links[i].timeout := 0;
      elsif links[i].timeout < HEADER_TIMEOUT then
        links[i].timeout := links[i].timeout + 1;
      endif;

      -- fill thresholds, used one cycle later
      links[i].full := now_fill[i] >= DEPTH;
      links[i].high := now_fill[i] >= FILL_HIGH;

      -- fresh marker
      was_stored := links[i].stored;
      links[i].stored := readable[i] & (now_fill[i] != 1 | !load[i]);
      links[i].fresh := load_head[i] & now_fill[i] = 1 & !was_stored;

      -- accept bit of the oldest stored word while the head queue is full and holds still
      links[i].third_valid := false;
      if HELD_TAG_DROP & readable[i] & links[i].count = 2 & !consume[i] then
        laps := (links[i].distance - 1) / DEPTH;
        peek_entry := (links[i].next_word + WORDS - links[i].distance + DEPTH * laps) % WORDS;
        peek_stale := laps % 2 = 1;
        if !peek_stale then
          links[i].third_valid := true;
          links[i].third := peek_entry;
        endif;
      endif;

      -- head queue
      if consume[i] & links[i].count = 2 then
        links[i].head := links[i].second;
        links[i].head_stale := links[i].second_stale;
      endif;
      if load_head[i] then
        links[i].head := read_entry;
        links[i].head_stale := read_stale;
      elsif load[i] then
        links[i].second := read_entry;
        links[i].second_stale := read_stale;
      endif;
      if consume[i] then
        links[i].count := links[i].count - 1;
      endif;
      if load[i] then
        links[i].count := links[i].count + 1;
        links[i].distance := links[i].distance - 1;
      endif;

      -- synchronizer, 2 or 3 cycles after the write
      if links[i].inflight > 0 then
        age := (cycle_parity + 2 - parity_of(i)) % 2 + 2 * (links[i].inflight - 1);
        if age >= 2 | (age = 1 & fast[i]) then
          links[i].inflight := links[i].inflight - 1;
        endif;
      endif;
    endif;

    -- link_words, with the half-word bit set when the arrival did not step in the cycle before
    if !arriving then
      undefine links[i].words;
    elsif arrival[i] = 0 then
      links[i].words := 0;
    elsif link_words[i] = 0 | link_words[i] / 2 != arrival[i] then
      links[i].words := 2 * arrival[i];
    else
      links[i].words := 2 * arrival[i] + 1;
    endif;

    if rise[i] then
      come_up(i);
      rise_left := false;
      late_joined := true;
    endif;
  endfor;

  -- framing voter, registers
  next_state := state;
  skip := false;
  full_leave_next := false;
  switch state
  case HUNT:
    if newest_found | !EXCLUDE_HOLDERS then
      tag := newest_tag;
    else
      tag := lowest_tag;
    endif;
    if TARGET_AFTER & !single_tag then
      tag := (tag + 1) % TAGS;
    endif;
    -- the leave-out of a full holder's wait replaces the clear of an empty hunt, as in the RTL
    if ARRIVAL_LEFT_OUT & full_leave & leave_wait > 0 then
      -- side still being decided
      leave_wait := leave_wait - 1;
      full_leave_next := true;
      if taking = 0 then
        for i: link_t do
          excluded[i] := false;
        endfor;
      endif;
    elsif (SIDE_LEFT_OUT | ARRIVAL_LEFT_OUT) & full_leave then
      for i: link_t do
        if late_leaves then
          excluded[i] := excluded[i] | side_late[i];
        else
          excluded[i] := excluded[i] | side_early[i];
        endif;
      endfor;
    elsif taking = 0 then
      for i: link_t do
        excluded[i] := false;
      endfor;
    endif;
    if (SIDE_LEFT_OUT | ARRIVAL_LEFT_OUT) & full_leave then
    elsif all_waiting & (newest_found | EXCLUDE_HOLDERS) & !(all_holding & single_tag) then
      next_state := TARGET;
      target_count := 0;
    elsif all_waiting & (newest_found | EXCLUDE_HOLDERS) & fresh_holder then
      next_state := START;
      phase := 7;
    elsif all_waiting then
      skip := true;
    endif;

  case TARGET, START:
    if HOLDER_LIMIT & new_holder & !time_limit then
      target_count := 0;
    elsif state = TARGET & !time_limit then
      target_count := target_count + 1;
    endif;
    if state = START & !(FULL_FIRST & full_holder) then
      next_state := RUN;
      phase := 0;
      for i: link_t do
        excluded[i] := false;
      endfor;
    elsif !SIDE_LEFT_OUT & !ARRIVAL_LEFT_OUT & full_leave & !kept_majority & (full_outnumbers | !holders_majority) then
      next_state := HUNT;
      for i: link_t do
        if full_outnumbers then
          excluded[i] := late_excluded[i];
        else
          excluded[i] := early_excluded[i];
        endif;
      endfor;
    elsif taking = 0 then
      next_state := HUNT;
      for i: link_t do
        excluded[i] := false;
      endfor;
    elsif FULL_FIRST & ARRIVAL_LEFT_OUT & full_holder then
      next_state := HUNT;
      full_leave_next := true;
      leave_wait := 3;
      most := 0;
      least := 63;
      for i: link_t do
        assert isundefined(links[i].words) -> !links[i].up "arrival not kept for a full holder";
        if participating[i] & link_words[i] > most then
          most := link_words[i];
        endif;
        if participating[i] & link_words[i] < least then
          least := link_words[i];
        endif;
      endfor;

      -- sides beyond the skew
      gap := BEYOND;
      if BEYOND_FALLBACK then
        gap := BEYOND + 1;
      endif;
      late_count := 0;
      early_count := 0;
      for i: link_t do
        beyond_late[i] := participating[i] & link_words[i] + gap <= most;
        beyond_early[i] := participating[i] & link_words[i] >= least + gap;
        if beyond_late[i] then
          late_count := late_count + 1;
        endif;
        if beyond_early[i] then
          early_count := early_count + 1;
        endif;
      endfor;

      -- closer sides where the wider gap finds none
      if BEYOND_FALLBACK & late_count = 0 & early_count = 0 then
        for i: link_t do
          beyond_late[i] := participating[i] & link_words[i] + BEYOND <= most;
          beyond_early[i] := participating[i] & link_words[i] >= least + BEYOND;
          if beyond_late[i] then
            late_count := late_count + 1;
          endif;
          if beyond_early[i] then
            early_count := early_count + 1;
          endif;
        endfor;
        take_fallback := true;
        if FALLBACK_OUTNUMBERED & late_count >= full_count then
          take_fallback := false;
        endif;
        if FALLBACK_REPEATED & late_count + early_count > 0 & !fallback_declined then
          take_fallback := false;
          fallback_declined := true;
        endif;
        if !take_fallback then
          late_count := 0;
          early_count := 0;
          for i: link_t do
            beyond_late[i] := false;
            beyond_early[i] := false;
          endfor;
        endif;
      endif;
      kept_most := 0;
      kept_least := 63;
      for i: link_t do
        if participating[i] & !beyond_late[i] & link_words[i] < kept_least then
          kept_least := link_words[i];
        endif;
        if participating[i] & !beyond_early[i] & link_words[i] > kept_most then
          kept_most := link_words[i];
        endif;
      endfor;

      -- smaller side, of equal sides the one that leaves the narrower spread
      late_leaves := late_count > 0 & (late_count < early_count | (late_count = early_count & most - kept_least <= kept_most - least));
      for i: link_t do
        side_late[i] := late_leaves & beyond_late[i];
        if late_leaves then
          side_early[i] := false;
        elsif late_count = 0 then
          side_early[i] := holders[i] & link_full[i];
        else
          side_early[i] := beyond_early[i];
        endif;
      endfor;
    elsif FULL_FIRST & SIDE_LEFT_OUT & full_holder then
      -- the fresh holders of a start are recorded in the target state only, so a start entered from the hunt
      -- must not be withdrawn when they are the late side
      if state = START & !LOW_LATE then
        assert !isundefined(start_fresh[0]) "start from the hunt withdrawn";
      endif;
      next_state := HUNT;
      full_leave_next := true;
      late_count := 0;
      for i: link_t do
        side_late[i] := participating[i] & !holders[i];
        side_early[i] := holders[i] & link_full[i];
        if side_late[i] then
          late_count := late_count + 1;
        endif;
      endfor;
      if late_count = 0 then
        for i: link_t do
          if LOW_LATE then
            side_late[i] := holders[i] & !link_full[i] & !link_dropping[i];
          elsif state = START then
            side_late[i] := start_fresh[i] & !link_full[i];
          else
            side_late[i] := holders[i] & links[i].fresh & !link_full[i];
          endif;
          if side_late[i] then
            late_count := late_count + 1;
          endif;
        endfor;
      endif;
      late_leaves := late_count > 0 & 2 * (taking - late_count) > taking;
    elsif FULL_FIRST & full_holder then
      next_state := TARGET;
      for i: link_t do
        late_excluded[i] := excluded[i] | (participating[i] & !(holders[i] & link_full[i]));
        early_excluded[i] := excluded[i] | holders[i];
        if participating[i] & (!holders[i] | link_full[i]) then
          excluded[i] := true;
        endif;
      endfor;
      full_leave_next := true;
      skip := true;
      tag := (tag + 1) % TAGS;
      target_count := 0;
    elsif all_holding & fresh_holder then
      next_state := START;
      phase := 7;
      if !LOW_LATE then
        for i: link_t do
          start_fresh[i] := holders[i] & links[i].fresh;
        endfor;
      endif;
      if !FULL_FIRST then
        for i: link_t do
          excluded[i] := false;
        endfor;
      endif;
    elsif all_holding then
      skip := true;
      tag := (tag + 1) % TAGS;
      target_count := 0;
    elsif target_ends then
      if holders_majority then
        for i: link_t do
          if participating[i] & (!holders[i] | (FULL_LEFT_OUT & link_full[i])) then
            excluded[i] := true;
          endif;
        endfor;
        skip := true;
        tag := (tag + 1) % TAGS;
        target_count := 0;
      else
        next_state := HUNT;
        for i: link_t do
          if FULL_FIRST then
            excluded[i] := excluded[i] | holders[i];
          else
            excluded[i] := EXCLUDE_HOLDERS & holders[i];
          endif;
        endfor;
      endif;
    endif;

  case RUN:
    if restart_requested then
      next_state := HUNT;
    endif;
    if phase = 7 then
      tag := (tag + 1) % TAGS;
      if !majority then
        next_state := HUNT;
      endif;
    endif;
    phase := (phase + 1) % 8;
  endswitch;
  full_leave := full_leave_next;
  kept_majority := 2 * kept_count > taking;
  full_outnumbers := full_count > waited_count;
  for i: link_t do
    holders_before[i] := holders[i];
  endfor;
  holders_majority := majority;
  state := next_state;

  cycle_parity := 1 - cycle_parity;
  tidy();
  normalize();
  if in_range & cycle_parity = 0 & recovery < RECOVERY_BOUND & exists i: link_t do links[i].up endexists then
    recovery := recovery + 1;
  endif;
  if BEYOND_BOUND > 0 & cycle_parity = 0 & beyond_wait < BEYOND_BOUND & forall i: link_t do i != OUTLIER -> links[i].up endforall then
    beyond_wait := beyond_wait + 1;
  endif;
end;
end;

ruleset i: link_t; shift: 1..3 do
rule "record with a wrong tag"
  WRONG_TAG & wrong_tag_left & settled & state = RUN & active(i) &
  position_of(links[i].next_word) = 0 & cycle_parity = parity_of(i)
==>
  links[i].corrupt := (crossing_of(links[i].next_word) + 1) % TAGS;
  links[i].corrupt_as := (links[i].corrupt + shift) % TAGS;
  wrong_tag_left := false;
  links[i].wrong_tag := true;
  recovery := 0;
end;
end;

ruleset offset1: FIRST_LOW..FIRST_HIGH; offset2: SECOND_LOW..SECOND_HIGH; up0: boolean; up1: boolean; up2: boolean; silent0: boolean; start: 0..3 do
startstate "links at their skews"
var
  low: 0..OFFSET_MAX;
  high: 0..OFFSET_MAX;
  offset: array [link_t] of 0..OFFSET_MAX;
  up: array [link_t] of boolean;
begin
  offset[0] := 0;
  offset[1] := offset1;
  offset[2] := offset2;
  up[0] := up0;
  up[1] := up1;
  up[2] := up2 & !JOINING;
  low := OFFSET_MAX;
  high := 0;
  rise_left := true;
  for i: link_t do
    links[i].silent := silent0 & i = 0;
    links[i].offset := offset[i];
    links[i].next_word := (WORDS + start - offset[i] / 2) % WORDS;
    links[i].up := false;
    undefine links[i].corrupt;
    undefine links[i].corrupt_as;
    clear_link(i);
    links[i].restart_armed := false;
    excluded[i] := false;
    holders_before[i] := false;
    late_excluded[i] := false;
    early_excluded[i] := false;
    side_late[i] := false;
    side_early[i] := false;
    undefine start_fresh[i];
    if up[i] then
      come_up(i);
    endif;
    if !links[i].silent & offset[i] < low then
      low := offset[i];
    endif;
    if !links[i].silent & offset[i] > high then
      high := offset[i];
    endif;
  endfor;
  cycle_parity := 0;
  state := HUNT;
  undefine phase;
  undefine tag;
  undefine target_count;
  skip := false;
  holders_majority := false;
  kept_majority := false;
  full_outnumbers := false;
  full_leave := false;
  late_leaves := false;
  beyond_wait := 0;
  in_range := high - low <= 2 * SKEW_LIMIT;
  rise_left := in_range;
  late_joined := false;
  settled := false;
  recovery := 0;
  wrong_tag_left := WRONG_TAG;
  tag_drop_seen := false;
  fallback_declined := false;
  normalize();
end;
end;

invariant "links align"
  recovery < RECOVERY_BOUND;

invariant "the pair framed beside a link beyond the skew"
  BEYOND_BOUND = 0 | beyond_wait < BEYOND_BOUND;

assume "only the last link joins late"
  !JOINING | (links[0].up & links[1].up);

assume "every link up"
  !ALL_UP | (links[0].up & links[1].up & links[2].up);

assume "links ordered by offset"
  links[1].offset <= links[2].offset;

assume "links outside the skew range start up"
  in_range | (links[0].up & links[1].up & links[2].up);

assume "a silent link only with the other links up and no late link"
  !links[0].silent | (SILENT & links[0].up & links[1].up & links[2].up);

cover "link that came up late is aligned"
  BEYOND_BOUND > 0 | ALL_UP | late_joined & state = RUN & phase = 7 & forall i: link_t do active(i) -> links[i].record_good endforall;

cover "out-of-range link framed out"
  !ALL_CASES | (!in_range & state = RUN & phase = 7 & exists i: link_t do active(i) & !links[i].record_good endexists);

cover "stale word in the head queue"
  !ALL_CASES | (exists i: link_t do links[i].count > 0 & links[i].head_stale endexists);

cover "silent link left out"
  !ALL_CASES | (links[0].silent & state = RUN & !active(0));

cover "restart requested"
  exists i: link_t do links[i].restart_request endexists;

cover "link left out of a start"
  !ALL_CASES | (exists i: link_t do excluded[i] endexists);

cover "record given up in the hunt"
  !ALL_CASES | (state = HUNT & exists i: link_t do links[i].dropping endexists);

cover "target moved on"
  !ALL_CASES | (state = TARGET & skip);

cover "held marker dropped on its tag bits"
  !WRONG_TAG | !MARKER_LOST | tag_drop_seen;

cover "aligned link holds the marker of a wrong tag"
  !WRONG_TAG | MARKER_LOST | exists i: link_t do
    state = RUN & phase = 7 & links[i].aligned & links[i].count > 0 & !links[i].head_stale &
    !isundefined(links[i].corrupt) & links[i].head = 4 * links[i].corrupt
  endexists;
