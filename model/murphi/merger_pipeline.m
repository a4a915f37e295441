-- merger bitmap pipeline, cycle by cycle, for one bitmap macro and one channel

const
  WINDOW_WORDS: 2;
  WORD_BITS: 2;
  COPIES: 4;
  MAX_WAIT: 4;

  -- seeded faults and rejected rules for the fault runs, 0 in the design
  --   1: no write-back compare, a read takes the SRAM word
  --   2: the write-back compare is made when the read is issued, not when its data returns
  --   3: a valid flop set in a data cycle wins over a window clear in the same cycle
  --   4: the write-back register writes only in a cycle without a read request
  --   5: a write-back hit bypasses the valid flop
  --   6: requests are granted in fixed order instead of oldest first
  FAULT: 0;

type
  word_t: 1..3;
  base_t: 0..2;
  bit_t: 0..WORD_BITS-1;
  slot_t: 0..WINDOW_WORDS-1;
  engine_t: enum { fiber, radio, rebuilt };
  phase_t: enum { idle, check_wait, check_read, forwarding, set_wait, set_read };
  place_t: enum { unstarted, inside, above, below };
  data_t: array [bit_t] of boolean;

  number_t: record
    word: word_t;
    bit: bit_t;
  end;

  engine_r: record
    phase: phase_t;
    number: number_t;
    wait: 0..MAX_WAIT;
  end;

  read_r: record
    busy: boolean;
    engine: engine_t;
    slot: slot_t;
    place: place_t;
    early_hit: boolean;
    early_data: data_t;
  end;

  write_back_r: record
    full: boolean;
    slot: slot_t;
    data: data_t;
  end;

var
  -- window state and valid flops
  started: boolean;
  base: base_t;
  valid: array [slot_t] of boolean;

  -- single-port SRAM, its write-back register and the read in flight
  memory: array [slot_t] of data_t;
  write_back: write_back_r;
  read: read_r;

  -- copy engines, in header priority order
  engines: array [engine_t] of engine_r;
  issued: 0..COPIES;

  -- reference: numbers whose copy ended good
  delivered: array [word_t] of array [bit_t] of boolean;

function slot_of(w: word_t): slot_t;
begin
  return w % WINDOW_WORDS;
end;

function place(n: number_t): place_t;
begin
  if !started then
    return unstarted;
  endif;
  if n.word < base then
    return below;
  endif;
  if n.word - base < WINDOW_WORDS then
    return inside;
  endif;
  return above;
end;

function effective(w: word_t; b: bit_t): boolean;
var
  s: slot_t;
begin
  s := slot_of(w);
  if !valid[s] then
    return false;
  endif;
  if write_back.full then
    if write_back.slot = s then
      return write_back.data[b];
    endif;
  endif;
  return memory[s][b];
end;

-- the highest word whose set has moved the window
function top_word(): word_t;
var
  top: word_t;
begin
  top := 1;
  for w: word_t do
    for b: bit_t do
      if delivered[w][b] & w > top then
        top := w;
      endif;
    endfor;
  endfor;
  if read.busy then
    if engines[read.engine].phase = set_read & (read.place = unstarted | read.place = above) then
      if engines[read.engine].number.word > top then
        top := engines[read.engine].number.word;
      endif;
    endif;
  endif;
  return top;
end;

function mover_in_flight(): boolean;
begin
  if read.busy then
    return engines[read.engine].phase = set_read & (read.place = unstarted | read.place = above);
  endif;
  return false;
end;

-- stimulus choices are numbered engine by engine
function engine_of(choice: 0..17; per_engine: 2..6): engine_t;
begin
  switch choice / per_engine
    case 0:
      return fiber;
    case 1:
      return radio;
    else
      return rebuilt;
  endswitch;
end;

-- a good copy that is refused must be a repeat or late
procedure check_refusal(n: number_t; where: place_t);
begin
  if !delivered[n.word][n.bit] & where != below then
    error "a copy is refused that is neither a repeat nor late";
  endif;
end;

