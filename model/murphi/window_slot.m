-- Window slot protocol

-- Size at which requests collide
-- A part of three words in a window of two slots moves a slot's owner across
-- the symbol boundary, as a part that is not a multiple of 64 words does. The
-- carried part has four words, so that the kept word 1 and word 3 share a slot.
const
  LANES: 2;
  SLOTS: 2;
  PART: 3;
  CARRY_PART: 4;
  SYMBOLS: 3;
  DEPTH: 1;
  HALF: 1;

type
  lane_t: 0..LANES-1;
  slot_t: 0..SLOTS-1;
  symbol_t: 0..SYMBOLS-1;
  part_t: 1..CARRY_PART;
  word_t: 0..CARRY_PART;
  pointer_t: 0..CARRY_PART;
  grid_t: 0..CARRY_PART;
  count_t: 0..DEPTH;
  entry_t: 0..DEPTH-1;
  first_t: enum { FIRST_DATA, FIRST_EMPTY };
  verdict_t: enum { ACCEPT, OUT_OF_PART, OUTSIDE_WINDOW, SLOT_FULL };

  word_r: record
    symbol: symbol_t;
    word: word_t;
  end;

  slot_r: record
    valid: boolean;
    data: word_r;
  end;

  gather_r: record
    valid: boolean;
    keep: boolean;
    cut: boolean;
    lane: lane_t;
    symbol: symbol_t;
    word: word_t;
    expect: first_t;
    entry: slot_r;
  end;

  lane_r: record
    symbol: symbol_t;
    word: 0..CARRY_PART-1;
    credits: count_t;
    returning: count_t;
    fifo: array [entry_t] of word_r;
    fill: count_t;
  end;

var
  lane: array [lane_t] of lane_r;
  bank: array [lane_t] of array [slot_t] of slot_r;
  part: part_t;
  realign: boolean;
  carry: boolean;
  read_symbol: symbol_t;
  active: boolean;
  second: boolean;
  grid: grid_t;
  read_lane: lane_t;
  phase: 0..1;
  block_open: boolean;
  high: pointer_t;
  lane_high: array [lane_t] of pointer_t;
  lane_low: array [lane_t] of pointer_t;
  first_use: array [lane_t] of first_t;

  -- Carry line, one entry per block, and the read on its way to it
  line: array [lane_t] of slot_r;
  clearing: boolean;
  gather: gather_r;
  carried: array [lane_t] of first_t;

-- Count symbols ahead of the read-out
function Ahead(symbol: symbol_t): symbol_t;
begin
  return (symbol + SYMBOLS - read_symbol) % SYMBOLS;
end;

-- Count the part words that the first grid words have used
-- The write check uses these block bounds, while the ownership invariant
-- uses the exact reads.
function Used(words: 0..CARRY_PART+2): pointer_t;
begin
  if words > part then
    return part;
  end;
  return words;
end;

-- Find the next part word not yet read once
function FirstPointer(a: lane_t): pointer_t;
begin
  if !active then
    return part;
  end;
  if carry & a < read_lane then
    return Used(grid + 2);
  end;
  if carry & a = read_lane & phase = 1 then
    return Used(grid + 1);
  end;
  if carry then
    return Used(grid);
  end;
  if a < read_lane & grid < part then
    return grid + 1;
  end;
  if a < read_lane then
    return part;
  end;
  return grid;
end;

-- Find the next part word whose slot is not yet cleared
function ClearPointer(a: lane_t): pointer_t;
begin
  if !active then
    return part;
  end;
  if carry & a < read_lane then
    return Used(grid + 2);
  end;
  if carry then
    return Used(grid);
  end;
  if !realign & a < read_lane then
    return grid + 1;
  end;
  if !realign then
    return grid;
  end;
  if a < read_lane | (a = read_lane & phase = 1) then
    return grid;
  end;
  if grid = 0 then
    return 0;
  end;
  return grid - 1;
end;

-- Test whether a word the release discards uses a slot of a lane
-- Each lane's discards start at its own high bound.
function Discarded(a: lane_t; slot: slot_t; last: pointer_t): boolean;
begin
  for w: 0..CARRY_PART-1 do
    if w >= lane_high[a] & w < last & w % SLOTS = slot then
      return true;
    end;
  end;
  return false;
end;

-- Test whether an unread word of the current symbol uses a slot
function Covered(a: lane_t; slot: slot_t): boolean;
begin
  for w: 0..CARRY_PART-1 do
    if w < part & w >= ClearPointer(a) & w % SLOTS = slot then
      return true;
    end;
  end;
  return false;
