const
  LANES : 2;
  SLOTS : 3;                    -- reorder slots, the credit window in frames
  SEQ_MOD : 6;                  -- two laps of slots, so a stale record shows
  TAGS : 2;
  QUEUE : 2;                    -- records in the core to tx queue

  -- BROKEN RULES, all false in the checked model
  BAD_FREE_ON_PUSH : false;       -- packer frees a slot when it queues the record

  -- RULES AS FIRST WRITTEN, all false in the checked model
  SPEC_LOADER_SCAN_ONLY : false;  -- loader waits only for lanes that are scanning the bank

type
  seq_t : 0 .. SEQ_MOD - 1;
  slot_t : 0 .. SLOTS - 1;
  lane_t : 0 .. LANES - 1;
  half_t : 0 .. 1;
  bank_t : 0 .. 1;
  tag_t : scalarset(TAGS);
  arrival_t : enum { A_TU, A_TABLE, A_ABORTED };

  status_t : enum { ST_OK, ST_ABORT_LINK, ST_ABORT_TABLE, ST_ABORT_LANE,
                    ST_TABLE_OK, ST_TABLE_FAIL };

  frame_t : record
    kind : enum { F_TU, F_TABLE };
    seq : seq_t;
    tag : tag_t;
    bank : bank_t;              -- TABLE only
  end;

  coef_half_t : record
    state : enum { C_FREE, C_LOADING, C_READY, C_SCANNING };
    seq : seq_t;
    bank : bank_t;
    generation : boolean;       -- bank contents at dispatch
  end;

  level_half_t : record
    state : enum { L_FREE, L_WRITING, L_DONE, L_COPYING };
    seq : seq_t;
  end;

  lane_state_t : record
    coef : array [half_t] of coef_half_t;
    level : array [half_t] of level_half_t;
    fill : half_t;              -- next coefficient half the core loads
    scan : half_t;              -- next coefficient half the lane scans
    write : half_t;             -- next level half the lane writes
  end;

  slot_state_t : record
    state : enum { S_FREE, S_WAIT, S_COPYING, S_READY, S_QUEUED };
    seq : seq_t;
    data : seq_t;               -- TU whose levels the slot holds
    status : status_t;
  end;

  bank_state_t : record
    valid : boolean;
    tag : tag_t;
    generation : boolean;
  end;

  record_t : record
    seq : seq_t;
    data : seq_t;
    status : status_t;
  end;

var
  -- CORE
  store : array [slot_t] of frame_t;            -- TU store, input order
  store_len : 0 .. SLOTS;
  slot : array [slot_t] of slot_state_t;        -- reorder memory
  bank : array [bank_t] of bank_state_t;
  loader_busy : boolean;
  copy_busy : boolean;
  copy_lane : lane_t;
  copy_half : half_t;
  next_seq : seq_t;                             -- next number admitted
  packed : seq_t;                               -- newest record queued
  retired : seq_t;                              -- newest record sent in full
  delivered : seq_t;                            -- newest record the host has

  -- LANES
  lane : array [lane_t] of lane_state_t;

  -- TRANSMIT
  queue : array [0 .. QUEUE - 1] of record_t;
  queue_len : 0 .. QUEUE;
  tx_training : boolean;

-- NUMBERS
function inc(s : seq_t) : seq_t;
begin
  return (s + 1) % SEQ_MOD;
end;

function dist(first : seq_t; second : seq_t) : seq_t;
begin
  return (second - first + SEQ_MOD) % SEQ_MOD;
end;

function slot_of(s : seq_t) : slot_t;
begin
  return s % SLOTS;
end;

function in_flight() : seq_t;
begin
  return dist(inc(retired), next_seq);
end;

-- RESOURCE QUERIES
function any_loading() : boolean;
begin
  return exists i : lane_t do exists h : half_t do lane[i].coef[h].state = C_LOADING end end;
end;

-- A TU is dispatched from the start of its load until its scan ends.
function bank_named(b : bank_t) : boolean;
begin
  return exists i : lane_t do exists h : half_t do
    lane[i].coef[h].state != C_FREE & lane[i].coef[h].bank = b &
    (!SPEC_LOADER_SCAN_ONLY | lane[i].coef[h].state = C_SCANNING)
  end end;
