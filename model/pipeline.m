-- SIZES
const
  WORDS: 2;
  LINES: 1;
  ENTRIES: 2;
  INPUTS: 2;
  LOOKUPS: 1;
  OUTBOUND: 3;
  STORES: 3;
  REQUESTS: 3;
  SNOOPS: 2;
  PHASES: 1;
  RETIRES: 1;

  -- 0 runs the pipeline with the corrections of the models document. 1 to 3
  -- each put back one fault that the document lists.
  FAULT: 0;

  WRITE_RACES: true;

type
  word_t: 0..WORDS-1;
  line_t: 0..LINES-1;
  entry_t: 0..ENTRIES-1;
  value_t: 0..STORES;
  word_state_t: enum { INVALID, VALID, REGISTERED };
  op_t: enum { LOAD, STORE, PARTIAL, LINE_STORE, FILL, FWD_READ, REVOKE, SWEEP, RETIRE };
  kind_t: enum { READ, REGISTER, WRITEBACK };
  mask_t: array [word_t] of boolean;
  data_t: array [word_t] of value_t;
  row_t: array [word_t] of word_state_t;

  -- core request in the input queue, or snoop in the lookup queue
  request_t: record
    op: op_t;
    line: line_t;
    word: word_t;
    mask: mask_t;
    value: value_t;
    expect: value_t;
  end;

  -- access in the SRAM stage or in the read register
  access_t: record
    valid: boolean;
    write: boolean;
    op: op_t;
    line: line_t;
    word: word_t;
    mask: mask_t;
    value: value_t;
    expect: value_t;
    entry: entry_t;
    may_miss: boolean;
    state: row_t;
    data: data_t;
  end;

  buffer_status_t: enum { FREE, SEND_READ, AWAIT_DATA, FILLED, WRITING, SEND_WB, AWAIT_WB_ACK };

  buffer_t: record
    status: buffer_status_t;
    line: line_t;
    mask: mask_t;
    phase: boolean;
    data: data_t;
    op: op_t;
    word: word_t;
    value: value_t;
    expect: value_t;
  end;

  message_t: record
    kind: kind_t;
    line: line_t;
    mask: mask_t;
    data: data_t;
    entry: entry_t;
  end;

  mode_t: enum { RUNNING, DRAINING, SWEEPING, AWAIT_ACKS, RETIRING };

var
  -- BANK ARRAYS
  state: array [line_t] of row_t;
  data: array [line_t] of data_t;
  full: array [line_t] of boolean;

  -- BANK PIPELINE
  inputs: array [0..INPUTS-1] of request_t;
  input_count: 0..INPUTS;
  lookups: array [0..LOOKUPS-1] of request_t;
  lookup_count: 0..LOOKUPS;
  sram: access_t;
  readout: access_t;
  buffer: array [entry_t] of buffer_t;
  outbound: array [0..OUTBOUND-1] of message_t;
  outbound_count: 0..OUTBOUND;
  mode: mode_t;
  cursor: 0..LINES;

  -- L2 AND OTHER CLUSTER
  owner: array [line_t] of array [word_t] of boolean;
  memory: array [line_t] of data_t;
  snooped: array [0..LOOKUPS+1] of request_t;
  snooped_count: 0..LOOKUPS+2;

  -- REFERENCE
  latest: array [line_t] of data_t;
  raced: array [line_t] of array [word_t] of boolean;
  writers: array [line_t] of array [word_t] of enum { NONE, CORES, REMOTE, BOTH };
  values: 0..STORES;
  requests: 0..REQUESTS;
  snoops: 0..SNOOPS;
  phases: 0..PHASES;
  retires: 0..RETIRES;

-- HELPERS
function no_words(): mask_t;
var m: mask_t;
begin
  for w: word_t do
    m[w] := false;
  endfor;
  return m;
end;

function one_word(w: word_t): mask_t;
var m: mask_t;
begin
  m := no_words();
  m[w] := true;
  return m;
