const
  SEQ_MOD : 8;                  -- sequence numbers wrap here
  GAP_MAX : 3;                  -- largest gap returned as lost frames
  WIN_FRAMES : 3;
  WIN_UNITS : 4;
  TU_COST : 1;
  TABLE_COST : 2;
  LANES : 2;
  TAGS : 3;
  WIRE_MAX : 3;                 -- items on the host to board link
  BACK_MAX : 3;                 -- items on the board to host link

  -- CONFIGURATION
  TABLES : true;                -- host loads tables, else bank 0 holds one from the start
  RX_FAULTS : 0;                -- receive faults per run
  TX_RESETS : 0;                -- transmit resets per run

  -- BROKEN RULES, all false in the checked model
  BAD_BANK_EARLY : false;       -- host reloads a bank while its TUs are in flight
  BAD_NO_LOADER_WAIT : false;   -- loader writes a bank without waiting for its scans
  BAD_REUSE_SEQ : false;        -- host resends unanswered numbers after retraining

  -- RULES AS FIRST WRITTEN, all false in the checked model
  SPEC_ZERO_WORDS : false;      -- host sends only zero words between frames
  SPEC_TAG_ANY : false;         -- host may give a TABLE any tag
  SPEC_NAME_FAILED : false;     -- host names the tag of a TABLE that came back failed
  SPEC_LINKCTL_ONCE : false;    -- host sends one LINKCTL per return training
  SPEC_NO_BURST : false;        -- host sends no training while the return link trains
  SPEC_LINKCTL_STALE : false;   -- a LINKCTL sent before the latest return training ends it

type
  seq_t : 0 .. SEQ_MOD - 1;
  tag_t : scalarset(TAGS);
  bank_t : 0 .. 1;

  item_kind_t : enum { I_TU, I_TABLE, I_IDLE, I_LINKCTL, I_TRAIN };
  -- TU records carry no status, since the host treats them alike
  status_t : enum { ST_OK, ST_ABORT_LINK, ST_TABLE_OK, ST_TABLE_FAIL };

  wire_item_t : record
    kind : item_kind_t;
    seq : seq_t;                -- own number, or the next number for IDLE
    tag : tag_t;
    bank : bank_t;
    generation : boolean;       -- TABLE: its contents, TU: the contents it expects
    fresh : boolean;            -- LINKCTL: sent after the latest return training began
  end;

  phase_t : enum { PH_WAIT, PH_SCAN, PH_DONE };
  entry_t : record
    kind : item_kind_t;         -- undefined for a gap record
    phase : phase_t;
    status : status_t;
    tag : tag_t;
    bank : bank_t;              -- TABLE: its bank, TU: the bank it scans with
    generation : boolean;
  end;

  bank_state_t : record
    valid : boolean;
    tag : tag_t;
    generation : boolean;
  end;

  host_frame_t : record
    kind : item_kind_t;
    tag : tag_t;
    bank : bank_t;
  end;

  back_kind_t : enum { B_RESULT, B_STATUS, B_TRAIN };
  back_item_t : record
    kind : back_kind_t;
    seq : seq_t;
    status : status_t;
    retired : seq_t;
    aligned : boolean;
  end;

