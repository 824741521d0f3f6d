const
  SLOTS: 2;
  DEPTH: 3;                 -- merge-queue entries
  MAX_INPUT: 2;             -- increment of one input entry
  ENTRY_MAX: 3;             -- largest increment an entry holds
  WORD_MOD: 4;              -- counts wrap, as the 32-bit counts do
  WAIT_LIMIT: 6;            -- Rev B wait count at which the drain is decided
  BOUND_A: 8;               -- cycles from drain request to drained word
  BOUND_B: 15;

  -- DESIGN RULES
  ISSUING_ENTRY_TAKES_NO_INPUT: true;
  FORWARD_WRITE: true;      -- add takes the word in the write stage
  FORWARD_WRITTEN: true;    -- add takes the word written a cycle ago
  READ_BYPASS: true;        -- a read of the slot being written takes the new word
  SLOT_FENCE: true;         -- a drain waits for every operation on its slot
  REV_B_LIMIT: true;        -- a Rev B drain is decided once it has waited

type
  Slot: 0..SLOTS-1;
  Word: 0..WORD_MOD-1;
  Input: 0..MAX_INPUT;
  Increment: 1..ENTRY_MAX;
  QueueIndex: 0..DEPTH-1;
  Revision: enum { REV_A, REV_B };

  Entry: record
    slot: Slot;
    increment: Increment;
  end;

  Operation: record
    valid: boolean;
    drain: boolean;
    slot: Slot;
    increment: Increment;
    word: Word;
    expected: Word;         -- value after every older operation on the slot
  end;

  WriteStage: record
    valid: boolean;
    slot: Slot;
    word: Word;
  end;

var
  revision: Revision;

  -- MERGE QUEUE
  queue: array[QueueIndex] of Entry;
  queueCount: 0..DEPTH;

  -- PIPELINE AND BANK
  readStage: Operation;     -- read issued, cycle 9
  dataStage: Operation;     -- read data registered, cycle 10
  writeStage: WriteStage;   -- write data registered, cycle 11
  written: WriteStage;      -- word written in the last cycle, cycle 12
  bank: array[Slot] of Word;

  -- DRAIN
  drainPending: boolean;
  drainIssued: boolean;
  drainSlot: Slot;
  drainWait: 0..WAIT_LIMIT;
  drainDecided: boolean;    -- Rev B decision register, the grant follows it

  -- CHECKER STATE
  position: array[Slot] of Word;
  latest: array[Slot] of Word;
  closedTotal: Word;
  drainAge: 0..BOUND_B;

-- HELPERS

function FenceClear(k: Slot): boolean;
begin
  if !SLOT_FENCE then
    return true;
  end;
  for i: QueueIndex do
    if i < queueCount & queue[i].slot = k then
      return false;
    end;
  end;
  if readStage.valid & readStage.slot = k then
    return false;
  end;
  if dataStage.valid & dataStage.slot = k then
    return false;
  end;
  return !(writeStage.valid & writeStage.slot = k);
end;

function InputFor(k: Slot; in0: Input; in1: Input): Input;
begin
  if k = 0 then
    return in0;
  end;
  return in1;
end;

procedure ClearOperation(var op: Operation);
begin
  op.valid := false;
  undefine op.drain;
  undefine op.slot;
  undefine op.increment;
  undefine op.word;
  undefine op.expected;
end;

procedure ClearWrite(var stage: WriteStage);
begin
  stage.valid := false;
  undefine stage.slot;
  undefine stage.word;
end;

procedure PopHead();
begin
  for i: 0..DEPTH-2 do
    if i + 1 < queueCount then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[queueCount - 1];
  queueCount := queueCount - 1;
end;

-- Coalesce into the newest entry of the slot, or take a tail entry. The
-- issuing head has already left the queue here, so it takes no input.
procedure Insert(k: Slot; amount: Input);
var
  target: 0..DEPTH;
begin
  target := DEPTH;
  for i: QueueIndex do
    if i < queueCount & queue[i].slot = k then
      target := i;
    end;
  end;
  if target < DEPTH & queue[target].increment + amount <= ENTRY_MAX then
    queue[target].increment := queue[target].increment + amount;
  else
    if queueCount = DEPTH then
      error "merge queue overflow";
    end;
    queue[queueCount].slot := k;
    queue[queueCount].increment := amount;
    queueCount := queueCount + 1;
  end;
end;

-- CLOCK CYCLE