end;

function all_words(): mask_t;
var m: mask_t;
begin
  for w: word_t do
    m[w] := true;
  endfor;
  return m;
end;

function empty(m: mask_t): boolean;
begin
  return forall w: word_t do !m[w] endforall;
end;

function all_registered(row: row_t): boolean;
begin
  return forall w: word_t do row[w] = REGISTERED endforall;
end;

function idle_access(): access_t;
var a: access_t;
begin
  undefine a;
  a.valid := false;
  return a;
end;

function free_buffer(): buffer_t;
var b: buffer_t;
begin
  undefine b;
  b.status := FREE;
  return b;
end;

function beats(kind: kind_t): 1..2;
begin
  if kind = WRITEBACK then
    return 2;
  endif;
  return 1;
end;

function outbound_beats(): 0..2*OUTBOUND;
var total: 0..2*OUTBOUND;
begin
  total := 0;
  for i: 0..OUTBOUND-1 do
    if i < outbound_count then
      total := total + beats(outbound[i].kind);
    endif;
  endfor;
  return total;
end;

-- A store in the SRAM stage sends its REGISTER next cycle, and a REVOKE its
-- WRITEBACK, so their beats are kept free from the cycle they issue.
function reserved_beats(): 0..2;
begin
  if sram.valid & !sram.write then
    if sram.op = STORE | sram.op = PARTIAL then
      return 1;
    endif;
    if sram.op = REVOKE & FAULT != 3 then
      return 2;
    endif;
    if sram.op = FILL then
      if buffer[sram.entry].op = PARTIAL then
        return 1;
      endif;
    endif;
  endif;
  return 0;
end;

function outbound_room(kind: kind_t): boolean;
begin
  return outbound_count < OUTBOUND & outbound_beats() + reserved_beats() + beats(kind) <= OUTBOUND;
end;

procedure send(kind: kind_t; line: line_t; mask: mask_t; d: data_t; entry: entry_t);
var m: message_t;
begin
  assert outbound_count < OUTBOUND "outbound queue overflow";
  undefine m;
  m.kind := kind;
  m.line := line;
  m.mask := mask;
  if kind = WRITEBACK then
    m.data := d;
  endif;
  if kind != REGISTER then
    m.entry := entry;
  endif;
  outbound[outbound_count] := m;
  outbound_count := outbound_count + 1;
end;

procedure send_register(line: line_t; mask: mask_t);
var d: data_t;
begin
  undefine d;
  send(REGISTER, line, mask, d, 0);
end;

-- REFERENCE
-- Values are checked only where no data race has made them undefined, as in
-- the message model.
function checked(l: line_t; w: word_t): boolean;
begin
  return (writers[l][w] = NONE | writers[l][w] = CORES) & !raced[l][w];
end;

function remote_checked(l: line_t; w: word_t): boolean;
begin
  return writers[l][w] = NONE & !raced[l][w];
end;

procedure claim(l: line_t; w: word_t; by_cores: boolean; whole: boolean);
begin
  if writers[l][w] = BOTH | (by_cores & writers[l][w] = REMOTE) | (!by_cores & writers[l][w] = CORES) then
    writers[l][w] := BOTH;
    raced[l][w] := true;
  else
    if whole then
      raced[l][w] := false;
    endif;
    if by_cores then
      writers[l][w] := CORES;
    else
      writers[l][w] := REMOTE;
    endif;
  endif;
end;

-- Two writers of one word in one phase are allowed only with WRITE_RACES.
function may_write(by_cores: boolean; l: line_t; w: word_t): boolean;
begin
  if by_cores then
    return WRITE_RACES | writers[l][w] = NONE | writers[l][w] = CORES;
  endif;
  return WRITE_RACES | writers[l][w] = NONE | writers[l][w] = REMOTE;
end;