ruleset m0: boolean; m1: boolean; m2: boolean; m3: boolean do
startstate "reset"
  started := false;
  undefine base;
  for s: slot_t do
    valid[s] := false;
  endfor;

  -- the SRAM keeps any old contents through a reset
  memory[0][0] := m0;
  memory[0][1] := m1;
  memory[1][0] := m2;
  memory[1][1] := m3;

  undefine write_back;
  write_back.full := false;
  undefine read;
  read.busy := false;
  undefine engines;
  for e: engine_t do
    engines[e].phase := idle;
  endfor;
  issued := 0;
  for w: word_t do
    for b: bit_t do
      delivered[w][b] := false;
    endfor;
  endfor;
endstartstate;
endruleset;

-- one core cycle: a header (engine, word, bit) may arrive at an idle engine, and a forwarded copy may end
-- good or bad
ruleset arrive: 0..18; finish: 0..6 do
rule "cycle"
  (arrive != 0 -> issued < COPIES & engines[engine_of(arrive - 1, 6)].phase = idle)
  & (finish != 0 -> engines[engine_of(finish - 1, 2)].phase = forwarding)
==>
var
  e: engine_t;
  n: number_t;
  s: slot_t;
  merged: data_t;
  masked: data_t;
  refused: boolean;
  load: boolean;
  load_slot: slot_t;
  load_data: data_t;
  set_valid: boolean;
  passed: array [slot_t] of boolean;
  port_busy: boolean;
  granted: boolean;
  choice: engine_t;
  where: place_t;
  new_base: base_t;
  pending: boolean;
