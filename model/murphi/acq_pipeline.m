-- Coherent bank pipeline

const
  -- sizes
  LANES : 2;
  WINDOWS : 3;
  WINDOW_MS : 2;
  RESTART_WINDOWS : 1;
  BANKS : 4;
  NC_BANKS : 2;
  CELLS : 8 * LANES;
  ADDRS : 4 * LANES;
  MS_REQUESTS : 2 * LANES;
  REQUESTS : WINDOWS * WINDOW_MS * MS_REQUESTS;
  DEPTH : 4;

  -- timing
  SWEEP_DELAY : 8;
  CONFIG_WORDS : 6;
  LOST_LIMIT : 4;
  MS_GAP : 0;

  -- rules, each can be switched off to show what it prevents
  B1_RULE : true;
  ALL_OR_NONE : true;
  ABORT_FLUSH : true;

  -- environment
  ABORT : true;
  FLOOD : false;
  DUMP_HOLD : false;
  LOST_BOUND : LOST_LIMIT;

type
  Bank : 0..BANKS-1;
  NcBank : 0..NC_BANKS-1;
  Addr : 0..ADDRS-1;
  SetId : 0..1;
  Search : 0..1;
  Window : 0..WINDOWS-1;
  WindowCount : 0..WINDOWS;
  Ms : 0..WINDOW_MS-1;
  Count : 0..WINDOW_MS;
  Cell : 0..CELLS-1;
  Lane : 0..LANES-1;
  Half : 0..1;
  Seq : 0..REQUESTS;
  FloodPos : 0..MS_REQUESTS-1;
  Stage : 0..DEPTH-1;
  Lost : 0..7;
  Gap : 0..MS_GAP;
  SweepWait : 0..SWEEP_DELAY;
  ConfigWait : 0..CONFIG_WORDS;
  Pending : 0..1;
  NcCount : 0..2;

  CohKind : enum { CohJunk, CohZero, CohSum, CohFlood };
  CohWord : record
    kind : CohKind;
    search : Search;
    window : Window;
    count : Count;
  end;

  NcKind : enum { NcJunk, NcSum };
  NcWord : record
    kind : NcKind;
    search : Search;
    count : NcCount;
  end;

  OpKind : enum { OpAcc, OpClear };

  -- one stage of a coherent bank's pipeline
  CohOp : record
    valid : boolean;
    kind : OpKind;
    addr : Addr;
    dump : boolean;
    flood : boolean;
    search : Search;
    window : Window;
    ms : Ms;
    cell : Cell;
    first : boolean;
    last : boolean;
    data : CohWord;
  end;

  -- one stage of a noncoherent bank's pipeline
  NcOp : record
    valid : boolean;
    addr : Addr;
    set : SetId;
    search : Search;
    window : Window;
    first : boolean;
    last : boolean;
    data : NcWord;
  end;

  Landed : record
    valid : boolean;
    set : SetId;
    search : Search;
    window : Window;
  end;

  DumpInfo : record
    set : SetId;
    search : Search;
    window : Window;
    first : boolean;
    peak : boolean;
  end;

var
  -- memories
  coh : array [Bank] of array [Addr] of CohWord;
  nc : array [NcBank] of array [Addr] of array [SetId] of NcWord;

  -- pipelines
  coh_pipe : array [Bank] of array [Stage] of CohOp;
  nc_pipe : array [NcBank] of array [Stage] of NcOp;
  landed_pipe : array [Stage] of Landed;
  done_delay : Landed;

  -- scheduler
  sweep_wait : SweepWait;
  sweep_run : boolean;
  sweep_addr : Addr;
  dirty : array [SetId] of boolean;
  lost : Lost;
  dump_run : boolean;
  dump_cell : Cell;
  dump_info : DumpInfo;

  -- registered pulses
  search_start : boolean;
  search_abort : boolean;
  landed : Landed;
  dump_done : Landed;
  dump_start : boolean;
  start_info : DumpInfo;

  -- dump unit
  dump_search : Search;
  dump_pending : Pending;
  dump_busy : boolean;
  dump_next : WindowCount;
  dumps_done : WindowCount;
  finished : boolean;

  -- rotator and stream port
  search : Search;
  search_windows : WindowCount;
  acc_req : boolean;
  acc_search : Search;
  acc_seq : Seq;
  acc_flood : boolean;
  flood_pos : FloodPos;
  gap : Gap;
  rotator_active : boolean;
  aborted : boolean;
  abort_allowed : boolean;
  config_wait : ConfigWait;
  restart_pending : boolean;


