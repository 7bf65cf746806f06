const
  LINKS: 3;
  DEPTH: 4;
  POINTERS: 8;
  WORDS: 32;
  TAGS: 8;
  SKEW_LIMIT: 2;
  SKEW_MAX: 4;
  DISTANCE_MAX: 12;
  HEADER_TIMEOUT: 16;
  TARGET_WAIT: 16;
  LATE_LIMIT: 2;
  RECOVERY_BOUND: 40;

type
  link_t: 0..LINKS-1;
  word_t: 0..WORDS-1;
  tag_t: 0..TAGS-1;
  phase_t: 0..7;
  voter_t: enum { HUNT, TARGET, RUN };

  link_state: record
    up: boolean;
    silent: boolean;
    skew: 0..SKEW_MAX;
    parity: 0..1;
    next_word: word_t;
    distance: 0..DISTANCE_MAX;
    inflight: 0..2;
    head_full: boolean;
    head: word_t;
    head_bad: boolean;
    arrived: boolean;
    fresh: boolean;
    newest: boolean;
    count: 0..4;
    tag_sum: tag_t;
    last_valid: boolean;
    last_tag: tag_t;
    discarding: boolean;
    drop_tag: tag_t;
    aligned: boolean;
    record_first: word_t;
    record_clean: boolean;
    overflow: boolean;
    timer: 0..HEADER_TIMEOUT;
    missed: 0..LATE_LIMIT;
    restart_used: boolean;
  end;

var
  links: array [link_t] of link_state;
  cycle_parity: 0..1;
  voter: voter_t;
  target: tag_t;
  wait_count: 0..TARGET_WAIT;
  phase: phase_t;
  crossing: tag_t;
  in_range: boolean;
  rise_left: boolean;
  settled: boolean;
  late_joined: boolean;
  recovery: 0..RECOVERY_BOUND;

function crossing_of(w: word_t): tag_t;
begin
  return w / 4;
end;

function position_of(w: word_t): 0..3;
begin
  return w % 4;
end;

function tag_bit(w: word_t): 0..4;
begin
  if position_of(w) = 1 then
    return crossing_of(w) % 2;
  elsif position_of(w) = 2 then
    return ((crossing_of(w) / 2) % 2) * 2;
  elsif position_of(w) = 3 then
    return ((crossing_of(w) / 4) % 2) * 4;
  endif;
  return 0;
end;

function fill(i: link_t): 0..POINTERS-1;
begin
  return (links[i].distance - links[i].inflight) % POINTERS;
end;

function predicted_valid(i: link_t): boolean;
begin
  return links[i].discarding | (links[i].last_valid & links[i].count = 3);
end;

function predicted(i: link_t): tag_t;
begin
  if links[i].discarding then
    return (links[i].drop_tag + 1) % TAGS;
  endif;
  return (links[i].last_tag + 1) % TAGS;
end;

function marker_held(i: link_t): boolean;
begin
  return links[i].head_full & position_of(links[i].head) = 0 & !links[i].head_bad;
end;

function holds_tag(i: link_t; t: tag_t): boolean;
begin
  return marker_held(i) & predicted_valid(i) & predicted(i) = t;
end;

-- a marker loaded in the cycle it became readable, as the only readable word
function fresh_arrival(t: tag_t): boolean;
begin
  for i: link_t do
    if links[i].up & links[i].timer < HEADER_TIMEOUT & marker_held(i) & predicted_valid(i) & predicted(i) = t & links[i].arrived & links[i].fresh then
      return true;
    endif;
  endfor;
  return false;
end;

function participating(i: link_t): boolean;
begin
  return links[i].up & links[i].timer < HEADER_TIMEOUT;
end;

-- tag tracker, passed by every word that leaves the head register
procedure pass_tracker(i: link_t);
var w: word_t;
begin
  w := links[i].head;
  if links[i].head_bad then
    links[i].count := 4;
    links[i].last_valid := false;
    undefine links[i].last_tag;
    undefine links[i].tag_sum;
  elsif position_of(w) = 0 then
    if links[i].count != 3 then
      links[i].last_valid := false;
      undefine links[i].last_tag;
    endif;
    links[i].count := 0;
    links[i].tag_sum := 0;
    links[i].timer := 0;
  elsif links[i].count < 3 then
    links[i].tag_sum := links[i].tag_sum + tag_bit(w);
    links[i].count := links[i].count + 1;
    if links[i].count = 3 then
      links[i].last_valid := true;
      links[i].last_tag := links[i].tag_sum;
      undefine links[i].tag_sum;
    endif;
  else
    links[i].count := 4;
    links[i].last_valid := false;
    undefine links[i].last_tag;
    undefine links[i].tag_sum;
  endif;
  links[i].head_full := false;
  undefine links[i].head;
  undefine links[i].head_bad;
  undefine links[i].fresh;
