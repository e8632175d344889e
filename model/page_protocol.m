-- SCOPE
-- Page messages between two channels, the page manager and one readout, at
-- four pages of two words. Every request and reply is a message in a one-entry
-- slot, and any message that the receiving state does not expect is an error.
-- Left out: cycle timing, allocator and completion priority, the store's write
-- slots and the status counters. A return waits here while the walker is busy,
-- where the page manager splices it onto the walker's list. The readout reads
-- one word at a time with no pipeline. Both are in the readout pipeline model.

const
  CHANNELS: 2;
  PAGES: 4;
  PAGE_WORDS: 2;
  MAX_EVENT_PAGES: 2;
  EVENT_WORDS: MAX_EVENT_PAGES * PAGE_WORDS;
  STAGING: 2;
  ORDER_DEPTH: 4;

type
  channel_t: scalarset(CHANNELS);
  page_t: scalarset(PAGES);
  count_t: 0..PAGES;
  generation_t: 0..1;
  slot_t: 0..MAX_EVENT_PAGES;                -- p0 .. pR
  length_t: 1..MAX_EVENT_PAGES;              -- event pages R
  word_t: 0..EVENT_WORDS-1;
  sequence_t: 0..EVENT_WORDS;                -- write order, header last
  order_t: 0..ORDER_DEPTH;

  event_t: record
    channel: channel_t;
    generation: generation_t;
  end;

  store_word_t: record
    event: event_t;
    index: word_t;
    length: length_t;                        -- header word only
  end;

  kind_t: enum {
    RESERVE, ALLOC, COMPLETE, RETURN_REQ,    -- channel to page manager
    GRANT, DENY, ALLOC_GRANT, COMPLETE_ACK, RETURN_ACK,
    FREE,                                    -- readout to page manager
    START, NEXT, STOP                        -- page manager to readout
  };

  message_t: record
    valid: boolean;
    kind: kind_t;
    page: page_t;                            -- ALLOC previous page, grants, FREE, START, NEXT
    first: page_t;
    last: page_t;
    count: slot_t;                           -- RESERVE pages, RETURN_REQ unreserved pages
  end;

  channel_state_t: enum { BOOT, IDLE, RESERVING, CAPTURE, COMPLETING, RETURNING };
  decision_t: enum { UNDECIDED, ACCEPT, REJECT };

  channel_r: record
    state: channel_state_t;
    generation: generation_t;
    pages: array [slot_t] of page_t;         -- p0 .. pR, undefined when not held
    length: length_t;
    allocated: slot_t;                       -- k, pages p1 .. pk granted
    alloc_pending: boolean;
    produced: sequence_t;                    -- words handed to staging
    staged: 0..STAGING;
    decision: decision_t;
    write_valid: boolean;                    -- store write register
    write_page: page_t;
    write_word: 0..PAGE_WORDS-1;
    write_index: word_t;
  end;

  location_t: enum { FREE_LIST, HELD, CHAIN, READOUT, RETURNING_CHAIN };

  readout_state_t: enum { R_IDLE, R_READ, R_WAIT };

var
  -- CHANNELS
  channel: array [channel_t] of channel_r;
  request: array [channel_t] of message_t;
  response: array [channel_t] of message_t;

  -- PAGE MANAGER
  free_list: array [0..PAGES-1] of page_t;
  free_count: count_t;
  reserved: count_t;
  next_page: array [page_t] of page_t;
  tail: page_t;                              -- undefined while the readout is idle
  readout_active: boolean;
  walker_busy: boolean;
  walker_page: page_t;
  walker_last: page_t;
  walker_channel: channel_t;

  -- STORE
  store: array [page_t] of array [0..PAGE_WORDS-1] of store_word_t;

  -- READOUT
  readout_state: readout_state_t;
  readout_page: page_t;
  readout_word: 0..PAGE_WORDS-1;
  readout_request: message_t;
  readout_response: message_t;

  -- CHECKER
  location: array [page_t] of location_t;
  holder: array [page_t] of channel_t;
  order: array [0..ORDER_DEPTH-1] of event_t;
  order_count: order_t;
  out_event: event_t;
  out_index: sequence_t;
  out_length: length_t;

-- HELPERS

procedure clear_message(var m: message_t);
begin
  undefine m;
  m.valid := false;
