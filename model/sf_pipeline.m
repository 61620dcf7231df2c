-- banks 0 and 1 stand for a bank and its diagonal bank, each mirroring the other
-- lines (0,0) and (0,1) live in bank 0 and line (1,0) in bank 1

const
  PORT0_REQUESTS: 2;
  REQUESTS: 3;
  WOT_DEPTH: 2;
  ANSWER_SLOTS: 2;
  VICTIM_DEPTH: 1;
  MESH_CREDITS: 2;
  LAST_VERSION: 3;

  -- switches for the negative runs of make model
  SEND_AFTER_PRIMARY: true;
  SEND_GAP: true;
  FAILOVER_TO_PRIMARY: true;
  FAILOVER_RESERVES: true;
  STALE_HEAD_SKIP: true;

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
  AnswerIndex: 0..ANSWER_SLOTS-1;
  VictimIndex: 0..VICTIM_DEPTH-1;
  Wait: 0..3;

  Opcode: enum { LOOKUP, READ_SHARED };
  Decode: enum { CLEAN, CORRECTED, UNCORRECTABLE };
  Copy: enum { PRIMARY, MIRROR };
  CommandKind: enum { NO_COMMAND, LOOKUP_READ, FAILOVER_READ, PRIMARY_WRITE, MIRROR_WRITE };
  Phase: enum { WAIT_RESULT, FAILOVER_ISSUE, WAIT_FAILOVER, WRITE };
  Progress: enum { NOT_SENT, QUEUED, GRANTED, ANSWERED };
  VictimState: enum { FREE, RESERVED, TAKEN };

  Request: record
    bank: Bank;
    set: SetIndex;
    op: Opcode;
    progress: Progress;
  end;

  -- version is a model-only label of the update that produced a word
  Word: record
    version: Version;
    decode: Decode;
  end;

  -- a bank cycle in flight, and at stage 4 its result
  Command: record
    kind: CommandKind;
    id: RequestId;
    entry: Slot;
    version: Version;
    decode: Decode;
    failover: boolean;
    write: boolean;
    both: boolean;
  end;

  WotEntry: record
    live: boolean;
    id: RequestId;
    phase: Phase;
    both: boolean;
    primary_done: boolean;
    sent: boolean;
    wait: Wait;
  end;

  BufferEntry: record
    for_primary: boolean;
    for_send: boolean;
    id: RequestId;
    version: Version;
  end;

  LinkWord: record
    valid: boolean;
    failover: boolean;
    id: RequestId;
    entry: Slot;
    write: boolean;
    both: boolean;
    version: Version;
    flits: Flits;
  end;

  Answer: record
    id: RequestId;
    flits: Flits;
  end;

  Victim: record
    state: VictimState;
    owner: RequestId;
  end;

  Reservation: record
    valid: boolean;
    id: RequestId;
    entry: Slot;
  end;

var
  requests: array [RequestId] of Request;

  -- crossbar
  wot: array [Bank] of array [Slot] of WotEntry;
  reserved: array [Bank] of array [Port] of 0..ANSWER_SLOTS;
  took: array [Bank] of array [Port] of boolean;
  second: array [Port] of boolean;
  mesh: array [Port] of 0..MESH_CREDITS;
  send: array [Bank] of Reservation;
  due: array [Bank] of array [1..2] of Reservation;
  link: array [Bank] of LinkWord;

  -- banks
  command: array [Bank] of Command;
  pipe: array [Bank] of array [Stage] of Command;
  buffer: array [Bank] of array [Slot] of BufferEntry;
  slots: array [Bank] of array [Port] of array [AnswerIndex] of Answer;
  held: array [Bank] of array [Port] of 0..ANSWER_SLOTS;
  victims: array [Bank] of array [VictimIndex] of Victim;
  mirror_out: array [Bank] of LinkWord;

  -- storage, indexed by the line's own bank and set
  word: array [Bank] of array [SetIndex] of array [Copy] of Word;

  -- serial reference, the number of updates of each line
  golden: array [Bank] of array [SetIndex] of Version;