end;

-- Test whether a word owns its slot now
function Owner(a: lane_t; data: word_r): boolean;
var
  ahead: symbol_t;
begin
  if data.word >= part then
    return false;
  end;
  ahead := Ahead(data.symbol);
  if ahead = 0 then
    return data.word >= ClearPointer(a) & data.word < ClearPointer(a) + SLOTS;
  end;
  if ahead = 1 then
    return data.word < SLOTS & !Covered(a, data.word % SLOTS);
  end;
  return false;
end;

-- Round the part up to whole windows
function Span(): pointer_t;
begin
  return ((part + SLOTS - 1) / SLOTS) * SLOTS;
end;

-- Decide a write at the bank from its lane's block bounds and the round's
function Verdict(a: lane_t; data: word_r): verdict_t;
var
  ahead: symbol_t;
  done: boolean;
  lane_done: boolean;
begin
  ahead := Ahead(data.symbol);
  done := high = part;
  lane_done := lane_high[a] = part;
  if data.word >= part then
    return OUT_OF_PART;
  end;
  if ahead = 0 & (lane_done | data.word < lane_low[a] | data.word >= lane_high[a] + SLOTS) then
    return OUTSIDE_WINDOW;
  end;
  if ahead = 1 & done & data.word >= SLOTS then
    return OUTSIDE_WINDOW;
  end;
  if ahead = 1 & !done & data.word + Span() >= high + SLOTS then
    return OUTSIDE_WINDOW;
  end;
  if ahead = SYMBOLS - 1 then
    return OUTSIDE_WINDOW;
  end;
  if bank[a][data.word % SLOTS].valid then
    return SLOT_FULL;
  end;
  return ACCEPT;
end;

-- Test whether a word lies in its window by the exact reads
-- A word of the current symbol is inside from the last read of its slot's
-- previous word up to its own first read.
function Inside(a: lane_t; data: word_r): boolean;
var
  ahead: symbol_t;
begin
  if data.word >= part then
    return false;
  end;
  ahead := Ahead(data.symbol);
  if ahead = 0 then
    return data.word >= FirstPointer(a) & data.word < ClearPointer(a) + SLOTS;
  end;
  if ahead = 1 then
    return data.word < SLOTS & !Covered(a, data.word % SLOTS);
  end;
  return false;
end;

-- Test whether a word must be accepted into an empty slot
-- The bounds move a block at a time, so a current word is judged only while
-- its lane's block is closed. The next symbol's words follow the round's high
-- bound, which is judged only between rounds.
function Owed(a: lane_t; data: word_r): boolean;
var
  ahead: symbol_t;
  used: pointer_t;
begin
  if data.word >= part then
    return false;
  end;
  ahead := Ahead(data.symbol);
  if ahead = 0 then
    return !(block_open & read_lane = a) & Inside(a, data);
  end;
  if ahead = 1 & active then
    if block_open | read_lane != 0 | phase != 0 then
      return false;
    end;
  end;
  if ahead = 1 then
    used := ClearPointer(a);
    if used = part then
      return data.word < SLOTS;
    end;
    return data.word + Span() < used + SLOTS;
  end;
  return false;
end;

-- Pop a landing FIFO head
procedure Pop(a: lane_t);
begin
  for e: entry_t do
    if e + 1 < lane[a].fill then
      lane[a].fifo[e] := lane[a].fifo[e + 1];
    end;
  end;
  lane[a].fill := lane[a].fill - 1;
  undefine lane[a].fifo[lane[a].fill];
end;

-- Send a word into the landing FIFO
procedure Send(a: lane_t; data: word_r);
begin
  lane[a].credits := lane[a].credits - 1;
  if lane[a].fill = DEPTH then
    error "landing FIFO received a word while full";
  end;
  lane[a].fifo[lane[a].fill] := data;
  lane[a].fill := lane[a].fill + 1;
end;

-- Test whether a lane sends
-- With the carry line only lane 0 sends, and lane 1's block reads empty slots
-- and keeps empty entries, which still moves the line between lane 0's uses.
function Sends(a: lane_t): boolean;
begin
  return !carry | a = 0;
end;

-- Test whether a sender may step past its word
function CanAdvance(a: lane_t): boolean;
begin
  return Sends(a) & (Ahead(lane[a].symbol) != 1 | lane[a].word < part - 1);