var
  -- HOST
  host_next : seq_t;
  host_retired : seq_t;
  host_expect : seq_t;                          -- next record the host waits for
  host_frame : array [seq_t] of host_frame_t;   -- own record of frames in flight
  host_training : boolean;
  host_return : enum { HR_ALIGNED, HR_ALIGNING, HR_TRAINING };
  host_linkctl_sent : boolean;
  host_bank_tag : array [bank_t] of tag_t;      -- newest table sent into the bank
  host_may_hold : array [bank_t] of array [tag_t] of boolean;
  host_generation : array [tag_t] of boolean;   -- contents of the newest TABLE with the tag

  -- LINKS
  wire : array [0 .. WIRE_MAX - 1] of wire_item_t;
  wire_len : 0 .. WIRE_MAX;
  back : array [0 .. BACK_MAX - 1] of back_item_t;
  back_len : 0 .. BACK_MAX;

  -- BOARD
  rx : enum { RX_TRAINING, RX_WAIT_HEADER, RX_RUN };
  rx_busy : boolean;                            -- head frame passed its header
  expected : seq_t;
  entry : array [seq_t] of entry_t;             -- TU store and reorder memory
  bank : array [bank_t] of bank_state_t;
  retired : seq_t;
  tx_training : boolean;
  status_retired : seq_t;                       -- last STATUS sent
  status_aligned : boolean;
  rx_faults_left : 0 .. RX_FAULTS;
  tx_resets_left : 0 .. TX_RESETS;

-- SEQUENCE ARITHMETIC
function inc(s : seq_t) : seq_t;
begin
  return (s + 1) % SEQ_MOD;
end;

function dist(first : seq_t; second : seq_t) : seq_t;
begin
  return (second - first + SEQ_MOD) % SEQ_MOD;
end;

-- HOST RECORD
function host_in_flight(s : seq_t) : boolean;
begin
  return dist(inc(host_retired), s) < dist(inc(host_retired), host_next);
end;

function host_frames() : seq_t;
begin
  return dist(inc(host_retired), host_next);
end;

function host_units() : 0 .. SEQ_MOD * TABLE_COST;
var units : 0 .. SEQ_MOD * TABLE_COST;
    s : seq_t;
begin
  units := 0;
  s := inc(host_retired);
  while s != host_next do
    if host_frame[s].kind = I_TABLE then units := units + TABLE_COST;
    else units := units + TU_COST; end;
    s := inc(s);
  end;
  return units;
end;

function tu_in_flight(t : tag_t) : boolean;
begin
  return exists s : seq_t do
    host_in_flight(s) & host_frame[s].kind = I_TU & host_frame[s].tag = t
  end;
end;

function bank_free(b : bank_t) : boolean;
begin
  return isundefined(host_bank_tag[b]) | !tu_in_flight(host_bank_tag[b]);
end;

-- A bank may hold the tag of its last TABLE that came back TABLE_OK and of
-- every later TABLE into it that has not come back.
function tag_free(t : tag_t) : boolean;
begin
  return forall b : bank_t do !host_may_hold[b][t] end;
end;

function table_pending(after : seq_t; b : bank_t; t : tag_t) : boolean;
begin
  return exists s : seq_t do
    s != after & dist(after, s) < dist(after, host_next) & host_in_flight(s) &
    host_frame[s].kind = I_TABLE & host_frame[s].bank = b & host_frame[s].tag = t
  end;
end;

procedure host_forget_tag(t : tag_t);
begin
  if forall b : bank_t do
       !host_may_hold[b][t] & (isundefined(host_bank_tag[b]) | host_bank_tag[b] != t)
     end then
    undefine host_generation[t];
  end;
end;

-- BOARD STATE
function on_board(s : seq_t) : boolean;
begin
  return dist(inc(retired), s) < dist(inc(retired), expected);
end;

function board_frames() : seq_t;
begin
  return dist(inc(retired), expected);
end;

function scanning() : 0 .. SEQ_MOD;
var n : 0 .. SEQ_MOD;
    s : seq_t;
begin
  n := 0;
  s := inc(retired);
  while s != expected do
    if entry[s].phase = PH_SCAN then n := n + 1; end;
    s := inc(s);
  end;
  return n;
end;

function bank_scanned(b : bank_t) : boolean;
var s : seq_t;
begin
  s := inc(retired);
  while s != expected do
    if entry[s].phase = PH_SCAN then
      if entry[s].bank = b then return true; end;
    end;
    s := inc(s);
  end;
  return false;
end;