end;

-- record drop, the held marker now and the rest up to the next marker
procedure discard_step(i: link_t);
begin
  if links[i].head_full & !links[i].head_bad & position_of(links[i].head) != 0 then
    pass_tracker(i);
  elsif links[i].head_full & links[i].head_bad then
    pass_tracker(i);
  endif;
end;

procedure finish_drop(i: link_t);
begin
  if links[i].discarding & marker_held(i) then
    links[i].discarding := false;
    links[i].count := 3;
    links[i].last_valid := true;
    links[i].last_tag := links[i].drop_tag;
    undefine links[i].tag_sum;
    undefine links[i].drop_tag;
  endif;
end;

procedure drop_record(i: link_t);
begin
  links[i].drop_tag := predicted(i);
  pass_tracker(i);
  links[i].discarding := true;
  links[i].overflow := false;
end;

procedure take_word(i: link_t; k: 0..3);
begin
  if in_range & settled then
    assert !links[i].head_bad "overwritten word used after the links had aligned";
  endif;
  if k = 0 then
    links[i].overflow := links[i].head_bad;
    links[i].record_first := links[i].head;
    links[i].record_clean := !links[i].head_bad;
  else
    if links[i].head_bad then
      links[i].overflow := true;
    endif;
    if links[i].head != links[i].record_first + k | links[i].head_bad then
      links[i].record_clean := false;
    endif;
  endif;
  pass_tracker(i);
end;

procedure hunt_link(i: link_t);
begin
  if links[i].discarding then
    discard_step(i);
  elsif links[i].head_full then
    if marker_held(i) & predicted_valid(i) then
      if fill(i) >= DEPTH then
        drop_record(i);
      endif;
    else
      pass_tracker(i);
    endif;
  endif;
end;

procedure target_link(i: link_t);
begin
  if links[i].discarding then
    discard_step(i);
  elsif links[i].head_full then
    if marker_held(i) & predicted_valid(i) then
      if predicted(i) != target & (target + TAGS - predicted(i)) % TAGS <= 3 then
        drop_record(i);
      endif;
    else
      pass_tracker(i);
    endif;
  endif;
end;

procedure realign_link(i: link_t);
begin
  if links[i].discarding then
    discard_step(i);
  elsif links[i].head_full then
    if marker_held(i) & predicted_valid(i) & predicted(i) = (crossing + 1) % TAGS then
      -- a record given up in run teaches the next prediction like any other
      if fill(i) >= DEPTH then
        pass_tracker(i);
      endif;
    else
      pass_tracker(i);
    endif;
  endif;
end;

procedure start_run(t: tag_t);
begin
  voter := RUN;
  crossing := t;
  phase := 0;
  undefine target;
  undefine wait_count;
end;

procedure restart();
begin
  settled := false;
  voter := HUNT;
  undefine crossing;
  undefine phase;
  for i: link_t do
    links[i].aligned := false;
    undefine links[i].record_first;
    undefine links[i].record_clean;
  endfor;
end;

-- framing voter, one core cycle
procedure voter_cycle();
var
  count: 0..LINKS;
  holding: 0..LINKS;
  good: 0..LINKS;
  all_hold: boolean;
  found: boolean;
  choice: tag_t;
  newest: boolean;
  framed: boolean;
  first: word_t;
  first_set: boolean;
  all_good: boolean;
  full: boolean;
  again: boolean;
