-- SIZES
const
  WORDS: 2;
  LINES: 2;
  STORES: 2;
  PHASES: 2;
  RETIRES: 1;
  QUEUE: 4;

  REQ_BEATS: 3;
  RSP_BEATS: 2;
  SNP_BEATS: 1;
  SNPRSP_BEATS: 2;

  -- 0 runs the protocol with the corrections of the models document. 1 to 7
  -- each put back one fault that the document lists, so that the checker is
  -- seen to catch it.
  FAULT: 0;

  WRITE_RACES: false;

type
  word_t: 0..WORDS-1;
  line_t: 0..LINES-1;
  value_t: 0..STORES;
  agent_t: enum { NOBODY, BLOCK, OTHER };
  word_state_t: enum { INVALID, VALID, REGISTERED };
  kind_t: enum {
    READ, REGISTER, WRITEBACK,
    DATA, REG_ACK, WB_ACK,
    FWD_READ, REVOKE,
    SNP_DATA, SNP_ACK, SNP_NACK
  };
  mask_t: array [word_t] of boolean;
  data_t: array [word_t] of value_t;

  message_t: record
    kind: kind_t;
    line: line_t;
    mask: mask_t;
    data: data_t;
  end;

  count_t: 0..QUEUE;
  queue_t: array [0..QUEUE-1] of message_t;

  phase_state_t: enum { RUNNING, DRAINING, AWAIT_ACKS, FINISHED };

  -- The block keeps one stash line, mapped to either global line. The other
  -- cluster keeps global line 0 and never remaps it.
  cluster_t: record
    mapped: boolean;
    line: line_t;
    state: array [word_t] of word_state_t;
    data: data_t;
    miss: boolean;
    miss_line: line_t;
    miss_mask: mask_t;
    miss_word: word_t;
    miss_partial: boolean;
    miss_value: value_t;
    miss_phase: boolean;
    writeback: boolean;
    registers: 0..STORES;
    cutoff: 0..STORES;
    phase: phase_state_t;
    retires: 0..RETIRES;
  end;

  wait_t: enum { READY, SNOOPED, CROSSED, AWAIT_WB };

  pending_t: record
    valid: boolean;
    line: line_t;
    mask: mask_t;
    data: data_t;
    wait: array [word_t] of wait_t;
  end;

var
  -- CHANNELS, one set a cluster
  req: array [agent_t] of queue_t;
  rsp: array [agent_t] of queue_t;
  snp: array [agent_t] of queue_t;
  snprsp: array [agent_t] of queue_t;
  req_count: array [agent_t] of count_t;
  rsp_count: array [agent_t] of count_t;
  snp_count: array [agent_t] of count_t;
  snprsp_count: array [agent_t] of count_t;

  -- CLUSTERS
  cluster: array [agent_t] of cluster_t;

  -- L2 DIRECTORY
  memory: array [line_t] of data_t;
  owner: array [line_t] of array [word_t] of agent_t;
  pending: array [agent_t] of pending_t;
  snooped: array [agent_t] of queue_t;
  snooped_count: array [agent_t] of count_t;

  -- REFERENCE
  latest: array [line_t] of data_t;
  writer: array [line_t] of array [word_t] of agent_t;
  raced: array [line_t] of array [word_t] of boolean;
  contested: array [line_t] of array [word_t] of boolean;
  values: 0..STORES;
  phases: 0..PHASES;

-- CHANNEL HELPERS
function beats(kind: kind_t): 1..2;
begin
  if kind = WRITEBACK | kind = DATA | kind = SNP_DATA then
    return 2;
  endif;
  return 1;
end;

function used(q: queue_t; count: count_t): 0..2*QUEUE;
var total: 0..2*QUEUE;
begin
  total := 0;
  for i: 0..QUEUE-1 do
    if i < count then
      total := total + beats(q[i].kind);
    endif;
  endfor;
  return total;
end;

