-- ============================================================================
-- append_pipeline.m : tile_append pipeline A0 to A3, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  TILES        : 2;    -- tiles of the parity
  BLOCKS       : 3;    -- blocks of the parity
  ENTRIES      : 2;    -- entries per block
  QUEUE_DEPTH  : 4;
  APPENDS      : 7;    -- appends offered per frame
  BYPASS_DEPTH : 3;    -- words bypassed into A2: A3, then the last writes

type
  tile_t    : 0..TILES-1;
  block_t   : 0..BLOCKS-1;
  count_t   : 0..BLOCKS;
  fill_t    : 0..ENTRIES;
  slot_t    : 0..ENTRIES-1;
  seq_t     : 0..APPENDS-1;
  sent_t    : 0..APPENDS;
  backdrop_t: 0..APPENDS;
  delta_t   : 0..1;

  word_t : record
    head     : block_t;
    tail     : block_t;
    fill     : fill_t;
    backdrop : backdrop_t;
  end;

  append_t : record
    tile  : tile_t;
    delta : delta_t;
    seq   : seq_t;
  end;

  stage_t : record
    valid  : boolean;
    job    : append_t;
    word   : word_t;       -- A2: word read from the table, A3: word to write
    store  : boolean;      -- A3: entry is written (not dropped)
    block  : block_t;
    slot   : slot_t;
    link   : boolean;      -- A3: link write {old tail -> new block}
    origin : block_t;
  end;

  written_t : record
    valid : boolean;
    tile  : tile_t;
    word  : word_t;
  end;

  entry_t : record
    tile : tile_t;
    seq  : seq_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  table       : array[tile_t] of word_t;
  read_data   : word_t;                      -- port A output, holds the last read
  queue       : array[0..QUEUE_DEPTH-1] of append_t;
  queue_count : 0..QUEUE_DEPTH;
  space       : boolean;                     -- registered: at least 2 free
  stage1      : stage_t;
  stage2      : stage_t;
  stage3      : stage_t;
  history     : array[1..BYPASS_DEPTH-1] of written_t;
  allocated   : count_t;
  overflow    : boolean;
  link_table  : array[block_t] of block_t;
  link_valid  : array[block_t] of boolean;
  store       : array[block_t] of array[slot_t] of entry_t;
  store_valid : array[block_t] of array[slot_t] of boolean;

  -- reference
  sent        : sent_t;
  tile_sent   : array[tile_t] of sent_t;
  tile_delta  : array[tile_t] of backdrop_t;
  dropped     : array[tile_t] of sent_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------
procedure ClearStage(var s : stage_t);
begin
  s.valid := false;
  undefine s.job;
  undefine s.word;
  undefine s.store;
  undefine s.block;
  undefine s.slot;
  undefine s.link;
  undefine s.origin;
end;

procedure ResetFrame();
begin
  for t : tile_t do
    table[t].head := 0;
    table[t].tail := 0;
    table[t].fill := 0;
    table[t].backdrop := 0;
    tile_sent[t] := 0;
    tile_delta[t] := 0;
    dropped[t] := 0;
  end;
  undefine read_data;
  undefine queue;
  queue_count := 0;
  space := true;
  ClearStage(stage1);
  ClearStage(stage2);
  ClearStage(stage3);
  for i : 1..BYPASS_DEPTH-1 do
    history[i].valid := false;
    undefine history[i].tile;
    undefine history[i].word;
  end;
  allocated := 0;
  overflow := false;
  undefine link_table;
  for b : block_t do
    link_valid[b] := false;
    for s : slot_t do
      store_valid[b][s] := false;
    end;
  end;
  undefine store;
  sent := 0;
end;

function PipelineIdle() : boolean;
begin
  return queue_count = 0 & !stage1.valid & !stage2.valid & !stage3.valid;
end;

-- Word for A2 after the bypass: A3 first, then the newer writes
function Bypassed(tile : tile_t; read : word_t) : word_t;
begin
  if stage3.valid & stage3.job.tile = tile then
    return stage3.word;
  end;
  for i : 1..BYPASS_DEPTH-1 do
    if history[i].valid & history[i].tile = tile then
      return history[i].word;
    end;
  end;
  return read;
end;

-- A2 modify: allocation, slot, link, backdrop
procedure Modify(source : stage_t; var result : stage_t; var next_allocated : count_t);
var
  word : word_t;
begin
  word := Bypassed(source.job.tile, source.word);
  result.valid := true;
  result.job := source.job;
  result.link := false;
  undefine result.origin;
  if word.fill = 0 | word.fill = ENTRIES then
    if next_allocated < BLOCKS then
      result.store := true;
      result.block := next_allocated;
      result.slot := 0;
      if word.fill = ENTRIES then
        result.link := true;
        result.origin := word.tail;
      else
        word.head := next_allocated;
      end;
      word.tail := next_allocated;
      word.fill := 1;
      next_allocated := next_allocated + 1;
    else
      result.store := false;
      undefine result.block;
      undefine result.slot;
    end;
  else
    result.store := true;
    result.block := word.tail;
    result.slot := word.fill;
    word.fill := word.fill + 1;
  end;
  assert word.backdrop + source.job.delta <= APPENDS "backdrop range";
  word.backdrop := word.backdrop + source.job.delta;
  result.word := word;
end;

-- Walk one list as the reader does and compare with the reference
function ListExact(t : tile_t) : boolean;
var
  block      : block_t;
  expected   : sent_t;
  count      : sent_t;
  last_seq   : sent_t;
  first      : boolean;
