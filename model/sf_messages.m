-- one set of bank b and its mirror rows in bank b xor 3, one way, one line,
-- requests from ports 0 and 1 (source clusters 0 and 1)

const
  PORT0_BUDGET: 3;
  PORT1_BUDGET: 2;
  REQUESTS: 5;
  BUS_DEPTH: 4;
  RESULT_DEPTH: 2;
  WOT_ENTRIES: 2;
  LAST_VERSION: 5;

type
  Port: 0..1;
  Count: 0..3;
  RequestId: 0..REQUESTS-1;
  WotIndex: 0..WOT_ENTRIES-1;
  Choice: 0..10;
  PlainChoice: 0..3;
  Version: 0..LAST_VERSION;

  Opcode: enum { LOOKUP, READ_SHARED, READ_UNIQUE, EVICT, CFG };
  Copies: enum { NO_INJECT, INJECT_PRIMARY, INJECT_MIRROR, INJECT_BOTH };
  LineState: enum { INVALID, SHARED, UNIQUE };
  Decode: enum { CLEAN, CORRECTED, UNCORRECTABLE };
  Copy: enum { PRIMARY, MIRROR };
  Damage: enum { NONE, SINGLE, DOUBLE };
  Status: enum { ST_MISS, ST_HIT_SHARED, ST_HIT_UNIQUE, ST_ALLOCATED, ST_UNCORRECTABLE, ST_CONFIG };
  Phase: enum { WAIT_LOOKUP, WAIT_FAILOVER, WRITE_PRIMARY, WRITE_MIRROR };
  Kind: enum { CMD_LOOKUP, CMD_FAILOVER, CMD_WRITE, ERROR_EVENT, CFG_PACKET };

  Sharers: array [Port] of boolean;

  Entry: record
    state: LineState;
    sharers: Sharers;
  end;

  -- version is a model-only label of the update that produced the word
  Word: record
    entry: Entry;
    version: Version;
    decode: Decode;
  end;

  Message: record
    kind: Kind;
    id: RequestId;
    copy: Copy;
    entry: Entry;
    version: Version;
    from_bad: boolean;
  end;

  Result: record
    id: RequestId;
    failover: boolean;
    uncorrectable: boolean;
    corrected: boolean;
    status: Status;
    sharers: Sharers;
    write: boolean;
    write_mirror: boolean;
    entry: Entry;
    version: Version;
    from_bad: boolean;
  end;

  WotEntry: record
    live: boolean;
    id: RequestId;
    holds_set: boolean;
    phase: Phase;
    entry: Entry;
    version: Version;
    from_bad: boolean;
    both: boolean;
  end;

  Request: record
    op: Opcode;
    copies: Copies;
    double: boolean;
    answered: boolean;
    in_effect: boolean;
    events: 0..2;
    expected_status: Status;
    expected_sharers: Sharers;
    read_version: Version;
  end;

var
  -- ports
  sent: array [Port] of Count;
  granted: array [Port] of Count;
  delivered: array [Port] of Count;
  requests: array [RequestId] of Request;

  -- crossbar
  wot: array [WotIndex] of WotEntry;
  cfg_open: boolean;

  -- crossbar to banks and top, in issue order
  bus: array [0..BUS_DEPTH-1] of Message;
  bus_count: 0..BUS_DEPTH;

  -- banks and configuration block to crossbar
  results: array [Copy] of array [0..RESULT_DEPTH-1] of Result;
  result_count: array [Copy] of 0..RESULT_DEPTH;
  cfg_answer_valid: boolean;
  cfg_answer_id: RequestId;

  -- storage and injection
  word: array [Copy] of Word;
  armed: array [Copy] of Damage;
  armed_by: array [Copy] of RequestId;

  -- serial reference
  golden: Entry;
  golden_version: Version;

function Budget(p: Port): Count;
begin
  if p = 0 then return PORT0_BUDGET; else return PORT1_BUDGET; end;
end;

function PortOf(id: RequestId): Port;
begin
  if id < PORT0_BUDGET then return 0; else return 1; end;
end;

function IdOf(p: Port; sequence: Count): RequestId;
begin
  if p = 0 then return sequence; else return PORT0_BUDGET + sequence; end;
end;

function SameEntry(a: Entry; b: Entry): boolean;
begin
  return a.state = b.state & a.sharers[0] = b.sharers[0] & a.sharers[1] = b.sharers[1];
end;

