-- CONSTANTS

const
  PORTS: 2;
  BANKS: 2;
  PAGE_WORDS: 2;       -- words of a page and slots of the insert buffer, 8 in the design
  CREDITS: 2;          -- of port 0, 64 in the design
  BACKGROUND_CREDITS: 1;  -- of port 1
  PAGES: 3;            -- all credits together
  SENT_MOD: 4;         -- sent-frame count, 2^16 in the design
  TABLE_DEPTH: 2;      -- descriptors held by a port
  STORE_BUDGET: 3;     -- frames port 0 stores in a run
  BACKGROUND_BUDGET: 1;   -- frames port 1 stores in a run

-- TYPES

type
  port_t: 0..PORTS-1;
  bank_t: 0..BANKS-1;
  page_t: 0..PAGES-1;
  word_t: 0..PAGE_WORDS-1;
  length_t: 1..PAGE_WORDS;
  sent_t: 0..SENT_MOD-1;

  -- live frame offered at the FIFO read point in a cycle between frames
  input_t: enum {
    IDLE,
    PASS_ONE,
    DROP_ONE, DROP_TWO,
    DUPLICATE_ONE, DUPLICATE_TWO, DUPLICATE_LONG,
    HOLD_ONE, HOLD_TWO
  };

  store_word_t: record     -- store pins of a port
    valid: boolean;
    first: boolean;
    last: boolean;
    abort: boolean;
    word: word_t;
    release_at: sent_t;
  end;

  descriptor_t: record
    page: page_t;
    start: bank_t;
    words: length_t;
    release_at: sent_t;
  end;

  given_t: record          -- descriptor given to the port, as the top sees it
    desc: descriptor_t;
    reads: 0..PAGE_WORDS;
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
    slot: word_t;
    content: content_t;
  end;

-- STATE

var
  cycle: bank_t;                                      -- top cycle modulo the bank count

  -- port: live stream and store tap
  live_length: array [port_t] of 0..PAGE_WORDS+1;     -- 0 between frames
  live_word: array [port_t] of 0..PAGE_WORDS+1;
  live_removed: array [port_t] of boolean;
  live_stored: array [port_t] of boolean;
  credits: array [port_t] of 0..CREDITS;
  stores_left: array [port_t] of 0..STORE_BUDGET;
  sent: array [port_t] of sent_t;

  -- port: stored frames and insert buffer
  table: array [port_t] of array [0..TABLE_DEPTH-1] of descriptor_t;
  table_count: array [port_t] of 0..TABLE_DEPTH;
  slots: array [port_t] of array [word_t] of slot_t;
  inserting: array [port_t] of boolean;
  gap_insert: array [port_t] of boolean;              -- FIFO read paused for it
  taking: array [port_t] of 0..PAGE_WORDS;

  -- registers crossing between port and top
  store_pin: array [port_t] of store_word_t;
  take_pin: array [port_t] of boolean;
  desc_pin_valid: array [port_t] of boolean;
  desc_pin: array [port_t] of descriptor_t;
  data_pin: array [port_t] of read_t;
  credit_pin: array [port_t] of boolean;

  -- top: replay manager
  open: array [port_t] of boolean;
  open_page: array [port_t] of page_t;
  open_start: array [port_t] of bank_t;
  open_release: array [port_t] of sent_t;
  queue: array [port_t] of array [0..CREDITS-1] of descriptor_t;
  queue_count: array [port_t] of 0..CREDITS;
  given: array [port_t] of array [0..TABLE_DEPTH-1] of given_t;
  given_count: array [port_t] of 0..TABLE_DEPTH;
  taken_seen: array [port_t] of 0..PAGE_WORDS;
  read_stage: array [port_t] of read_t;
  credit_owed: array [port_t] of 0..CREDITS;

  -- top: banks and page list
  turn: array [bank_t] of port_t;                      -- round-robin priority
  page_free: array [page_t] of boolean;
  page_owner: array [page_t] of port_t;                -- model only
  cell: array [bank_t] of array [page_t] of word_t;    -- word index written, model only

  -- frames stored and not yet sent again, in store order, model only
  order: array [port_t] of array [0..CREDITS-1] of page_t;
  order_count: array [port_t] of 0..CREDITS;

-- HELPERS

