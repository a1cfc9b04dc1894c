#!/usr/bin/env bash
# Equivalence of a pqi netlist with the RTL, by eqcheck
#   NETLIST=.. STAGES=.. LIBRARIES=.. BUDGET=.. tools/equiv.sh OUT_DIR RTL..
set -euo pipefail

# eqcheck refuses a path through a link and inputs in its working folder, so
# it runs in the resolved folder with everything one level below.
out=$(realpath -m "$1")
shift
rm -rf "$out"
mkdir -p "$out/ref" "$out/net"

mapfile -t libraries < "$LIBRARIES"
lib_args=()
for library in "${libraries[@]}"; do
  lib_args+=(--lib "$library")
done

# Once the chains are stitched the scan outputs carry the chains, which the
# RTL ties low, so they leave both designs.
remove_args=()
if grep -q 'SDF[HL]x' "$NETLIST"; then
  remove_args=(--remove-port scan_out)
  python3 - "$NETLIST" "$out/net/pqi.v" <<'END'
import re
import sys

text = open(sys.argv[1]).read()
start = re.search(r"^module pqi\s*\(", text, re.M).end()
end = text.index(");", start)
ports = [port.strip() for port in text[start:end].split(",")]
text = text[:start] + ", ".join(port for port in ports if port != "scan_out") + text[end:]
text = re.sub(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", text, flags=re.M)
open(sys.argv[2], "w").write(text)
END
else
  cp "$NETLIST" "$out/net/pqi.v"
fi

"${GATESYN:-gatesyn}" ref --top pqi "${lib_args[@]}" "${remove_args[@]}" \
  --findings "$out/ref/findings.txt" -o "$out/ref/pqi_ref.v" "$@" > "$out/ref.log" 2>&1

cp -r "$STAGES" "$out/stages"

liberty=$(printf "'%s', " "${libraries[@]}")
sed -e "s#@LIBERTY@#${liberty%, }#" -e "s#@BUDGET@#$BUDGET#" tools/eqcheck.job > "$out/job.yaml"

# Tap and filler cells of a placed netlist have no function
if grep -q -E '^ *(TAPCELL|FILLER|DECAP)' "$out/net/pqi.v"; then
  echo "ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']" >> "$out/job.yaml"
fi

cd "$out"
"${EQCHECK:-eqcheck}" --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h 'Verdict' eqcheck.out || true
exit "${status:-0}"