function room(q: queue_t; count: count_t; capacity: 1..2*QUEUE; kind: kind_t): boolean;
begin
  return count < QUEUE & used(q, count) + beats(kind) <= capacity;
end;

procedure push(var q: queue_t; var count: count_t; m: message_t);
begin
  assert count < QUEUE "queue overflow";
  q[count] := m;
  count := count + 1;
end;

procedure pop(var q: queue_t; var count: count_t);
begin
  for i: 0..QUEUE-2 do
    if i + 1 < count then
      q[i] := q[i + 1];
    endif;
  endfor;
  undefine q[count - 1];
  count := count - 1;
end;

-- A WRITEBACK that passes every REGISTER of its line still queued.
procedure push_ahead(var q: queue_t; var count: count_t; m: message_t);
var position: 0..QUEUE;
begin
  position := count;
  for i: 0..QUEUE-1 do
    if i < count & position = count then
      if q[i].kind = REGISTER & q[i].line = m.line then
        position := i;
      endif;
    endif;
  endfor;
  for i: 0..QUEUE-2 do
    if QUEUE - 2 - i >= position & QUEUE - 2 - i < count then
      q[QUEUE - 1 - i] := q[QUEUE - 2 - i];
    endif;
  endfor;
  q[position] := m;
  count := count + 1;
end;

function other(a: agent_t): agent_t;
begin
  if a = BLOCK then
    return OTHER;
  endif;
  return BLOCK;
end;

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

function message(kind: kind_t; line: line_t; mask: mask_t): message_t;
var m: message_t;
begin
  undefine m;
  m.kind := kind;
  m.line := line;
  m.mask := mask;
  return m;
end;

function acknowledgement(kind: kind_t): message_t;
var m: message_t;
begin
  undefine m;
  m.kind := kind;
  return m;
end;

-- CLUSTER VIEWS
function holds(a: agent_t; g: line_t): boolean;
begin
  return cluster[a].mapped & cluster[a].line = g;
end;

function registered(a: agent_t; g: line_t; w: word_t): boolean;
begin
  return holds(a, g) & cluster[a].state[w] = REGISTERED;
end;

function registered_words(a: agent_t; g: line_t; mask: mask_t): mask_t;
var m: mask_t;
begin
  for w: word_t do
    m[w] := mask[w] & registered(a, g, w);
  endfor;
  return m;
end;

function in_flight(q: queue_t; count: count_t; kind: kind_t; g: line_t; w: word_t): boolean;
begin
  return exists i: 0..QUEUE-1 do
    i < count & q[i].kind = kind & q[i].line = g & q[i].mask[w]
  endexists;
end;

-- words of a request that the directory names another cluster as owner of
function owned_words(b: agent_t; m: message_t): mask_t;
var owned: mask_t;
begin
  for w: word_t do
    owned[w] := m.mask[w] & owner[m.line][w] = b;
  endfor;
  return owned;
end;

-- DeNovo gives the latest value only to programs without data races. A load
-- that races with a store of the other cluster is allowed, so that ownership
-- and progress are checked for it too, but its value is not checked. Two
-- clusters storing one word in one phase are allowed only with WRITE_RACES,
-- and a word's value is then unchecked until a later whole-word store.
function may_write(a: agent_t; g: line_t; w: word_t): boolean;
begin
  return WRITE_RACES | writer[g][w] = NOBODY | writer[g][w] = a;
end;

function checked(a: agent_t; g: line_t; w: word_t): boolean;
begin
  return (writer[g][w] = NOBODY | writer[g][w] = a) & !raced[g][w];
end;

procedure check_load(a: agent_t; g: line_t; w: word_t; v: value_t);
begin
  if checked(a, g, w) then
    assert v = latest[g][w] "load returns a value that is not the latest";
  endif;
end;

procedure claim_write(a: agent_t; g: line_t; w: word_t; whole: boolean);
begin
  if contested[g][w] | (writer[g][w] != NOBODY & writer[g][w] != a) then
    contested[g][w] := true;
    raced[g][w] := true;
  elsif whole then
    raced[g][w] := false;
  endif;
  writer[g][w] := a;
