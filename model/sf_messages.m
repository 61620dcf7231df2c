-- two sets of one bank (one way each) and their mirror rows in the diagonal bank,
-- lines 0 and 1 in set 0, lines 2 and 3 in set 1
-- cluster c sends its requests on port c, and its home agent invalidates victims

const
  LINES: 4;
  SETS: 2;
  WOT_DEPTH: 2;
  VICTIM_DEPTH: 1;
  QUEUE_DEPTH: 2;
  COMMAND_DEPTH: 3;
  ANSWER_DEPTH: 2;
  BUDGET0: 1;
  BUDGET1: 2;
  LAST_VERSION: 7;

  -- switches for the negative runs of make model
  VICTIM_TABLE: true;
  FAILOVER_RESERVES: true;
  AGENT_WAITS_FOR_ANSWER: true;

type
  Cluster: 0..1;
  Line: 0..LINES-1;
  SetIndex: 0..SETS-1;
  WotIndex: 0..WOT_DEPTH-1;
  VictimIndex: 0..VICTIM_DEPTH-1;
  Version: 0..LAST_VERSION;
  Budget: 0..BUDGET1;

  Opcode: enum { READ_SHARED, READ_UNIQUE, EVICT, VICTIM_DONE };
  LineState: enum { INVALID, SHARED, UNIQUE };
  Decode: enum { CLEAN, UNCORRECTABLE };
  Copy: enum { PRIMARY, MIRROR };
  Status: enum { ST_MISS, ST_HIT_SHARED, ST_HIT_UNIQUE, ST_ALLOCATED, ST_EVICTED, ST_RETRY };
  Phase: enum { WAIT_LOOKUP, WAIT_FAILOVER, WRITE_PRIMARY, SEND, WAIT_LINK };
  VictimState: enum { FREE, RESERVED, TAKEN };
  Open: enum { IDLE, SENT, RETRIED };
  CommandKind: enum { LOOKUP_READ, FAILOVER_READ, PRIMARY_WRITE, SEND_WORD, MIRROR_WRITE };

  Sharers: array [Cluster] of boolean;

  -- line is undefined while the entry is invalid
  Entry: record
    state: LineState;
    line: Line;
    sharers: Sharers;
  end;

  -- version is a model-only label of the update that produced the word
  Word: record
    entry: Entry;
    version: Version;
    decode: Decode;
  end;

  Request: record
    op: Opcode;
    line: Line;
    source: Cluster;
  end;

  -- sharers and victim of an evicted answer are the victim's
  Answer: record
    op: Opcode;
    line: Line;
    status: Status;
    sharers: Sharers;
    victim: Line;
  end;

  WotEntry: record
    live: boolean;
    request: Request;
    phase: Phase;
    both: boolean;
    expected: Answer;
    reserved: boolean;
    read_version: Version;
  end;

  BufferEntry: record
    valid: boolean;
    word: Word;
  end;

  Victim: record
    state: VictimState;
    line: Line;
    owner: WotIndex;
  end;

  Command: record
    kind: CommandKind;
    entry: WotIndex;
    set: SetIndex;
    keep: boolean;
    word: Word;
  end;

  MirrorLink: record
    valid: boolean;
    entry: WotIndex;
    set: SetIndex;
    word: Word;
  end;

  FailoverLink: record
    valid: boolean;
    entry: WotIndex;
    write: boolean;
    both: boolean;
    word: Word;
    answer: Answer;
  end;

  VictimJob: record
    active: boolean;
    port: Cluster;
    invalidate: Sharers;
  end;

var
  -- clusters and their home agents
  cache: array [Line] of array [Cluster] of LineState;
  open: array [Line] of Open;
  open_request: array [Line] of Request;
  budget: array [Cluster] of Budget;
  wake: array [Line] of boolean;
  jobs: array [Line] of VictimJob;
  done_open: array [Line] of 0..2;

  -- request queues and answers at the ports
  queue: array [Cluster] of array [0..QUEUE_DEPTH-1] of Request;
  queued: array [Cluster] of 0..QUEUE_DEPTH;
  answers: array [Cluster] of array [0..ANSWER_DEPTH-1] of Answer;
  answered: array [Cluster] of 0..ANSWER_DEPTH;

  -- crossbar
  wot: array [WotIndex] of WotEntry;

  -- banks, commands in issue order
  commands: array [Copy] of array [0..COMMAND_DEPTH-1] of Command;
  issued: array [Copy] of 0..COMMAND_DEPTH;
  buffer: array [WotIndex] of BufferEntry;
  victims: array [VictimIndex] of Victim;
  word: array [SetIndex] of array [Copy] of Word;

  -- mirror link through the crossbar's register, one way each
  mirror_link: MirrorLink;
  failover_link: FailoverLink;

  -- serial reference
  golden: array [SetIndex] of Entry;
  golden_held: array [Line] of boolean;
  golden_reserved: 0..VICTIM_DEPTH;
  golden_version: array [SetIndex] of Version;

