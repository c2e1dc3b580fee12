-- ============================================================================
-- conflict_messages.m    Conflict unit, banks, windows and fill as messages
-- ============================================================================

-- WINDOW_DEPTH, FILL_LIMIT and STEP_CREDITS are set by the preprocessor
-- (models/model.mk).
-- The first fill beat writes line 0 of bank 0, which loses no case because
-- banks and lines are symmetric.
-- RELOOKUP_BUG keeps the first tag lookup of a held lane.
-- HIT_BYPASS_BUG sends a hit from the conflict unit straight to the window
-- instead of through the bank.

const
  LANES:    2;
  BANKS:    2;
  LINES:    2;
  DEPTH:    WINDOW_DEPTH;
  FILLS:    FILL_LIMIT;
  CREDITS:  STEP_CREDITS;
  CAPACITY: 2;

type
  lane_t:     0..LANES-1;
  bank_t:     0..BANKS-1;
  line_t:     0..LINES-1;
  way_t:      0..DEPTH-1;
  lookup_t:   0..DEPTH;
  slot_t:     0..CREDITS-1;
  count_t:    0..CAPACITY;
  index_t:    0..CAPACITY-1;
  choice_t:   0..BANKS*LINES;
  lane_set_t: array [lane_t] of boolean;

  bank_message_t: enum { READ, HIT, FILL };
  window_message_t: enum { WAY_WRITE, WAY_READ };

  -- current is checker state: the line value has not changed since it was read
  data_t: record
    bank:    bank_t;
    line:    line_t;
    current: boolean;
  end;

  -- conflict unit to bank
  bank_entry_t: record
    kind:  bank_message_t;
    line:  line_t;
    way:   way_t;
    lanes: lane_set_t;
    slot:  slot_t;
  end;

  -- bank to window
  window_entry_t: record
    kind:  window_message_t;
    way:   way_t;
    data:  data_t;
    lanes: lane_set_t;
    slot:  slot_t;
  end;

  bank_channel_t: record
    count: count_t;
    entry: array [index_t] of bank_entry_t;
  end;

  window_channel_t: record
    count: count_t;
    entry: array [index_t] of window_entry_t;
  end;

  request_t: record
    pending: boolean;
    masked:  boolean;
    bank:    bank_t;
    line:    line_t;
#ifdef RELOOKUP_BUG
    looked:  boolean;
    hit_way: lookup_t;
#endif
  end;

  tag_t: record
    valid: boolean;
    line:  line_t;
  end;

  -- one step of one lane, from issue to the port
  lane_slot_t: record
    state:   enum { FREE, WAITING, ARRIVED };
    masked:  boolean;
    bank:    bank_t;
    line:    line_t;
    touched: boolean;
  end;

var
  -- walker and lanes
  issue_slot:   slot_t;
  leave_slot:   slot_t;
  in_flight:    0..CREDITS;
  lane:         array [lane_t] of array [slot_t] of lane_slot_t;

  -- conflict unit
  step_valid:   boolean;
  step_slot:    slot_t;
  request:      array [lane_t] of request_t;
  tag:          array [bank_t] of array [way_t] of tag_t;
  pointer:      array [bank_t] of way_t;

  -- fill port
  fill_valid:   boolean;
  fill_bank:    bank_t;
  fill_line:    line_t;
  fills_left:   0..FILLS;

  -- banks and windows
  bank_channel: array [bank_t] of bank_channel_t;
  memory:       array [bank_t] of array [line_t] of boolean;
  window_channel: array [bank_t] of window_channel_t;
  way:          array [bank_t] of array [way_t] of data_t;

-- ----------------------------------------------------------------------------
-- Channels
-- ----------------------------------------------------------------------------

procedure SendBank(b: bank_t; entry: bank_entry_t);
begin
  assert bank_channel[b].count < CAPACITY "bank channel overflow";
  bank_channel[b].entry[bank_channel[b].count] := entry;
  bank_channel[b].count := bank_channel[b].count + 1;
end;

procedure PopBank(b: bank_t);
begin
  for k: index_t do
    if k < CAPACITY - 1 then
      bank_channel[b].entry[k] := bank_channel[b].entry[k + 1];
    endif;
  endfor;
  undefine bank_channel[b].entry[CAPACITY - 1];
  bank_channel[b].count := bank_channel[b].count - 1;