end;

procedure send(var m: message_t; kind: kind_t);
begin
  assert !m.valid "message slot overrun";
  undefine m;
  m.valid := true;
  m.kind := kind;
end;

procedure push_free(p: page_t);
begin
  assert free_count < PAGES "free list overflow";
  free_list[free_count] := p;
  free_count := free_count + 1;
  location[p] := FREE_LIST;
  undefine holder[p];
  undefine next_page[p];
  undefine store[p];
end;

function pop_free(): page_t;
var p: page_t;
begin
  assert free_count > 0 "allocation from an empty free list";
  p := free_list[0];
  for i: 0..PAGES-2 do
    if i + 1 < free_count then
      free_list[i] := free_list[i + 1];
    end;
  end;
  free_count := free_count - 1;
  undefine free_list[free_count];
  return p;
end;

function event_of(c: channel_t): event_t;
var e: event_t;
begin
  e.channel := c;
  e.generation := channel[c].generation;
  return e;
end;

-- Sequence position s of the capture is event word s, except that the
-- header (word 0) is written last.
function word_of(s: sequence_t; length: length_t): word_t;
begin
  if s = length * PAGE_WORDS then
    return 0;
  else
    return s;
  end;
end;

-- The next staged word is the first of a page that has a page after it.
function opens_page(c: channel_t): boolean;
var s: sequence_t;
begin
  s := channel[c].produced + 1;
  return s % PAGE_WORDS = 0 & s < channel[c].length * PAGE_WORDS
         & s / PAGE_WORDS + 1 <= channel[c].length;
end;

procedure finish_channel(c: channel_t; keep: slot_t; generation: generation_t);
var p: page_t;
begin
  p := channel[c].pages[keep];
  undefine channel[c];
  channel[c].state := IDLE;
  channel[c].generation := generation;
  channel[c].pages[0] := p;
  channel[c].alloc_pending := false;
  channel[c].write_valid := false;
end;

-- STARTSTATE

startstate
begin
  for c: channel_t do
    undefine channel[c];
    channel[c].state := BOOT;
    channel[c].generation := 0;
    channel[c].alloc_pending := true;
    channel[c].write_valid := false;
    clear_message(response[c]);
    clear_message(request[c]);
    request[c].valid := true;
    request[c].kind := ALLOC;
  end;

  undefine free_list;
  free_count := 0;
  for p: page_t do
    free_list[free_count] := p;
    free_count := free_count + 1;
    location[p] := FREE_LIST;
  end;
  reserved := CHANNELS;                      -- the idle pages of reset
  undefine next_page;
  undefine holder;
  undefine store;
  undefine tail;
  readout_active := false;
  walker_busy := false;
  undefine walker_page;
  undefine walker_last;
  undefine walker_channel;

  readout_state := R_IDLE;
  undefine readout_page;
  undefine readout_word;
  clear_message(readout_request);
  clear_message(readout_response);

  undefine order;
  order_count := 0;
  undefine out_event;
  undefine out_index;
  undefine out_length;
end;

-- CHANNEL ENVIRONMENT

ruleset c: channel_t; length: length_t do
  rule "hit"
    channel[c].state = IDLE & !request[c].valid
  ==>
  begin
    channel[c].state := RESERVING;
    channel[c].length := length;
    send(request[c], RESERVE);
    request[c].count := length;
  end;
end;

ruleset c: channel_t; verdict: decision_t do
  rule "coincidence decision"
    channel[c].state = CAPTURE & channel[c].decision = UNDECIDED & verdict != UNDECIDED
  ==>
  begin
    channel[c].decision := verdict;
    if verdict = REJECT then
      channel[c].staged := 0;
    end;
  end;
end;

-- CHANNEL CAPTURE

