-- banks 0 and 1 stand for a bank and its diagonal bank, each mirroring the other
-- lines (0,0) and (0,1) live in bank 0 and line (1,0) in bank 1

const
  PORT0_REQUESTS: 2;
  REQUESTS: 3;
  WOT_DEPTH: 2;
  RSP_BUFFER: 5;
  RSP_LIMIT: 1;
  MESH_CREDITS: 2;
  LAST_VERSION: 3;
  STRICT_BANK_ORDER: false;

type
  Port: 0..1;
  Bank: 0..1;
  SetIndex: 0..1;
  Stage: 1..4;
  RequestId: 0..REQUESTS-1;
  Slot: 0..WOT_DEPTH-1;
  Version: 0..LAST_VERSION;
  Target: 0..2;
  Flits: 0..2;

  Opcode: enum { LOOKUP, READ_SHARED };
  Decode: enum { CLEAN, CORRECTED, UNCORRECTABLE };
  Copy: enum { PRIMARY, MIRROR };
  CommandKind: enum { NO_COMMAND, LOOKUP_READ, FAILOVER_READ, WRITE };
  Phase: enum { WAIT_RESULT, FAILOVER_ISSUE, WAIT_FAILOVER, WRITE_PRIMARY, WRITE_MIRROR };
  Progress: enum { NOT_SENT, QUEUED, GRANTED, ANSWERED };

  Request: record
    bank: Bank;
    set: SetIndex;
    op: Opcode;
    progress: Progress;
    read_version: Version;
  end;

  -- version is a model-only label of the update that produced a word
  Word: record
    version: Version;
    decode: Decode;
  end;

  Command: record
    kind: CommandKind;
    id: RequestId;
    copy: Copy;
    version: Version;
    decode: Decode;
  end;

  WotEntry: record
    live: boolean;
    id: RequestId;
    phase: Phase;
    both: boolean;
    version: Version;
  end;

  Flit: record
    id: RequestId;
    first_of_two: boolean;
  end;

  Answer: record
    valid: boolean;
    id: RequestId;
    flits: Flits;
    failover: boolean;
  end;

  AnswerPair: array [0..1] of Answer;

var
  requests: array [RequestId] of Request;

  -- crossbar
  wot: array [Bank] of array [Slot] of WotEntry;
  reserved: array [Port] of 0..RSP_BUFFER;
  buffer: array [Port] of array [0..RSP_BUFFER-1] of Flit;
  buffered: array [Port] of 0..RSP_BUFFER;
  mesh: array [Port] of 0..MESH_CREDITS;

  -- bank command register and pipeline, stage 4 is the result register
  command: array [Bank] of Command;
  pipe: array [Bank] of array [Stage] of Command;

  -- storage, indexed by the line's own bank and set
  word: array [Bank] of array [SetIndex] of array [Copy] of Word;

  -- serial reference
  golden: array [Bank] of array [SetIndex] of Version;

function PortOf(id: RequestId): Port;
begin
  if id < PORT0_REQUESTS then return 0; else return 1; end;
end;

function Modifies(op: Opcode): boolean;
begin
  return op != LOOKUP;
end;

function Reservation(op: Opcode): Flits;
begin
  if op = READ_SHARED then return 2; else return 1; end;
end;

function HomeBank(copy: Copy; id: RequestId): Bank;
begin
  if copy = PRIMARY then return requests[id].bank; else return 1 - requests[id].bank; end;
end;

-- arbiter view, registered state only
function Candidate(b: Bank; p: Port): RequestId;
begin
  for r: RequestId do
    if PortOf(r) = p & requests[r].progress = QUEUED & requests[r].bank = b then
      return r;
    end;
  end;
  error "no candidate";
end;

function HasCandidate(b: Bank; p: Port): boolean;
begin
  return exists r: RequestId do
    PortOf(r) = p & requests[r].progress = QUEUED & requests[r].bank = b
  end;
end;

function SetBusy(b: Bank; s: SetIndex): boolean;
begin
  return exists i: Slot do wot[b][i].live & requests[wot[b][i].id].set = s end;
end;

function WotFree(b: Bank): boolean;
begin
  return exists i: Slot do !wot[b][i].live end;
end;

