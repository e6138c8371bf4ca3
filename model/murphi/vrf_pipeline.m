-- ----------------------------------------------------------------------------
-- vrf_pipeline.m  Bank pipeline, cycle by cycle
-- ----------------------------------------------------------------------------

-- One bank. make model runs three sizes, set by the first three constants:
-- two entries in the two SRAMs, two entries in one SRAM, and one entry with
-- three levels. Every accepted read is modelled as a read of every entry.

const
  ENTRIES    : 2;
  LEVELS     : 2;
  ONE_SRAM   : 0;
  WRITES     : 3;
  QUEUE      : 4;
  SRAMS      : 2;
  ABORT_HOLD : 2;
  WRITE_SETS : ENTRIES = 1 ? 10 : (ENTRIES = 2 ? 30 : 65);

type
  entry_t : 0..ENTRIES-1;
  slot_t  : 0..LEVELS-1;
  level_t : 0..LEVELS-1;
  port_t  : 0..WRITES-1;
  sram_t  : 0..SRAMS-1;
  index_t : 0..QUEUE-1;
  count_t : 0..QUEUE;
  data_t  : 0..1;
  hold_t  : 0..ABORT_HOLD;
  delay_t : 0..1;
  set_t   : 0..WRITE_SETS-1;

  -- 0 idle, else entry (c-1)/2 with data (c-1)%2
  write_choice_t : 0..2*ENTRIES;
  -- 0 none, 1 open, 2 commit, 3.. abort to level c-2
  command_t      : 0..LEVELS+1;

  write_t : record
    valid : boolean;
    entry : entry_t;
    data  : data_t;
    level : level_t;
  end;

  request_t : record
    write     : array[port_t] of write_t;
    rd_valid  : boolean;
    commit    : boolean;
    abort     : boolean;
    level     : level_t;
  end;

  queue_entry_t : record
    valid : boolean;
    entry : entry_t;
    slot  : slot_t;
    data  : data_t;
  end;

  counts_t : array[sram_t] of count_t;

var
  -- ---------------------------------------------------------------------------
  -- Reference versions, updated when a request passes edge 3
  -- ---------------------------------------------------------------------------
  ref_valid     : array[entry_t] of array[level_t] of boolean;
  ref_data      : array[entry_t] of array[level_t] of data_t;

  -- ---------------------------------------------------------------------------
  -- Top
  -- ---------------------------------------------------------------------------
  top_input     : request_t;
  top_depth     : level_t;
  top_copy      : counts_t;
  top_ready     : boolean;
  top_hold      : hold_t;
  copy_delayed  : array[delay_t] of counts_t;

  -- ---------------------------------------------------------------------------
  -- Bank
  -- ---------------------------------------------------------------------------
  bank_edge     : request_t;
  tag_valid     : array[entry_t] of array[slot_t] of boolean;
  tag_level     : array[entry_t] of array[slot_t] of level_t;
  visible_slot  : array[entry_t] of slot_t;
  visible_data  : array[entry_t] of data_t;
  queue         : array[sram_t] of array[index_t] of queue_entry_t;
  sram          : array[entry_t] of array[slot_t] of data_t;
  restore_wait  : array[entry_t] of boolean;
  restore_read  : array[sram_t] of record
    valid : boolean;
    entry : entry_t;
    data  : data_t;
  end;
  bank_busy     : boolean;

  -- ---------------------------------------------------------------------------
  -- Data marking
  -- ---------------------------------------------------------------------------
  -- Data is only moved and compared, never decoded, so a wrong version is
  -- always caught by a run in which the right write alone carries a 1. At most
  -- one write with data 1 is live at a time, which keeps the states few.
  data_marked   : boolean;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function sram_of(e: entry_t): sram_t;
begin
  if ONE_SRAM = 1 then
    return 0;
  end;
  return e % 2;
end;

function ref_value(e: entry_t): data_t;
var value: data_t;
begin
  value := ref_data[e][0];
  for l: level_t do
    if ref_valid[e][l] then
      value := ref_data[e][l];
    end;
  end;
  return value;