ruleset c: channel_t do
  rule "stage word"
    channel[c].state = CAPTURE & channel[c].staged < STAGING
    & channel[c].decision != REJECT
    & channel[c].produced < channel[c].length * PAGE_WORDS
    & (channel[c].produced + 1 < channel[c].length * PAGE_WORDS | channel[c].decision = ACCEPT)
    & word_of(channel[c].produced + 1, channel[c].length) / PAGE_WORDS <= channel[c].allocated
    & !(opens_page(c) & (request[c].valid | channel[c].alloc_pending))
  ==>
  var s: sequence_t;
  var slot: slot_t;
  begin
    s := channel[c].produced + 1;
    slot := s / PAGE_WORDS;

    -- The first word of page i asks for page i + 1, so the page after the
    -- current one is always held.
    if opens_page(c) then
      send(request[c], ALLOC);
      request[c].page := channel[c].pages[slot];
      channel[c].alloc_pending := true;
    end;

    channel[c].produced := s;
    channel[c].staged := channel[c].staged + 1;
  end;

  rule "move word to write register"
    channel[c].state = CAPTURE & channel[c].staged > 0 & !channel[c].write_valid
  ==>
  var s: sequence_t;
  var w: word_t;
  begin
    s := channel[c].produced - channel[c].staged + 1;
    w := word_of(s, channel[c].length);
    channel[c].write_valid := true;
    channel[c].write_page := channel[c].pages[w / PAGE_WORDS];
    channel[c].write_word := w % PAGE_WORDS;
    channel[c].write_index := w;
    channel[c].staged := channel[c].staged - 1;
  end;

  rule "store write"
    channel[c].write_valid
  ==>
  var p: page_t;
  var w: word_t;
  begin
    p := channel[c].write_page;
    w := channel[c].write_index;
    assert location[p] = HELD & holder[p] = c & channel[c].state = CAPTURE
      "write lands in a page that its event does not hold";
    store[p][channel[c].write_word].event := event_of(c);
    store[p][channel[c].write_word].index := w;
    if w = 0 then
      store[p][channel[c].write_word].length := channel[c].length;
    end;
    channel[c].write_valid := false;
    undefine channel[c].write_page;
    undefine channel[c].write_word;
    undefine channel[c].write_index;
  end;

  rule "complete"
    channel[c].state = CAPTURE & channel[c].decision = ACCEPT
    & channel[c].produced = channel[c].length * PAGE_WORDS
    & channel[c].staged = 0 & !channel[c].write_valid
    & !channel[c].alloc_pending & !request[c].valid
  ==>
  begin
    assert channel[c].allocated = channel[c].length "completion without the next idle page";
    send(request[c], COMPLETE);
    request[c].first := channel[c].pages[0];
    request[c].last := channel[c].pages[channel[c].length - 1];
    channel[c].state := COMPLETING;
  end;

  -- Staged words are dropped at the decision, but a word already in the
  -- write register must land first, so the return waits for it.
  rule "return"
    channel[c].state = CAPTURE & channel[c].decision = REJECT
    & !channel[c].write_valid
    & !channel[c].alloc_pending & !request[c].valid
  ==>
  begin
    assert channel[c].allocated >= 1 "reject before the first allocation";
    send(request[c], RETURN_REQ);
    request[c].first := channel[c].pages[0];
    request[c].last := channel[c].pages[channel[c].allocated - 1];
    request[c].count := channel[c].length - channel[c].allocated;
    channel[c].state := RETURNING;
  end;
end;

-- CHANNEL RESPONSES

ruleset c: channel_t do
  rule "channel receives"
    response[c].valid
  ==>
  var m: message_t;
  begin
    m := response[c];
    clear_message(response[c]);

    switch m.kind
    case ALLOC_GRANT:
      assert location[m.page] = HELD & holder[m.page] = c "granted page not held for the channel";
      if channel[c].state = BOOT then
        channel[c].pages[0] := m.page;
        channel[c].state := IDLE;
        channel[c].alloc_pending := false;
      elsif channel[c].state = CAPTURE & channel[c].alloc_pending then
        channel[c].allocated := channel[c].allocated + 1;
        channel[c].pages[channel[c].allocated] := m.page;
        channel[c].alloc_pending := false;
      else
        error "unexpected ALLOC_GRANT";
      end;

    case GRANT:
      assert channel[c].state = RESERVING "unexpected GRANT";
      channel[c].state := CAPTURE;
      channel[c].allocated := 0;
      channel[c].produced := 0;
      channel[c].staged := 0;
      channel[c].decision := UNDECIDED;
      send(request[c], ALLOC);
      request[c].page := channel[c].pages[0];
      channel[c].alloc_pending := true;

    case DENY:
      assert channel[c].state = RESERVING "unexpected DENY";
      finish_channel(c, 0, channel[c].generation);

    case COMPLETE_ACK:
      assert channel[c].state = COMPLETING "unexpected COMPLETE_ACK";
      finish_channel(c, channel[c].length, 1 - channel[c].generation);

    case RETURN_ACK:
      assert channel[c].state = RETURNING "unexpected RETURN_ACK";
      finish_channel(c, channel[c].allocated, 1 - channel[c].generation);

    else
      error "unexpected message at a channel";
    end;
  end;