function NoSharers(s: Sharers): boolean;
begin
  return !s[0] & !s[1];
end;

-- request outcome on one line, as in the opcode table
procedure Serve(before: Entry; op: Opcode; source: Port;
                var status: Status; var sharers: Sharers; var after: Entry);
begin
  after := before;
  if before.state = INVALID then
    status := ST_MISS;
    for c: Port do sharers[c] := false; end;
    if op = READ_SHARED | op = READ_UNIQUE then
      status := ST_ALLOCATED;
      after.state := UNIQUE;
      for c: Port do after.sharers[c] := (c = source); end;
    end;
    return;
  end;

  if before.state = SHARED then status := ST_HIT_SHARED; else status := ST_HIT_UNIQUE; end;
  sharers := before.sharers;

  if op = READ_SHARED then
    after.sharers[source] := true;
    if after.sharers[1 - source] then after.state := SHARED; else after.state := UNIQUE; end;
  elsif op = READ_UNIQUE then
    after.state := UNIQUE;
    for c: Port do after.sharers[c] := (c = source); end;
  elsif op = EVICT then
    after.sharers[source] := false;
    if NoSharers(after.sharers) then after.state := INVALID; end;
  end;
end;

function BusFree(): 0..BUS_DEPTH;
begin
  return BUS_DEPTH - bus_count;
end;

procedure Send(kind: Kind; id: RequestId);
begin
  assert bus_count < BUS_DEPTH "bus overflow";
  bus[bus_count].kind := kind;
  bus[bus_count].id := id;
  bus_count := bus_count + 1;
end;

procedure SendEvent(id: RequestId);
begin
  Send(ERROR_EVENT, id);
  requests[id].events := requests[id].events + 1;
end;

procedure SendWrite(id: RequestId; copy: Copy; entry: Entry; version: Version; from_bad: boolean);
begin
  Send(CMD_WRITE, id);
  bus[bus_count - 1].copy := copy;
  bus[bus_count - 1].entry := entry;
  bus[bus_count - 1].version := version;
  bus[bus_count - 1].from_bad := from_bad;
end;

procedure PopBus();
begin
  for i: 0..BUS_DEPTH-2 do
    bus[i] := bus[i + 1];
  end;
  undefine bus[BUS_DEPTH - 1];
  bus_count := bus_count - 1;
end;

procedure PushResult(copy: Copy; r: Result);
begin
  assert result_count[copy] < RESULT_DEPTH "result lost";
  results[copy][result_count[copy]] := r;
  result_count[copy] := result_count[copy] + 1;
end;

procedure PopResult(copy: Copy);
begin
  for i: 0..RESULT_DEPTH-2 do
    results[copy][i] := results[copy][i + 1];
  end;
  undefine results[copy][RESULT_DEPTH - 1];
  result_count[copy] := result_count[copy] - 1;
end;

procedure Deliver(id: RequestId; status: Status; sharers: Sharers);
var p: Port;
begin
  p := PortOf(id);
  if delivered[p] >= Budget(p) then error "answer with no request outstanding"; end;
  if id != IdOf(p, delivered[p]) then error "answer out of order"; end;
  if status != requests[id].expected_status |
     sharers[0] != requests[id].expected_sharers[0] |
     sharers[1] != requests[id].expected_sharers[1] then
    error "answer differs from the serial order";
  end;
  delivered[p] := delivered[p] + 1;
  requests[id].answered := true;
  undefine requests[id].expected_status;
  undefine requests[id].expected_sharers;
  undefine requests[id].read_version;
end;

procedure WriteCopy(copy: Copy; id: RequestId; entry: Entry; version: Version);
begin
  word[copy].entry := entry;
  word[copy].version := version;
  word[copy].decode := CLEAN;
  if armed[copy] != NONE then
    if PortOf(id) = 0 & id < armed_by[copy] then
      error "injection landed on a port 0 request older than its CFG packet";
    end;
    if armed[copy] = SINGLE then word[copy].decode := CORRECTED; else word[copy].decode := UNCORRECTABLE; end;
    armed[copy] := NONE;
    undefine armed_by[copy];
  end;
end;

function WotFree(): boolean;
begin
  return exists i: WotIndex do !wot[i].live end;
end;

function SetHeld(): boolean;
begin
  return exists i: WotIndex do wot[i].live & wot[i].holds_set end;
end;

