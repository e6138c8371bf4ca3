-- ----------------------------------------------------------------------------
-- vrf_protocol.m  Version protocol messages
-- ----------------------------------------------------------------------------

-- One register lives in bank 0. Bank 1 holds no register but takes part in
-- every abort, so that the top must wait for both banks to finish restoring.

const
  LEVELS     : 3;
  WRITES     : 2;
  BANKS      : 2;
  ABORT_HOLD : 2;

type
  level_t  : 0..LEVELS-1;
  port_t   : 0..WRITES-1;
  bank_t   : 0..BANKS-1;
  data_t   : 0..1;
  target_t : 0..LEVELS;
  hold_t   : 0..ABORT_HOLD;

  -- 0 idle, else data c-1
  write_choice_t : 0..2;
  -- bit 0 open, bit 1 commit, bit 2 abort
  command_t      : 0..7;

  write_t : record
    valid : boolean;
    data  : data_t;
    level : level_t;
  end;

  -- rd_expect is the core's expected value, carried along for the check
  request_t : record
    write     : array[port_t] of write_t;
    rd_valid  : boolean;
    rd_expect : data_t;
    commit    : boolean;
    abort     : boolean;
    level     : level_t;
  end;

  versions_t : array[level_t] of record
    valid : boolean;
    data  : data_t;
  end;

var
  -- ---------------------------------------------------------------------------
  -- Core
  -- ---------------------------------------------------------------------------
  core_versions : versions_t;
  core_depth    : level_t;
  core_error    : boolean;
  core_aborted  : boolean;

  -- ---------------------------------------------------------------------------
  -- Top
  -- ---------------------------------------------------------------------------
  top_input     : request_t;
  top_depth     : level_t;
  top_ready     : boolean;
  top_error     : boolean;
  top_hold      : hold_t;

  -- ---------------------------------------------------------------------------
  -- Banks
  -- ---------------------------------------------------------------------------
  bank_edge     : request_t;
  bank_versions : versions_t;
  bank_visible  : data_t;
  bank_restore  : boolean;
  bank_busy     : array[bank_t] of boolean;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function highest(versions: versions_t): level_t;
var top: level_t;
begin
  top := 0;
  for l: level_t do
    if versions[l].valid then
      top := l;
    end;
  end;
  return top;
end;

function bit(value: 0..7; index: 0..2): boolean;
var weight: 1..4;
begin
  weight := (index = 0 ? 1 : (index = 1 ? 2 : 4));
  return (value / weight) % 2 = 1;
end;

-- Refusal rules for one cycle's command pins
function refused(command: command_t; target: target_t; depth: level_t): boolean;
begin
  if command % 2 + (command / 2) % 2 + command / 4 > 1 then
    return true;
  elsif command = 1 then
    return depth = LEVELS-1;
  elsif command = 2 then
    return depth = 0;
  elsif command = 4 then
    return depth = 0 | target < 1 | target > depth;
  end;
  return false;
end;

procedure clear_request(var request: request_t);
begin
  for p: port_t do
    request.write[p].valid := false;
    undefine request.write[p].data;
    undefine request.write[p].level;
  end;
  request.rd_valid := false;
  undefine request.rd_expect;
  request.commit := false;
  request.abort := false;
  undefine request.level;
end;

procedure apply_write(var versions: versions_t; level: level_t; data: data_t);
begin
  versions[level].valid := true;
  versions[level].data := data;
end;

procedure apply_commit(var versions: versions_t; depth: level_t);
begin
  if versions[depth].valid then
    versions[depth-1].valid := true;
    versions[depth-1].data := versions[depth].data;
    versions[depth].valid := false;
    undefine versions[depth].data;
  end;
end;

procedure apply_abort(var versions: versions_t; target: level_t);
begin
  for l: level_t do
    if l >= target then
      versions[l].valid := false;
      undefine versions[l].data;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Reset and initialization done
-- -----------------------------------------------------------------------------

startstate "initialized"
begin
  for l: level_t do
    core_versions[l].valid := (l = 0);
    bank_versions[l].valid := (l = 0);
    if l = 0 then
      core_versions[l].data := 0;
      bank_versions[l].data := 0;
    else
      undefine core_versions[l].data;
      undefine bank_versions[l].data;
    end;
  end;
  core_depth := 0;
  core_error := false;
  core_aborted := false;

  clear_request(top_input);
  top_depth := 0;
  top_ready := true;
  top_error := false;
  top_hold := 0;

  clear_request(bank_edge);
  bank_visible := 0;
  bank_restore := false;
  for b: bank_t do
    bank_busy[b] := false;
  end;
end;

-- -----------------------------------------------------------------------------
-- One clock cycle
-- -----------------------------------------------------------------------------