end;

function scanning_with(i : lane_t; h : half_t; b : bank_t) : boolean;
begin
  return lane[i].coef[h].state = C_SCANNING & lane[i].coef[h].bank = b;
end;

procedure finish_slot(s : seq_t; status : status_t);
begin
  assert slot[slot_of(s)].state = S_WAIT | slot[slot_of(s)].state = S_COPYING
    "ownership: record finished in a slot that is not waiting for it";
  assert slot[slot_of(s)].seq = s "ownership: slot holds another number";
  slot[slot_of(s)].state := S_READY;
  slot[slot_of(s)].status := status;
  undefine slot[slot_of(s)].data;
end;

procedure store_pop();
begin
  for i : 0 .. SLOTS - 2 do
    if i + 1 < store_len then store[i] := store[i + 1]; end;
  end;
  store_len := store_len - 1;
  undefine store[store_len];
end;

startstate "reset"
begin
  undefine store;
  store_len := 0;
  for s : slot_t do
    undefine slot[s];
    slot[s].state := S_FREE;
  end;
  for b : bank_t do
    undefine bank[b];
    bank[b].valid := false;
  end;
  loader_busy := false;
  copy_busy := false;
  undefine copy_lane;
  undefine copy_half;
  next_seq := 0;
  packed := SEQ_MOD - 1;
  retired := SEQ_MOD - 1;
  delivered := SEQ_MOD - 1;
  for i : lane_t do
    for h : half_t do
      undefine lane[i].coef[h];
      lane[i].coef[h].state := C_FREE;
      undefine lane[i].level[h];
      lane[i].level[h].state := L_FREE;
    end;
    lane[i].fill := 0;
    lane[i].scan := 0;
    lane[i].write := 0;
  end;
  undefine queue;
  queue_len := 0;
  tx_training := false;
end;

-- ADMISSION
-- The receiver commits a frame and the core allocates its slot in input order.
-- A frame aborted on the link goes straight to the packer.
ruleset kind : arrival_t; t : tag_t; b : bank_t do
  rule "admit frame"
    in_flight() < SLOTS & store_len < SLOTS & (kind = A_TABLE | b = 0)
  ==>
  var s : slot_t;
  begin
    s := slot_of(next_seq);
    assert slot[s].state = S_FREE "ownership: slot allocated while in use";
    undefine slot[s];
    slot[s].seq := next_seq;
    if kind = A_ABORTED then
      slot[s].state := S_READY;
      slot[s].status := ST_ABORT_LINK;
    else
      slot[s].state := S_WAIT;
      undefine store[store_len];
      if kind = A_TU then store[store_len].kind := F_TU;
      else
        store[store_len].kind := F_TABLE;
        store[store_len].bank := b;
      end;
      store[store_len].seq := next_seq;
      store[store_len].tag := t;
      store_len := store_len + 1;
    end;
    next_seq := inc(next_seq);
  end;
end;

