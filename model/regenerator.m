-- CONSTANTS

const
  SLOTS        : 4;
  WINDOW       : 2;     -- unacknowledged header packets the host holds, and depth of the list
  HSN_MOD      : 3;
  HPS          : 4;     -- header packets the host sends
  TIME_MOD     : 4;     -- 2-bit time
  TIMEOUT      : 2;
  REPLAY_LIMIT : 2;
  UPSTREAM     : false; -- the upstream slice with its local retry in place of the downstream slice
  FLIGHT       : 2;     -- header packets between the capture and the merge point
  FAULTS       : 2;     -- bad CRC-16 from the far end or a hit on the local link, upstream only
  STALL        : false; -- west_tx may stall behind the west packer, upstream only
  PACKER       : 1;     -- items the west packer holds behind a stalled west_tx
  SENT_REPORT  : true;  -- a resend counts as sent when the packer reports that it has left west_tx
  OTHER_RETRY  : true;  -- the other port's retry, upstream only

-- TYPES

type
  slot_t    : 0..SLOTS - 1;
  count_t   : 0..HPS;
  index_t   : 0..HPS - 1;
  hsn_t     : 0..HSN_MOD - 1;
  time_t    : 0..TIME_MOD - 1;
  replays_t : 0..REPLAY_LIMIT;
  stage_t   : enum { IDLE, STAMP_ACCESS, STAMP_DATA, AGE_HIGH, AGE_COMPARE, DECIDE, HEADER_ACCESS, HEADER_DATA };
  capture_t : enum { NO_HP, GOOD_HP, BAD_HP };
  lrty_t    : enum { NO_LRTY, LRTY_FIRST, LRTY_LAST };  -- LRTY ahead of or behind this cycle's header packet
  flags_t   : array [slot_t] of boolean;

  stamp_t : record
    time    : time_t;
    replays : replays_t;
  end;

  header_t : record
    index : index_t;    -- stands for the 16 bytes
    tag   : boolean;    -- flips at every capture into the slot, so an overwrite is seen
  end;

  item_t : record
    index  : index_t;
    crc    : boolean;
    copied : boolean;   -- the flag carried from the filter to the merge point
  end;

  entry_t : record
    slot : slot_t;
    hsn  : hsn_t;
    live : boolean;     -- not released since the snapshot
  end;

  retry_t : enum { NO_RETRY, RETRY_LRTY, RETRY_RESEND };
  read_t  : enum { READ_IDLE, READ_ACCESS, READ_FIRST, READ_SECOND };  -- macro, then two register stages
  other_t : enum { OTHER_IDLE, OTHER_PENDING, OTHER_RUNNING };          -- the other port's retry
  event_t : enum { NO_EVENT, OTHER_LBAD, OTHER_DONE };

  west_kind_t : enum { WEST_LRTY, WEST_RESEND, WEST_STREAM };
  west_item_t : record
    kind  : west_kind_t;
    index : index_t;
    crc   : boolean;    -- stream item
    slot  : slot_t;     -- resend, with the tag of the copy that was read
    tag   : boolean;
  end;

-- STATE