-- oldest entry that the dispatcher and loader have not taken
function head_of_store() : 0 .. SEQ_MOD;
var s : seq_t;
begin
  s := inc(retired);
  while s != expected do
    if entry[s].phase = PH_WAIT then return s; end;
    s := inc(s);
  end;
  return SEQ_MOD;
end;

function is_head_of_store(s : seq_t) : boolean;
begin
  return head_of_store() = s;
end;

-- QUEUES
procedure wire_push(item : wire_item_t);
begin
  assert wire_len < WIRE_MAX "host link queue overflow";
  wire[wire_len] := item;
  wire_len := wire_len + 1;
end;

procedure wire_pop();
begin
  for i : 0 .. WIRE_MAX - 2 do
    if i + 1 < wire_len then wire[i] := wire[i + 1]; end;
  end;
  wire_len := wire_len - 1;
  undefine wire[wire_len];
end;

procedure back_push(item : back_item_t);
begin
  assert back_len < BACK_MAX "board link queue overflow";
  back[back_len] := item;
  back_len := back_len + 1;
end;

procedure back_pop();
begin
  for i : 0 .. BACK_MAX - 2 do
    if i + 1 < back_len then back[i] := back[i + 1]; end;
  end;
  back_len := back_len - 1;
  undefine back[back_len];
end;

function wire_tail_is(kind : item_kind_t) : boolean;
begin
  return wire_len > 0 & wire[wire_len - 1].kind = kind;
end;

function back_holds(kind : back_kind_t) : boolean;
begin
  return exists i : 0 .. BACK_MAX - 1 do i < back_len & back[i].kind = kind end;
end;

-- BOARD ADMISSION
-- A gap record is committed with kind I_IDLE, since the board never learns
-- what the lost frame was.
procedure commit(kind : item_kind_t; phase : phase_t; status : status_t);
begin
  assert board_frames() < WIN_FRAMES "reorder memory overflow";
  undefine entry[expected];
  if kind != I_IDLE then entry[expected].kind := kind; end;
  entry[expected].phase := phase;
  if status != ST_OK & !(kind = I_TU & phase = PH_DONE) then entry[expected].status := status; end;
  expected := inc(expected);
end;

-- gap rule, one aborted record per skipped number
procedure take_number(s : seq_t);
begin
  if dist(expected, s) > GAP_MAX then
    error "sequence gap beyond the limit: host and board disagree";
  end;
  while expected != s do
    commit(I_IDLE, PH_DONE, ST_ABORT_LINK);
  end;
end;

-- Every rule depends only on differences of sequence numbers, so states that
-- differ by a rotation behave alike. Rotating host_retired to SEQ_MOD - 1
-- after each STATUS keeps one of them.
function rotated(s : seq_t; shift : seq_t) : seq_t;
begin
  return (s + shift) % SEQ_MOD;
end;

procedure normalize();
var shift : seq_t;
    frames : array [seq_t] of host_frame_t;
    entries : array [seq_t] of entry_t;
begin
  shift := dist(host_retired, SEQ_MOD - 1);
  if shift = 0 then return; end;

  frames := host_frame;
  entries := entry;
  for s : seq_t do
    host_frame[rotated(s, shift)] := frames[s];
    entry[rotated(s, shift)] := entries[s];
  end;
  host_next := rotated(host_next, shift);
  host_retired := rotated(host_retired, shift);
  host_expect := rotated(host_expect, shift);
  expected := rotated(expected, shift);
  retired := rotated(retired, shift);
  if !isundefined(status_retired) then status_retired := rotated(status_retired, shift); end;

  for i : 0 .. WIRE_MAX - 1 do
    if i < wire_len then
      if !isundefined(wire[i].seq) then wire[i].seq := rotated(wire[i].seq, shift); end;
    end;
  end;
  for i : 0 .. BACK_MAX - 1 do
    if i < back_len then
      if !isundefined(back[i].seq) then back[i].seq := rotated(back[i].seq, shift); end;
      if !isundefined(back[i].retired) then back[i].retired := rotated(back[i].retired, shift); end;
    end;
  end;
