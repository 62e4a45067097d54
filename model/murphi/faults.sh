#!/bin/sh
# Usage: faults.sh BUILD_DIR THREADS TIME_LIMIT
set -u

build=$1
threads=$2
limit=$3
here=$(dirname "$0")
missed=0
caught=0
data_loss='admitted data|admitted prb|stale prb|valid tag over pairs'
collision='one macro'

mkdir -p "$build"

check_fault() {
  name=$1
  model=$2
  edit=$3
  expected=$4
  copy=$build/fault_$name.m

  sed -e "$edit" "$here/$model.m" > "$copy"
  if cmp -s "$here/$model.m" "$copy"; then
    echo "fault $name: edit matched nothing"
    missed=$((missed + 1))
    return
  fi
  if ! rumur --threads "$threads" --deadlock-detection stuck --output "$build/fault_$name.c" "$copy" > "$build/fault_$name.gen.log" 2>&1 \
     || ! cc -O2 -mcx16 -o "$build/fault_$name" "$build/fault_$name.c" -lpthread; then
    echo "fault $name: checker did not build"
    missed=$((missed + 1))
    return
  fi

  timeout "$limit" "$build/fault_$name" > "$build/fault_$name.log" 2>&1
  status=$?
  if [ $status -eq 1 ] && grep -qE "$expected" "$build/fault_$name.log"; then
    echo "fault $name: caught: $(grep -m1 -E "$expected" "$build/fault_$name.log" | sed "s/^[[:space:]]*//")"
    caught=$((caught + 1))
  else
    echo "fault $name: missed (exit $status, see $build/fault_$name.log)"
    missed=$((missed + 1))
  fi
}

# MESSAGE MODEL
check_fault window-d3 reorder_protocol \
  's/^  if d > 2 then$/  if d > 3 then/' \
  'prb of an on-time packet refused before its symbol started'
check_fault first-plan-window reorder_protocol \
  's/^  if d > 2 then$/  if d > 3 then/; s/^  return d >= 1 \& d <= 2 \& !locked(parity(s));$/  return !locked(parity(s));/' \
  "$data_loss|refused before its symbol started"
check_fault lock-only-admission reorder_protocol \
  's/^  return d >= 1 \& d <= 2 \& !locked(parity(s));$/  return !locked(parity(s));/' \
  "$data_loss"
check_fault unlock-at-last-read reorder_protocol \
  's/^  return play_state != PLAY_IDLE \& parity(play_sym) = p;$/  return play_state != PLAY_IDLE \& parity(play_sym) = p \& !(play_state = PLAY_INVALIDATE \& play_prb = PRBS-1);/' \
  "$collision|$data_loss"
check_fault grant-during-write reorder_protocol \
  's/ \& !writer_busy(request_parity)$//' \
  "$collision|$data_loss"
check_fault no-init-pass reorder_protocol \
  '/^  tag_word\[[01]\]\[init_prb\] := INVALID;$/d' \
  "$data_loss"
check_fault grant-never reorder_protocol \
  's/^  request_full \& !grant_full \& writer_state != WRITER_INIT/  request_full \& !grant_full \& false/' \
  'liveness property "lock'

# CYCLE MODEL
check_fault start-during-write playout_pipe \
  's/^      if init_done \& !(busy_write \& busy_parity = parity(run_sym)) then$/      if init_done then/' \
  "$collision|$data_loss"
check_fault unlock-before-last-pair playout_pipe \
  's/^  return run_valid \& parity(run_sym) = p;$/  return run_valid \& parity(run_sym) = p \& !(run_started \& play_prb = PRBS-1 \& play_step >= 6);/' \
  "$collision|$data_loss"
check_fault no-strobe-bypass playout_pipe \
  's/^  return locked(p) | (strobe \& p = 0);$/  return locked(p);/' \
  'prb of an on-time packet refused before its symbol started'
check_fault lock-only-admission-cycle playout_pipe \
  's/^      if head.sym >= 1 \& head.sym <= 2 \& !lock_seen(parity(head.sym), strobe) then$/      if !lock_seen(parity(head.sym), strobe) then/' \
  "$data_loss"

echo "$caught passed, $missed failed"
[ $missed -eq 0 ]