function CreditLimit(p: port_t): 1..CREDITS;
begin
  if p = 1 then
    return BACKGROUND_CREDITS;
  endif;
  return CREDITS;
end;

function Due(p: port_t): boolean;
begin
  return (sent[p] + SENT_MOD - table[p][0].release_at) % SENT_MOD < SENT_MOD / 2;
end;

function Ready(p: port_t): boolean;
begin
  for w: word_t do
    if w < table[p][0].words then
      if !slots[p][w].full then
        return false;
      endif;
      if slots[p][w].content.page != table[p][0].page then
        return false;
      endif;
    endif;
  end;
  return true;
end;

function InputLength(i: input_t): 0..PAGE_WORDS+1;
begin
  switch i
  case IDLE: return 0;
  case PASS_ONE, DROP_ONE, DUPLICATE_ONE, HOLD_ONE: return 1;
  case DROP_TWO, DUPLICATE_TWO, HOLD_TWO: return 2;
  case DUPLICATE_LONG: return PAGE_WORDS + 1;
  endswitch;
end;

-- Port 0 takes every kind of frame. Port 1 only stores two-word duplicates,
-- which is enough to contend for banks, pages and read grants.
function Offered(p: port_t; i: input_t): boolean;
begin
  if stores_left[p] = 0 & (i = DUPLICATE_ONE | i = DUPLICATE_TWO | i = DUPLICATE_LONG | i = HOLD_ONE | i = HOLD_TWO) then
    return false;
  endif;
  if p = 1 then
    return i = IDLE | i = DUPLICATE_TWO;
  endif;
  return i != DROP_ONE & i != DUPLICATE_TWO;
end;

function Accepts(p: port_t; i: input_t): boolean;
begin
  if !Offered(p, i) then
    return false;
  endif;
  if i = IDLE then
    return true;
  endif;
  return live_length[p] = 0 & !(inserting[p] & gap_insert[p]);
end;

procedure FreePage(p: port_t; n: page_t);
begin
  assert !page_free[n] & page_owner[n] = p "page freed by a port that does not own it";
  page_free[n] := true;
  undefine page_owner[n];
  for b: bank_t do
    undefine cell[b][n];
  end;
  assert credit_owed[p] < CreditLimit(p) "credit returned twice";
  credit_owed[p] := credit_owed[p] + 1;
end;

function OwnedPages(p: port_t): 0..PAGES;
var n: 0..PAGES;
begin
  n := 0;
  for k: page_t do
    if !page_free[k] then
      if page_owner[k] = p then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

procedure ClearStorePin(p: port_t);
begin
  store_pin[p].valid := false;
  store_pin[p].abort := false;
  undefine store_pin[p].first;
  undefine store_pin[p].last;
  undefine store_pin[p].word;
  undefine store_pin[p].release_at;
end;

-- START

startstate
begin
  cycle := 0;
  for p: port_t do
    live_length[p] := 0;
    live_word[p] := 0;
    live_removed[p] := false;
    live_stored[p] := false;
    credits[p] := CreditLimit(p);
    stores_left[p] := STORE_BUDGET;
    if p = 1 then
      stores_left[p] := BACKGROUND_BUDGET;
    endif;
    sent[p] := 0;
    undefine table[p];
    table_count[p] := 0;
    for w: word_t do
      slots[p][w].full := false;
      undefine slots[p][w].content;
    end;
    inserting[p] := false;
    gap_insert[p] := false;
    taking[p] := 0;
    ClearStorePin(p);
    take_pin[p] := false;
    desc_pin_valid[p] := false;
    undefine desc_pin[p];
    data_pin[p].valid := false;
    undefine data_pin[p].slot;
    undefine data_pin[p].content;
    credit_pin[p] := false;
    open[p] := false;
    undefine open_page[p];
    undefine open_start[p];
    undefine open_release[p];
    undefine queue[p];
    queue_count[p] := 0;
    undefine given[p];
    given_count[p] := 0;
    taken_seen[p] := 0;
    read_stage[p].valid := false;
    undefine read_stage[p].slot;
    undefine read_stage[p].content;
    credit_owed[p] := 0;
    undefine order[p];
    order_count[p] := 0;
  end;
  for b: bank_t do
    turn[b] := 0;
  end;
  for n: page_t do
    page_free[n] := true;
    undefine page_owner[n];
  end;
  undefine cell;
