-- CONSTANTS

const
  PORTS: 2;
  BANKS: 4;
  PAGE_WORDS: 8;          -- words of a page and slots of each half of the insert buffer
  ROWS: 2;                -- rows of a page in each bank, PAGE_WORDS / BANKS
  LONG_WORDS: 9;          -- a stored frame that must be abandoned
  CREDITS: 2;             -- of port 0, 64 in the design
  BACKGROUND_CREDITS: 1;  -- of port 1
  PAGES: 3;               -- CREDITS pages for port 0, then port 1's
  SENT_MOD: 32;           -- sent-frame count, 2^18 in the design
  RELEASE: 1;             -- release count of the hold rule, at most 255 in the design
  STOP_AFTER: 2;          -- RELEASE + 1, 256 in the design
  STORE_WINDOW: 7;        -- cycles the count runs on after a store decision
  STORE_BUDGET: 2;        -- frames port 0 stores in a run
  BACKGROUND_BUDGET: 1;   -- frames port 1 stores in a run
  ARRIVING_FROM: 5;       -- word plus cycles since its grant notice, for a start on its way
  READ_LATENCY: 4;        -- bank grant to insert slot write
  SELECT_DELAY: 3;        -- FIFO read to select
  BLOCK_SPAN: 11;         -- SELECT_DELAY + PAGE_WORDS

-- TYPES

type
  port_t: 0..PORTS-1;
  bank_t: 0..BANKS-1;
  page_t: 0..PAGES-1;
  row_t: 0..ROWS-1;
  word_t: 0..PAGE_WORDS-1;
  half_t: 0..1;
  slot_index_t: 0..2*PAGE_WORDS-1;
  age_t: 0..3;            -- cycles since a slot's grant notice, 0 for none
  count_t: 0..PAGE_WORDS;
  length_t: 1..PAGE_WORDS;
  live_index_t: 0..LONG_WORDS-1;
  sent_t: 0..SENT_MOD-1;
  credit_t: 0..CREDITS;
  pointer_t: 0..2*CREDITS-1;

  -- live frame that reaches select in a cycle between frames
  input_t: enum {
    IDLE,
    PASS_ONE,
    DROP_ONE, DROP_FULL,
    DUPLICATE_ONE, DUPLICATE_FULL, DUPLICATE_LONG,
    HOLD_FULL
  };

  live_t: record           -- live frame whose word is at stage 4
    valid: boolean;
    words: 1..LONG_WORDS;
    index: live_index_t;
    remove: boolean;
    store: boolean;
    release_at: sent_t;
  end;

  store_word_t: record     -- store pins, and the same word registered at the top
    valid: boolean;
    first: boolean;
    last: boolean;
    abort: boolean;
    word: word_t;          -- model only, the top counts words itself
    release_at: sent_t;
  end;

  descriptor_t: record
    page: page_t;          -- model only at the port
    start: bank_t;
    words: length_t;
    release_at: sent_t;
  end;

  entry_t: record
    valid: boolean;
    desc: descriptor_t;
  end;

  content_t: record        -- what a stored word is, kept by the model only
    page: page_t;
    word: word_t;
  end;

  slot_t: record
    full: boolean;
    content: content_t;
  end;

  read_t: record
    valid: boolean;
    slot: slot_index_t;
    content: content_t;
  end;

  stage_t: record          -- staged read of one bank
    staged: boolean;
    half: half_t;
    index: word_t;
    page: page_t;
  end;

-- STATE