-- The core may drive any request while rf_ready is high. While it is low the
-- block ignores the pins, so only the idle request is offered then. Of the
-- cycles with several command pins high only the one with all three is
-- offered, because every such cycle is refused alike. A busy bank may finish
-- its restore in any later cycle (the queue wait is not modelled).

ruleset write0: write_choice_t; write1: write_choice_t; read: boolean;
        command: command_t; target: target_t; finish: 0..3 do
rule "cycle"
  (top_ready | write0 = 0 & write1 = 0 & !read & command = 0) &
  (bit(command, 2) | target = 0) &
  (command != 3 & command != 5 & command != 6) &
  (bank_busy[0] | !bit(finish, 0)) &
  (bank_busy[1] | !bit(finish, 1))
==>
var
  choices  : array[port_t] of write_choice_t;
  accepted : boolean;
  refuse   : boolean;
  busy_any : boolean;
  request  : request_t;
begin
  choices[0] := write0;
  choices[1] := write1;

  -- Pin checks by the core
  assert top_error = core_error "rf_error differs from the refusal rules";
  assert top_depth = core_depth "rf_depth differs from the accepted commands";
  assert !(core_aborted & top_ready) "rf_ready high in the cycle after an abort";

  -- Core reference
  accepted := top_ready;
  clear_request(request);
  if accepted & read then
    request.rd_valid := true;
    request.rd_expect := core_versions[highest(core_versions)].data;
  end;

  core_error := false;
  core_aborted := false;
  if accepted then
    for p: port_t do
      if choices[p] != 0 then
        apply_write(core_versions, core_depth, choices[p]-1);
      end;
    end;
    if command != 0 then
      if refused(command, target, core_depth) then
        core_error := true;
      elsif command = 1 then
        core_depth := core_depth + 1;
      elsif command = 2 then
        apply_commit(core_versions, core_depth);
        core_depth := core_depth - 1;
      else
        apply_abort(core_versions, target);
        core_depth := target - 1;
        core_aborted := true;
      end;
    end;
  end;

  -- bk_busy as seen by the top during this cycle
  busy_any := false;
  for b: bank_t do
    busy_any := busy_any | bank_busy[b];
  end;

  -- Bank read, edge 3
  if bank_edge.rd_valid then
    assert !bank_busy[0] "read reaches a restoring bank";
    assert bank_visible = bank_edge.rd_expect "read data differs from the highest version";
  end;

  -- Bank restore end, edge 3
  for b: bank_t do
    if bank_busy[b] & bit(finish, b) then
      if b = 0 & bank_restore then
        bank_visible := bank_versions[highest(bank_versions)].data;
        bank_restore := false;
      end;
      bank_busy[b] := false;
    end;
  end;

  -- Bank writes before the command, edge 3
  for p: port_t do
    if bank_edge.write[p].valid then
      assert !bank_busy[0] "write reaches a restoring bank";
      apply_write(bank_versions, bank_edge.write[p].level, bank_edge.write[p].data);
      bank_visible := bank_edge.write[p].data;
    end;
  end;

  -- Bank commit or abort, edge 3
  if bank_edge.commit then
    for b: bank_t do
      assert !bank_busy[b] "commit reaches a restoring bank";
    end;
    apply_commit(bank_versions, bank_edge.level);
  end;

  if bank_edge.abort then
    for b: bank_t do
      assert !bank_busy[b] "abort reaches a restoring bank";
      bank_busy[b] := true;
    end;
    if highest(bank_versions) >= bank_edge.level then
      bank_restore := true;
    end;
    apply_abort(bank_versions, bank_edge.level);
  end;

  -- Bank edge register, edge 2
  bank_edge := top_input;

  -- Top input register, edge 1
  refuse := false;
  if accepted then
    for p: port_t do
      if choices[p] != 0 then
        request.write[p].valid := true;
        request.write[p].data := choices[p]-1;
        request.write[p].level := top_depth;
      end;
    end;
    if command != 0 then
      refuse := refused(command, target, top_depth);
      if refuse then
        request.commit := false;
      elsif command = 1 then
        top_depth := top_depth + 1;
      elsif command = 2 then
        request.commit := true;
        request.level := top_depth;
        top_depth := top_depth - 1;
      else
        request.abort := true;
        request.level := target;
        top_depth := target - 1;
      end;
    end;
  end;
  top_input := request;
  top_error := refuse;

  -- rf_ready for the next cycle
  if request.abort then
    top_hold := ABORT_HOLD;
    top_ready := false;
  elsif top_hold > 0 then
    top_hold := top_hold - 1;
    top_ready := false;
  else
    top_ready := !busy_any;
  end;
end;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "level 0 always holds a version"
  core_versions[0].valid & bank_versions[0].valid;

invariant "no version above the depth"
  forall l: level_t do
    l > core_depth -> !core_versions[l].valid
  end;

liveness "the core can issue" top_ready;
