-- Coherent bank message streams

const
  -- sizes
  LANES : 2;
  WINDOWS : 3;
  MAX_WINDOW_MS : 2;
  CONFIGS : 2;
  SKID_DEPTH : 2;
  MS_LIMIT : WINDOWS * MAX_WINDOW_MS;

  -- rules, each can be switched off to show what it prevents
  ROTATOR_FLUSH : true;
  CHAIN_FLUSH : true;
  DUMP_PROMPT : true;

type
  Lane : 0..LANES-1;
  LaneCount : 0..LANES;
  SetId : 0..1;
  Search : 0..CONFIGS-1;
  ConfigCount : 0..CONFIGS;
  Window : 0..WINDOWS-1;
  WindowCount : 0..WINDOWS;
  WindowMs : 1..MAX_WINDOW_MS;
  Ms : 0..MAX_WINDOW_MS-1;
  MsCount : 0..MS_LIMIT;
  Count : 0..MAX_WINDOW_MS;
  SkidIndex : 0..SKID_DEPTH-1;
  SkidCount : 0..SKID_DEPTH;
  PacketIndex : 0..CONFIGS-1;
  Pending : 0..1;

  -- the tags that travel with a millisecond
  Tags : record
    search : Search;
    window : Window;
    ms : Ms;
    first : boolean;
    last : boolean;
  end;

  Request : record
    tags : Tags;
    lane : Lane;
  end;

  CellKind : enum { CellJunk, CellZero, CellSum };
  CellValue : record
    kind : CellKind;
    search : Search;
    window : Window;
    count : Count;
  end;

  PortState : enum { PortIdle, PortLoading, PortTaking, PortFinished };
  SweepState : enum { SweepNone, SweepPending, SweepRunning };

  DumpInfo : record
    search : Search;
    window : Window;
  end;

  Packet : record
    search : Search;
    aborted : boolean;
  end;

var
  -- host
  patient : boolean;
  offered : ConfigCount;
  header_waiting : boolean;
  answered : ConfigCount;
  was_aborted : array [Search] of boolean;

  -- stream port
  port : PortState;
  port_search : Search;
  port_window_ms : WindowMs;
  port_next : MsCount;

  -- drain chain and rotator
  chain_left : LaneCount;
  chain_tags : Tags;
  skid : array [SkidIndex] of Request;
  skid_count : SkidCount;

  -- scheduler
  sweep : SweepState;
  sweep_cell : 0..2*LANES-1;
  dirty : array [SetId] of boolean;
  dump_run : boolean;
  dump_lane : Lane;
  dump_info : DumpInfo;

  -- dump unit
  dump_search : Search;
  dump_next : WindowCount;
  dump_pending : Pending;
  landed_count : WindowCount;
  done_count : WindowCount;
  packets : array [PacketIndex] of Packet;
  packet_count : ConfigCount;

  -- coherent cells, one bank for each set
  cell : array [SetId] of array [Lane] of CellValue;


function window_set(w : Window) : SetId;
begin
  return w % 2;
end;

-- a request of window w, lane k, that has not reached the scheduler yet
function window_open(q : Search; w : Window; k : Lane) : boolean;
begin
  if port = PortTaking & port_search = q & port_next < (w + 1) * port_window_ms then
    return true;
  endif;
  if chain_left > 0 & chain_tags.search = q & chain_tags.window = w
     & LANES - chain_left <= k then
    return true;
  endif;
  return exists i : SkidIndex do
    i < skid_count & skid[i].tags.search = q & skid[i].tags.window = w & skid[i].lane = k
  end;
end;

function live(q : Search) : boolean;
begin
  return q = port_search & !was_aborted[q] & port != PortLoading;
end;

procedure push_packet(q : Search; aborted : boolean);
begin
  packets[packet_count].search := q;
  packets[packet_count].aborted := aborted;
  packet_count := packet_count + 1;
end;

procedure pop_skid();
begin
  for i : SkidIndex do
    if i + 1 < skid_count then
      skid[i] := skid[i + 1];
    endif;
  endfor;
  skid_count := skid_count - 1;
  undefine skid[skid_count];
end;

-- dump_start, which the scheduler takes in the cycle after it is sent
procedure start_dump();
begin
  if dump_run then
    error "dump_start arrives while a dump runs";
  endif;
  dump_run := true;
  dump_lane := 0;
  dump_info.search := dump_search;
  dump_info.window := dump_next;
  dump_next := dump_next + 1;
  dump_pending := 0;
