-- SCOPE
-- Page manager and readout cycle by cycle, one rule per clock edge, at two
-- channels, four pages of two words (not 16) and events of one or two pages.
-- The read pipeline keeps its real depth: four registers from the read request
-- to ev_data (request, macro, capture, select), and the skid buffer has five
-- places including ev_data, so the skid is the latency plus one.
-- Left out: sample packing, the staging buffer and the store's write slots (a
-- page's words are written when it becomes the channel's current page), the
-- one cycle without grants after the trace length changes, and the header's
-- length field, which the readout takes at the start of an event. Real events
-- have at least eight words, so the length is back from the header read before
-- it is needed. Channels that hit in one cycle ask for the same number of
-- pages, because the trace length is global. With two-word pages the readout
-- uses the next-page lookup every other cycle, so the walker can wait for the
-- whole of a stream, which 16-word pages do not allow. Progress is checked as
-- a bound on the cycles from waiting work to ev_valid, not as a liveness
-- property, which took over four minutes here. Channel-side progress is in
-- the page message model.

const
  CHANNELS: 2;
  PAGES: 4;
  PAGE_WORDS: 2;
  MAX_EVENT_PAGES: 2;
  EVENT_WORDS: MAX_EVENT_PAGES * PAGE_WORDS;
  STAGES: 4;                                 -- request, macro, capture, select
  SKID: 5;                                   -- ev_data and four places behind it
  ORDER_DEPTH: 6;
  START_LIMIT: STAGES + 1;                   -- cycles from a waiting event to ev_valid

type
  channel_t: 0..CHANNELS-1;
  page_t: scalarset(PAGES);
  count_t: 0..PAGES;
  generation_t: 0..1;
  length_t: 1..MAX_EVENT_PAGES;
  pages_left_t: 0..MAX_EVENT_PAGES;
  page_index_t: 0..MAX_EVENT_PAGES-1;
  word_t: 0..EVENT_WORDS-1;
  in_page_t: 0..PAGE_WORDS-1;
  used_t: 0..SKID;
  order_t: 0..ORDER_DEPTH;

  event_t: record
    channel: channel_t;
    generation: generation_t;
  end;

  stream_word_t: record
    event: event_t;
    index: word_t;
    length: length_t;                        -- header word only
    last: boolean;                           -- ev_last
    close: boolean;                          -- request that closed the chain
  end;

  channel_state_t: enum { IDLE, CAPTURE, DISCARD, COMPLETE, RETURN_WAIT };
  action_t: enum { NONE, HIT_ONE, HIT_TWO, ADVANCE, ACCEPT, REJECT };
  place_t: enum { FREE_LIST, CHANNEL, CHAIN, READOUT, RETURNED };

  channel_r: record
    state: channel_state_t;
    generation: generation_t;
    alloc_req: boolean;
    holding: boolean;                        -- has a page since reset
    held: page_t;                            -- last page allocated
    previous: page_t;                        -- page allocated before held
    first: page_t;
    current: page_index_t;                   -- page being filled
    length: length_t;
    pages_left: pages_left_t;                -- reserved, not yet allocated
    unreserve: pages_left_t;                 -- registered give-back
  end;

var
  -- CHANNELS
  channel: array [channel_t] of channel_r;

  -- PAGE MANAGER
  free_list: array [0..PAGES-1] of page_t;
  free_count: count_t;
  available: count_t;                        -- pages neither reserved nor held
  next_page: array [page_t] of page_t;
  waiting: 0..ORDER_DEPTH;
  chain_tail: page_t;
  chain_open: boolean;
  direct_page: page_t;
  direct_valid: boolean;
  walk_busy: boolean;
  walk_page: page_t;
  walk_last: page_t;

  -- STORE
  page_event: array [page_t] of event_t;
  page_index: array [page_t] of page_index_t;
  page_length: array [page_t] of length_t;

  -- READOUT
  read_page: page_t;
  read_word: in_page_t;
  read_index: word_t;
  read_length: length_t;
  ended: boolean;
  holding: boolean;
  used: used_t;
  free_valid: boolean;
  free_page: page_t;
  pipe: array [1..STAGES] of stream_word_t;
  pipe_valid: array [1..STAGES] of boolean;
  skid: array [0..SKID-1] of stream_word_t;
  skid_count: used_t;

  -- CHECKER
  place: array [page_t] of place_t;
  order: array [0..ORDER_DEPTH-1] of event_t;
  order_count: order_t;
  out_event: event_t;
  out_length: length_t;
  out_index: 0..EVENT_WORDS;
  gap_allowed: boolean;
  starved: 0..START_LIMIT + 1;               -- cycles with work waiting and ev_valid low

