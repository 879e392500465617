#!/bin/sh
# Ordering model runs

set -u

suite=${1:?usage: runs.sh good|bad}
build=${MURPHI_BUILD:-build/murphi}
source_dir=$(dirname "$0")
rumur=${RUMUR:-rumur}
cc=${MURPHI_CC:-cc}
cflags="-O2 -mcx16"
threads=${MURPHI_THREADS:-2}
limit=${MURPHI_LIMIT_S:-300}

mkdir -p "$build"
summary=$build/$suite.summary
: > "$summary"
failed=""
count=0

# check NAME MODEL DEADLOCK THREADS CONSTANTS EDIT EXPECT
# Copies MODEL with the CONSTANTS set and the sed EDIT applied, runs it, and
# passes when it finds no error (EXPECT empty) or exactly the EXPECT error.
check() {
  name=$1 model=$2 deadlock=$3 run_threads=$4 constants=$5 edit=$6 expect=$7
  copy=$build/$name.m
  count=$((count + 1))
  echo "model: $name: $model $constants"

  # Set the constants and apply the edit
  cp "$source_dir/$model" "$copy.new"
  for constant in $constants; do
    key=${constant%%=*}
    value=${constant#*=}
    sed -i "s/^  $key : .*;/  $key : $value;/" "$copy.new"
    if ! grep -q "^  $key : $value;" "$copy.new"; then
      echo "model: $name FAILED: no constant $key in $model"
      failed="$failed $name"
      return
    fi
  done
  if [ -n "$edit" ]; then
    cp "$copy.new" "$copy.before"
    sed -i -e "$edit" "$copy.new"
    if cmp -s "$copy.before" "$copy.new"; then
      echo "model: $name FAILED: the edit matches nothing in $model"
      failed="$failed $name"
      rm -f "$copy.before"
      return
    fi
    rm -f "$copy.before"
  fi

  # Build the checker unless the copy and its settings are unchanged
  echo "-- checker: --threads $run_threads --deadlock-detection $deadlock" >> "$copy.new"
  if [ -x "$build/$name" ] && cmp -s "$copy.new" "$copy"; then
    rm -f "$copy.new"
  else
    mv "$copy.new" "$copy"
    rm -f "$build/$name"
    if ! "$rumur" --threads "$run_threads" --deadlock-detection "$deadlock" \
           --output "$build/$name.c" "$copy" > "$build/$name.rumur.log" 2>&1 \
       || ! $cc $cflags -o "$build/$name" "$build/$name.c" -lpthread \
              > "$build/$name.cc.log" 2>&1; then
      echo "model: $name FAILED: build, see $build/$name.rumur.log and $build/$name.cc.log"
      failed="$failed $name"
      return
    fi
  fi

  # Run it, and stop it at the time limit
  start=$(date +%s)
  timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -E '[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | sed 's/^[[:space:]]*//')
  found=$(sed -n '/error trace for the error:/{n;n;p;q}' "$build/$name.log" | sed 's/^[[:space:]]*//')
  if [ -z "$found" ]; then
    found=$(grep -o 'liveness property ".*" violated' "$build/$name.log" | head -n 1)
  fi

  if [ $status -eq 124 ]; then
    verdict="FAILED: ran past $limit s"
  elif [ -z "$states" ]; then
    verdict="FAILED: no state count in the log (exit $status)"
  elif [ -z "$expect" ]; then
    if [ $status -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
      verdict="passed"
    else
      verdict="FAILED: $found"
    fi
  elif [ $status -ne 0 ] && grep -q '^[[:space:]]*1 error(s) found' "$build/$name.log" \
       && [ "$found" = "$expect" ]; then
    verdict="gave the expected counterexample"
  else
    verdict="FAILED: expected \"$expect\", found \"$found\" (exit $status)"
  fi
  echo "model: $name: $states ($seconds s wall, $run_threads threads)"
  grep -o 'cover ".*" hit [0-9]* times' "$build/$name.log" | sed "s/^/model: $name: /"
  echo "model: $name $verdict"
  printf '%s\t%s\t%s\t%s\t%s\n' "$name" "$states" "$seconds" "$verdict" "$found" >> "$summary"
  case $verdict in
    FAILED*) failed="$failed $name" ;;
  esac
}

# Runs of the specified design, and of revision A0. A cover that a run can't
# reach is taken out, because the checker counts it as an error. A run that
# must fail uses one thread, so that it stops at the same state every time.
good() {
  check streams acq_streams.m stuck "$threads" "" "" ""
  check pipeline acq_pipeline.m off "$threads" "" "" ""
  check pipeline_restart acq_pipeline.m off "$threads" "CONFIG_WORDS=1" "" ""
  check pipeline_w1 acq_pipeline.m off "$threads" "WINDOW_MS=1 MS_GAP=1" \
    '/^cover "the B1 rule grants/,+1d' ""
  check pipeline_flood acq_pipeline.m off "$threads" "FLOOD=true" \
    '/^cover "a landed pulse\|^cover "a first drain/,+1d' ""
  check pipeline_a0 acq_pipeline.m off 1 "B1_RULE=false" "" \
    'invariant "a running dump is granted within five cycles" failed'
  check pipeline_a0_flood acq_pipeline.m off 1 "FLOOD=true B1_RULE=false LOST_BOUND=7" \
    '/^cover /,+1d' \
    'liveness property "every dump and every search ends" violated'
}

# Each bad run breaks one rule and runs on one thread, so that the search
# order, and with it the counterexample found first, is always the same.
bad() {
  # streams: messages
  check streams_chain_flush acq_streams.m stuck 1 "CHAIN_FLUSH=false" "" \
    "a request of an ended search reaches the scheduler"
  check streams_rotator_flush acq_streams.m stuck 1 "ROTATOR_FLUSH=false" "" \
    "a request of an ended search reaches the scheduler"
  check streams_dump_prompt acq_streams.m stuck 1 "DUMP_PROMPT=false" "" \
    "landed arrives while a window already waits"
  check streams_window_tag acq_streams.m stuck 1 "" \
    's@  chain_tags.window := port_next / port_window_ms;@  chain_tags.window := (port_next / port_window_ms + 1) % WINDOWS;@' \
    "landed arrives out of window order"
  check streams_dump_wait acq_streams.m stuck 1 "" \
    's@    if DUMP_PROMPT & !dump_run then@    if DUMP_PROMPT then@' \
    "dump_start arrives while a dump runs"
  check streams_abort_pending acq_streams.m stuck 1 "" \
    '/^procedure abort_search/,/^end;/s@  dump_pending := 0;@  dump_pending := dump_pending;@' \
    "search_start arrives while the banks are in use"
  check streams_search_end acq_streams.m stuck 1 "" \
    's@  if !packet.aborted then@  if true then@' \
    "search_end arrives while the stream port expects none"
  check streams_packet_kind acq_streams.m stuck 1 "" \
    's@  push_packet(port_search, true);@  push_packet(port_search, false);@' \
    "a result packet has the wrong kind"
  check streams_packet_lost acq_streams.m stuck 1 "" \
    's@  push_packet(port_search, true);@@' \
    "a result packet answers the wrong configuration"

  # streams: ownership and data
  check streams_rule4 acq_streams.m stuck 1 "" \
    '/^  & !(skid\[0\].tags.first & dirty\[window_set(skid\[0\].tags.window)\])/d' \
    "a cell is accumulated before its dump has cleared it"
  check streams_dump_clear acq_streams.m stuck 1 "" \
    '/^  undefine cell\[s\]\[k\];\|^  cell\[s\]\[k\]\.kind := CellZero;/d' \
    "a drain adds into a cell not cleared since its previous dump"
  check streams_sweep acq_streams.m stuck 1 "" \
    's@  sweep := SweepPending;@  sweep := SweepNone;@' \
    "a drain adds into a cell that was never cleared"
  check streams_ms_tag acq_streams.m stuck 1 "" \
    's@  chain_tags.ms := port_next % port_window_ms;@  chain_tags.ms := (port_next + 1) % port_window_ms;@' \
    "a drain adds to a sum that is not its window's"
  check streams_landed_lane acq_streams.m stuck 1 "" \
    's@  if request.tags.last & k = LANES - 1 then@  if request.tags.last \& k = 0 then@' \
    "a dump reads a cell whose window is still being written"
  check streams_dump_set acq_streams.m stuck 1 "" \
    's@  s := window_set(dump_info.window);@  s := 1 - window_set(dump_info.window);@' \
    "a dump reads a cell that does not hold exactly its window"

  # streams: invariants, liveness and deadlock
  check streams_dump_next acq_streams.m stuck 1 "" \
    's@  dump_next := dump_next + 1;@  dump_next := dump_next;@' \
    'invariant "dumps run in window order" failed'
  check streams_abort_dirty acq_streams.m stuck 1 "" \
    '/^procedure abort_search/,/^end;/s@dirty\[s\] := false@dirty[s] := dirty[s]@' \
    'invariant "dirty marks exactly the sets with a window landed and not yet dumped" failed'
  check streams_skid_liveness acq_streams.m off 1 "" \
    's@  chain_left > 0 & skid_count < SKID_DEPTH@  chain_left > 0 \& skid_count + 2 < SKID_DEPTH@;/^cover /,+1d' \
    'liveness property "every configuration is answered by a result or an abort packet" violated'
  check streams_skid_deadlock acq_streams.m stuck 1 "" \
    's@  chain_left > 0 & skid_count < SKID_DEPTH@  chain_left > 0 \& skid_count + 2 < SKID_DEPTH@' \
    "deadlock"

  # pipeline: ownership
  check pipeline_per_bank acq_pipeline.m off 1 "ALL_OR_NONE=false" "" \
    "a request is added twice in one bank"
  check pipeline_one_lane acq_pipeline.m off 1 "LANES=1" "" \
    "a read sees a stale word while its write is in flight"
  check pipeline_nc_address acq_pipeline.m off 1 "" \
    's@  return (c / 8) \* 4 + (c % 8) / 2;@  return (c / 8) * 4;@' \
    "a noncoherent read sees a stale half while its write is in flight"
  check pipeline_no_flush acq_pipeline.m off 1 "ABORT_FLUSH=false" "" \
    "an accumulate of an aborted search is granted"

  # pipeline: data
  check pipeline_rule4 acq_pipeline.m off 1 "" \
    's@         | (acc_win_first() & dirty\[acc_set()\]);@         ;@' \
    "a drain adds into a cell not cleared since its previous dump"
  check pipeline_w1_no_gap acq_pipeline.m off 1 "WINDOW_MS=1" "" \
    "a drain adds into a cell not cleared since its previous dump"
  check pipeline_sweep acq_pipeline.m off 1 "" \
    's@    sweep_wait := SWEEP_DELAY - 1;@    sweep_wait := 0;@' \
    "a drain adds into a cell that was never cleared"
  check pipeline_sweep_pending acq_pipeline.m off 1 "" \
    's@  return search_abort | search_start | sweep_wait > 0 | sweep_run@  return search_abort | sweep_run@' \
    "a drain adds into a cell that was never cleared"
  check pipeline_ms_tag acq_pipeline.m off 1 "" \
    's@  return (seq / MS_REQUESTS) % WINDOW_MS;@  return (seq / MS_REQUESTS + 1) % WINDOW_MS;@' \
    "a drain adds to a sum that is not its window's"
  check pipeline_dump_set acq_pipeline.m off 1 "" \
    's@    start_info.set := dump_next % 2;@    start_info.set := (dump_next + 1) % 2;@' \
    "a dump reads a cell that does not hold its window"
  check pipeline_landed_first acq_pipeline.m off 1 "" \
    's@  if take & acc_win_last() & acc_lane()@  if take \& acc_win_first() \& acc_lane()@' \
    "a dump reads a cell whose window is still being written"
  check pipeline_nc_first acq_pipeline.m off 1 "" \
    's@    start_info.first := dump_next < 2;@    start_info.first := dump_next < 1;@' \
    "a noncoherent sum misses a window of its set"

  # pipeline: order of the pulses
  check pipeline_done_kept acq_pipeline.m off 1 "" \
    's@    clear_landed(done_next);@@' \
    "dump_done arrives while no dump runs"
  check pipeline_dump_wait acq_pipeline.m off 1 "" \
    's@  free := (!dump_busy | (dump_done.valid & !search_abort)) & !hold;@  free := !hold;@' \
    "dump_start arrives while a dump runs"
  check pipeline_dump_hold acq_pipeline.m off 1 "DUMP_HOLD=true" "" \
    "landed arrives while a window already waits"
  check pipeline_early_release acq_pipeline.m off 1 "WINDOW_MS=1 MS_GAP=1" \
    's@    if dump_done.valid then@    if dump_go \& cell = CELLS - 1 then dirty[info.set] := false; endif;\n    if false then@' \
    "landed and dump_done arrive together for one set"
}

case $suite in
  good) good ;;
  bad) bad ;;
  *) echo "runs.sh: unknown suite $suite"; exit 2 ;;
esac

if [ -n "$failed" ]; then
  echo "model: $count runs, failed:$failed"
  exit 1
fi
echo "model: $count runs as expected"