function Eligible(b: Bank; p: Port): boolean;
begin
  return HasCandidate(b, p) &
         reserved[p] <= RSP_LIMIT &
         WotFree(b) &
         !SetBusy(b, requests[Candidate(b, p)].set);
end;

function FailoverWaiting(b: Bank): boolean;
begin
  return exists i: Slot do wot[1 - b][i].live & wot[1 - b][i].phase = FAILOVER_ISSUE end;
end;

function WriteWaiting(b: Bank): boolean;
begin
  return (exists i: Slot do wot[1 - b][i].live & wot[1 - b][i].phase = WRITE_MIRROR end) |
         (exists i: Slot do wot[b][i].live & wot[b][i].phase = WRITE_PRIMARY end);
end;

function LookupSlot(b: Bank): boolean;
begin
  return !FailoverWaiting(b) & !WriteWaiting(b);
end;

function Quiet(): boolean;
begin
  return (forall r: RequestId do requests[r].progress = ANSWERED end) &
         (forall b: Bank do
            command[b].kind = NO_COMMAND &
            (forall k: Stage do pipe[b][k].kind = NO_COMMAND end) &
            (forall i: Slot do !wot[b][i].live end)
          end) &
         (forall p: Port do buffered[p] = 0 end);
end;

procedure ClearCommand(var c: Command);
begin
  undefine c;
  c.kind := NO_COMMAND;
end;

procedure Retire(b: Bank; i: Slot);
begin
  undefine wot[b][i];
  wot[b][i].live := false;
end;

function FindEntry(b: Bank; id: RequestId; phase: Phase): Slot;
begin
  for i: Slot do
    if wot[b][i].live & wot[b][i].id = id & wot[b][i].phase = phase then return i; end;
  end;
  error "bank result that no write-ordering entry waits for";
end;

procedure AddAnswer(var answers: AnswerPair; id: RequestId; flits: Flits; failover: boolean);
begin
  -- failover answers take the response switch first
  if failover & answers[0].valid then
    answers[1] := answers[0];
    answers[0].valid := true;
    answers[0].id := id;
    answers[0].flits := flits;
    answers[0].failover := failover;
  elsif !answers[0].valid then
    answers[0].valid := true;
    answers[0].id := id;
    answers[0].flits := flits;
    answers[0].failover := failover;
  else
    answers[1].valid := true;
    answers[1].id := id;
    answers[1].flits := flits;
    answers[1].failover := failover;
  end;
end;

procedure CheckOrder(id: RequestId);
var p: Port;
begin
  p := PortOf(id);
  if requests[id].progress != GRANTED then error "answer for a request that is not outstanding"; end;
  for r: RequestId do
    if PortOf(r) = p & r < id & requests[r].progress != ANSWERED then
      if requests[r].bank = requests[id].bank & requests[r].set = requests[id].set then
        error "answer overtook an older answer to the same set";
      end;
      if STRICT_BANK_ORDER & requests[r].bank = requests[id].bank then
        error "answer overtook an older answer to the same bank";
      end;
    end;
  end;
end;

ruleset arrive0: boolean; arrive1: boolean; drain0: boolean; drain1: boolean;
        pick0: Port; pick1: Port do
rule "clock edge"
  (arrive0 -> exists r: RequestId do PortOf(r) = 0 & requests[r].progress = NOT_SENT end) &
  (arrive1 -> exists r: RequestId do PortOf(r) = 1 & requests[r].progress = NOT_SENT end) &
  (drain0 -> mesh[0] > 0) &
  (drain1 -> mesh[1] > 0) &
  (pick0 = 1 -> (LookupSlot(0) & Eligible(0, 0) & Eligible(0, 1))) &
  (pick1 = 1 -> (LookupSlot(1) & Eligible(1, 0) & Eligible(1, 1)))
==>
var
  arrive: array [Port] of boolean;
  drain: array [Port] of boolean;
  pick: array [Bank] of Port;
  grant: array [Bank] of boolean;
  grant_port: array [Bank] of Port;
  next_command: array [Bank] of Command;
  next_entry: array [Bank] of Slot;
  next_bank: Bank;
  issue_slot: Slot;
  issue_found: boolean;
  result: Command;
  slot: Slot;
  id: RequestId;
  p: Port;
  answers: array [Port] of AnswerPair;
  flits: Flits;
  old: array [Bank] of array [SetIndex] of array [Copy] of Word;