end;

procedure SendWindow(b: bank_t; entry: window_entry_t);
begin
  assert window_channel[b].count < CAPACITY "window channel overflow";
  window_channel[b].entry[window_channel[b].count] := entry;
  window_channel[b].count := window_channel[b].count + 1;
end;

procedure PopWindow(b: bank_t);
begin
  for k: index_t do
    if k < CAPACITY - 1 then
      window_channel[b].entry[k] := window_channel[b].entry[k + 1];
    endif;
  endfor;
  undefine window_channel[b].entry[CAPACITY - 1];
  window_channel[b].count := window_channel[b].count - 1;
end;

-- A lane takes its data as it is sent, since no order between banks is
-- needed: each step has its own assembly slot.
procedure Receive(lanes: lane_set_t; slot: slot_t; zero: boolean; data: data_t);
begin
  for i: lane_t do
    if lanes[i] then
      assert lane[i][slot].state = WAITING "lane received data it did not wait for";
      if zero then
        assert lane[i][slot].masked "unmasked lane received zero";
      else
        assert !lane[i][slot].masked "masked lane received a line";
        assert !isundefined(data.bank) "lane received an empty way";
        assert data.bank = lane[i][slot].bank "lane received a line of another bank";
        assert data.line = lane[i][slot].line "lane received another line";
        if !lane[i][slot].touched then
          assert data.current "lane received stale data";
        endif;
      endif;
      lane[i][slot].state := ARRIVED;
    endif;
  endfor;
end;

function Lookup(b: bank_t; l: line_t): lookup_t;
begin
  for w: way_t do
    if tag[b][w].valid then
      if tag[b][w].line = l then
        return w;
      endif;
    endif;
  endfor;
  return DEPTH;
end;

-- A way without a tag and without a read of it in flight is never read
-- again, so its contents are dropped from the state.
procedure ForgetWays();
var
  needed: boolean;
begin
  for b: bank_t do
    for w: way_t do
      needed := tag[b][w].valid;
      for k: index_t do
        if k < bank_channel[b].count then
          if bank_channel[b].entry[k].kind = HIT & bank_channel[b].entry[k].way = w then
            needed := true;
          endif;
        endif;
        if k < window_channel[b].count then
          if window_channel[b].entry[k].way = w then
            needed := true;
          endif;
        endif;
      endfor;
      if !needed then
        undefine way[b][w];
      endif;
    endfor;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Walker and lanes
-- ----------------------------------------------------------------------------

ruleset first: choice_t; second: choice_t do
rule "issue step"
  !step_valid & in_flight < CREDITS
==>
var
  choice: choice_t;
begin
  step_valid := true;
  step_slot  := issue_slot;
  for i: lane_t do
    choice := (i = 0) ? first : second;
    assert lane[i][issue_slot].state = FREE "lane slot reused before its vector left";
    undefine request[i];
    request[i].pending := true;
#ifdef RELOOKUP_BUG
    request[i].looked := false;
#endif
    undefine lane[i][issue_slot];
    lane[i][issue_slot].state   := WAITING;
    lane[i][issue_slot].touched := false;
    if choice = 0 then
      request[i].masked := true;
      lane[i][issue_slot].masked := true;
    else
      request[i].masked := false;
      request[i].bank   := (choice - 1) / LINES;
      request[i].line   := (choice - 1) % LINES;
      lane[i][issue_slot].masked := false;
      lane[i][issue_slot].bank   := request[i].bank;
      lane[i][issue_slot].line   := request[i].line;
    endif;
  endfor;
  issue_slot := (issue_slot + 1) % CREDITS;
  in_flight  := in_flight + 1;
endrule;
endruleset;

rule "vector leaves"
  in_flight > 0 & forall i: lane_t do lane[i][leave_slot].state = ARRIVED endforall
==>
begin
  for i: lane_t do
    undefine lane[i][leave_slot];
    lane[i][leave_slot].state := FREE;
  endfor;
  leave_slot := (leave_slot + 1) % CREDITS;
  in_flight  := in_flight - 1;
endrule;

-- ----------------------------------------------------------------------------
-- Fill port
-- ----------------------------------------------------------------------------