end;

procedure write_word(a: agent_t; w: word_t; v: value_t);
begin
  cluster[a].state[w] := REGISTERED;
  cluster[a].data[w] := v;
  latest[cluster[a].line][w] := v;
end;

procedure send_register(a: agent_t; mask: mask_t);
begin
  push(req[a], req_count[a], message(REGISTER, cluster[a].line, mask));
  cluster[a].registers := cluster[a].registers + 1;
end;

procedure start_miss(a: agent_t; w: word_t; partial: boolean);
begin
  push(req[a], req_count[a], message(READ, cluster[a].line, one_word(w)));
  cluster[a].miss := true;
  cluster[a].miss_line := cluster[a].line;
  cluster[a].miss_mask := one_word(w);
  cluster[a].miss_word := w;
  cluster[a].miss_partial := partial;
  cluster[a].miss_phase := false;
end;

function accepts(a: agent_t): boolean;
begin
  return cluster[a].mapped & cluster[a].phase = RUNNING & !cluster[a].miss;
end;

procedure send_data(a: agent_t);
var m: message_t;
begin
  m := message(DATA, pending[a].line, pending[a].mask);
  m.data := pending[a].data;
  push(rsp[a], rsp_count[a], m);
  undefine pending[a];
  pending[a].valid := false;
end;

-- CORE REQUESTS
ruleset a: agent_t; w: word_t do

  rule "load miss"
    a != NOBODY & accepts(a)
    & cluster[a].state[w] = INVALID & room(req[a], req_count[a], REQ_BEATS, READ)
  ==>
  begin
    start_miss(a, w, false);
  end;

  rule "store word"
    a != NOBODY & accepts(a) & values < STORES & may_write(a, cluster[a].line, w)
    & (cluster[a].state[w] = REGISTERED | room(req[a], req_count[a], REQ_BEATS, REGISTER))
  ==>
  var was: word_state_t;
  begin
    was := cluster[a].state[w];
    claim_write(a, cluster[a].line, w, true);
    values := values + 1;
    write_word(a, w, values);
    if was != REGISTERED then
      send_register(a, one_word(w));
    endif;
  end;

  -- A byte-partial store merges into the word, so it needs the word's data.
  rule "partial store hit"
    a = BLOCK & accepts(a) & values < STORES & may_write(a, cluster[a].line, w)
    & cluster[a].state[w] != INVALID
    & (cluster[a].state[w] = REGISTERED | room(req[a], req_count[a], REQ_BEATS, REGISTER))
  ==>
  var was: word_state_t;
  begin
    was := cluster[a].state[w];
    check_load(a, cluster[a].line, w, cluster[a].data[w]);
    claim_write(a, cluster[a].line, w, false);
    values := values + 1;
    write_word(a, w, values);
    if was != REGISTERED then
      send_register(a, one_word(w));
    endif;
  end;

  rule "partial store miss"
    a = BLOCK & accepts(a) & values < STORES & may_write(a, cluster[a].line, w)
    & cluster[a].state[w] = INVALID & room(req[a], req_count[a], REQ_BEATS, READ)
  ==>
  begin
    claim_write(a, cluster[a].line, w, false);
    start_miss(a, w, true);
    values := values + 1;
    cluster[a].miss_value := values;
  end;

endruleset;

