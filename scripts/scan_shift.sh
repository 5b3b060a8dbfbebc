#!/bin/bash
# usage: scan_shift.sh LEVEL OUT [broken]
# Shifts a random pattern through every chain of the level's routed netlist and checks
# that each scan output repeats its input after exactly the chain's length. With
# 'broken', one flop's scan input is tied low first, and the run must fail.
set -euo pipefail
level=$1
out=$(realpath -m $2)
mode=${3:-}
root=$(cd $(dirname $0)/.. && pwd)
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

rm -rf $out
mkdir -p $out/cells

# cell models
# the kit's models are for RVT: the other flavours are renamed copies. Sequential outputs
# get 10 ps, so that a flop behind a longer clock buffer chain in zero-delay simulation
# still takes its neighbour's old value.
for flavour in R L SL; do
  for model in $cells/asap7sc7p5t_*_RVT_*.v; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
        -e 's/buf (\(QN\?\), /buf #0.01 (\1, /' \
        $model > $out/cells/${flavour}_$(basename $model)
  done
done

# netlists and chain lengths
netlists=()
case $level in
  fqa_lane_pair)
    netlists=($root/build/fqa_lane_pair/final.v)
    awk '/^chain / {print $2, $5}' $root/build/fqa_lane_pair/scan_chains.txt > $out/lengths.txt
    top=0
    ;;
  fqa_top)
    netlists=($root/build/fqa_top/final.v $root/build/fqa_lane_pair/final.v)
    for pair in 0 1 2 3; do
      awk -v pair=$pair '/^chain / {print $2 + 8 * pair, $5}' $root/build/fqa_lane_pair/scan_chains.txt
    done > $out/lengths.txt
    awk '/^chain / {print $2, $5}' $root/build/fqa_top/scan_chains.txt >> $out/lengths.txt
    top=1
    ;;
  *)
    echo "FAIL unknown level $level"
    exit 1
    ;;
esac
for netlist in ${netlists[@]}; do
  test -s $netlist || { echo "FAIL no netlist $netlist"; exit 1; }
done

# a broken chain
# the first scan flop of the level's own netlist takes a constant in place of its chain
if [ "$mode" = broken ]; then
  python3 - ${netlists[0]} $out/broken.v <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
match = re.search(r'SDFH\w+\s+(\S+)\s*\((.*?)\);', text, re.S)
if not match:
    sys.exit("no scan flop in the netlist")
body = re.sub(r'\.SI\([^)]*\)', ".SI(1'b0)", match.group(2))
text = text[:match.start(2)] + body + text[match.end(2):]
open(sys.argv[2], 'w').write(text)
print("broken: SI of", match.group(1), "tied low")
PYTHON
  netlists[0]=$out/broken.v
fi

iverilog -g2012 -DSCAN_TOP=$top -s scan_shift_tb -o $out/sim \
  $out/cells/*.v $root/rtl/macros/fakeregfile_128x64.v $root/rtl/macros/fakeregfile_64x64.v \
  ${netlists[@]} $root/tests/scan/scan_shift_tb.sv > $out/build.log 2>&1 || { tail -20 $out/build.log; echo "FAIL build"; exit 1; }
(cd $out && timeout 1800 vvp -n sim > run.log 2>&1) || { tail -5 $out/run.log; echo "FAIL simulation"; exit 1; }
grep "^PASS\|^FAIL" $out/run.log
grep -q "^PASS" $out/run.log && ! grep -q "^FAIL" $out/run.log