function PortOf(id: RequestId): Port;
begin
  if id < PORT0_REQUESTS then return 0; else return 1; end;
end;

function Size(op: Opcode): Flits;
begin
  if op = READ_SHARED then return 2; else return 1; end;
end;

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
         WotFree(b) &
         !SetBusy(b, requests[Candidate(b, p)].set) &
         reserved[b][p] + Size(requests[Candidate(b, p)].op) <= ANSWER_SLOTS;
end;

function FailoverWaiting(b: Bank): boolean;
begin
  return exists i: Slot do wot[b][i].live & wot[b][i].phase = FAILOVER_ISSUE end;
end;

function PrimaryWaiting(b: Bank): boolean;
begin
  return exists i: Slot do wot[b][i].live & wot[b][i].phase = WRITE & !wot[b][i].primary_done end;
end;

function LookupSlot(b: Bank): boolean;
begin
  return !due[b][1].valid & !FailoverWaiting(1 - b) & !PrimaryWaiting(b);
end;

function Occupied(b: Bank; q: Port): 0..2*ANSWER_SLOTS;
var n: 0..2*ANSWER_SLOTS;
begin
  n := 0;
  for k: AnswerIndex do
    if k < held[b][q] then n := n + slots[b][q][k].flits; end;
  end;
  return n;
end;

function Takeable(b: Bank; q: Port): boolean;
begin
  return held[b][q] > 0 &
         (STALE_HEAD_SKIP -> !took[b][q]) &
         !second[q] &
         MESH_CREDITS - mesh[q] >= slots[b][q][0].flits;
end;

function Quiet(): boolean;
begin
  return (forall r: RequestId do requests[r].progress = ANSWERED end) &
         (forall b: Bank do
            command[b].kind = NO_COMMAND &
            (forall k: Stage do pipe[b][k].kind = NO_COMMAND end) &
            (forall i: Slot do !wot[b][i].live & !buffer[b][i].for_primary & !buffer[b][i].for_send end) &
            (forall q: Port do held[b][q] = 0 & !took[b][q] end) &
            (forall v: VictimIndex do victims[b][v].state = FREE end) &
            !send[b].valid & !due[b][1].valid & !due[b][2].valid &
            !link[b].valid & !mirror_out[b].valid
          end) &
         (forall q: Port do !second[q] end);
end;

procedure ClearCommand(var c: Command);
begin
  undefine c;
  c.kind := NO_COMMAND;
end;

procedure ClearLink(var w: LinkWord);
begin
  undefine w;
  w.valid := false;
end;

procedure ClearReservation(var r: Reservation);
begin
  undefine r;
  r.valid := false;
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

procedure LoadBuffer(b: Bank; e: Slot; id: RequestId; version: Version; both: boolean);
begin
  if buffer[b][e].for_primary | buffer[b][e].for_send then
    error "write buffer entry overwritten while its word waits";
  end;
  buffer[b][e].for_primary := true;
  buffer[b][e].for_send := both;
  buffer[b][e].id := id;
  buffer[b][e].version := version;
end;

procedure FreeBuffer(b: Bank; e: Slot);
begin
  if !buffer[b][e].for_primary & !buffer[b][e].for_send then
    undefine buffer[b][e];
    buffer[b][e].for_primary := false;
    buffer[b][e].for_send := false;
  end;
end;

procedure AddAnswer(b: Bank; id: RequestId; flits: Flits);
var q: Port;
begin
  q := PortOf(id);
  if requests[id].progress != GRANTED then error "answer for a request that is not outstanding"; end;
  if held[b][q] = ANSWER_SLOTS | Occupied(b, q) + flits > ANSWER_SLOTS then
    error "answer arrived with no answer slot free";
  end;
  slots[b][q][held[b][q]].id := id;
  slots[b][q][held[b][q]].flits := flits;
  held[b][q] := held[b][q] + 1;
end;

procedure CheckOrder(id: RequestId);
var p: Port;
begin
  p := PortOf(id);
  if requests[id].progress != GRANTED then error "answer taken twice or for a request not granted"; end;
  for r: RequestId do
    if PortOf(r) = p & r < id & requests[r].progress != ANSWERED then
      if requests[r].bank = requests[id].bank & requests[r].set = requests[id].set then
        error "answer overtook an older answer to the same set";
      end;
    end;
  end;
