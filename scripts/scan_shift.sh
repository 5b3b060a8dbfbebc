#!/bin/bash
# usage: scan_shift.sh LEVEL OUT [broken|late] [ss|ff]
# Shifts a random pattern through every chain of the level's routed netlist and checks
# that each scan output repeats its input after exactly the chain's length. With
# 'broken', one flop's scan input is tied low first, and the run must fail. With a
# corner (ss or ff), the cell and wire delays of the routed netlist are annotated from
# an SDF of that corner. With 'late' as well, one flop's clock arrives a quarter period
# late, and the run must fail.
set -euo pipefail
level=$1
out=$(realpath -m $2)
mode=
corner=
for word in "${@:3}"; do
  case $word in
    broken|late) mode=$word ;;
    ss|ff) corner=$word ;;
    *) echo "FAIL unknown argument $word"; exit 1 ;;
  esac
done
if [ "$mode" = late ] && [ -z "$corner" ]; then
  echo "FAIL late needs a corner"
  exit 1
fi
root=$(cd $(dirname $0)/.. && pwd)
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

rm -rf $out
mkdir -p $out/cells

# cell models
# the kit's models are for RVT: the other flavours are renamed copies. Sequential outputs
# get 10 ps in zero-delay simulation, so that a flop behind a longer clock buffer chain
# still takes its neighbour's old value. Timed runs keep the specify blocks and resolve
# 1 fs, since many wire delays are below 1 ps.
for flavour in R L SL; do
  for model in $cells/asap7sc7p5t_*_RVT_*.v; do
    if [ -z "$corner" ]; then
      sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
          -e 's/buf (\(QN\?\), /buf #0.01 (\1, /' \
          $model > $out/cells/${flavour}_$(basename $model)
    else
      sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
          -e 's|^`timescale 1ns/10ps|`timescale 1ns/1fs|' \
          $model > $out/cells/${flavour}_$(basename $model)
    fi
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