ruleset a: agent_t do

  -- A full-line store writes the state row blind and registers the whole
  -- line unless every word was already Registered. It writes one value to
  -- every word, which keeps each word's values distinct.
  rule "line store"
    a = BLOCK & accepts(a) & values < STORES
    & (forall w: word_t do may_write(a, cluster[a].line, w) endforall)
    & ((forall w: word_t do cluster[a].state[w] = REGISTERED endforall)
       | room(req[a], req_count[a], REQ_BEATS, REGISTER))
  ==>
  var all_registered: boolean;
  begin
    all_registered := forall w: word_t do cluster[a].state[w] = REGISTERED endforall;
    cover all_registered "full-line store to a Registered line sends no REGISTER";
    values := values + 1;
    for w: word_t do
      claim_write(a, cluster[a].line, w, true);
      write_word(a, w, values);
    endfor;
    if !all_registered then
      send_register(a, all_words());
    endif;
  end;

  -- Retire of the block's page, or eviction of the other cluster's line.
  -- The retire waits for a fill of the line unless fault 4 is put back.
  rule "retire"
    a != NOBODY & cluster[a].mapped & cluster[a].phase = RUNNING
    & cluster[a].retires > 0 & !cluster[a].writeback
    & (!cluster[a].miss | (FAULT = 4 & a = BLOCK))
    & (empty(registered_words(a, cluster[a].line, all_words())) | room(req[a], req_count[a], REQ_BEATS, WRITEBACK))
  ==>
  var m: message_t;
  begin
    m := message(WRITEBACK, cluster[a].line, registered_words(a, cluster[a].line, all_words()));
    if !empty(m.mask) then
      for w: word_t do
        if m.mask[w] then
          m.data[w] := cluster[a].data[w];
          cover in_flight(req[a], req_count[a], REGISTER, m.line, w) "WRITEBACK follows a queued REGISTER of its word";
        endif;
      endfor;
      if FAULT = 3 then
        push_ahead(req[a], req_count[a], m);
      else
        push(req[a], req_count[a], m);
      endif;
      cluster[a].writeback := true;
    endif;
    for w: word_t do
      cluster[a].state[w] := INVALID;
      undefine cluster[a].data[w];
    endfor;
    cluster[a].retires := cluster[a].retires - 1;
    if a = BLOCK then
      cluster[a].mapped := false;
      undefine cluster[a].line;
    endif;
  end;

  rule "phase end command"
    a != NOBODY & cluster[a].phase = RUNNING & cluster[a].mapped & phases < PHASES
  ==>
  begin
    cluster[a].phase := DRAINING;
    if cluster[a].miss then
      cluster[a].miss_phase := true;
    endif;
    cover cluster[a].registers > 0 "phase end with a REGISTER outstanding";
    if FAULT = 5 then
      cluster[a].cutoff := cluster[a].registers;
    endif;
  end;

  rule "phase end sweep"
    a != NOBODY & cluster[a].phase = DRAINING & !cluster[a].miss
  ==>
  begin
    for w: word_t do
      if cluster[a].state[w] = VALID then
        cluster[a].state[w] := INVALID;
        undefine cluster[a].data[w];
      endif;
    endfor;
    cluster[a].phase := AWAIT_ACKS;
  end;

  -- Fault 5 waits only for the REGISTERs sent before the command.
  rule "phase end acknowledged"
    a != NOBODY & cluster[a].phase = AWAIT_ACKS
    & ((FAULT != 5 & cluster[a].registers = 0) | (FAULT = 5 & cluster[a].cutoff = 0))
  ==>
  begin
    cluster[a].phase := FINISHED;
  end;

  -- FILLS AND ACKNOWLEDGEMENTS
  rule "data"
    a != NOBODY & rsp_count[a] > 0 & rsp[a][0].kind = DATA
    & (!cluster[a].miss | !cluster[a].miss_partial | room(req[a], req_count[a], REQ_BEATS, REGISTER))
  ==>
  var m: message_t;
  var w: word_t;
  begin
    m := rsp[a][0];
    assert cluster[a].miss "DATA without a READ";
    assert m.line = cluster[a].miss_line & m.mask = cluster[a].miss_mask "DATA for another READ";
    w := cluster[a].miss_word;
    cover a = BLOCK & cluster[a].miss_phase "fill from before the phase end command";

    -- write the words still Invalid
    for x: word_t do
      if m.mask[x] & cluster[a].mapped & cluster[a].state[x] = INVALID & !cluster[a].miss_phase then
        cluster[a].state[x] := VALID;
        cluster[a].data[x] := m.data[x];
      endif;
    endfor;

    -- answer the waiting request
    if cluster[a].miss_partial then
      check_load(a, cluster[a].miss_line, w, m.data[w]);
      if cluster[a].mapped then
        write_word(a, w, cluster[a].miss_value);
        send_register(a, one_word(w));
      else
        latest[cluster[a].miss_line][w] := cluster[a].miss_value;
      endif;
    else
      check_load(a, cluster[a].miss_line, w, m.data[w]);
    endif;

    cluster[a].miss := false;
    undefine cluster[a].miss_line;
    undefine cluster[a].miss_mask;
    undefine cluster[a].miss_word;
    undefine cluster[a].miss_partial;
    undefine cluster[a].miss_phase;
    undefine cluster[a].miss_value;
    pop(rsp[a], rsp_count[a]);
  end;

  rule "register acknowledged"
    a != NOBODY & rsp_count[a] > 0 & rsp[a][0].kind = REG_ACK
  ==>
  begin
    assert cluster[a].registers > 0 "REG_ACK without a REGISTER";
    cluster[a].registers := cluster[a].registers - 1;
    if FAULT = 5 & cluster[a].phase != RUNNING & cluster[a].cutoff > 0 then
      cluster[a].cutoff := cluster[a].cutoff - 1;
    endif;
    pop(rsp[a], rsp_count[a]);
  end;

  rule "writeback acknowledged"
    a != NOBODY & rsp_count[a] > 0 & rsp[a][0].kind = WB_ACK
  ==>
  begin
    assert cluster[a].writeback "WB_ACK without a WRITEBACK";
    cluster[a].writeback := false;
    pop(rsp[a], rsp_count[a]);
  end;

  -- SNOOPS, answered in arrival order
  rule "forward read"
    a != NOBODY & snp_count[a] > 0 & snp[a][0].kind = FWD_READ
    & room(snprsp[a], snprsp_count[a], SNPRSP_BEATS, SNP_DATA)
  ==>
  var m: message_t;
  var answer: message_t;
  begin
    m := snp[a][0];
    answer := message(SNP_DATA, m.line, registered_words(a, m.line, m.mask));
    cover a = BLOCK & empty(answer.mask) "FWD_READ meets a line already written back";
    if empty(answer.mask) then
      answer := message(SNP_NACK, m.line, answer.mask);
    else
      for w: word_t do
        if answer.mask[w] then
          answer.data[w] := cluster[a].data[w];
        endif;
      endfor;
    endif;
    push(snprsp[a], snprsp_count[a], answer);
    pop(snp[a], snp_count[a]);
  end;

  -- The words that a REVOKE takes are also written back, because a
  -- REGISTER of them may still be on its way to the L2, which would then
  -- name this cluster as their owner again. Fault 7 leaves this out.
  rule "revoke"
    a != NOBODY & snp_count[a] > 0 & snp[a][0].kind = REVOKE
    & room(snprsp[a], snprsp_count[a], SNPRSP_BEATS, SNP_ACK)
    & (FAULT = 7
       | empty(registered_words(a, snp[a][0].line, snp[a][0].mask))
       | (!cluster[a].writeback & room(req[a], req_count[a], REQ_BEATS, WRITEBACK)))
  ==>
  var m: message_t;
  var answer: message_t;
  var release: message_t;
  begin
    m := snp[a][0];
    answer := message(SNP_ACK, m.line, registered_words(a, m.line, m.mask));
    cover a = BLOCK & empty(answer.mask) "REVOKE meets a line already written back";
    cover a = BLOCK & !empty(answer.mask) "REVOKE takes a Registered word";
    if empty(answer.mask) then
      answer.kind := SNP_NACK;
    else
      release := message(WRITEBACK, m.line, answer.mask);
      for w: word_t do
        if answer.mask[w] then
          release.data[w] := cluster[a].data[w];
          cluster[a].state[w] := INVALID;
          undefine cluster[a].data[w];
        endif;
      endfor;
      if FAULT != 7 then
        push(req[a], req_count[a], release);
        cluster[a].writeback := true;
      endif;
    endif;
    push(snprsp[a], snprsp_count[a], answer);
    pop(snp[a], snp_count[a]);
  end;

  -- L2 DIRECTORY
  rule "directory read"
    a != NOBODY & req_count[a] > 0 & req[a][0].kind = READ
    & (empty(owned_words(other(a), req[a][0])) & room(rsp[a], rsp_count[a], RSP_BEATS, DATA)
       | !empty(owned_words(other(a), req[a][0])) & room(snp[other(a)], snp_count[other(a)], SNP_BEATS, FWD_READ))
  ==>
  var m: message_t;
  var forward: mask_t;
  begin
    m := req[a][0];
    assert !pending[a].valid "second READ while one is pending";
    pending[a].valid := true;
    pending[a].line := m.line;
    pending[a].mask := m.mask;
    forward := no_words();
    for w: word_t do
      if m.mask[w] then
        assert owner[m.line][w] != a "READ of a word that the directory names the reader as owner of";
        if owner[m.line][w] = other(a) then
          forward[w] := true;
          pending[a].wait[w] := SNOOPED;
        else
          pending[a].data[w] := memory[m.line][w];
          pending[a].wait[w] := READY;
        endif;
      endif;
    endfor;
    if empty(forward) then
      send_data(a);
    else
      push(snp[other(a)], snp_count[other(a)], message(FWD_READ, m.line, forward));
      push(snooped[other(a)], snooped_count[other(a)], message(FWD_READ, m.line, forward));
    endif;
    pop(req[a], req_count[a]);
  end;

  rule "directory data"
    a != NOBODY & pending[a].valid & room(rsp[a], rsp_count[a], RSP_BEATS, DATA)
    & (forall w: word_t do !pending[a].mask[w] | pending[a].wait[w] = READY endforall)
  ==>
  begin
    send_data(a);
  end;

  -- Fault 1 acknowledges the REGISTER before the old owner has answered.
  rule "directory register"
    a != NOBODY & req_count[a] > 0 & req[a][0].kind = REGISTER
    & (empty(owned_words(other(a), req[a][0])) | room(snp[other(a)], snp_count[other(a)], SNP_BEATS, REVOKE))
    & (!empty(owned_words(other(a), req[a][0])) & FAULT != 1 | room(rsp[a], rsp_count[a], RSP_BEATS, REG_ACK))
  ==>
  var m: message_t;
  var revoke: mask_t;
  begin
    m := req[a][0];
    revoke := no_words();
    for w: word_t do
      if m.mask[w] then
        if owner[m.line][w] = other(a) then
          revoke[w] := true;
        endif;
        owner[m.line][w] := a;
      endif;
    endfor;
    if !empty(revoke) then
      push(snp[other(a)], snp_count[other(a)], message(REVOKE, m.line, revoke));
      push(snooped[other(a)], snooped_count[other(a)], message(REVOKE, m.line, revoke));
    endif;
    if empty(revoke) | FAULT = 1 then
      push(rsp[a], rsp_count[a], acknowledgement(REG_ACK));
    endif;
    pop(req[a], req_count[a]);
  end;

  -- The WRITEBACK also serves a READ whose FWD_READ it crossed, whether
  -- the SNP_NACK has come yet or not. Fault 2 takes its data for words that
  -- another cluster has registered since. Fault 6 serves the READ only where
  -- the directory still names the writer.
  rule "directory writeback"
    a != NOBODY & req_count[a] > 0 & req[a][0].kind = WRITEBACK
    & room(rsp[a], rsp_count[a], RSP_BEATS, WB_ACK)
  ==>
  var m: message_t;
  var b: agent_t;
  var owned: boolean;
  begin
    m := req[a][0];
    b := other(a);
    for w: word_t do
      if m.mask[w] then
        owned := owner[m.line][w] = a;
        cover !owned "WRITEBACK of a word that another cluster has registered since";
        if owned | FAULT = 2 then
          memory[m.line][w] := m.data[w];
          owner[m.line][w] := NOBODY;
        endif;
        if pending[b].valid & (owned | FAULT != 6) then
          if pending[b].line = m.line & pending[b].mask[w] then
            cover pending[b].wait[w] != READY "WRITEBACK serves a READ whose snoop it crossed";
            if pending[b].wait[w] = AWAIT_WB then
              pending[b].data[w] := m.data[w];
              pending[b].wait[w] := READY;
            elsif pending[b].wait[w] = SNOOPED & FAULT != 6 then
              pending[b].data[w] := m.data[w];
              pending[b].wait[w] := CROSSED;
            endif;
          endif;
        endif;
      endif;
    endfor;
    push(rsp[a], rsp_count[a], acknowledgement(WB_ACK));
    pop(req[a], req_count[a]);
  end;

  -- SNP_NACK leaves the words to the WRITEBACK that crossed the snoop.
  rule "directory snoop answer"
    a != NOBODY & snprsp_count[a] > 0
    & (snooped_count[a] = 0 | snooped[a][0].kind = FWD_READ | FAULT = 1
       | room(rsp[other(a)], rsp_count[other(a)], RSP_BEATS, REG_ACK))
  ==>
  var m: message_t;
  var s: message_t;
  var b: agent_t;
  begin
    m := snprsp[a][0];
    assert snooped_count[a] > 0 "snoop answer without a snoop";
    s := snooped[a][0];
    b := other(a);
    assert m.line = s.line "snoop answer for another line";
    assert forall w: word_t do !m.mask[w] | s.mask[w] endforall "snoop answer names words not asked for";
    if s.kind = FWD_READ then
      assert m.kind = SNP_DATA | m.kind = SNP_NACK "FWD_READ answered with SNP_ACK";
      assert pending[b].valid & pending[b].line = s.line "FWD_READ answer without a READ";
      for w: word_t do
        if s.mask[w] then
          if m.kind = SNP_DATA & m.mask[w] then
            pending[b].data[w] := m.data[w];
            pending[b].wait[w] := READY;
          elsif FAULT = 6 then
            if owner[s.line][w] = a then
              pending[b].wait[w] := AWAIT_WB;
            else
              pending[b].data[w] := memory[s.line][w];
              pending[b].wait[w] := READY;
            endif;
          elsif pending[b].wait[w] = CROSSED then
            pending[b].wait[w] := READY;
          else
            pending[b].wait[w] := AWAIT_WB;
          endif;
        endif;
      endfor;
    else
      assert m.kind = SNP_ACK | m.kind = SNP_NACK "REVOKE answered with SNP_DATA";
      if FAULT != 1 then
        push(rsp[b], rsp_count[b], acknowledgement(REG_ACK));
      endif;
    endif;
    pop(snooped[a], snooped_count[a]);
    pop(snprsp[a], snprsp_count[a]);
  end;