var
  header_ram   : array [slot_t] of header_t;
  stamp_ram    : array [slot_t] of stamp_t;
  valid        : flags_t;
  list_slot    : array [0..WINDOW - 1] of slot_t;
  list_count   : 0..WINDOW;
  allocate     : slot_t;
  now          : time_t;

  stage        : stage_t;
  token_slot   : slot_t;
  token_stamp  : stamp_t;   -- timestamp macro's output register
  token_late   : boolean;   -- overdue, from the age formed over three stages
  token_header : header_t;  -- header macro's output register

  host_next    : count_t;
  host_acked   : count_t;
  host_resend  : count_t;
  bad_from     : count_t;   -- first header packet with a bad CRC-16 since the last LRTY, HPS for none

  -- upstream slice
  sender_next    : count_t;   -- next header packet the filter forwards
  flight         : array [0..FLIGHT - 1] of item_t;  -- forwarded, ahead of the merge point
  flight_count   : 0..FLIGHT;
  passed         : -WINDOW..WINDOW;  -- list entries from the head whose packets passed the merge point
  passed_copy    : array [index_t] of boolean;
  retry          : retry_t;
  pending        : boolean;   -- LBAD waiting for the other port's retry
  other          : other_t;
  snapshot       : array [0..WINDOW - 1] of entry_t;
  snapshot_count : 0..WINDOW;
  snapshot_next  : 0..WINDOW;
  read_stage     : read_t;
  read_slot      : slot_t;
  read_hsn       : hsn_t;
  read_data      : header_t;
  last_resend    : count_t;   -- index of the last resend of this retry plus one, 0 for none
  receiver_expect : count_t;
  receiver_wait  : boolean;   -- LBAD sent, waiting for LRTY
  receiver_lbad  : boolean;   -- LBAD on its way to the adapter
  receiver_acked : count_t;   -- LGOODs that reached the adapter
  faults_left    : 0..FAULTS;
  timer_loss     : boolean;   -- the timer released a copy the receiver still lacked
  packer         : array [0..PACKER - 1] of west_item_t;
  packer_count   : 0..PACKER;
  early_count    : 0..PACKER;  -- items at the packer's head that the merge point took before the last LBAD
  ready_before   : boolean;    -- west_tx_ready in the cycle before

-- HOST AND DEVICE

function next_index() : index_t;
begin
  if host_resend < host_next then
    return host_resend;
  else
    return host_next;
  endif;
end;

function can_send() : boolean;
begin
  return host_resend < host_next | (host_next < HPS & host_next - host_acked < WINDOW);
end;

-- The device acknowledges in order what reached it since the last LRTY, up to the first bad header packet.
function can_ack() : boolean;
var reached : count_t;
begin
  if host_resend < host_next then
    reached := host_resend;
  else
    reached := host_next;
  endif;
  return host_acked < reached & host_acked < bad_from;
end;

function hsn_of(i : index_t) : hsn_t;
begin
  return i % HSN_MOD;
end;

procedure host_sends(good : boolean);
var i : index_t;
begin
  i := next_index();
  if host_resend < host_next then
    host_resend := host_resend + 1;
  else
    host_next := host_next + 1;
    host_resend := host_next;
  endif;
  if !good & bad_from = HPS then
    bad_from := i;
  endif;
end;

procedure host_retries();
begin
  host_resend := host_acked;
  bad_from := HPS;
end;

-- LIST OF OUTSTANDING SLOTS

procedure release_head(var freed : flags_t);
begin
  freed[list_slot[0]] := true;
  valid[list_slot[0]] := false;
  for i := 0 to WINDOW - 2 do
    if i + 1 < list_count then
      list_slot[i] := list_slot[i + 1];
    endif;
  endfor;
  list_count := list_count - 1;
  undefine list_slot[list_count];
end;

procedure release_all(var freed : flags_t);
begin
  while list_count > 0 do
    release_head(freed);
  endwhile;
end;

function overdue(t : time_t) : boolean;
begin
  return (now + TIME_MOD - t) % TIME_MOD >= TIMEOUT;
end;

-- UPSTREAM RETRY

-- A release also lowers the passed count and retires the slot's snapshot entry.
procedure up_release_head(var freed : flags_t);
var s : slot_t;
begin
  s := list_slot[0];
  release_head(freed);
  passed := passed - 1;
  if retry != NO_RETRY then
    for k := 0 to WINDOW - 1 do
      if k < snapshot_count then
        if snapshot[k].slot = s then
          snapshot[k].live := false;
        endif;
      endif;
    endfor;
  endif;
end;

procedure start_retry();
begin
  read_stage := READ_IDLE;
  undefine snapshot;
  snapshot_count := 0;
  for k := 0 to WINDOW - 1 do
    if k < passed & k < list_count then
      snapshot[k].slot := list_slot[k];
      snapshot[k].hsn := hsn_of(header_ram[list_slot[k]].index);
      snapshot[k].live := true;
      snapshot_count := snapshot_count + 1;
    endif;
  endfor;
  snapshot_next := 0;
  last_resend := 0;
  retry := RETRY_LRTY;
end;

