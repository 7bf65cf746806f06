const
  WORDS: 4;
  RECORD_WORDS: 2;
  COUNT: 8;
  GARBAGE: 8;
  BOUND: 11;

type
  pointer_t: 0..COUNT-1;
  view_t: 0..GARBAGE;
  slot_t: 0..WORDS-1;
  word_t: enum { FREE, WRITTEN, PUBLISHED };
  core_t: enum { C_RUN, C_REQUEST, C_RELEASE };
  ro_t: enum { R_RUN, R_SEND, R_DONE, R_HOLD, R_NEED };
  steps_t: 0..BOUND;

  sync_bit: record
    src: boolean;
    view: boolean;
    late: boolean;
  end;

  sync_pointer: record
    src: pointer_t;
    view: view_t;
    late: boolean;
    jump: boolean;
  end;

var
  core_reset: boolean;
  core_state: core_t;
  write_index: pointer_t;
  record_words: 0..RECORD_WORDS;
  publish_end: pointer_t;
  flush_request: sync_bit;
  write_pointer: sync_pointer;

  ro_reset: boolean;
  ro_state: ro_t;
  ro_valid: boolean;
  ro_word: 0..RECORD_WORDS-1;
  hold_count: 0..2;
  flush_done: sync_bit;
  flush_needed: sync_bit;
  read_pointer: sync_pointer;

  buffer: array [slot_t] of word_t;
  core_cleared: boolean;
  quiet: boolean;
  rounds: steps_t;
  core_stepped: boolean;
  ro_stepped: boolean;

-- two-flop synchronizers, seen after 1 or 2 steps of the receiving side
procedure set_bit(var s: sync_bit; v: boolean);
begin
  s.src := v;
  if s.view = s.src then
    s.late := false;
  endif;
end;

procedure sample_bit(var s: sync_bit; slow: boolean);
begin
  if s.view != s.src then
    if s.late | !slow then
      s.view := s.src;
      s.late := false;
    else
      s.late := true;
    endif;
  endif;
end;

procedure reset_bit(var s: sync_bit);
begin
  s.view := false;
  s.late := false;
end;

-- a change of more than one Gray count is sampled as a mixed code
procedure set_pointer(var s: sync_pointer; v: pointer_t);
begin
  if v != s.src then
    if v != (s.src + 1) % COUNT then
      s.jump := true;
    endif;
    s.src := v;
  endif;
end;

procedure sample_pointer(var s: sync_pointer; slow: boolean);
begin
  if s.view != s.src | s.jump then
    if s.late | !slow then
      s.view := s.src;
      s.late := false;
      s.jump := false;
    else
      s.late := true;
      if s.jump then
        s.view := GARBAGE;
      endif;
    endif;
  endif;
end;

function fill(w: view_t; r: view_t): pointer_t;
begin
  return (w + COUNT - r) % COUNT;
end;

function running(): boolean;
begin
  return core_state = C_RUN & (ro_state = R_RUN | ro_state = R_SEND);
end;

-- a round ends when both sides have stepped since the last round
procedure count_step(core_side: boolean);
begin
  if quiet then
    if running() then
      rounds := 0;
      core_stepped := false;
      ro_stepped := false;
    else
      if core_side then
        core_stepped := true;
      else
        ro_stepped := true;
      endif;
      if core_stepped & ro_stepped & rounds < BOUND then
        rounds := rounds + 1;
        core_stepped := false;
        ro_stepped := false;
      endif;
    endif;
  endif;
end;

-- the published pointer moves one count per cycle up to the last record end
procedure core_publish();
begin
  if write_pointer.src != publish_end then
    buffer[write_pointer.src % WORDS] := PUBLISHED;
    set_pointer(write_pointer, (write_pointer.src + 1) % COUNT);
  endif;
end;

procedure core_write();
var slot: slot_t;
begin
  assert read_pointer.view != GARBAGE "core used a mixed read pointer";
  if fill(write_index, read_pointer.view) < WORDS then
    slot := write_index % WORDS;
    assert buffer[slot] != PUBLISHED "core overwrote an unread published word";
    buffer[slot] := WRITTEN;
    write_index := (write_index + 1) % COUNT;
    record_words := record_words + 1;
    if record_words = RECORD_WORDS then
      publish_end := write_index;
      record_words := 0;
    endif;
  endif;
end;

procedure drop_unpublished();
begin
  publish_end := write_pointer.src;
  for i: slot_t do
    if buffer[i] = WRITTEN then
      buffer[i] := FREE;
    endif;
  endfor;
  record_words := 0;
end;

procedure ro_read();
begin
  assert buffer[read_pointer.src % WORDS] = PUBLISHED "ro read a word not published in this epoch";
  ro_valid := true;
end;

procedure ro_flush();
begin
  set_pointer(read_pointer, 0);
  for i: slot_t do
    buffer[i] := FREE;
  endfor;
  set_bit(flush_done, true);
  set_bit(flush_needed, false);
  core_cleared := false;
  ro_state := R_DONE;
  undefine ro_word;
end;