endruleset;

-- REMAP
ruleset g: line_t do
  rule "install"
    !cluster[BLOCK].mapped
  ==>
  begin
    cover g != 0 "remap to another global line";
    cluster[BLOCK].mapped := true;
    cluster[BLOCK].line := g;
    for w: word_t do
      cluster[BLOCK].state[w] := INVALID;
    endfor;
  end;
endruleset;

-- PHASE BARRIER
function current(g: line_t; w: word_t): value_t;
begin
  if owner[g][w] != NOBODY then
    if registered(owner[g][w], g, w) then
      return cluster[owner[g][w]].data[w];
    endif;
    for i: 0..QUEUE-1 do
      if i < req_count[owner[g][w]] then
        if req[owner[g][w]][i].kind = WRITEBACK & req[owner[g][w]][i].line = g
           & req[owner[g][w]][i].mask[w] then
          return req[owner[g][w]][i].data[w];
        endif;
      endif;
    endfor;
  endif;
  return memory[g][w];
end;

rule "barrier"
  cluster[BLOCK].phase = FINISHED & cluster[OTHER].phase = FINISHED
==>
begin
  for g: line_t do
    for w: word_t do
      assert !(registered(BLOCK, g, w) & registered(OTHER, g, w)) "two Registered copies after the barrier";
      assert raced[g][w] | current(g, w) = latest[g][w] "the owner or the L2 lacks the latest value after the barrier";
      writer[g][w] := NOBODY;
      contested[g][w] := false;
    endfor;
  endfor;
  phases := phases + 1;
  cluster[BLOCK].phase := RUNNING;
  cluster[OTHER].phase := RUNNING;
  undefine cluster[BLOCK].cutoff;
  undefine cluster[OTHER].cutoff;