-- A request carries the value that its place in the order gives, or none
-- where a race had left it undefined when the request arrived.
procedure check_core(l: line_t; w: word_t; seen: value_t; r: access_t);
begin
  if !isundefined(r.expect) & checked(l, w) then
    assert seen = r.expect "a core sees a value other than the one its order gives";
  endif;
end;

-- LINE BUFFERS
function line_locked(l: line_t): boolean;
begin
  return exists e: entry_t do
    e < ENTRIES - 1 & buffer[e].status != FREE & buffer[e].line = l
  endexists;
end;

procedure allocate(a: access_t);
var found: boolean;
begin
  assert !line_locked(a.line) "a second miss to a line takes a second line buffer";
  found := false;
  for e: entry_t do
    if !found & e < ENTRIES - 1 & buffer[e].status = FREE then
      found := true;
      buffer[e] := free_buffer();
      buffer[e].status := SEND_READ;
      buffer[e].line := a.line;
      buffer[e].mask := one_word(a.word);
      buffer[e].phase := false;
      buffer[e].op := a.op;
      buffer[e].word := a.word;
      if !isundefined(a.expect) then
        buffer[e].expect := a.expect;
      endif;
      if a.op = PARTIAL then
        buffer[e].value := a.value;
      endif;
    endif;
  endfor;
  assert found "a miss finds no line buffer";
end;

-- HAZARDS
function rewrites(a: access_t): boolean;
begin
  return a.op = STORE | a.op = PARTIAL | a.op = FILL | a.op = REVOKE
         | a.op = SWEEP | a.op = RETIRE;
end;

-- The access in the SRAM stage reads a line that it writes two cycles later,
-- or may miss and take a line buffer next cycle. Fault 1 leaves out this
-- hold, so that only the line lock of the line buffers orders accesses.
function held(op: op_t; l: line_t): boolean;
begin
  if FAULT = 1 | op = FWD_READ then
    return false;
  endif;
  return sram.valid & !sram.write & sram.line = l & (rewrites(sram) | sram.may_miss);
end;

-- Misses that may be found next cycle need their line buffers kept free.
function may_miss_ahead(): 0..1;
begin
  if sram.valid & !sram.write & sram.may_miss then
    return 1;
  endif;
  return 0;
end;

function free_miss_entries(): 0..ENTRIES;
var count: 0..ENTRIES;
begin
  count := 0;
  for e: entry_t do
    if e < ENTRIES - 1 & buffer[e].status = FREE then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- READ REGISTER