function OlderPort0Done(id: RequestId): boolean;
begin
  for s: 0..PORT0_BUDGET-1 do
    if s < id then
      if !requests[s].answered | requests[s].events != 0 then return false; end;
      if exists i: WotIndex do wot[i].live & wot[i].id = s end then return false; end;
      if exists i: 0..BUS_DEPTH-1 do i < bus_count & bus[i].id = s end then return false; end;
    end;
  end;
  return true;
end;

-- arbiter grant
ruleset p: Port do
  rule "crossbar grants request"
    granted[p] < sent[p] &
    requests[IdOf(p, granted[p])].op != CFG &
    WotFree() & !SetHeld() &
    (p = 0 -> !cfg_open) &
    BusFree() >= 1
  ==>
  var
    id: RequestId;
    slot: WotIndex;
  begin
    id := IdOf(p, granted[p]);
    for i: WotIndex do
      if !wot[i].live then slot := i; end;
    end;
    wot[slot].live := true;
    wot[slot].id := id;
    wot[slot].holds_set := true;
    wot[slot].phase := WAIT_LOOKUP;
    Send(CMD_LOOKUP, id);
    granted[p] := granted[p] + 1;
  end;
end;

-- barrier on port 0
rule "crossbar hands CFG packet to the top"
  granted[0] < sent[0] &
  requests[IdOf(0, granted[0])].op = CFG &
  !cfg_open &
  (forall s: 0..PORT0_BUDGET-1 do
     s < granted[0] -> (requests[s].answered &
                        !(exists i: WotIndex do wot[i].live & wot[i].id = s end))
   end) &
  BusFree() >= 1
==>
begin
  Send(CFG_PACKET, IdOf(0, granted[0]));
  cfg_open := true;
  granted[0] := granted[0] + 1;
end;

-- primary bank lookup
rule "primary bank reads its own row"
  bus_count > 0 & bus[0].kind = CMD_LOOKUP & result_count[PRIMARY] < RESULT_DEPTH
==>
var
  id: RequestId;
  source: Port;
  r: Result;
  after: Entry;
  status: Status;
  sharers: Sharers;
begin
  id := bus[0].id;
  source := PortOf(id);
  PopBus();

  if source = 0 then
    for s: 0..PORT0_BUDGET-1 do
      if s < id & requests[s].op = CFG then
        assert requests[s].in_effect "port 0 request served ahead of an older CFG packet";
      end;
    end;
  end;

  -- serial reference
  requests[id].read_version := golden_version;
  if word[PRIMARY].decode = UNCORRECTABLE & word[MIRROR].decode = UNCORRECTABLE then
    requests[id].expected_status := ST_UNCORRECTABLE;
    for c: Port do requests[id].expected_sharers[c] := true; end;
  else
    Serve(golden, requests[id].op, source, status, sharers, after);
    requests[id].expected_status := status;
    requests[id].expected_sharers := sharers;
    if !SameEntry(after, golden) then
      golden := after;
      golden_version := golden_version + 1;
    end;
  end;

  -- bank result
  r.id := id;
  r.failover := false;
  r.uncorrectable := false;
  r.corrected := false;
  r.write := false;
  r.write_mirror := false;
  if word[PRIMARY].decode = UNCORRECTABLE then
    r.failover := true;
  else
    assert word[PRIMARY].version = requests[id].read_version "lookup read a stale primary word";
    r.corrected := (word[PRIMARY].decode = CORRECTED);
    Serve(word[PRIMARY].entry, requests[id].op, source, r.status, r.sharers, after);
    if !SameEntry(after, word[PRIMARY].entry) then
      r.write := true;
      r.write_mirror := true;
      r.entry := after;
      r.version := word[PRIMARY].version + 1;
      r.from_bad := false;
    elsif r.corrected then
      r.write := true;
      r.entry := word[PRIMARY].entry;
      r.version := word[PRIMARY].version;
      r.from_bad := false;
    end;
  end;
  PushResult(PRIMARY, r);
end;

-- mirror bank failover read
rule "mirror bank reads the mirror row"
  bus_count > 0 & bus[0].kind = CMD_FAILOVER & result_count[MIRROR] < RESULT_DEPTH
==>
var
  id: RequestId;
  r: Result;
  after: Entry;
