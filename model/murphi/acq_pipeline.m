-- Coherent bank pipeline

const
  -- sizes
  LANES : 2;
  WINDOWS : 3;
  RESTART_WINDOWS : 1;
  WINDOW_MS : 2;
  BANKS : 4;
  NC_BANKS : 2;
  CELLS : 8 * LANES;
  ADDRS : 4 * LANES;
  NC_ADDRS : 4 * LANES;
  MS_REQUESTS : 2 * LANES;
  REQUESTS : WINDOWS * WINDOW_MS * MS_REQUESTS;
  DEPTH : 4;

  -- timing
  SWEEP_DELAY : 8;
  CONFIG_WORDS : 6;
  MS_GAP : 0;
  WAIT_LIMIT : 4;

  -- switches
  B1_RULE : true;
  ALL_OR_NONE : true;
  FLOOD : false;
  ABORT : true;
  ABORT_FLUSH : true;

type
  Bank : 0..BANKS-1;
  NcBank : 0..NC_BANKS-1;
  Addr : 0..ADDRS-1;
  NcAddr : 0..NC_ADDRS-1;
  SetId : 0..1;
  Search : 0..1;
  Window : 0..WINDOWS-1;
  WindowCount : 0..WINDOWS;
  Ms : 0..WINDOW_MS-1;
  Count : 0..WINDOW_MS+1;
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
  Pending : 0..2;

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
    count : Pending;
  end;

  OpKind : enum { OpAcc, OpClear };

  -- one stage of a coherent bank's pipeline
  CohOp : record
    valid : boolean;
    kind : OpKind;
    addr : Addr;
    dump : boolean;
    search : Search;
    window : Window;
    ms : Ms;
    seq : Seq;
    flood : boolean;
    cell : Cell;
    first : boolean;
    last : boolean;
    data : CohWord;
  end;

  -- one stage of a noncoherent bank's pipeline
  NcOp : record
    valid : boolean;
    addr : NcAddr;
    set : SetId;
    search : Search;
    window : Window;
    first : boolean;
    last : boolean;
    data : NcWord;
  end;

  -- the landed table, one entry for each stage of an accumulate
  LandedEntry : record
    valid : boolean;
    set : SetId;
    search : Search;
    window : Window;
    search_last : boolean;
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
  nc : array [NcBank] of array [NcAddr] of array [SetId] of NcWord;

  -- pipelines
  coh_pipe : array [Bank] of array [Stage] of CohOp;
  nc_pipe : array [NcBank] of array [Stage] of NcOp;
  landed_pipe : array [Stage] of LandedEntry;
  done_delay : boolean;

  -- scheduler
  sweep_wait : SweepWait;
  sweep_run : boolean;
  sweep_addr : Addr;
  dirty : array [SetId] of boolean;
  lost : Lost;
  dump_run : boolean;
  dump_cell : Cell;
  dump_info : DumpInfo;
  dump_granted : boolean;

  -- registered pulses
  search_start : boolean;
  search_abort : boolean;
  landed : boolean;
  landed_info : LandedEntry;
  dump_done : boolean;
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

  -- per-bank record of the last request granted, to catch a second grant
  granted_seq : array [Bank] of Seq;
  granted_search : array [Bank] of Search;


-- request fields from the sequence number

function seq_window(seq : Seq) : Window;
begin
  return seq / (WINDOW_MS * MS_REQUESTS);
end;

function seq_ms(seq : Seq) : Ms;
begin
  return (seq / MS_REQUESTS) % WINDOW_MS;
end;

function seq_lane(seq : Seq) : Lane;
begin
  return (seq % MS_REQUESTS) / 2;
end;

function seq_half(seq : Seq) : Half;
begin
  return seq % 2;
end;

function search_requests(s : Search) : Seq;
begin
  if FLOOD then
    return WINDOW_MS * MS_REQUESTS;
  elsif s = 0 then
    return REQUESTS;
  else
    return RESTART_WINDOWS * WINDOW_MS * MS_REQUESTS;
  endif;
end;

function windows_of(s : Search) : WindowCount;
begin
  if FLOOD then
    return 2;
  elsif s = 0 then
    return WINDOWS;
  else
    return RESTART_WINDOWS;
  endif;
end;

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
  return seq_lane(acc_seq);
end;