-- request fields from the sequence number

function seq_window(seq : Seq) : Window;
begin
  return seq / (WINDOW_MS * MS_REQUESTS);
end;

function seq_ms(seq : Seq) : Ms;
begin
  return (seq / MS_REQUESTS) % WINDOW_MS;
end;

function windows_of(s : Search) : WindowCount;
begin
  if FLOOD then
    return 1;
  elsif s = 0 then
    return WINDOWS;
  else
    return RESTART_WINDOWS;
  endif;
end;

function search_requests(s : Search) : Seq;
begin
  return windows_of(s) * WINDOW_MS * MS_REQUESTS;
end;

-- the flood adds into set 1 after the search's own windows, never first or last
function acc_set() : SetId;
begin
  if acc_flood then
    return 1;
  endif;
  return seq_window(acc_seq) % 2;
end;

function acc_lane() : Lane;
begin
  if acc_flood then
    return flood_pos / 2;
  endif;
  return (acc_seq % MS_REQUESTS) / 2;
end;

function acc_half() : Half;
begin
  if acc_flood then
    return flood_pos % 2;
  endif;
  return acc_seq % 2;
end;

function acc_win_first() : boolean;
begin
  return !acc_flood & seq_ms(acc_seq) = 0;
end;

function acc_win_last() : boolean;
begin
  return !acc_flood & seq_ms(acc_seq) = WINDOW_MS - 1;
end;

-- coherent address {set, lane, half}
function coh_address(set : SetId; lane : Lane; half : Half) : Addr;
begin
  return set * 2 * LANES + lane * 2 + half;
end;

-- cell c: bank c[1:0], address {set, c[9:3], c[2]}
function cell_bank(c : Cell) : Bank;
begin
  return c % 4;
end;

function cell_address(set : SetId; c : Cell) : Addr;
begin
  return coh_address(set, c / 8, (c / 4) % 2);
end;

-- noncoherent bank bin[0], address {lane, bin[2:1]}
function nc_bank(c : Cell) : NcBank;
begin
  return c % 2;
end;

function nc_address(c : Cell) : Addr;
begin
  return (c / 8) * 4 + (c % 8) / 2;
end;


-- decisions of the cycle

function dump_active() : boolean;
begin
  return (dump_run | dump_start) & !search_abort;
end;

function current_cell() : Cell;
begin
  if dump_start then
    return 0;
  endif;
  return dump_cell;
end;

function current_dump() : DumpInfo;
begin
  if dump_start then
    return start_info;
  endif;
  return dump_info;
end;

-- accumulate blocks
function acc_blocked() : boolean;
begin
  return search_abort | search_start | sweep_wait > 0 | sweep_run
         | (acc_win_first() & dirty[acc_set()]);
end;

-- forced dump grant of the B1 rule
function dump_forced() : boolean;
begin
  return B1_RULE & dump_active() & lost >= LOST_LIMIT;
end;

-- accumulate grant, per bank when the all-or-none rule is off
function acc_grant(b : Bank) : boolean;
begin
  if !acc_req | acc_blocked() then
    return false;
  endif;
  if dump_forced() then
    return !ALL_OR_NONE & cell_bank(current_cell()) != b;
  endif;
  return true;
end;

function acc_take() : boolean;
begin
  return forall b : Bank do acc_grant(b) end;
end;

-- dump grant, after the sweep and the accumulate
function dump_grant() : boolean;
begin
  return dump_active() & !sweep_run & !acc_grant(cell_bank(current_cell()));
end;

function can_abort() : boolean;
begin
  return abort_allowed & !aborted & search = 0 & rotator_active
         & acc_seq + MS_REQUESTS <= REQUESTS;
end;


procedure clear_coh_op(var op : CohOp);
begin
  undefine op;
  op.valid := false;
