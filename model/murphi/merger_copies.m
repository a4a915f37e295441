-- copies of one channel's packets against its window

const
  WINDOW_WORDS: 2;
  WORD_BITS: 2;
  PACKETS: 3;

  -- seeded faults for the fault runs, 0 in the design
  --   1: a bad copy's end sets its bit and moves the window
  --   2: the header check moves the window and sets the bit
  --   3: a radio copy ends before its slot's end brings the CRC result
  --   4: the radio engine takes a slot end only while it forwards the copy
  FAULT: 0;

type
  word_t: 0..7;
  span_t: -1..7;
  bit_t: 0..WORD_BITS-1;
  slot_t: 0..WINDOW_WORDS-1;
  packet_t: 1..PACKETS;
  source_t: enum { radio, fiber, rebuilt };

  number_t: record
    word: word_t;
    bit: bit_t;
  end;

  variant_t: enum { lost, good, bad, renumbered };
  phase_t: enum { absent, queued, checking, forwarding, setting, finished };

  copy_t: record
    variant: variant_t;
    phase: phase_t;
    header: number_t;
    ended: boolean;
  end;

  place_t: enum { unstarted, inside, above, below };
  kind_t: enum { check, set, forward, drop, first, repeat };

  message_t: record
    kind: kind_t;
    packet: packet_t;
    number: number_t;
  end;

var
  -- window and bitmap
  started: boolean;
  base: span_t;
  valid: array [slot_t] of boolean;
  bitmap: array [slot_t] of array [bit_t] of boolean;

  -- copy engines and their messages to the window
  copies: array [packet_t] of array [source_t] of copy_t;
  request: array [source_t] of message_t;
  slot_end: array [packet_t] of boolean;
  response: array [source_t] of message_t;

  -- reference: the source whose good copy set each number, and the egress
  owner: array [word_t] of array [bit_t] of source_t;
  delivered: array [word_t] of array [bit_t] of boolean;
  open: array [source_t] of packet_t;
  last_end: array [source_t] of 0..PACKETS;

-- packets 1 and 2 share word 2, and packet 3 lies a window above them
function packet_number(p: packet_t): number_t;
var
  n: number_t;
begin
  switch p
    case 1:
      n.word := 2;
      n.bit := 0;
    case 2:
      n.word := 2;
      n.bit := 1;
    else
      n.word := 4;
      n.bit := 0;
  endswitch;
  return n;
end;

-- wrong numbers of a renumbered copy: the other number of its word, far above, far below
function wrong_number(p: packet_t; choice: 0..1): number_t;
var
  n: number_t;
begin
  n := packet_number(p);
  if p = 1 then
    n.bit := 1 - n.bit;
  elsif choice = 0 then
    n.word := 7;
    n.bit := 1;
  else
    n.word := 0;
    n.bit := 0;
  endif;
  return n;
end;

function slot_of(w: span_t): slot_t;
begin
  return (w + WINDOW_WORDS) % WINDOW_WORDS;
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

function bit_read(n: number_t): boolean;
begin
  return place(n) = inside & valid[slot_of(n.word)] & bitmap[slot_of(n.word)][n.bit];
end;

function good_copy(s: source_t; p: packet_t): boolean;
begin
  return s = rebuilt | copies[p][s].variant = good;
end;

function quiescent(): boolean;
begin
  return forall p: packet_t do forall s: source_t do
    copies[p][s].phase = absent | copies[p][s].phase = finished
  endforall endforall;
end;

function copies_in_flight(): boolean;
begin
  return exists p: packet_t do exists s: source_t do
    copies[p][s].phase = forwarding | copies[p][s].phase = setting
  endexists endexists;
end;

function delivered_or_late(p: packet_t): boolean;
var
  n: number_t;
begin
  n := packet_number(p);
  return delivered[n.word][n.bit] | place(n) = below;
end;

procedure move_window(n: number_t);
var
  new_base: span_t;
begin
  new_base := n.word - (WINDOW_WORDS - 1);
  if !started | n.word - base >= 2 * WINDOW_WORDS - 1 then
    for s: slot_t do
      valid[s] := false;
    endfor;
  else
    for w := base to new_base - 1 do
      valid[slot_of(w)] := false;
    endfor;
  endif;
  cover "the window moves while copies are in flight" started & copies_in_flight();
  started := true;
  base := new_base;
end;

procedure set_bit(n: number_t);
var
  s: slot_t;
begin
  s := slot_of(n.word);
  if !valid[s] then
    for b: bit_t do
      bitmap[s][b] := false;
    endfor;
    valid[s] := true;
  endif;
  bitmap[s][n.bit] := true;
end;

procedure send_request(s: source_t; k: kind_t; p: packet_t);
begin
  if !isundefined(request[s].kind) then
    error "a source sends a request with one outstanding";
  endif;
  request[s].kind := k;
  request[s].packet := p;
  request[s].number := copies[p][s].header;
end;