end;

ruleset first_tag : tag_t do
  startstate "power-up"
  begin
    host_next := 0;
    host_retired := SEQ_MOD - 1;
    host_expect := 0;
    undefine host_frame;
    host_training := true;
    host_return := HR_ALIGNED;
    host_linkctl_sent := false;
    undefine host_bank_tag;
    undefine host_generation;
    for b : bank_t do
      for t : tag_t do host_may_hold[b][t] := false; end;
    end;

    undefine wire;
    wire[0].kind := I_TRAIN;
    wire_len := 1;
    undefine back;
    back[0].kind := B_TRAIN;
    back_len := 1;

    rx := RX_TRAINING;
    rx_busy := false;
    expected := 0;
    undefine entry;
    for b : bank_t do
      undefine bank[b];
      bank[b].valid := false;
    end;
    retired := SEQ_MOD - 1;
    tx_training := true;
    undefine status_retired;
    undefine status_aligned;
    rx_faults_left := RX_FAULTS;
    tx_resets_left := TX_RESETS;

    -- fixed table, loaded before the first number
    if !TABLES then
      bank[0].valid := true;
      bank[0].tag := first_tag;
      bank[0].generation := false;
      host_bank_tag[0] := first_tag;
      host_may_hold[0][first_tag] := true;
      host_generation[first_tag] := false;
    end;
  end;
end;

-- HOST SENDS
ruleset b : bank_t do
  rule "host sends TU"
    !host_training & wire_len < WIRE_MAX &
    host_frames() < WIN_FRAMES & host_units() + TU_COST <= WIN_UNITS &
    !isundefined(host_bank_tag[b])
  ==>
  var item : wire_item_t;
  begin
    undefine item;
    item.kind := I_TU;
    item.seq := host_next;
    item.tag := host_bank_tag[b];
    item.generation := host_generation[host_bank_tag[b]];
    wire_push(item);

    host_frame[host_next].kind := I_TU;
    host_frame[host_next].tag := host_bank_tag[b];
    host_next := inc(host_next);
  end;
end;

ruleset b : bank_t; t : tag_t do
  rule "host sends TABLE"
    TABLES & !host_training & wire_len < WIRE_MAX &
    host_frames() < WIN_FRAMES & host_units() + TABLE_COST <= WIN_UNITS &
    (BAD_BANK_EARLY | bank_free(b)) & (SPEC_TAG_ANY | tag_free(t))
  ==>
  var item : wire_item_t;
      old : tag_t;
  begin
    undefine item;
    item.kind := I_TABLE;
    item.seq := host_next;
    item.tag := t;
    item.bank := b;
    if isundefined(host_generation[t]) then item.generation := false;
    else item.generation := !host_generation[t]; end;
    wire_push(item);

    host_frame[host_next].kind := I_TABLE;
    host_frame[host_next].tag := t;
    host_frame[host_next].bank := b;
    host_may_hold[b][t] := true;
    host_generation[t] := item.generation;
    if isundefined(host_bank_tag[b]) then
      host_bank_tag[b] := t;
    else
      old := host_bank_tag[b];
      host_bank_tag[b] := t;
      if old != t then host_forget_tag(old); end;
    end;
    host_next := inc(host_next);
  end;
end;

-- An IDLE with nothing in flight changes nothing and is left out.
rule "host sends IDLE"
  !SPEC_ZERO_WORDS & !host_training & host_frames() > 0 &
  (wire_len = 0 | wire_len < WIRE_MAX & wire_tail_is(I_TRAIN))
==>
var item : wire_item_t;
begin
  undefine item;
  item.kind := I_IDLE;
  item.seq := host_next;
  wire_push(item);
end;

rule "host sends training"
  host_training & wire_len < WIRE_MAX & !wire_tail_is(I_TRAIN)