var
  phase: bank_t;                                     -- top cycle modulo the bank count

  -- port: live stream
  stage4: array [port_t] of live_t;
  removed5: array [port_t] of boolean;               -- stage 5 holds a removed word
  gap4: array [port_t] of boolean;                   -- model only, stage 4 holds a gap word
  blocked: array [port_t] of array [0..BLOCK_SPAN-1] of boolean;  -- gap word at select k cycles on
  credits: array [port_t] of credit_t;
  credit_in: array [port_t] of boolean;              -- credit_return registered at the port
  sent: array [port_t] of sent_t;
  sent_since_store: array [port_t] of 0..STOP_AFTER;
  store_window: array [port_t] of 0..STORE_WINDOW;
  stores_left: array [port_t] of 0..STORE_BUDGET;

  -- port: insert buffer
  slots: array [port_t] of array [slot_index_t] of slot_t;
  arriving: array [port_t] of array [slot_index_t] of age_t;
  head_half: array [port_t] of half_t;
  desc_in: array [port_t] of entry_t;                -- insert_desc_* registered at the port
  head: array [port_t] of entry_t;
  second: array [port_t] of entry_t;
  active: array [port_t] of boolean;
  gap_mode: array [port_t] of boolean;
  gap_age: array [port_t] of array [0..1] of boolean;  -- gap words in stages 1 and 2
  gap_behind: array [port_t] of boolean;
  active_index: array [port_t] of word_t;
  even_word: array [port_t] of slot_t;
  odd_word: array [port_t] of slot_t;
  take_pin: array [port_t] of boolean;               -- insert_take

  -- port to top
  store_pin: array [port_t] of store_word_t;

  -- top: input registers and open store
  store_in: array [port_t] of store_word_t;
  take_in: array [port_t] of boolean;
  open: array [port_t] of boolean;                   -- model only, frame_* hold a store
  frame_page: array [port_t] of page_t;
  frame_start: array [port_t] of bank_t;
  frame_word: array [port_t] of count_t;
  frame_release: array [port_t] of sent_t;

  -- top: page list
  used: array [page_t] of boolean;
  page_ready: array [port_t] of boolean;
  ready_page: array [port_t] of page_t;

  -- top: descriptor queue
  queue: array [port_t] of array [0..CREDITS-1] of descriptor_t;
  write_pointer: array [port_t] of pointer_t;
  read_pointer: array [port_t] of pointer_t;
  queue_out: array [port_t] of entry_t;              -- head_valid and the register file output

  -- top: frames in the port
  port_frames: array [port_t] of 0..2;
  oldest_taken: array [port_t] of count_t;
  oldest_words: array [port_t] of length_t;
  oldest_page: array [port_t] of page_t;
  newest_words: array [port_t] of length_t;
  newest_page: array [port_t] of page_t;
  desc_out: array [port_t] of entry_t;               -- insert_desc_*

  -- top: read sequencer and credits
  reading: array [port_t] of boolean;
  read_next: array [port_t] of count_t;
  read_page: array [port_t] of page_t;
  read_start: array [port_t] of bank_t;
  read_words: array [port_t] of length_t;
  read_half: array [port_t] of half_t;
  load_half: array [port_t] of half_t;
  stages: array [port_t] of array [bank_t] of stage_t;  -- offered reads
  queued: array [port_t] of array [bank_t] of stage_t;  -- second reads, moved up at a take
  accept_turn: array [port_t] of bank_t;
  credits_owed: array [port_t] of 0..3;
  credit_pin: array [port_t] of boolean;             -- credit_return

  -- top: banks and crossbar
  turn: array [bank_t] of port_t;                    -- round-robin priority
  read_pipe: array [port_t] of array [0..READ_LATENCY-1] of read_t;  -- last one is insert_*
  cell: array [bank_t] of array [page_t] of array [row_t] of word_t;  -- model only

  -- model only
  owned: array [page_t] of boolean;                  -- page holds a stored frame
  order: array [port_t] of array [0..CREDITS-1] of page_t;
  order_count: array [port_t] of 0..CREDITS;

-- HELPERS

function Limit(p: port_t): credit_t;
begin
  if p = 1 then
    return BACKGROUND_CREDITS;
  endif;
  return CREDITS;
end;

function PortOfPage(n: page_t): port_t;
begin
  if n < CREDITS then
    return 0;
  endif;
  return 1;
end;

function Words(i: input_t): 0..LONG_WORDS;
begin
  switch i
  case IDLE: return 0;
  case PASS_ONE, DROP_ONE, DUPLICATE_ONE: return 1;
  case DROP_FULL, DUPLICATE_FULL, HOLD_FULL: return PAGE_WORDS;
  case DUPLICATE_LONG: return LONG_WORDS;
  endswitch;
end;

function Stores(i: input_t): boolean;
begin
  switch i
  case DUPLICATE_ONE, DUPLICATE_FULL, DUPLICATE_LONG, HOLD_FULL:
    return true;
  else
    return false;
  endswitch;
end;

function Holds(i: input_t): boolean;
begin
  return i = HOLD_FULL;
end;

function OneWord(e: entry_t): boolean;
begin
  if e.valid then
    return e.desc.words = 1;
  endif;
  return false;
end;

-- Port 0 takes every kind of frame. Port 1 stores one one-word duplicate
-- before port 0 stores anything, which is enough to contend for banks and
-- read grants. A one-word drop acts as an idle cycle unless a one-word stored
-- frame can take its slot, so it comes only while the insert buffer holds one.
function Offered(p: port_t; i: input_t): boolean;
begin
  if stores_left[p] = 0 & Stores(i) then
    return false;
  endif;
  if p = 1 then
    return i = IDLE | i = DUPLICATE_ONE & stores_left[0] = STORE_BUDGET;
  endif;
  if i = DROP_ONE then
    return OneWord(head[p]) | OneWord(second[p]) | OneWord(desc_in[p]);
  endif;
  return true;
end;

-- The select stage holds the next word of the frame at stage 4
function SelectBusy(p: port_t): boolean;
begin
  if stage4[p].valid then
    return stage4[p].index + 1 < stage4[p].words;
  endif;
  return false;
end;

-- A live frame reaches select only where no gap word will be
function Accepts(p: port_t; i: input_t): boolean;
begin
  if !Offered(p, i) then
    return false;
  endif;
  if i = IDLE then
    return true;
  endif;
  if SelectBusy(p) then
    return false;
  endif;
  for k: 0..BLOCK_SPAN-1 do
    if k < Words(i) & blocked[p][k] then
      return false;
    endif;
  end;
  return true;
end;

function GapComing(p: port_t): boolean;
begin
  for k: 0..BLOCK_SPAN-1 do
    if blocked[p][k] then
      return true;
    endif;
  end;
  return false;