procedure send_response(s: source_t; k: kind_t; p: packet_t);
begin
  if !isundefined(response[s].kind) then
    error "a response is sent with one outstanding";
  endif;
  response[s].kind := k;
  response[s].packet := p;
end;

-- egress
procedure egress_start(s: source_t; p: packet_t);
begin
  if !isundefined(open[s]) then
    error "a copy starts before the previous copy of its source has ended";
  endif;
  open[s] := p;
end;

procedure egress_end(s: source_t; p: packet_t; error_flag: boolean);
var
  n: number_t;
begin
  if isundefined(open[s]) then
    error "a copy ends without a start";
  endif;
  if open[s] != p then
    error "a copy ends inside another copy of its source";
  endif;
  if p <= last_end[s] then
    error "copies of one source end out of order";
  endif;
  undefine open[s];
  last_end[s] := p;

  if !error_flag then
    n := copies[p][s].header;
    if !good_copy(s, p) then
      error "a bad copy ends good";
    endif;
    if n != packet_number(p) then
      error "a copy ends good under another packet's number";
    endif;
    if delivered[n.word][n.bit] then
      error "a second copy of a number ends good";
    endif;
    if isundefined(owner[n.word][n.bit]) then
      error "a copy ends good that did not set its bit";
    endif;
    if owner[n.word][n.bit] != s then
      error "a copy ends good that was not the first to set its bit";
    endif;
    cover "a good end reaches the egress after a good end a window above it"
      exists w: word_t do exists b: bit_t do delivered[w][b] & w - n.word >= WINDOW_WORDS endexists endexists;
    delivered[n.word][n.bit] := true;
  endif;
end;

-- a good copy that is refused must be a repeat or late
procedure check_refusal(s: source_t; p: packet_t);
var
  n: number_t;
begin
  n := copies[p][s].header;
  if good_copy(s, p) & isundefined(owner[n.word][n.bit]) & place(n) != below then
    error "a good copy is refused that is neither a repeat nor late";
  endif;
end;

procedure init_packet(p: packet_t; radio_choice: 0..4; fiber_choice: 0..2);
begin
  undefine copies[p];
  alias c: copies[p][radio] do
    switch radio_choice
      case 0:
        c.variant := lost;
      case 1:
        c.variant := good;
      case 2:
        c.variant := bad;
      else
        c.variant := renumbered;
    endswitch;
    if c.variant = lost then
      c.phase := absent;
    else
      c.phase := queued;
      c.ended := false;
      if c.variant = renumbered then
        c.header := wrong_number(p, radio_choice - 3);
      else
        c.header := packet_number(p);
      endif;
    endif;
  endalias;

  alias c: copies[p][fiber] do
    switch fiber_choice
      case 0:
        c.variant := lost;
      case 1:
        c.variant := good;
      else
        c.variant := bad;
    endswitch;
    if c.variant = lost then
      c.phase := absent;
    else
      c.phase := queued;
      c.header := packet_number(p);
    endif;
  endalias;

  -- a slot that was not received good is rebuilt
  alias c: copies[p][rebuilt] do
    if copies[p][radio].variant = good then
      c.variant := lost;
      c.phase := absent;
    else
      c.variant := good;
      c.phase := queued;
      c.header := packet_number(p);
    endif;
  endalias;
end;

-- every mix of copies, except that packet 1 has one wrong number and packet 3 no bad copy
ruleset r1: 0..3; r2: 0..4; r3: 0..1; f1: 0..2; f2: 0..2; f3: 0..1 do
startstate "copies"
  started := false;
  undefine base;
  for s: slot_t do
    valid[s] := false;
    for b: bit_t do
      bitmap[s][b] := true;
    endfor;
  endfor;
  undefine request;
  undefine response;
  for p: packet_t do
    slot_end[p] := false;
  endfor;
  undefine owner;
  undefine open;
  for w: word_t do
    for b: bit_t do
      delivered[w][b] := false;
    endfor;
  endfor;
  for s: source_t do
    last_end[s] := 0;
  endfor;
  init_packet(1, r1, f1);
  init_packet(2, r2, f2);
  init_packet(3, r3, f3);
endstartstate;
endruleset;

-- slot end from the ingress to the radio engine
ruleset p: packet_t do
  rule "radio slot ends"
    copies[p][radio].phase != absent & copies[p][radio].phase != queued
    & !copies[p][radio].ended & !slot_end[p]
  ==>
  begin
    slot_end[p] := true;
  endrule;

  rule "radio engine receives slot end"
    slot_end[p]
  ==>
  begin
    switch copies[p][radio].phase
      case forwarding:
      case checking, finished:
        if FAULT = 4 then
          error "a slot end reaches a radio copy that is not forwarding";
        endif;
      else
        error "a slot end reaches a radio copy that has not started or is ending";
    endswitch;
    copies[p][radio].ended := true;
    slot_end[p] := false;
  endrule;
endruleset;