begin
  load := false;
  set_valid := false;
  for k: slot_t do
    passed[k] := false;
  endfor;

  -- data cycle: the SRAM word read last cycle, merged with the write-back register
  if read.busy then
    e := read.engine;
    n := engines[e].number;
    s := read.slot;
    merged := memory[s];
    if FAULT = 2 then
      if read.early_hit then
        merged := read.early_data;
      endif;
    elsif FAULT != 1 then
      if write_back.full then
        if write_back.slot = s then
          merged := write_back.data;
          cover "a read merges the set in the write-back register" true;
          cover "a set merges the set of the other number of its word"
            engines[e].phase = set_read & read.place = inside & !write_back.data[n.bit];
        endif;
      endif;
    endif;
    for b: bit_t do
      masked[b] := valid[s] & merged[b];
    endfor;
    if FAULT = 5 then
      if write_back.full then
        if write_back.slot = s then
          masked := write_back.data;
        endif;
      endif;
    endif;

    refused := read.place = below | (read.place = inside & masked[n.bit]);
    if engines[e].phase = check_read then
      if refused then
        check_refusal(n, read.place);
        cover "a header is dropped as a repeat" delivered[n.word][n.bit];
        engines[e].phase := idle;
        undefine engines[e].number;
        undefine engines[e].wait;
      else
        engines[e].phase := forwarding;
      endif;
    else
      if refused then
        check_refusal(n, read.place);
        cover "a second good copy ends with dec_error" delivered[n.word][n.bit];
      else
        if delivered[n.word][n.bit] then
          error "a second good copy ends good";
        endif;
        delivered[n.word][n.bit] := true;
        load := true;
        load_slot := s;
        load_data := masked;
        load_data[n.bit] := true;
        set_valid := true;
      endif;
      engines[e].phase := idle;
      undefine engines[e].number;
      undefine engines[e].wait;
    endif;
  endif;

  -- requests that want the port this cycle
  pending := exists k: engine_t do
    engines[k].phase = set_wait | engines[k].phase = check_wait
  endexists;

  -- the write-back register writes in the cycle after it is loaded
  port_busy := false;
  if write_back.full & (FAULT != 4 | !pending) then
    memory[write_back.slot] := write_back.data;
    port_busy := true;
  endif;

  -- issue: a set before a header, the oldest request first, ties to fiber, radio, rebuilt
  granted := false;
  if !port_busy then
    for k: engine_t do
      if engines[k].phase = set_wait then
        if !granted then
          granted := true;
          choice := k;
        elsif FAULT != 6 & engines[k].wait > engines[choice].wait then
          choice := k;
        endif;
      endif;
    endfor;
    for k: engine_t do
      if !granted & engines[k].phase = check_wait then
        granted := true;
        choice := k;
      endif;
    endfor;
    if granted then
      for k: engine_t do
        if engines[choice].phase = check_wait & engines[k].phase = check_wait then
          if FAULT != 6 & engines[k].wait > engines[choice].wait then
            choice := k;
          endif;
        endif;
      endfor;
    endif;
  endif;

  undefine read;
  read.busy := false;
  if granted then
    n := engines[choice].number;
    where := place(n);
    s := slot_of(n.word);

    -- a set above the window moves it and clears the passed words at once
    if engines[choice].phase = set_wait & (where = unstarted | where = above) then
      new_base := n.word - (WINDOW_WORDS - 1);
      if where = unstarted then
        for k: slot_t do
          passed[k] := true;
        endfor;
      elsif n.word - base >= 2 * WINDOW_WORDS - 1 then
        for k: slot_t do
          passed[k] := true;
        endfor;
      else
        for w := base to new_base - 1 do
          passed[w % WINDOW_WORDS] := true;
        endfor;
      endif;
      if set_valid then
        cover "a window move clears the word of a set in its data cycle" passed[load_slot];
      endif;
      cover "a window move clears a word that holds an earlier number"
        exists w: word_t do exists b: bit_t do
          delivered[w][b] & slot_of(w) = s & w != n.word
        endexists endexists;
      started := true;
      base := new_base;
    endif;

    read.busy := true;
    read.engine := choice;
    read.slot := s;
    read.place := where;
    if FAULT = 2 then
      read.early_hit := write_back.full & write_back.slot = s;
      if read.early_hit then
        read.early_data := write_back.data;
      endif;
    endif;
    if engines[choice].phase = set_wait then
      engines[choice].phase := set_read;
    else
      engines[choice].phase := check_read;
    endif;
    undefine engines[choice].wait;
  endif;

  -- requests left waiting
  for k: engine_t do
    if engines[k].phase = set_wait | engines[k].phase = check_wait then
      if engines[k].wait = MAX_WAIT then
        error "a request waits for the bitmap port too long";
      endif;
      engines[k].wait := engines[k].wait + 1;
    endif;
  endfor;

  -- valid flops
  for k: slot_t do
    if FAULT = 3 then
      if passed[k] then
        valid[k] := false;
      endif;
      if set_valid & load_slot = k then
        valid[k] := true;
      endif;
    else
      if set_valid & load_slot = k then
        valid[k] := true;
      endif;
      if passed[k] then
        valid[k] := false;
      endif;
    endif;
  endfor;

  -- write-back register
  if load then
    write_back.full := true;
    write_back.slot := load_slot;
    write_back.data := load_data;
  elsif port_busy then
    undefine write_back;
    write_back.full := false;
  endif;

  -- stimulus for the next cycle
  if arrive != 0 then
    e := engine_of(arrive - 1, 6);
    engines[e].phase := check_wait;
    engines[e].number.word := (arrive - 1) % 6 / 2 + 1;
    engines[e].number.bit := (arrive - 1) % 2;
    engines[e].wait := 0;
    issued := issued + 1;
  endif;
  if finish != 0 then
    e := engine_of(finish - 1, 2);
    if (finish - 1) % 2 = 0 then
      engines[e].phase := set_wait;
      engines[e].wait := 0;
    else
      engines[e].phase := idle;
      undefine engines[e].number;
    endif;
  endif;
endrule;
endruleset;

-- properties
invariant "no set is lost and no bit is set without a good end"
  started ->
    forall w: word_t do forall b: bit_t do
      (w >= base & w - base < WINDOW_WORDS) -> effective(w, b) = delivered[w][b]
    endforall endforall;

invariant "the window follows the good ends"
  started = (mover_in_flight() | exists w: word_t do exists b: bit_t do delivered[w][b] endexists endexists)
  & (started -> base + WINDOW_WORDS - 1 = top_word());