-- HELPERS

function is_free(p: page_t): boolean;
begin
  return exists i: 0..PAGES-1 do i < free_count & free_list[i] = p end;
end;

procedure write_link(target: page_t; value: page_t);
begin
  assert !is_free(target) "link written into a free page";
  next_page[target] := value;
end;

procedure fill_page(c: channel_t; p: page_t; index: page_index_t);
begin
  page_event[p].channel := c;
  page_event[p].generation := channel[c].generation;
  page_index[p] := index;
  page_length[p] := channel[c].length;
end;

procedure move_chain(first: page_t; last: page_t; source: place_t; target: place_t);
var p: page_t;
var done: boolean;
begin
  p := first;
  done := false;
  while !done do
    assert place[p] = source "page moved from the wrong place";
    place[p] := target;
    if p = last then
      done := true;
    else
      p := next_page[p];
    end;
  end;
end;

function on_list(first: page_t; last: page_t; p: page_t): boolean;
var q: page_t;
begin
  q := first;
  for i: 1..PAGES do
    if q = p then
      return true;
    end;
    if q = last then
      return false;
    end;
    q := next_page[q];
  end;
  return false;
end;

function in_flight(): used_t;
var n: used_t;
begin
  n := 0;
  for s: 1..STAGES do
    if pipe_valid[s] then
      n := n + 1;
    end;
  end;
  return n;
end;

-- An action that would leave the channel as it is counts as NONE.
function useful(c: channel_t; action: action_t): boolean;
begin
  switch action
  case NONE:
    return true;
  case HIT_ONE, HIT_TWO:
    return channel[c].state = IDLE & !channel[c].alloc_req;
  case ADVANCE:
    return channel[c].state = CAPTURE & channel[c].current < channel[c].length - 1
           & channel[c].length - channel[c].pages_left > channel[c].current;
  case ACCEPT:
    return channel[c].state = CAPTURE & channel[c].current = channel[c].length - 1
           & !channel[c].alloc_req & channel[c].pages_left = 0;
  case REJECT:
    return channel[c].state = CAPTURE;
  end;
  return false;
end;

-- STARTSTATE

startstate
begin
  for c: channel_t do
    undefine channel[c];
    channel[c].state := IDLE;
    channel[c].generation := 0;
    channel[c].alloc_req := true;
    channel[c].holding := false;
    channel[c].unreserve := 0;
  end;

  undefine free_list;
  free_count := 0;
  for p: page_t do
    free_list[free_count] := p;
    free_count := free_count + 1;
    place[p] := FREE_LIST;
  end;
  available := PAGES - CHANNELS;
  undefine next_page;
  waiting := 0;
  undefine chain_tail;
  chain_open := false;
  undefine direct_page;
  direct_valid := false;
  walk_busy := false;
  undefine walk_page;
  undefine walk_last;

  undefine page_event;
  undefine page_index;
  undefine page_length;

  undefine read_page;
  undefine read_word;
  undefine read_index;
  undefine read_length;
  ended := true;
  holding := false;
  used := 0;
  free_valid := false;
  undefine free_page;
  undefine pipe;
  for s: 1..STAGES do
    pipe_valid[s] := false;
  end;
  undefine skid;
  skid_count := 0;

  undefine order;
  order_count := 0;
  undefine out_event;
  undefine out_length;
  undefine out_index;
  gap_allowed := true;
  starved := 0;
end;

-- CLOCK EDGE

