#!/usr/bin/env bash
# Equivalence of a pqi or pqi7 netlist with the RTL, by eqcheck
#   NETLIST=.. STAGES=.. LIBRARIES=.. BUDGET=.. [TOP=.. DEFINES='N=V ..'] tools/equiv.sh OUT_DIR RTL..
set -euo pipefail

top=${TOP:-pqi}
define_args=()
for define in ${DEFINES:-}; do
  define_args+=("+define+$define")
done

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
  python3 - "$NETLIST" "$out/net/$top.v" "$top" <<'END'
import re
import sys

text = open(sys.argv[1]).read()
start = re.search(r"^module " + sys.argv[3] + r"\s*\(", text, re.M).end()
end = text.index(");", start)
ports = [port.strip() for port in text[start:end].split(",")]
text = text[:start] + ", ".join(port for port in ports if port != "scan_out") + text[end:]
text = re.sub(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", text, flags=re.M)
open(sys.argv[2], "w").write(text)
END
else
  cp "$NETLIST" "$out/net/$top.v"
fi

"${GATESYN:-gatesyn}" ref --top "$top" "${lib_args[@]}" "${remove_args[@]}" \
  --findings "$out/ref/findings.txt" -o "$out/ref/${top}_ref.v" "${define_args[@]}" "$@" > "$out/ref.log" 2>&1

cp -r "$STAGES" "$out/stages"

liberty=$(printf "'%s', " "${libraries[@]}")
sed -e "s#@LIBERTY@#${liberty%, }#" -e "s#@BUDGET@#$BUDGET#" -e "s#@TOP@#$top#g" tools/eqcheck.job > "$out/job.yaml"

# Tap and filler cells of a placed netlist have no function
if grep -q -E '^ *(TAPCELL|FILLER|DECAP)' "$out/net/$top.v"; then
  echo "ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']" >> "$out/job.yaml"
fi

cd "$out"
"${EQCHECK:-eqcheck}" --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h 'Verdict' eqcheck.out || true
exit "${status:-0}"