if [ -z "$corner" ]; then
  iverilog -g2012 -DSCAN_TOP=$top -s scan_shift_tb -o $out/sim \
    $out/cells/*.v $root/rtl/macros/fakeregfile_128x64.v $root/rtl/macros/fakeregfile_64x64.v \
    ${netlists[@]} $root/tests/scan/scan_shift_tb.sv > $out/build.log 2>&1 || { tail -20 $out/build.log; echo "FAIL build"; exit 1; }
  (cd $out && timeout 1800 vvp -n sim > run.log 2>&1) || { tail -5 $out/run.log; echo "FAIL simulation"; exit 1; }
  grep "^PASS\|^FAIL" $out/run.log
  grep -q "^PASS" $out/run.log && ! grep -q "^FAIL" $out/run.log
  exit
fi

# delays
# OpenSTA writes the SDF from the netlist that is simulated, with the level's parasitics
declare -A sta_corner=([ss]=slow [ff]=fast)
SDF_LEVEL=$level SDF_CORNER=${sta_corner[$corner]} SDF_FILE=$out/sta.sdf SDF_NETLIST=${netlists[0]} \
  timeout 1800 sta -threads 2 -no_init -exit $root/scripts/scan_sdf.tcl > $out/sta.log 2>&1 \
  || { tail -5 $out/sta.log; echo "FAIL sdf"; exit 1; }
grep -q "^PASS sdf" $out/sta.log || { tail -5 $out/sta.log; echo "FAIL sdf"; exit 1; }

# names and delays for Icarus
# Icarus splits every instance path at each dot, escaped or not, so the dots inside
# escaped names become double underscores in the netlists and the SDF alike. Its SDF
# reader ignores TIMESCALE and takes values in the cell models' unit (ns), and it stops
# at the first COND, whose expressions it cannot parse. Each conditional arc therefore
# becomes one plain IOPATH with the corner's worst value (largest at SS, smallest at FF),
# and the timing checks, which Icarus does not run, are left out.
late_flop=
if [ "$mode" = late ]; then
  table=$root/build/$level/scan_chains.txt
  late_flop=$(awk '/^chain / && !found {found = 1; chain = $2; middle = int($5 / 2)} !/^(#|chain )/ && $1 == chain && $2 == middle {print $3}' $table)
  test -n "$late_flop" || { echo "FAIL no flop for the late clock in $table"; exit 1; }
fi
timed=()
for netlist in ${netlists[@]}; do
  timed+=($out/timed_${#timed[@]}.v)
done
python3 - $out/sta.sdf $out/timing.sdf $corner "$late_flop" ${netlists[@]} ${timed[@]} <<'PYTHON' || { echo "FAIL sdf conversion"; exit 1; }
import os, re, sys
source, target, corner, late_flop = sys.argv[1:5]
late_flop = late_flop.replace('\\', '').replace('.', '__')
files = sys.argv[5:]
netlists, timed = files[:len(files) // 2], files[len(files) // 2:]
pick = max if corner == 'ss' else min
quarter = 2.5

# netlists
identifier = re.compile(r'\\\S+|[A-Za-z_][A-Za-z0-9_$]*')
texts = []
for netlist, copy in zip(netlists, timed):
    text = open(netlist).read()
    before = set(identifier.findall(text))
    text = re.sub(r'\\\S+', lambda match: match.group(0).replace('.', '__'), text)
    if len(set(identifier.findall(text))) != len(before):
        sys.exit('renaming the escaped names of %s makes two names one' % netlist)
    open(copy, 'w').write(text)
    texts.append(text)

# connectivity
# a net bit keeps the netlist's spelling, with the backslash of an escaped name, and a
# bit of a vector is name[index]
token = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")

def bits(expression, vectors):
    if not expression:
        return []
    if expression[0] == '{':
        result, depth, part = [], 0, []
        for item in expression[1:-1] + [',']:
            if item == ',' and depth == 0:
                result += bits(part, vectors)
                part = []
                continue
            depth += {'{': 1, '}': -1}.get(item, 0)
            part.append(item)
        return result
    name = expression[0]
    if "'" in name:
        return ['constant'] * int(name.split("'")[0])
    if len(expression) == 4 and expression[1] == '[' and expression[3] == ']':
        return ['%s[%s]' % (name, expression[2])]
    if len(expression) == 6 and expression[1] == '[' and expression[3] == ':' and expression[5] == ']':
        return span(name, int(expression[2]), int(expression[4]))
    if len(expression) != 1:
        raise ValueError(' '.join(expression))
    if name in vectors:
        return span(name, *vectors[name])
    return [name]

def span(name, first, last):
    step = 1 if last >= first else -1
    return ['%s[%d]' % (name, index) for index in range(first, last + step, step)]

def parse(text):
    modules = {}
    statement = []
    for item in token.findall(re.sub(r'//[^\n]*', '', text)) + [';']:
        if item not in (';', 'endmodule'):
            statement.append(item)
            continue
        if not statement:
            continue
        keyword = statement[0]
        if keyword == 'module':
            module = {'ports': set(), 'vectors': {}, 'instances': {}}
            modules[statement[1]] = module
        elif keyword in ('input', 'output', 'inout', 'wire'):
            names = statement[1:]
            if names[0] == '[':
                vector = (int(names[1]), int(names[3]))
                names = names[5:]
            else:
                vector = None
            for name in names[::2]:
                if vector:
                    module['vectors'][name] = vector
                if keyword != 'wire':
                    module['ports'].add(name)
        elif keyword != 'assign':
            pins = {}
            body = statement[3:-1]
            index = 0
            while index < len(body):
                if body[index] != '.' or body[index + 2] != '(':
                    raise ValueError('connection %s of %s' % (' '.join(body[index:index + 3]), statement[1]))
                depth, end = 0, index + 2
                while True:
                    depth += {'(': 1, ')': -1}.get(body[end], 0)
                    if depth == 0:
                        break
                    end += 1
                pins[body[index + 1]] = body[index + 3:end]
                index = end + 2
            module['instances'][statement[1].lstrip('\\')] = (keyword, pins)
        statement = []
    return modules

modules = {}
for text in texts:
    try:
        modules.update(parse(text))
    except (ValueError, IndexError) as error:
        sys.exit('unparsed netlist statement: %s' % error)

# delays
# an empty value () stands for a transition that the arc does not have
def value(triple):
    numbers = [float(number) for number in triple.split(':') if number]
    return pick(numbers) / 1000.0 if numbers else None

def values(text):
    return [value(triple) for triple in re.findall(r'\(([-0-9.:]*)\)', text)]

def format_values(numbers):
    return ' '.join('()' if number is None else '(%.6f)' % number for number in numbers)

def merge(column):
    numbers = [number for number in column if number is not None]
    return pick(numbers) if numbers else None

# entries across a partition boundary
# Icarus places an INTERCONNECT only between ends in one module or at a port on the way,
# so an entry from one side of a partition port to the other is split at every port it
# passes. The whole wire delay goes on the last piece, which ends at the load, because
# the pieces ahead of it are shared by every load behind the same port.
partitions = None

def pin_net(module, pin):
    instance, name = pin.replace('\\', '').rsplit('.', 1)
    cell = module['instances'].get(instance)
    if not cell or name not in cell[1]:
        sys.exit('no pin %s in the netlist' % pin)
    net = bits(cell[1][name], module['vectors'])
    if len(net) != 1:
        sys.exit('pin %s is on %d nets' % (pin, len(net)))
    return net[0]

def port_bit(partition, pin):
    module = modules[partitions[partition]]
    net = pin_net(module, pin)
    if net.split('[')[0] not in module['ports']:
        sys.exit('%s.%s is on no port of %s' % (partition, pin, partition))
    return net

def outer_net(partition, port):
    cell, pins = top['instances'][partition]
    base = port.split('[')[0]
    inner = bits([base], modules[cell]['vectors'])
    outer = bits(pins.get(base, []), top['vectors'])
    if len(outer) != len(inner):
        sys.exit('port %s.%s has %d bits and %d nets' % (partition, base, len(inner), len(outer)))
    return dict(zip(inner, outer))[port]

def top_net(name):
    if '.' in name:
        return pin_net(top, name)
    if name.split('[')[0] not in top['ports']:
        sys.exit('no port %s in the netlist' % name)
    return name

def split(first, second, numbers):
    source = first.split('.')[0] if '.' in first and first.split('.')[0] in partitions else None
    load = second.split('.')[0] if second.split('.')[0] in partitions else None
    if source == load:
        return [(first, second, numbers)]
    zero = [None if number is None else 0.0 for number in numbers]
    pieces = []
    start = first
    if source:
        start = '%s.%s' % (source, port_bit(source, first[len(source) + 1:]))
        pieces.append((first, start, zero))
        driver_net = outer_net(source, start[len(source) + 1:])
    else:
        driver_net = top_net(first)
    end = second
    if load:
        end = '%s.%s' % (load, port_bit(load, second[len(load) + 1:]))
        load_net = outer_net(load, end[len(load) + 1:])
    else:
        load_net = top_net(second)
    if driver_net != load_net:
        sys.exit('%s and %s are on the nets %s and %s' % (first, second, driver_net, load_net))
    if end != second:
        pieces.append((start, end, zero))
        start = end
    pieces.append((start, second, numbers))
    return pieces

entry = re.compile(r'^\s*\((IOPATH|INTERCONNECT) (\S+) (\S+) ((?:\([-0-9.:]*\) ?)+)\)(\)?)$')
kit_cell = re.compile(r'"\w+_ASAP7_75t_(R|L|SL)"')
lines = open(source).read().replace('\\.', '__').split('\n')
output = []
counts = dict.fromkeys(['iopath', 'cond', 'merged', 'interconnect', 'split', 'shared', 'port', 'macro', 'check'], 0)
written = set()
port_delay = 0.0
late = 0
design = None
index = 0
while index < len(lines):
    line = lines[index]
    stripped = line.strip()
    index += 1
    if stripped.startswith(('(VOLTAGE', '(PROCESS', '(TEMPERATURE')):
        continue
    if stripped.startswith('(TIMESCALE'):
        if stripped != '(TIMESCALE 1ps)':
            sys.exit('unexpected %s' % stripped)
        output.append(' (TIMESCALE 1ns)')
        continue
    if stripped.startswith('(DESIGN'):
        design = '"%s"' % stripped.split('"')[1]
    if stripped.startswith('(CELLTYPE'):
        celltype = stripped[len('(CELLTYPE '):-1]
        output.append(line)
        continue
    if stripped.startswith('(INSTANCE'):
        instance = stripped[len('(INSTANCE'):-1].strip()
        output.append(line)
        continue
    if stripped == '(TIMINGCHECK':
        depth = 1
        while depth > 0:
            check = lines[index].strip()
            index += 1
            depth += check.count('(') - check.count(')')
            if depth > 0:
                counts['check'] += 1
        continue
    if stripped == '(ABSOLUTE':
        output.append(line)
        plain = {}
        conditional = {}
        order = []
        while lines[index].strip() != ')':
            item = lines[index].strip()
            index += 1
            condition = None
            if item.startswith('(COND'):
                condition = item
                item = lines[index].strip()
                index += 1
            match = entry.match(item)
            if not match or bool(condition) != bool(match.group(5)):
                sys.exit('unparsed SDF line %d: %s' % (index, item))
            kind, first, second, text = match.group(1, 2, 3, 4)
            numbers = values(text)
            if kind == 'INTERCONNECT':
                if celltype != design:
                    sys.exit('INTERCONNECT outside the design cell at line %d' % index)
                if '.' not in second:
                    counts['port'] += 1
                    port_delay = max([port_delay] + [number for number in numbers if number is not None])
                    continue
                if late_flop and second.replace('\\', '') == late_flop + '.CLK':
                    numbers = [number + quarter for number in numbers if number is not None]
                    late += 1
                if partitions is None:
                    top = modules.get(design.strip('"'))
                    if not top:
                        sys.exit('no netlist module %s' % design)
                    partitions = {name: cell for name, (cell, pins) in top['instances'].items() if cell in modules}
                try:
                    pieces = split(first, second, numbers)
                except ValueError as error:
                    sys.exit('unparsed connection %s' % error)
                counts['split'] += len(pieces) > 1
                for start, end, numbers in pieces:
                    if (start, end) in written:
                        if len(pieces) == 1 or end == second:
                            sys.exit('two INTERCONNECT from %s to %s' % (start, end))
                        counts['shared'] += 1
                        continue
                    written.add((start, end))
                    counts['interconnect'] += 1
                    output.append('    (INTERCONNECT %s %s %s)' % (start, end, format_values(numbers)))
                continue
            if celltype == design:
                sys.exit('IOPATH in the design cell at line %d' % index)
            if not kit_cell.match(celltype):
                counts['macro'] += 1
                continue
            key = (first, second)
            if key not in order:
                order.append(key)
            if condition:
                counts['cond'] += 1
                conditional.setdefault(key, []).append(numbers)
            else:
                plain[key] = numbers
        index += 1
        for key in order:
            if key in plain:
                numbers = plain[key]
            else:
                numbers = [merge(column) for column in zip(*conditional[key])]
                counts['merged'] += 1
            counts['iopath'] += 1
            output.append('    (IOPATH %s %s %s)' % (key[0], key[1], format_values(numbers)))
        output.append(line[:-len('(ABSOLUTE')] + ')')
        continue
    if stripped.startswith(('(', ')')) or stripped == '':
        output.append(line)
        continue
    sys.exit('unparsed SDF line %d: %s' % (index, stripped))

if late_flop and late != 1:
    sys.exit('%d clock wires found for the late flop %s' % (late, late_flop))

# cells left without delays, the SRAMs, go as a whole, since Icarus rejects an empty ABSOLUTE
text = '\n'.join(output)
empty = re.compile(r'\n\s*\(CELL\n\s*\(CELLTYPE "[^"]*"\)\n\s*\(INSTANCE[^\n]*\)\n\s*\(DELAY\n\s*\(ABSOLUTE\n\s*\)\n\s*\)\n\s*\)')
text, counts['empty'] = empty.subn('', text)

# one file per partition
# Icarus finds each name by a linear search of its scope, which makes the annotation of
# the top take hours. Each partition's cells and the wires inside it therefore go to a
# file of their own, annotated at the partition's scope.
if not partitions:
    open(target, 'w').write(text)
else:
    lines = text.rstrip('\n').split('\n')
    first_cell = next(index for index, line in enumerate(lines) if line.strip() == '(CELL')
    if lines[-1] != ')':
        sys.exit('unexpected end of the converted SDF: %s' % lines[-1])
    header, body = lines[:first_cell], lines[first_cell:-1]
    cells = dict((name, []) for name in [''] + sorted(partitions))
    wires = dict((name, []) for name in cells)
    index = 0
    while index < len(body):
        end, depth = index, 0
        while True:
            depth += body[end].count('(') - body[end].count(')')
            end += 1
            if depth == 0:
                break
        block = body[index:end]
        index = end
        instance = re.match(r'\s*\(INSTANCE ?(.*)\)$', block[2]).group(1)
        if not instance:
            for line in block[5:-3]:
                first, second = line.split()[1:3]
                inside = [name for name in partitions if first.startswith(name + '.') and second.startswith(name + '.')]
                if inside:
                    line = line.replace(' %s.' % inside[0], ' ')
                wires[inside[0] if inside else ''].append(line)
            continue
        partition = instance.split('.')[0]
        if partition in partitions and '.' in instance:
            block[2] = block[2].replace('(INSTANCE %s.' % partition, '(INSTANCE ')
        else:
            partition = ''
        cells[partition] += block
    for partition in cells:
        name = design.strip('"') if not partition else partitions[partition]
        design_cell = []
        if wires[partition]:
            design_cell = [' (CELL', '  (CELLTYPE "%s")' % name, '  (INSTANCE)', '  (DELAY', '   (ABSOLUTE']
            design_cell += wires[partition] + ['   )', '  )', ' )']
        head = [re.sub(r'\(DESIGN "[^"]*"\)', '(DESIGN "%s")' % name, line) for line in header]
        file = target if not partition else '%s_%s.sdf' % (target[:-len('.sdf')], partition)
        open(file, 'w').write('\n'.join(head + design_cell + cells[partition] + [')']) + '\n')
        print('sdf %s: %d INTERCONNECT, %d cells' % (os.path.basename(file), len(wires[partition]),
            sum(line.strip() == '(CELL' for line in cells[partition])))
print('sdf IOPATH %d (%d of them from %d COND arcs, at the %s of each), INTERCONNECT %d' % (
    counts['iopath'], counts['merged'], counts['cond'], 'largest' if corner == 'ss' else 'smallest',
    counts['interconnect']))
if partitions:
    print('sdf split at partition ports: %d INTERCONNECT, %d pieces shared by several loads and written once' % (
        counts['split'], counts['shared']))
print('sdf left out: %d INTERCONNECT to the level\'s output ports (at most %.3f ps), %d IOPATH of %d SRAM models, %d timing checks' % (
    counts['port'], port_delay * 1000, counts['macro'], counts['empty'], counts['check']))
if late_flop:
    print('late: clock of %s %.1f ns late' % (late_flop, quarter))
PYTHON
python3 - $out/timing*.sdf > /dev/null <<'PYTHON' || { echo "FAIL unbalanced SDF"; exit 1; }
import sys
for file in sys.argv[1:]:
    depth = 0
    for character in open(file).read():
        depth += {'(': 1, ')': -1}.get(character, 0)
        if depth < 0:
            sys.exit(1)
    if depth != 0:
        sys.exit(1)
PYTHON

iverilog -g2012 -gspecify -ginterconnect -DSCAN_TOP=$top -DSCAN_SDF -s scan_shift_tb -o $out/sim \
  $out/cells/*.v $root/rtl/macros/fakeregfile_128x64.v $root/rtl/macros/fakeregfile_64x64.v \
  ${timed[@]} $root/tests/scan/scan_shift_tb.sv > $out/build.log 2>&1 || { tail -20 $out/build.log; echo "FAIL build"; exit 1; }
echo "timing checks in the cell models: $(grep -c 'Timing checks are not supported' $out/build.log || true), none of them run by Icarus"
(cd $out && timeout 10800 vvp -n sim -sdf-verbose > run.log 2>&1) || { tail -5 $out/run.log; echo "FAIL simulation"; exit 1; }

# annotation
# every entry must be taken: Icarus reports each INTERCONNECT it creates and each entry
# it cannot place
status=0
problems=$(grep -c "SDF ERROR\|SDF WARNING\|Error: " $out/run.log || true)
created=$(grep -c "Created a vpiInterModPath" $out/run.log || true)
written=$(cat $out/timing*.sdf | grep -c "(INTERCONNECT" || true)
echo "annotated: $created of $written INTERCONNECT, $problems SDF errors and warnings"
if [ "$problems" -gt 0 ]; then
  grep "SDF ERROR\|SDF WARNING\|Error: " $out/run.log | head -5
  echo "FAIL sdf annotation"
  status=1
fi
if [ "$created" -ne "$written" ]; then
  echo "FAIL $created of $written INTERCONNECT annotated"
  status=1
fi

# scan output latency against OpenSTA
# the simulated clock to scan_out delay of each chain must agree with the timer's, which
# proves that the cell delays along the clock tree and the chain's last flop were taken
# up. At SS the latest change is compared with the late arrival, at FF the earliest with
# the early one.
python3 - $out/run.log $out/sta.arrivals $corner <<'PYTHON' || status=1
import re, sys
log, table, corner = sys.argv[1:]
arrivals = {}
for line in open(table):
    chain, early, late = line.split()
    arrivals[int(chain)] = (float(early), float(late))
measured = {}
for line in open(log):
    match = re.match(r'latency chain (\d+) phase \d+ changes (\d+) min (\S+) max (\S+) ps', line)
    if match:
        measured[int(match.group(1))] = (int(match.group(2)), float(match.group(3)), float(match.group(4)))
failed = 0
if sorted(measured) != sorted(arrivals):
    print('FAIL latency: %d chains simulated, %d timed' % (len(measured), len(arrivals)))
    sys.exit(1)
for chain in sorted(arrivals):
    changes, low, high = measured[chain]
    simulated, timed = (high, arrivals[chain][1]) if corner == 'ss' else (low, arrivals[chain][0])
    limit = 2.0 + 0.01 * timed
    verdict = 'ok' if changes > 0 and abs(simulated - timed) <= limit else 'FAIL'
    failed += verdict != 'ok'
    print('latency chain %d: simulated %.1f ps, OpenSTA %.1f ps, %s' % (chain, simulated, timed, verdict))
if failed:
    print('FAIL latency of %d chains' % failed)
    sys.exit(1)
PYTHON

# partition clocks against OpenSTA
# every rise of each partition's clock port must come at the timer's arrival at the port
# (late at SS, early at FF), which proves the delay line's reset tap and the clock cells
# and wires from scan_clk to the partitions
if [ $top = 1 ]; then
  python3 - $out/run.log $out/sta.clocks $corner <<'PYTHON' || status=1
import re, sys
log, table, corner = sys.argv[1:]
arrivals = {}
for line in open(table):
    instance, early, late, driver = line.split()
    arrivals[int(instance[len('u_pair'):])] = (float(early), float(late), driver)
measured = {}
for line in open(log):
    match = re.match(r'clock pair (\d+) rises (\d+) min (\S+) max (\S+) ps', line)
    if match:
        measured[int(match.group(1))] = (int(match.group(2)), float(match.group(3)), float(match.group(4)))
if sorted(measured) != sorted(arrivals) or not arrivals:
    print('FAIL clocks: %d partition clocks simulated, %d timed' % (len(measured), len(arrivals)))
    sys.exit(1)
failed = 0
for pair in sorted(arrivals):
    rises, low, high = measured[pair]
    early, late, driver = arrivals[pair]
    timed = late if corner == 'ss' else early
    limit = 2.0 + 0.01 * timed
    verdict = 'ok' if rises > 0 and abs(low - timed) <= limit and abs(high - timed) <= limit else 'FAIL'
    failed += verdict != 'ok'
    print('clock u_pair%d.clk: simulated %.1f to %.1f ps over %d rises, OpenSTA %.1f ps at %s, %s' % (
        pair, low, high, rises, timed, driver, verdict))
if failed:
    print('FAIL clock arrival of %d partitions' % failed)
    sys.exit(1)
PYTHON
fi

grep "^PASS\|^FAIL" $out/run.log
grep -q "^PASS" $out/run.log && ! grep -q "^FAIL" $out/run.log && [ $status -eq 0 ]