end;

procedure clear_nc_op(var op : NcOp);
begin
  undefine op;
  op.valid := false;
end;

procedure clear_landed(var entry : Landed);
begin
  undefine entry;
  entry.valid := false;
end;

-- G + 1: check that no write to the word is in flight behind the read
procedure check_coh_read(b : Bank; op : CohOp);
var other : CohOp;
begin
  for s : Stage do
    other := coh_pipe[b][s];
    if s > 0 & other.valid & other.addr = op.addr then
      if op.kind = OpAcc & other.kind = OpAcc & !op.flood & !other.flood
         & other.search = op.search & other.window = op.window & other.ms = op.ms then
        error "a request is added twice in one bank";
      else
        error "a read sees a stale word while its write is in flight";
      endif;
    endif;
  endfor;
end;

procedure check_nc_read(h : NcBank; op : NcOp);
begin
  for s : Stage do
    if s > 0 & nc_pipe[h][s].valid & nc_pipe[h][s].addr = op.addr
       & nc_pipe[h][s].set = op.set then
      error "a noncoherent read sees a stale half while its write is in flight";
    endif;
  endfor;
end;

-- G + 1 to G + 3: read, then the sum or zero that the slice registers
procedure coh_read(b : Bank; var op : CohOp);
var word : CohWord;
begin
  check_coh_read(b, op);
  word := coh[b][op.addr];
  undefine op.data;
  if op.kind = OpClear then
    if op.dump then
      if word.kind != CohSum | word.search != op.search | word.window != op.window then
        error "a dump reads a cell that does not hold its window";
      endif;
      if word.count != WINDOW_MS then
        error "a dump reads a cell whose window is still being written";
      endif;
    endif;
    op.data.kind := CohZero;
  elsif op.flood then
    op.data.kind := CohFlood;
  else
    if op.ms = 0 & word.kind = CohSum then
      error "a drain adds into a cell not cleared since its previous dump";
    endif;
    if op.ms = 0 & word.kind != CohZero then
      error "a drain adds into a cell that was never cleared";
    endif;
    if op.ms > 0 & (word.kind != CohSum | word.search != op.search
                    | word.window != op.window | word.count != op.ms) then
      error "a drain adds to a sum that is not its window's";
    endif;
    op.data.kind := CohSum;
    op.data.search := op.search;
    op.data.window := op.window;
    op.data.count := op.ms + 1;
  endif;
end;

-- G + 4 of the noncoherent operation: read, then add or replace
procedure nc_read(h : NcBank; var op : NcOp);
var word : NcWord;
begin
  check_nc_read(h, op);
  word := nc[h][op.addr][op.set];
  undefine op.data;
  op.data.kind := NcSum;
  op.data.search := op.search;
  if op.first then
    op.data.count := 1;
  else
    if word.kind != NcSum | word.search != op.search | word.count != op.window / 2 then
      error "a noncoherent sum misses a window of its set";
    endif;
    op.data.count := word.count + 1;
  endif;
end;


-- Searches that may be aborted start apart from those that may not, so that
-- the abort can't hide a search that would never end.
ruleset may_abort : boolean do
startstate "reset and the first configuration"
begin
  abort_allowed := may_abort & ABORT & !FLOOD;
  for b : Bank do
    for a : Addr do
      undefine coh[b][a];
      coh[b][a].kind := CohJunk;
    endfor;
    for s : Stage do
      clear_coh_op(coh_pipe[b][s]);
    endfor;
  endfor;
  for h : NcBank do
    for a : Addr do
      for s : SetId do
        undefine nc[h][a][s];
        nc[h][a][s].kind := NcJunk;
      endfor;
    endfor;
    for s : Stage do
      clear_nc_op(nc_pipe[h][s]);
    endfor;
  endfor;
  for s : Stage do
    clear_landed(landed_pipe[s]);
  endfor;
  clear_landed(done_delay);

  sweep_wait := 0;
  sweep_run := false;
  undefine sweep_addr;
  for s : SetId do
    dirty[s] := false;
  endfor;
  lost := 0;
  dump_run := false;
  undefine dump_cell;
  undefine dump_info;

  search_start := true;
  search_abort := false;
  clear_landed(landed);
  clear_landed(dump_done);
  dump_start := false;
  undefine start_info;

  dump_search := 0;
  dump_pending := 0;
  dump_busy := false;
  dump_next := 0;
  dumps_done := 0;
  finished := false;

  search := 0;
  search_windows := windows_of(0);
  acc_req := false;
  acc_search := 0;
  acc_seq := 0;
  acc_flood := false;
  flood_pos := 0;
  gap := 0;
  rotator_active := true;
  aborted := false;
  config_wait := 0;
  restart_pending := false;