function acc_half() : Half;
begin
  if acc_flood then
    return flood_pos % 2;
  endif;
  return seq_half(acc_seq);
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

function nc_address(c : Cell) : NcAddr;
begin
  return (c / 8) * 4 + (c % 8) / 2;
end;

function sweep_active() : boolean;
begin
  return sweep_wait > 0 | sweep_run;
end;

function acc_blocked() : boolean;
begin
  return sweep_active() | (acc_win_first() & dirty[acc_set()]);
end;

function force_dump() : boolean;
begin
  return B1_RULE & dump_run & lost = 4;
end;

-- rule 5, with the B1 rule as a switch
function acc_grant(b : Bank) : boolean;
begin
  if !acc_req | acc_blocked() | search_abort then
    return false;
  endif;
  if force_dump() then
    return !ALL_OR_NONE & cell_bank(dump_cell) != b;
  endif;
  return true;
end;

function acc_take() : boolean;
var all : boolean;
begin
  all := true;
  for b : Bank do
    all := all & acc_grant(b);
  endfor;
  return all;
end;

-- rule 6
function dump_grant() : boolean;
begin
  return dump_run & !search_abort & !acc_grant(cell_bank(dump_cell));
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

procedure clear_landed(var entry : LandedEntry);
begin
  undefine entry;
  entry.valid := false;
end;

-- an operation of a search that was aborted after its grant
function dead(op_search : Search) : boolean;
begin
  return op_search != search | (aborted & op_search = 0);
end;

-- check that no write to this word is in flight behind the read
procedure check_coh_read(b : Bank; op : CohOp);
begin
  for s : Stage do
    if s > 0 & coh_pipe[b][s].valid & coh_pipe[b][s].addr = op.addr then
      -- words of an aborted search are discarded, so its own operations may meet
      if !(dead(op.search) & dead(coh_pipe[b][s].search)) then
        if coh_pipe[b][s].kind != op.kind then
          error "a cell is accumulated and cleared at once";
        else
          error "a read sees a stale word while its write is in flight";
        endif;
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

-- the slice's sum or zero, registered at G + 3
procedure coh_read(b : Bank; var op : CohOp);
var word : CohWord;
begin
  check_coh_read(b, op);
  word := coh[b][op.addr];
  undefine op.data;
  if op.kind = OpClear then
    if op.dump & !dead(op.search) then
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
  elsif dead(op.search) then
    op.data.kind := CohJunk;
  else
    if op.ms = 0 & word.kind = CohSum then
      error "a drain adds into a cell not cleared since its previous dump";
    endif;
    if op.ms = 0 & word.kind != CohZero then
      error "a drain adds into a cell that was never cleared";
    endif;
    if op.ms > 0 & (word.kind != CohSum | word.search != op.search | word.window != op.window) then
      error "a drain adds into a cell that holds another window";
    endif;
    if op.ms > 0 & word.count != op.ms then
      error "a drain adds to a partial sum";
    endif;
    op.data.kind := CohSum;
    op.data.search := op.search;
    op.data.window := op.window;
    if op.ms = 0 then
      op.data.count := 1;
    else
      op.data.count := word.count + 1;
    endif;
  endif;
end;

-- G + 4 of the noncoherent operation: read, and add or replace by G + 6
procedure nc_read(h : NcBank; var op : NcOp);
var word : NcWord;
begin
  check_nc_read(h, op);
  word := nc[h][op.addr][op.set];
  undefine op.data;
  op.data.kind := NcSum;
  op.data.search := op.search;
  if dead(op.search) then
    op.data.kind := NcJunk;
    undefine op.data.search;
  elsif op.first then
    op.data.count := 1;
  else
    if word.kind != NcSum | word.search != op.search | word.count != op.window / 2 then
      error "a noncoherent sum misses a window of its set";
    endif;
    op.data.count := word.count + 1;
  endif;
end;


-- Searches that may be aborted start apart from those that may not, so that
-- the abort cannot hide a search that would never end.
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
    undefine granted_seq[b];
    undefine granted_search[b];
  endfor;
  for h : NcBank do
    for a : NcAddr do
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
  done_delay := false;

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
  dump_granted := false;

  search_start := true;
  search_abort := false;
  landed := false;
  undefine landed_info;
  dump_done := false;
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