begin
  arrive[0] := arrive0;
  arrive[1] := arrive1;
  drain[0] := drain0;
  drain[1] := drain1;
  pick[0] := pick0;
  pick[1] := pick1;

  -- slot decisions from registered state
  for b: Bank do
    ClearCommand(next_command[b]);
    grant[b] := false;
    issue_found := false;

    -- failover read
    for i: Slot do
      if wot[1 - b][i].live & wot[1 - b][i].phase = FAILOVER_ISSUE then
        if issue_found then error "two failover reads for one bank slot"; end;
        issue_found := true;
        next_command[b].kind := FAILOVER_READ;
        next_command[b].id := wot[1 - b][i].id;
      end;
    end;

    -- mirror writes, then primary writes
    if !issue_found then
      for i: Slot do
        if !issue_found & wot[1 - b][i].live & wot[1 - b][i].phase = WRITE_MIRROR then
          issue_found := true;
          next_command[b].kind := WRITE;
          next_command[b].id := wot[1 - b][i].id;
          next_command[b].copy := MIRROR;
          next_command[b].version := wot[1 - b][i].version;
        end;
      end;
    end;
    if !issue_found then
      for i: Slot do
        if !issue_found & wot[b][i].live & wot[b][i].phase = WRITE_PRIMARY then
          issue_found := true;
          next_command[b].kind := WRITE;
          next_command[b].id := wot[b][i].id;
          next_command[b].copy := PRIMARY;
          next_command[b].version := wot[b][i].version;
        end;
      end;
    end;

    -- lookup grant
    if !issue_found then
      if Eligible(b, pick[b]) then
        grant[b] := true;
        grant_port[b] := pick[b];
      elsif Eligible(b, 1 - pick[b]) then
        grant[b] := true;
        grant_port[b] := 1 - pick[b];
      end;
      if grant[b] then
        next_command[b].kind := LOOKUP_READ;
        next_command[b].id := Candidate(b, grant_port[b]);
        for i: Slot do
          if !wot[b][i].live then next_entry[b] := i; end;
        end;
      end;
    end;
  end;

  -- sram access of the registered commands
  old := word;
  for b: Bank do
    if command[b].kind = LOOKUP_READ then
      id := command[b].id;
      alias w: old[requests[id].bank][requests[id].set][PRIMARY] do
        requests[id].read_version := golden[requests[id].bank][requests[id].set];
        if w.decode != UNCORRECTABLE & w.version != requests[id].read_version then
          error "lookup read a primary word older than the last update of its set";
        end;
        if Modifies(requests[id].op) then
          golden[requests[id].bank][requests[id].set] := golden[requests[id].bank][requests[id].set] + 1;
        end;
        command[b].version := w.version;
        command[b].decode := w.decode;
      end;
    elsif command[b].kind = FAILOVER_READ then
      id := command[b].id;
      alias w: old[requests[id].bank][requests[id].set][MIRROR] do
        if w.decode != UNCORRECTABLE & w.version != requests[id].read_version then
          error "failover read a mirror word older than the last update of its set";
        end;
        command[b].version := w.version;
        command[b].decode := w.decode;
      end;
    elsif command[b].kind = WRITE then
      id := command[b].id;
      if HomeBank(command[b].copy, id) != b then error "write sent to the wrong bank"; end;
      if command[b].copy = MIRROR &
         old[requests[id].bank][requests[id].set][PRIMARY].version < command[b].version then
        error "mirror write reached its bank before the primary write";
      end;
      word[requests[id].bank][requests[id].set][command[b].copy].version := command[b].version;
      word[requests[id].bank][requests[id].set][command[b].copy].decode := CLEAN;
      ClearCommand(command[b]);
    end;
  end;

  -- results into the write-ordering table
  for q: Port do
    for k: 0..1 do
      undefine answers[q][k];
      answers[q][k].valid := false;
    end;
  end;
  for b: Bank do
    result := pipe[b][4];
    if result.kind = LOOKUP_READ then
      id := result.id;
      slot := FindEntry(b, id, WAIT_RESULT);
      if result.decode = UNCORRECTABLE then
        wot[b][slot].phase := FAILOVER_ISSUE;
      else
        AddAnswer(answers[PortOf(id)], id, Reservation(requests[id].op), false);
        if Modifies(requests[id].op) then
          wot[b][slot].phase := WRITE_PRIMARY;
          wot[b][slot].both := true;
          wot[b][slot].version := result.version + 1;
        elsif result.decode = CORRECTED then
          wot[b][slot].phase := WRITE_PRIMARY;
          wot[b][slot].both := false;
          wot[b][slot].version := result.version;
        else
          Retire(b, slot);
        end;
      end;
    elsif result.kind = FAILOVER_READ then
      id := result.id;
      slot := FindEntry(1 - b, id, WAIT_FAILOVER);
      if result.decode = UNCORRECTABLE then
        AddAnswer(answers[PortOf(id)], id, 1, true);
        Retire(1 - b, slot);
      else
        AddAnswer(answers[PortOf(id)], id, Reservation(requests[id].op), true);
        wot[1 - b][slot].phase := WRITE_PRIMARY;
        wot[1 - b][slot].both := Modifies(requests[id].op);
        if Modifies(requests[id].op) then
          wot[1 - b][slot].version := result.version + 1;
        else
          wot[1 - b][slot].version := result.version;
        end;
      end;
    end;
  end;

  -- bank pipelines advance
  for b: Bank do
    pipe[b][4] := pipe[b][3];
    pipe[b][3] := pipe[b][2];
    pipe[b][2] := pipe[b][1];
    pipe[b][1] := command[b];
  end;

  -- issue and grant
  for b: Bank do
    command[b] := next_command[b];
    if next_command[b].kind = FAILOVER_READ then
      slot := FindEntry(1 - b, next_command[b].id, FAILOVER_ISSUE);
      wot[1 - b][slot].phase := WAIT_FAILOVER;
    elsif next_command[b].kind = WRITE & next_command[b].copy = MIRROR then
      slot := FindEntry(1 - b, next_command[b].id, WRITE_MIRROR);
      Retire(1 - b, slot);
    elsif next_command[b].kind = WRITE then
      slot := FindEntry(b, next_command[b].id, WRITE_PRIMARY);
      if wot[b][slot].both then
        wot[b][slot].phase := WRITE_MIRROR;
      else
        Retire(b, slot);
      end;
    elsif grant[b] then
      id := next_command[b].id;
      if wot[b][next_entry[b]].live then error "write-ordering table overflow"; end;
      wot[b][next_entry[b]].live := true;
      wot[b][next_entry[b]].id := id;
      wot[b][next_entry[b]].phase := WAIT_RESULT;
      requests[id].progress := GRANTED;
      reserved[grant_port[b]] := reserved[grant_port[b]] + Reservation(requests[id].op);
    end;
  end;

  -- response buffers and ports
  for q: Port do
    for k: 0..1 do
      if answers[q][k].valid then
        id := answers[q][k].id;
        reserved[q] := reserved[q] - (Reservation(requests[id].op) - answers[q][k].flits);
        if buffered[q] + answers[q][k].flits > RSP_BUFFER then error "response buffer overflow"; end;
        buffer[q][buffered[q]].id := id;
        buffer[q][buffered[q]].first_of_two := (answers[q][k].flits = 2);
        buffered[q] := buffered[q] + 1;
        if answers[q][k].flits = 2 then
          buffer[q][buffered[q]].id := id;
          buffer[q][buffered[q]].first_of_two := false;
          buffered[q] := buffered[q] + 1;
        end;
      end;
    end;

    -- one flit a cycle, both flits of an eviction answer back to back
    if buffered[q] > 0 then
      if (buffer[q][0].first_of_two & MESH_CREDITS - mesh[q] >= 2) |
         (!buffer[q][0].first_of_two & MESH_CREDITS - mesh[q] >= 1) then
        id := buffer[q][0].id;
        if requests[id].progress = GRANTED then
          CheckOrder(id);
          requests[id].progress := ANSWERED;
          undefine requests[id].read_version;
        end;
        for k: 0..RSP_BUFFER-2 do
          buffer[q][k] := buffer[q][k + 1];
        end;
        undefine buffer[q][RSP_BUFFER - 1];
        buffered[q] := buffered[q] - 1;
        mesh[q] := mesh[q] + 1;
        reserved[q] := reserved[q] - 1;
      end;
    end;
    if buffered[q] > reserved[q] then error "buffered flits without a reservation"; end;

    -- mesh stop frees an entry and returns its credit
    if drain[q] & mesh[q] > 0 then
      mesh[q] := mesh[q] - 1;
    end;
  end;

  -- requests reach the input queues
  for q: Port do
    if arrive[q] then
      for r: RequestId do
        if arrive[q] & PortOf(r) = q & requests[r].progress = NOT_SENT then
          requests[r].progress := QUEUED;
          arrive[q] := false;
        end;
      end;
    end;
  end;