-- The front end offers at most one entry a slot a cycle, and only while
-- the queue has room for all of them (inc_ready). No input reaches a slot
-- from its drain request until its drained word has left. The arbiter is
-- shared by the slice's four banks, so a head in another bank also makes a
-- Rev B drain wait.
ruleset in0: Input; in1: Input; request: 0..SLOTS; otherWants: boolean do
  rule "clock cycle"
    ((in0 = 0 & in1 = 0) | DEPTH - queueCount >= SLOTS)
    & (in0 = 0 | !drainPending | drainSlot != 0)
    & (in1 = 0 | !drainPending | drainSlot != 1)
    & (request = SLOTS | !drainPending)
  ==>
  var
    headWants: boolean;
    drainReady: boolean;
    drainWins: boolean;
    decide: boolean;
    headIssues: boolean;
    issue: Operation;
    nextWrite: WriteStage;
    operand: Word;
    leaving: Entry;
    amount: Input;
    finished: boolean;
  begin
    -- READ PORT ARBITRATION
    headWants := queueCount > 0;
    drainReady := drainPending & !drainIssued & FenceClear(drainSlot);
    -- Rev B decides in the first ready cycle with no head waiting in any bank, or once the
    -- wait count reaches its limit, and grants in the next cycle. Heads issue in the decision
    -- cycle itself.
    if revision = REV_A then
      drainWins := drainReady;
      decide := false;
    else
      drainWins := drainDecided;
      decide := drainReady & !drainDecided
                & (!(headWants | otherWants) | (REV_B_LIMIT & drainWait = WAIT_LIMIT));
    end;
    headIssues := headWants & !drainWins;

    -- READ ISSUE
    ClearOperation(issue);
    if drainWins then
      issue.valid := true;
      issue.drain := true;
      issue.slot := drainSlot;
    elsif headIssues then
      leaving := queue[0];
      issue.valid := true;
      issue.drain := false;
      issue.slot := leaving.slot;
      issue.increment := leaving.increment;
    end;
    if issue.valid then
      if READ_BYPASS & writeStage.valid & writeStage.slot = issue.slot then
        issue.word := writeStage.word;
      else
        issue.word := bank[issue.slot];
      end;
      issue.expected := latest[issue.slot];
      if issue.drain then
        latest[issue.slot] := 0;
      else
        latest[issue.slot] := (latest[issue.slot] + issue.increment) % WORD_MOD;
      end;
    end;

    -- ADD AND FORWARDING
    finished := false;
    ClearWrite(nextWrite);
    if dataStage.valid then
      if FORWARD_WRITE & writeStage.valid & writeStage.slot = dataStage.slot then
        operand := writeStage.word;
      elsif FORWARD_WRITTEN & written.valid & written.slot = dataStage.slot then
        operand := written.word;
      else
        operand := dataStage.word;
      end;
      if operand != dataStage.expected then
        error "add stage took a stale word";
      end;
      nextWrite.valid := true;
      nextWrite.slot := dataStage.slot;
      if dataStage.drain then
        if operand != closedTotal then
          error "drained word differs from the increments before the close";
        end;
        nextWrite.word := 0;
        finished := true;
      else
        nextWrite.word := (operand + dataStage.increment) % WORD_MOD;
      end;
    end;

    -- BANK WRITE
    if writeStage.valid then
      bank[writeStage.slot] := writeStage.word;
      written := writeStage;
    else
      ClearWrite(written);
    end;

    -- STAGE REGISTERS
    writeStage := nextWrite;
    dataStage := readStage;
    readStage := issue;

    -- MERGE QUEUE
    if headIssues then
      PopHead();
    end;
    for k: Slot do
      amount := InputFor(k, in0, in1);
      if amount > 0 then
        position[k] := (position[k] + amount) % WORD_MOD;
        if !ISSUING_ENTRY_TAKES_NO_INPUT & headIssues & leaving.slot = k
           & leaving.increment + amount <= ENTRY_MAX
           & forall i: QueueIndex do i >= queueCount | queue[i].slot != k end then
          -- the add lands in the entry that has just left
        else
          Insert(k, amount);
        end;
      end;
    end;

    -- DRAIN CONTROL
    if drainWins then
      drainIssued := true;
      drainDecided := false;
    elsif decide then
      drainDecided := true;
      drainWait := 0;
    elsif drainReady & revision = REV_B & drainWait < WAIT_LIMIT then
      drainWait := drainWait + 1;
    end;
    if finished then
      drainPending := false;
      drainIssued := false;
      undefine drainSlot;
      drainWait := 0;
      undefine closedTotal;
      drainAge := 0;
    elsif drainPending then
      drainAge := drainAge + 1;
      if (revision = REV_A & drainAge = BOUND_A) | drainAge = BOUND_B then
        error "drain not finished within its bound";
      end;
    end;
    if request < SLOTS then
      drainPending := true;
      drainIssued := false;
      drainSlot := request;
      drainWait := 0;
      closedTotal := position[request];
      position[request] := 0;
      drainAge := 0;
    end;
  end;
end;

-- RESET STATE, AFTER THE ACCUMULATOR CLEAR

ruleset r: Revision do
  startstate "after reset"
  begin
    revision := r;
    undefine queue;
    queueCount := 0;
    ClearOperation(readStage);
    ClearOperation(dataStage);
    ClearWrite(writeStage);
    ClearWrite(written);
    for k: Slot do
      bank[k] := 0;
      position[k] := 0;
      latest[k] := 0;
    end;
    drainPending := false;
    drainIssued := false;
    undefine drainSlot;
    drainWait := 0;
    drainDecided := false;
    undefine closedTotal;
    drainAge := 0;
  end;
end;

-- PROPERTIES

liveness "the bank can always empty its queue and finish its drain"
  queueCount = 0 & !readStage.valid & !dataStage.valid & !writeStage.valid
  & !drainPending;