function SetOf(l: Line): SetIndex;
begin
  return l / 2;
end;

function Allocates(op: Opcode): boolean;
begin
  return op = READ_SHARED | op = READ_UNIQUE;
end;

function NoSharers(s: Sharers): boolean;
begin
  return !s[0] & !s[1];
end;

function SameEntry(a: Entry; b: Entry): boolean;
begin
  if a.state != b.state then return false; end;
  if a.state = INVALID then return true; end;
  return a.line = b.line & a.sharers[0] = b.sharers[0] & a.sharers[1] = b.sharers[1];
end;

procedure ClearSharers(var s: Sharers);
begin
  for c: Cluster do s[c] := false; end;
end;

-- request outcome on the one way of a set, as in the opcode table
procedure Serve(before: Entry; request: Request;
                var status: Status; var sharers: Sharers; var after: Entry;
                var evicts: boolean; var victim: Line);
begin
  after := before;
  evicts := false;
  ClearSharers(sharers);

  if before.state != INVALID then
    if before.line = request.line then
      if before.state = SHARED then status := ST_HIT_SHARED; else status := ST_HIT_UNIQUE; end;
      sharers := before.sharers;
      if request.op = READ_SHARED then
        after.sharers[request.source] := true;
        if after.sharers[1 - request.source] then after.state := SHARED; else after.state := UNIQUE; end;
      elsif request.op = READ_UNIQUE then
        after.state := UNIQUE;
        for c: Cluster do after.sharers[c] := (c = request.source); end;
      elsif request.op = EVICT then
        after.sharers[request.source] := false;
        if NoSharers(after.sharers) then
          undefine after;
          after.state := INVALID;
          ClearSharers(after.sharers);
        end;
      end;
      return;
    end;
  end;

  status := ST_MISS;
  if Allocates(request.op) then
    if before.state = INVALID then
      status := ST_ALLOCATED;
    else
      status := ST_EVICTED;
      sharers := before.sharers;
      evicts := true;
      victim := before.line;
    end;
    after.state := UNIQUE;
    after.line := request.line;
    for c: Cluster do after.sharers[c] := (c = request.source); end;
  end;
end;

function VictimHeld(l: Line): boolean;
begin
  return exists v: VictimIndex do victims[v].state = TAKEN & victims[v].line = l end;
end;

function VictimFree(): boolean;
begin
  return exists v: VictimIndex do victims[v].state = FREE end;
end;

function GoldenFree(): boolean;
var used: 0..LINES;
begin
  used := golden_reserved;
  for l: Line do
    if golden_held[l] then used := used + 1; end;
  end;
  return used < VICTIM_DEPTH;
end;

procedure FreeVictim(v: VictimIndex);
begin
  undefine victims[v];
  victims[v].state := FREE;
  for l: Line do wake[l] := true; end;
end;

procedure SetRetry(var a: Answer);
begin
  wake[a.line] := false;
  a.status := ST_RETRY;
  ClearSharers(a.sharers);
  undefine a.victim;
end;

-- serial reference at the primary lookup read, with the victim table as part of the state
procedure Reference(request: Request; failover: boolean; var expected: Answer; var reserved: boolean);
var
  s: SetIndex;
  after: Entry;
  evicts: boolean;