end;

function TakeVictim(b: Bank; id: RequestId; state: VictimState): boolean;
begin
  for v: VictimIndex do
    if victims[b][v].state = FREE then
      victims[b][v].state := state;
      victims[b][v].owner := id;
      return true;
    end;
  end;
  return false;
end;

function Releasable(b: Bank): boolean;
begin
  return exists v: VictimIndex do
    victims[b][v].state = TAKEN & requests[victims[b][v].owner].progress = ANSWERED
  end;
end;

-- the response switch takes bank 0 first when both banks hold an answer for a port,
-- which the round robin does at some point anyway
ruleset arrive0: boolean; arrive1: boolean; drain0: boolean; drain1: boolean;
        pick0: Port; pick1: Port; release: boolean do
rule "clock edge"
  (drain0 -> mesh[0] > 0) &
  (drain1 -> mesh[1] > 0) &
  (release -> (Releasable(0) | Releasable(1))) &
  (arrive0 -> requests[0].progress = NOT_SENT | requests[1].progress = NOT_SENT) &
  (arrive1 -> requests[2].progress = NOT_SENT) &
  (pick0 = 1 -> (LookupSlot(0) & Eligible(0, 0) & Eligible(0, 1))) &
  (pick1 = 1 -> (LookupSlot(1) & Eligible(1, 0) & Eligible(1, 1)))
==>
var
  pick: array [Bank] of Port;
  arrive: array [Port] of boolean;
  drain: array [Port] of boolean;
  grant: array [Bank] of boolean;
  grant_port: array [Bank] of Port;
  next_command: array [Bank] of Command;
  next_entry: array [Bank] of Slot;
  next_send: array [Bank] of Reservation;
  taking: array [Port] of boolean;
  taken_bank: array [Port] of Bank;
  taken: array [Port] of Answer;
  old_result: array [Bank] of Command;
  found: boolean;
  result: Command;
  incoming: Command;
  slot: Slot;
  id: RequestId;
  b: Bank;
  m: Bank;
  q: Port;
  old_word: array [Bank] of array [SetIndex] of array [Copy] of Word;
  old_link: array [Bank] of LinkWord;
  old_took: array [Bank] of array [Port] of boolean;
  old_send: array [Bank] of Reservation;