end;

function Due(p: port_t): boolean;
begin
  return (sent[p] + SENT_MOD - head[p].desc.release_at) % SENT_MOD < SENT_MOD / 2;
end;

-- A word on its way serves once the cycles since its notice and the word's
-- index reach ARRIVING_FROM
function Ready(p: port_t): boolean;
var s: slot_index_t;
begin
  for w: word_t do
    if w < head[p].desc.words then
      s := head_half[p] * PAGE_WORDS + w;
      if !slots[p][s].full & !(arriving[p][s] > 0 & w + arriving[p][s] >= ARRIVING_FROM) then
        return false;
      endif;
    endif;
  end;
  return true;
end;

function OwnedPages(p: port_t): 0..PAGES;
var n: 0..PAGES;
begin
  n := 0;
  for k: page_t do
    if owned[k] & PortOfPage(k) = p then
      n := n + 1;
    endif;
  end;
  return n;
end;

procedure FreePage(p: port_t; n: page_t);
begin
  assert PortOfPage(n) = p & used[n] & owned[n] "page freed by a port that does not own it";
  used[n] := false;
  owned[n] := false;
  for b: bank_t do
    undefine cell[b][n];
  end;
end;

procedure ClearStore(var s: store_word_t);
begin
  s.valid := false;
  s.abort := false;
  undefine s.first;
  undefine s.last;
  undefine s.word;
  undefine s.release_at;
end;

procedure ClearEntry(var e: entry_t);
begin
  e.valid := false;
  undefine e.desc;
end;

procedure ClearStage(var s: stage_t);
begin
  s.staged := false;
  undefine s.half;
  undefine s.index;
  undefine s.page;
end;

procedure FillStage(var s: stage_t; index: word_t; half: half_t; page: page_t);
begin
  s.staged := true;
  s.index := index;
  s.half := half;
  s.page := page;
end;

procedure ClearRead(var r: read_t);
begin
  r.valid := false;
  undefine r.slot;
  undefine r.content;
end;

procedure ClearSlot(var s: slot_t);
begin
  s.full := false;
  undefine s.content;
end;

procedure Shift(var r: sent_t; offset: sent_t);
begin
  if !isundefined(r) then
    r := (r + SENT_MOD - offset) % SENT_MOD;
  endif;
end;

procedure Rebase(p: port_t);
var offset: sent_t;
begin
  offset := sent[p];
  Shift(stage4[p].release_at, offset);
  Shift(store_pin[p].release_at, offset);
  Shift(store_in[p].release_at, offset);
  Shift(frame_release[p], offset);
  for j: 0..CREDITS-1 do
    Shift(queue[p][j].release_at, offset);
  end;
  Shift(queue_out[p].desc.release_at, offset);
  Shift(desc_out[p].desc.release_at, offset);
  Shift(desc_in[p].desc.release_at, offset);
  Shift(head[p].desc.release_at, offset);
  Shift(second[p].desc.release_at, offset);
  sent[p] := 0;
end;

-- START

startstate
begin
  phase := 0;
  for p: port_t do
    stage4[p].valid := false;
    undefine stage4[p].words;
    undefine stage4[p].index;
    undefine stage4[p].remove;
    undefine stage4[p].store;
    undefine stage4[p].release_at;
    removed5[p] := false;
    gap4[p] := false;
    for k: 0..BLOCK_SPAN-1 do
      blocked[p][k] := false;
    end;
    credits[p] := Limit(p);
    credit_in[p] := false;
    sent[p] := 0;
    sent_since_store[p] := 0;
    store_window[p] := 0;
    stores_left[p] := STORE_BUDGET;
    if p = 1 then
      stores_left[p] := BACKGROUND_BUDGET;
    endif;
    for s: slot_index_t do
      ClearSlot(slots[p][s]);
      arriving[p][s] := 0;
    end;
    head_half[p] := 0;
    ClearEntry(desc_in[p]);
    ClearEntry(head[p]);
    ClearEntry(second[p]);
    active[p] := false;
    gap_mode[p] := false;
    gap_age[p][0] := false;
    gap_age[p][1] := false;
    gap_behind[p] := false;
    active_index[p] := 0;
    ClearSlot(even_word[p]);
    ClearSlot(odd_word[p]);
    take_pin[p] := false;
    ClearStore(store_pin[p]);
    ClearStore(store_in[p]);
    take_in[p] := false;
    open[p] := false;
    undefine frame_page[p];
    undefine frame_start[p];
    undefine frame_word[p];
    undefine frame_release[p];
    page_ready[p] := false;
    undefine ready_page[p];
    undefine queue[p];
    write_pointer[p] := 0;
    read_pointer[p] := 0;
    ClearEntry(queue_out[p]);
    port_frames[p] := 0;
    oldest_taken[p] := 0;
    undefine oldest_words[p];
    undefine oldest_page[p];
    undefine newest_words[p];
    undefine newest_page[p];
    ClearEntry(desc_out[p]);
    reading[p] := false;
    read_next[p] := 0;
    undefine read_page[p];
    undefine read_start[p];
    undefine read_words[p];
    undefine read_half[p];
    load_half[p] := 0;
    for b: bank_t do
      ClearStage(stages[p][b]);
      ClearStage(queued[p][b]);
    end;
    accept_turn[p] := 0;
    credits_owed[p] := 0;
    credit_pin[p] := false;
    for k: 0..READ_LATENCY-1 do
      ClearRead(read_pipe[p][k]);
    end;
    undefine order[p];
    order_count[p] := 0;
  end;
  for b: bank_t do
    turn[b] := 0;
  end;
  for n: page_t do
    used[n] := false;
    owned[n] := false;
  end;
  undefine cell;