begin
  s := SetOf(request.line);
  reserved := false;
  undefine expected;
  expected.op := request.op;
  expected.line := request.line;

  if request.op = VICTIM_DONE then
    expected.status := ST_MISS;
    ClearSharers(expected.sharers);
    golden_held[request.line] := false;
    return;
  end;

  if VICTIM_TABLE & golden_held[request.line] then
    SetRetry(expected);
    return;
  end;

  -- a READ_SHARED or READ_UNIQUE served from the mirror holds a victim entry until its answer
  if VICTIM_TABLE & FAILOVER_RESERVES & failover & Allocates(request.op) then
    if !GoldenFree() then
      SetRetry(expected);
      return;
    end;
  end;

  Serve(golden[s], request, expected.status, expected.sharers, after, evicts, expected.victim);
  if evicts & VICTIM_TABLE then
    if !GoldenFree() then
      SetRetry(expected);
      return;
    end;
    golden_held[expected.victim] := true;
  elsif VICTIM_TABLE & FAILOVER_RESERVES & failover & Allocates(request.op) then
    golden_reserved := golden_reserved + 1;
    reserved := true;
  end;
  if !SameEntry(after, golden[s]) then
    golden[s] := after;
    golden_version[s] := golden_version[s] + 1;
  end;
end;

procedure CheckAnswer(a: Answer; expected: Answer);
begin
  if a.status != expected.status |
     a.sharers[0] != expected.sharers[0] | a.sharers[1] != expected.sharers[1] then
    error "answer differs from the serial order";
  end;
  if a.status = ST_EVICTED then
    if a.victim != expected.victim then error "victim differs from the serial order"; end;
  end;
end;

procedure PushCommand(copy: Copy; c: Command);
begin
  assert issued[copy] < COMMAND_DEPTH "command channel overflow";
  commands[copy][issued[copy]] := c;
  issued[copy] := issued[copy] + 1;
end;

procedure PopCommand(copy: Copy);
begin
  for i: 0..COMMAND_DEPTH-2 do
    commands[copy][i] := commands[copy][i + 1];
  end;
  undefine commands[copy][COMMAND_DEPTH - 1];
  issued[copy] := issued[copy] - 1;
end;

procedure PushAnswer(p: Cluster; a: Answer);
begin
  assert answered[p] < ANSWER_DEPTH "answer lost";
  answers[p][answered[p]] := a;
  answered[p] := answered[p] + 1;
end;

procedure PushRequest(p: Cluster; r: Request);
begin
  assert queued[p] < QUEUE_DEPTH "request queue overflow";
  queue[p][queued[p]] := r;
  queued[p] := queued[p] + 1;
end;

procedure Retire(e: WotIndex);
begin
  undefine wot[e];
  wot[e].live := false;
end;

procedure WriteBuffer(e: WotIndex; w: Word);
begin
  if buffer[e].valid then error "write buffer entry overwritten while its word waits"; end;
  buffer[e].valid := true;
  buffer[e].word := w;
end;

procedure ClearBuffer(e: WotIndex);
begin
  undefine buffer[e];
  buffer[e].valid := false;
end;

function SetHeld(s: SetIndex): boolean;
begin
  return exists e: WotIndex do wot[e].live & SetOf(wot[e].request.line) = s end;
end;

function CommandFree(copy: Copy): boolean;
begin
  return issued[copy] < COMMAND_DEPTH;
end;

-- agents issue requests, one open request per line at a time
ruleset c: Cluster; l: Line; op: Opcode do
  rule "cluster sends a request"
    op != VICTIM_DONE &
    open[l] = IDLE & budget[c] > 0 & queued[c] < QUEUE_DEPTH &
    ((cache[l][c] = INVALID & Allocates(op)) |
     (cache[l][c] = SHARED & op != READ_SHARED) |
     (cache[l][c] = UNIQUE & op = EVICT))
  ==>
  var r: Request;
  begin
    r.op := op;
    r.line := l;
    r.source := c;
    if op = EVICT then cache[l][c] := INVALID; end;
    open[l] := SENT;
    open_request[l] := r;
    budget[c] := budget[c] - 1;
    PushRequest(c, r);
  end;
end;

-- a retried request is sent again only after a victim entry has been freed, so that no
-- loop of retry answers can hide a deadlock from the stuck-state check
ruleset l: Line do
  rule "agent sends a retried request again"
    open[l] = RETRIED & wake[l] & queued[open_request[l].source] < QUEUE_DEPTH
  ==>
  begin
    open[l] := SENT;
    wake[l] := false;
    PushRequest(open_request[l].source, open_request[l]);
  end;
end;

-- victim invalidation, then VICTIM_DONE
ruleset l: Line; c: Cluster do
  rule "agent invalidates an old sharer of a victim"
    jobs[l].active & jobs[l].invalidate[c] &
    (AGENT_WAITS_FOR_ANSWER -> open[l] != SENT)
  ==>
  begin
    cache[l][c] := INVALID;
    jobs[l].invalidate[c] := false;
  end;
end;