begin
  pick[0] := pick0;
  pick[1] := pick1;
  arrive[0] := arrive0;
  arrive[1] := arrive1;
  drain[0] := drain0;
  drain[1] := drain1;

  -- bank cycles, from registered state
  for k: Bank do
    ClearCommand(next_command[k]);
    grant[k] := false;
    found := false;

    -- mirror write reserved by the send two cycles ago
    if due[k][1].valid then
      found := true;
      next_command[k].kind := MIRROR_WRITE;
      next_command[k].id := due[k][1].id;
    end;

    -- failover read for the diagonal bank's table
    for i: Slot do
      if !found & wot[1 - k][i].live & wot[1 - k][i].phase = FAILOVER_ISSUE then
        found := true;
        next_command[k].kind := FAILOVER_READ;
        next_command[k].id := wot[1 - k][i].id;
        next_command[k].entry := i;
      end;
    end;

    -- primary write of this bank's table
    for i: Slot do
      if !found & wot[k][i].live & wot[k][i].phase = WRITE & !wot[k][i].primary_done then
        found := true;
        next_command[k].kind := PRIMARY_WRITE;
        next_command[k].id := wot[k][i].id;
        next_command[k].entry := i;
      end;
    end;

    -- lookup
    if !found then
      if Eligible(k, pick[k]) then
        grant[k] := true;
        grant_port[k] := pick[k];
      elsif Eligible(k, 1 - pick[k]) then
        grant[k] := true;
        grant_port[k] := 1 - pick[k];
      end;
      if grant[k] then
        next_command[k].kind := LOOKUP_READ;
        next_command[k].id := Candidate(k, grant_port[k]);
        for i: Slot do
          if !wot[k][i].live then next_entry[k] := i; end;
        end;
        next_command[k].entry := next_entry[k];
      end;
    end;

    -- send, which takes the diagonal bank's cycle two edges later
    ClearReservation(next_send[k]);
    if !FailoverWaiting(k) & (SEND_GAP -> pipe[k][2].kind != FAILOVER_READ) then
      for i: Slot do
        if !next_send[k].valid & wot[k][i].live & wot[k][i].phase = WRITE &
           wot[k][i].both & !wot[k][i].sent &
           (SEND_AFTER_PRIMARY -> wot[k][i].primary_done) then
          next_send[k].valid := true;
          next_send[k].id := wot[k][i].id;
          next_send[k].entry := i;
        end;
      end;
    end;
  end;

  -- response switch, one answer a port
  for p: Port do
    taking[p] := false;
    if Takeable(0, p) then
      taking[p] := true;
      taken_bank[p] := 0;
    elsif Takeable(1, p) then
      taking[p] := true;
      taken_bank[p] := 1;
    end;
    if taking[p] then taken[p] := slots[taken_bank[p]][p][0]; end;
  end;

  -- failover reads wait at most for the two cycles already reserved
  for k: Bank do
    for i: Slot do
      if wot[k][i].live & wot[k][i].phase = FAILOVER_ISSUE &
         !(next_command[1 - k].kind = FAILOVER_READ & next_command[1 - k].entry = i) then
        if wot[k][i].wait = 2 then error "failover read waited more than two cycles"; end;
        wot[k][i].wait := wot[k][i].wait + 1;
      end;
    end;
  end;

  old_word := word;
  old_link := link;
  old_took := took;
  old_send := send;
  for k: Bank do
    old_result[k] := pipe[k][4];
  end;

  -- sram access of the registered commands
  for k: Bank do
    alias c: command[k] do
      if c.kind = LOOKUP_READ then
        alias w: old_word[requests[c.id].bank][requests[c.id].set][PRIMARY] do
          if w.decode != UNCORRECTABLE & w.version != golden[requests[c.id].bank][requests[c.id].set] then
            error "lookup read a primary word older than the last update of its set";
          end;
          c.version := w.version;
          c.decode := w.decode;
        end;
      elsif c.kind = FAILOVER_READ then
        alias w: old_word[requests[c.id].bank][requests[c.id].set][MIRROR] do
          if w.decode != UNCORRECTABLE & w.version != golden[requests[c.id].bank][requests[c.id].set] then
            error "failover read a mirror word older than the last update of its set";
          end;
          c.version := w.version;
          c.decode := w.decode;
        end;
      elsif c.kind = PRIMARY_WRITE then
        if requests[c.id].bank != k then error "primary write sent to the wrong bank"; end;
        alias e: buffer[k][c.entry] do
          if !e.for_primary | e.id != c.id then error "primary write of a buffer entry without its word"; end;
          word[k][requests[c.id].set][PRIMARY].version := e.version;
          word[k][requests[c.id].set][PRIMARY].decode := CLEAN;
          e.for_primary := false;
        end;
        FreeBuffer(k, c.entry);
        ClearCommand(c);
      elsif c.kind = MIRROR_WRITE then
        m := 1 - k;
        if requests[c.id].bank != m then error "mirror write sent to the wrong bank"; end;
        if !old_link[m].valid | old_link[m].failover | old_link[m].id != c.id then
          error "mirror write found another word on the mirror link";
        end;
        if old_word[m][requests[c.id].set][PRIMARY].version < old_link[m].version then
          error "mirror row written before its primary write";
        end;
        word[m][requests[c.id].set][MIRROR].version := old_link[m].version;
        word[m][requests[c.id].set][MIRROR].decode := CLEAN;
        ClearCommand(c);
      end;
    end;
  end;

  -- link registers take the banks' mirror outputs
  for k: Bank do
    link[k] := mirror_out[k];
    ClearLink(mirror_out[k]);
  end;

  -- sends registered last edge put their words on the link
  for k: Bank do
    if old_send[k].valid then
      found := false;
      for i: Slot do
        if !found & i = old_send[k].entry & buffer[k][i].for_send & buffer[k][i].id = old_send[k].id then
          found := true;
          mirror_out[k].valid := true;
          mirror_out[k].failover := false;
          mirror_out[k].id := old_send[k].id;
          mirror_out[k].version := buffer[k][i].version;
          buffer[k][i].for_send := false;
          FreeBuffer(k, i);
        end;
      end;
      if !found then error "send of a buffer entry without its word"; end;
    end;
  end;

  -- answer heads taken last edge leave the slots
  for k: Bank do
    for p: Port do
      if old_took[k][p] then
        for n: 0..ANSWER_SLOTS-2 do
          slots[k][p][n] := slots[k][p][n + 1];
        end;
        undefine slots[k][p][ANSWER_SLOTS - 1];
        held[k][p] := held[k][p] - 1;
        took[k][p] := false;
      end;
    end;
  end;

  -- results registered at stage 4: buffer, answers, victims, mirror output
  for k: Bank do
    incoming := pipe[k][3];
    if incoming.kind = LOOKUP_READ then
      id := incoming.id;
      incoming.failover := false;
      incoming.write := false;
      incoming.both := false;
      if incoming.decode = UNCORRECTABLE then
        if requests[id].op = READ_SHARED & FAILOVER_RESERVES then
          if TakeVictim(k, id, RESERVED) then
            incoming.failover := true;
          else
            AddAnswer(k, id, 1);
          end;
        else
          incoming.failover := true;
        end;
      elsif requests[id].op = READ_SHARED then
        if TakeVictim(k, id, TAKEN) then
          AddAnswer(k, id, 2);
          golden[k][requests[id].set] := golden[k][requests[id].set] + 1;
          incoming.write := true;
          incoming.both := true;
          LoadBuffer(k, incoming.entry, id, incoming.version + 1, true);
        else
          AddAnswer(k, id, 1);
        end;
      else
        AddAnswer(k, id, 1);
        if incoming.decode = CORRECTED then
          incoming.write := true;
          LoadBuffer(k, incoming.entry, id, incoming.version, false);
        end;
      end;
    elsif incoming.kind = FAILOVER_READ then
      id := incoming.id;
      if mirror_out[k].valid then error "failover result and a send meet on the mirror link"; end;
      mirror_out[k].valid := true;
      mirror_out[k].failover := true;
      mirror_out[k].id := id;
      mirror_out[k].entry := incoming.entry;
      incoming.failover := false;
      if incoming.decode = UNCORRECTABLE then
        mirror_out[k].write := false;
        mirror_out[k].both := false;
        mirror_out[k].flits := 1;
      elsif requests[id].op = READ_SHARED then
        golden[1 - k][requests[id].set] := golden[1 - k][requests[id].set] + 1;
        mirror_out[k].write := true;
        mirror_out[k].both := true;
        mirror_out[k].version := incoming.version + 1;
        mirror_out[k].flits := 2;
      else
        mirror_out[k].write := true;
        mirror_out[k].both := false;
        mirror_out[k].version := incoming.version;
        mirror_out[k].flits := 1;
      end;
      incoming.write := mirror_out[k].write;
      incoming.both := mirror_out[k].both;
    end;

    pipe[k][4] := incoming;
    pipe[k][3] := pipe[k][2];
    pipe[k][2] := pipe[k][1];
    pipe[k][1] := command[k];
  end;

  -- failover results reach the primary bank through the link register
  for k: Bank do
    m := 1 - k;
    if old_link[m].valid & old_link[m].failover then
      id := old_link[m].id;
      if requests[id].bank != k then error "failover result reached the wrong bank"; end;
      if old_link[m].write then
        if FAILOVER_TO_PRIMARY then
          LoadBuffer(k, old_link[m].entry, id, old_link[m].version, old_link[m].both);
        else
          LoadBuffer(m, old_link[m].entry, id, old_link[m].version, old_link[m].both);
          LoadBuffer(k, old_link[m].entry, id, old_link[m].version, old_link[m].both);
        end;
      end;
      AddAnswer(k, id, old_link[m].flits);
      found := false;
      for v: VictimIndex do
        if !found & victims[k][v].state = RESERVED & victims[k][v].owner = id then
          found := true;
          if old_link[m].flits = 2 then
            victims[k][v].state := TAKEN;
          else
            undefine victims[k][v];
            victims[k][v].state := FREE;
          end;
        end;
      end;
      if !found & old_link[m].flits = 2 then
        if !TakeVictim(k, id, TAKEN) then error "failover replaced a line with no victim entry"; end;
      end;
    end;
  end;

  -- crossbar registers the results of last edge
  for k: Bank do
    result := old_result[k];
    if result.kind = LOOKUP_READ then
      slot := FindEntry(k, result.id, WAIT_RESULT);
      if result.failover then
        wot[k][slot].phase := FAILOVER_ISSUE;
        wot[k][slot].wait := 0;
      elsif result.write then
        wot[k][slot].phase := WRITE;
        wot[k][slot].both := result.both;
        wot[k][slot].primary_done := false;
        wot[k][slot].sent := false;
      else
        Retire(k, slot);
      end;
    elsif result.kind = FAILOVER_READ then
      slot := FindEntry(1 - k, result.id, WAIT_FAILOVER);
      if result.write then
        wot[1 - k][slot].phase := WRITE;
        wot[1 - k][slot].both := result.both;
        wot[1 - k][slot].primary_done := false;
        wot[1 - k][slot].sent := false;
      else
        Retire(1 - k, slot);
      end;
    end;
  end;
  -- issue, grant and send
  for k: Bank do
    command[k] := next_command[k];
    due[k][1] := due[k][2];
    ClearReservation(due[k][2]);
  end;
  for k: Bank do
    if next_command[k].kind = FAILOVER_READ then
      slot := FindEntry(1 - k, next_command[k].id, FAILOVER_ISSUE);
      wot[1 - k][slot].phase := WAIT_FAILOVER;
      undefine wot[1 - k][slot].wait;
    elsif next_command[k].kind = PRIMARY_WRITE then
      wot[k][next_command[k].entry].primary_done := true;
    elsif grant[k] then
      id := next_command[k].id;
      if wot[k][next_entry[k]].live then error "write-ordering table overflow"; end;
      wot[k][next_entry[k]].live := true;
      wot[k][next_entry[k]].id := id;
      wot[k][next_entry[k]].phase := WAIT_RESULT;
      requests[id].progress := GRANTED;
      reserved[k][grant_port[k]] := reserved[k][grant_port[k]] + Size(requests[id].op);
    end;
    send[k] := next_send[k];
    if next_send[k].valid then
      wot[k][next_send[k].entry].sent := true;
      due[1 - k][2] := next_send[k];
    end;
  end;

  -- entries retire when their last write has been issued
  for k: Bank do
    for i: Slot do
      if wot[k][i].live & wot[k][i].phase = WRITE & wot[k][i].primary_done &
         (wot[k][i].sent | !wot[k][i].both) then
        Retire(k, i);
      end;
    end;
  end;

  -- response ports, one flit a cycle, both flits of an eviction answer back to back
  for p: Port do
    if second[p] then
      second[p] := false;
      mesh[p] := mesh[p] + 1;
    end;
    if taking[p] then
      b := taken_bank[p];
      id := taken[p].id;
      CheckOrder(id);
      requests[id].progress := ANSWERED;
      took[b][p] := true;
      reserved[b][p] := reserved[b][p] - Size(requests[id].op);
      mesh[p] := mesh[p] + 1;
      if taken[p].flits = 2 then second[p] := true; end;
    end;
    if drain[p] & mesh[p] > 0 then
      mesh[p] := mesh[p] - 1;
    end;
  end;

  -- home agent's VICTIM_DONE frees the entries of answered evictions
  if release then
    for k: Bank do
      for v: VictimIndex do
        if victims[k][v].state = TAKEN & requests[victims[k][v].owner].progress = ANSWERED then
          undefine victims[k][v];
          victims[k][v].state := FREE;
        end;
      end;
    end;
  end;

  -- requests reach the input queues
  for p: Port do
    if arrive[p] then
      for r: RequestId do
        if arrive[p] & PortOf(r) = p & requests[r].progress = NOT_SENT then
          requests[r].progress := QUEUED;
          arrive[p] := false;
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
  for k: Bank do
    for s: SetIndex do
      golden[k][s] := 0;
      for c: Copy do
        word[k][s][c].version := 0;
        word[k][s][c].decode := CLEAN;
      end;
    end;
  end;