ruleset b: bank_t; l: line_t do
rule "fill beat"
  !fill_valid & fills_left > 0 & (fills_left < FILLS | (b = 0 & l = 0))
==>
begin
  fill_valid := true;
  fill_bank  := b;
  fill_line  := l;
  fills_left := fills_left - 1;
endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Conflict unit
-- ----------------------------------------------------------------------------

-- One grant cycle. It waits for room in every bank channel, which stands for
-- the fixed depth of the bank pipeline.
rule "grant"
  (step_valid | fill_valid) &
  forall b: bank_t do bank_channel[b].count < CAPACITY endforall &
  forall b: bank_t do window_channel[b].count < CAPACITY endforall
==>
var
  entry:     bank_entry_t;
  served:    array [bank_t] of lane_set_t;
  chosen:    boolean;
  pick:      lookup_t;
  pick_line: line_t;
  hit:       lookup_t;
  zero_set:  lane_set_t;
  empty:     data_t;
  done:      boolean;
#ifdef HIT_BYPASS_BUG
  bypass:    window_entry_t;
#endif
begin
  -- fill beat first
  if fill_valid then
    undefine entry;
    entry.kind := FILL;
    entry.line := fill_line;
    SendBank(fill_bank, entry);
    for w: way_t do
      if tag[fill_bank][w].valid then
        if tag[fill_bank][w].line = fill_line then
          undefine tag[fill_bank][w];
          tag[fill_bank][w].valid := false;
        endif;
      endif;
    endfor;

    -- checker: every value of the line read so far is now old
    memory[fill_bank][fill_line] := false;
    for w: way_t do
      if !isundefined(way[fill_bank][w].line) then
        if way[fill_bank][w].line = fill_line then
          way[fill_bank][w].current := false;
        endif;
      endif;
    endfor;
    for k: index_t do
      if k < window_channel[fill_bank].count then
        if window_channel[fill_bank].entry[k].kind = WAY_WRITE then
          if window_channel[fill_bank].entry[k].data.line = fill_line then
            window_channel[fill_bank].entry[k].data.current := false;
          endif;
        endif;
      endif;
    endfor;
    for i: lane_t do
      for s: slot_t do
        if lane[i][s].state = WAITING then
          if !lane[i][s].masked then
            if lane[i][s].bank = fill_bank & lane[i][s].line = fill_line then
              lane[i][s].touched := true;
            endif;
          endif;
        endif;
      endfor;
    endfor;
  endif;

  if step_valid then
    -- masked lanes
    for i: lane_t do
      zero_set[i] := request[i].pending & request[i].masked;
      if zero_set[i] then
        request[i].pending := false;
      endif;
    endfor;
    undefine empty;
    Receive(zero_set, step_slot, true, empty);

    -- one source per bank, lowest pending lane first
    for b: bank_t do
      for i: lane_t do
        served[b][i] := false;
      endfor;
      chosen := false;
      if !(fill_valid & fill_bank = b) then
        for i: lane_t do
          if request[i].pending & !request[i].masked then
            if request[i].bank = b then
#ifdef RELOOKUP_BUG
              if !request[i].looked then
                request[i].looked  := true;
                request[i].hit_way := Lookup(b, request[i].line);
              endif;
              hit := request[i].hit_way;
#else
              hit := Lookup(b, request[i].line);
#endif
              if !chosen then
                chosen    := true;
                pick      := hit;
                pick_line := request[i].line;
                served[b][i] := true;
              elsif hit = pick & (hit != DEPTH | request[i].line = pick_line) then
                served[b][i] := true;
              endif;
            endif;
          endif;
        endfor;
      endif;

      if !(fill_valid & fill_bank = b) then
        for i: lane_t do
          if request[i].pending & !request[i].masked then
            assert request[i].bank != b | chosen "bank with a pending lane granted nothing";
          endif;
        endfor;
      endif;

      if chosen then
        undefine entry;
        entry.lanes := served[b];
        entry.slot  := step_slot;
        if pick = DEPTH then
          entry.kind := READ;
          entry.line := pick_line;
          entry.way  := pointer[b];
          tag[b][pointer[b]].valid := true;
          tag[b][pointer[b]].line  := pick_line;
          pointer[b] := (pointer[b] + 1) % DEPTH;
          SendBank(b, entry);
        else
          entry.kind := HIT;
          entry.way  := pick;