end;

-- Step a sender past one word
procedure Advance(a: lane_t);
begin
  if lane[a].word = part - 1 then
    lane[a].word := 0;
    lane[a].symbol := (lane[a].symbol + 1) % SYMBOLS;
  else
    lane[a].word := lane[a].word + 1;
  end;
end;

-- Read one slot for the output stream
procedure ReadSlot(a: lane_t; word: word_t; last: boolean);
var
  slot: slot_t;
begin
  slot := word % SLOTS;
  if bank[a][slot].valid then
    if bank[a][slot].data.symbol != read_symbol | bank[a][slot].data.word != word then
      error "read-out sent another word's data";
    end;
    if last & realign & !isundefined(first_use[a]) then
      if first_use[a] = FIRST_EMPTY then
        error "word arrived between its two reads";
      end;
    end;
  else
    if last & realign & !isundefined(first_use[a]) then
      if first_use[a] = FIRST_DATA then
        error "word lost between its two reads";
      end;
    end;
  end;
  if !last then
    if bank[a][slot].valid then
      first_use[a] := FIRST_DATA;
    else
      first_use[a] := FIRST_EMPTY;
    end;
  else
    undefine first_use[a];
    bank[a][slot].valid := false;
    undefine bank[a][slot].data;
  end;
end;

-- Read an even grid word of a carried part
-- The upper word is read again by the odd grid word, and the lower word
-- comes from the line.
procedure ReadEven(a: lane_t);
begin
  if grid < part then
    ReadSlot(a, grid, false);
  end;
  if grid > 0 & grid - 1 < part then
    gather.valid := true;
    gather.keep := false;
    gather.cut := false;
    gather.lane := a;
    gather.symbol := read_symbol;
    gather.word := grid - 1;
    gather.expect := carried[a];
    undefine gather.entry;
    undefine carried[a];
  end;
end;

-- Read an odd grid word of a carried part
-- Both reads are the last of their words, and the upper word goes to the line.
procedure ReadOdd(a: lane_t);
var
  slot: slot_t;
  entry: slot_r;
begin
  if grid < part then
    ReadSlot(a, grid, true);
  end;
  entry.valid := false;
  undefine entry.data;
  if grid + 1 < part then
    slot := (grid + 1) % SLOTS;
    entry := bank[a][slot];
    if entry.valid then
      if entry.data.symbol != read_symbol | entry.data.word != grid + 1 then
        error "read-out sent another word's data";
      end;
      carried[a] := FIRST_DATA;
    else
      carried[a] := FIRST_EMPTY;
    end;
    bank[a][slot].valid := false;
    undefine bank[a][slot].data;
  end;
  gather.valid := true;
  gather.keep := true;
  gather.cut := false;
  undefine gather.lane;
  undefine gather.symbol;
  undefine gather.word;
  undefine gather.expect;
  gather.entry := entry;
end;

-- Find the lower word of an even grid word
function Lower(a: lane_t; word: word_t): slot_r;
begin
  return line[LANES - 1];
end;

-- Empty the carry line
procedure EmptyLine();
begin
  for e: lane_t do
    line[e].valid := false;
    undefine line[e].data;
  end;
end;

-- Move the read-out to the next read of a carried part
procedure NextCarry();
begin
  if phase = 0 then
    phase := 1;
    return;
  end;
  phase := 0;
  block_open := false;
  lane_high[read_lane] := Used(grid + 2);
  if read_lane < LANES - 1 then
    read_lane := read_lane + 1;
    return;
  end;
  read_lane := 0;
  high := Used(grid + 2);
  if grid + 1 >= part then
    active := false;
    undefine grid;
    undefine read_lane;
    undefine phase;
  else
    grid := grid + 2;
  end;
end;

-- Move the read-out to the next read
procedure NextRead();
begin
  if carry then
    NextCarry();
    return;
  end;
  if realign & phase = 0 then
    phase := 1;
    return;
  end;
  phase := 0;
  block_open := false;
  lane_high[read_lane] := Used(grid + 1 - (realign ? 1 : 0));
  if read_lane < LANES - 1 then
    read_lane := read_lane + 1;
    return;
  end;
  read_lane := 0;
  high := Used(grid + 1 - (realign ? 1 : 0));
  if (realign & grid = part) | (!realign & grid = part - 1) then
    active := false;
    undefine grid;
    undefine read_lane;
    undefine phase;
  else
    grid := grid + 1;
  end;
end;