end;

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

-- each request picks a line and an opcode, and the lines of set 0 start with their
-- errors: primary of (0,0) clean, corrected or uncorrectable, mirror of (0,0) clean or
-- uncorrectable, primary of (1,0) clean or uncorrectable
ruleset t0: Target; t1: Target; t2: Target;
        o0: Opcode; o1: Opcode; o2: Opcode;
        primary_decode: Decode; mirror_bad: boolean; other_bad: boolean do
startstate "traffic and errors"
begin
  assume mirror_bad -> primary_decode = UNCORRECTABLE;
  Load(0, t0, o0);
  Load(1, t1, o1);
  Load(2, t2, o2);
  for k: Bank do
    for s: SetIndex do
      golden[k][s] := 0;
      for c: Copy do
        word[k][s][c].version := 0;
        word[k][s][c].decode := CLEAN;
      end;
    end;
    for i: Slot do
      undefine wot[k][i];
      wot[k][i].live := false;
      undefine buffer[k][i];
      buffer[k][i].for_primary := false;
      buffer[k][i].for_send := false;
    end;
    ClearCommand(command[k]);
    for n: Stage do
      ClearCommand(pipe[k][n]);
    end;
    for p: Port do
      reserved[k][p] := 0;
      took[k][p] := false;
      held[k][p] := 0;
      undefine slots[k][p];
    end;
    for v: VictimIndex do
      undefine victims[k][v];
      victims[k][v].state := FREE;
    end;
    ClearReservation(send[k]);
    ClearReservation(due[k][1]);
    ClearReservation(due[k][2]);
    ClearLink(link[k]);
    ClearLink(mirror_out[k]);
  end;
  word[0][0][PRIMARY].decode := primary_decode;
  if mirror_bad then word[0][0][MIRROR].decode := UNCORRECTABLE; end;
  if other_bad then word[1][0][PRIMARY].decode := UNCORRECTABLE; end;
  for p: Port do
    second[p] := false;
    mesh[p] := 0;
  end;