-- The receiver drops header packets from its LBAD until the LRTY. Resends of a retry that its next LBAD has not yet
-- reached are dropped the same way, and so are those that were in the packer when that LBAD reached the adapter.
procedure receiver_takes(i : index_t; good : boolean; again : boolean; hit : boolean; early : boolean);
begin
  if receiver_wait then
    assert !again | receiver_lbad | early "resend ahead of its LRTY at the receiver";
  elsif !good | hit then
    if hit then
      faults_left := faults_left - 1;
    endif;
    receiver_wait := true;
    receiver_lbad := true;
  elsif timer_loss then
    if i >= receiver_expect then
      receiver_expect := i + 1;
    endif;
  else
    assert i = receiver_expect "gap or duplicate at the receiver";
    receiver_expect := receiver_expect + 1;
  endif;
end;

-- WEST PACKER

procedure packer_push(w : west_item_t);
begin
  packer[packer_count] := w;
  packer_count := packer_count + 1;
end;

function resend_in_packer() : boolean;
begin
  return exists k : 0..PACKER - 1 do k < packer_count & packer[k].kind = WEST_RESEND endexists;
end;

function stream_may_pass() : boolean;
begin
  return retry = NO_RETRY & !pending;
end;

-- After the timer has released a copy that the receiver lacked, only the end points' Recovery brings that packet.
function up_idle() : boolean;
begin
  return flight_count = 0 & retry = NO_RETRY & !pending & other = OTHER_IDLE & read_stage = READ_IDLE & stage = IDLE
         & packer_count = 0 & !receiver_wait
         & ((receiver_acked = HPS & list_count = 0) | timer_loss);
end;

-- START

startstate "reset"
begin
  for s : slot_t do
    undefine header_ram[s];
    header_ram[s].tag := false;
    undefine stamp_ram[s];
    valid[s] := false;
  endfor;
  undefine list_slot;
  list_count := 0;
  allocate := 0;
  now := 0;

  stage := IDLE;
  undefine token_slot;
  undefine token_stamp;
  undefine token_late;
  undefine token_header;

  host_next := 0;
  host_acked := 0;
  host_resend := 0;
  bad_from := HPS;

  sender_next := 0;
  undefine flight;
  flight_count := 0;
  passed := 0;
  for i : index_t do
    passed_copy[i] := false;
  endfor;
  retry := NO_RETRY;
  pending := false;
  other := OTHER_IDLE;
  undefine snapshot;
  snapshot_count := 0;
  undefine snapshot_next;
  read_stage := READ_IDLE;
  undefine read_slot;
  undefine read_hsn;
  undefine read_data;
  undefine last_resend;
  receiver_expect := 0;
  receiver_wait := false;
  receiver_lbad := false;
  receiver_acked := 0;
  faults_left := FAULTS;
  timer_loss := false;
  undefine packer;
  packer_count := 0;
  early_count := 0;
  ready_before := false;
end;

-- CLOCK CYCLE