ruleset l: Line do
  rule "agent sends VICTIM_DONE"
    jobs[l].active & NoSharers(jobs[l].invalidate) & queued[jobs[l].port] < QUEUE_DEPTH
  ==>
  var r: Request;
  begin
    r.op := VICTIM_DONE;
    r.line := l;
    r.source := jobs[l].port;
    if done_open[l] = 2 then error "too many VICTIM_DONE requests open"; end;
    done_open[l] := done_open[l] + 1;
    PushRequest(jobs[l].port, r);
    undefine jobs[l];
    jobs[l].active := false;
  end;
end;

-- answers reach the agents in any order
ruleset p: Cluster; i: 0..ANSWER_DEPTH-1 do
  rule "agent takes an answer"
    i < answered[p]
  ==>
  var
    a: Answer;
    c: Cluster;
    l: Line;
  begin
    a := answers[p][i];
    for k: 0..ANSWER_DEPTH-2 do
      if k >= i then answers[p][k] := answers[p][k + 1]; end;
    end;
    undefine answers[p][ANSWER_DEPTH - 1];
    answered[p] := answered[p] - 1;
    l := a.line;

    if a.op = VICTIM_DONE then
      if done_open[l] = 0 then error "VICTIM_DONE answer with no VICTIM_DONE open"; end;
      if a.status != ST_MISS then error "VICTIM_DONE not answered miss"; end;
      done_open[l] := done_open[l] - 1;
    else
      if open[l] != SENT | open_request[l].op != a.op then error "answer for a request that is not open"; end;
      c := open_request[l].source;
      if a.status = ST_RETRY then
        open[l] := RETRIED;
      else
        if a.op = READ_SHARED & (a.status = ST_HIT_SHARED | a.status = ST_HIT_UNIQUE) then
          for k: Cluster do
            if k != c & a.sharers[k] & cache[l][k] = UNIQUE then cache[l][k] := SHARED; end;
          end;
          if a.sharers[1 - c] then cache[l][c] := SHARED; else cache[l][c] := UNIQUE; end;
        elsif a.op = READ_UNIQUE & (a.status = ST_HIT_SHARED | a.status = ST_HIT_UNIQUE) then
          for k: Cluster do
            if k != c & a.sharers[k] then cache[l][k] := INVALID; end;
          end;
          cache[l][c] := UNIQUE;
        elsif a.status = ST_ALLOCATED | a.status = ST_EVICTED then
          cache[l][c] := UNIQUE;
        end;
        if a.status = ST_EVICTED then
          if jobs[a.victim].active then error "victim replaced again while its old sharers are invalidated"; end;
          jobs[a.victim].active := true;
          jobs[a.victim].port := p;
          jobs[a.victim].invalidate := a.sharers;
        end;
        open[l] := IDLE;
        wake[l] := false;
        undefine open_request[l];
      end;
    end;
  end;
end;

-- crossbar grant, the oldest request of a port whose set is not held
ruleset p: Cluster do
  rule "crossbar grants a request"
    queued[p] > 0 &
    (exists e: WotIndex do !wot[e].live end) &
    !SetHeld(SetOf(queue[p][0].line)) &
    CommandFree(PRIMARY)
  ==>
  var
    e: WotIndex;
    c: Command;
  begin
    for k: WotIndex do
      if !wot[k].live then e := k; end;
    end;
    wot[e].live := true;
    wot[e].request := queue[p][0];
    wot[e].phase := WAIT_LOOKUP;
    for k: 0..QUEUE_DEPTH-2 do
      queue[p][k] := queue[p][k + 1];
    end;
    undefine queue[p][QUEUE_DEPTH - 1];
    queued[p] := queued[p] - 1;
    undefine c;
    c.kind := LOOKUP_READ;
    c.entry := e;
    PushCommand(PRIMARY, c);
  end;
end;

-- primary bank lookup, victim compare and result
rule "primary bank serves a lookup"
  issued[PRIMARY] > 0 & commands[PRIMARY][0].kind = LOOKUP_READ &
  answered[wot[commands[PRIMARY][0].entry].request.source] < ANSWER_DEPTH &
  CommandFree(MIRROR)
==>
var
  e: WotIndex;
  r: Request;
  s: SetIndex;
  a: Answer;
  expected: Answer;
  after: Entry;
  evicts: boolean;
  taken: boolean;
  reserved: boolean;
  w: Word;
  c: Command;
