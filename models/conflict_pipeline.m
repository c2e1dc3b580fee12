-- ============================================================================
-- conflict_pipeline.m    Conflict unit grant-to-port pipeline, cycle by cycle
-- ============================================================================

-- WINDOW_DEPTH is set by the preprocessor (models/model.mk).
-- FILL_LIMIT bounds the fill beats of one run. The first one writes line 0
-- of bank 0, which loses no case because banks and lines are symmetric.
-- BANK_INPUT_STAGE keeps cycle 2 as a register stage of its own. Without it
-- the SRAM works from the grant register, which delays reads, hits and fill
-- writes alike by one cycle less and keeps their order.
-- RELOOKUP_BUG keeps the first tag lookup of a held lane.
-- NO_HOLD_BUG lets the walker ignore the hold register.
-- WIRE_STAGE_BUG puts a register between the bank read register and the
-- source select.

#ifdef BANK_INPUT_STAGE
#define MACRO_INPUT bank_input
#else
#define MACRO_INPUT grant
#endif

const
  LANES: 2;
  BANKS: 2;
  LINES: 2;
  DEPTH: WINDOW_DEPTH;
  FILLS: FILL_LIMIT;

type
  lane_t:    0..LANES-1;
  bank_t:    0..BANKS-1;
  line_t:    0..LINES-1;
  way_t:     0..DEPTH-1;
  lookup_t:  0..DEPTH;
  seq_t:     0..3;
  count_t:   0..LANES;
  choice_t:  0..BANKS*LINES;
  kind_t:    enum { IDLE, READ, HIT, FILL };

  data_t: record
    bank:    bank_t;
    line:    line_t;
    current: boolean;
  end;

  -- Lane request in the skid and request registers. touched is checker state
  -- only: a fill of the line was granted after the step was issued.
  request_t: record
    pending:  boolean;
    masked:   boolean;
    bank:     bank_t;
    line:     line_t;
    touched:  boolean;
#ifdef RELOOKUP_BUG
    looked:   boolean;
    hit_way:  lookup_t;
#endif
  end;

  step_t: record
    valid: boolean;
    seq:   seq_t;
    lane:  array [lane_t] of request_t;
  end;

  -- Served lane on its way to the assembly register
  token_t: record
    valid:  boolean;
    masked: boolean;
    bank:   bank_t;
    seq:    seq_t;
  end;

  -- Bank source. A hit carries its line and every source carries touched for
  -- the checker only.
  command_t: record
    kind:    kind_t;
    line:    line_t;
    way:     way_t;
    touched: boolean;
  end;

  stage_t: record
    bank: array [bank_t] of command_t;
    lane: array [lane_t] of token_t;
  end;

  bank_data_t: array [bank_t] of data_t;

  tag_t: record
    valid: boolean;
    line:  line_t;
  end;

  assembly_t: record
    valid: boolean;
    seq:   seq_t;
  end;

var
  -- cycle 0
  skid:          step_t;
  request:       step_t;
  hold:          boolean;

  -- cycle 1
  tag:           array [bank_t] of array [way_t] of tag_t;
  pointer:       array [bank_t] of way_t;
  grant:         stage_t;

  -- cycles 2 to 6
#ifdef BANK_INPUT_STAGE
  bank_input:    stage_t;
#endif
  memory:        array [bank_t] of array [line_t] of boolean;
  read_register: bank_data_t;
  way:           array [bank_t] of array [way_t] of data_t;
  read_stage:    stage_t;
#ifdef WIRE_STAGE_BUG
  wire_stage:    stage_t;
  wire_data:     bank_data_t;
#endif
  assembly:      array [lane_t] of assembly_t;

  -- checker state
  issue_seq:     seq_t;
  fills_left:    0..FILLS;
  held_cycles:   count_t;

-- ----------------------------------------------------------------------------
-- Procedures
-- ----------------------------------------------------------------------------

procedure ClearStage(var stage: stage_t);
begin
  for b: bank_t do
    undefine stage.bank[b];
    stage.bank[b].kind := IDLE;
  endfor;
  for i: lane_t do
    undefine stage.lane[i];
    stage.lane[i].valid := false;
  endfor;
end;

procedure ClearStep(var step: step_t);
begin
  undefine step;
  step.valid := false;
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

