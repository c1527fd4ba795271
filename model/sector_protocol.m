-- the sequencer may have at most CODEWORDS starts unanswered: two in flight,
-- one pending and one being refused are enough for every collision
const
  CODEWORDS: 4;

type
  codeword_t: scalarset(CODEWORDS);
  engine_t: enum { Detector, Decoder };
  region_t: 0..1;
  iterations_t: 1..2;
  half_t: 0..4;
  toggle_t: 0..1;
  configuration_t: enum { Missing, Invalid, Valid, Corrupted };
  answer_t: enum { Success, RefusedPending, RefusedMissing, RefusedInvalid, PhaseFault };
  barrier_t: enum { BarrierIdle, Running, Releasing };
  port_state_t: enum { PortIdle, PortRunning, PortFinished };
  write_state_t: enum { NotSent, OnBus, Pushed };
  command_t: enum { NoCommand, Go, Stop };
  report_t: enum { NoReport, Done, Released };
  pending_state_t: enum { NoPending, Snapshot, Ready };

  tag_t: record
    valid: boolean;
    codeword: codeword_t;
    half: half_t;
  end;

  slot_record_t: record
    busy: boolean;
    codeword: codeword_t;
    iterations: iterations_t;
    pairs: 0..1;
  end;

  pending_t: record
    state: pending_state_t;
    codeword: codeword_t;
    iterations: iterations_t;
  end;

  port_t: record
    state: port_state_t;
    first_pass: boolean;
    read_done: boolean;
    write: write_state_t;
  end;

  command_message_t: record
    command: command_t;
    first_pass: boolean;
  end;

  -- slot is the role of the slot when the beat was taken (Detector or Decoder)
  write_t: record
    valid: boolean;
    slot: engine_t;
    region: region_t;
    tag: tag_t;
  end;

  start_t: record
    outstanding: boolean;
    halves: half_t;
    iterations: iterations_t;
  end;