begin
  expected := tile_sent[t] - dropped[t];
  if table[t].fill = 0 then
    return expected = 0;
  end;
  block := table[t].head;
  count := 0;
  first := true;
  last_seq := 0;
  for hop : 0..BLOCKS-1 do
    for s : slot_t do
      if block != table[t].tail | s < table[t].fill then
        if !store_valid[block][s] then return false; end;
        if store[block][s].tile != t then return false; end;
        if !first & store[block][s].seq <= last_seq then return false; end;
        first := false;
        last_seq := store[block][s].seq;
        count := count + 1;
      end;
    end;
    if block = table[t].tail then
      return count = expected & table[t].backdrop = tile_delta[t];
    end;
    if !link_valid[block] then return false; end;
    block := link_table[block];
  end;
  return false;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------
procedure Cycle(pushes : 0..2; first : append_t; second : append_t);
var
  next_allocated : count_t;
  next_stage3    : stage_t;
  next_stage2    : stage_t;
  head           : append_t;
begin
  -- A2 -> A3 and A1 -> A2, from the state before the edge
  next_allocated := allocated;
  ClearStage(next_stage3);
  if stage2.valid then
    Modify(stage2, next_stage3, next_allocated);
    if !next_stage3.store then
      assert allocated = BLOCKS "append dropped with blocks left";
      dropped[stage2.job.tile] := dropped[stage2.job.tile] + 1;
      overflow := true;
    end;
  end;
  ClearStage(next_stage2);
  if stage1.valid then
    next_stage2 := stage1;
    next_stage2.word := read_data;
  end;

  -- A0 read at the edge sees the array before the A3 write of the same edge
  if queue_count > 0 then
    head := queue[0];
    read_data := table[head.tile];
  end;

  -- A3: tile word, entry and link write, the link on the pipeline's own port
  for i : 1..BYPASS_DEPTH-1 do
    if BYPASS_DEPTH - i >= 2 then
      history[BYPASS_DEPTH - i] := history[BYPASS_DEPTH - i - 1];
    end;
  end;
  if BYPASS_DEPTH > 1 then
    history[1].valid := stage3.valid;
    if stage3.valid then
      history[1].tile := stage3.job.tile;
      history[1].word := stage3.word;
    else
      undefine history[1].tile;
      undefine history[1].word;
    end;
  end;
  if stage3.valid then
    table[stage3.job.tile] := stage3.word;
    if stage3.store then
      if store_valid[stage3.block][stage3.slot] then
        error "entry overwritten";
      end;
      store_valid[stage3.block][stage3.slot] := true;
      store[stage3.block][stage3.slot].tile := stage3.job.tile;
      store[stage3.block][stage3.slot].seq := stage3.job.seq;
    end;
    if stage3.link then
      if link_valid[stage3.origin] then
        error "block linked twice";
      end;
      link_valid[stage3.origin] := true;
      link_table[stage3.origin] := stage3.block;
    end;
  end;

  stage3 := next_stage3;
  stage2 := next_stage2;
  allocated := next_allocated;

  -- A0 -> A1, queue pop
  if queue_count > 0 then
    stage1.valid := true;
    stage1.job := head;
    undefine stage1.word;
    for i : 0..QUEUE_DEPTH-1 do
      if i + 1 < queue_count then
        queue[i] := queue[i + 1];
      end;
    end;
    undefine queue[queue_count - 1];
    queue_count := queue_count - 1;
  else
    ClearStage(stage1);
  end;

  -- Binner pushes, allowed by the registered space flag
  if pushes >= 1 then
    assert space "push without space";
    queue[queue_count] := first;
    queue_count := queue_count + 1;
  end;
  if pushes = 2 then
    queue[queue_count] := second;
    queue_count := queue_count + 1;
  end;
  space := QUEUE_DEPTH - queue_count >= 2;
end;

-- ----------------------------------------------------------------------------
-- Start and rules
-- ----------------------------------------------------------------------------
startstate "reset"
begin
  ResetFrame();
end;

ruleset pushes : 0..2; t0 : tile_t; d0 : delta_t; t1 : tile_t; d1 : delta_t do
  rule "cycle"
    (pushes >= 1 | (t0 = 0 & d0 = 0)) &
    (pushes = 2 | (t1 = 0 & d1 = 0)) &
    (pushes = 0 | space) &
    sent + pushes <= APPENDS
  ==>
  var
    first  : append_t;
    second : append_t;
  begin
    undefine first;
    undefine second;
    if pushes >= 1 then
      first.tile := t0;
      first.delta := d0;
      first.seq := sent;
      tile_sent[t0] := tile_sent[t0] + 1;
      tile_delta[t0] := tile_delta[t0] + d0;
      sent := sent + 1;
    end;
    if pushes = 2 then
      second.tile := t1;
      second.delta := d1;
      second.seq := sent;
      tile_sent[t1] := tile_sent[t1] + 1;
      tile_delta[t1] := tile_delta[t1] + d1;
      sent := sent + 1;
    end;
    Cycle(pushes, first, second);
  end;
end;

rule "next frame"
  sent = APPENDS & PipelineIdle()
==>
begin
  ResetFrame();
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "lists and backdrops exact when idle"
  PipelineIdle() -> forall t : tile_t do ListExact(t) end;

invariant "blocks never reused"
  allocated <= BLOCKS;

invariant "overflow only when blocks are exhausted"
  overflow -> allocated = BLOCKS;