end;

-- CLOCK

-- Every register of the model takes its next value from the values of this
-- cycle, as the flops of the design do at one clock edge.
ruleset in0: input_t; in1: input_t do
rule "clock"
  Accepts(0, in0) & Accepts(1, in1)
==>
var
  offered: array [port_t] of input_t;
  length: array [port_t] of 0..LONG_WORDS;
  store_now: array [port_t] of boolean;
  remove_now: array [port_t] of boolean;
  release_now: array [port_t] of sent_t;
  decided: array [port_t] of boolean;
  end_word: array [port_t] of boolean;
  sent_stopped: array [port_t] of boolean;
  removed_first: array [port_t] of boolean;
  open_next: array [port_t] of boolean;
  due: array [port_t] of boolean;
  ready: array [port_t] of boolean;
  slot_start: array [port_t] of boolean;
  gap_start: array [port_t] of boolean;
  send_last: array [port_t] of boolean;
  complete: array [port_t] of boolean;
  load: array [port_t] of boolean;
  queue_read: array [port_t] of boolean;
  frames_next: array [port_t] of 0..2;
  taken_next: array [port_t] of count_t;
  words_next: array [port_t] of length_t;
  word_page: array [port_t] of page_t;
  word_start: array [port_t] of bank_t;
  word_number: array [port_t] of count_t;
  word_release: array [port_t] of sent_t;
  stage_now: array [port_t] of boolean;
  next_bank: array [port_t] of bank_t;
  busy: array [bank_t] of boolean;
  store_bank: array [port_t] of bank_t;
  request: array [port_t] of array [bank_t] of boolean;
  offer: array [bank_t] of array [port_t] of boolean;
  accept: array [port_t] of array [bank_t] of boolean;
  grant_read: array [port_t] of read_t;
  credits_due: array [port_t] of 0..5;
  refill: array [port_t] of boolean;
  found: array [port_t] of page_t;
  any_free: boolean;
  fill: boolean;
  sent_word: slot_t;
  fetch_pair: 0..PAGE_WORDS/2-1;
  k: port_t;
  c: bank_t;
  old_store: array [port_t] of store_word_t;
  old_take: array [port_t] of boolean;
  gap_words: array [port_t] of length_t;
  desc: descriptor_t;
  pick: boolean;
