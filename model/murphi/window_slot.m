-- Window slot protocol

-- Size at which requests collide
-- A part of three words in a window of two slots moves a slot's owner across
-- the symbol boundary, as a part that is not a multiple of 64 words does.
const
  LANES: 2;
  SLOTS: 2;
  PART: 3;
  SYMBOLS: 3;
  DEPTH: 1;
  HALF: 1;

type
  lane_t: 0..LANES-1;
  slot_t: 0..SLOTS-1;
  symbol_t: 0..SYMBOLS-1;
  word_t: 0..PART;
  pointer_t: 0..PART;
  grid_t: 0..PART;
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

  lane_r: record
    symbol: symbol_t;
    word: 0..PART-1;
    credits: count_t;
    returning: count_t;
    fifo: array [entry_t] of word_r;
    fill: count_t;
  end;

var
  lane: array [lane_t] of lane_r;
  bank: array [lane_t] of array [slot_t] of slot_r;
  realign: boolean;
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

-- Count symbols ahead of the read-out
function Ahead(symbol: symbol_t): symbol_t;
begin
  return (symbol + SYMBOLS - read_symbol) % SYMBOLS;
end;

-- Find the next part word not yet read once
function FirstPointer(a: lane_t): pointer_t;
begin
  if !active then
    return PART;
  end;
  if a < read_lane & grid < PART then
    return grid + 1;
  end;
  if a < read_lane then
    return PART;
  end;
  return grid;
end;

-- Find the next part word whose slot is not yet cleared
function ClearPointer(a: lane_t): pointer_t;
begin
  if !active then
    return PART;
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
function Discarded(a: lane_t; slot: slot_t; last: 0..PART): boolean;
begin
  for w: 0..PART-1 do
    if w >= lane_high[a] & w < last & w % SLOTS = slot then
      return true;
    end;
  end;
  return false;
end;

-- Test whether an unread word of the current symbol uses a slot
function Covered(a: lane_t; slot: slot_t): boolean;
begin
  for w: 0..PART-1 do
    if w >= ClearPointer(a) & w % SLOTS = slot then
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
  if data.word >= PART then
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

-- Count the part words that the first grid words have used
-- The write check uses these block bounds, while the ownership invariant
-- uses the exact reads.
function Used(words: 0..PART+1): pointer_t;
begin
  if words > PART then
    return PART;
  end;
  return words;
end;

-- Round the part up to whole windows
function Span(): pointer_t;
begin
  return ((PART + SLOTS - 1) / SLOTS) * SLOTS;
end;

-- Decide a write at the bank from its lane's block bounds and the round's
function Verdict(a: lane_t; data: word_r): verdict_t;
var
  ahead: symbol_t;
  done: boolean;
  lane_done: boolean;
begin
  ahead := Ahead(data.symbol);
  done := high = PART;
  lane_done := lane_high[a] = PART;
  if data.word >= PART then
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

-- Test whether a sender may step past its word
function CanAdvance(a: lane_t): boolean;
begin
  return Ahead(lane[a].symbol) != 1 | lane[a].word < PART - 1;
end;

-- Step a sender past one word
procedure Advance(a: lane_t);
begin
  if lane[a].word = PART - 1 then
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

-- Move the read-out to the next read
procedure NextRead();
begin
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
  if (realign & grid = PART) | (!realign & grid = PART - 1) then
    active := false;
    undefine grid;
    undefine read_lane;
    undefine phase;
  else
    grid := grid + 1;
  end;
end;

startstate "aligned part"
begin
  realign := false;
  read_symbol := SYMBOLS - 1;
  active := false;
  second := false;
  undefine grid;
  undefine read_lane;
  undefine phase;
  block_open := false;
  high := PART;
  for a: lane_t do
    lane_high[a] := PART;
    lane_low[a] := PART;
  end;
  for a: lane_t do
    lane[a].symbol := 0;
    lane[a].word := 0;
    lane[a].credits := DEPTH;
    lane[a].returning := 0;
    lane[a].fill := 0;
    undefine lane[a].fifo;
    undefine first_use[a];
    for k: slot_t do
      bank[a][k].valid := false;
      undefine bank[a][k].data;
    end;
  end;
end;

startstate "realigned part"
begin
  realign := true;
  read_symbol := SYMBOLS - 1;
  active := false;
  second := false;
  undefine grid;
  undefine read_lane;
  undefine phase;
  block_open := false;
  high := PART;
  for a: lane_t do
    lane_high[a] := PART;
    lane_low[a] := PART;
  end;
  for a: lane_t do
    lane[a].symbol := 0;
    lane[a].word := 0;
    lane[a].credits := DEPTH;
    lane[a].returning := 0;
    lane[a].fill := 0;
    undefine lane[a].fifo;
    undefine first_use[a];
    for k: slot_t do
      bank[a][k].valid := false;
      undefine bank[a][k].data;
    end;
  end;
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
    lane[a].credits > 0 & lane[a].word = PART - 1
  ==>
  var
    data: word_r;
  begin
    data.symbol := lane[a].symbol;
    data.word := PART;
    Send(a, data);
  end;

  -- Give up a symbol the read-out has passed
  rule "abandon late symbol"
    Ahead(lane[a].symbol) = SYMBOLS - 1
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
  begin
    data := lane[a].fifo[0];
    if Verdict(a, data) = ACCEPT then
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
  active & !block_open & (second | grid < HALF)
==>
begin
  block_open := true;
  lane_low[read_lane] := Used(grid + 1);
end;

-- Read the next slot of the schedule
rule "read"
  active & block_open & (second | grid < HALF)
==>
begin
  if realign then
    if phase = 0 & grid > 0 then
      ReadSlot(read_lane, grid - 1, true);
    end;
    if phase = 1 & grid < PART then
      ReadSlot(read_lane, grid, false);
    end;
  else
    ReadSlot(read_lane, grid, true);
  end;
  NextRead();
end;

-- Release the next symbol, cutting the current one short if it is unfinished
rule "strobe"
  forall a: lane_t do
    Ahead(lane[a].symbol) != SYMBOLS - 1 &
    forall e: entry_t do
      e >= lane[a].fill | Ahead(lane[a].fifo[e].symbol) != SYMBOLS - 1
    end
  end
==>
begin
  for a: lane_t do
    for k: slot_t do
      if Discarded(a, k, PART) then
        if bank[a][k].valid & bank[a][k].data.symbol != read_symbol then
          error "early strobe cleared a word of the next symbol";
        end;
        bank[a][k].valid := false;
        undefine bank[a][k].data;
      end;
    end;
    undefine first_use[a];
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
  active & !second &
  forall a: lane_t do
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