ruleset ready: boolean; action_0: action_t; action_1: action_t do
  rule "clock"
    useful(0, action_0) & useful(1, action_1)
    & !((action_0 = HIT_ONE & action_1 = HIT_TWO) | (action_0 = HIT_TWO & action_1 = HIT_ONE))
  ==>
  var action: array [channel_t] of action_t;
  var size: length_t;
  var left: count_t;
  var granted: count_t;
  var hit: array [channel_t] of boolean;

  var completing: boolean;
  var complete_channel: channel_t;
  var return_take: boolean;
  var return_channel: channel_t;

  var link_needed: boolean;
  var walk_put: boolean;
  var walk_done: boolean;
  var walk_next: page_t;
  var splice: boolean;
  var splice_target: page_t;
  var splice_value: page_t;

  var alloc_any: boolean;
  var alloc_channel: channel_t;
  var new_page: page_t;

  var depart: boolean;
  var room: boolean;
  var pending: boolean;
  var issue: boolean;
  var read_start: boolean;
  var read_close: boolean;
  var next_last: boolean;
  var page_change: boolean;
  var start_page: page_t;
  var request_page: page_t;
  var request_word: in_page_t;
  var request: stream_word_t;
  var leaving: stream_word_t;
  var arriving: stream_word_t;
  var arriving_valid: boolean;

  var free_put: boolean;
  var free_put_page: page_t;
  var unreserved: count_t;
  begin
    action[0] := action_0;
    action[1] := action_1;

    -- RESERVATION
    -- Hits in one cycle reserve in channel order, lowest first.
    left := available;
    granted := 0;
    for c: channel_t do
      hit[c] := false;
      if (action[c] = HIT_ONE | action[c] = HIT_TWO)
         & channel[c].state = IDLE & !channel[c].alloc_req then
        size := (action[c] = HIT_ONE) ? 1 : 2;
        if left >= size then
          left := left - size;
          granted := granted + size;
          hit[c] := true;
        end;
      end;
    end;

    -- COMPLETION AND RETURN
    -- One of each a cycle, lowest channel first. A return waits while a
    -- completion holds the splice.
    completing := false;
    undefine complete_channel;
    for c: channel_t do
      if !completing & channel[c].state = COMPLETE then
        completing := true;
        complete_channel := c;
      end;
    end;

    return_take := false;
    undefine return_channel;
    for c: channel_t do
      if !return_take & channel[c].state = RETURN_WAIT & !completing then
        return_take := true;
        return_channel := c;
      end;
    end;

    -- WALKER
    -- The readout's free has the free-list port and the readout's link has
    -- the next-page lookup. The walker takes the cycles they leave.
    link_needed := ended ? waiting > 0 : read_word = PAGE_WORDS - 1;
    walk_put := walk_busy & !free_valid & !link_needed;
    walk_done := walk_put & walk_page = walk_last;
    undefine walk_next;
    if walk_put & !walk_done then
      walk_next := next_page[walk_page];
    end;

    -- SPLICE
    -- The next-page table has one write port. A splice takes it, and an
    -- allocation waits for that cycle.
    splice := false;
    undefine splice_target;
    undefine splice_value;
    if completing & chain_open then
      splice := true;
      splice_target := chain_tail;
      splice_value := channel[complete_channel].first;
    elsif return_take & walk_busy & !walk_done then
      splice := true;
      splice_target := walk_last;
      splice_value := channel[return_channel].first;
    end;

    -- ALLOCATION, lowest channel first
    alloc_any := false;
    undefine alloc_channel;
    undefine new_page;
    if !splice then
      for c: channel_t do
        if !alloc_any & channel[c].alloc_req then
          alloc_any := true;
          alloc_channel := c;
        end;
      end;
    end;
    if alloc_any then
      assert free_count > 0 "allocation from an empty free list";
      new_page := free_list[0];
    end;

    -- READ REQUEST
    -- A word that leaves at this edge gives its place to the request made at
    -- the same edge. Without that, five places cannot keep one word a cycle
    -- moving through four registers, so ev_ready is in the request enable.
    depart := skid_count > 0 & ready;
    room := used < SKID | depart;
    pending := waiting > 0;
    issue := room & (!ended | pending | completing);
    read_start := issue & ended;
    next_last := !ended & read_index = read_length * PAGE_WORDS - 2;
    read_close := issue & next_last & !pending & !completing;
    page_change := ended | read_word = PAGE_WORDS - 1;

    undefine start_page;
    if read_start then
      if direct_valid then
        start_page := direct_page;
      elsif pending then
        start_page := next_page[read_page];
      else
        start_page := channel[complete_channel].first;
      end;
    end;

    undefine request_page;
    undefine request_word;
    undefine request;
    if issue then
      if ended then
        request_page := start_page;
        request_word := 0;
      elsif read_word = PAGE_WORDS - 1 then
        request_page := next_page[read_page];
        request_word := 0;
      else
        request_page := read_page;
        request_word := read_word + 1;
      end;
      assert !is_free(request_page) "read from a free page";
      request.event := page_event[request_page];
      request.index := page_index[request_page] * PAGE_WORDS + request_word;
      if request.index = 0 then
        request.length := page_length[request_page];
      end;
      request.last := next_last;
      request.close := read_close;
    end;

    -- FREE PORT
    free_put := free_valid | walk_put;
    undefine free_put_page;
    if free_valid then
      free_put_page := free_page;
      assert place[free_put_page] = READOUT "readout frees a page it does not hold";
    elsif walk_put then
      free_put_page := walk_page;
      assert place[free_put_page] = RETURNED "walker frees a page outside a returned chain";
    end;
    if free_put then
      assert !is_free(free_put_page) "page freed twice";
    end;

    -- STREAM PORT
    undefine leaving;
    if depart then
      leaving := skid[0];
    end;
    arriving_valid := pipe_valid[STAGES];
    undefine arriving;
    if arriving_valid then
      arriving := pipe[STAGES];
    end;

    -- EDGE: CHECKER
    if depart then
      if isundefined(out_index) then
        assert order_count > 0 "word with no completed event";
        assert leaving.index = 0 & leaving.event = order[0] "event out of completion order";
        out_event := leaving.event;
        out_length := leaving.length;
        out_index := 0;
        for i: 0..ORDER_DEPTH-2 do
          order[i] := order[i + 1];
        end;
        undefine order[ORDER_DEPTH - 1];
        order_count := order_count - 1;
      end;
      assert leaving.event = out_event & leaving.index = out_index "word out of place";
      assert leaving.last = (out_index = out_length * PAGE_WORDS - 1) "ev_last on the wrong word";
      if leaving.last then
        undefine out_event;
        undefine out_length;
        undefine out_index;
      else
        out_index := out_index + 1;
      end;
      gap_allowed := leaving.close;
    end;

    if skid_count = 0 & (waiting > 0 | !ended | used > 0 | completing) then
      starved := starved + 1;
    else
      starved := 0;
    end;

    -- EDGE: SKID BUFFER AND PIPELINE
    if depart then
      for i: 0..SKID-2 do
        skid[i] := skid[i + 1];
      end;
      undefine skid[SKID - 1];
      skid_count := skid_count - 1;
    end;
    if arriving_valid then
      assert skid_count < SKID "skid buffer overflow";
      skid[skid_count] := arriving;
      skid_count := skid_count + 1;
    end;
    for s: 2..STAGES do
      pipe[STAGES + 2 - s] := pipe[STAGES + 1 - s];
      pipe_valid[STAGES + 2 - s] := pipe_valid[STAGES + 1 - s];
    end;
    pipe[1] := request;
    pipe_valid[1] := issue;
    used := used + (issue ? 1 : 0) - (depart ? 1 : 0);

    -- EDGE: COMPLETED EVENTS
    if completing then
      move_chain(channel[complete_channel].first, channel[complete_channel].previous, CHANNEL, CHAIN);
      assert order_count < ORDER_DEPTH "order record overflow";
      order[order_count].channel := complete_channel;
      order[order_count].generation := channel[complete_channel].generation;
      order_count := order_count + 1;
    end;
    if completing & !read_start then
      waiting := waiting + 1;
    elsif !completing & read_start then
      assert waiting > 0 | direct_valid "start without a waiting event";
      waiting := waiting - 1;
    end;
    if completing then
      if !chain_open & !read_start then
        direct_page := channel[complete_channel].first;
        direct_valid := true;
      end;
      chain_tail := channel[complete_channel].previous;
      chain_open := true;
    elsif read_close then
      chain_open := false;
      undefine chain_tail;
    end;
    if read_start then
      direct_valid := false;
      undefine direct_page;
    end;

    -- EDGE: READOUT
    if issue & page_change then
      assert place[request_page] = CHAIN "readout enters a page outside the chain";
      place[request_page] := READOUT;
    end;
    free_valid := issue & (page_change & holding | read_close);
    if free_valid then
      free_page := read_page;
    else
      undefine free_page;
    end;
    if issue then
      if read_start then
        read_length := page_length[start_page];
        read_index := 0;
      else
        read_index := read_index + 1;
      end;
      read_page := request_page;
      read_word := request_word;
      ended := next_last;
      holding := !read_close;
    end;
    if ended & !holding then
      undefine read_page;
      undefine read_word;
      undefine read_index;
      undefine read_length;
    end;

    -- EDGE: RETURNED CHAINS
    if return_take then
      move_chain(channel[return_channel].first, channel[return_channel].previous, CHANNEL, RETURNED);
    end;
    if return_take & (!walk_busy | walk_done) then
      walk_busy := true;
      walk_page := channel[return_channel].first;
      walk_last := channel[return_channel].previous;
    elsif return_take then
      walk_last := channel[return_channel].previous;
      if walk_put then
        walk_page := walk_next;
      end;
    elsif walk_done then
      walk_busy := false;
      undefine walk_page;
      undefine walk_last;
    elsif walk_put then
      walk_page := walk_next;
    end;

    -- EDGE: NEXT-PAGE TABLE
    if splice then
      assert !(free_put & splice_target = free_put_page) "link written into a page being freed";
      write_link(splice_target, splice_value);
    elsif alloc_any & channel[alloc_channel].holding then
      assert !(free_put & channel[alloc_channel].held = free_put_page) "link written into a page being freed";
      write_link(channel[alloc_channel].held, new_page);
    end;

    -- EDGE: FREE LIST
    if alloc_any then
      for i: 0..PAGES-2 do
        if i + 1 < free_count then
          free_list[i] := free_list[i + 1];
        end;
      end;
      free_count := free_count - 1;
      undefine free_list[free_count];
      assert place[new_page] = FREE_LIST "allocated page was not free";
      place[new_page] := CHANNEL;
    end;
    if free_put then
      free_list[free_count] := free_put_page;
      free_count := free_count + 1;
      place[free_put_page] := FREE_LIST;
      undefine next_page[free_put_page];
      undefine page_event[free_put_page];
      undefine page_index[free_put_page];
      undefine page_length[free_put_page];
    end;

    -- EDGE: PAGES NEITHER RESERVED NOR HELD
    unreserved := 0;
    for c: channel_t do
      unreserved := unreserved + channel[c].unreserve;
      channel[c].unreserve := 0;
    end;
    available := available + (free_put ? 1 : 0) + unreserved - granted;

    -- EDGE: CHANNELS
    for c: channel_t do
      if alloc_any & alloc_channel = c then
        if channel[c].holding then
          channel[c].previous := channel[c].held;
          channel[c].pages_left := channel[c].pages_left - 1;
        end;
        channel[c].held := new_page;
        channel[c].alloc_req := false;
        channel[c].holding := true;
      end;

      switch channel[c].state
      case IDLE:
        if hit[c] then
          channel[c].state := CAPTURE;
          channel[c].first := channel[c].held;
          channel[c].current := 0;
          channel[c].length := (action[c] = HIT_ONE) ? 1 : 2;
          channel[c].pages_left := channel[c].length;
          channel[c].alloc_req := true;
          fill_page(c, channel[c].held, 0);
        end;

      case CAPTURE:
        -- A page is started only once the page after it is held.
        if action[c] = ADVANCE & channel[c].current < channel[c].length - 1
           & channel[c].length - channel[c].pages_left > channel[c].current
           & !(alloc_any & alloc_channel = c) then
          channel[c].current := channel[c].current + 1;
          fill_page(c, channel[c].held, channel[c].current);
          channel[c].alloc_req := true;
        elsif action[c] = ACCEPT & channel[c].current = channel[c].length - 1
              & !channel[c].alloc_req & channel[c].pages_left = 0 then
          channel[c].state := COMPLETE;
        elsif action[c] = REJECT then
          channel[c].state := DISCARD;
        end;

      case DISCARD:
        if !channel[c].alloc_req then
          channel[c].state := RETURN_WAIT;
        end;

      case COMPLETE:
        if completing & complete_channel = c then
          channel[c].state := IDLE;
          channel[c].generation := 1 - channel[c].generation;
          undefine channel[c].first;
          undefine channel[c].previous;
          undefine channel[c].current;
          undefine channel[c].length;
          undefine channel[c].pages_left;
        end;

      case RETURN_WAIT:
        if return_take & return_channel = c then
          channel[c].state := IDLE;
          channel[c].generation := 1 - channel[c].generation;
          channel[c].unreserve := channel[c].pages_left;
          undefine channel[c].first;
          undefine channel[c].previous;
          undefine channel[c].current;
          undefine channel[c].length;
          undefine channel[c].pages_left;
        end;
      end;
    end;
  end;