end;
end;

-- start the same traffic again on clean storage, so that a state with nothing left
-- to do is not taken for a deadlock
rule "traffic done"
  Quiet()
==>
begin
  for r: RequestId do
    requests[r].progress := NOT_SENT;
  end;
  for b: Bank do
    for s: SetIndex do
      golden[b][s] := 0;
      for c: Copy do
        word[b][s][c].version := 0;
        word[b][s][c].decode := CLEAN;
      end;
    end;
  end;
end;

-- each request picks a target line and an opcode, and the lines of set 0 start with
-- their errors: primary of (0,0) clean, corrected or uncorrectable, mirror of (0,0)
-- clean or uncorrectable, primary of (1,0) clean or uncorrectable
procedure Load(id: RequestId; target: Target; op: Opcode);
begin
  if target = 2 then
    requests[id].bank := 1;
    requests[id].set := 0;
  else
    requests[id].bank := 0;
    requests[id].set := target;
  end;
  requests[id].op := op;
  requests[id].progress := NOT_SENT;
end;

ruleset t0: Target; t1: Target; t2: Target;
        o0: Opcode; o1: Opcode; o2: Opcode;
        primary_decode: Decode; mirror_bad: boolean; other_bad: boolean do
startstate "traffic and errors"
begin
  assume mirror_bad -> primary_decode = UNCORRECTABLE;
  Load(0, t0, o0);
  Load(1, t1, o1);
  Load(2, t2, o2);
  for b: Bank do
    for s: SetIndex do
      golden[b][s] := 0;
      for c: Copy do
        word[b][s][c].version := 0;
        word[b][s][c].decode := CLEAN;
      end;
    end;
    for i: Slot do
      undefine wot[b][i];
      wot[b][i].live := false;
    end;
    ClearCommand(command[b]);
    for k: Stage do
      ClearCommand(pipe[b][k]);
    end;
  end;
  word[0][0][PRIMARY].decode := primary_decode;
  if mirror_bad then word[0][0][MIRROR].decode := UNCORRECTABLE; end;
  if other_bad then word[1][0][PRIMARY].decode := UNCORRECTABLE; end;
  for q: Port do
    reserved[q] := 0;
    buffered[q] := 0;
    mesh[q] := 0;
  end;
