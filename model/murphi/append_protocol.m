-- ============================================================================
-- append_protocol.m : append, link, read and clear messages over frames
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  TILES       : 2;    -- tiles per parity
  BLOCKS      : 3;    -- blocks per parity
  ENTRIES     : 2;    -- entries per block
  QUEUE_DEPTH : 2;    -- append queue per pipeline
  APPENDS     : 6;    -- appends per parity and frame

type
  parity_t : 0..1;
  tile_t   : 0..TILES-1;
  block_t  : 0..BLOCKS-1;
  count_t  : 0..BLOCKS;
  fill_t   : 0..ENTRIES;
  slot_t   : 0..ENTRIES-1;
  seq_t    : 0..APPENDS-1;
  sent_t   : 0..APPENDS;
  phase_t  : enum { WAIT, BINNING, DRAIN, READOUT, CLEARING };
  reader_t : enum { IDLE, HEADER, WALK };

  word_t : record
    head : block_t;
    tail : block_t;
    fill : fill_t;
  end;

  entry_t : record
    tile : tile_t;
    seq  : seq_t;
  end;

  pipe_t : record
    table       : array[tile_t] of word_t;
    queue       : array[0..QUEUE_DEPTH-1] of tile_t;
    queue_count : 0..QUEUE_DEPTH;
    busy        : boolean;               -- an append in flight
    job         : tile_t;
    allocated   : count_t;
    overflow    : boolean;
    -- edge store and link table contents written in this frame
    store       : array[block_t] of array[slot_t] of entry_t;
    fresh       : array[block_t] of array[slot_t] of boolean;
    link_table  : array[block_t] of block_t;
    linked      : array[block_t] of boolean;
    -- reference
    owner       : array[block_t] of tile_t;
    owned       : array[block_t] of boolean;
    sent        : sent_t;
    accepted    : array[tile_t] of sent_t;
    dropped     : array[tile_t] of sent_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  phase        : phase_t;
  pipe         : array[parity_t] of pipe_t;
  reader       : reader_t;
  read_parity  : parity_t;
  read_tile    : tile_t;
  read_block   : block_t;
  read_slot    : slot_t;
  read_count   : sent_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------
procedure ReaderIdle();
begin
  reader := IDLE;
  undefine read_parity;
  undefine read_tile;
  undefine read_block;
  undefine read_slot;
  undefine read_count;
end;

-- Block counter to 0 and the frame's bookkeeping cleared. The edge store and
-- link table keep their data, which only counts as stale from here on.
procedure FrameStart();
begin
  for p : parity_t do
    pipe[p].allocated := 0;
    pipe[p].overflow := false;
    pipe[p].sent := 0;
    for b : block_t do
      pipe[p].owned[b] := false;
      undefine pipe[p].owner[b];
      pipe[p].linked[b] := false;
      undefine pipe[p].link_table[b];
      for s : slot_t do
        pipe[p].fresh[b][s] := false;
        undefine pipe[p].store[b][s];
      end;
    end;
    for t : tile_t do
      pipe[p].accepted[t] := 0;
      pipe[p].dropped[t] := 0;
    end;
  end;
end;

function Idle(p : parity_t) : boolean;
begin
  return pipe[p].queue_count = 0 & !pipe[p].busy;
end;

-- Link write on the pipeline's own port. The reader shares port A with the
-- even pipeline and holds it for the whole walk.
procedure LinkWrite(p : parity_t; source : block_t; target : block_t);
begin
  alias pp : pipe[p] do
    if p = 0 & reader != IDLE then
      error "link write on port A while the reader walks";
    end;
    if phase != BINNING & phase != DRAIN then
      error "link write outside binning and drain";
    end;
    if !pp.owned[source] | !pp.owned[target] | pp.owner[source] != pp.owner[target] then
      error "link between blocks of different lists";
    end;
    if pp.linked[source] then
      error "block linked twice";
    end;
    if target <= source then
      error "link to an older block";
    end;
    pp.linked[source] := true;
    pp.link_table[source] := target;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------
startstate "reset"
begin
  phase := WAIT;
  ReaderIdle();
  for p : parity_t do
    for t : tile_t do
      pipe[p].table[t].head := 0;
      pipe[p].table[t].tail := 0;
      pipe[p].table[t].fill := 0;
    end;
    undefine pipe[p].queue;
    pipe[p].queue_count := 0;
    pipe[p].busy := false;
    undefine pipe[p].job;
  end;
  FrameStart();
end;

-- ----------------------------------------------------------------------------
-- Frame control
-- ----------------------------------------------------------------------------
rule "first beat: config, frame start"
  phase = WAIT
==>
begin
  FrameStart();
  phase := BINNING;
end;

rule "end of frame beat"
  phase = BINNING
==>
begin
  phase := DRAIN;
end;

rule "drain done, prefix, readout"
  phase = DRAIN & Idle(0) & Idle(1)
==>
begin
  for p : parity_t do
    for t : tile_t do
      assert pipe[p].accepted[t] + pipe[p].dropped[t] <= APPENDS "count range";
    end;
  end;
  phase := READOUT;
end;

-- ----------------------------------------------------------------------------
-- Binner: appends into the pipeline queue
-- ----------------------------------------------------------------------------
ruleset p : parity_t; t : tile_t do
  rule "binner sends append"
    phase = BINNING & pipe[p].sent < APPENDS & pipe[p].queue_count < QUEUE_DEPTH
  ==>
  begin
    pipe[p].queue[pipe[p].queue_count] := t;
    pipe[p].queue_count := pipe[p].queue_count + 1;
    pipe[p].sent := pipe[p].sent + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Pipeline: issue and complete
