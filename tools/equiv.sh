#!/usr/bin/env bash
# ------------------------------------------------------------------
# equiv.sh: eqcheck proof of a layout netlist against the RTL
# ------------------------------------------------------------------

set -uo pipefail

# The wall budget keeps the whole check within 20 minutes. EQUIV_THREADS
# sets the threads of gatesyn and eqcheck where a machine is shared.
top=hts_top
threads=${EQUIV_THREADS:-4}
wall=1080
memory=16
netlist=
stages=
files=
build=

fail() {
    echo "$*"
    echo "EQUIV FAIL"
    exit 1
}

while [ $# -gt 0 ]; do
    case $1 in
        --netlist) netlist=$2; shift 2 ;;
        --stages)  stages=$2;  shift 2 ;;
        --files)   files=$2;   shift 2 ;;
        --build)   build=$2;   shift 2 ;;
        --wall)    wall=$2;    shift 2 ;;
        *)         fail "equiv.sh: unknown argument $1" ;;
    esac
done
[ -n "$netlist" ] && [ -n "$stages" ] && [ -n "$files" ] && [ -n "$build" ] \
    || fail "usage: equiv.sh --netlist FILE --stages DIR --files LIST --build DIR [--wall SECONDS]"

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

command -v eqcheck > /dev/null || fail "eqcheck is not installed"
command -v gatesyn > /dev/null || fail "gatesyn is not installed"
[ -f "$netlist" ]            || fail "missing netlist $netlist"
[ -f "$stages/hints.lec" ]   || fail "missing synthesis stages $stages (make synth writes them)"
[ -f "$files" ]              || fail "missing source list $files"

# The slow-corner views of the flow, the cells' first and the SRAM's last.
libraries=$(tclsh <<< 'source flow/config.tcl; puts [join $kit::slow_libs \n]') \
    || fail "the kit's views are not set"
for library in $libraries; do
    [ -f "$library" ] || fail "missing library $library (make synth writes the SRAM's copy)"
done

# eqcheck refuses a path through a symbolic link and inputs in its own folder.
build=$(realpath -m "$build")
inputs=$build/inputs
rm -rf "$inputs" "$build"/eqcheck.work.* "$build"/report.json "$build"/eqcheck.log
mkdir -p "$inputs" || fail "can't make $inputs"

sources=$(sed -e 's|//.*||' -e 's|#.*||' "$files" | tr -s ' \t' '\n' | grep -v '^[-+]' | grep .)

# ------------------------------------------------------------------
# Reference
# ------------------------------------------------------------------

# The RTL ties scan_out low until the chains are stitched, so the scan
# outputs leave both the reference and the copy of the netlist.
library_options=$(printf -- '--lib %s ' $libraries)
gatesyn ref --top $top $library_options --threads $threads --remove-port scan_out \
    --findings "$inputs/reference.findings" -o "$inputs/reference.v" $sources \
    > "$build/reference.log" 2>&1 || { tail -20 "$build/reference.log"; fail "no reference written"; }

# Findings other than names in use. An x of the RTL needs no dont_care, as
# under golden_x: free the netlist must agree whatever the x holds.
grep -v -E '^(wire|memory|module|file|box) ' "$inputs/reference.findings" | sed 's/^/finding: /'

# ------------------------------------------------------------------
# Netlist and hints
# ------------------------------------------------------------------

python3 - "$netlist" "$inputs/netlist.v" scan_out <<'EOF' || fail "the netlist copy failed"
import re
import sys

source, target, port = sys.argv[1:4]
text = open(source).read()

header = re.search(r'\bmodule\s+\S+\s*\((.*?)\);', text, re.S)
names = [name.strip() for name in header.group(1).split(',')]
if names.count(port) != 1:
    sys.exit(f'{source}: port {port} is not in the module header once')
names.remove(port)
text = text[:header.start(1)] + ', '.join(names) + text[header.end(1):]

declaration = r'^(\s*)output(\s+(?:\[\d+:\d+\]\s+)?)' + re.escape(port) + r'\s*;'
text, count = re.subn(declaration, r'\1wire\2' + port + ';', text, count=1, flags=re.M)
if count != 1:
    sys.exit(f'{source}: output {port} is not declared')
open(target, 'w').write(text)
EOF

# The clock tree copies each clock gate once for each cluster of its
# registers, which eqcheck takes for registers without a partner. The copies
# are folded back into their originals where their inputs come from the
# same sources, and the check fails on any that differs.
python3 scripts/fold_gate_copies.py --netlist "$inputs/netlist.v" --output "$inputs/folded.v" \
    && mv "$inputs/folded.v" "$inputs/netlist.v" || fail "the clock-gate copies could not be folded"

cp -r "$stages" "$inputs/stages" || fail "can't copy $stages"

# ------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------

quoted=$(printf "'%s', " $(realpath $libraries))
sed -e "s|@TOP@|$top|" -e "s|@LIBRARIES@|${quoted%, }|" -e "s|@THREADS@|$threads|" \
    -e "s|@WALL@|$wall|" -e "s|@MEMORY@|$memory|" tools/equiv.yaml > "$build/job.yaml"

echo "eqcheck on $netlist, at most $wall s and $memory GB on $threads threads"
(cd "$build" && eqcheck --config job.yaml) > "$build/eqcheck.out" 2>&1
code=$?

# Only exit 0 with an EQUIVALENT verdict passes. A time-out or a search
# that gives up ends as 2, no answer, and fails like a difference.
python3 - "$build/report.json" $code <<'EOF'
import json
import sys

path, code = sys.argv[1], int(sys.argv[2])
try:
    report = json.load(open(path))
except (OSError, ValueError):
    print(f'no report from eqcheck, exit {code}')
    sys.exit(1)

resources = report.get('resources', {})
compared = report.get('counted', {})
print(f"verdict      {report.get('verdict')} (exit {code})")
print(f"wall time    {resources.get('wall_s', 0):.0f} s")
print(f"peak memory  {resources.get('peak_rss_mb', 0) / 1024:.1f} GB")
print(f"outputs      {compared.get('outputs_compared')}")
print(f"macro pins   {compared.get('box_pins_compared')}")
print(f"stores       {compared.get('stores')} (reference, netlist)")
for assumption in report.get('assumes', []):
    print(f'assumed      {assumption}')
if report.get('why'):
    print(f"why          {report['why']}")
for difference in report.get('comparison', {}).get('differences', [])[:8]:
    print(f"difference   {difference.get('golden')} in frame {difference.get('frames')}")
sys.exit(0 if code == 0 and report.get('verdict') == 'EQUIVALENT' else 1)
EOF
[ $? -eq 0 ] || { tail -5 "$build/eqcheck.out"; fail "see $build/eqcheck.log"; }
echo "EQUIV PASS"