function Busy(): boolean;
begin
  for i: lane_t do
    if grant.lane[i].valid | read_stage.lane[i].valid | assembly[i].valid then
      return true;
    endif;
#ifdef BANK_INPUT_STAGE
    if bank_input.lane[i].valid then
      return true;
    endif;
#endif
#ifdef WIRE_STAGE_BUG
    if wire_stage.lane[i].valid then
      return true;
    endif;
#endif
  endfor;
  return false;
end;

-- Sequence numbers count from the oldest step in flight, which is 0.
procedure Renumber();
begin
  issue_seq := (issue_seq + 3) % 4;
  if skid.valid then
    skid.seq := (skid.seq + 3) % 4;
  endif;
  if request.valid then
    request.seq := (request.seq + 3) % 4;
  endif;
  for i: lane_t do
    if grant.lane[i].valid then
      grant.lane[i].seq := (grant.lane[i].seq + 3) % 4;
    endif;
#ifdef BANK_INPUT_STAGE
    if bank_input.lane[i].valid then
      bank_input.lane[i].seq := (bank_input.lane[i].seq + 3) % 4;
    endif;
#endif
    if read_stage.lane[i].valid then
      read_stage.lane[i].seq := (read_stage.lane[i].seq + 3) % 4;
    endif;
#ifdef WIRE_STAGE_BUG
    if wire_stage.lane[i].valid then
      wire_stage.lane[i].seq := (wire_stage.lane[i].seq + 3) % 4;
    endif;
#endif
  endfor;
end;

function HitPending(var stage: stage_t; b: bank_t; w: way_t): boolean;
begin
  return stage.bank[b].kind = HIT & stage.bank[b].way = w;
end;

-- A way without a tag and without a hit in flight is never read again, so
-- its contents are dropped from the state.
procedure ForgetWays();
var
  needed: boolean;
begin
  for b: bank_t do
    for w: way_t do
      needed := tag[b][w].valid | HitPending(grant, b, w) | HitPending(read_stage, b, w);
#ifdef BANK_INPUT_STAGE
      needed := needed | HitPending(bank_input, b, w);
#endif
#ifdef WIRE_STAGE_BUG
      needed := needed | HitPending(wire_stage, b, w);
#endif
      if !needed then
        undefine way[b][w];
      endif;
    endfor;
  endfor;
end;

procedure Serve(i: lane_t);
begin
  grant.lane[i].valid  := true;
  grant.lane[i].masked := request.lane[i].masked;
  grant.lane[i].seq    := request.seq;
  if !request.lane[i].masked then
    grant.lane[i].bank := request.lane[i].bank;
    assert request.lane[i].line = grant.bank[request.lane[i].bank].line
      "lane served with the source of another line";
  endif;
  request.lane[i].pending := false;
end;

procedure TouchStep(var step: step_t; b: bank_t; l: line_t);
begin
  if step.valid then
    for i: lane_t do
      if !step.lane[i].masked then
        if step.lane[i].bank = b & step.lane[i].line = l then
          step.lane[i].touched := true;
        endif;
      endif;
    endfor;
  endif;
end;

procedure TouchStage(var stage: stage_t; b: bank_t; l: line_t);
begin
  if stage.bank[b].kind = READ | stage.bank[b].kind = HIT then
    if stage.bank[b].line = l then
      stage.bank[b].touched := true;
    endif;
  endif;
end;

procedure CheckSource(b: bank_t; command: command_t; data: data_t);
begin
  assert !isundefined(data.bank) "source select read an empty way";
  assert data.bank = b "source holds a line of another bank";
  assert data.line = command.line "source holds another line";
  if !command.touched then
    assert data.current "source holds stale data";
  endif;
end;

-- The crossbar register is a fixed delay behind the source select, so a lane
-- enters its assembly register straight from the source select.
procedure Deliver(var stage: stage_t; var fresh: bank_data_t);
begin
  for b: bank_t do
    switch stage.bank[b].kind
    case READ:
      CheckSource(b, stage.bank[b], fresh[b]);
    case HIT:
      CheckSource(b, stage.bank[b], way[b][stage.bank[b].way]);
    else
    endswitch;
  endfor;

  for i: lane_t do
    if stage.lane[i].valid then
      if !stage.lane[i].masked then
        assert stage.bank[stage.lane[i].bank].kind = READ | stage.bank[stage.lane[i].bank].kind = HIT
          "lane selected an idle bank";
      endif;
      assert !assembly[i].valid "lane assembly register overrun";
      assembly[i].valid := true;
      assembly[i].seq   := stage.lane[i].seq;
    endif;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