end;

-- Slot of the highest valid level of entry e
function top_slot(e: entry_t): slot_t;
var best: slot_t; found: boolean;
begin
  found := false;
  for s: slot_t do
    if tag_valid[e][s] then
      if !found | tag_level[e][s] > tag_level[e][best] then
        best := s;
        found := true;
      end;
    end;
  end;
  return best;
end;

-- The four entries are kept as one list per SRAM, oldest first. Only the
-- order within one SRAM is seen, so this merges states that behave alike.
function queue_count(m: sram_t): count_t;
var count: count_t;
begin
  count := 0;
  for i: index_t do
    if queue[m][i].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function flow_ready(counts: counts_t): boolean;
var occupied: 0..QUEUE+3;
begin
  occupied := counts[0] + counts[1] + 3;
  for m: sram_t do
    if counts[m] > 0 then
      occupied := occupied - 1;
    end;
  end;
  return occupied <= QUEUE;
end;

procedure clear_request(var request: request_t);
begin
  for p: port_t do
    request.write[p].valid := false;
    undefine request.write[p].entry;
    undefine request.write[p].data;
    undefine request.write[p].level;
  end;
  request.rd_valid := false;
  request.commit := false;
  request.abort := false;
  undefine request.level;
end;

-- A freed slot's SRAM word is never read again, so it is left undefined to
-- keep equal states equal. A read of it would stop the checker.
procedure free_slot(e: entry_t; s: slot_t);
begin
  tag_valid[e][s] := false;
  undefine tag_level[e][s];
  undefine sram[e][s];
end;

procedure queue_pop(m: sram_t);
begin
  for i: index_t do
    if i < QUEUE-1 then
      queue[m][i] := queue[m][i+1];
    end;
  end;
  queue[m][QUEUE-1].valid := false;
  undefine queue[m][QUEUE-1].entry;
  undefine queue[m][QUEUE-1].slot;
  undefine queue[m][QUEUE-1].data;
end;

procedure queue_push(e: entry_t; s: slot_t; d: data_t);
var placed: boolean; m: sram_t;
begin
  m := sram_of(e);
  placed := false;
  for i: index_t do
    if !placed & !queue[m][i].valid then
      queue[m][i].valid := true;
      queue[m][i].entry := e;
      queue[m][i].slot := s;
      queue[m][i].data := d;
      placed := true;
    end;
  end;
  assert queue_count(0) + queue_count(1) <= QUEUE "write queue overflow";
end;

-- Offered write sets, one decimal digit per port (port 0 first), each digit
-- 0 for idle or 1 + 2*entry + data. Ports are sorted by entry with idle ports
-- last, because ports that write different entries do not interact. Sets on
-- entry 0 come first (10), then entries 0 and 1 (30), then all three (65).
function write_set(index: set_t): 0..999;
begin
  switch index
  case  0: return   0; case  1: return 100; case  2: return 110; case  3: return 111;
  case  4: return 200; case  5: return 120; case  6: return 210; case  7: return 112;
  case  8: return 121; case  9: return 211; case 10: return 300; case 11: return 130;
  case 12: return 330; case 13: return 113; case 14: return 133; case 15: return 333;
  case 16: return 400; case 17: return 140; case 18: return 230; case 19: return 340;
  case 20: return 430; case 21: return 114; case 22: return 123; case 23: return 134;
  case 24: return 143; case 25: return 213; case 26: return 233; case 27: return 334;
  case 28: return 343; case 29: return 433; case 30: return 500; case 31: return 150;
  case 32: return 350; case 33: return 550; case 34: return 115; case 35: return 135;
  case 36: return 155; case 37: return 335; case 38: return 355; case 39: return 555;
  case 40: return 600; case 41: return 160; case 42: return 250; case 43: return 360;
  case 44: return 450; case 45: return 560; case 46: return 650; case 47: return 116;
  case 48: return 125; case 49: return 136; case 50: return 145; case 51: return 156;
  case 52: return 165; case 53: return 215; case 54: return 235; case 55: return 255;
  case 56: return 336; case 57: return 345; case 58: return 356; case 59: return 365;
  case 60: return 435; case 61: return 455; case 62: return 556; case 63: return 565;
  case 64: return 655;
  end;
  return 0;
