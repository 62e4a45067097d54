#!/bin/sh
# Usage: faults.sh BUILD_DIR PYTHON THREADS BENCH_LOG
set -u

build=$1
python=$2
threads=$3
bench_log=$4
here=$(cd "$(dirname "$0")" && pwd)
rtl=$here/../../rtl
cells=$here/../../tb/models
passed=0
failed=0

mkdir -p "$build"

# Copies the five RTL files, applies the edit to one and synthesizes the pair.
make_copy() {
  name=$1
  file=$2
  edit=$3
  depth=$4
  copy=$build/$name

  rm -rf "$copy"
  mkdir -p "$copy"
  cp "$rtl/fhp_sync2.sv" "$rtl/fhp_reset_sync.sv" "$rtl/fhp_cdc_link.sv" "$rtl/fhp_clock_gate.sv" \
    "$rtl/fhp_cdc_fifo.sv" "$copy"
  sed -e "$edit" "$rtl/$file" > "$copy/$file"
  if cmp -s "$rtl/$file" "$copy/$file"; then
    echo "fault $name: edit matched nothing"
    return 1
  fi
  if ! HANDSHAKE_RTL=$copy HANDSHAKE_CELLS=$cells HANDSHAKE_DEPTH=$depth HANDSHAKE_NETLIST=$copy/pair.json \
       yosys -q -l "$copy/synth.log" -c "$here/synth.tcl" > /dev/null 2>&1; then
    echo "fault $name: netlist did not build"
    return 1
  fi
}

# The check must fail with the expected message. The fifo scope runs at depth 2, where a failing run and
# its trace take seconds instead of minutes.
check_fault() {
  name=$1
  scope=$4
  depth=$5
  only=$6
  expected=$7
  if ! make_copy "$1" "$2" "$3" "$depth"; then
    failed=$((failed + 1))
    return
  fi
  "$python" "$here/handshake.py" "$copy/pair.json" --scope "$scope" --depth "$depth" --threads "$threads" \
    --only "$only" > "$copy/check.log" 2>&1
  status=$?
  if [ $status -eq 1 ] && grep -qE "$expected" "$copy/check.log"; then
    echo "fault $name: caught: $(grep -m1 -E "$expected" "$copy/check.log")"
    passed=$((passed + 1))
  else
    echo "fault $name: missed (exit $status, see $copy/check.log)"
    failed=$((failed + 1))
  fi
}

# The simulator run of the real RTL must not replay on the changed model.
check_replay_fault() {
  name=$1
  if ! make_copy "$1" "$2" "$3" 16; then
    failed=$((failed + 1))
    return
  fi
  "$python" "$here/handshake.py" "$copy/pair.json" --scope fifo --depth 16 --threads "$threads" \
    --replay "$bench_log" > "$copy/replay.log" 2>&1
  status=$?
  if [ $status -eq 1 ] && grep -q "replay mismatch" "$copy/replay.log"; then
    echo "fault $name: caught: $(grep -m1 "replay mismatch" "$copy/replay.log")"
    passed=$((passed + 1))
  else
    echo "fault $name: missed (exit $status, see $copy/replay.log)"
    failed=$((failed + 1))
  fi
}

# These changes have no consequence that the model can see. They are run so that a change in what the
# model can see shows up here.
check_blind_spot() {
  name=$1
  if ! make_copy "$1" "$2" "$3" 16; then
    failed=$((failed + 1))
    return
  fi
  "$python" "$here/handshake.py" "$copy/pair.json" --scope fifo --depth 16 --threads "$threads" \
    --skip-bound > "$copy/check.log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q "^RESULT PASS$" "$copy/check.log"; then
    echo "blind spot $name: no consequence, as listed"
    passed=$((passed + 1))
  else
    echo "blind spot $name: now reported (exit $status, see $copy/check.log)"
    failed=$((failed + 1))
  fi
}

# FAULTS
check_fault no-settle-cycle fhp_cdc_link.sv \
  's/^  assign link_up = ready \& settled;$/  assign link_up = ready;/' \
  link 16 safety 'safety FAIL: link up while own pointer clears'
check_fault ready-ignores-partner-reset fhp_cdc_link.sv \
  's/ \& ~partner_in_reset;$/;/' \
  link 16 safety 'safety FAIL: link up while own pointer clears'
check_fault no-reset-echo fhp_cdc_link.sv \
  "s/^          if (partner_echo == STEP_RESET) begin$/          if (1'b1) begin/" \
  fifo 2 safety 'safety FAIL: push into a full FIFO'
check_fault no-clear-on-partner-walk fhp_cdc_link.sv \
  's/^  assign clear = partner_in_reset | (partner_step != STEP_UP) | granted$/  assign clear = granted/' \
  fifo 2 safety 'safety FAIL: push into a full FIFO'
check_fault granted-kept-in-reset fhp_cdc_link.sv \
  '/^    if (!rst_n) begin$/,/^    end else begin$/{/granted <= /d}' \
  fifo 2 safety 'safety FAIL: push before both pointers cleared since write reset'
check_fault flush-waits-for-up fhp_cdc_link.sv \
  's/^          if (partner_echo == STEP_FLUSH) begin$/          if (partner_echo == STEP_UP) begin/' \
  link 16 recovery 'no recovery'
check_fault storage-feeds-push fhp_cdc_fifo.sv \
  's/^  assign wr_push = wr_en \& ~wr_full;$/  assign wr_push = wr_en \& ~wr_full \& ~storage[0][0];/' \
  fifo 2 safety 'netlist: .*(not handled|outside the register list)'
check_replay_fault replay-no-reset-echo fhp_cdc_link.sv \
  "s/^          if (partner_echo == STEP_RESET) begin$/          if (1'b1) begin/"

# BLIND SPOTS
check_blind_spot single-stage-sync fhp_sync2.sv \
  's/^    sync_q <= sync_meta;$/    sync_q <= d;/'
check_blind_spot reset-skips-walk fhp_cdc_link.sv \
  's/^      step <= (step == STEP_CLEAR) ? STEP_FLUSH : STEP_RESET;$/      step <= STEP_RESET;/'

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