end;
end;

invariant "mirror never ahead of its primary"
  forall k: Bank do forall s: SetIndex do
    word[k][s][MIRROR].version <= word[k][s][PRIMARY].version
  end end;

invariant "answers within their reservations"
  forall k: Bank do forall p: Port do Occupied(k, p) <= reserved[k][p] | took[k][p] end end;

cover "failover result and a primary write of another entry in one bank"
  exists k: Bank do
    link[1 - k].valid & link[1 - k].failover & command[k].kind = PRIMARY_WRITE
  end;

cover "send held back by a failover read in flight"
  exists k: Bank do
    pipe[k][2].kind = FAILOVER_READ &
    (exists i: Slot do wot[k][i].live & wot[k][i].phase = WRITE & wot[k][i].both &
                       wot[k][i].primary_done & !wot[k][i].sent end)
  end;

cover "failover reservation holds the victim table while another set allocates"
  exists v: VictimIndex do
    victims[0][v].state = RESERVED &
    (exists r: RequestId do requests[r].progress = QUEUED & requests[r].bank = 0 &
                            requests[r].op = READ_SHARED end)
  end;

cover "port held back by its answer slots"
  exists k: Bank do exists p: Port do
    HasCandidate(k, p) & !Eligible(k, p) & WotFree(k) &
    !SetBusy(k, requests[Candidate(k, p)].set)
  end end;

cover "stale head skipped"
  exists k: Bank do exists p: Port do took[k][p] & held[k][p] > 1 end end;

cover "failover read waits behind a reserved mirror write"
  exists k: Bank do FailoverWaiting(1 - k) & due[k][1].valid end;