end;

-- OWNERSHIP

invariant "free list holds free pages once each"
  forall i: 0..PAGES-1 do
    i < free_count ->
      (place[free_list[i]] = FREE_LIST
       & forall j: 0..PAGES-1 do (j < free_count & j != i) -> free_list[j] != free_list[i] end)
  end
  & forall p: page_t do place[p] = FREE_LIST -> is_free(p) end;

invariant "channel pages are held by the channel"
  forall c: channel_t do
    channel[c].holding -> place[channel[c].held] = CHANNEL
  end;

invariant "reservations are covered by free pages"
  free_count = available
    + (channel[0].state != IDLE ? channel[0].pages_left : 0) + channel[0].unreserve
    + (channel[0].state = IDLE & !channel[0].holding ? 1 : 0)
    + (channel[1].state != IDLE ? channel[1].pages_left : 0) + channel[1].unreserve
    + (channel[1].state = IDLE & !channel[1].holding ? 1 : 0);

invariant "returned pages wait on the walker's list"
  forall p: page_t do place[p] = RETURNED -> walk_busy & on_list(walk_page, walk_last, p) end;

invariant "readout pages are read or being freed"
  forall p: page_t do
    place[p] = READOUT ->
      (holding & !isundefined(read_page) & read_page = p) | (free_valid & free_page = p)
  end;

invariant "read requests in flight fit the skid buffer"
  used = skid_count + in_flight();

-- STREAM

invariant "no idle cycle inside the stream"
  skid_count = 0 -> gap_allowed;

-- REACHED CASES

cover "chain continued at an event end"
  ended & holding & waiting > 0;

cover "completion held for a full skid buffer"
  direct_valid;

cover "skid buffer full"
  skid_count = SKID;

cover "walker yields to a readout free"
  walk_busy & free_valid;

cover "return while the walker is busy"
  walk_busy & exists c: channel_t do channel[c].state = RETURN_WAIT end;

cover "two completions meet"
  channel[0].state = COMPLETE & channel[1].state = COMPLETE;

cover "allocation and free together"
  free_valid & exists c: channel_t do channel[c].alloc_req end;

cover "free list empty"
  free_count = 0;

-- PROGRESS
-- A waiting event or a read in flight reaches ev_valid within a fixed number
-- of cycles, and a word on ev_valid stays until ev_ready takes it, so the
-- readout drains whenever ev_ready is eventually high.

invariant "waiting work reaches ev_valid"
  starved <= START_LIMIT;