-- each source takes its copies one at a time in packet order, a radio copy once its slot is stored
ruleset s: source_t; p: packet_t do
  rule "engine takes copy"
    copies[p][s].phase = queued
    & (s = rebuilt -> copies[p][radio].phase = absent | copies[p][radio].ended)
    & forall q: packet_t do
        q < p -> copies[q][s].phase = absent | (copies[q][s].phase = finished & (s = radio -> copies[q][s].ended))
      endforall
  ==>
  begin
    copies[p][s].phase := checking;
    send_request(s, check, p);
  endrule;

  rule "copy ends"
    copies[p][s].phase = forwarding
    & (s = radio & FAULT != 3 -> copies[p][s].ended)
  ==>
  begin
    if good_copy(s, p) | FAULT = 1 | (FAULT = 3 & s = radio & !copies[p][s].ended) then
      copies[p][s].phase := setting;
      send_request(s, set, p);
    else
      egress_end(s, p, true);
      copies[p][s].phase := finished;
    endif;
  endrule;
endruleset;

-- window and bitmap, one request at a time
ruleset s: source_t do
  rule "window serves request"
    !isundefined(request[s].kind)
  ==>
  var
    n: number_t;
    p: packet_t;
    where: place_t;
  begin
    n := request[s].number;
    p := request[s].packet;
    where := place(n);
    switch request[s].kind
      case check:
        if where = below | bit_read(n) then
          send_response(s, drop, p);
        else
          if FAULT = 2 then
            if where != inside then
              move_window(n);
            endif;
            set_bit(n);
          endif;
          send_response(s, forward, p);
        endif;
      case set:
        if where = below | bit_read(n) then
          send_response(s, repeat, p);
        else
          if where != inside then
            move_window(n);
          endif;
          for w: word_t do
            for b: bit_t do
              if !isundefined(owner[w][b]) & w - n.word >= WINDOW_WORDS then
                error "a copy below the window is set";
              endif;
            endfor;
          endfor;
          set_bit(n);
          if good_copy(s, p) & n = packet_number(p) then
            owner[n.word][n.bit] := s;
          endif;
          send_response(s, first, p);
        endif;
      else
        error "the window receives a response";
    endswitch;
    undefine request[s];
  endrule;

  rule "engine receives response"
    !isundefined(response[s].kind)
  ==>
  var
    p: packet_t;
    n: number_t;
  begin
    p := response[s].packet;
    n := copies[p][s].header;
    switch response[s].kind
      case forward:
        if copies[p][s].phase != checking then
          error "a header result reaches a copy that is not checking";
        endif;
        cover "a renumbered bad copy is forwarded" copies[p][s].variant = renumbered;
        copies[p][s].phase := forwarding;
        egress_start(s, p);
      case drop:
        if copies[p][s].phase != checking then
          error "a header result reaches a copy that is not checking";
        endif;
        check_refusal(s, p);
        cover "a good copy is dropped at the header as a repeat"
          good_copy(s, p) & !isundefined(owner[n.word][n.bit]);
        cover "a good copy is dropped at the header as late"
          good_copy(s, p) & isundefined(owner[n.word][n.bit]);
        copies[p][s].phase := finished;
      case first:
        if copies[p][s].phase != setting then
          error "a set result reaches a copy that is not ending";
        endif;
        egress_end(s, p, false);
        copies[p][s].phase := finished;
      case repeat:
        if copies[p][s].phase != setting then
          error "a set result reaches a copy that is not ending";
        endif;
        check_refusal(s, p);
        cover "a second good copy ends with dec_error"
          good_copy(s, p) & !isundefined(owner[n.word][n.bit]);
        cover "a good copy ends with dec_error as late"
          good_copy(s, p) & isundefined(owner[n.word][n.bit]);
        egress_end(s, p, true);
        copies[p][s].phase := finished;
      else
        error "an engine receives a request";
    endswitch;
    undefine response[s];
  endrule;
endruleset;

rule "all copies finished"
  quiescent()
==>
begin
  started := started;
endrule;

-- properties
invariant "the window is set by good copies alone"
  started = (exists w: word_t do exists b: bit_t do !isundefined(owner[w][b]) endexists endexists)
  & (started ->
      base + WINDOW_WORDS - 1 <= 7
      & (exists b: bit_t do !isundefined(owner[base + WINDOW_WORDS - 1][b]) endexists)
      & forall w: word_t do forall b: bit_t do
          w > base + WINDOW_WORDS - 1 -> isundefined(owner[w][b])
        endforall endforall);

invariant "every bit in the window belongs to the good copy that set it"
  started ->
    forall w: word_t do forall b: bit_t do
      (w >= base & w - base < WINDOW_WORDS) ->
        ((valid[slot_of(w)] & bitmap[slot_of(w)][b]) = !isundefined(owner[w][b]))
    endforall endforall;

invariant "every packet ends good exactly once unless late"
  quiescent() ->
    forall p: packet_t do delivered_or_late(p) endforall;

liveness "every copy finishes"
  quiescent();