ruleset capture : capture_t; ack : boolean; lrty : lrty_t; grant : boolean; tick : boolean do
  rule "cycle"
    !UPSTREAM
    & (capture != NO_HP -> can_send())
    & (lrty = LRTY_LAST -> capture != NO_HP)
    & (lrty != NO_LRTY -> (host_acked < host_next & !ack))
    & (ack -> can_ack())
    & (grant -> stage = HEADER_DATA)
  ==>
  var freed      : flags_t;
  var was_valid  : flags_t;
  var head       : slot_t;
  var waiting    : 0..WINDOW;
  var index      : index_t;
  var target     : slot_t;
  var found      : boolean;
  var writing    : boolean;
  var acked_before : count_t;
  var stamp_uses : 0..3;
  var header_uses : 0..3;
  begin
    for s : slot_t do
      freed[s] := false;
    endfor;
    was_valid := valid;
    waiting := list_count;
    if list_count > 0 then
      head := list_slot[0];
    endif;
    acked_before := host_acked;
    writing := false;
    stamp_uses := 0;
    header_uses := 0;

    -- HOST SIDE OF THIS CYCLE
    if capture != NO_HP then
      if lrty = LRTY_FIRST then
        host_retries();
      endif;
      index := next_index();
      host_sends(capture = GOOD_HP);
      if lrty = LRTY_LAST then
        host_retries();
      endif;
    elsif lrty = LRTY_FIRST then
      host_retries();
    endif;

    -- MERGE POINT TAKES THE REPLAY
    if grant then
      assert was_valid[token_slot] "replay of a released slot";
      assert token_header = header_ram[token_slot] "replay of an overwritten slot";
      assert token_header.index >= acked_before "replay of an acknowledged header packet";
      stage := IDLE;
      undefine token_slot;
      undefine token_stamp;
      undefine token_late;
      undefine token_header;
    endif;

    -- ACKNOWLEDGMENT
    if ack then
      if list_count > 0 then
        if hsn_of(header_ram[list_slot[0]].index) = hsn_of(host_acked) then
          release_head(freed);
        endif;
      endif;
      host_acked := host_acked + 1;
    endif;

    -- LRTY AHEAD OF THE CAPTURE
    if lrty = LRTY_FIRST then
      release_all(freed);
    endif;

    -- CAPTURE, FIRST FREE SLOT FROM THE POINTER
    if capture = GOOD_HP & lrty != LRTY_LAST then
      found := false;
      for k := 0 to SLOTS - 1 do
        if !found & !was_valid[(allocate + k) % SLOTS] then
          target := (allocate + k) % SLOTS;
          found := true;
        endif;
      endfor;
      if found & list_count < WINDOW then
        writing := true;
        stamp_uses := stamp_uses + 1;
        header_uses := header_uses + 1;
        header_ram[target].index := index;
        header_ram[target].tag := !header_ram[target].tag;
        stamp_ram[target].time := now;
        stamp_ram[target].replays := 0;
        valid[target] := true;
        list_slot[list_count] := target;
        list_count := list_count + 1;
        allocate := (target + 1) % SLOTS;
      endif;
      assert exists s : slot_t do valid[s] & header_ram[s].index = index endexists
        "header packet left without a copy";
    endif;

    -- LRTY BEHIND THE CAPTURE
    if lrty = LRTY_LAST then
      release_all(freed);
    endif;

    -- SCAN AND REPLAY PIPELINE
    switch stage
    case IDLE:
      -- timestamp read of the oldest slot as it stood at the start of the cycle
      if waiting > 0 & !writing then
        token_slot := head;
        token_stamp := stamp_ram[head];
        stamp_uses := stamp_uses + 1;
        stage := STAMP_ACCESS;
      endif;
    case STAMP_ACCESS:
      stage := STAMP_DATA;
    case STAMP_DATA:
      token_late := overdue(token_stamp.time);
      stage := AGE_HIGH;
    case AGE_HIGH:
      stage := AGE_COMPARE;
    case AGE_COMPARE:
      stage := DECIDE;
    case DECIDE:
      if freed[token_slot] then
        -- an acknowledgment or LRTY in this cycle wins
      elsif !token_late then
        stage := IDLE;
      elsif token_stamp.replays = REPLAY_LIMIT then
        assert list_count > 0 & list_slot[0] = token_slot "expired slot is not the oldest";
        release_head(freed);
        stage := IDLE;
      elsif !writing then
        token_header := header_ram[token_slot];
        stamp_ram[token_slot].time := now;
        stamp_ram[token_slot].replays := token_stamp.replays + 1;
        stamp_uses := stamp_uses + 1;
        header_uses := header_uses + 1;
        stage := HEADER_ACCESS;
      endif;
    case HEADER_ACCESS:
      stage := HEADER_DATA;
    case HEADER_DATA:
      -- waits for the merge point
    endswitch;

    assert stamp_uses <= 1 "two accesses to the timestamp macro in one cycle";
    assert header_uses <= 1 "two accesses to the header macro in one cycle";

    -- CANCEL A TOKEN WHOSE SLOT WAS RELEASED
    if stage != IDLE then
      if freed[token_slot] then
        stage := IDLE;
      endif;
    endif;
    if stage = IDLE then
      undefine token_slot;
      undefine token_stamp;
      undefine token_late;
      undefine token_header;
    elsif stage = STAMP_ACCESS | stage = STAMP_DATA then
      undefine token_late;
      undefine token_header;
    elsif stage != HEADER_ACCESS & stage != HEADER_DATA then
      undefine token_header;
    endif;

    for s : slot_t do
      if !valid[s] then
        undefine stamp_ram[s];
      endif;
    endfor;

    if tick then
      now := (now + 1) % TIME_MOD;
    endif;
  end;