end;

-- a configuration header taken while the search takes samples
procedure abort_search();
begin
  was_aborted[port_search] := true;

  sweep := SweepNone;
  undefine sweep_cell;
  dump_run := false;
  undefine dump_lane;
  undefine dump_info;
  for s : SetId do
    dirty[s] := false;
  endfor;

  dump_pending := 0;
  landed_count := 0;
  done_count := 0;
  push_packet(port_search, true);

  if CHAIN_FLUSH then
    chain_left := 0;
    undefine chain_tags;
  endif;
  if ROTATOR_FLUSH then
    skid_count := 0;
    undefine skid;
  endif;
end;


ruleset may_abort : boolean do
startstate "reset"
begin
  patient := !may_abort;
  offered := 0;
  header_waiting := false;
  answered := 0;
  for q : Search do
    was_aborted[q] := false;
  endfor;

  port := PortIdle;
  undefine port_search;
  undefine port_window_ms;
  port_next := 0;

  chain_left := 0;
  undefine chain_tags;
  undefine skid;
  skid_count := 0;

  sweep := SweepNone;
  undefine sweep_cell;
  for s : SetId do
    dirty[s] := false;
  endfor;
  dump_run := false;
  undefine dump_lane;
  undefine dump_info;

  undefine dump_search;
  dump_next := 0;
  dump_pending := 0;
  landed_count := 0;
  done_count := 0;
  undefine packets;
  packet_count := 0;

  for s : SetId do
    for k : Lane do
      undefine cell[s][k];
      cell[s][k].kind := CellJunk;
    endfor;
  endfor;
end;
end;


-- host

rule "host sends a configuration"
  offered < CONFIGS & !header_waiting & (!patient | answered = offered)
==>
begin
  header_waiting := true;
  offered := offered + 1;
end;

rule "host takes a result packet"
  packet_count > 0
==>
var packet : Packet;
begin
  packet := packets[0];
  for i : PacketIndex do
    if i + 1 < packet_count then
      packets[i] := packets[i + 1];
    endif;
  endfor;
  packet_count := packet_count - 1;
  undefine packets[packet_count];

  if packet.search != answered then
    error "a result packet answers the wrong configuration";
  endif;
  if packet.aborted != was_aborted[packet.search] then
    error "a result packet has the wrong kind";
  endif;
  answered := answered + 1;

  -- Send search_end
  if !packet.aborted then
    if port != PortFinished | port_search != packet.search then
      error "search_end arrives while the stream port expects none";
    endif;
    port := PortIdle;
  endif;
end;

rule "host has every answer"
  offered = CONFIGS & answered = CONFIGS
==>
begin
end;


-- stream port

rule "stream port takes a configuration header"
  header_waiting & (port = PortIdle | port = PortTaking) & packet_count = 0
==>
begin
  if port = PortTaking then
    abort_search();
  endif;
  header_waiting := false;
  port := PortLoading;
  port_search := offered - 1;
  undefine port_window_ms;
  port_next := 0;
end;

ruleset w : WindowMs do
rule "stream port takes the last configuration word"
  port = PortLoading
==>
begin
  if sweep != SweepNone | dump_run | dump_pending > 0 | dirty[0] | dirty[1] then
    error "search_start arrives while the banks are in use";
  endif;
  port := PortTaking;
  port_window_ms := w;
  sweep := SweepPending;
  dump_search := port_search;
  dump_next := 0;
  landed_count := 0;
  done_count := 0;
end;
end;

-- the last pair of a millisecond waits for a free chain
rule "stream port issues the last pair of a millisecond"
  port = PortTaking & chain_left = 0
==>
begin
  chain_left := LANES;
  chain_tags.search := port_search;
  chain_tags.window := port_next / port_window_ms;
  chain_tags.ms := port_next % port_window_ms;
  chain_tags.first := chain_tags.ms = 0;
  chain_tags.last := chain_tags.ms = port_window_ms - 1;
  port_next := port_next + 1;
  if port_next = WINDOWS * port_window_ms then
    port := PortFinished;
  endif;
end;


-- drain chain and rotator

rule "drain hands a lane to the rotator"
  chain_left > 0 & skid_count < SKID_DEPTH
==>
begin
  skid[skid_count].tags := chain_tags;
  skid[skid_count].lane := LANES - chain_left;
  skid_count := skid_count + 1;
  chain_left := chain_left - 1;
  if chain_left = 0 then
    undefine chain_tags;
  endif;