-- CORE CYCLE
-- Every unit reads the state at the clock edge, so a resource freed in a
-- cycle is seen free in the next one.
ruleset load_done : boolean; write_done : boolean; copy_done : boolean do
  rule "core cycle"
    (!load_done | any_loading()) & (!write_done | loader_busy) & (!copy_done | copy_busy)
  ==>
  var old_lane : array [lane_t] of lane_state_t;
      old_slot : array [slot_t] of slot_state_t;
      old_bank : array [bank_t] of bank_state_t;
      old_store_len : 0 .. SLOTS;
      head : frame_t;
      found : boolean;
      use : bank_t;
      oldest : seq_t;
      pick_lane : lane_t;
      pick_half : half_t;
      item : record_t;
      s : seq_t;
  begin
    old_lane := lane;
    old_slot := slot;
    old_bank := bank;
    old_store_len := store_len;

    -- dispatcher and loader
    if old_store_len > 0 then
      head := store[0];
      if head.kind = F_TU then
        if any_loading() then
          if load_done then
            for i : lane_t do for h : half_t do
              if old_lane[i].coef[h].state = C_LOADING then lane[i].coef[h].state := C_READY; end;
            end end;
            store_pop();
          end;
        else
          found := false;
          for b : bank_t do
            if old_bank[b].valid then
              if old_bank[b].tag = head.tag then found := true; use := b; end;
            end;
          end;
          if !found then
            finish_slot(head.seq, ST_ABORT_TABLE);
            store_pop();
          else
            found := false;
            for i : lane_t do
              if !found & old_lane[i].coef[old_lane[i].fill].state = C_FREE then
                found := true;
                lane[i].coef[old_lane[i].fill].state := C_LOADING;
                lane[i].coef[old_lane[i].fill].seq := head.seq;
                lane[i].coef[old_lane[i].fill].bank := use;
                lane[i].coef[old_lane[i].fill].generation := old_bank[use].generation;
                lane[i].fill := 1 - old_lane[i].fill;
              end;
            end;
          end;
        end;
      else
        if loader_busy then
          if write_done then
            bank[head.bank].valid := true;
            bank[head.bank].tag := head.tag;
            if isundefined(old_bank[head.bank].generation) then bank[head.bank].generation := true;
            else bank[head.bank].generation := !old_bank[head.bank].generation; end;
            loader_busy := false;
            finish_slot(head.seq, ST_TABLE_OK);
            store_pop();
          end;
        elsif !bank_named(head.bank) then
          loader_busy := true;
          bank[head.bank].valid := false;
          undefine bank[head.bank].tag;
        end;
      end;
    end;

    -- copy of finished level halves, oldest first
    if copy_busy then
      if copy_done then
        s := old_lane[copy_lane].level[copy_half].seq;
        assert old_slot[slot_of(s)].state = S_COPYING & old_slot[slot_of(s)].seq = s
          "ownership: copy into a slot it does not own";
        finish_slot(s, ST_OK);
        slot[slot_of(s)].data := s;
        lane[copy_lane].level[copy_half].state := L_FREE;
        undefine lane[copy_lane].level[copy_half].seq;
        copy_busy := false;
        undefine copy_lane;
        undefine copy_half;
      end;
    else
      found := false;
      for i : lane_t do for h : half_t do
        if old_lane[i].level[h].state = L_DONE then
          if !found | dist(inc(retired), old_lane[i].level[h].seq) < dist(inc(retired), oldest) then
            found := true;
            oldest := old_lane[i].level[h].seq;
            pick_lane := i;
            pick_half := h;
          end;
        end;
      end end;
      if found then
        assert old_slot[slot_of(oldest)].state = S_WAIT & old_slot[slot_of(oldest)].seq = oldest
          "ownership: copy starts into a slot that is not waiting";
        slot[slot_of(oldest)].state := S_COPYING;
        lane[pick_lane].level[pick_half].state := L_COPYING;
        copy_busy := true;
        copy_lane := pick_lane;
        copy_half := pick_half;
      end;
    end;

    -- packer, in input order
    s := inc(packed);
    if queue_len < QUEUE & dist(inc(retired), s) < in_flight() then
      if old_slot[slot_of(s)].state = S_READY then
        assert old_slot[slot_of(s)].seq = s "order: packer reads a slot of another number";
        undefine item;
        item.seq := s;
        item.status := old_slot[slot_of(s)].status;
        if item.status = ST_OK then item.data := old_slot[slot_of(s)].data; end;
        queue[queue_len] := item;
        queue_len := queue_len + 1;
        packed := s;
        if BAD_FREE_ON_PUSH then
          undefine slot[slot_of(s)];
          slot[slot_of(s)].state := S_FREE;
          retired := s;
        else
          slot[slot_of(s)].state := S_QUEUED;
        end;
      end;
    end;
  end;
end;