endruleset;

-- CLOCK CYCLE, UPSTREAM SLICE

-- The inputs are a header packet from the filter (good, or bad with no copy), the receiver's LGOOD and LBAD, a grant
-- from the merge point, west_tx_ready, a hit on the local link of the item that leaves west_tx, a tick of time, and
-- the other port's LBAD or the end of its retry. An item can leave west_tx in the cycle the merge point takes it. A
-- low west_tx_ready stands for the other port's words ahead in the packer as well as for the host's stall.
ruleset capture : capture_t; ack : boolean; lbad : boolean; grant : boolean; ready : boolean; hit : boolean;
        tick : boolean; event : event_t do
  rule "cycle, upstream"
    UPSTREAM
    & (capture != NO_HP -> (sender_next < HPS & sender_next - receiver_acked < WINDOW & flight_count < FLIGHT))
    & (capture = BAD_HP -> faults_left > 0)
    & (ack -> receiver_acked < receiver_expect)
    & (lbad -> (receiver_lbad & receiver_acked + (ack ? 1 : 0) = receiver_expect))
    & (STALL | ready)
    & (grant -> packer_count < PACKER)
    & (hit -> (ready & (grant | packer_count > 0) & faults_left > (capture = BAD_HP ? 1 : 0)))
    & (event != NO_EVENT -> OTHER_RETRY)
    & (event = OTHER_LBAD -> other = OTHER_IDLE)
    & (event = OTHER_DONE -> other = OTHER_RUNNING)
  ==>
  var freed       : flags_t;
  var was_valid   : flags_t;
  var head        : slot_t;
  var waiting     : 0..WINDOW;
  var target      : slot_t;
  var found       : boolean;
  var writing     : boolean;
  var item        : item_t;
  var word        : west_item_t;
  var early       : boolean;
  var offered     : boolean;
  var stamp_uses  : 0..3;
  var header_uses : 0..3;
  begin
    for s : slot_t do
      freed[s] := false;
    endfor;
    was_valid := valid;
    waiting := list_count;
    if list_count > 0 then
      head := list_slot[0];
    endif;
    offered := read_stage = READ_SECOND;
    writing := false;
    stamp_uses := 0;
    header_uses := 0;

    -- MERGE POINT
    undefine word;
    if grant then
      if retry = RETRY_LRTY then
        word.kind := WEST_LRTY;
        packer_push(word);
        retry := RETRY_RESEND;
      elsif retry = RETRY_RESEND & read_stage = READ_SECOND then
        assert was_valid[read_slot] "resend of a released slot";
        assert read_data = header_ram[read_slot] "resend of an overwritten slot";
        assert hsn_of(read_data.index) = read_hsn "resend of another header packet than the snapshot's";
        assert passed_copy[read_data.index] "resend of a copy that had not passed the merge point";
        assert read_data.index >= last_resend "resends out of list order";
        last_resend := read_data.index + 1;
        word.kind := WEST_RESEND;
        word.index := read_data.index;
        word.slot := read_slot;
        word.tag := read_data.tag;
        packer_push(word);
        read_stage := READ_IDLE;
      elsif flight_count > 0 & stream_may_pass() then
        assert retry = NO_RETRY "stream item passed during a retry";
        item := flight[0];
        for k := 0 to FLIGHT - 2 do
          if k + 1 < flight_count then
            flight[k] := flight[k + 1];
          endif;
        endfor;
        flight_count := flight_count - 1;
        undefine flight[flight_count];
        if item.copied then
          passed := passed + 1;
          passed_copy[item.index] := true;
        endif;
        word.kind := WEST_STREAM;
        word.index := item.index;
        word.crc := item.crc;
        packer_push(word);
      endif;
    endif;

    -- WEST_TX TAKES THE PACKER'S OLDEST ITEM
    if ready & packer_count > 0 then
      word := packer[0];
      early := early_count > 0;
      for k := 0 to PACKER - 1 do
        if k + 1 < packer_count then
          packer[k] := packer[k + 1];
        endif;
      endfor;
      packer_count := packer_count - 1;
      undefine packer[packer_count];
      if early_count > 0 then
        early_count := early_count - 1;
      endif;
      switch word.kind
      case WEST_LRTY:
        assert receiver_wait & !receiver_lbad "LRTY at the receiver without an LBAD waiting for it";
        receiver_wait := false;
      case WEST_RESEND:
        assert was_valid[word.slot] & header_ram[word.slot].index = word.index & header_ram[word.slot].tag = word.tag
          "resend of a released copy on west_tx";
        receiver_takes(word.index, true, true, hit, early);
      case WEST_STREAM:
        receiver_takes(word.index, word.crc, false, hit, early);
      endswitch;
    endif;

    -- ACKNOWLEDGMENT
    if ack then
      if list_count > 0 then
        if hsn_of(header_ram[list_slot[0]].index) = hsn_of(receiver_acked) then
          up_release_head(freed);
        endif;
      endif;
      receiver_acked := receiver_acked + 1;
    endif;

    -- LBAD, AFTER THE ITEM THE MERGE POINT TOOK, PORT 0 FIRST
    if lbad then
      receiver_lbad := false;
      early_count := packer_count;
      if other = OTHER_RUNNING then
        pending := true;
      else
        start_retry();
      endif;
    elsif pending & other = OTHER_IDLE then
      pending := false;
      start_retry();
    endif;
    if event = OTHER_LBAD then
      if retry != NO_RETRY | pending then
        other := OTHER_PENDING;
      else
        other := OTHER_RUNNING;
      endif;
    endif;

    -- CAPTURE AND FORWARD
    if capture = GOOD_HP then
      found := false;
      for k := 0 to SLOTS - 1 do
        if !found & !was_valid[(allocate + k) % SLOTS] then
          target := (allocate + k) % SLOTS;
          found := true;
        endif;
      endfor;
      item.index := sender_next;
      item.crc := true;
      item.copied := found & list_count < WINDOW;
      if item.copied then
        writing := true;
        stamp_uses := stamp_uses + 1;
        header_uses := header_uses + 1;
        header_ram[target].index := sender_next;
        header_ram[target].tag := !header_ram[target].tag;
        stamp_ram[target].time := now;
        stamp_ram[target].replays := 0;
        valid[target] := true;
        list_slot[list_count] := target;
        list_count := list_count + 1;
        allocate := (target + 1) % SLOTS;
      endif;
      assert item.copied "header packet left without a copy";
      flight[flight_count] := item;
      flight_count := flight_count + 1;
      sender_next := sender_next + 1;
    elsif capture = BAD_HP then
      faults_left := faults_left - 1;
      item.index := sender_next;
      item.crc := false;
      item.copied := false;
      flight[flight_count] := item;
      flight_count := flight_count + 1;
    endif;

    -- RESEND READ, CAPTURE FIRST
    switch read_stage
    case READ_ACCESS:
      read_stage := READ_FIRST;
    case READ_FIRST:
      read_stage := READ_SECOND;
    else
    endswitch;
    -- No read in the cycle after a stall. With the report, no read while the last resend is still in the packer.
    if retry != NO_RETRY & read_stage = READ_IDLE & snapshot_next < snapshot_count & ready_before
       & (!SENT_REPORT | !resend_in_packer()) then
      if !snapshot[snapshot_next].live then
        snapshot_next := snapshot_next + 1;
      elsif !writing then
        read_slot := snapshot[snapshot_next].slot;
        read_hsn := snapshot[snapshot_next].hsn;
        read_data := header_ram[read_slot];
        header_uses := header_uses + 1;
        read_stage := READ_ACCESS;
        snapshot_next := snapshot_next + 1;
      endif;
    endif;

    -- OVERDUE RELEASE
    switch stage
    case IDLE:
      if waiting > 0 & !writing then
        token_slot := head;
        token_stamp := stamp_ram[head];
        stamp_uses := stamp_uses + 1;
        stage := STAMP_ACCESS;
      endif;
    case STAMP_ACCESS:
      stage := STAMP_DATA;
    case STAMP_DATA:
      token_late := overdue(token_stamp.time);
      stage := AGE_HIGH;
    case AGE_HIGH:
      stage := AGE_COMPARE;
    case AGE_COMPARE:
      stage := DECIDE;
    case DECIDE:
      if freed[token_slot] then
        -- a release in this cycle wins
      elsif token_late & SENT_REPORT & (offered | resend_in_packer()) then
        -- deferred from the resend's offer until it has left west_tx, and found again by a later scan
        stage := IDLE;
      elsif token_late then
        assert list_count > 0 & list_slot[0] = token_slot "expired slot is not the oldest";
        if header_ram[token_slot].index >= receiver_expect then
          timer_loss := true;
        endif;
        up_release_head(freed);
        stage := IDLE;
      else
        stage := IDLE;
      endif;
    else
    endswitch;

    assert stamp_uses <= 1 "two accesses to the timestamp macro in one cycle";
    assert header_uses <= 1 "two accesses to the header macro in one cycle";

    -- CANCEL WHAT NAMES A RELEASED SLOT
    if stage != IDLE then
      if freed[token_slot] then
        stage := IDLE;
      endif;
    endif;
    if read_stage != READ_IDLE then
      if freed[read_slot] then
        read_stage := READ_IDLE;
      endif;
    endif;

    -- RETRY ENDS WITH ITS LAST RESEND
    if retry = RETRY_RESEND & read_stage = READ_IDLE & snapshot_next = snapshot_count
       & (!SENT_REPORT | !resend_in_packer()) then
      retry := NO_RETRY;
      undefine snapshot;
      snapshot_count := 0;
      undefine snapshot_next;
      undefine last_resend;
      if other = OTHER_PENDING then
        other := OTHER_RUNNING;
      endif;
    endif;
    if event = OTHER_DONE then
      other := OTHER_IDLE;
    endif;

    assert !(retry != NO_RETRY & other = OTHER_RUNNING) "two retries at once";

    if stage = IDLE then
      undefine token_slot;
      undefine token_stamp;
      undefine token_late;
    elsif stage = STAMP_ACCESS | stage = STAMP_DATA then
      undefine token_late;
    endif;
    undefine token_header;
    if read_stage = READ_IDLE then
      undefine read_slot;
      undefine read_hsn;
      undefine read_data;
    endif;

    -- Only a retry's resend read looks at the last cycle's west_tx_ready, so it is kept only where a retry can run in
    -- the next cycle.
    ready_before := ready & (retry != NO_RETRY | pending | receiver_lbad);

    for s : slot_t do
      if !valid[s] then
        undefine stamp_ram[s];
      endif;
    endfor;

    if tick then
      now := (now + 1) % TIME_MOD;
    endif;
  end;
endruleset;

-- PROPERTIES

invariant "every valid slot is on the list once and the list is in sending order"
  (forall s : slot_t do
     valid[s] -> exists i : 0..WINDOW - 1 do i < list_count & list_slot[i] = s endexists
   endforall)
  & (forall i : 0..WINDOW - 1 do
       i < list_count ->
         (valid[list_slot[i]]
          & (i > 0 -> header_ram[list_slot[i - 1]].index < header_ram[list_slot[i]].index))
     endforall);

invariant "a copy is held only for a header packet that the host still holds"
  !UPSTREAM ->
    forall s : slot_t do
      valid[s] -> (host_acked <= header_ram[s].index & header_ram[s].index < host_next)
    endforall;

invariant "a copy is held only for a header packet that the receiver has not acknowledged"
  UPSTREAM ->
    forall s : slot_t do
      valid[s] -> (receiver_acked <= header_ram[s].index & header_ram[s].index < sender_next)
    endforall;

invariant "a token always names a valid slot"
  (stage != IDLE -> valid[token_slot])
  & (read_stage != READ_IDLE -> valid[read_slot]);

liveness "every header packet acknowledged and the pipeline idle"
  UPSTREAM ? up_idle() : (host_acked = HPS & stage = IDLE & list_count = 0);