#ifdef HIT_BYPASS_BUG
          undefine bypass;
          bypass.kind  := WAY_READ;
          bypass.way   := pick;
          bypass.lanes := served[b];
          bypass.slot  := step_slot;
          SendWindow(b, bypass);
#else
          SendBank(b, entry);
#endif
        endif;
        for i: lane_t do
          if served[b][i] then
            request[i].pending := false;
          endif;
        endfor;
      endif;
    endfor;

    done := true;
    for i: lane_t do
      if request[i].pending then
        done := false;
      endif;
    endfor;
    if done then
      step_valid := false;
      undefine step_slot;
      undefine request;
    endif;
  endif;

  if fill_valid then
    fill_valid := false;
    undefine fill_bank;
    undefine fill_line;
  endif;
  ForgetWays();
endrule;

-- ----------------------------------------------------------------------------
-- Banks
-- ----------------------------------------------------------------------------

ruleset b: bank_t do
rule "bank"
  bank_channel[b].count > 0 & window_channel[b].count < CAPACITY
==>
var
  entry:  bank_entry_t;
  data:   data_t;
  window: window_entry_t;
  last:   boolean;
begin
  entry := bank_channel[b].entry[0];
  PopBank(b);
  undefine window;
  switch entry.kind
  case READ:
    data.bank    := b;
    data.line    := entry.line;
    data.current := memory[b][entry.line];
    Receive(entry.lanes, entry.slot, false, data);
    window.kind := WAY_WRITE;
    window.way  := entry.way;
    window.data := data;
    SendWindow(b, window);
  case HIT:
    window.kind  := WAY_READ;
    window.way   := entry.way;
    window.lanes := entry.lanes;
    window.slot  := entry.slot;
    SendWindow(b, window);
  case FILL:
    -- the line is current again only after the last fill queued for it
    last := true;
    for k: index_t do
      if k < bank_channel[b].count then
        if bank_channel[b].entry[k].kind = FILL & bank_channel[b].entry[k].line = entry.line then
          last := false;
        endif;
      endif;
    endfor;
    if last then
      memory[b][entry.line] := true;
    endif;
  endswitch;
endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Windows
-- ----------------------------------------------------------------------------

ruleset b: bank_t do
rule "window"
  window_channel[b].count > 0
==>
var
  entry: window_entry_t;
begin
  entry := window_channel[b].entry[0];
  PopWindow(b);
  switch entry.kind
  case WAY_WRITE:
    way[b][entry.way] := entry.data;
    ForgetWays();
  case WAY_READ:
    assert !isundefined(way[b][entry.way].bank) "window read of a way never written";
    Receive(entry.lanes, entry.slot, false, way[b][entry.way]);
  endswitch;
endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  issue_slot := 0;
  leave_slot := 0;
  in_flight  := 0;
  for i: lane_t do
    for s: slot_t do
      undefine lane[i][s];
      lane[i][s].state := FREE;
    endfor;
  endfor;
  step_valid := false;
  undefine step_slot;
  undefine request;
  for b: bank_t do
    for w: way_t do
      undefine tag[b][w];
      tag[b][w].valid := false;
      undefine way[b][w];
    endfor;
    pointer[b] := 0;
    for l: line_t do
      memory[b][l] := true;
    endfor;
    undefine bank_channel[b];
    bank_channel[b].count := 0;
    undefine window_channel[b];
    window_channel[b].count := 0;
  endfor;
  fill_valid := false;
  undefine fill_bank;
  undefine fill_line;
  fills_left := FILLS;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "a line is held in one way at most"
  forall b: bank_t do
    forall w: way_t do
      forall v: way_t do
        (w != v & tag[b][w].valid & tag[b][v].valid) -> tag[b][w].line != tag[b][v].line
      endforall
    endforall
  endforall;

invariant "no lane waits once the block is idle"
  (!step_valid & forall b: bank_t do bank_channel[b].count = 0 & window_channel[b].count = 0 endforall)
    -> forall i: lane_t do forall s: slot_t do lane[i][s].state != WAITING endforall endforall;