end;
end;


ruleset present : boolean; abort_now : boolean; start_now : boolean; hold : boolean do
rule "clock edge"
  (!abort_now | can_abort())
  & (!start_now | (restart_pending & config_wait = 0 & !search_abort))
  & (!acc_flood | present)
  & (!hold | DUMP_HOLD)
==>
var
  grant : array [Bank] of boolean;
  take : boolean;
  sweep_go : boolean;
  dump_go : boolean;
  dump_bank : Bank;
  cell : Cell;
  info : DumpInfo;
  op : CohOp;
  nc_op : NcOp;
  nc_new : array [NcBank] of NcOp;
  entry : Landed;
  landed_next : Landed;
  done_next : Landed;
  done_delay_next : Landed;
  pending : 0..2;
  free : boolean;
  ms_end : boolean;
begin
  -- Decide the cycle's grants
  for b : Bank do
    grant[b] := acc_grant(b);
  endfor;
  take := acc_take();
  sweep_go := sweep_run & !search_abort;
  dump_go := dump_grant();
  if dump_active() then
    cell := current_cell();
    info := current_dump();
    dump_bank := cell_bank(cell);
  endif;

  -- Read the stage 0 words, ahead of this edge's writes
  for b : Bank do
    if coh_pipe[b][0].valid then
      coh_read(b, coh_pipe[b][0]);
    endif;
  endfor;
  for h : NcBank do
    if nc_pipe[h][0].valid then
      nc_read(h, nc_pipe[h][0]);
    endif;
  endfor;

  -- Write the last stage, G + 4
  for b : Bank do
    if coh_pipe[b][DEPTH-1].valid then
      coh[b][coh_pipe[b][DEPTH-1].addr] := coh_pipe[b][DEPTH-1].data;
    endif;
  endfor;
  for h : NcBank do
    if nc_pipe[h][DEPTH-1].valid then
      nc[h][nc_pipe[h][DEPTH-1].addr][nc_pipe[h][DEPTH-1].set] := nc_pipe[h][DEPTH-1].data;
    endif;
  endfor;

  -- Form landed at G + 4 and dump_done at G + 8
  landed_next := landed_pipe[DEPTH-1];
  done_next := done_delay;
  clear_landed(done_delay_next);
  for h : NcBank do
    if nc_pipe[h][DEPTH-1].valid & nc_pipe[h][DEPTH-1].last then
      done_delay_next.valid := true;
      done_delay_next.set := nc_pipe[h][DEPTH-1].set;
      done_delay_next.search := nc_pipe[h][DEPTH-1].search;
      done_delay_next.window := nc_pipe[h][DEPTH-1].window;
    endif;
  endfor;

  -- Grant the noncoherent operation at G + 3 of a dump clear
  for h : NcBank do
    clear_nc_op(nc_new[h]);
  endfor;
  for b : Bank do
    op := coh_pipe[b][2];
    if op.valid & op.dump then
      undefine nc_op;
      nc_op.valid := true;
      nc_op.addr := nc_address(op.cell);
      nc_op.set := op.window % 2;
      nc_op.search := op.search;
      nc_op.window := op.window;
      nc_op.first := op.first;
      nc_op.last := op.last;
      nc_new[nc_bank(op.cell)] := nc_op;
    endif;
  endfor;

  -- Advance the pipelines
  for b : Bank do
    for s := DEPTH-1 to 1 by -1 do
      coh_pipe[b][s] := coh_pipe[b][s-1];
    endfor;
    clear_coh_op(coh_pipe[b][0]);
  endfor;
  for h : NcBank do
    for s := DEPTH-1 to 1 by -1 do
      nc_pipe[h][s] := nc_pipe[h][s-1];
    endfor;
    nc_pipe[h][0] := nc_new[h];
  endfor;
  for s := DEPTH-1 to 1 by -1 do
    landed_pipe[s] := landed_pipe[s-1];
  endfor;
  clear_landed(landed_pipe[0]);

  -- Register the granted operations at G
  if sweep_go then
    for b : Bank do
      undefine op;
      op.valid := true;
      op.kind := OpClear;
      op.addr := sweep_addr;
      op.dump := false;
      op.flood := false;
      coh_pipe[b][0] := op;
    endfor;
  endif;
  for b : Bank do
    if grant[b] then
      undefine op;
      op.valid := true;
      op.kind := OpAcc;
      op.addr := coh_address(acc_set(), acc_lane(), acc_half());
      op.dump := false;
      op.flood := acc_flood;
      op.search := acc_search;
      if !acc_flood then
        op.window := seq_window(acc_seq);
        op.ms := seq_ms(acc_seq);
      endif;
      coh_pipe[b][0] := op;
    endif;
  endfor;
  if take & acc_win_last() & acc_lane() = LANES - 1 & acc_half() = 1 then
    undefine entry;
    entry.valid := true;
    entry.set := acc_set();
    entry.search := acc_search;
    entry.window := seq_window(acc_seq);
    landed_pipe[0] := entry;
  endif;
  if dump_go then
    undefine op;
    op.valid := true;
    op.kind := OpClear;
    op.addr := cell_address(info.set, cell);
    op.dump := true;
    op.flood := false;
    op.search := info.search;
    op.window := info.window;
    op.cell := cell;
    op.first := info.first;
    op.last := cell = CELLS - 1;
    coh_pipe[dump_bank][0] := op;
  endif;

  -- Drop the pulses of operations granted before an abort
  if search_abort then
    for s : Stage do
      clear_landed(landed_pipe[s]);
    endfor;
    for b : Bank do
      for s : Stage do
        if coh_pipe[b][s].valid & coh_pipe[b][s].dump then
          coh_pipe[b][s].last := false;
        endif;
      endfor;
    endfor;
    for h : NcBank do
      for s : Stage do
        if nc_pipe[h][s].valid then
          nc_pipe[h][s].last := false;
        endif;
      endfor;
    endfor;
    clear_landed(landed_next);
    clear_landed(done_next);
    clear_landed(done_delay_next);
  endif;

  -- Check the pulses that the scheduler and the dump unit see
  if take & (acc_search != search | (aborted & acc_search = 0)) then
    error "an accumulate of an aborted search is granted";
  endif;
  if dump_done.valid & !search_abort & !dump_busy then
    error "dump_done arrives while no dump runs";
  endif;
  if landed.valid & dump_done.valid & !search_abort & landed.set = dump_done.set then
    error "landed and dump_done arrive together for one set";
  endif;

  -- Mark and release the sets
  if search_abort then
    for s : SetId do
      dirty[s] := false;
    endfor;
  else
    if landed.valid then
      dirty[landed.set] := true;
    endif;
    if dump_done.valid then
      dirty[dump_done.set] := false;
    endif;
  endif;

  -- Count the refusals of a running dump
  if !dump_active() | dump_go then
    lost := 0;
  elsif lost < 7 then
    lost := lost + 1;
  endif;

  -- Start and step the dump
  if dump_start & !search_abort then
    if dump_run then
      error "dump_start arrives while a dump runs";
    endif;
    dump_run := true;
    dump_info := start_info;
    dump_cell := 0;
  endif;
  if dump_go then
    if cell = CELLS - 1 then
      dump_run := false;
      undefine dump_cell;
      undefine dump_info;
    else
      dump_cell := cell + 1;
    endif;
  endif;
  if search_abort then
    dump_run := false;
    undefine dump_cell;
    undefine dump_info;
  endif;

  -- Run the sweep
  if search_abort then
    sweep_wait := 0;
    sweep_run := false;
    undefine sweep_addr;
  elsif search_start then
    sweep_wait := SWEEP_DELAY - 1;
  elsif sweep_wait > 1 then
    sweep_wait := sweep_wait - 1;
  elsif sweep_wait = 1 then
    sweep_wait := 0;
    sweep_run := true;
    sweep_addr := 0;
  elsif sweep_run then
    if sweep_addr = ADDRS - 1 then
      sweep_run := false;
      undefine sweep_addr;
    else
      sweep_addr := sweep_addr + 1;
    endif;
  endif;

  -- Count the finished dumps
  if dump_done.valid & !search_abort then
    dumps_done := dumps_done + 1;
    if dump_done.window = search_windows - 1 then
      finished := true;
    endif;
  endif;

  -- Start one dump at a time, in window order
  free := (!dump_busy | (dump_done.valid & !search_abort)) & !hold;
  pending := dump_pending;
  if landed.valid & !search_abort then
    if pending = 1 & !free then
      error "landed arrives while a window already waits";
    endif;
    pending := pending + 1;
  endif;
  if search_abort | search_start then
    dump_pending := 0;
    dump_busy := false;
    dump_start := false;
    undefine start_info;
    if search_start then
      dump_next := 0;
      dumps_done := 0;
      dump_search := search;
    endif;
  elsif free & pending > 0 then
    dump_start := true;
    undefine start_info;
    start_info.set := dump_next % 2;
    start_info.search := dump_search;
    start_info.window := dump_next;
    start_info.first := dump_next < 2;
    start_info.peak := dump_next + 2 >= search_windows;
    dump_next := dump_next + 1;
    dump_pending := pending - 1;
    dump_busy := true;
  else
    dump_start := false;
    undefine start_info;
    dump_pending := pending;
    dump_busy := dump_busy & !dump_done.valid;
  endif;

  -- Register the pulses
  landed := landed_next;
  dump_done := done_next;
  done_delay := done_delay_next;

  -- Hold the request, or step to the next one
  ms_end := false;
  if take then
    if acc_flood then
      flood_pos := (flood_pos + 1) % MS_REQUESTS;
    else
      ms_end := acc_seq % MS_REQUESTS = MS_REQUESTS - 1;
      acc_seq := acc_seq + 1;
    endif;
    acc_req := false;
  endif;
  if FLOOD & !acc_flood & acc_seq = search_requests(acc_search) then
    acc_flood := true;
  endif;
  if ms_end & MS_GAP > 0 then
    gap := MS_GAP;
  elsif gap > 0 & !acc_req then
    gap := gap - 1;
  endif;

  -- Flush the rotator at an abort
  if abort_now then
    aborted := true;
    restart_pending := true;
    config_wait := CONFIG_WORDS - 1;
  elsif config_wait > 0 then
    config_wait := config_wait - 1;
  endif;
  if search_abort & ABORT_FLUSH then
    rotator_active := false;
    acc_req := false;
  endif;
  if !ABORT_FLUSH & aborted & ms_end then
    rotator_active := false;
  endif;

  -- Offer the next request
  if !acc_req & rotator_active & gap = 0
     & (acc_flood | acc_seq < search_requests(acc_search)) then
    acc_req := present;
  endif;
  if !rotator_active & !acc_req then
    gap := 0;
  endif;

  -- Register the stream port's pulses
  search_abort := abort_now;
  search_start := start_now;
  if start_now then
    restart_pending := false;
    search := 1;
    search_windows := windows_of(1);
    finished := false;
    rotator_active := true;
    acc_req := false;
    acc_search := 1;
    acc_seq := 0;
    gap := 0;
  endif;
end;
end;


invariant "a running dump is granted within five cycles"
  lost <= LOST_BOUND;

cover "the B1 rule grants a dump against a request"
  dump_forced() & acc_req & !acc_blocked();

cover "a landed pulse meets a running dump"
  landed.valid & dump_run;

cover "a first drain waits for the dump of its set"
  acc_req & acc_win_first() & dirty[acc_set()] & !sweep_run & sweep_wait = 0;

liveness "every dump and every search ends"
  (FLOOD & dumps_done >= 1) | (!FLOOD & finished & !restart_pending);