begin
  e := commands[PRIMARY][0].entry;
  PopCommand(PRIMARY);
  if !wot[e].live | wot[e].phase != WAIT_LOOKUP then error "lookup for an entry that does not wait for one"; end;
  r := wot[e].request;
  s := SetOf(r.line);
  undefine a;
  a.op := r.op;
  a.line := r.line;

  -- VICTIM_DONE frees its entry and never fails over
  if r.op = VICTIM_DONE then
    Reference(r, false, expected, reserved);
    for v: VictimIndex do
      if victims[v].state = TAKEN & victims[v].line = r.line then
        FreeVictim(v);
      end;
    end;
    a.status := ST_MISS;
    ClearSharers(a.sharers);
    CheckAnswer(a, expected);
    PushAnswer(r.source, a);
    Retire(e);
    return;
  end;

  if VICTIM_TABLE & VictimHeld(r.line) then
    Reference(r, false, expected, reserved);
    SetRetry(a);
    CheckAnswer(a, expected);
    PushAnswer(r.source, a);
    Retire(e);
    return;
  end;

  -- uncorrectable primary, served from the mirror
  if word[s][PRIMARY].decode = UNCORRECTABLE then
    taken := false;
    if VICTIM_TABLE & FAILOVER_RESERVES & Allocates(r.op) then
      for v: VictimIndex do
        if !taken & victims[v].state = FREE then
          victims[v].state := RESERVED;
          victims[v].owner := e;
          taken := true;
        end;
      end;
      if !taken then
        Reference(r, true, expected, reserved);
        SetRetry(a);
        CheckAnswer(a, expected);
        PushAnswer(r.source, a);
        Retire(e);
        return;
      end;
    end;
    wot[e].read_version := golden_version[s];
    Reference(r, true, expected, reserved);
    wot[e].expected := expected;
    wot[e].reserved := reserved;
    wot[e].phase := WAIT_FAILOVER;
    undefine c;
    c.kind := FAILOVER_READ;
    c.entry := e;
    c.set := s;
    PushCommand(MIRROR, c);
    return;
  end;

  if word[s][PRIMARY].version != golden_version[s] then error "lookup read a stale primary word"; end;
  Reference(r, false, expected, reserved);
  Serve(word[s][PRIMARY].entry, r, a.status, a.sharers, after, evicts, a.victim);
  if evicts & VICTIM_TABLE then
    taken := false;
    for v: VictimIndex do
      if !taken & victims[v].state = FREE then
        victims[v].state := TAKEN;
        victims[v].line := a.victim;
        taken := true;
      end;
    end;
    if !taken then
      SetRetry(a);
      CheckAnswer(a, expected);
      PushAnswer(r.source, a);
      Retire(e);
      return;
    end;
  end;
  CheckAnswer(a, expected);
  PushAnswer(r.source, a);
  if SameEntry(after, word[s][PRIMARY].entry) then
    Retire(e);
  else
    w.entry := after;
    w.version := word[s][PRIMARY].version + 1;
    w.decode := CLEAN;
    WriteBuffer(e, w);
    wot[e].phase := WRITE_PRIMARY;
    wot[e].both := true;
  end;
end;

-- mirror bank failover read, result over the link to the primary bank
rule "mirror bank serves a failover read"
  issued[MIRROR] > 0 & commands[MIRROR][0].kind = FAILOVER_READ & !failover_link.valid
==>
var
  e: WotIndex;
  s: SetIndex;
  r: Request;
  after: Entry;
  evicts: boolean;
begin
  e := commands[MIRROR][0].entry;
  s := commands[MIRROR][0].set;
  PopCommand(MIRROR);
  if !wot[e].live | wot[e].phase != WAIT_FAILOVER then error "failover read for an entry that does not wait for one"; end;
  r := wot[e].request;
  if word[s][MIRROR].version != wot[e].read_version then error "failover read a stale mirror word"; end;

  undefine failover_link;
  failover_link.valid := true;
  failover_link.entry := e;
  failover_link.answer.op := r.op;
  failover_link.answer.line := r.line;
  Serve(word[s][MIRROR].entry, r, failover_link.answer.status, failover_link.answer.sharers,
        after, evicts, failover_link.answer.victim);

  -- an update goes to both copies, otherwise the primary way is repaired
  failover_link.write := true;
  failover_link.word.entry := after;
  failover_link.word.decode := CLEAN;
  if SameEntry(after, word[s][MIRROR].entry) then
    failover_link.both := false;
    failover_link.word.version := word[s][MIRROR].version;
  else
    failover_link.both := true;
    failover_link.word.version := word[s][MIRROR].version + 1;
  end;