-- Completes the access whose row was read last cycle. A read-modify-write
-- puts its write into this cycle's issue slot.
procedure complete(var write: access_t);
var a: access_t;
var row: row_t;
var d: data_t;
var answer: mask_t;
var e: entry_t;
var s: request_t;
begin
  a := readout;
  row := a.state;
  d := a.data;
  switch a.op

  case LOAD:
    if row[a.word] = INVALID then
      allocate(a);
    else
      check_core(a.line, a.word, d[a.word], a);
    endif;

  case STORE, PARTIAL:
    if row[a.word] = INVALID & a.op = PARTIAL then
      allocate(a);
    else
      if a.op = PARTIAL then
        check_core(a.line, a.word, d[a.word], a);
      endif;
      if row[a.word] != REGISTERED then
        send_register(a.line, one_word(a.word));
      endif;
      row[a.word] := REGISTERED;
      d[a.word] := a.value;
      write := a;
    endif;

  case FILL:
    e := a.entry;
    for w: word_t do
      if buffer[e].mask[w] & row[w] = INVALID & !buffer[e].phase then
        row[w] := VALID;
        d[w] := buffer[e].data[w];
      endif;
    endfor;
    if !isundefined(buffer[e].expect) then
      a.expect := buffer[e].expect;
    endif;
    check_core(a.line, buffer[e].word, buffer[e].data[buffer[e].word], a);
    if buffer[e].op = PARTIAL then
      if row[buffer[e].word] != REGISTERED then
        send_register(a.line, one_word(buffer[e].word));
      endif;
      row[buffer[e].word] := REGISTERED;
      d[buffer[e].word] := buffer[e].value;
    endif;
    cover buffer[e].phase "fill from before the phase end command";
    buffer[e] := free_buffer();
    write := a;

  case FWD_READ:
    s := snooped[0];
    assert snooped_count > 0 & s.op = FWD_READ & s.line = a.line "snoop answers out of order";
    for w: word_t do
      answer[w] := a.mask[w] & row[w] = REGISTERED;
      if answer[w] & remote_checked(a.line, w) then
        assert d[w] = latest[a.line][w] "SNP_DATA carries a value that is not the latest";
      endif;
    endfor;
    cover empty(answer) "FWD_READ answered with SNP_NACK";

  case REVOKE:
    s := snooped[0];
    assert snooped_count > 0 & s.op = REVOKE & s.line = a.line "snoop answers out of order";
    for w: word_t do
      answer[w] := a.mask[w] & row[w] = REGISTERED;
    endfor;
    -- The words taken are written back too, because a REGISTER of them may
    -- still be on its way to the L2. Fault 3 leaves this out.
    if !empty(answer) & FAULT != 3 then
      send(WRITEBACK, a.line, answer, d, ENTRIES - 1);
      buffer[ENTRIES - 1].status := AWAIT_WB_ACK;
    endif;
    for w: word_t do
      if answer[w] then
        row[w] := INVALID;
        undefine d[w];
      endif;
    endfor;
    write := a;

  case SWEEP:
    for w: word_t do
      if row[w] = VALID then
        row[w] := INVALID;
        undefine d[w];
      endif;
    endfor;
    write := a;

  case RETIRE:
    for w: word_t do
      answer[w] := row[w] = REGISTERED;
    endfor;
    if !empty(answer) then
      buffer[ENTRIES - 1].status := SEND_WB;
      buffer[ENTRIES - 1].line := a.line;
      buffer[ENTRIES - 1].mask := answer;
      buffer[ENTRIES - 1].data := d;
    endif;
    for w: word_t do
      row[w] := INVALID;
      undefine d[w];
    endfor;
    write := a;

  else
    error "unexpected access in the read register";
  endswitch;

  if a.op = FWD_READ | a.op = REVOKE then
    for i: 0..LOOKUPS do
      if i + 1 < snooped_count then
        snooped[i] := snooped[i + 1];
      endif;
    endfor;
    undefine snooped[snooped_count - 1];
    snooped_count := snooped_count - 1;
  endif;

  if write.valid then
    write.write := true;
    write.state := row;
    write.data := d;
    undefine write.may_miss;
    -- Fault 2 leaves the full bit set when a REVOKE takes a word.
    if !(FAULT = 2 & a.op = REVOKE) then
      full[a.line] := all_registered(row);
    endif;
  endif;
end;

-- ISSUE
procedure issue_request(var slot: access_t; r: request_t);
begin
  slot := idle_access();
  slot.valid := true;
  slot.write := false;
  slot.op := r.op;
  slot.line := r.line;
  slot.mask := r.mask;
  if !isundefined(r.word) then
    slot.word := r.word;
  endif;
  if !isundefined(r.value) then
    slot.value := r.value;
  endif;
  if !isundefined(r.expect) then
    slot.expect := r.expect;
  endif;
  slot.may_miss := (r.op = LOAD | r.op = PARTIAL) & !full[r.line];
end;

function core_may_issue(): boolean;
var r: request_t;
begin
  if input_count = 0 | mode = RETIRING then
    return false;
  endif;
  r := inputs[0];
  if line_locked(r.line) | held(r.op, r.line) then
    return false;
  endif;
  if (r.op = LOAD | r.op = PARTIAL) & !full[r.line]
     & free_miss_entries() <= may_miss_ahead() then
    return false;
  endif;
  if (r.op = STORE | r.op = PARTIAL | r.op = LINE_STORE) & !outbound_room(REGISTER) then
    return false;
  endif;
  return true;