end;

function write_choice(index: set_t; port: port_t): write_choice_t;
var code: 0..999;
begin
  code := write_set(index);
  if port = 0 then
    return code / 100;
  elsif port = 1 then
    return (code / 10) % 10;
  end;
  return code % 10;
end;

function carries_one(index: set_t): boolean;
begin
  for p: port_t do
    if write_choice(index, p) != 0 & (write_choice(index, p) - 1) % 2 = 1 then
      return true;
    end;
  end;
  return false;
end;

function holds_one(request: request_t): boolean;
begin
  for p: port_t do
    if request.write[p].valid & request.write[p].data = 1 then
      return true;
    end;
  end;
  return false;
end;

function one_is_live(): boolean;
begin
  if holds_one(top_input) | holds_one(bank_edge) then
    return true;
  end;
  for e: entry_t do
    if visible_data[e] = 1 then
      return true;
    end;
    for l: level_t do
      if ref_valid[e][l] & ref_data[e][l] = 1 then
        return true;
      end;
      if tag_valid[e][l] & !isundefined(sram[e][l]) & sram[e][l] = 1 then
        return true;
      end;
    end;
  end;
  for m: sram_t do
    for i: index_t do
      if queue[m][i].valid & queue[m][i].data = 1 then
        return true;
      end;
    end;
  end;
  for m: sram_t do
    if restore_read[m].valid & restore_read[m].data = 1 then
      return true;
    end;
  end;
  return false;
end;

-- -----------------------------------------------------------------------------
-- One clock edge
-- -----------------------------------------------------------------------------

procedure clock(choice0: write_choice_t; choice1: write_choice_t;
                choice2: write_choice_t; command: command_t);
var
  choices  : array[port_t] of write_choice_t;
  accepted : boolean;
  busy_was : boolean;
  empty    : boolean;
  request  : request_t;
  drained  : array[sram_t] of boolean;
  found    : boolean;
  e        : entry_t;
  s        : slot_t;
  pushes   : counts_t;