begin
  count := 0;
  for i: link_t do
    if participating(i) then
      count := count + 1;
    endif;
  endfor;

  switch voter
  case HUNT:
    full := false;
    for i: link_t do
      if participating(i) & marker_held(i) & predicted_valid(i) & fill(i) >= DEPTH then
        full := true;
      endif;
    endfor;
    all_hold := count > 0;
    for i: link_t do
      if participating(i) & !(marker_held(i) & predicted_valid(i)) then
        all_hold := false;
      endif;
    endfor;
    if all_hold then
      found := false;
      for i: link_t do
        if participating(i) & !found then
          newest := true;
          for j: link_t do
            if participating(j) & (predicted(i) + TAGS - predicted(j)) % TAGS > 3 then
              newest := false;
            endif;
          endfor;
          if newest then
            found := true;
            choice := predicted(i);
          endif;
        endif;
      endfor;
      holding := 0;
      for i: link_t do
        if found & participating(i) & predicted(i) = choice then
          holding := holding + 1;
        endif;
      endfor;
      if found & holding = count & fresh_arrival(choice) then
        start_run(choice);
      elsif found & holding = count then
        for i: link_t do
          if participating(i) then
            drop_record(i);
          endif;
        endfor;
      elsif found then
        voter := TARGET;
        target := choice;
        wait_count := 0;
        for i: link_t do
          if participating(i) & predicted(i) != choice then
            drop_record(i);
          endif;
        endfor;
      else
        for i: link_t do
          if participating(i) then
            drop_record(i);
          endif;
        endfor;
      endif;
    else
      for i: link_t do
        if participating(i) then
          hunt_link(i);
        endif;
      endfor;
    endif;

  case TARGET:
    holding := 0;
    for i: link_t do
      if participating(i) & holds_tag(i, target) then
        holding := holding + 1;
      endif;
    endfor;
    full := false;
    for i: link_t do
      if participating(i) & holds_tag(i, target) & fill(i) >= DEPTH then
        full := true;
      endif;
    endfor;
    if count > 0 & holding = count & fresh_arrival(target) then
      start_run(target);
    elsif count > 0 & holding = count then
      for i: link_t do
        if participating(i) then
          drop_record(i);
        endif;
      endfor;
      target := (target + 1) % TAGS;
      wait_count := 0;
    elsif full | wait_count + 1 >= TARGET_WAIT then
      if 2 * holding > count then
        start_run(target);
      else
        voter := HUNT;
        undefine target;
        undefine wait_count;
      endif;
    else
      wait_count := wait_count + 1;
      for i: link_t do
        if participating(i) then
          target_link(i);
        endif;
      endfor;
    endif;

  case RUN:
    if phase = 0 then
      for i: link_t do
        if participating(i) & holds_tag(i, crossing) then
          links[i].aligned := true;
          take_word(i, 0);
        else
          links[i].aligned := false;
          undefine links[i].record_first;
          undefine links[i].record_clean;
        endif;
      endfor;
    endif;

    for i: link_t do
      if participating(i) then
        if links[i].aligned then
          if phase > 0 & phase % 2 = 0 then
            if links[i].head_full then
              take_word(i, phase / 2);
            else
              links[i].aligned := false;
              links[i].record_clean := false;
            endif;
          endif;
        else
          realign_link(i);
        endif;
      endif;
    endfor;

    if phase = 7 then
      good := 0;
      for i: link_t do
        if participating(i) & links[i].aligned & links[i].last_valid & links[i].last_tag = crossing & !links[i].overflow then
          good := good + 1;
        endif;
      endfor;
      framed := 2 * good > count;
      if framed then
        first_set := false;
        for i: link_t do
          if participating(i) & links[i].aligned & links[i].last_valid & links[i].last_tag = crossing & !links[i].overflow then
            assert links[i].record_clean "good record holds a word that is overwritten or out of order";
            if first_set then
              assert links[i].record_first = first "framed crossing mixes two crossings";
            else
              first := links[i].record_first;
              first_set := true;
            endif;
          endif;
        endfor;
      endif;

      if framed then
        all_good := true;
        for i: link_t do
          if participating(i) & !(links[i].aligned & links[i].last_valid & links[i].last_tag = crossing & !links[i].overflow) then
            all_good := false;
          endif;
        endfor;
        if all_good then
          recovery := 0;
          settled := true;
        endif;
      endif;

      again := false;
      for i: link_t do
        if participating(i) then
          if framed & links[i].aligned & links[i].last_valid & links[i].last_tag = crossing & !links[i].overflow then
            links[i].missed := 0;
            links[i].restart_used := false;
          elsif links[i].last_valid then
            if in_range then
              assert !links[i].restart_used | links[i].missed < LATE_LIMIT - 1 "link in range stays unaligned after a restart";
            endif;
            if links[i].missed < LATE_LIMIT then
              links[i].missed := links[i].missed + 1;
            endif;
            if links[i].missed = LATE_LIMIT & !links[i].restart_used then
              again := true;
              links[i].restart_used := true;
              links[i].missed := 0;
            endif;
          endif;
        endif;
      endfor;

      for i: link_t do
        links[i].overflow := false;
        links[i].aligned := false;
        undefine links[i].record_first;
        undefine links[i].record_clean;
      endfor;
      if framed & !again then
        crossing := (crossing + 1) % TAGS;
        phase := 0;
      else
        restart();
      endif;
    else
      phase := phase + 1;
    endif;
  endswitch;

  -- links outside the vote keep draining so that their markers reset the timeout
  for i: link_t do
    if links[i].up & !participating(i) then
      if links[i].head_full then
        pass_tracker(i);
      endif;
    endif;
  endfor;