==>
var item : wire_item_t;
begin
  undefine item;
  item.kind := I_TRAIN;
  wire_push(item);
end;

-- The host sees no STATUS while the return link trains, so it cannot tell
-- whether the board's receiver is aligned. It sends training bursts between
-- its LINKCTL frames.
rule "host sends training burst"
  !SPEC_NO_BURST & host_return = HR_TRAINING & wire_len < WIRE_MAX & !wire_tail_is(I_TRAIN)
==>
var item : wire_item_t;
begin
  undefine item;
  item.kind := I_TRAIN;
  wire_push(item);
end;

rule "host sends LINKCTL return aligned"
  host_return = HR_TRAINING & wire_len < WIRE_MAX & !wire_tail_is(I_LINKCTL) &
  !(SPEC_LINKCTL_ONCE & host_linkctl_sent)
==>
var item : wire_item_t;
begin
  undefine item;
  item.kind := I_LINKCTL;
  item.fresh := !back_holds(B_TRAIN);
  wire_push(item);
  if SPEC_LINKCTL_ONCE then host_linkctl_sent := true; end;
end;

-- HOST RECEIVES
rule "host aligns to return training"
  host_return = HR_ALIGNING
==>
begin
  host_return := HR_TRAINING;
end;

procedure host_table_record(s : seq_t; status : status_t);
var b : bank_t;
    t : tag_t;
begin
  b := host_frame[s].bank;
  t := host_frame[s].tag;
  for u : tag_t do
    if status = ST_TABLE_OK & u = t then
      host_may_hold[b][u] := true;
    elsif status != ST_ABORT_LINK | u = t then
      host_may_hold[b][u] := table_pending(s, b, u);
    end;
  end;
  if !SPEC_NAME_FAILED & status != ST_TABLE_OK & !isundefined(host_bank_tag[b]) then
    if host_bank_tag[b] = t & !table_pending(s, b, t) then undefine host_bank_tag[b]; end;
  end;
  for u : tag_t do host_forget_tag(u); end;
end;

rule "host receives"
  back_len > 0
==>
var item : back_item_t;
begin
  item := back[0];
  back_pop();
  switch item.kind
  case B_TRAIN:
    host_return := HR_ALIGNING;
    host_linkctl_sent := false;

  case B_STATUS:
    if host_return = HR_ALIGNING then error "STATUS while the host is not aligned"; end;
    host_return := HR_ALIGNED;
    assert item.retired = host_retired |
           dist(host_retired, item.retired) < dist(host_retired, host_expect)
           "STATUS retires a number whose record has not arrived";
    while host_retired != item.retired do
      host_retired := inc(host_retired);
      undefine host_frame[host_retired];
    end;
    if !item.aligned then
      host_training := true;
    elsif host_training then
      host_training := false;
      if BAD_REUSE_SEQ then
        for s : seq_t do
          if dist(host_expect, s) < dist(host_expect, host_next) then
            undefine host_frame[s];
          end;
        end;
        host_next := host_expect;
      end;
    end;
    normalize();

  case B_RESULT:
    if host_return = HR_ALIGNING then error "RESULT while the host is not aligned"; end;
    host_return := HR_ALIGNED;
    assert item.seq = host_expect "order: RESULT out of sequence";
    assert host_in_flight(item.seq) "RESULT for a number not in flight";
    if host_frame[item.seq].kind = I_TU then
      assert isundefined(item.status) | item.status = ST_ABORT_LINK "TU record with a TABLE status";
    else
      assert !isundefined(item.status) "TABLE record with a TU status";
      assert item.status = ST_TABLE_OK | item.status = ST_TABLE_FAIL |
             item.status = ST_ABORT_LINK "TABLE record with a TU status";
      host_table_record(item.seq, item.status);
    end;
    host_expect := inc(host_expect);
  end;
end;