-- ----------------------------------------------------------------------------
ruleset p : parity_t do
  rule "pipeline issues append"
    pipe[p].queue_count > 0 & !pipe[p].busy
  ==>
  begin
    if phase != BINNING & phase != DRAIN then
      error "append issued outside binning and drain";
    end;
    pipe[p].busy := true;
    pipe[p].job := pipe[p].queue[0];
    for i : 0..QUEUE_DEPTH-1 do
      if i + 1 < pipe[p].queue_count then
        pipe[p].queue[i] := pipe[p].queue[i + 1];
      end;
    end;
    undefine pipe[p].queue[pipe[p].queue_count - 1];
    pipe[p].queue_count := pipe[p].queue_count - 1;
  end;

  -- Tile word, entry write and link write in one step, never held
  rule "pipeline completes append"
    pipe[p].busy
  ==>
  var
    t     : tile_t;
    block : block_t;
    slot  : slot_t;
    store : boolean;
  begin
    alias pp : pipe[p] do
    alias word : pp.table[pp.job] do
      t := pp.job;
      store := true;
      if word.fill = 0 | word.fill = ENTRIES then
        if pp.allocated < BLOCKS then
          block := pp.allocated;
          if pp.owned[block] then
            error "block allocated twice in one frame";
          end;
          pp.owned[block] := true;
          pp.owner[block] := t;
          pp.allocated := pp.allocated + 1;
          if word.fill = ENTRIES then
            LinkWrite(p, word.tail, block);
          else
            word.head := block;
          end;
          word.tail := block;
          word.fill := 1;
          slot := 0;
        else
          store := false;
          pp.overflow := true;
          pp.dropped[t] := pp.dropped[t] + 1;
        end;
      else
        block := word.tail;
        slot := word.fill;
        word.fill := word.fill + 1;
      end;

      -- Edge store write
      if store then
        if !pp.owned[block] | pp.owner[block] != t then
          error "entry written into a block of another list";
        end;
        if pp.fresh[block][slot] then
          error "entry overwritten";
        end;
        pp.fresh[block][slot] := true;
        pp.store[block][slot].tile := t;
        pp.store[block][slot].seq := pp.accepted[t];
        pp.accepted[t] := pp.accepted[t] + 1;
      end;
      pp.busy := false;
      undefine pp.job;
    end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Reader
-- ----------------------------------------------------------------------------
ruleset p : parity_t; t : tile_t do
  rule "rasterizer requests tile"
    phase = READOUT & reader = IDLE
  ==>
  begin
    reader := HEADER;
    read_parity := p;
    read_tile := t;
    read_count := 0;
  end;
end;

rule "rasterizer requests release"
  phase = READOUT & reader = IDLE
==>
begin
  phase := CLEARING;
end;

rule "reader sends header"
  reader = HEADER
==>
begin
  if phase != READOUT then
    error "answer outside readout";
  end;
  alias word : pipe[read_parity].table[read_tile] do
    if word.fill = 0 then
      if pipe[read_parity].accepted[read_tile] != 0 then
        error "header empty for a list with entries";
      end;
      ReaderIdle();
    else
      reader := WALK;
      read_block := word.head;
      read_slot := 0;
    end;
  end;
end;

rule "reader sends entry"
  reader = WALK
==>
begin
  alias pp : pipe[read_parity] do
  alias word : pp.table[read_tile] do
    if phase != READOUT then
      error "answer outside readout";
    end;
    if !pp.fresh[read_block][read_slot] then
      error "stale or unwritten entry read";
    end;
    if pp.store[read_block][read_slot].tile != read_tile then
      error "entry of another tile read";
    end;
    if pp.store[read_block][read_slot].seq != read_count then
      error "entry lost, repeated or out of order";
    end;
    read_count := read_count + 1;

    -- Last entry at the tail's fill, else the next slot or the linked block
    if read_block = word.tail & read_slot + 1 = word.fill then
      if read_count != pp.accepted[read_tile] then
        error "list ends before its last entry";
      end;
      ReaderIdle();
    elsif read_slot + 1 < ENTRIES then
      read_slot := read_slot + 1;
    else
      if !pp.linked[read_block] then
        error "stale or missing link followed";
      end;
      read_block := pp.link_table[read_block];
      read_slot := 0;
    end;
  end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Clear through the external port
-- ----------------------------------------------------------------------------
rule "clear tile tables"
  phase = CLEARING
==>
begin
  if reader != IDLE then
    error "clear while an answer is in progress";
  end;
  for p : parity_t do
    if !Idle(p) then
      error "clear while the pipeline holds appends";
    end;
    for t : tile_t do
      pipe[p].table[t].head := 0;
      pipe[p].table[t].tail := 0;
      pipe[p].table[t].fill := 0;
    end;
  end;
  phase := WAIT;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "block counter never wraps"
  forall p : parity_t do pipe[p].allocated <= BLOCKS end;

invariant "blocks owned in allocation order"
  forall p : parity_t do forall b : block_t do pipe[p].owned[b] = (b < pipe[p].allocated) end end;

invariant "drop only when the blocks are exhausted"
  forall p : parity_t do pipe[p].overflow -> pipe[p].allocated = BLOCKS end;

invariant "tail holds the fill count"
  forall p : parity_t do forall t : tile_t do
    pipe[p].table[t].fill != 0 & phase != CLEARING & phase != WAIT ->
      (forall s : slot_t do
        pipe[p].fresh[pipe[p].table[t].tail][s] = (s < pipe[p].table[t].fill) end)
  end end;

liveness "readout is always reached again"
  phase = READOUT;