end;

-- START
startstate
begin
  undefine req;
  undefine rsp;
  undefine snp;
  undefine snprsp;
  undefine req_count;
  undefine rsp_count;
  undefine snp_count;
  undefine snprsp_count;
  undefine snooped_count;
  undefine cluster;
  undefine pending;
  undefine snooped;
  for a: agent_t do
    if a != NOBODY then
      req_count[a] := 0;
      rsp_count[a] := 0;
      snp_count[a] := 0;
      snprsp_count[a] := 0;
      snooped_count[a] := 0;
      pending[a].valid := false;
      cluster[a].mapped := true;
      cluster[a].line := 0;
      for w: word_t do
        cluster[a].state[w] := INVALID;
      endfor;
      cluster[a].miss := false;
      cluster[a].writeback := false;
      cluster[a].registers := 0;
      cluster[a].phase := RUNNING;
      if a = BLOCK then
        cluster[a].retires := RETIRES;
      else
        cluster[a].retires := 0;
      endif;
    endif;
  endfor;
  for g: line_t do
    for w: word_t do
      memory[g][w] := 0;
      owner[g][w] := NOBODY;
      latest[g][w] := 0;
      raced[g][w] := false;
      contested[g][w] := false;
      writer[g][w] := NOBODY;
    endfor;
  endfor;
  values := 0;
  phases := 0;