startstate "power up"
begin
  core_reset := true;
  core_state := C_REQUEST;
  write_index := 0;
  record_words := 0;
  publish_end := 0;
  flush_request.src := true;
  flush_request.view := false;
  flush_request.late := false;
  write_pointer.src := 0;
  write_pointer.view := 0;
  write_pointer.late := false;
  write_pointer.jump := false;

  ro_reset := true;
  ro_state := R_NEED;
  ro_valid := false;
  undefine ro_word;
  undefine hold_count;
  flush_done.src := false;
  flush_done.view := false;
  flush_done.late := false;
  flush_needed.src := true;
  flush_needed.view := false;
  flush_needed.late := false;
  read_pointer.src := 0;
  read_pointer.view := 0;
  read_pointer.late := false;
  read_pointer.jump := false;

  for i: slot_t do
    buffer[i] := FREE;
  endfor;
  core_cleared := false;
  quiet := false;
  undefine rounds;
  undefine core_stepped;
  undefine ro_stepped;
end;

ruleset done_slow: boolean; needed_slow: boolean; pointer_slow: boolean; data: boolean do
rule "core step"
  !core_reset
==>
begin
  sample_bit(flush_done, done_slow);
  sample_bit(flush_needed, needed_slow);
  sample_pointer(read_pointer, pointer_slow);

  switch core_state
  case C_RUN:
    assert !flush_done.view "core running saw flush_done";
    if flush_needed.view then
      drop_unpublished();
      set_bit(flush_request, true);
      core_state := C_REQUEST;
    else
      core_publish();
      if data then
        core_write();
      endif;
    endif;
  case C_REQUEST:
    if flush_done.view then
      write_index := 0;
      record_words := 0;
      publish_end := 0;
      set_pointer(write_pointer, 0);
      core_cleared := true;
      set_bit(flush_request, false);
      core_state := C_RELEASE;
    endif;
  case C_RELEASE:
    if !flush_done.view then
      assert write_pointer.src = 0 & read_pointer.src = 0 & read_pointer.view = 0
        "pointers not cleared when the core resumes";
      core_state := C_RUN;
    endif;
  endswitch;
  count_step(true);
end;
end;

ruleset request_slow: boolean; pointer_slow: boolean; ready: boolean do
rule "ro step"
  !ro_reset & (ready | !quiet)
==>
begin
  sample_bit(flush_request, request_slow);
  sample_pointer(write_pointer, pointer_slow);

  switch ro_state
  case R_RUN:
    if flush_request.view then
      ro_flush();
    else
      assert write_pointer.view != GARBAGE "ro used a mixed write pointer";
      if fill(write_pointer.view, read_pointer.src) >= RECORD_WORDS then
        ro_word := 0;
        ro_read();
        ro_state := R_SEND;
      endif;
    endif;
  case R_SEND:
    if ready then
      buffer[read_pointer.src % WORDS] := FREE;
      set_pointer(read_pointer, (read_pointer.src + 1) % COUNT);
      ro_valid := false;
      if ro_word = RECORD_WORDS - 1 then
        if flush_request.view then
          ro_flush();
        else
          ro_state := R_RUN;
          undefine ro_word;
        endif;
      else
        ro_word := ro_word + 1;
        ro_read();
      endif;
    endif;
  case R_DONE:
    if !flush_request.view then
      set_bit(flush_done, false);
      hold_count := 2;
      ro_state := R_HOLD;
    endif;
  case R_HOLD:
    -- a core reset in the resume wait restarts the flush
    if flush_request.view then
      ro_flush();
    elsif hold_count = 1 then
      assert read_pointer.src = 0 & core_cleared & !write_pointer.jump & write_pointer.view != GARBAGE
        "pointers not cleared when the ro side resumes";
      undefine hold_count;
      ro_state := R_RUN;
    else
      hold_count := hold_count - 1;
    endif;
  case R_NEED:
    if flush_request.view then
      ro_flush();
    endif;
  endswitch;
  count_step(false);
end;
end;

rule "core reset asserted"
  !core_reset & !quiet
==>
begin
  core_reset := true;
  drop_unpublished();
  set_bit(flush_request, true);
  core_state := C_REQUEST;
  reset_bit(flush_done);
  reset_bit(flush_needed);
end;

rule "core reset released"
  core_reset
==>
begin
  core_reset := false;
end;

rule "ro reset asserted"
  !ro_reset & !quiet
==>
begin
  ro_reset := true;
  ro_state := R_NEED;
  ro_valid := false;
  undefine ro_word;
  undefine hold_count;
  set_bit(flush_done, false);
  set_bit(flush_needed, true);
  reset_bit(flush_request);
end;

rule "ro reset released"
  ro_reset
==>
begin
  ro_reset := false;
end;

rule "no more resets"
  !quiet & !core_reset & !ro_reset
==>
begin
  quiet := true;
  rounds := 0;
  core_stepped := false;
  ro_stepped := false;
end;

invariant "offered word is published"
  ro_valid -> buffer[read_pointer.src % WORDS] = PUBLISHED;

invariant "started record finished"
  ro_state = R_SEND -> ro_valid;

invariant "handshake completes"
  quiet -> rounds < BOUND;

liveness "both sides run again"
  quiet & core_state = C_RUN & (ro_state = R_RUN | ro_state = R_SEND);

cover "word transferred after a core reset during a record"
  ro_state = R_SEND & core_reset;

cover "ro reset during the core's release wait"
  core_state = C_RELEASE & ro_reset;