end;

-- crossbar link register into the primary bank: word, answer and victim entry
rule "primary bank loads a failover result"
  failover_link.valid &
  answered[wot[failover_link.entry].request.source] < ANSWER_DEPTH
==>
var
  e: WotIndex;
  a: Answer;
  found: boolean;
begin
  e := failover_link.entry;
  if !wot[e].live | wot[e].phase != WAIT_FAILOVER then error "failover result that no entry waits for"; end;
  a := failover_link.answer;

  if VICTIM_TABLE then
    found := false;
    for v: VictimIndex do
      if FAILOVER_RESERVES & victims[v].state = RESERVED & victims[v].owner = e then
        found := true;
        if a.status = ST_EVICTED then
          victims[v].state := TAKEN;
          victims[v].line := a.victim;
          undefine victims[v].owner;
        else
          FreeVictim(v);
        end;
      end;
    end;
    if !FAILOVER_RESERVES & a.status = ST_EVICTED then
      for v: VictimIndex do
        if !found & victims[v].state = FREE then
          victims[v].state := TAKEN;
          victims[v].line := a.victim;
          found := true;
        end;
      end;
    end;
    if FAILOVER_RESERVES & Allocates(wot[e].request.op) & !found then
      error "failover result with no reserved victim entry";
    end;
  end;
  if wot[e].reserved then
    golden_reserved := golden_reserved - 1;
  end;

  CheckAnswer(a, wot[e].expected);
  PushAnswer(wot[e].request.source, a);
  WriteBuffer(e, failover_link.word);
  wot[e].phase := WRITE_PRIMARY;
  wot[e].both := failover_link.both;
  undefine wot[e].expected;
  undefine wot[e].reserved;
  undefine wot[e].read_version;
  undefine failover_link;
  failover_link.valid := false;
end;

-- primary write, then the send on the mirror link
ruleset e: WotIndex do
  rule "crossbar issues the primary write"
    wot[e].live & wot[e].phase = WRITE_PRIMARY & CommandFree(PRIMARY)
  ==>
  var c: Command;
  begin
    undefine c;
    c.kind := PRIMARY_WRITE;
    c.entry := e;
    c.set := SetOf(wot[e].request.line);
    c.keep := wot[e].both;
    PushCommand(PRIMARY, c);
    if wot[e].both then
      wot[e].phase := SEND;
    else
      Retire(e);
    end;
  end;

  rule "crossbar issues the send"
    wot[e].live & wot[e].phase = SEND & CommandFree(PRIMARY)
  ==>
  var c: Command;
  begin
    undefine c;
    c.kind := SEND_WORD;
    c.entry := e;
    c.set := SetOf(wot[e].request.line);
    PushCommand(PRIMARY, c);
    wot[e].phase := WAIT_LINK;
  end;
end;

rule "primary bank writes its row"
  issued[PRIMARY] > 0 & commands[PRIMARY][0].kind = PRIMARY_WRITE
==>
var
  e: WotIndex;
  s: SetIndex;
  keep: boolean;
begin
  e := commands[PRIMARY][0].entry;
  s := commands[PRIMARY][0].set;
  keep := commands[PRIMARY][0].keep;
  PopCommand(PRIMARY);
  if !buffer[e].valid then error "primary write of an empty buffer entry"; end;
  word[s][PRIMARY] := buffer[e].word;
  if !keep then ClearBuffer(e); end;
end;

rule "primary bank sends a word on the mirror link"
  issued[PRIMARY] > 0 & commands[PRIMARY][0].kind = SEND_WORD & !mirror_link.valid
==>
var e: WotIndex;
begin
  e := commands[PRIMARY][0].entry;
  mirror_link.valid := true;
  mirror_link.entry := e;
  mirror_link.set := commands[PRIMARY][0].set;
  PopCommand(PRIMARY);
  if !buffer[e].valid then error "send of an empty buffer entry"; end;
  mirror_link.word := buffer[e].word;
  ClearBuffer(e);
end;

-- the crossbar issues the mirror write with the word in its link register
rule "crossbar issues the mirror write"
  mirror_link.valid & CommandFree(MIRROR)
==>
var
  e: WotIndex;
  c: Command;