end;

-- link write, head register load with the wrap check, synchronizer delay of 2 or 3 cycles
procedure link_cycle(i: link_t; fast: boolean; load: boolean);
var age: 0..3;
begin
  if cycle_parity = links[i].parity then
    links[i].next_word := (links[i].next_word + 1) % WORDS;
    if links[i].up then
      if links[i].distance < DISTANCE_MAX then
        links[i].distance := links[i].distance + 1;
      endif;
      links[i].inflight := links[i].inflight + 1;
    endif;
  endif;

  links[i].arrived := load;
  if load then
    links[i].fresh := fill(i) = 1 & links[i].newest;
    links[i].head_full := true;
    links[i].head := (links[i].next_word + WORDS - links[i].distance + DEPTH * ((links[i].distance - 1) / DEPTH)) % WORDS;
    if links[i].silent & position_of(links[i].head) = 0 then
      links[i].head := links[i].head + 1;
    endif;
    links[i].head_bad := links[i].distance > DEPTH;
    links[i].distance := links[i].distance - 1;
  endif;

  links[i].newest := false;
  if links[i].inflight > 0 then
    age := (cycle_parity + 2 - links[i].parity) % 2 + 2 * (links[i].inflight - 1);
    if age + 1 >= 3 | (age + 1 = 2 & fast) then
      links[i].inflight := links[i].inflight - 1;
      links[i].newest := true;
    endif;
  endif;
end;

procedure come_up(i: link_t);
begin
  links[i].up := true;
  links[i].distance := 0;
  links[i].inflight := 0;
  links[i].head_full := false;
  undefine links[i].head;
  undefine links[i].head_bad;
  links[i].arrived := false;
  undefine links[i].fresh;
  links[i].newest := false;
  links[i].count := 4;
  undefine links[i].tag_sum;
  links[i].last_valid := false;
  undefine links[i].last_tag;
  links[i].discarding := false;
  undefine links[i].drop_tag;
  links[i].aligned := false;
  links[i].overflow := false;
  links[i].timer := 0;
  links[i].missed := 0;
  links[i].restart_used := false;
  recovery := 0;
  settled := false;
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
    if !isundefined(links[i].record_first) then
      links[i].record_first := (links[i].record_first + WORDS - 4 * k) % WORDS;
    endif;
    if !isundefined(links[i].last_tag) then
      links[i].last_tag := (links[i].last_tag + TAGS - k) % TAGS;
    endif;
    if !isundefined(links[i].drop_tag) then
      links[i].drop_tag := (links[i].drop_tag + TAGS - k) % TAGS;
    endif;
    if !isundefined(links[i].tag_sum) then
      if links[i].count = 1 then
        links[i].tag_sum := (links[i].tag_sum + TAGS - k) % 2;
      elsif links[i].count = 2 then
        links[i].tag_sum := (links[i].tag_sum + TAGS - k) % 4;
      endif;
    endif;
  endfor;
  if !isundefined(target) then
    target := (target + TAGS - k) % TAGS;
  endif;
  if !isundefined(crossing) then
    crossing := (crossing + TAGS - k) % TAGS;
  endif;
end;

ruleset fast0: boolean; fast1: boolean; fast2: boolean; rise0: boolean; rise1: boolean; rise2: boolean do
rule "core cycle"
  (rise0 -> !links[0].up & cycle_parity = links[0].parity) &
  (rise1 -> !links[1].up & cycle_parity = links[1].parity) &
  (rise2 -> !links[2].up & cycle_parity = links[2].parity) &
  ((rise0 | rise1 | rise2) -> rise_left) &
  !(rise0 & rise1) & !(rise0 & rise2) & !(rise1 & rise2)
==>
var
  load: array [link_t] of boolean;
  fast: array [link_t] of boolean;
  rise: array [link_t] of boolean;