end;

procedure pop_input();
begin
  for i: 0..INPUTS-2 do
    if i + 1 < input_count then
      inputs[i] := inputs[i + 1];
    endif;
  endfor;
  undefine inputs[input_count - 1];
  input_count := input_count - 1;
end;

procedure pop_lookup();
begin
  for i: 0..LOOKUPS-1 do
    if i + 1 < lookup_count then
      lookups[i] := lookups[i + 1];
    endif;
  endfor;
  undefine lookups[lookup_count - 1];
  lookup_count := lookup_count - 1;
end;

-- The writeback entry is neither busy nor claimed by the access ahead.
function writeback_entry_free(): boolean;
begin
  return buffer[ENTRIES - 1].status = FREE
    & !(sram.valid & !sram.write & (sram.op = RETIRE | sram.op = REVOKE));
end;

-- Priority: fill write, snoop, core request, then sweep and retire steps.
procedure issue(var slot: access_t);
var done: boolean;
var r: request_t;
var was_full: boolean;
begin
  done := false;

  -- fill write
  for e: entry_t do
    if !done & e < ENTRIES - 1 & buffer[e].status = FILLED & !held(FILL, buffer[e].line) then
      if buffer[e].op = LOAD | outbound_room(REGISTER) then
        done := true;
        slot := idle_access();
        slot.valid := true;
        slot.write := false;
        slot.op := FILL;
        slot.line := buffer[e].line;
        slot.entry := e;
        slot.may_miss := false;
        buffer[e].status := WRITING;
      endif;
    endif;
  endfor;

  -- snoop, a REVOKE with room for its writeback
  if !done & lookup_count > 0 then
    if !held(lookups[0].op, lookups[0].line)
       & (lookups[0].op = FWD_READ | FAULT = 3
          | (writeback_entry_free() & outbound_room(WRITEBACK))) then
      done := true;
      issue_request(slot, lookups[0]);
      cover line_locked(lookups[0].line) "snoop against a fill of its line";
      pop_lookup();
    endif;
  endif;

  -- core request
  if !done & core_may_issue() then
    done := true;
    r := inputs[0];
    issue_request(slot, r);
    pop_input();
    if r.op = LINE_STORE then
      -- blind write of the whole row in one slot
      slot.write := true;
      for w: word_t do
        slot.state[w] := REGISTERED;
        slot.data[w] := r.value;
      endfor;
      undefine slot.may_miss;
      was_full := full[r.line];
      cover was_full "full-line store to a Registered line sends no REGISTER";
      full[r.line] := true;
      if !was_full then
        send_register(r.line, all_words());
      endif;
    endif;
  endif;

  -- sweep step
  if !done & mode = SWEEPING & cursor < LINES then
    if !held(SWEEP, cursor) then
      done := true;
      slot := idle_access();
      slot.valid := true;
      slot.write := false;
      slot.op := SWEEP;
      slot.line := cursor;
      slot.may_miss := false;
      cursor := cursor + 1;
    endif;
  endif;

  -- retire step, once no fill of the page is in flight
  if !done & mode = RETIRING & cursor < LINES & writeback_entry_free()
     & (forall e: entry_t do e = ENTRIES - 1 | buffer[e].status = FREE endforall) then
    if !held(RETIRE, cursor) then
      done := true;
      slot := idle_access();
      slot.valid := true;
      slot.write := false;
      slot.op := RETIRE;
      slot.line := cursor;
      slot.may_miss := false;
      cursor := cursor + 1;
    endif;
  endif;
end;

-- LINE BUFFER REQUESTS
procedure send_buffers();
var d: data_t;
begin
  undefine d;
  for e: entry_t do
    if buffer[e].status = SEND_READ & outbound_room(READ) then
      send(READ, buffer[e].line, buffer[e].mask, d, e);
      buffer[e].status := AWAIT_DATA;
    elsif buffer[e].status = SEND_WB & outbound_room(WRITEBACK) then
      send(WRITEBACK, buffer[e].line, buffer[e].mask, buffer[e].data, e);
      buffer[e].status := AWAIT_WB_ACK;
    endif;
  endfor;