var
  -- rst_n: the pin, the core, and the handshake copies on clk_s and HCLK
  rst_n_asserted: boolean;
  core_reset: boolean;
  core_reset_handshake: boolean;
  core_reset_bus: boolean;

  -- HRESETn: the pin, the bus registers, and the handshake copies on HCLK
  -- and clk_s
  HRESETn_asserted: boolean;
  bus_reset: boolean;
  bus_reset_handshake: boolean;
  bus_reset_core: boolean;

  -- toggles made after a reset pin falls are held back until the far side's
  -- copy of the reset has acted, so the far side can see only the value from
  -- before the fall, while its synchronizer or the sender still holds it
  request_frozen: boolean;
  request_at_reset: toggle_t;
  request_in_synchronizer: boolean;
  request_kept: boolean;
  acknowledge_frozen: boolean;
  acknowledge_at_reset: toggle_t;
  acknowledge_in_synchronizer: boolean;
  acknowledge_kept: boolean;

  -- HCLK side
  committed: configuration_t;
  committed_iterations: iterations_t;
  check_busy: boolean;
  request_seen: toggle_t;
  acknowledge: toggle_t;
  holding: configuration_t;
  holding_iterations: iterations_t;

  -- half_iteration_control, with slots kept by role (slots[Detector] is the
  -- detector's slot, and a swap exchanges the two records)
  request: toggle_t;
  acknowledge_seen: toggle_t;
  pending: pending_t;
  slots: array [engine_t] of slot_record_t;
  barrier: barrier_t;
  active: array [engine_t] of boolean;
  reported: array [engine_t] of boolean;
  phase_hold: boolean;

  -- what the sequencer knows of each start
  starts: array [codeword_t] of start_t;

  -- ports, buses and bank tiles
  ports: array [engine_t] of port_t;
  to_port: array [engine_t] of command_message_t;
  to_control: array [engine_t] of report_t;
  write_bus: array [engine_t] of write_t;
  stage: array [engine_t] of write_t;
  memory: array [engine_t] of array [region_t] of tag_t;
  written: array [engine_t] of array [region_t] of boolean;
  was_read: array [engine_t] of array [region_t] of boolean;

  -- no more starts, commits, resets or phase faults from here on
  finishing: boolean;

function read_region(engine: engine_t): region_t;
begin
  if engine = Detector then return 1; else return 0; end;
end;

function write_region(engine: engine_t): region_t;
begin
  if engine = Detector then return 0; else return 1; end;
end;

function other(engine: engine_t): engine_t;
begin
  if engine = Detector then return Decoder; else return Detector; end;
end;

function request_sent(): toggle_t;
begin
  if !request_frozen then
    return request;
  elsif request_in_synchronizer | request_kept then
    return request_at_reset;
  else
    return request_seen;
  end;
end;

function acknowledge_sent(): toggle_t;
begin
  if !acknowledge_frozen then
    return acknowledge;
  elsif acknowledge_in_synchronizer | acknowledge_kept then
    return acknowledge_at_reset;
  else
    return acknowledge_seen;
  end;
end;

function snapshot_load_enabled(): boolean;
begin
  return !bus_reset_handshake & !core_reset_bus & request_seen != acknowledge;
end;

procedure set_request(value: toggle_t);
begin
  if value != request then
    request_kept := false;
  end;
  request := value;
end;

procedure set_acknowledge(value: toggle_t);
begin
  if value != acknowledge then
    acknowledge_kept := false;
  end;
  acknowledge := value;
end;

procedure freeze_request();
begin
  request_frozen := true;
  request_at_reset := request;
  request_in_synchronizer := !bus_reset_handshake;
  request_kept := true;
end;

procedure thaw_request();
begin
  request_frozen := false;
  undefine request_at_reset;
  request_in_synchronizer := false;
  request_kept := false;
end;

procedure freeze_acknowledge();
begin
  acknowledge_frozen := true;
  acknowledge_at_reset := acknowledge;
  acknowledge_in_synchronizer := !core_reset_handshake;
  acknowledge_kept := true;
end;

procedure thaw_acknowledge();
begin
  acknowledge_frozen := false;
  undefine acknowledge_at_reset;
  acknowledge_in_synchronizer := false;
  acknowledge_kept := false;
end;

-- a copy of either reset clears its own side's toggle and synchronizer
procedure clear_core_handshake();
begin
  set_request(0);
  acknowledge_seen := 0;
  acknowledge_in_synchronizer := false;
end;

procedure clear_bus_handshake();
begin
  set_acknowledge(0);
  request_seen := 0;
  request_in_synchronizer := false;
end;

procedure clear_tag(var tag: tag_t);
begin
  tag.valid := false;
  undefine tag.codeword;
  undefine tag.half;
end;

procedure clear_write(var item: write_t);
begin
  item.valid := false;
  undefine item.slot;
  undefine item.region;
  clear_tag(item.tag);
end;

procedure clear_start(codeword: codeword_t);
begin
  starts[codeword].outstanding := false;
  starts[codeword].halves := 0;
  undefine starts[codeword].iterations;
end;

-- sector_done goes out at once, because the order of answers waiting in the
-- same cycle is a matter of timing that this model leaves to the testbench
procedure answer(codeword: codeword_t; kind: answer_t);
begin
  assert starts[codeword].outstanding "answer for a start that is not outstanding";
  if kind = Success then
    assert starts[codeword].halves = 2 * starts[codeword].iterations "codeword left after the wrong number of half-iterations";
  end;
  clear_start(codeword);
end;

procedure clear_slot(slot: engine_t);
begin
  slots[slot].busy := false;
  undefine slots[slot].codeword;
  undefine slots[slot].iterations;
  undefine slots[slot].pairs;
  for r: region_t do
    clear_tag(memory[slot][r]);
  end;
end;

procedure clear_pending();
begin
  pending.state := NoPending;
  undefine pending.codeword;
  undefine pending.iterations;
end;

procedure clear_port(engine: engine_t);
begin
  ports[engine].state := PortIdle;
  undefine ports[engine].first_pass;
  undefine ports[engine].read_done;
  undefine ports[engine].write;
end;

procedure clear_half_iteration_marks();
begin
  for s: engine_t do
    for r: region_t do
      written[s][r] := false;
      was_read[s][r] := false;
    end;
  end;
end;

-- ports, bank tiles and the messages between them and control
procedure clear_datapath();
begin
  for e: engine_t do
    clear_port(e);
    to_port[e].command := NoCommand;
    undefine to_port[e].first_pass;
    to_control[e] := NoReport;
    clear_write(write_bus[e]);
    clear_write(stage[e]);
    active[e] := false;
    reported[e] := false;
  end;
  clear_half_iteration_marks();
  barrier := BarrierIdle;
end;

procedure send_go(engine: engine_t; first_pass: boolean);
begin
  assert to_port[engine].command = NoCommand "go sent over an unread command";
  to_port[engine].command := Go;
  to_port[engine].first_pass := first_pass;
  active[engine] := true;
end;

procedure start_half_iteration();
begin
  clear_half_iteration_marks();
  for e: engine_t do
    active[e] := false;
    reported[e] := false;
  end;
  if slots[Detector].busy then
    send_go(Detector, slots[Detector].pairs = 0);
  end;
  if slots[Decoder].busy then
    send_go(Decoder, false);
  end;
  if active[Detector] | active[Decoder] then
    barrier := Running;
  else
    barrier := BarrierIdle;
  end;
end;

procedure enter_pending();
begin
  assert pending.state = Ready "entry without a snapshot";
  assert !slots[Detector].busy "pending codeword entered an occupied slot";
  slots[Detector].busy := true;
  slots[Detector].codeword := pending.codeword;
  slots[Detector].iterations := pending.iterations;
  slots[Detector].pairs := 0;
  clear_pending();
end;

-- a DETECTOR_SLOT toggle exchanges the roles of the two slots, with their
-- memory and any write still on its way to them
procedure exchange_slots();
var
  slot: slot_record_t;
  data: tag_t;
begin
  slot := slots[Detector];
  slots[Detector] := slots[Decoder];
  slots[Decoder] := slot;
  for r: region_t do
    data := memory[Detector][r];
    memory[Detector][r] := memory[Decoder][r];
    memory[Decoder][r] := data;
  end;
  for e: engine_t do
    if write_bus[e].valid then
      write_bus[e].slot := other(write_bus[e].slot);
    end;
    if stage[e].valid then
      stage[e].slot := other(stage[e].slot);
    end;
  end;
end;

procedure clear_core();
begin
  clear_pending();
  for s: engine_t do
    clear_slot(s);
  end;
  phase_hold := false;
  for c: codeword_t do
    clear_start(c);
  end;
  clear_datapath();
end;

procedure HRESETn_falls();
begin
  HRESETn_asserted := true;
  bus_reset := true;
  committed := Missing;
  undefine committed_iterations;
  check_busy := false;
  if !bus_reset_core then
    freeze_acknowledge();
  end;
end;

-- the holding register is not read again, so it is undefined here to keep
-- the state space small
procedure take_snapshot();
begin
  assert !isundefined(holding) "snapshot taken from a holding register that no request loaded";
  assert holding != Corrupted "snapshot taken from a corrupted holding register";
  switch holding
  case Missing:
    answer(pending.codeword, RefusedMissing);
    clear_pending();
  case Invalid:
    answer(pending.codeword, RefusedInvalid);
    clear_pending();
  case Valid:
    pending.state := Ready;
    pending.iterations := holding_iterations;
    starts[pending.codeword].iterations := holding_iterations;
  end;
  undefine holding;
  undefine holding_iterations;
end;

startstate "both resets held"
begin
  rst_n_asserted := true;
  core_reset := true;
  core_reset_handshake := true;
  core_reset_bus := true;
  HRESETn_asserted := true;
  bus_reset := true;
  bus_reset_handshake := true;
  bus_reset_core := true;
  thaw_request();
  thaw_acknowledge();

  committed := Missing;
  undefine committed_iterations;
  check_busy := false;
  request_seen := 0;
  acknowledge := 0;
  undefine holding;
  undefine holding_iterations;

  request := 0;
  acknowledge_seen := 0;
  clear_core();
  finishing := false;
end;

-- sequencer

-- start_enable rises several clk_s edges after the handshake's copy of
-- rst_n is released
ruleset c: codeword_t do
  rule "sector_start"
    !finishing & !core_reset & !core_reset_handshake & !starts[c].outstanding
  ==>
  begin
    starts[c].outstanding := true;
    if pending.state != NoPending then
      answer(c, RefusedPending);
    elsif bus_reset_core then
      answer(c, RefusedMissing);
    else
      pending.state := Snapshot;
      pending.codeword := c;
      set_request(1 - request);
    end;
  end;
end;

rule "stop disturbing"
  !finishing
==>
begin
  finishing := true;
end;

-- software and the configuration check

ruleset valid: boolean; iterations: iterations_t do
  rule "commit"
    !finishing & !bus_reset & (valid | iterations = 1)
  ==>
  begin
    check_busy := true;
    if valid then
      committed := Valid;
      committed_iterations := iterations;
    else
      committed := Invalid;
      undefine committed_iterations;
    end;
  end;
end;

rule "check ends"
  !bus_reset & check_busy
==>
begin
  check_busy := false;
end;

-- resets

rule "rst_n asserted"
  !finishing & !rst_n_asserted
==>
begin
  rst_n_asserted := true;
  core_reset := true;
  if !core_reset_bus then
    freeze_request();
  end;
  clear_core();
end;

rule "rst_n reaches the clk_s handshake"
  rst_n_asserted & !core_reset_handshake
==>
begin
  core_reset_handshake := true;
  clear_core_handshake();
end;

rule "rst_n reaches HCLK"
  rst_n_asserted & !core_reset_bus
==>
begin
  core_reset_bus := true;
  clear_bus_handshake();
  thaw_request();
end;

-- the minimum lengths let every copy of a reset act before its pin rises
rule "rst_n released"
  rst_n_asserted & core_reset_handshake & core_reset_bus
==>
begin
  rst_n_asserted := false;
end;

rule "core reset ends"
  !rst_n_asserted & core_reset
==>
begin
  core_reset := false;
end;

rule "core reset ends in the clk_s handshake"
  !rst_n_asserted & core_reset_handshake
==>
begin
  core_reset_handshake := false;
end;

rule "core reset ends on HCLK"
  !rst_n_asserted & core_reset_bus
==>
begin
  core_reset_bus := false;
end;

rule "HRESETn asserted"
  !finishing & !HRESETn_asserted
==>
begin
  HRESETn_falls();
end;

-- a snapshot load at the HCLK edge where HRESETn falls can catch the
-- committed set half cleared, and its acknowledge may toggle or not
ruleset toggled: boolean do
  rule "HRESETn asserted during a snapshot load"
    !finishing & !HRESETn_asserted & snapshot_load_enabled()
  ==>
  begin
    HRESETn_falls();
    holding := Corrupted;
    undefine holding_iterations;
    if toggled then
      set_acknowledge(request_seen);
    end;
  end;
end;

-- bus_running falls two clk_s edges later and abandons a snapshot in
-- progress, which can no longer see an acknowledge by then
rule "HRESETn reaches clk_s"
  HRESETn_asserted & !bus_reset_core
==>
begin
  bus_reset_core := true;
  clear_core_handshake();
  thaw_acknowledge();
  if pending.state = Snapshot then
    answer(pending.codeword, RefusedMissing);
    clear_pending();
  end;
end;

rule "HRESETn reaches the HCLK handshake"
  HRESETn_asserted & !bus_reset_handshake
==>
begin
  bus_reset_handshake := true;
  clear_bus_handshake();
end;

rule "HRESETn released"
  HRESETn_asserted & bus_reset_handshake & bus_reset_core
==>
begin
  HRESETn_asserted := false;
end;

rule "bus reset ends"
  !HRESETn_asserted & bus_reset
==>
begin
  bus_reset := false;
end;

rule "bus reset ends in the HCLK handshake"
  !HRESETn_asserted & bus_reset_handshake
==>
begin
  bus_reset_handshake := false;
end;

rule "bus reset ends on clk_s"
  !HRESETn_asserted & bus_reset_core
==>
begin
  bus_reset_core := false;
end;

-- snapshot handshake

rule "request reaches HCLK"
  !bus_reset_handshake & !core_reset_bus & request_seen != request_sent()
==>
begin
  request_seen := request_sent();
end;

rule "HCLK copies committed set"
  snapshot_load_enabled() & !check_busy
==>
begin
  holding := committed;
  if committed = Valid then
    holding_iterations := committed_iterations;
  else
    undefine holding_iterations;
  end;
  set_acknowledge(request_seen);
end;

-- control takes any toggle of the acknowledge as the answer to its request
rule "acknowledge reaches clk_s"
  !core_reset_handshake & !bus_reset_core & acknowledge_seen != acknowledge_sent()
==>
begin
  acknowledge_seen := acknowledge_sent();
  if pending.state = Snapshot then
    take_snapshot();
  end;
end;

-- half_iteration_control

rule "pending enters at once"
  !core_reset & !phase_hold & barrier = BarrierIdle & pending.state = Ready
==>
begin
  assert !slots[Detector].busy & !slots[Decoder].busy "idle barrier with a codeword in flight";
  enter_pending();
  start_half_iteration();
end;

ruleset e: engine_t do
  rule "control takes report"
    !core_reset & to_control[e] != NoReport
  ==>
  begin
    switch to_control[e]
    case Done:
      if barrier = Running & active[e] & !reported[e] then
        reported[e] := true;
      else
        error "done that control does not expect";
      end;
    case Released:
      if barrier = Releasing & active[e] & !reported[e] then
        reported[e] := true;
      else
        error "done low that control does not expect";
      end;
    end;
    to_control[e] := NoReport;
  end;
end;

rule "swap barrier closes"
  !core_reset & barrier = Running
  & (forall e: engine_t do !active[e] | reported[e] end)
  & (forall e: engine_t do !stage[e].valid end)
==>
begin
  for e: engine_t do
    if active[e] then
      assert to_port[e].command = NoCommand "go dropped over an unread command";
      to_port[e].command := Stop;
      undefine to_port[e].first_pass;
      reported[e] := false;
    end;
  end;
  barrier := Releasing;
end;

rule "swap"
  !core_reset & barrier = Releasing
  & (forall e: engine_t do !active[e] | reported[e] end)
==>
begin
  if slots[Decoder].busy then
    if slots[Decoder].pairs + 1 = slots[Decoder].iterations then
      answer(slots[Decoder].codeword, Success);
      clear_slot(Decoder);
    else
      slots[Decoder].pairs := slots[Decoder].pairs + 1;
    end;
  end;

  exchange_slots();

  if pending.state = Ready & !slots[Detector].busy then
    enter_pending();
  end;
  assert pending.state != Ready | slots[Detector].busy "pending codeword passed over an empty detector slot";

  start_half_iteration();
end;

rule "phase fault"
  !finishing & !core_reset & (slots[Detector].busy | slots[Decoder].busy | pending.state = Ready)
==>
begin
  for s: engine_t do
    if slots[s].busy then
      answer(slots[s].codeword, PhaseFault);
      clear_slot(s);
    end;
  end;
  if pending.state = Ready then
    answer(pending.codeword, PhaseFault);
    clear_pending();
  end;
  clear_datapath();
  phase_hold := true;
end;

rule "phase hold ends"
  !core_reset & phase_hold
==>
begin
  phase_hold := false;
end;

-- engine ports and bank tiles

ruleset e: engine_t do
  rule "port takes command"
    !core_reset & !phase_hold & to_port[e].command != NoCommand
  ==>
  var
    codeword: codeword_t;
  begin
    switch to_port[e].command
    case Go:
      if ports[e].state != PortIdle then
        error "go that the port does not expect";
      end;
      assert slots[e].busy "go for an empty slot";
      codeword := slots[e].codeword;
      if e = Detector then
        assert starts[codeword].halves % 2 = 0 "detector half-iteration out of turn";
      else
        assert starts[codeword].halves % 2 = 1 "decoder half-iteration out of turn";
      end;
      assert to_port[e].first_pass = (starts[codeword].halves = 0) "first pass flag wrong";
      starts[codeword].halves := starts[codeword].halves + 1;
      ports[e].state := PortRunning;
      ports[e].first_pass := to_port[e].first_pass;
      ports[e].read_done := false;
      ports[e].write := NotSent;
    case Stop:
      if ports[e].state != PortFinished then
        error "go low that the port does not expect";
      end;
      assert to_control[e] = NoReport "done low over an unread report";
      to_control[e] := Released;
      clear_port(e);
    end;
    to_port[e].command := NoCommand;
    undefine to_port[e].first_pass;
  end;

  -- the messages are undefined once read, so a second read of them fails
  rule "port reads out-beat"
    !core_reset & !phase_hold & ports[e].state = PortRunning & !ports[e].read_done
  ==>
  begin
    assert !written[e][read_region(e)] "region read in the half-iteration that writes it";
    was_read[e][read_region(e)] := true;
    alias data: memory[e][read_region(e)] do
      if !ports[e].first_pass then
        assert data.valid "read of a region that holds no message";
        assert data.codeword = slots[e].codeword "read another codeword's messages";
        assert data.half = starts[slots[e].codeword].halves - 1 "read stale messages";
      end;
    end;
    clear_tag(memory[e][read_region(e)]);
    ports[e].read_done := true;
  end;

  rule "port takes in-beat"
    !core_reset & !phase_hold & ports[e].state = PortRunning & ports[e].write = NotSent
  ==>
  begin
    assert !was_read[e][write_region(e)] "region written in the half-iteration that reads it";
    assert !write_bus[e].valid "write bus overwritten";
    written[e][write_region(e)] := true;
    write_bus[e].valid := true;
    write_bus[e].slot := e;
    write_bus[e].region := write_region(e);
    write_bus[e].tag.valid := true;
    write_bus[e].tag.codeword := slots[e].codeword;
    write_bus[e].tag.half := starts[slots[e].codeword].halves;
    ports[e].write := OnBus;
  end;

  rule "bank tile stages write"
    !core_reset & !phase_hold & write_bus[e].valid
  ==>
  begin
    assert !stage[e].valid "staging entry overwritten";
    stage[e] := write_bus[e];
    clear_write(write_bus[e]);
    if ports[e].state = PortRunning then
      ports[e].write := Pushed;
    end;
  end;

  rule "staged write reaches bank"
    !core_reset & !phase_hold & stage[e].valid
  ==>
  begin
    memory[stage[e].slot][stage[e].region] := stage[e].tag;
    clear_write(stage[e]);
  end;

  -- done waits one engine cycle after the last in-beat so that the write
  -- is already staged when control looks at the drained flags
  rule "port raises done"
    !core_reset & !phase_hold & ports[e].state = PortRunning
    & ports[e].read_done & ports[e].write = Pushed
  ==>
  begin
    assert to_control[e] = NoReport "done over an unread report";
    to_control[e] := Done;
    ports[e].state := PortFinished;
    undefine ports[e].read_done;
    undefine ports[e].write;
  end;
end;

-- ownership

invariant "one slot for each codeword"
  forall c: codeword_t do
    (slots[Detector].busy & slots[Detector].codeword = c ? 1 : 0)
    + (slots[Decoder].busy & slots[Decoder].codeword = c ? 1 : 0)
    + (pending.state != NoPending & pending.codeword = c ? 1 : 0) <= 1
  end;

invariant "codewords in flight are outstanding"
  forall s: engine_t do
    !slots[s].busy | starts[slots[s].codeword].outstanding
  end;

liveness "every start answered and the store idle"
  finishing & !rst_n_asserted & !core_reset & !core_reset_handshake & !core_reset_bus
  & !HRESETn_asserted & !bus_reset & !bus_reset_handshake & !bus_reset_core & !phase_hold
  & barrier = BarrierIdle & pending.state = NoPending
  & (forall c: codeword_t do !starts[c].outstanding end)
  & (forall e: engine_t do
       ports[e].state = PortIdle & to_port[e].command = NoCommand & to_control[e] = NoReport
       & !write_bus[e].valid & !stage[e].valid
     end);