end;

-- OWNERSHIP
invariant "the directory's owner holds the word or is writing it back"
  forall g: line_t do forall w: word_t do
    owner[g][w] = NOBODY
    | registered(owner[g][w], g, w)
    | in_flight(req[owner[g][w]], req_count[owner[g][w]], WRITEBACK, g, w)
  endforall endforall;

invariant "a Registered word is owned, registering, or being revoked"
  forall a: agent_t do forall g: line_t do forall w: word_t do
    a = NOBODY
    | !registered(a, g, w)
    | owner[g][w] = a
    | in_flight(req[a], req_count[a], REGISTER, g, w)
    | in_flight(snp[a], snp_count[a], REVOKE, g, w)
  endforall endforall endforall;

-- DATA
invariant "every copy that its cluster may read holds the latest value"
  forall a: agent_t do forall w: word_t do
    a = NOBODY
    | !cluster[a].mapped
    | cluster[a].state[w] = INVALID
    | !checked(a, cluster[a].line, w)
    | cluster[a].data[w] = latest[cluster[a].line][w]
  endforall endforall;

invariant "the other cluster keeps global line 0"
  cluster[OTHER].mapped & cluster[OTHER].line = 0;

-- DEADLOCK
function quiet(): boolean;
begin
  return forall a: agent_t do
    a = NOBODY
    | (req_count[a] = 0 & rsp_count[a] = 0 & snp_count[a] = 0 & snprsp_count[a] = 0
       & !pending[a].valid & !cluster[a].miss & !cluster[a].writeback
       & cluster[a].registers = 0 & cluster[a].phase = RUNNING)
  endforall;
end;

liveness "every message is answered and every phase ends"
  quiet();

-- Every run ends, because stores, phase ends and retires are counted and a
-- word returns to Invalid only through one of them. A state in which no other
-- rule fires must therefore be quiet.
rule "idle"
  quiet()
==>
begin
end;
