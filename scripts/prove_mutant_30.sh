#!/bin/bash
# usage: prove_mutant_30.sh OUT [--bad]
# Proves that partition mutant 30 (lane 1's way_write_mask[1] stuck at all ones) changes
# no port of the lane, and that the two controls fail. With --bad, the proof reads the
# harness of the garbled-valid control instead, and the run must fail.
set -uo pipefail
fail() {
  echo "FAIL $*"
  exit 1
}

[ $# -ge 1 ] && [ $# -le 2 ] || fail "usage: prove_mutant_30.sh OUT [--bad]"
out=$(realpath -m "$1")
proof_twin=twin.sv
case ${2:-} in
  "") ;;
  --bad) proof_twin=twin_garbled.sv ;;
  *) fail "mutant 30: unknown argument $2" ;;
esac
root=$(cd "$(dirname "$0")/.." && pwd)
case_dir=$root/tests/cases/mutant_30

for tool in yosys yosys-abc sby yosys-smtbmc yices-smt2 python3 timeout; do
  command -v $tool > /dev/null || fail "mutant 30: $tool not found"
done

mkdir -p "$out" 2> /dev/null && cd "$out" || fail "mutant 30: cannot use $out"
rm -rf lane_cut.v twin.sv twin_garbled.sv twin.aig controls.sby controls controls_garbled controls_noinit \
  cut.log aig.log dprove.log garbled.log noinit.log
cd "$root"

# lane with its SRAMs cut out
sources=$(python3 scripts/rtl_files.py designs/fqa_lane_pair.json) || fail "mutant 30 cut: no source list"
timeout 120 yosys -q -l "$out/cut.log" -c "$case_dir/cut.tcl" -- "$out/lane_cut.v" $sources > /dev/null 2>&1 \
  || fail "mutant 30 cut: yosys failed, see $out/cut.log"

# harnesses
python3 scripts/mutant_twin.py "$out/lane_cut.v" "$out/twin.sv" || fail "mutant 30 harness: generator failed"
python3 scripts/mutant_twin.py "$out/lane_cut.v" "$out/twin_garbled.sv" --garble-valid \
  || fail "mutant 30 harness: generator failed"

# proof
# ABC's dprove decides it on the AIG in about a minute. abc pdr alone under sby gave no
# verdict within six minutes.
cd "$out"
start=$(date +%s)
timeout 120 yosys -q -l aig.log -c "$case_dir/twin_aig.tcl" -- lane_cut.v $proof_twin twin.aig > /dev/null 2>&1 \
  || fail "mutant 30 proof: no AIG, see $out/aig.log"
timeout 300 yosys-abc -c "read_aiger twin.aig; fold; strash; orpos; print_stats; dprove -v" > dprove.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
verdict=$(grep -o "Networks are [A-Za-z ]*[A-Za-z]" dprove.log | tail -1)
failed=0
if [ $status -eq 124 ]; then
  echo "FAIL mutant 30 proof: dprove timed out after $seconds s"
  failed=1
elif [ "$verdict" = "Networks are equivalent" ]; then
  echo "PASS mutant 30 proof: networks are equivalent ($seconds s)"
elif [ -n "$verdict" ]; then
  frame=$(grep -o "asserted in frame [0-9]*" dprove.log | head -1)
  echo "FAIL mutant 30 proof: ${verdict,,}${frame:+, $frame} ($seconds s)"
  failed=1
else
  echo "FAIL mutant 30 proof: no verdict from dprove (exit $status), see $out/dprove.log"
  failed=1
fi

# controls
# each must find a difference within 24 steps. The garbled-valid harness frees bits 63:1
# of valid way-1 words too, and the free-init run drops the all-zero start.
cp "$case_dir/controls.sby" .
for control in garbled-valid:garbled free-init:noinit; do
  name=${control%%:*}
  task=${control#*:}
  start=$(date +%s)
  timeout 300 sby -f controls.sby $task > $task.log 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  result=$(grep -o "DONE ([A-Z]*" $task.log | tail -1)
  result=${result#DONE (}
  if [ $status -eq 2 ] && [ "$result" = FAIL ]; then
    step=$(grep -o "Checking assertions in step [0-9]*" controls_$task/logfile.txt | tail -1)
    echo "PASS control $name: fails as it must at step ${step##* } ($seconds s)"
  elif [ $status -eq 0 ]; then
    echo "FAIL control $name: passed 24 steps, so the harness misses a difference"
    failed=1
  elif [ $status -eq 124 ]; then
    echo "FAIL control $name: sby timed out after $seconds s"
    failed=1
  else
    echo "FAIL control $name: sby ended with ${result:-no result} (exit $status), see $out/$task.log"
    failed=1
  fi
done

exit $failed