begin
  choices[0] := choice0;
  choices[1] := choice1;
  choices[2] := choice2;
  accepted := top_ready;
  busy_was := bank_busy;
  empty := !queue[0][0].valid & !queue[1][0].valid;

  -- Read at the bank output register, edge 3
  if bank_edge.rd_valid then
    assert !bank_busy "read reaches a restoring bank";
    for x: entry_t do
      assert visible_data[x] = ref_value(x) "read returns a wrong version";
    end;
  end;

  -- Reference, writes before the command
  for p: port_t do
    if bank_edge.write[p].valid then
      ref_valid[bank_edge.write[p].entry][bank_edge.write[p].level] := true;
      ref_data[bank_edge.write[p].entry][bank_edge.write[p].level] := bank_edge.write[p].data;
    end;
  end;
  if bank_edge.commit then
    for x: entry_t do
      if ref_valid[x][bank_edge.level] then
        ref_valid[x][bank_edge.level-1] := true;
        ref_data[x][bank_edge.level-1] := ref_data[x][bank_edge.level];
        ref_valid[x][bank_edge.level] := false;
        undefine ref_data[x][bank_edge.level];
      end;
    end;
  end;
  if bank_edge.abort then
    for x: entry_t do
      for l: level_t do
        if l >= bank_edge.level then
          ref_valid[x][l] := false;
          undefine ref_data[x][l];
        end;
      end;
    end;
  end;

  -- Restore reads return, edge 3 and later
  for m: sram_t do
    if restore_read[m].valid then
      visible_data[restore_read[m].entry] := restore_read[m].data;
      restore_wait[restore_read[m].entry] := false;
      restore_read[m].valid := false;
      undefine restore_read[m].entry;
      undefine restore_read[m].data;
    end;
  end;

  -- Queue drain, oldest entry of each SRAM
  for m: sram_t do
    drained[m] := queue[m][0].valid;
    if drained[m] then
      e := queue[m][0].entry;
      s := queue[m][0].slot;
      if tag_valid[e][s] then
        sram[e][s] := queue[m][0].data;
      else
        undefine sram[e][s];
      end;
      queue_pop(m);
    end;
  end;

  -- Restore issue, lowest waiting entry of each SRAM, only on an empty queue
  if bank_busy & empty then
    for m: sram_t do
      found := false;
      for x: entry_t do
        if !found & restore_wait[x] & sram_of(x) = m then
          found := true;
          e := x;
        end;
      end;
      if found then
        assert !drained[m] "restore read meets a queue write";
        restore_read[m].valid := true;
        restore_read[m].entry := e;
        restore_read[m].data := sram[e][visible_slot[e]];
      end;
    end;
  end;

  -- bk_busy falls with the last restored visible register
  if bank_busy & empty & !restore_read[0].valid & !restore_read[1].valid then
    found := false;
    for x: entry_t do
      found := found | restore_wait[x];
    end;
    if !found then
      bank_busy := false;
      for x: entry_t do
        assert visible_slot[x] = top_slot(x) "visible slot is not the highest level";
        assert visible_data[x] = sram[x][visible_slot[x]] "restored register differs from SRAM";
      end;
    end;
  end;

  -- Tags and queue push, writes before the command, edge 3
  for p: port_t do
    if bank_edge.write[p].valid then
      assert !busy_was "write reaches a restoring bank";
      e := bank_edge.write[p].entry;
      found := false;
      for x: slot_t do
        if !found & tag_valid[e][x] & tag_level[e][x] = bank_edge.write[p].level then
          found := true;
          s := x;
        end;
      end;
      for x: slot_t do
        if !found & !tag_valid[e][x] then
          found := true;
          s := x;
        end;
      end;
      assert found "no free slot";
      assert bank_edge.write[p].level >= tag_level[e][visible_slot[e]] "write below the visible level";
      tag_valid[e][s] := true;
      tag_level[e][s] := bank_edge.write[p].level;
      visible_slot[e] := s;
      visible_data[e] := bank_edge.write[p].data;
      queue_push(e, s, bank_edge.write[p].data);
    end;
  end;

  if bank_edge.commit then
    assert !busy_was "commit reaches a restoring bank";
    for x: entry_t do
      found := false;
      for y: slot_t do
        if tag_valid[x][y] & tag_level[x][y] = bank_edge.level then
          found := true;
          s := y;
        end;
      end;
      if found then
        for y: slot_t do
          if tag_valid[x][y] & tag_level[x][y] = bank_edge.level - 1 then
            free_slot(x, y);
          end;
        end;
        tag_level[x][s] := bank_edge.level - 1;
      end;
    end;
  end;

  if bank_edge.abort then
    assert !busy_was "abort reaches a restoring bank";
    bank_busy := true;
    for x: entry_t do
      for y: slot_t do
        if tag_valid[x][y] & tag_level[x][y] >= bank_edge.level then
          free_slot(x, y);
        end;
      end;
      if !tag_valid[x][visible_slot[x]] then
        restore_wait[x] := true;
        visible_slot[x] := top_slot(x);
      end;
    end;
  end;

  -- Bank edge register, edge 2
  bank_edge := top_input;

  -- Top input register and reference, edge 1
  clear_request(request);
  for m: sram_t do
    pushes[m] := 0;
  end;
  if accepted then
    request.rd_valid := true;
    for p: port_t do
      if choices[p] != 0 then
        e := (choices[p]-1) / 2;
        request.write[p].valid := true;
        request.write[p].entry := e;
        request.write[p].data := (choices[p]-1) % 2;
        request.write[p].level := top_depth;
        pushes[sram_of(e)] := pushes[sram_of(e)] + 1;
      end;
    end;
    if command = 1 then
      top_depth := top_depth + 1;
    elsif command = 2 then
      request.commit := true;
      request.level := top_depth;
      top_depth := top_depth - 1;
    elsif command >= 3 then
      request.abort := true;
      request.level := command - 2;
      top_depth := command - 3;
    end;
  end;
  top_input := request;

  -- Flow-control copy, two edges ahead of the bank queue
  copy_delayed[1] := copy_delayed[0];
  copy_delayed[0] := top_copy;
  for m: sram_t do
    if top_copy[m] > 0 then
      top_copy[m] := top_copy[m] - 1;
    end;
    assert top_copy[m] + pushes[m] <= QUEUE "copy overflow";
    top_copy[m] := top_copy[m] + pushes[m];
  end;
  assert top_copy[0] + top_copy[1] <= QUEUE "copy above the queue size";
  for m: sram_t do
    assert queue_count(m) = copy_delayed[1][m] "copy differs from the bank queue";
  end;

  -- rf_ready for the next cycle
  if request.abort then
    top_hold := ABORT_HOLD;
    top_ready := false;
  elsif top_hold > 0 then
    top_hold := top_hold - 1;
    top_ready := false;
  else
    top_ready := !busy_was & flow_ready(top_copy);
  end;

  -- Data marking
  if holds_one(top_input) then
    data_marked := true;
  elsif data_marked & !one_is_live() then
    data_marked := false;
  end;