ruleset present : boolean; abort_now : boolean; start_now : boolean do
rule "clock edge"
  (!abort_now | can_abort())
  & (!start_now | (restart_pending & config_wait = 0 & !search_abort))
  & (!FLOOD | !rotator_active | present)
==>
var
  grant : array [Bank] of boolean;
  take : boolean;
  dgrant : boolean;
  dbank : Bank;
  new_op : CohOp;
  new_nc : NcOp;
  new_ncs : array [NcBank] of NcOp;
  new_landed : LandedEntry;
  landed_next : boolean;
  landed_info_next : LandedEntry;
  done_next : boolean;
  done_delay_next : boolean;
  pending : 0..3;
  free : boolean;
  ms_end : boolean;
  limit : Seq;
begin
  -- decide this cycle's grants
  for b : Bank do
    grant[b] := acc_grant(b);
  endfor;
  take := acc_take();
  dgrant := dump_grant();
  if dump_run then
    dbank := cell_bank(dump_cell);
  endif;

  if sweep_run & (acc_req & take | dump_run) then
    error "the sweep meets another operation";
  endif;

  -- G + 1: port 1 captures the read address, ahead of this edge's writes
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

  -- G + 4: port 0 captures the write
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

  -- landed at G + 4, dump_done at G + 8
  landed_next := landed_pipe[DEPTH-1].valid;
  landed_info_next := landed_pipe[DEPTH-1];
  done_next := done_delay;
  done_delay_next := false;
  for h : NcBank do
    if nc_pipe[h][DEPTH-1].valid & nc_pipe[h][DEPTH-1].last then
      done_delay_next := true;
    endif;
  endfor;

  -- G + 3 of a dump clear: grant its noncoherent operation
  for h : NcBank do
    clear_nc_op(new_ncs[h]);
  endfor;
  for b : Bank do
    if coh_pipe[b][2].valid & coh_pipe[b][2].dump then
      undefine new_nc;
      new_nc.valid := true;
      new_nc.addr := nc_address(coh_pipe[b][2].cell);
      new_nc.set := coh_pipe[b][2].window % 2;
      new_nc.search := coh_pipe[b][2].search;
      new_nc.window := coh_pipe[b][2].window;
      new_nc.first := coh_pipe[b][2].first;
      new_nc.last := coh_pipe[b][2].last;
      if new_ncs[nc_bank(coh_pipe[b][2].cell)].valid then
        error "two dump operations meet on one noncoherent bank";
      endif;
      new_ncs[nc_bank(coh_pipe[b][2].cell)] := new_nc;
    endif;
  endfor;

  -- advance the pipelines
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
    nc_pipe[h][0] := new_ncs[h];
  endfor;
  for s := DEPTH-1 to 1 by -1 do
    landed_pipe[s] := landed_pipe[s-1];
  endfor;
  clear_landed(landed_pipe[0]);

  -- register the granted operations at G
  if sweep_run & !search_abort then
    for b : Bank do
      undefine new_op;
      new_op.valid := true;
      new_op.kind := OpClear;
      new_op.addr := sweep_addr;
      new_op.dump := false;
      new_op.search := search;
      coh_pipe[b][0] := new_op;
    endfor;
  endif;
  for b : Bank do
    if grant[b] then
      undefine new_op;
      new_op.valid := true;
      new_op.kind := OpAcc;
      new_op.addr := coh_address(acc_set(), acc_lane(), acc_half());
      new_op.dump := false;
      new_op.search := acc_search;
      new_op.flood := acc_flood;
      if !acc_flood then
        new_op.window := seq_window(acc_seq);
        new_op.ms := seq_ms(acc_seq);
        new_op.seq := acc_seq;
        if !isundefined(granted_seq[b]) then
          if granted_seq[b] = acc_seq & granted_search[b] = acc_search then
            error "a request is granted twice in one bank, so its sum is added twice";
          endif;
        endif;
        granted_seq[b] := acc_seq;
        granted_search[b] := acc_search;
      endif;
      coh_pipe[b][0] := new_op;
    endif;
  endfor;
  if take & acc_win_last() & acc_lane() = LANES - 1 & acc_half() = 1 then
    undefine new_landed;
    new_landed.valid := true;
    new_landed.set := acc_set();
    new_landed.search := acc_search;
    new_landed.window := seq_window(acc_seq);
    new_landed.search_last := seq_window(acc_seq) = search_windows - 1;
    landed_pipe[0] := new_landed;
  endif;
  if dgrant then
    undefine new_op;
    new_op.valid := true;
    new_op.kind := OpClear;
    new_op.addr := cell_address(dump_info.set, dump_cell);
    new_op.dump := true;
    new_op.search := dump_info.search;
    new_op.window := dump_info.window;
    new_op.cell := dump_cell;
    new_op.first := dump_info.first;
    new_op.last := dump_cell = CELLS - 1;
    coh_pipe[dbank][0] := new_op;
  endif;

  -- rule 1: suppress the pulses of operations granted before the abort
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
    landed_next := false;
    done_next := false;
    done_delay_next := false;
  endif;

  -- landed and dump_done as the scheduler and the dump unit see them
  if landed & !search_abort then
    if landed_info.search != dump_search then
      error "landed arrives for a search that has ended";
    endif;
    if dirty[landed_info.set] then
      error "landed arrives for a set that is still dirty";
    endif;
  endif;
  if dump_done & !search_abort & !dump_busy then
    error "dump_done arrives while no dump runs";
  endif;
  if landed & dump_done & !search_abort & landed_info.set = dump_info.set then
    error "landed and dump_done arrive together for one set";
  endif;

  -- rule 3: dirty
  if search_abort then
    for s : SetId do
      dirty[s] := false;
    endfor;
  else
    if landed then
      dirty[landed_info.set] := true;
    endif;
    if dump_done then
      dirty[dump_info.set] := false;
    endif;
  endif;

  -- B1: count the refusals of a running dump
  if search_abort | !dump_run | dgrant then
    lost := 0;
  elsif lost < 7 then
    lost := lost + 1;
  endif;
  dump_granted := dgrant;

  -- rule 6: step the dump, and start the next one
  if dgrant then
    if dump_cell = CELLS - 1 then
      dump_run := false;
      undefine dump_cell;
    else
      dump_cell := dump_cell + 1;
    endif;
  endif;
  if dump_done & !search_abort then
    dumps_done := dumps_done + 1;
    if dump_info.window = search_windows - 1 then
      finished := true;
    endif;
    if !dump_run then
      undefine dump_info;
    endif;
  endif;
  if dump_start & !search_abort then
    if dump_run then
      error "dump_start arrives while a dump runs";
    endif;
    if sweep_active() then
      error "dump_start arrives during the sweep";
    endif;
    dump_run := true;
    dump_cell := 0;
    dump_info := start_info;
  endif;
  if search_abort then
    dump_run := false;
    undefine dump_cell;
    undefine dump_info;
  endif;

  -- rule 2: the sweep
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

  -- dump unit: one dump at a time, in window order
  pending := dump_pending;
  if landed & !search_abort then
    if landed_info.window != dump_next + pending then
      error "landed arrives out of window order";
    endif;
    pending := pending + 1;
    if pending > 2 then
      error "landed arrives with two windows already waiting";
    endif;
  endif;
  free := !dump_busy | dump_done;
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
    dump_busy := dump_busy & !dump_done;
  endif;

  landed := landed_next;
  landed_info := landed_info_next;
  if !landed then
    undefine landed_info;
  endif;
  dump_done := done_next;
  done_delay := done_delay_next;

  -- rotator: hold, advance, or drop at an abort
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
  limit := search_requests(acc_search);
  if FLOOD & !acc_flood & acc_seq = limit then
    acc_flood := true;
  endif;
  if ms_end & MS_GAP > 0 then
    gap := MS_GAP;
  elsif gap > 0 & !acc_req then
    gap := gap - 1;
  endif;
  if abort_now then
    aborted := true;
    restart_pending := true;
    config_wait := CONFIG_WORDS;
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
  if !acc_req & rotator_active & gap = 0 & (acc_flood | acc_seq < limit) then
    acc_req := present;
  endif;
  if !rotator_active & !acc_req then
    gap := 0;
  endif;

  -- stream port: the abort, then the next configuration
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
  lost <= WAIT_LIMIT;

invariant "the rotator never runs past its search"
  acc_seq <= search_requests(acc_search);

liveness "every search ends with its last dump or an abort"
  (FLOOD & dumps_done >= 1) | (!FLOOD & finished & !restart_pending);