-- BOARD RECEIVER
rule "receiver aligns on training"
  rx = RX_TRAINING & wire_len > 0 & wire[0].kind = I_TRAIN
==>
begin
  rx := RX_WAIT_HEADER;
end;

rule "frame lost while training"
  rx = RX_TRAINING & wire_len > 0 & wire[0].kind != I_TRAIN
==>
begin
  wire_pop();
end;

rule "training ends"
  rx = RX_WAIT_HEADER & wire_len > 1 & wire[0].kind = I_TRAIN
==>
begin
  wire_pop();
end;

-- Every training burst is longer than the 64 words that drop alignment.
rule "training while running"
  rx = RX_RUN & !rx_busy & wire_len > 0 & wire[0].kind = I_TRAIN
==>
begin
  rx := RX_TRAINING;
end;

ruleset corrupt : boolean do
  rule "receiver takes header"
    rx != RX_TRAINING & !rx_busy & wire_len > 0 & wire[0].kind != I_TRAIN
  ==>
  var item : wire_item_t;
  begin
    item := wire[0];
    if corrupt then
      wire_pop();
    else
      rx := RX_RUN;
      switch item.kind
      case I_IDLE:
        take_number(item.seq);
        wire_pop();
      case I_LINKCTL:
        if tx_training & (SPEC_LINKCTL_STALE | item.fresh) then
          tx_training := false;
        end;
        wire_pop();
      case I_TU, I_TABLE:
        take_number(item.seq);
        rx_busy := true;
      end;
    end;
  end;

  rule "receiver takes payload"
    rx_busy
  ==>
  var item : wire_item_t;
  begin
    item := wire[0];
    if item.kind = I_TU & corrupt then
      commit(I_TU, PH_DONE, ST_ABORT_LINK);
    elsif item.kind = I_TU then
      commit(I_TU, PH_WAIT, ST_OK);
      entry[item.seq].tag := item.tag;
      entry[item.seq].generation := item.generation;
    else
      if corrupt then commit(I_TABLE, PH_WAIT, ST_TABLE_FAIL);
      else commit(I_TABLE, PH_WAIT, ST_OK); end;
      entry[item.seq].tag := item.tag;
      entry[item.seq].bank := item.bank;
      entry[item.seq].generation := item.generation;
    end;
    wire_pop();
    rx_busy := false;
  end;
end;

-- The receiver still runs, so the frame cut short keeps its place.
rule "receiver loses alignment"
  rx != RX_TRAINING & rx_faults_left > 0
==>
begin
  rx_faults_left := rx_faults_left - 1;
  if rx_busy then
    commit(wire[0].kind, PH_DONE, ST_ABORT_LINK);
    wire_pop();
    rx_busy := false;
  end;
  rx := RX_TRAINING;
end;

-- The receive domain is held in reset, so an uncommitted frame is gone and
-- the gap rule returns it later.
rule "receiver loses clock"
  rx != RX_TRAINING & rx_faults_left > 0
==>
begin
  rx_faults_left := rx_faults_left - 1;
  if rx_busy then
    wire_pop();
    rx_busy := false;
  end;
  rx := RX_TRAINING;
end;