end;

function pipeline_empty(): boolean;
begin
  return !sram.valid & !readout.valid;
end;

function core_work_left(): boolean;
begin
  return input_count > 0
    | (exists e: entry_t do e < ENTRIES - 1 & buffer[e].status != FREE endexists)
    | (sram.valid & (sram.op = LOAD | sram.op = STORE | sram.op = PARTIAL | sram.op = LINE_STORE | sram.op = FILL))
    | (readout.valid & (readout.op = LOAD | readout.op = STORE | readout.op = PARTIAL | readout.op = FILL));
end;

function register_queued(): boolean;
begin
  return exists i: 0..OUTBOUND-1 do i < outbound_count & outbound[i].kind = REGISTER endexists;
end;

-- CLOCK
rule "clock"
  true
==>
var next_sram: access_t;
var next_readout: access_t;
begin
  next_sram := idle_access();
  next_readout := idle_access();

  -- SRAM access
  if sram.valid then
    if sram.write then
      state[sram.line] := sram.state;
      data[sram.line] := sram.data;
    else
      next_readout := sram;
      next_readout.state := state[sram.line];
      next_readout.data := data[sram.line];
    endif;
  endif;

  -- read register
  if readout.valid then
    complete(next_sram);
  endif;

  send_buffers();

  -- issue slot
  if !next_sram.valid then
    issue(next_sram);
  endif;

  sram := next_sram;
  readout := next_readout;

  -- phase end and retire
  if mode = DRAINING & !core_work_left() & !register_queued() then
    mode := SWEEPING;
    cursor := 0;
  elsif mode = SWEEPING & cursor = LINES & pipeline_empty() then
    mode := AWAIT_ACKS;
    undefine cursor;
  elsif mode = RETIRING & cursor = LINES & pipeline_empty()
        & buffer[ENTRIES - 1].status != SEND_WB then
    mode := RUNNING;
    undefine cursor;
  endif;
end;

-- CORE REQUESTS
function accepting(): boolean;
begin
  return (mode = RUNNING | mode = RETIRING) & input_count < INPUTS & requests < REQUESTS;
end;

procedure accept(r: request_t);
begin
  inputs[input_count] := r;
  input_count := input_count + 1;
  requests := requests + 1;
end;

function request(op: op_t; l: line_t; w: word_t): request_t;
var r: request_t;
begin
  undefine r;
  r.op := op;
  r.line := l;
  r.word := w;
  r.mask := one_word(w);
  return r;
end;

ruleset l: line_t; w: word_t do

  rule "core load"
    accepting()
  ==>
  var r: request_t;
  begin
    r := request(LOAD, l, w);
    if checked(l, w) then
      r.expect := latest[l][w];
    endif;
    accept(r);
  end;

  rule "core store"
    accepting() & values < STORES & may_write(true, l, w)
  ==>
  var r: request_t;
  begin
    r := request(STORE, l, w);
    values := values + 1;
    r.value := values;
    claim(l, w, true, true);
    latest[l][w] := values;
    accept(r);
  end;

  rule "core partial store"
    accepting() & values < STORES & may_write(true, l, w)
  ==>
  var r: request_t;
  begin
    r := request(PARTIAL, l, w);
    if checked(l, w) then
      r.expect := latest[l][w];
    endif;
    values := values + 1;
    r.value := values;
    claim(l, w, true, false);
    latest[l][w] := values;
    accept(r);
  end;

endruleset;

ruleset l: line_t do
  rule "core line store"
    accepting() & values < STORES & (forall w: word_t do may_write(true, l, w) endforall)
  ==>
  var r: request_t;
  begin
    r := request(LINE_STORE, l, 0);
    r.mask := all_words();
    values := values + 1;
    r.value := values;
    for w: word_t do
      claim(l, w, true, true);
      latest[l][w] := values;
    endfor;
    accept(r);
  end;