end;

-- -----------------------------------------------------------------------------
-- Reset and initialization done
-- -----------------------------------------------------------------------------

startstate "initialized"
begin
  for e: entry_t do
    for l: level_t do
      ref_valid[e][l] := (l = 0);
      if l = 0 then
        ref_data[e][l] := 0;
      else
        undefine ref_data[e][l];
      end;
    end;
    for s: slot_t do
      tag_valid[e][s] := (s = 0);
      if s = 0 then
        tag_level[e][s] := 0;
        sram[e][s] := 0;
      else
        undefine tag_level[e][s];
        undefine sram[e][s];
      end;
    end;
    visible_slot[e] := 0;
    visible_data[e] := 0;
    restore_wait[e] := false;
  end;

  clear_request(top_input);
  top_depth := 0;
  top_ready := true;
  top_hold := 0;
  for m: sram_t do
    top_copy[m] := 0;
    copy_delayed[0][m] := 0;
    copy_delayed[1][m] := 0;
    restore_read[m].valid := false;
    undefine restore_read[m].entry;
    undefine restore_read[m].data;
  end;

  clear_request(bank_edge);
  for m: sram_t do
    for i: index_t do
      queue[m][i].valid := false;
      undefine queue[m][i].entry;
      undefine queue[m][i].slot;
      undefine queue[m][i].data;
    end;
  end;
  bank_busy := false;
  data_marked := false;
end;

-- -----------------------------------------------------------------------------
-- Cycles
-- -----------------------------------------------------------------------------

-- A command is offered only while no commit or abort is on its way to the
-- bank. Commands in consecutive cycles are left out to keep the run short.

ruleset writes: set_t; command: command_t do
rule "accepted cycle"
  top_ready &
  (command != 1 | top_depth < LEVELS-1) &
  (command != 2 | top_depth > 0) &
  (command < 3 | command - 2 <= top_depth) &
  (!data_marked | !carries_one(writes)) &
  (command = 0 | !(top_input.commit | top_input.abort | bank_edge.commit | bank_edge.abort))
==>
begin
  clock(write_choice(writes, 0), write_choice(writes, 1), write_choice(writes, 2), command);
end;
end;

rule "stalled cycle"
  !top_ready
==>
begin
  clock(0, 0, 0, 0);
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "level 0 slot always valid"
  forall e: entry_t do exists s: slot_t do tag_valid[e][s] & tag_level[e][s] = 0 end end;

invariant "one slot per level"
  forall e: entry_t do forall s: slot_t do forall t: slot_t do
    (s != t & tag_valid[e][s] & tag_valid[e][t]) -> tag_level[e][s] != tag_level[e][t]
  end end end;

invariant "visible slot valid"
  forall e: entry_t do tag_valid[e][visible_slot[e]] end;

liveness "the core can issue" top_ready;