-- BOARD CORE
ruleset s : seq_t do
  rule "dispatch TU without table"
    is_head_of_store(s) & entry[s].kind = I_TU & scanning() < LANES &
    !exists b : bank_t do bank[b].valid & bank[b].tag = entry[s].tag end
  ==>
  begin
    entry[s].phase := PH_DONE;
    undefine entry[s].tag;
    undefine entry[s].generation;
  end;

  ruleset b : bank_t do
    rule "dispatch TU"
      is_head_of_store(s) & entry[s].kind = I_TU & scanning() < LANES &
      bank[b].valid & bank[b].tag = entry[s].tag
    ==>
    begin
      assert bank[b].generation = entry[s].generation "data: TU dispatched with other contents";
      entry[s].phase := PH_SCAN;
      entry[s].bank := b;
      undefine entry[s].tag;
      undefine entry[s].generation;
    end;
  end;

  rule "loader drops failed TABLE"
    is_head_of_store(s) & entry[s].kind = I_TABLE & !isundefined(entry[s].status)
  ==>
  var b : bank_t;
  begin
    b := entry[s].bank;
    undefine bank[b];
    bank[b].valid := false;
    entry[s].phase := PH_DONE;
    undefine entry[s].tag;
    undefine entry[s].bank;
    undefine entry[s].generation;
  end;

  rule "loader writes bank"
    is_head_of_store(s) & entry[s].kind = I_TABLE & isundefined(entry[s].status) &
    (BAD_NO_LOADER_WAIT | !bank_scanned(entry[s].bank))
  ==>
  var b : bank_t;
  begin
    b := entry[s].bank;
    assert !bank_scanned(b) "ownership: bank written while a TU scans with it";
    bank[b].valid := true;
    bank[b].tag := entry[s].tag;
    bank[b].generation := entry[s].generation;
    entry[s].phase := PH_DONE;
    entry[s].status := ST_TABLE_OK;
    undefine entry[s].tag;
    undefine entry[s].bank;
    undefine entry[s].generation;
  end;

  rule "scan ends"
    on_board(s) & entry[s].phase = PH_SCAN
  ==>
  begin
    entry[s].phase := PH_DONE;
    undefine entry[s].bank;
  end;
end;

-- BOARD TRANSMITTER
-- A RESULT cut short by a transmit reset fails its CRC at the host and is
-- sent again whole, so the model moves a RESULT in one step.
rule "RESULT sent in full"
  !tx_training & back_len < BACK_MAX &
  on_board(inc(retired)) & entry[inc(retired)].phase = PH_DONE
==>
var item : back_item_t;
    s : seq_t;
begin
  s := inc(retired);
  undefine item;
  item.kind := B_RESULT;
  item.seq := s;
  if !isundefined(entry[s].status) then item.status := entry[s].status; end;
  back_push(item);
  undefine entry[s];
  retired := s;
end;

-- Only a STATUS with news is modelled, one at a time on the link.
rule "board sends STATUS"
  !tx_training & back_len < BACK_MAX & !back_holds(B_STATUS) &
  (isundefined(status_retired) | status_retired != retired |
   status_aligned != (rx != RX_TRAINING))
==>
var item : back_item_t;
begin
  undefine item;
  item.kind := B_STATUS;
  item.retired := retired;
  item.aligned := rx != RX_TRAINING;
  back_push(item);
  status_retired := retired;
  status_aligned := item.aligned;
end;

rule "transmit reset"
  back_len < BACK_MAX & tx_resets_left > 0
==>
var item : back_item_t;
begin
  tx_resets_left := tx_resets_left - 1;
  tx_training := true;
  undefine status_retired;
  undefine status_aligned;
  for i : 0 .. WIRE_MAX - 1 do
    if i < wire_len then
      if wire[i].kind = I_LINKCTL then wire[i].fresh := false; end;
    end;
  end;
  undefine item;
  item.kind := B_TRAIN;
  back_push(item);
end;

-- PROPERTIES
invariant "host window"
  host_frames() <= WIN_FRAMES & host_units() <= WIN_UNITS;

invariant "board holds only frames in flight"
  dist(inc(host_retired), expected) <= WIN_FRAMES;

invariant "bank tags unique"
  SPEC_TAG_ANY | !(bank[0].valid & bank[1].valid & bank[0].tag = bank[1].tag);

invariant "loader wait never taken"
  BAD_NO_LOADER_WAIT |
  !exists s : seq_t do
    is_head_of_store(s) & entry[s].kind = I_TABLE & isundefined(entry[s].status) &
    bank_scanned(entry[s].bank)
  end;

liveness "every number answered and every credit back"
  host_expect = host_next & inc(host_retired) = host_next & !host_training;