begin
  id := bus[0].id;
  PopBus();

  r.id := id;
  r.failover := false;
  r.uncorrectable := false;
  r.corrected := false;
  r.write := false;
  r.write_mirror := false;
  if word[MIRROR].decode = UNCORRECTABLE then
    r.uncorrectable := true;
    r.status := ST_UNCORRECTABLE;
    for c: Port do r.sharers[c] := true; end;
  else
    assert word[MIRROR].version = requests[id].read_version "failover read a stale mirror word";
    r.corrected := (word[MIRROR].decode = CORRECTED);
    Serve(word[MIRROR].entry, requests[id].op, PortOf(id), r.status, r.sharers, after);
    r.write := true;
    if !SameEntry(after, word[MIRROR].entry) then
      r.write_mirror := true;
      r.entry := after;
      r.version := word[MIRROR].version + 1;
    else
      r.entry := word[MIRROR].entry;
      r.version := word[MIRROR].version;
    end;
    r.from_bad := false;
  end;
  PushResult(MIRROR, r);
end;

-- entry writes
rule "bank performs a write"
  bus_count > 0 & bus[0].kind = CMD_WRITE
==>
var m: Message;
begin
  m := bus[0];
  PopBus();
  if m.from_bad then error "a word that decoded as uncorrectable was written back"; end;
  if m.copy = MIRROR & m.version > word[PRIMARY].version then
    error "mirror write ahead of its primary";
  end;
  WriteCopy(m.copy, m.id, m.entry, m.version);
end;

rule "error log takes an event"
  bus_count > 0 & bus[0].kind = ERROR_EVENT
==>
var id: RequestId;
begin
  id := bus[0].id;
  PopBus();
  if requests[id].events = 0 then error "error event without a request"; end;
  requests[id].events := requests[id].events - 1;
end;

-- configuration block
rule "configuration block takes a CFG packet"
  bus_count > 0 & bus[0].kind = CFG_PACKET & !cfg_answer_valid
==>
var id: RequestId;
begin
  id := bus[0].id;
  PopBus();
  if !OlderPort0Done(id) then
    error "CFG packet took effect before an older port 0 request finished";
  end;
  if requests[id].copies = INJECT_PRIMARY | requests[id].copies = INJECT_BOTH then
    if requests[id].double then armed[PRIMARY] := DOUBLE; else armed[PRIMARY] := SINGLE; end;
    armed_by[PRIMARY] := id;
  end;
  if requests[id].copies = INJECT_MIRROR | requests[id].copies = INJECT_BOTH then
    if requests[id].double then armed[MIRROR] := DOUBLE; else armed[MIRROR] := SINGLE; end;
    armed_by[MIRROR] := id;
  end;
  requests[id].in_effect := true;
  requests[id].expected_status := ST_CONFIG;
  for c: Port do requests[id].expected_sharers[c] := false; end;
  cfg_answer_valid := true;
  cfg_answer_id := id;
end;

rule "crossbar returns the CFG answer"
  cfg_answer_valid
==>
var sharers: Sharers;
begin
  if !cfg_open then error "CFG answer while no CFG packet is open"; end;
  for c: Port do sharers[c] := false; end;
  Deliver(cfg_answer_id, ST_CONFIG, sharers);
  cfg_open := false;
  cfg_answer_valid := false;
  undefine cfg_answer_id;
end;

-- crossbar takes bank results
ruleset copy: Copy do
  rule "crossbar takes a bank result"
    result_count[copy] > 0 & BusFree() >= 2
  ==>
  var
    r: Result;
    slot: WotIndex;
    found: boolean;
  begin
    r := results[copy][0];
    PopResult(copy);

    found := false;
    for i: WotIndex do
      if wot[i].live & wot[i].id = r.id &
         ((copy = PRIMARY & wot[i].phase = WAIT_LOOKUP) |
          (copy = MIRROR & wot[i].phase = WAIT_FAILOVER)) then
        slot := i;
        found := true;
      end;
    end;
    if !found then error "bank result that no entry waits for"; end;

    if r.corrected then SendEvent(r.id); end;

    if r.failover then
      SendEvent(r.id);
      Send(CMD_FAILOVER, r.id);
      wot[slot].phase := WAIT_FAILOVER;
    else
      if r.uncorrectable then SendEvent(r.id); end;
      Deliver(r.id, r.status, r.sharers);
      if r.write then
        wot[slot].phase := WRITE_PRIMARY;
        wot[slot].entry := r.entry;
        wot[slot].version := r.version;
        wot[slot].from_bad := r.from_bad;
        wot[slot].both := r.write_mirror;
      else
        undefine wot[slot];
        wot[slot].live := false;
      end;
    end;
  end;