begin
  offered[0] := in0;
  offered[1] := in1;
  old_store := store_pin;
  old_take := take_pin;

  -- PORT: SELECT
  for p: port_t do
    length[p] := Words(offered[p]);
    store_now[p] := Stores(offered[p]) & credits[p] > 0;
    remove_now[p] := offered[p] = DROP_ONE | offered[p] = DROP_FULL | Holds(offered[p]) & store_now[p];
    release_now[p] := sent[p];
    if Holds(offered[p]) then
      release_now[p] := (sent[p] + RELEASE) % SENT_MOD;
    endif;

    -- The count stops STOP_AFTER live frames after the last stored end word,
    -- when every queued frame is due. It runs on while a store is decided and
    -- ends, because that store may still need it.
    decided[p] := false;
    if stage4[p].valid then
      decided[p] := stage4[p].index = 0 & stage4[p].store;
    endif;
    end_word[p] := false;
    if store_pin[p].valid then
      end_word[p] := store_pin[p].last;
    endif;
    sent_stopped[p] := sent_since_store[p] = STOP_AFTER & !decided[p] & store_window[p] = 0 & !end_word[p];
  end;

  -- PORT: INSERT BUFFER CONTROL
  for p: port_t do
    removed_first[p] := false;
    if stage4[p].valid then
      removed_first[p] := stage4[p].index = 0 & stage4[p].remove;
    endif;

    -- The FIFO read runs SELECT_DELAY cycles ahead of select, so a frame is
    -- still being read if its words at select reach past that.
    open_next[p] := false;
    if length[p] > 0 then
      open_next[p] := length[p] > SELECT_DELAY + 1;
    elsif SelectBusy(p) then
      open_next[p] := stage4[p].words - stage4[p].index - 2 > SELECT_DELAY;
    endif;

    due[p] := false;
    ready[p] := false;
    if head[p].valid then
      due[p] := Due(p);
      ready[p] := Ready(p);
    endif;
    slot_start[p] := false;
    gap_start[p] := false;
    undefine gap_words[p];
    if ready[p] & due[p] & !active[p] then
      gap_words[p] := head[p].desc.words;
      if removed_first[p] & head[p].desc.words <= stage4[p].words then
        slot_start[p] := !gap_behind[p];
      elsif !open_next[p] then
        gap_start[p] := true;
      endif;
    endif;

    send_last[p] := false;
    if active[p] then
      send_last[p] := active_index[p] + 1 = head[p].desc.words;
    endif;
  end;

  -- TOP: FRAMES IN THE PORT
  for p: port_t do
    complete[p] := false;
    if take_in[p] then
      assert port_frames[p] != 0 "take without a frame in the port";
      complete[p] := oldest_taken[p] + 1 = oldest_words[p];
    endif;
    load[p] := queue_out[p].valid & !reading[p] & port_frames[p] != 2;
    frames_next[p] := port_frames[p];
    if load[p] then
      frames_next[p] := frames_next[p] + 1;
    endif;
    if complete[p] then
      frames_next[p] := frames_next[p] - 1;
    endif;
    taken_next[p] := oldest_taken[p];
    if take_in[p] then
      taken_next[p] := oldest_taken[p] + 1;
    endif;
    if port_frames[p] != 0 then
      words_next[p] := oldest_words[p];
    else
      undefine words_next[p];
    endif;
    if complete[p] then
      taken_next[p] := 0;
      if port_frames[p] = 2 then
        words_next[p] := newest_words[p];
      else
        undefine words_next[p];
      endif;
    endif;
    if load[p] & frames_next[p] = 1 then
      words_next[p] := queue_out[p].desc.words;
    endif;
    queue_read[p] := write_pointer[p] != read_pointer[p] & (!queue_out[p].valid | load[p]);
  end;

  -- TOP: STORE ADDRESS
  for b: bank_t do
    busy[b] := false;
  end;
  for p: port_t do
    store_bank[p] := (phase + p) % BANKS;
    undefine word_page[p];
    undefine word_start[p];
    undefine word_number[p];
    undefine word_release[p];
    if store_in[p].valid then
      assert !busy[store_bank[p]] "two stores on one bank";
      busy[store_bank[p]] := true;
      if store_in[p].first then
        assert page_ready[p] "store refused, no page";
        word_page[p] := ready_page[p];
        word_start[p] := store_bank[p];
        word_number[p] := 0;
        word_release[p] := store_in[p].release_at;
      else
        assert open[p] "store word outside a store";
        word_page[p] := frame_page[p];
        word_start[p] := frame_start[p];
        word_number[p] := frame_word[p];
        word_release[p] := frame_release[p];
      endif;
      assert word_number[p] < PAGE_WORDS "store word beyond the page";
      assert word_number[p] = store_in[p].word "store word counted wrong";
      assert store_bank[p] = (word_start[p] + word_number[p]) % BANKS "store word in the wrong bank";
    endif;
  end;

  -- TOP: READ REQUESTS
  for p: port_t do
    stage_now[p] := false;
    if reading[p] then
      next_bank[p] := (read_start[p] + read_next[p]) % BANKS;
      stage_now[p] := !queued[p][next_bank[p]].staged;
    else
      undefine next_bank[p];
    endif;
    for b: bank_t do
      request[p][b] := stages[p][b].staged;
    end;
  end;

  -- TOP: BANK ARBITERS AND ACCEPTS
  for b: bank_t do
    pick := false;
    for j: port_t do
      offer[b][j] := false;
    end;
    if !busy[b] then
      for j: port_t do
        k := (turn[b] + j) % PORTS;
        if !pick & request[k][b] then
          pick := true;
          offer[b][k] := true;
        endif;
      end;
    endif;
  end;
  for p: port_t do
    pick := false;
    ClearRead(grant_read[p]);
    for j: bank_t do
      accept[p][j] := false;
    end;
    for j: bank_t do
      c := (accept_turn[p] + j) % BANKS;
      if !pick & offer[c][p] then
        pick := true;
        accept[p][c] := true;
        assert !isundefined(cell[c][stages[p][c].page][stages[p][c].index / BANKS])
          "read of a word not yet written";
        assert cell[c][stages[p][c].page][stages[p][c].index / BANKS] = stages[p][c].index
          "read returned another word";
        assert used[stages[p][c].page] & owned[stages[p][c].page] & PortOfPage(stages[p][c].page) = p
          "read of a page the port does not own";
        grant_read[p].valid := true;
        grant_read[p].slot := stages[p][c].half * PAGE_WORDS + stages[p][c].index;
        grant_read[p].content.page := stages[p][c].page;
        grant_read[p].content.word := stages[p][c].index;
      endif;
    end;
  end;

  -- TOP: CREDITS OWED
  for p: port_t do
    credits_due[p] := credits_owed[p];
    if complete[p] then
      credits_due[p] := credits_due[p] + 1;
    endif;
    if store_in[p].abort then
      credits_due[p] := credits_due[p] + 1;
    endif;
    assert credits_due[p] <= 4 "credit count overflows";
  end;

  -- TOP: PAGE LIST, BEFORE THIS CYCLE'S FREES
  for p: port_t do
    any_free := false;
    undefine found[p];
    for j: page_t do
      if PortOfPage(j) = p & !used[j] & !any_free then
        any_free := true;
        found[p] := j;
      endif;
    end;
    refill[p] := (!page_ready[p] | store_in[p].valid & store_in[p].first) & any_free;
  end;

  -- NEXT STATE: PORT INSERT BUFFER
  for p: port_t do

    -- word sent this cycle
    if active[p] then
      if active_index[p] % 2 = 1 then
        sent_word := odd_word[p];
      else
        sent_word := even_word[p];
      endif;
      assert !isundefined(sent_word.content.page) "inserted word read from an empty slot";
      assert sent_word.content.page = head[p].desc.page & sent_word.content.word = active_index[p]
        "inserted word belongs to another frame";
      if !gap_mode[p] then
        assert removed5[p] "inserted word overlaps a live word";
        assert !gap4[p] & !GapComing(p) "inserted word leaves ahead of a gap frame sent before it";
      endif;
    endif;

    -- even and odd registers, two words ahead
    if active[p] then
      fetch_pair := (active_index[p] / 2 + 1) % (PAGE_WORDS / 2);
    else
      fetch_pair := 0;
    endif;
    if !active[p] | active_index[p] % 2 = 0 then
      even_word[p] := slots[p][head_half[p] * PAGE_WORDS + 2 * fetch_pair];
    endif;
    if !active[p] | active_index[p] % 2 = 1 then
      odd_word[p] := slots[p][head_half[p] * PAGE_WORDS + 2 * fetch_pair + 1];
    endif;

    -- notice of a granted read, seen one cycle after the grant
    for s: slot_index_t do
      if arriving[p][s] > 0 & arriving[p][s] < 3 then
        arriving[p][s] := arriving[p][s] + 1;
      endif;
    end;
    if read_pipe[p][READ_LATENCY-1].valid then
      arriving[p][read_pipe[p][READ_LATENCY-1].slot] := 0;
    endif;
    if read_pipe[p][0].valid then
      arriving[p][read_pipe[p][0].slot] := 1;
    endif;

    -- slot clear and write, the write wins
    if active[p] then
      ClearSlot(slots[p][head_half[p] * PAGE_WORDS + active_index[p]]);
    endif;
    if read_pipe[p][READ_LATENCY-1].valid then
      assert !slots[p][read_pipe[p][READ_LATENCY-1].slot].full
        "insert slot written before its word was sent";
      slots[p][read_pipe[p][READ_LATENCY-1].slot].full := true;
      slots[p][read_pipe[p][READ_LATENCY-1].slot].content := read_pipe[p][READ_LATENCY-1].content;
    endif;

    -- end of an inserted frame
    if send_last[p] then
      assert order_count[p] > 0 & order[p][0] = head[p].desc.page "frame sent again out of store order";
      if order_count[p] > 1 then
        order[p][0] := order[p][1];
      else
        undefine order[p][0];
      endif;
      undefine order[p][1];
      order_count[p] := order_count[p] - 1;
    endif;

    -- descriptors
    if desc_in[p].valid & head[p].valid & second[p].valid & !send_last[p] then
      error "more than two stored frames in the port";
    endif;
    if send_last[p] then
      head[p] := second[p];
      ClearEntry(second[p]);
      head_half[p] := 1 - head_half[p];
    endif;
    if desc_in[p].valid then
      if !head[p].valid then
        head[p] := desc_in[p];
      else
        second[p] := desc_in[p];
      endif;
    endif;
    desc_in[p] := desc_out[p];

    -- gap words still in stages 1 to 3
    gap_behind[p] := active[p] & gap_mode[p] | gap_age[p][0] | gap_age[p][1];
    gap_age[p][1] := gap_age[p][0];
    gap_age[p][0] := active[p] & gap_mode[p];

    -- send control
    take_pin[p] := gap_start[p] | slot_start[p] | active[p] & !send_last[p];
    if gap_start[p] | slot_start[p] then
      active[p] := true;
      gap_mode[p] := gap_start[p];
      active_index[p] := 0;
    elsif active[p] then
      active[p] := !send_last[p];
      active_index[p] := (active_index[p] + 1) % PAGE_WORDS;
    endif;
    if !active[p] then
      gap_mode[p] := false;
      active_index[p] := 0;
    endif;
  end;

  -- NEXT STATE: PORT LIVE STREAM
  for p: port_t do

    -- a gap's words reach select SELECT_DELAY cycles after they are sent
    if blocked[p][0] then
      assert !SelectBusy(p) "a gap word meets a live word at select";
    endif;
    gap4[p] := blocked[p][0];
    for j: 0..BLOCK_SPAN-2 do
      blocked[p][j] := blocked[p][j + 1];
    end;
    blocked[p][BLOCK_SPAN-1] := false;
    if gap_start[p] then
      for j: 0..BLOCK_SPAN-1 do
        if j >= SELECT_DELAY & j < SELECT_DELAY + gap_words[p] then
          blocked[p][j] := true;
        endif;
      end;
    endif;

    -- store tap, from stage 4
    ClearStore(store_pin[p]);
    if stage4[p].valid & stage4[p].store then
      if stage4[p].index < PAGE_WORDS then
        store_pin[p].valid := true;
        store_pin[p].first := stage4[p].index = 0;
        store_pin[p].last := stage4[p].index + 1 = stage4[p].words;
        store_pin[p].word := stage4[p].index;
        if stage4[p].index = 0 then
          store_pin[p].release_at := stage4[p].release_at;
        endif;
      elsif stage4[p].index = PAGE_WORDS then
        store_pin[p].abort := true;
      endif;
    endif;
    removed5[p] := stage4[p].valid & stage4[p].remove;

    -- stage 4
    if length[p] > 0 then
      stage4[p].valid := true;
      stage4[p].words := length[p];
      stage4[p].index := 0;
      stage4[p].remove := remove_now[p];
      stage4[p].store := store_now[p];
      if store_now[p] then
        stage4[p].release_at := release_now[p];
      else
        undefine stage4[p].release_at;
      endif;
    elsif SelectBusy(p) then
      stage4[p].index := stage4[p].index + 1;
      undefine stage4[p].release_at;
    else
      stage4[p].valid := false;
      undefine stage4[p].words;
      undefine stage4[p].index;
      undefine stage4[p].remove;
      undefine stage4[p].store;
      undefine stage4[p].release_at;
    endif;

    -- credits and the sent count, at select
    if store_now[p] then
      stores_left[p] := stores_left[p] - 1;
    endif;

    credits[p] := credits[p] - (store_now[p] ? 1 : 0);
    if credit_in[p] then
      assert credits[p] < Limit(p) "more credits than the port was given";
      credits[p] := credits[p] + 1;
    endif;
    credit_in[p] := credit_pin[p];
    if length[p] > 0 & !remove_now[p] & !sent_stopped[p] then
      sent[p] := (sent[p] + 1) % SENT_MOD;
    endif;
    if end_word[p] then
      sent_since_store[p] := 0;
    elsif length[p] > 0 & !remove_now[p] & sent_since_store[p] < STOP_AFTER then
      sent_since_store[p] := sent_since_store[p] + 1;
    endif;
    if decided[p] then
      store_window[p] := STORE_WINDOW;
    elsif store_window[p] > 0 then
      store_window[p] := store_window[p] - 1;
    endif;
  end;

  -- NEXT STATE: TOP
  for p: port_t do

    -- store write, descriptor and abort
    if store_in[p].valid then
      if store_in[p].first then
        assert !owned[word_page[p]] "page taken twice";
        owned[word_page[p]] := true;
      endif;
      cell[store_bank[p]][word_page[p]][word_number[p] / BANKS] := word_number[p];
      open[p] := true;
      frame_page[p] := word_page[p];
      frame_start[p] := word_start[p];
      frame_word[p] := word_number[p] + 1;
      frame_release[p] := word_release[p];
      if store_in[p].last then
        assert (write_pointer[p] + 2*CREDITS - read_pointer[p]) % (2*CREDITS) < Limit(p)
          "store refused, no descriptor";
        desc.page := word_page[p];
        desc.start := word_start[p];
        desc.words := word_number[p] + 1;
        desc.release_at := word_release[p];
        queue[p][write_pointer[p] % CREDITS] := desc;
        write_pointer[p] := (write_pointer[p] + 1) % (2*CREDITS);
        assert order_count[p] < Limit(p) "more stored frames than credits";
        order[p][order_count[p]] := word_page[p];
        order_count[p] := order_count[p] + 1;
        open[p] := false;
      endif;
    endif;
    if store_in[p].abort then
      assert open[p] "abort outside a store";
      FreePage(p, frame_page[p]);
      open[p] := false;
    endif;
    if !open[p] then
      undefine frame_page[p];
      undefine frame_start[p];
      undefine frame_word[p];
      undefine frame_release[p];
    endif;

    -- page free at the last take
    if complete[p] then
      FreePage(p, oldest_page[p]);
    endif;

    -- page list
    if refill[p] then
      used[found[p]] := true;
      ready_page[p] := found[p];
    endif;
    page_ready[p] := refill[p] | page_ready[p] & !(store_in[p].valid & store_in[p].first);
    if !page_ready[p] then
      undefine ready_page[p];
    endif;

    -- descriptor given to the port
    ClearEntry(desc_out[p]);
    if load[p] then
      desc_out[p].valid := true;
      desc_out[p].desc := queue_out[p].desc;
      undefine desc_out[p].desc.start;
    endif;

    -- frames in the port
    if load[p] & frames_next[p] = 1 then
      oldest_page[p] := queue_out[p].desc.page;
    elsif complete[p] then
      if port_frames[p] = 2 then
        oldest_page[p] := newest_page[p];
      else
        undefine oldest_page[p];
      endif;
    endif;
    if load[p] then
      newest_words[p] := queue_out[p].desc.words;
      newest_page[p] := queue_out[p].desc.page;
    endif;
    port_frames[p] := frames_next[p];
    oldest_taken[p] := taken_next[p];
    if isundefined(words_next[p]) then
      undefine oldest_words[p];
    else
      oldest_words[p] := words_next[p];
    endif;
    if port_frames[p] < 2 then
      undefine newest_words[p];
      undefine newest_page[p];
    endif;
    if port_frames[p] = 0 then
      undefine oldest_page[p];
      undefine newest_words[p];
      undefine newest_page[p];
    endif;

    -- read stages, two per bank
    for b: bank_t do
      fill := stage_now[p] & next_bank[p] = b;
      if !stages[p][b].staged | accept[p][b] then
        if queued[p][b].staged then
          stages[p][b] := queued[p][b];
        elsif fill then
          FillStage(stages[p][b], read_next[p], read_half[p], read_page[p]);
        else
          ClearStage(stages[p][b]);
        endif;
        ClearStage(queued[p][b]);
      elsif fill then
        FillStage(queued[p][b], read_next[p], read_half[p], read_page[p]);
      endif;
    end;

    -- read sequencer
    if load[p] then
      reading[p] := true;
      read_next[p] := 0;
      read_half[p] := load_half[p];
      load_half[p] := 1 - load_half[p];
      read_page[p] := queue_out[p].desc.page;
      read_start[p] := queue_out[p].desc.start;
      read_words[p] := queue_out[p].desc.words;
    elsif stage_now[p] then
      reading[p] := read_next[p] + 1 != read_words[p];
      read_next[p] := read_next[p] + 1;
    endif;
    if !reading[p] then
      read_next[p] := 0;
      undefine read_half[p];
      undefine read_page[p];
      undefine read_start[p];
      undefine read_words[p];
    endif;

    -- descriptor queue output
    if queue_read[p] then
      queue_out[p].valid := true;
      queue_out[p].desc := queue[p][read_pointer[p] % CREDITS];
      undefine queue[p][read_pointer[p] % CREDITS];
      read_pointer[p] := (read_pointer[p] + 1) % (2*CREDITS);
    elsif load[p] then
      ClearEntry(queue_out[p]);
    endif;

    -- round-robin pointers
    for b: bank_t do
      if accept[p][b] then
        accept_turn[p] := (b + 1) % BANKS;
        turn[b] := (p + 1) % PORTS;
      endif;
    end;

    -- read data, registered in the bank and the crossbar
    for j: 0..READ_LATENCY-2 do
      read_pipe[p][READ_LATENCY-1-j] := read_pipe[p][READ_LATENCY-2-j];
    end;
    read_pipe[p][0] := grant_read[p];

    -- credit return
    credit_pin[p] := credits_due[p] != 0;
    credits_owed[p] := credits_due[p] - (credits_due[p] != 0 ? 1 : 0);

    -- input registers
    store_in[p] := old_store[p];
    take_in[p] := old_take[p];
  end;

  -- Only differences against the sent count matter, so every state is
  -- stored with the count at 0.
  for p: port_t do
    Rebase(p);
  end;

  phase := (phase + 1) % BANKS;