end;
end;

invariant "mirror never ahead of its primary"
  forall b: Bank do forall s: SetIndex do
    word[b][s][MIRROR].version <= word[b][s][PRIMARY].version
  end end;

invariant "reservation covers the buffer"
  forall q: Port do buffered[q] <= reserved[q] end;

cover "lookup writeback held behind a failover read while a younger request waits for the set"
  exists i: Slot do
    wot[0][i].live & wot[0][i].phase = WRITE_PRIMARY & !wot[0][i].both &
    command[0].kind = FAILOVER_READ &
    (exists r: RequestId do
       requests[r].progress = QUEUED & requests[r].bank = 0 &
       requests[r].set = requests[wot[0][i].id].set & Modifies(requests[r].op)
     end)
  end;

cover "write-ordering table full with a request waiting for its bank"
  (forall i: Slot do wot[0][i].live end) &
  (exists r: RequestId do requests[r].progress = QUEUED & requests[r].bank = 0 end);

cover "port held back by its reservation count"
  exists q: Port do
    reserved[q] > RSP_LIMIT &
    (exists r: RequestId do requests[r].progress = QUEUED & PortOf(r) = q end)
  end;

cover "failover read and mirror write wait for one bank"
  exists i: Slot do exists j: Slot do
    wot[0][i].live & wot[0][i].phase = FAILOVER_ISSUE &
    wot[1][j].live & wot[1][j].phase = WRITE_MIRROR
  end end;