end;

-- write issue, primary then mirror
ruleset i: WotIndex do
  rule "crossbar issues the primary write"
    wot[i].live & wot[i].phase = WRITE_PRIMARY & BusFree() >= 1
  ==>
  begin
    SendWrite(wot[i].id, PRIMARY, wot[i].entry, wot[i].version, wot[i].from_bad);
    if wot[i].both then
      wot[i].phase := WRITE_MIRROR;
    else
      undefine wot[i];
      wot[i].live := false;
    end;
  end;

  rule "crossbar issues the mirror write"
    wot[i].live & wot[i].phase = WRITE_MIRROR & BusFree() >= 1
  ==>
  begin
    SendWrite(wot[i].id, MIRROR, wot[i].entry, wot[i].version, wot[i].from_bad);
    undefine wot[i];
    wot[i].live := false;
  end;
end;

-- end of traffic
rule "all requests answered"
  (forall p: Port do delivered[p] = Budget(p) end) &
  bus_count = 0 &
  !(exists i: WotIndex do wot[i].live end)
==>
begin
end;

-- request i is given choice 0 to 3 (LOOKUP, READ_SHARED, READ_UNIQUE, EVICT),
-- 4 (CFG read) or 5 to 10 (CFG write of INJECT, primary, mirror or both, single or double)
procedure Load(id: RequestId; choice: Choice);
begin
  requests[id].answered := false;
  requests[id].events := 0;
  requests[id].copies := NO_INJECT;
  requests[id].double := false;
  if choice = 0 then requests[id].op := LOOKUP;
  elsif choice = 1 then requests[id].op := READ_SHARED;
  elsif choice = 2 then requests[id].op := READ_UNIQUE;
  elsif choice = 3 then requests[id].op := EVICT;
  else
    requests[id].op := CFG;
    requests[id].in_effect := false;
    if choice = 5 | choice = 6 then requests[id].copies := INJECT_PRIMARY; end;
    if choice = 7 | choice = 8 then requests[id].copies := INJECT_MIRROR; end;
    if choice = 9 | choice = 10 then requests[id].copies := INJECT_BOTH; end;
    requests[id].double := (choice = 6 | choice = 8 | choice = 10);
  end;
end;

ruleset first: Choice; second: Choice; third: Choice; other_first: PlainChoice; other_second: PlainChoice do
startstate "ports hold their requests"
begin
  Load(0, first);
  Load(1, second);
  Load(2, third);
  Load(3, other_first);
  Load(4, other_second);
  for p: Port do
    sent[p] := Budget(p);
    granted[p] := 0;
    delivered[p] := 0;
  end;
  for i: WotIndex do
    wot[i].live := false;
  end;
  cfg_open := false;
  bus_count := 0;
  for c: Copy do
    result_count[c] := 0;
    word[c].entry.state := INVALID;
    for k: Port do word[c].entry.sharers[k] := false; end;
    word[c].version := 0;
    word[c].decode := CLEAN;
    armed[c] := NONE;
  end;
  cfg_answer_valid := false;
  golden := word[PRIMARY].entry;
  golden_version := 0;
end;
end;

invariant "mirror never ahead of its primary"
  word[MIRROR].version <= word[PRIMARY].version;

invariant "write-ordering entries hold the set alone"
  forall i: WotIndex do
    forall j: WotIndex do
      (i != j & wot[i].live & wot[j].live) -> !(wot[i].holds_set & wot[j].holds_set)
    end
  end;

cover "failover read on its way to the mirror bank"
  exists i: 0..BUS_DEPTH-1 do i < bus_count & bus[i].kind = CMD_FAILOVER end;

cover "writeback or repair of the primary copy waiting"
  exists i: WotIndex do wot[i].live & wot[i].phase = WRITE_PRIMARY & !wot[i].both end;

cover "both copies uncorrectable"
  word[PRIMARY].decode = UNCORRECTABLE & word[MIRROR].decode = UNCORRECTABLE;

cover "CFG packet held behind an older port 0 request"
  granted[0] < sent[0] & requests[granted[0]].op = CFG & !cfg_open &
  (exists i: WotIndex do wot[i].live & PortOf(wot[i].id) = 0 end);

cover "port 1 served while a CFG packet is open"
  cfg_open & (exists i: WotIndex do wot[i].live & PortOf(wot[i].id) = 1 end);