end;

-- PAGE MANAGER

ruleset c: channel_t do
  rule "page manager serves channel"
    request[c].valid & !response[c].valid
    & !(request[c].kind = RETURN_REQ & walker_busy)
    & !(request[c].kind = COMPLETE & !readout_active & readout_response.valid)
  ==>
  var m: message_t;
  var p: page_t;
  var done: boolean;
  begin
    m := request[c];
    clear_message(request[c]);

    switch m.kind
    case RESERVE:
      if free_count - reserved >= m.count then
        reserved := reserved + m.count;
        send(response[c], GRANT);
      else
        send(response[c], DENY);
      end;

    case ALLOC:
      assert reserved > 0 "allocation without a reservation";
      p := pop_free();
      reserved := reserved - 1;
      assert location[p] = FREE_LIST "allocated page was not free";
      location[p] := HELD;
      holder[p] := c;
      if !isundefined(m.page) then
        next_page[m.page] := p;
      end;
      send(response[c], ALLOC_GRANT);
      response[c].page := p;

    case COMPLETE:
      p := m.first;
      done := false;
      while !done do
        assert location[p] = HELD & holder[p] = c "completed page not held by its channel";
        location[p] := CHAIN;
        undefine holder[p];
        if p = m.last then
          done := true;
        else
          p := next_page[p];
        end;
      end;
      assert order_count < ORDER_DEPTH "order record overflow";
      order[order_count] := event_of(c);
      order_count := order_count + 1;

      -- Link onto the tail only while the readout still holds it, because
      -- a tail that the readout has freed may already be in use again.
      if readout_active then
        next_page[tail] := m.first;
      else
        location[m.first] := READOUT;
        send(readout_response, START);
        readout_response.page := m.first;
        readout_active := true;
      end;
      tail := m.last;
      send(response[c], COMPLETE_ACK);

    case RETURN_REQ:
      reserved := reserved - m.count;
      p := m.first;
      done := false;
      while !done do
        assert location[p] = HELD & holder[p] = c "returned page not held by its channel";
        location[p] := RETURNING_CHAIN;
        undefine holder[p];
        if p = m.last then
          done := true;
        else
          p := next_page[p];
        end;
      end;
      walker_busy := true;
      walker_page := m.first;
      walker_last := m.last;
      walker_channel := c;

    else
      error "unexpected message at the page manager";
    end;
  end;
end;

rule "walker frees a page"
  walker_busy & !response[walker_channel].valid
==>
var p: page_t;
begin
  p := walker_page;
  assert location[p] = RETURNING_CHAIN "walker frees a page outside the returned chain";
  if p = walker_last then
    push_free(p);
    send(response[walker_channel], RETURN_ACK);
    walker_busy := false;
    undefine walker_page;
    undefine walker_last;
    undefine walker_channel;
  else
    walker_page := next_page[p];
    push_free(p);
  end;
end;

rule "page manager serves readout"
  readout_request.valid & !readout_response.valid
==>
var m: message_t;
var p: page_t;
begin
  m := readout_request;
  clear_message(readout_request);
  assert m.kind = FREE "unexpected message from the readout";
  p := m.page;
  assert location[p] = READOUT "readout frees a page it does not hold";

  if p = tail then
    send(readout_response, STOP);
    readout_active := false;
    undefine tail;
  else
    location[next_page[p]] := READOUT;
    send(readout_response, NEXT);
    readout_response.page := next_page[p];
  end;
  push_free(p);
end;

-- READOUT

rule "readout receives"
  readout_response.valid
