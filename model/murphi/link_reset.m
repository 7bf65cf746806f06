const
  COUNT: 8;
  GARBAGE: 8;
  BOUND: 11;

type
  pointer_t: 0..COUNT-1;
  view_t: 0..GARBAGE;
  rx_t: enum { X_DOWN, X_CLEARED, X_RUN };
  core_t: enum { K_SETTLE, K_IGNORE, K_WAIT, K_RUN };
  rounds_t: 0..BOUND;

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
  rx_reset: boolean;
  rx_state: rx_t;
  link_down: sync_bit;
  write_pointer: sync_pointer;

  core_reset: boolean;
  core_state: core_t;
  wait_count: 0..2;
  link_down_seen: sync_bit;

  quiet: boolean;
  rounds: rounds_t;
  core_stepped: boolean;
  rx_stepped: boolean;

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

procedure reset_bit(var s: sync_bit; v: boolean);
begin
  s.view := v;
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

function running(): boolean;
begin
  return core_state = K_RUN & rx_state = X_RUN;
end;

procedure count_step(core_side: boolean);
begin
  if quiet then
    if running() then
      rounds := 0;
      core_stepped := false;
      rx_stepped := false;
    else
      if core_side then
        core_stepped := true;
      else
        rx_stepped := true;
      endif;
      if core_stepped & rx_stepped & rounds < BOUND then
        rounds := rounds + 1;
        core_stepped := false;
        rx_stepped := false;
      endif;
    endif;
  endif;
end;

ruleset start: pointer_t do
startstate "power up"
begin
  rx_reset := true;
  rx_state := X_DOWN;
  link_down.src := true;
  link_down.view := true;
  link_down.late := false;
  write_pointer.src := start;
  write_pointer.view := start;
  write_pointer.late := false;
  write_pointer.jump := false;

  core_reset := true;
  core_state := K_SETTLE;
  wait_count := 2;
  link_down_seen.src := false;
  link_down_seen.view := false;
  link_down_seen.late := false;

  quiet := false;
  undefine rounds;
  undefine core_stepped;
  undefine rx_stepped;
end;
end;

ruleset seen_slow: boolean do
rule "rx step"
  !rx_reset
==>
begin
  sample_bit(link_down_seen, seen_slow);
  switch rx_state
  case X_DOWN:
    if link_down_seen.view then
      set_pointer(write_pointer, 0);
      set_bit(link_down, false);
      rx_state := X_CLEARED;
    endif;
  -- no writes until the core has rebased, so a repeated clear is 0 to 0
  case X_CLEARED:
    if !link_down_seen.view then
      rx_state := X_RUN;
    endif;
  case X_RUN:
    assert !link_down_seen.view "rx side running saw link_down_seen";
    set_pointer(write_pointer, (write_pointer.src + 1) % COUNT);
  endswitch;
  count_step(false);
end;
end;

ruleset down_slow: boolean; pointer_slow: boolean do
rule "core step"
  !core_reset
==>
begin
  sample_bit(link_down, down_slow);
  sample_pointer(write_pointer, pointer_slow);
  switch core_state
  case K_RUN:
    assert write_pointer.view != GARBAGE "core read with a mixed write pointer";
    assert !write_pointer.jump "core participating while the write pointer jumps";
    if link_down.view then
      set_bit(link_down_seen, true);
      core_state := K_IGNORE;
    endif;
  -- the link_down synchronizer refills after a core reset
  case K_SETTLE:
    if wait_count = 1 then
      undefine wait_count;
      core_state := K_IGNORE;
    else
      wait_count := wait_count - 1;
    endif;
  case K_IGNORE:
    if link_down.view then
      set_bit(link_down_seen, true);
    else
      wait_count := 2;
      core_state := K_WAIT;
    endif;
  case K_WAIT:
    if link_down.view then
      undefine wait_count;
      set_bit(link_down_seen, true);
      core_state := K_IGNORE;
    elsif wait_count = 1 then
      assert write_pointer.view != GARBAGE & !write_pointer.jump "core rebased onto a changing write pointer";
      undefine wait_count;
      set_bit(link_down_seen, false);
      core_state := K_RUN;
    else
      wait_count := wait_count - 1;
    endif;
  endswitch;
  count_step(true);
end;
end;

rule "rx reset asserted"
  !rx_reset & !quiet
==>
begin
  rx_reset := true;
  rx_state := X_DOWN;
  set_bit(link_down, true);
  reset_bit(link_down_seen, false);
end;

rule "rx reset released"
  rx_reset
==>
begin
  rx_reset := false;
end;

rule "core reset asserted"
  !core_reset & !quiet
==>
begin
  core_reset := true;
  core_state := K_SETTLE;
  wait_count := 2;
  set_bit(link_down_seen, false);
  reset_bit(link_down, true);
end;

rule "core reset released"
  core_reset
==>
begin
  core_reset := false;
end;

rule "no more resets"
  !quiet & !core_reset & !rx_reset
==>
begin
  quiet := true;
  rounds := 0;
  core_stepped := false;
  rx_stepped := false;
end;

invariant "link comes back"
  quiet -> rounds < BOUND;

liveness "link participates again"
  quiet & core_state = K_RUN & rx_state = X_RUN;

cover "rx reset while the core rebases"
  rx_reset & core_state = K_WAIT;

cover "core reset while the rx side waits in cleared"
  core_reset & rx_state = X_CLEARED;