begin
  fast[0] := fast0;
  fast[1] := fast1;
  fast[2] := fast2;
  rise[0] := rise0;
  rise[1] := rise1;
  rise[2] := rise2;

  for i: link_t do
    if links[i].up then
      assert links[i].distance <= 2 * DEPTH | !participating(i) "write pointer lapped the read pointer twice";
      if links[i].head_full & position_of(links[i].head) = 0 then
        links[i].timer := 0;
      elsif links[i].timer < HEADER_TIMEOUT then
        links[i].timer := links[i].timer + 1;
      endif;
    endif;
  endfor;

  for i: link_t do
    finish_drop(i);
  endfor;

  voter_cycle();

  for i: link_t do
    load[i] := links[i].up & !links[i].head_full & fill(i) > 0;
    link_cycle(i, fast[i], load[i]);
    if rise[i] then
      come_up(i);
      rise_left := false;
      late_joined := true;
    endif;
  endfor;

  cycle_parity := 1 - cycle_parity;
  normalize();
  if in_range & cycle_parity = 0 & recovery < RECOVERY_BOUND & exists i: link_t do links[i].up endexists then
    recovery := recovery + 1;
  endif;
end;
end;

ruleset offset1: 0..2 * SKEW_MAX + 1; offset2: 0..2 * SKEW_MAX + 1; up0: boolean; up1: boolean; up2: boolean; silent0: boolean; start: 0..3 do
startstate "links at their skews"
var
  low: 0..2 * SKEW_MAX + 1;
  high: 0..2 * SKEW_MAX + 1;
  offset: array [link_t] of 0..2 * SKEW_MAX + 1;
  up: array [link_t] of boolean;
begin
  offset[0] := 0;
  offset[1] := offset1;
  offset[2] := offset2;
  up[0] := up0;
  up[1] := up1;
  up[2] := up2;
  low := 2 * SKEW_MAX + 1;
  high := 0;
  for i: link_t do
    links[i].silent := silent0 & i = 0;
    links[i].skew := offset[i] / 2;
    links[i].parity := offset[i] % 2;
    links[i].next_word := (WORDS + start - links[i].skew) % WORDS;
    links[i].up := false;
    links[i].distance := 0;
    links[i].inflight := 0;
    links[i].head_full := false;
    undefine links[i].head;
    undefine links[i].head_bad;
    links[i].arrived := false;
    undefine links[i].fresh;
    links[i].newest := false;
    links[i].count := 4;
    undefine links[i].tag_sum;
    links[i].last_valid := false;
    undefine links[i].last_tag;
    links[i].discarding := false;
    undefine links[i].drop_tag;
    links[i].aligned := false;
    undefine links[i].record_first;
    undefine links[i].record_clean;
    links[i].overflow := false;
    links[i].timer := 0;
    links[i].missed := 0;
    links[i].restart_used := false;
    if up[i] then
      come_up(i);
    endif;
    if offset[i] < low then
      low := offset[i];
    endif;
    if offset[i] > high then
      high := offset[i];
    endif;
  endfor;
  cycle_parity := 0;
  voter := HUNT;
  undefine target;
  undefine wait_count;
  undefine phase;
  undefine crossing;
  in_range := high - low <= 2 * SKEW_LIMIT;
  if silent0 then
    low := 2 * SKEW_MAX + 1;
    high := 0;
    for i: link_t do
      if i != 0 & offset[i] < low then
        low := offset[i];
      endif;
      if i != 0 & offset[i] > high then
        high := offset[i];
      endif;
    endfor;
    in_range := high - low <= 2 * SKEW_LIMIT;
  endif;
  rise_left := in_range;
  late_joined := false;
  settled := false;
  recovery := 0;
  normalize();
end;
end;

invariant "links align"
  recovery < RECOVERY_BOUND;

assume "links ordered by offset"
  2 * links[1].skew + links[1].parity <= 2 * links[2].skew + links[2].parity;

assume "links outside the skew range start up"
  in_range | (links[0].up & links[1].up & links[2].up);

assume "a silent link only with the other links up and no late link"
  !links[0].silent | (links[0].up & links[1].up & links[2].up & links[0].skew = 0 & links[0].parity = 0);

cover "link that came up late is aligned"
  late_joined & voter = RUN & phase = 7 & forall i: link_t do participating(i) -> links[i].aligned endforall;

cover "out-of-range link framed out"
  !in_range & voter = RUN & phase = 7 & exists i: link_t do participating(i) & !links[i].aligned endexists;

cover "overwritten word in a record"
  voter = RUN & exists i: link_t do links[i].overflow endexists;

cover "silent link left out"
  links[0].silent & voter = RUN & !participating(0);

cover "restart armed"
  exists i: link_t do links[i].restart_used endexists;