endruleset;

-- MAP UNIT AND L2
-- The map unit takes the oldest message. The L2 answers a READ with the
-- words' current values, and the fill beats reach the line buffer together.
rule "map unit takes a message"
  outbound_count > 0
==>
var m: message_t;
begin
  m := outbound[0];
  switch m.kind
  case READ:
    assert buffer[m.entry].status = AWAIT_DATA "READ from a line buffer that waits for nothing";
    for w: word_t do
      assert !(m.mask[w] & owner[m.line][w]) "READ of a word that the directory names the bank as owner of";
      if m.mask[w] then
        buffer[m.entry].data[w] := memory[m.line][w];
      endif;
    endfor;
    buffer[m.entry].status := FILLED;
  case REGISTER:
    for w: word_t do
      if m.mask[w] then
        owner[m.line][w] := true;
      endif;
    endfor;
  case WRITEBACK:
    for w: word_t do
      if m.mask[w] & owner[m.line][w] then
        memory[m.line][w] := m.data[w];
        owner[m.line][w] := false;
      endif;
    endfor;

  endswitch;
  for i: 0..OUTBOUND-2 do
    if i + 1 < outbound_count then
      outbound[i] := outbound[i + 1];
    endif;
  endfor;
  undefine outbound[outbound_count - 1];
  outbound_count := outbound_count - 1;
end;

rule "writeback acknowledged"
  buffer[ENTRIES - 1].status = AWAIT_WB_ACK
==>
begin
  buffer[ENTRIES - 1] := free_buffer();
end;

-- OTHER CLUSTER
procedure snoop(op: op_t; l: line_t; m: mask_t);
var r: request_t;
begin
  undefine r;
  r.op := op;
  r.line := l;
  r.mask := m;
  lookups[lookup_count] := r;
  lookup_count := lookup_count + 1;
  snooped[snooped_count] := r;
  snooped_count := snooped_count + 1;
end;

ruleset l: line_t; w: word_t do

  -- a read by the other cluster of a word that the directory names the bank
  -- as owner of
  rule "remote read"
    snoops < SNOOPS & lookup_count < LOOKUPS & owner[l][w]
  ==>
  begin
    snoops := snoops + 1;
    snoop(FWD_READ, l, one_word(w));
  end;

  -- a whole-word store by the other cluster, which registers the word
  rule "remote store"
    snoops < SNOOPS & values < STORES & may_write(false, l, w)
    & (!owner[l][w] | lookup_count < LOOKUPS)
  ==>
  begin
    snoops := snoops + 1;
    values := values + 1;
    claim(l, w, false, true);
    latest[l][w] := values;
    memory[l][w] := values;
    if owner[l][w] then
      owner[l][w] := false;
      snoop(REVOKE, l, one_word(w));
    endif;
  end;

endruleset;

-- COMMANDS
rule "phase end command"
  mode = RUNNING & phases < PHASES
==>
begin
  phases := phases + 1;
  mode := DRAINING;
  for e: entry_t do
    if e < ENTRIES - 1 & buffer[e].status != FREE then
      buffer[e].phase := true;
    endif;
  endfor;
end;

-- Every REGISTER has been taken and acknowledged, so the phase ends.
rule "phase barrier"
  mode = AWAIT_ACKS & !register_queued()
==>
begin
  for l: line_t do
    for w: word_t do
      writers[l][w] := NONE;
    endfor;
  endfor;
  mode := RUNNING;
end;

rule "retire command"
  mode = RUNNING & retires < RETIRES
==>
begin
  retires := retires + 1;
  mode := RETIRING;
  cursor := 0;
end;