-- Stages are evaluated from the port back to the lane requests, so each one
-- reads the registers of the stage before it as they were at the clock edge.

ruleset issue: 0..1; first: choice_t; second: choice_t; fill: choice_t do
rule "clock"
#ifdef NO_HOLD_BUG
  (issue = 1 | (first = 0 & second = 0)) &
#else
  (issue = 1 | (first = 0 & second = 0)) & (issue = 0 | !hold) &
#endif
  (fill = 0 | fills_left > 0) & (fill <= 1 | fills_left < FILLS)
==>
var
  fill_valid: boolean;
  fill_bank:  bank_t;
  fill_line:  line_t;
  chosen:     boolean;
  pick_line:  line_t;
  pick:       lookup_t;
  hit:        lookup_t;
  complete:   boolean;
  held:       boolean;
  vector:     boolean;
  new_step:   step_t;
  choice:     choice_t;
  blocked:    boolean;
begin

  -- port register (cycle 6)
  vector := true;
  for i: lane_t do
    if !assembly[i].valid then
      vector := false;
    endif;
  endfor;
  if vector then
    for i: lane_t do
      assert assembly[i].seq = 0 "vector left out of step order";
      undefine assembly[i];
      assembly[i].valid := false;
    endfor;
    Renumber();
  endif;

  -- source select and crossbar (cycles 4 and 5)
#ifdef WIRE_STAGE_BUG
  Deliver(wire_stage, wire_data);
  wire_stage := read_stage;
  wire_data  := read_register;
#else
  Deliver(read_stage, read_register);
#endif

  -- SRAM read or write (cycle 3)
  for b: bank_t do
    switch MACRO_INPUT.bank[b].kind
    case READ:
      read_register[b].bank    := b;
      read_register[b].line    := MACRO_INPUT.bank[b].line;
      read_register[b].current := memory[b][MACRO_INPUT.bank[b].line];
      way[b][MACRO_INPUT.bank[b].way] := read_register[b];
    case FILL:
      memory[b][MACRO_INPUT.bank[b].line] := true;
#ifdef BANK_INPUT_STAGE
      if grant.bank[b].kind = FILL & grant.bank[b].line = bank_input.bank[b].line then
        memory[b][MACRO_INPUT.bank[b].line] := false;
      endif;
#endif
      undefine read_register[b];
    else
      undefine read_register[b];
    endswitch;
  endfor;
  read_stage := MACRO_INPUT;

  -- bank input (cycle 2)
#ifdef BANK_INPUT_STAGE
  bank_input := grant;
#endif

  -- grant (cycle 1)
  ClearStage(grant);
  fill_valid := fill != 0;
  if fill_valid then
    fill_bank := (fill - 1) / LINES;
    fill_line := (fill - 1) % LINES;
    grant.bank[fill_bank].kind := FILL;
    grant.bank[fill_bank].line := fill_line;
  endif;

  blocked := false;
  if request.valid then
    for i: lane_t do
      if request.lane[i].pending & request.lane[i].masked then
        Serve(i);
      endif;
    endfor;

    for b: bank_t do
      chosen := false;
      for i: lane_t do
        if request.lane[i].pending & !request.lane[i].masked then
          if request.lane[i].bank = b then
            if fill_valid & fill_bank = b then
              blocked := true;
            else
#ifdef RELOOKUP_BUG
              if !request.lane[i].looked then
                request.lane[i].looked  := true;
                request.lane[i].hit_way := Lookup(b, request.lane[i].line);
              endif;
              hit := request.lane[i].hit_way;
#else
              hit := Lookup(b, request.lane[i].line);