begin
  e := mirror_link.entry;
  if !wot[e].live | wot[e].phase != WAIT_LINK then error "mirror word that no entry waits for"; end;
  undefine c;
  c.kind := MIRROR_WRITE;
  c.entry := e;
  c.set := mirror_link.set;
  c.word := mirror_link.word;
  PushCommand(MIRROR, c);
  Retire(e);
  undefine mirror_link;
  mirror_link.valid := false;
end;

rule "mirror bank writes its mirror row"
  issued[MIRROR] > 0 & commands[MIRROR][0].kind = MIRROR_WRITE
==>
var
  s: SetIndex;
  w: Word;
begin
  s := commands[MIRROR][0].set;
  w := commands[MIRROR][0].word;
  PopCommand(MIRROR);
  if w.version > word[s][PRIMARY].version then error "mirror write ahead of its primary"; end;
  word[s][MIRROR] := w;
end;

function Quiet(): boolean;
begin
  return (forall l: Line do open[l] = IDLE & !jobs[l].active & done_open[l] = 0 end) &
         (forall p: Cluster do queued[p] = 0 & answered[p] = 0 end) &
         (forall e: WotIndex do !wot[e].live end) &
         issued[PRIMARY] = 0 & issued[MIRROR] = 0 &
         !mirror_link.valid & !failover_link.valid;
end;

rule "traffic done"
  Quiet()
==>
begin
end;

-- set 0 and set 1 start with one line each, and the primary of set 0 may be uncorrectable
ruleset holder0: 0..2; holder1: 0..2; bad: boolean do
startstate "resident lines"
begin
  for l: Line do
    for c: Cluster do cache[l][c] := INVALID; end;
    open[l] := IDLE;
    wake[l] := false;
    jobs[l].active := false;
    done_open[l] := 0;
    golden_held[l] := false;
  end;
  budget[0] := BUDGET0;
  budget[1] := BUDGET1;
  for c: Cluster do
    queued[c] := 0;
    answered[c] := 0;
  end;
  for e: WotIndex do
    wot[e].live := false;
    buffer[e].valid := false;
  end;
  for v: VictimIndex do
    victims[v].state := FREE;
  end;
  issued[PRIMARY] := 0;
  issued[MIRROR] := 0;
  mirror_link.valid := false;
  failover_link.valid := false;
  golden_reserved := 0;

  -- holder 0 and 1 own the line alone, 2 shares it between both clusters
  for s: SetIndex do
    golden[s].state := UNIQUE;
    golden[s].line := 2 * s;
    for c: Cluster do
      if (s = 0 & holder0 = 2) | (s = 1 & holder1 = 2) then
        golden[s].state := SHARED;
        golden[s].sharers[c] := true;
        cache[golden[s].line][c] := SHARED;
      else
        golden[s].sharers[c] := ((s = 0 & holder0 = c) | (s = 1 & holder1 = c));
        if golden[s].sharers[c] then cache[golden[s].line][c] := UNIQUE; end;
      end;
    end;
    golden_version[s] := 0;
    for copy: Copy do
      word[s][copy].entry := golden[s];
      word[s][copy].version := 0;
      word[s][copy].decode := CLEAN;
    end;
  end;
  if bad then word[0][PRIMARY].decode := UNCORRECTABLE; end;
end;
end;

invariant "no line has two owners"
  forall l: Line do forall c: Cluster do
    cache[l][c] = UNIQUE -> cache[l][1 - c] = INVALID
  end end;

invariant "mirror never ahead of its primary"
  forall s: SetIndex do word[s][MIRROR].version <= word[s][PRIMARY].version end;

invariant "victim entries within the table"
  forall v: VictimIndex do
    victims[v].state = RESERVED -> (wot[victims[v].owner].live & wot[victims[v].owner].phase = WAIT_FAILOVER)
  end;

cover "allocation answered retry with the victim table full"
  exists l: Line do open[l] = RETRIED & !golden_held[l] end;

cover "request answered retry while its line is a victim"
  exists l: Line do open[l] = RETRIED & golden_held[l] end;

cover "failover holds a victim entry while another set allocates"
  (exists v: VictimIndex do victims[v].state = RESERVED end) &
  (exists e: WotIndex do wot[e].live & SetOf(wot[e].request.line) = 1 & Allocates(wot[e].request.op) end);

cover "victim invalidation under way while a request for it waits"
  exists l: Line do jobs[l].active & open[l] != IDLE end;