-- START
startstate
begin
  for l: line_t do
    for w: word_t do
      state[l][w] := INVALID;
      owner[l][w] := false;
      raced[l][w] := false;
      writers[l][w] := NONE;
      memory[l][w] := 0;
      latest[l][w] := 0;
    endfor;
    undefine data[l];
    full[l] := false;
  endfor;
  undefine inputs;
  input_count := 0;
  undefine lookups;
  lookup_count := 0;
  sram := idle_access();
  readout := idle_access();
  for e: entry_t do
    buffer[e] := free_buffer();
  endfor;
  undefine outbound;
  outbound_count := 0;
  mode := RUNNING;
  undefine cursor;
  undefine snooped;
  snooped_count := 0;
  values := 0;
  requests := 0;
  snoops := 0;
  phases := 0;
  retires := 0;
end;

-- OWNERSHIP
function written_registered(l: line_t; w: word_t): boolean;
begin
  return sram.valid & sram.write & sram.line = l & sram.state[w] = REGISTERED;
end;

function writeback_in_flight(l: line_t; w: word_t): boolean;
begin
  return (buffer[ENTRIES - 1].status = SEND_WB & buffer[ENTRIES - 1].line = l & buffer[ENTRIES - 1].mask[w])
    | (exists i: 0..OUTBOUND-1 do
         i < outbound_count & outbound[i].kind = WRITEBACK & outbound[i].line = l & outbound[i].mask[w]
       endexists);
end;

function register_in_flight(l: line_t; w: word_t): boolean;
begin
  return exists i: 0..OUTBOUND-1 do
    i < outbound_count & outbound[i].kind = REGISTER & outbound[i].line = l & outbound[i].mask[w]
  endexists;
end;

function revoke_in_flight(l: line_t; w: word_t): boolean;
begin
  return (exists i: 0..LOOKUPS-1 do
            i < lookup_count & lookups[i].op = REVOKE & lookups[i].line = l & lookups[i].mask[w]
          endexists)
    | (sram.valid & sram.op = REVOKE & sram.line = l & sram.mask[w])
    | (readout.valid & readout.op = REVOKE & readout.line = l & readout.mask[w]);
end;

invariant "the directory's owner holds the word or is writing it back"
  forall l: line_t do forall w: word_t do
    !owner[l][w] | state[l][w] = REGISTERED | written_registered(l, w) | writeback_in_flight(l, w)
  endforall endforall;

function written_away(l: line_t; w: word_t): boolean;
begin
  return sram.valid & sram.write & sram.line = l & sram.state[w] != REGISTERED;
end;

invariant "a Registered word is owned, registering, or being revoked"
  forall l: line_t do forall w: word_t do
    state[l][w] != REGISTERED | owner[l][w] | register_in_flight(l, w) | revoke_in_flight(l, w)
    | written_away(l, w)
  endforall endforall;

invariant "the full bit marks only lines whose words are all Registered"
  forall l: line_t do
    !full[l] | (forall w: word_t do state[l][w] = REGISTERED | written_registered(l, w) endforall)
  endforall;

-- DATA
function core_access_to(l: line_t): boolean;
begin
  return (exists i: 0..INPUTS-1 do i < input_count & inputs[i].line = l endexists)
    | line_locked(l)
    | (sram.valid & sram.line = l & sram.op != FWD_READ & sram.op != REVOKE)
    | (readout.valid & readout.line = l & readout.op != FWD_READ & readout.op != REVOKE);
end;

invariant "a line with no access in flight holds the latest values"
  forall l: line_t do forall w: word_t do
    core_access_to(l) | state[l][w] = INVALID | !checked(l, w) | data[l][w] = latest[l][w]
  endforall endforall;

-- DEADLOCK
function quiet(): boolean;
begin
  return mode = RUNNING & input_count = 0 & lookup_count = 0 & pipeline_empty()
    & outbound_count = 0 & snooped_count = 0
    & (forall e: entry_t do buffer[e].status = FREE endforall);
end;

liveness "every request, snoop and command completes"
  quiet();