end;


-- scheduler

rule "sweep starts"
  sweep = SweepPending
==>
begin
  sweep := SweepRunning;
  sweep_cell := 0;
end;

rule "sweep clears a cell"
  sweep = SweepRunning
==>
begin
  undefine cell[sweep_cell / LANES][sweep_cell % LANES];
  cell[sweep_cell / LANES][sweep_cell % LANES].kind := CellZero;
  if sweep_cell = 2 * LANES - 1 then
    sweep := SweepNone;
    undefine sweep_cell;
  else
    sweep_cell := sweep_cell + 1;
  endif;
end;

rule "scheduler grants an accumulate"
  skid_count > 0 & sweep = SweepNone
  & !(skid[0].tags.first & dirty[window_set(skid[0].tags.window)])
==>
var
  request : Request;
  s : SetId;
  k : Lane;
  value : CellValue;
begin
  request := skid[0];
  pop_skid();
  s := window_set(request.tags.window);
  k := request.lane;
  value := cell[s][k];

  if !live(request.tags.search) then
    error "a request of an ended search reaches the scheduler";
  endif;

  -- Check ownership and data
  if dump_run & window_set(dump_info.window) = s & dump_lane <= k then
    error "a cell is accumulated before its dump has cleared it";
  endif;
  if request.tags.ms = 0 & value.kind = CellSum then
    error "a drain adds into a cell not cleared since its previous dump";
  endif;
  if request.tags.ms = 0 & value.kind != CellZero then
    error "a drain adds into a cell that was never cleared";
  endif;
  if request.tags.ms > 0 & (value.kind != CellSum | value.search != request.tags.search
                            | value.window != request.tags.window
                            | value.count != request.tags.ms) then
    error "a drain adds to a sum that is not its window's";
  endif;
  cell[s][k].kind := CellSum;
  cell[s][k].search := request.tags.search;
  cell[s][k].window := request.tags.window;
  cell[s][k].count := request.tags.ms + 1;

  -- Send landed to the dirty flags and the dump unit
  if request.tags.last & k = LANES - 1 then
    dirty[s] := true;
    if request.tags.window != landed_count then
      error "landed arrives out of window order";
    endif;
    if dump_pending = 1 then
      error "landed arrives while a window already waits";
    endif;
    landed_count := landed_count + 1;
    dump_pending := 1;
    if DUMP_PROMPT & !dump_run then
      start_dump();
    endif;
  endif;
end;

rule "dump unit starts the waiting dump"
  !DUMP_PROMPT & !dump_run & dump_pending > 0
==>
begin
  start_dump();
end;

rule "scheduler grants a dump cell"
  dump_run
==>
var
  s : SetId;
  k : Lane;
  value : CellValue;
begin
  s := window_set(dump_info.window);
  k := dump_lane;
  value := cell[s][k];

  if window_open(dump_info.search, dump_info.window, k) then
    error "a dump reads a cell whose window is still being written";
  endif;
  if value.kind != CellSum | value.search != dump_info.search
     | value.window != dump_info.window | value.count != port_window_ms then
    error "a dump reads a cell that does not hold exactly its window";
  endif;
  undefine cell[s][k];
  cell[s][k].kind := CellZero;

  if k < LANES - 1 then
    dump_lane := dump_lane + 1;
  else
    -- Send dump_done to the dirty flags and the dump unit
    dump_run := false;
    undefine dump_lane;
    dirty[s] := false;
    done_count := done_count + 1;
    if dump_info.window = WINDOWS - 1 then
      push_packet(dump_info.search, false);
    endif;
    undefine dump_info;
    if DUMP_PROMPT & dump_pending > 0 then
      start_dump();
    endif;
  endif;
end;

invariant "dumps run in window order"
  dump_run -> (dump_info.window = done_count & dump_info.search = dump_search);

invariant "dirty marks exactly the sets with a window landed and not yet dumped"
  forall s : SetId do
    dirty[s] = ((landed_count >= done_count + 1 & done_count % 2 = s)
                | (landed_count = done_count + 2 & (done_count + 1) % 2 = s))
  end;

cover "a first drain waits for the dump of its set"
  skid_count > 0 & skid[0].tags.first & dirty[window_set(skid[0].tags.window)];

cover "a configuration header can abort a search with a running dump"
  dump_run & header_waiting & port = PortTaking;

liveness "every configuration is answered by a result or an abort packet"
  offered = CONFIGS & answered = CONFIGS;