end;

-- CLOCK

ruleset in0: input_t; in1: input_t do
rule "clock"
  Accepts(0, in0) & Accepts(1, in1)
==>
var
  offered: array [port_t] of input_t;
  old_store: array [port_t] of store_word_t;
  old_take: array [port_t] of boolean;
  old_desc_valid: array [port_t] of boolean;
  old_desc: array [port_t] of descriptor_t;
  old_data: array [port_t] of read_t;
  old_credit: array [port_t] of boolean;
  old_read: array [port_t] of read_t;
  old_free: array [page_t] of boolean;
  busy: array [bank_t] of boolean;
  wants: array [port_t] of boolean;
  want_bank: array [port_t] of bank_t;
  want_entry: array [port_t] of 0..TABLE_DEPTH-1;
  want_word: array [port_t] of word_t;
  winner: port_t;
  found: boolean;
  bank: bank_t;
  page: page_t;
  entry: 0..TABLE_DEPTH-1;
  length: 0..PAGE_WORDS+1;
  take: boolean;
  stored_now: boolean;
  removed_now: boolean;
  w: 0..PAGE_WORDS+1;
begin
  offered[0] := in0;
  offered[1] := in1;

  -- registers read this cycle
  old_store := store_pin;
  old_take := take_pin;
  old_desc_valid := desc_pin_valid;
  old_desc := desc_pin;
  old_data := data_pin;
  old_credit := credit_pin;
  old_read := read_stage;
  old_free := page_free;

  for b: bank_t do
    busy[b] := false;
  end;
  for p: port_t do
    if old_store[p].valid then
      busy[(cycle + p) % BANKS] := true;
    endif;
  end;

  -- TOP: TAKES SEEN, PAGE FREE
  for p: port_t do
    if old_take[p] then
      assert given_count[p] > 0 "take without a descriptor";
      taken_seen[p] := taken_seen[p] + 1;
      if taken_seen[p] = given[p][0].desc.words then
        FreePage(p, given[p][0].desc.page);
        if given_count[p] > 1 then
          given[p][0] := given[p][1];
        else
          undefine given[p][0];
        endif;
        undefine given[p][1];
        given_count[p] := given_count[p] - 1;
        taken_seen[p] := 0;
      endif;
    endif;
  end;

  -- TOP: READ REQUESTS
  for p: port_t do
    wants[p] := false;
    if given_count[p] > 0 then
      if given[p][0].reads < given[p][0].desc.words then
        wants[p] := true;
        want_entry[p] := 0;
      elsif given_count[p] = 2 & given[p][1].reads < given[p][1].desc.words then
        -- slot w of the next frame is written only once its word of the frame
        -- before has been taken, or the frame before has no word w
        if taken_seen[p] > given[p][1].reads | given[p][1].reads >= given[p][0].desc.words then
          wants[p] := true;
          want_entry[p] := 1;
        endif;
      endif;
    endif;
    if wants[p] then
      want_word[p] := given[p][want_entry[p]].reads;
      want_bank[p] := (given[p][want_entry[p]].desc.start + want_word[p]) % BANKS;
    endif;
  end;

  -- TOP: BANK ARBITERS
  for p: port_t do
    read_stage[p].valid := false;
    undefine read_stage[p].slot;
    undefine read_stage[p].content;
  end;
  for b: bank_t do
    if !busy[b] then
      found := false;
      for k: port_t do
        if !found then
          winner := (turn[b] + k) % PORTS;
          if wants[winner] then
            if want_bank[winner] = b then
              found := true;
            endif;
          endif;
        endif;
      end;
      if found then
        turn[b] := (winner + 1) % PORTS;
        entry := want_entry[winner];
        page := given[winner][entry].desc.page;
        assert !isundefined(cell[b][page]) "read of a word not yet written";
        assert cell[b][page] = want_word[winner] "read returned another word";
        assert !page_free[page] & page_owner[page] = winner "read of a page the port does not own";
        read_stage[winner].valid := true;
        read_stage[winner].slot := want_word[winner];
        read_stage[winner].content.page := page;
        read_stage[winner].content.word := want_word[winner];
        given[winner][entry].reads := given[winner][entry].reads + 1;
      endif;
    endif;
  end;
  data_pin := old_read;

  -- TOP: DESCRIPTOR TO THE PORT
  desc_pin_valid[0] := false;
  desc_pin_valid[1] := false;
  undefine desc_pin;
  for p: port_t do
    if given_count[p] < TABLE_DEPTH & queue_count[p] > 0 then
      desc_pin_valid[p] := true;
      desc_pin[p] := queue[p][0];
      given[p][given_count[p]].desc := queue[p][0];
      given[p][given_count[p]].reads := 0;
      given_count[p] := given_count[p] + 1;
      if queue_count[p] > 1 then
        queue[p][0] := queue[p][1];
      else
        undefine queue[p][0];
      endif;
      undefine queue[p][1];
      queue_count[p] := queue_count[p] - 1;
    endif;
  end;

  -- TOP: STORE ADMISSION, WRITE, DESCRIPTOR, ABORT
  for p: port_t do
    if old_store[p].valid then
      bank := (cycle + p) % BANKS;
      if old_store[p].first then
        assert !open[p] "store begins inside a store";
        assert queue_count[p] < CreditLimit(p) "store refused, no descriptor";
        found := false;
        for n: page_t do
          if !found & old_free[n] & page_free[n] then
            found := true;
            page := n;
          endif;
        end;
        assert found "store refused, no page";
        page_free[page] := false;
        page_owner[page] := p;
        open[p] := true;
        open_page[p] := page;
        open_start[p] := bank;
        open_release[p] := old_store[p].release_at;
      endif;
      assert open[p] "store word outside a store";
      assert bank = (open_start[p] + old_store[p].word) % BANKS "store word in the wrong bank";
      assert page_owner[open_page[p]] = p "store into a page the port does not own";
      cell[bank][open_page[p]] := old_store[p].word;
      if old_store[p].last then
        queue[p][queue_count[p]].page := open_page[p];
        queue[p][queue_count[p]].start := open_start[p];
        queue[p][queue_count[p]].words := old_store[p].word + 1;
        queue[p][queue_count[p]].release_at := open_release[p];
        queue_count[p] := queue_count[p] + 1;
        order[p][order_count[p]] := open_page[p];
        order_count[p] := order_count[p] + 1;
        open[p] := false;
        undefine open_page[p];
        undefine open_start[p];
        undefine open_release[p];
      endif;
    endif;
    if old_store[p].abort then
      assert open[p] "abort outside a store";
      FreePage(p, open_page[p]);
      open[p] := false;
      undefine open_page[p];
      undefine open_start[p];
      undefine open_release[p];
    endif;
  end;

  -- TOP: CREDIT RETURN
  -- One credit a cycle leaves on the pin, and the rest wait in the count.
  for p: port_t do
    credit_pin[p] := credit_owed[p] > 0;
    if credit_owed[p] > 0 then
      credit_owed[p] := credit_owed[p] - 1;
    endif;
  end;

  -- PORT: MERGE POINT
  for p: port_t do
    take := false;
    ClearStorePin(p);

    -- word of a stored frame
    if inserting[p] then
      w := taking[p];
      assert slots[p][w].full "inserted frame has a gap";
      assert slots[p][w].content.page = table[p][0].page & slots[p][w].content.word = w
        "inserted word belongs to another frame";
      slots[p][w].full := false;
      undefine slots[p][w].content;
      take := true;
      taking[p] := taking[p] + 1;
    endif;

    -- live word, or the start of a live frame
    if live_length[p] = 0 then
      length := InputLength(offered[p]);
      if !inserting[p] & table_count[p] > 0 then
        if Due(p) & Ready(p) then
          removed_now := false;
          switch offered[p]
          case DROP_ONE, DROP_TWO:
            removed_now := true;
          case HOLD_ONE, HOLD_TWO:
            removed_now := credits[p] > 0;
          endswitch;
          if offered[p] = IDLE | removed_now & length >= table[p][0].words then
            inserting[p] := true;
            gap_insert[p] := (offered[p] = IDLE);
            slots[p][0].full := false;
            undefine slots[p][0].content;
            take := true;
            taking[p] := 1;
          endif;
        endif;
      endif;
      if length > 0 then
        live_length[p] := length;
        live_word[p] := 0;
        w := 0;
        stored_now := false;
        switch offered[p]
        case PASS_ONE:
          live_removed[p] := false;
        case DROP_ONE, DROP_TWO:
          live_removed[p] := true;
        case DUPLICATE_ONE, DUPLICATE_TWO, DUPLICATE_LONG:
          live_removed[p] := false;
          stored_now := credits[p] > 0;
        case HOLD_ONE, HOLD_TWO:
          stored_now := credits[p] > 0;
          live_removed[p] := stored_now;
        endswitch;
        live_stored[p] := stored_now;
        if stored_now then
          stores_left[p] := stores_left[p] - 1;
          credits[p] := credits[p] - 1;
          store_pin[p].release_at := sent[p];
          if live_removed[p] then
            store_pin[p].release_at := (sent[p] + 1) % SENT_MOD;
          endif;
        endif;
        if !live_removed[p] then
          sent[p] := (sent[p] + 1) % SENT_MOD;
        endif;
      endif;
    endif;

    -- store tap
    if live_length[p] > 0 then
      w := live_word[p];
      assert !take | live_removed[p] "inserted word overlaps a live word";
      if live_stored[p] then
        if w < PAGE_WORDS then
          store_pin[p].valid := true;
          store_pin[p].first := (w = 0);
          store_pin[p].last := (w + 1 = live_length[p]);
          store_pin[p].word := w;
          if w != 0 then
            undefine store_pin[p].release_at;
          endif;
        elsif w = PAGE_WORDS then
          store_pin[p].abort := true;
          undefine store_pin[p].release_at;
        endif;
      endif;
      if w + 1 = live_length[p] then
        live_length[p] := 0;
        live_word[p] := 0;
        live_removed[p] := false;
        live_stored[p] := false;
      else
        live_word[p] := w + 1;
      endif;
    endif;

    -- end of an inserted frame
    if inserting[p] & taking[p] = table[p][0].words then
      assert order_count[p] > 0 & order[p][0] = table[p][0].page
        "frame sent again out of store order";
      if order_count[p] > 1 then
        order[p][0] := order[p][1];
      else
        undefine order[p][0];
      endif;
      undefine order[p][1];
      order_count[p] := order_count[p] - 1;
      if table_count[p] > 1 then
        table[p][0] := table[p][1];
      else
        undefine table[p][0];
      endif;
      undefine table[p][1];
      table_count[p] := table_count[p] - 1;
      inserting[p] := false;
      gap_insert[p] := false;
      taking[p] := 0;
    endif;
    take_pin[p] := take;
  end;

  -- PORT: INPUT REGISTERS
  for p: port_t do
    if old_credit[p] then
      assert credits[p] < CreditLimit(p) "more credits than the port was given";
      credits[p] := credits[p] + 1;
    endif;
    if old_desc_valid[p] then
      assert table_count[p] < TABLE_DEPTH "more than two stored frames in the port";
      table[p][table_count[p]] := old_desc[p];
      table_count[p] := table_count[p] + 1;
    endif;
    if old_data[p].valid then
      assert !slots[p][old_data[p].slot].full "insert slot written before its word was taken";
      slots[p][old_data[p].slot].full := true;
      slots[p][old_data[p].slot].content := old_data[p].content;
    endif;
  end;

  -- The sent count matters only against a stored frame, so it is cleared
  -- while the port has none.
  for p: port_t do
    if order_count[p] = 0 & !open[p] & !store_pin[p].valid & live_length[p] = 0 then
      sent[p] := 0;
    endif;
  end;

  cycle := (cycle + 1) % BANKS;
end;
end;

-- CHECKS

function StoreStarting(p: port_t): 0..1;
begin
  if store_pin[p].valid then
    if store_pin[p].first then
      return 1;
    endif;
  endif;
  return 0;
end;

function CreditReturning(p: port_t): 0..1;
begin
  if credit_pin[p] then
    return 1;
  endif;
  return 0;
end;

ruleset p: port_t do
  invariant "credits, pages and returns add up"
    credits[p] + StoreStarting(p) + OwnedPages(p) + credit_owed[p] + CreditReturning(p) = CreditLimit(p);

  invariant "a port never holds more than its credits in descriptors"
    queue_count[p] + given_count[p] <= CreditLimit(p);
end;

liveness "every stored frame is sent again and its credit returns"
  credits[0] = CREDITS & credits[1] = BACKGROUND_CREDITS & order_count[0] = 0 & order_count[1] = 0;