-- Set every variable to its reset value
procedure Reset(realigned: boolean; carried_part: boolean);
begin
  realign := realigned;
  carry := carried_part;
  part := carried_part ? CARRY_PART : PART;
  read_symbol := SYMBOLS - 1;
  active := false;
  second := false;
  undefine grid;
  undefine read_lane;
  undefine phase;
  block_open := false;
  high := part;
  for a: lane_t do
    lane_high[a] := part;
    lane_low[a] := part;
  end;
  for a: lane_t do
    lane[a].symbol := 0;
    lane[a].word := 0;
    if !Sends(a) then
      undefine lane[a].symbol;
      undefine lane[a].word;
    end;
    lane[a].credits := DEPTH;
    lane[a].returning := 0;
    lane[a].fill := 0;
    undefine lane[a].fifo;
    undefine first_use[a];
    undefine carried[a];
    for k: slot_t do
      bank[a][k].valid := false;
      undefine bank[a][k].data;
    end;
  end;
  EmptyLine();
  clearing := false;
  undefine gather;
  gather.valid := false;
end;

startstate "aligned part"
begin
  Reset(false, false);
end;

startstate "realigned part read twice"
begin
  Reset(true, false);
end;

startstate "realigned part with the carry line"
begin
  Reset(true, true);
end;

ruleset a: lane_t do

  -- Send the next word of the lane's stream
  rule "send word"
    lane[a].credits > 0 & CanAdvance(a)
  ==>
  var
    data: word_r;
  begin
    data.symbol := lane[a].symbol;
    data.word := lane[a].word;
    Send(a, data);
    Advance(a);
  end;

  -- Lose the next word before it is sent
  rule "skip word"
    CanAdvance(a)
  ==>
  begin
    Advance(a);
  end;

  -- Send a word beyond the end of the part
  rule "send word beyond the part"
    Sends(a) & lane[a].credits > 0 & lane[a].word = part - 1
  ==>
  var
    data: word_r;
  begin
    data.symbol := lane[a].symbol;
    data.word := part;
    Send(a, data);
  end;

  -- Give up a symbol the read-out has passed
  rule "abandon late symbol"
    Sends(a) & Ahead(lane[a].symbol) = SYMBOLS - 1
  ==>
  begin
    lane[a].symbol := read_symbol;
    lane[a].word := 0;
  end;

  -- Grant the FIFO head at the bank
  rule "grant write"
    lane[a].fill > 0
  ==>
  var
    data: word_r;
    verdict: verdict_t;
  begin
    data := lane[a].fifo[0];
    verdict := Verdict(a, data);
    if verdict = ACCEPT & !Inside(a, data) then
      error "word accepted outside its window";
    end;
    if verdict = OUTSIDE_WINDOW & Owed(a, data) then
      error "word refused inside its window";
    end;
    if verdict = SLOT_FULL then
      error "word refused inside its window because its slot is still full";
    end;
    if verdict = ACCEPT then
      bank[a][data.word % SLOTS].valid := true;
      bank[a][data.word % SLOTS].data := data;
    end;
    Pop(a);
    lane[a].returning := lane[a].returning + 1;
  end;

  -- Return a credit to the lane
  rule "return credit"
    lane[a].returning > 0
  ==>
  begin
    lane[a].returning := lane[a].returning - 1;
    if lane[a].credits = DEPTH then
      error "lane received a credit it did not spend";
    end;
    lane[a].credits := lane[a].credits + 1;
  end;

end;

-- Start a lane's block, moving its low bound past the words it reads first
rule "start block"
  active & !block_open & (carry | second | grid < HALF)
==>
begin
  block_open := true;
  if carry then
    lane_low[read_lane] := Used(grid + 2);
  else
    lane_low[read_lane] := Used(grid + 1);
  end;
end;

-- Read the next slot of the schedule
rule "read"
  active & block_open & !gather.valid & (carry | second | grid < HALF)
==>
begin
  if carry & phase = 0 then
    ReadEven(read_lane);
  elsif carry then
    ReadOdd(read_lane);
  elsif realign then
    if phase = 0 & grid > 0 then
      ReadSlot(read_lane, grid - 1, true);
    end;
    if phase = 1 & grid < part then
      ReadSlot(read_lane, grid, false);
    end;
  else
    ReadSlot(read_lane, grid, true);
  end;
  NextRead();
end;