==>
var m: message_t;
begin
  m := readout_response;
  clear_message(readout_response);

  switch m.kind
  case START:
    assert readout_state = R_IDLE "unexpected START";
  case NEXT:
    assert readout_state = R_WAIT "unexpected NEXT";
  case STOP:
    assert readout_state = R_WAIT "unexpected STOP";
  else
    error "unexpected message at the readout";
  end;

  if m.kind = STOP then
    readout_state := R_IDLE;
  else
    readout_state := R_READ;
    readout_page := m.page;
    readout_word := 0;
  end;
end;

rule "readout reads a word"
  readout_state = R_READ & !readout_request.valid
==>
var w: store_word_t;
begin
  assert location[readout_page] = READOUT "readout reads a page it does not hold";
  w := store[readout_page][readout_word];

  -- data and order
  if isundefined(out_index) then
    assert order_count > 0 "word with no completed event";
    assert w.index = 0 & w.event = order[0] "event out of completion order";
    out_event := w.event;
    out_length := w.length;
    out_index := 1;
    for i: 0..ORDER_DEPTH-2 do
      order[i] := order[i + 1];
    end;
    undefine order[ORDER_DEPTH - 1];
    order_count := order_count - 1;
  else
    assert w.event = out_event & w.index = out_index "word out of place";
    out_index := out_index + 1;
  end;
  if out_index = out_length * PAGE_WORDS then
    undefine out_event;
    undefine out_index;
    undefine out_length;
  end;

  if readout_word = PAGE_WORDS - 1 then
    send(readout_request, FREE);
    readout_request.page := readout_page;
    readout_state := R_WAIT;
    undefine readout_page;
    undefine readout_word;
  else
    readout_word := readout_word + 1;
  end;
end;

-- OWNERSHIP

invariant "free list holds free pages once each"
  forall i: 0..PAGES-1 do
    i < free_count ->
      (location[free_list[i]] = FREE_LIST
       & forall j: 0..PAGES-1 do (j < free_count & j != i) -> free_list[j] != free_list[i] end)
  end;

invariant "every free page is in the free list"
  forall p: page_t do
    location[p] = FREE_LIST -> exists i: 0..PAGES-1 do i < free_count & free_list[i] = p end
  end;

invariant "channel pages are held by the channel"
  forall c: channel_t do
    (channel[c].state = IDLE | channel[c].state = RESERVING)
      -> (location[channel[c].pages[0]] = HELD & holder[channel[c].pages[0]] = c)
  end
  & forall c: channel_t do
    channel[c].state = CAPTURE
      -> forall s: slot_t do
           s <= channel[c].allocated
             -> (location[channel[c].pages[s]] = HELD & holder[channel[c].pages[s]] = c)
         end
  end;

invariant "held pages belong to a channel"
  forall p: page_t do
    location[p] = HELD ->
      (exists s: slot_t do
         !isundefined(channel[holder[p]].pages[s]) & channel[holder[p]].pages[s] = p
       end
       | (response[holder[p]].valid & response[holder[p]].kind = ALLOC_GRANT
          & response[holder[p]].page = p))
  end;

invariant "reservations are covered by free pages"
  reserved <= free_count;

-- REACHED CASES

cover "reject with a word in the write register"
  exists c: channel_t do
    channel[c].state = CAPTURE & channel[c].decision = REJECT & channel[c].write_valid
  end;

cover "decision due with words staged and in the write register"
  exists c: channel_t do
    channel[c].state = CAPTURE & channel[c].decision = UNDECIDED
    & channel[c].staged > 0 & channel[c].write_valid
  end;

cover "completion links onto the tail"
  exists c: channel_t do
    request[c].valid & request[c].kind = COMPLETE & readout_active
  end;

cover "completion starts the readout"
  readout_response.valid & readout_response.kind = START;

cover "two events wait for the readout"
  order_count = 2;

cover "walker and readout free together"
  walker_busy & readout_request.valid;

cover "reservation denied"
  exists c: channel_t do response[c].valid & response[c].kind = DENY end;

cover "two-page event read across its link"
  readout_response.valid & readout_response.kind = NEXT & !isundefined(out_index);

-- PROGRESS

liveness "all events drained"
  forall c: channel_t do channel[c].state = IDLE & !request[c].valid & !response[c].valid end
  & readout_state = R_IDLE & !readout_active & order_count = 0 & !walker_busy
  & free_count = PAGES - CHANNELS & reserved = 0;