end;
end;

-- CHECKS

function Pending(p: port_t): 0..3;
var n: 0..3;
begin
  n := 0;
  if stage4[p].valid then
    if stage4[p].store & stage4[p].index = 0 then
      n := n + 1;
    endif;
  endif;
  if store_pin[p].valid then
    if store_pin[p].first then
      n := n + 1;
    endif;
  endif;
  if store_in[p].valid then
    if store_in[p].first then
      n := n + 1;
    endif;
  endif;
  return n;
end;

function Returning(p: port_t): 0..2;
var n: 0..2;
begin
  n := 0;
  if credit_pin[p] then
    n := n + 1;
  endif;
  if credit_in[p] then
    n := n + 1;
  endif;
  return n;
end;

-- A frame is at most RELEASE ahead of the count, or behind it by less than
-- half its range, so the due test never turns back.
function InRange(p: port_t; r: sent_t): boolean;
begin
  if isundefined(r) then
    return true;
  endif;
  return (sent[p] + SENT_MOD + RELEASE - r) % SENT_MOD < SENT_MOD / 2 + RELEASE;
end;

function AllInRange(p: port_t): boolean;
begin
  for j: 0..CREDITS-1 do
    if !InRange(p, queue[p][j].release_at) then
      return false;
    endif;
  end;
  return InRange(p, stage4[p].release_at) & InRange(p, store_pin[p].release_at)
    & InRange(p, store_in[p].release_at) & InRange(p, frame_release[p])
    & InRange(p, queue_out[p].desc.release_at) & InRange(p, desc_out[p].desc.release_at)
    & InRange(p, desc_in[p].desc.release_at) & InRange(p, head[p].desc.release_at)
    & InRange(p, second[p].desc.release_at);
end;

ruleset p: port_t do
  invariant "the due test of every stored frame stays in range"
    AllInRange(p);

  invariant "credits, pages and returns add up"
    credits[p] + Pending(p) + OwnedPages(p) + credits_owed[p] + Returning(p) = Limit(p);

  invariant "a port never holds more than its credits in descriptors"
    (write_pointer[p] + 2*CREDITS - read_pointer[p]) % (2*CREDITS)
      + (queue_out[p].valid ? 1 : 0) + port_frames[p] <= Limit(p);
end;

liveness "every stored frame is sent again and its credit returns"
  credits[0] = CREDITS & credits[1] = BACKGROUND_CREDITS & order_count[0] = 0 & order_count[1] = 0;