-- Take a read's lower word from the line, or keep its upper word there
-- A read issued before a release still gathers after it, so the line is
-- emptied only once that read is done, and before the new period keeps a word.
rule "gather"
  gather.valid & (!clearing | gather.cut)
==>
var
  entry: slot_r;
begin
  if gather.keep then
    for e: lane_t do
      if e < LANES - 1 then
        line[LANES - 1 - e] := line[LANES - 2 - e];
      end;
    end;
    line[0] := gather.entry;
  else
    entry := Lower(gather.lane, gather.word);
    if entry.valid then
      if entry.data.symbol != gather.symbol | entry.data.word != gather.word then
        error "even grid word sent another word as its lower word";
      end;
      if gather.expect = FIRST_EMPTY then
        error "even grid word sent a lower word that its bank read did not find";
      end;
    elsif gather.expect = FIRST_DATA then
      error "even grid word lost its lower word";
    end;
  end;
  undefine gather;
  gather.valid := false;
end;

-- Empty the line after a release
rule "empty line"
  clearing & !(gather.valid & gather.cut)
==>
begin
  EmptyLine();
  clearing := false;
end;

-- Release the next symbol, cutting the current one short if it is unfinished
rule "strobe"
  forall a: lane_t do
    !Sends(a) |
    Ahead(lane[a].symbol) != SYMBOLS - 1 &
    forall e: entry_t do
      e >= lane[a].fill | Ahead(lane[a].fifo[e].symbol) != SYMBOLS - 1
    end
  end
==>
begin
  for a: lane_t do
    for k: slot_t do
      if Discarded(a, k, part) then
        if bank[a][k].valid & bank[a][k].data.symbol != read_symbol then
          error "early strobe cleared a word of the next symbol";
        end;
        bank[a][k].valid := false;
        undefine bank[a][k].data;
      end;
    end;
    undefine first_use[a];
    undefine carried[a];
  end;
  if gather.valid then
    gather.cut := true;
  end;
  if carry then
    clearing := true;
  end;
  read_symbol := (read_symbol + 1) % SYMBOLS;
  active := true;
  second := false;
  grid := 0;
  read_lane := 0;
  phase := 0;
  block_open := false;
  high := 0;
  for a: lane_t do
    lane_high[a] := 0;
    lane_low[a] := 0;
  end;
end;

-- Release the second half of the symbol, cutting the first half short if it is unfinished
-- Each lane discards the words of the first half that its block has not used, from its own high bound, and every
-- block then moves its own bounds in the first round of the second half.
rule "half strobe"
  active & !carry & !second &
  forall a: lane_t do
    !Sends(a) |
    Ahead(lane[a].symbol) != SYMBOLS - 1 &
    forall e: entry_t do
      e >= lane[a].fill | Ahead(lane[a].fifo[e].symbol) != SYMBOLS - 1
    end
  end
==>
begin
  for a: lane_t do
    for k: slot_t do
      if Discarded(a, k, Used(HALF - (realign ? 1 : 0))) then
        if bank[a][k].valid & bank[a][k].data.symbol = read_symbol
           & bank[a][k].data.word >= Used(HALF - (realign ? 1 : 0)) then
          error "half strobe cleared a word that the second half reads";
        end;
        if bank[a][k].valid & bank[a][k].data.symbol != read_symbol then
          error "half strobe cleared a word of the next symbol";
        end;
        bank[a][k].valid := false;
        undefine bank[a][k].data;
      end;
    end;
    if !(grid = HALF | (grid + 1 = HALF & a < read_lane)) then
      undefine first_use[a];
    end;
  end;
  second := true;
  grid := HALF;
  read_lane := 0;
  phase := 0;
  block_open := false;
  high := Used(HALF - (realign ? 1 : 0));
  for a: lane_t do
    lane_high[a] := Used(HALF - (realign ? 1 : 0));
    lane_low[a] := Used(HALF);
  end;
end;

-- Keep every stored word in the slot it owns
invariant "slot holds its owner"
  forall a: lane_t do
    forall k: slot_t do
      bank[a][k].valid ->
        (bank[a][k].data.word % SLOTS = k & Owner(a, bank[a][k].data))
    end
  end;

-- Keep credits, FIFO entries and returns equal to the FIFO depth
invariant "credits conserved"
  forall a: lane_t do
    lane[a].credits + lane[a].fill + lane[a].returning = DEPTH
  end;

-- Let every lane reach a state in which it can send
liveness "lane can send"
  forall a: lane_t do
    lane[a].credits > 0
  end;