-- LANE CYCLES
-- A scan ends after any number of lane clocks.
ruleset i : lane_t do
  rule "lane ends scan"
    exists h : half_t do lane[i].coef[h].state = C_SCANNING end
  ==>
  begin
    for c : half_t do
      if lane[i].coef[c].state = C_SCANNING then
        assert bank[lane[i].coef[c].bank].valid &
               bank[lane[i].coef[c].bank].generation = lane[i].coef[c].generation
          "data: rates changed during the scan";
        for l : half_t do
          if lane[i].level[l].state = L_WRITING then
            assert lane[i].level[l].seq = lane[i].coef[c].seq "data: levels written for another TU";
            lane[i].level[l].state := L_DONE;
          end;
        end;
        undefine lane[i].coef[c];
        lane[i].coef[c].state := C_FREE;
      end;
    end;
  end;

  rule "lane starts scan"
    !exists h : half_t do lane[i].coef[h].state = C_SCANNING end &
    lane[i].coef[lane[i].scan].state = C_READY & lane[i].level[lane[i].write].state = L_FREE
  ==>
  var h : half_t;
      w : half_t;
  begin
    h := lane[i].scan;
    w := lane[i].write;
    assert bank[lane[i].coef[h].bank].valid &
           bank[lane[i].coef[h].bank].generation = lane[i].coef[h].generation
      "data: TU scans with rates other than those at dispatch";
    lane[i].coef[h].state := C_SCANNING;
    lane[i].level[w].state := L_WRITING;
    lane[i].level[w].seq := lane[i].coef[h].seq;
    lane[i].scan := 1 - h;
    lane[i].write := 1 - w;
  end;
end;

-- LANE RESET
-- Every TU assigned to the lane returns ABORT_LANE until its levels have
-- been copied in full. A table write in progress leaves its bank empty.
ruleset i : lane_t do
  rule "lane reset"
    true
  ==>
  var head : frame_t;
  begin
    for h : half_t do
      if lane[i].coef[h].state = C_LOADING then
        finish_slot(lane[i].coef[h].seq, ST_ABORT_LANE);
        store_pop();
      elsif lane[i].coef[h].state = C_READY then
        finish_slot(lane[i].coef[h].seq, ST_ABORT_LANE);
      end;
      if lane[i].level[h].state != L_FREE then
        finish_slot(lane[i].level[h].seq, ST_ABORT_LANE);
      end;
      undefine lane[i].coef[h];
      lane[i].coef[h].state := C_FREE;
      undefine lane[i].level[h];
      lane[i].level[h].state := L_FREE;
    end;
    lane[i].fill := 0;
    lane[i].scan := 0;
    lane[i].write := 0;
    if copy_busy then
      if copy_lane = i then
        copy_busy := false;
        undefine copy_lane;
        undefine copy_half;
      end;
    end;
    if loader_busy then
      head := store[0];
      undefine bank[head.bank];
      bank[head.bank].valid := false;
      loader_busy := false;
      finish_slot(head.seq, ST_TABLE_FAIL);
      store_pop();
    end;
  end;
end;

-- TRANSMIT
rule "record sent in full"
  !tx_training & queue_len > 0
==>
var item : record_t;
begin
  item := queue[0];
  for k : 0 .. QUEUE - 2 do
    if k + 1 < queue_len then queue[k] := queue[k + 1]; end;
  end;
  queue_len := queue_len - 1;
  undefine queue[queue_len];

  assert item.seq = inc(delivered) "order: record out of sequence";
  delivered := item.seq;
  if item.status = ST_OK then
    assert item.data = item.seq "data: record carries another TU's levels";
  end;
  if !BAD_FREE_ON_PUSH then
    assert slot[slot_of(item.seq)].state = S_QUEUED & slot[slot_of(item.seq)].seq = item.seq
      "ownership: slot freed before its record was sent";
    undefine slot[slot_of(item.seq)];
    slot[slot_of(item.seq)].state := S_FREE;
    retired := item.seq;
  end;
end;

-- The packer resends from the first record not sent in full.
rule "transmit reset"
  true
==>
begin
  undefine queue;
  queue_len := 0;
  for s : slot_t do
    if slot[s].state = S_QUEUED then slot[s].state := S_READY; end;
  end;
  packed := retired;
  tx_training := true;
end;

rule "return link aligned"
  tx_training
==>
begin
  tx_training := false;
end;

-- PROPERTIES
invariant "ownership: bank written while a TU scans with it"
  !loader_busy | store_len = 0 |
  !exists i : lane_t do exists h : half_t do scanning_with(i, h, store[0].bank) end end;

liveness "every admitted frame sent"
  inc(retired) = next_seq;