#endif
              if !chosen then
                chosen    := true;
                pick      := hit;
                pick_line := request.lane[i].line;
                grant.bank[b].line    := pick_line;
                grant.bank[b].touched := request.lane[i].touched;
                if hit = DEPTH then
                  grant.bank[b].kind := READ;
                  grant.bank[b].way  := pointer[b];
                else
                  grant.bank[b].kind := HIT;
                  grant.bank[b].way  := hit;
                endif;
                Serve(i);
              elsif hit = DEPTH & pick = DEPTH & request.lane[i].line = pick_line then
                Serve(i);
              elsif hit != DEPTH & pick != DEPTH & hit = pick then
                Serve(i);
              endif;
            endif;
          endif;
        endif;
      endfor;
    endfor;
  endif;

  -- tag updates take effect at the clock edge, after every lookup above
  for b: bank_t do
    if grant.bank[b].kind = READ then
      tag[b][pointer[b]].valid := true;
      tag[b][pointer[b]].line  := grant.bank[b].line;
      pointer[b] := (pointer[b] + 1) % DEPTH;
    endif;
  endfor;
  if fill_valid then
    for w: way_t do
      if tag[fill_bank][w].valid then
        if tag[fill_bank][w].line = fill_line then
          undefine tag[fill_bank][w];
          tag[fill_bank][w].valid := false;
        endif;
      endif;
    endfor;
  endif;

  -- request register, skid and walker (cycle 0)
  complete := true;
  if request.valid then
    for i: lane_t do
      if request.lane[i].pending then
        complete := false;
      endif;
    endfor;
  endif;

  held := request.valid & !complete;
  if !held then
    held_cycles := 0;
  elsif !blocked then
    assert held_cycles < LANES - 1 "step held longer than its lanes need";
    held_cycles := held_cycles + 1;
  endif;

  -- a fill granted now may meet every lane already issued
  if fill_valid then
    fills_left := fills_left - 1;
    memory[fill_bank][fill_line] := false;
    for w: way_t do
      if !isundefined(way[fill_bank][w].line) then
        if way[fill_bank][w].line = fill_line then
          way[fill_bank][w].current := false;
        endif;
      endif;
    endfor;
    if !isundefined(read_register[fill_bank].line) then
      if read_register[fill_bank].line = fill_line then
        read_register[fill_bank].current := false;
      endif;
    endif;
    TouchStep(skid, fill_bank, fill_line);
    TouchStep(request, fill_bank, fill_line);
#ifdef BANK_INPUT_STAGE
    TouchStage(bank_input, fill_bank, fill_line);
#endif
    TouchStage(read_stage, fill_bank, fill_line);
#ifdef WIRE_STAGE_BUG
    TouchStage(wire_stage, fill_bank, fill_line);
#endif
  endif;

  ClearStep(new_step);
  if issue = 1 then
    new_step.valid := true;
    new_step.seq   := issue_seq;
    issue_seq := (issue_seq + 1) % 4;
    for i: lane_t do
      choice := (i = 0) ? first : second;
      new_step.lane[i].pending := true;
      new_step.lane[i].touched := false;
#ifdef RELOOKUP_BUG
      new_step.lane[i].looked  := false;
#endif
      if choice = 0 then
        new_step.lane[i].masked := true;
      else
        new_step.lane[i].masked := false;
        new_step.lane[i].bank   := (choice - 1) / LINES;
        new_step.lane[i].line   := (choice - 1) % LINES;
      endif;
    endfor;
  endif;

  if held then
    if new_step.valid then
      assert !skid.valid "skid register overrun";
      skid := new_step;
    endif;
  elsif skid.valid then
    assert !new_step.valid "walker issued while the skid register was full";
    request := skid;
    ClearStep(skid);
  else
    request := new_step;
  endif;
  hold := held;
  ForgetWays();
endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  ClearStep(skid);
  ClearStep(request);
  hold := false;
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
    undefine read_register[b];
  endfor;
  ClearStage(grant);
#ifdef BANK_INPUT_STAGE
  ClearStage(bank_input);
#endif
  ClearStage(read_stage);
#ifdef WIRE_STAGE_BUG
  ClearStage(wire_stage);
  for b: bank_t do
    undefine wire_data[b];
  endfor;
#endif
  for i: lane_t do
    undefine assembly[i];
    assembly[i].valid := false;
  endfor;
  issue_seq   := 0;
  fills_left  := FILLS;
  held_cycles := 0;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "skid only while the request is held"
  skid.valid -> (request.valid & hold);

invariant "a line is held in one way at most"
  forall b: bank_t do
    forall w: way_t do
      forall v: way_t do
        (w != v & tag[b][w].valid & tag[b][v].valid) -> tag[b][w].line != tag[b][v].line
      endforall
    endforall
  endforall;

invariant "every issued step has left once the pipeline drains"
  (!skid.valid & !request.valid & !Busy()) -> issue_seq = 0;
