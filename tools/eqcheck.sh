#!/bin/bash
# Causeway-TNR equivalence check
set -euo pipefail

work=$(realpath -m "$1")
netlist=$(realpath "$2")
stages=$(realpath "$3")
shift 3
sources=$(realpath "$@")
tools=$(dirname "$(realpath "$0")")
cells=$FLOW_HOME/platforms/asap7/lib/NLDM
budget=${EQUIV_BUDGET_S:-900}

# Gather the libraries of every cell that placement may leave
libraries=()
for vt in LVT SLVT; do
    libraries+=("$cells"/asap7sc7p5t_{SEQ,INVBUF,SIMPLE,AO,OA}_${vt}_SS_nldm_*.lib*)
done
for macro in fakeram_256x128 fakeram_256x64 fakeram7_64x28 fakeregfile_128x64; do
    libraries+=("$cells/$macro.lib")
done
library_flags=()
for library in "${libraries[@]}"; do
    library_flags+=(--lib "$library")
done

# Start from an empty real folder, since eqcheck refuses links
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

# Write the reference without the scan outputs, which the RTL ties low
echo "eqcheck: reference from $(echo $sources | wc -w) RTL files"
gatesyn ref --top tnr "${library_flags[@]}" --remove-port scan_out --ignore-assertions \
    -o in/ref.v --findings in/ref.found $sources 2> in/ref.log

# Take the scan outputs off a copy of the netlist
echo "eqcheck: candidate $netlist"
python3 - "$netlist" in/net.v <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
head = re.search(r"module\s+tnr\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in head.group(1).split(",") if port.strip() != "scan_out"]
text = text[:head.start(1)] + ", ".join(ports) + text[head.end(1):]
text, count = re.subn(r"^(\s*)output(\s+\[7:0\]\s+scan_out\s*;)", r"\1wire\2", text, flags=re.M)
if count != 1:
    sys.exit("eqcheck: the netlist declares no 8-bit scan_out output")
open(sys.argv[2], "w").write(text)
PYTHON
cp -r "$stages" in/stages

# Let x of the reference match any value where the RTL leaves values open
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' in/ref.found; then
    golden_x=dont_care
    echo "eqcheck: the RTL leaves values open ($(grep -cE '^(x|undriven|full_case|parallel_case)\b' in/ref.found) places), golden_x dont_care"
fi

# Fill in the job
liberty=$(printf "'%s', " "${libraries[@]}")
sed -e "s|@LIBERTY@|${liberty%, }|" -e "s|@GOLDEN_X@|$golden_x|" -e "s|@BUDGET@|$budget|" \
    "$tools/eqcheck.yaml.in" > job.yaml

# Prove
echo "eqcheck: proving, at most $budget s"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -m1 "Verdict" eqcheck.out || tail -5 eqcheck.out
exit $status
