#!/bin/bash
# Prove a layout netlist equal to the RTL with scan shift held off
set -euo pipefail

top=$1
file_list=$2
netlist=$3
stages=$4
work=$(mkdir -p "$5" && realpath "$5")
here=$(dirname "$(realpath "$0")")

# eqcheck refuses paths through a link and inputs in its own folder, so the
# inputs are copied one folder below the real work folder.
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"

# reference without the scan outputs
lib_flags=()
for lib in $LIBERTY; do
  lib_flags+=(--lib "$lib")
done
# the design description's defines, NAME=VALUE words
define_flags=()
for define in ${SYNTH_DEFINES:-}; do
  define_flags+=(-D "$define")
done
gatesyn ref --top "$top" "${lib_flags[@]}" "${define_flags[@]}" --remove-port scan_out --threads 4 \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $(cat "$file_list") > "$work/ref.log" 2>&1

# netlist copy without the scan outputs
python3 - "$netlist" "$work/in/net.v" "$top" <<'PY'
import re, sys
source, target, top = sys.argv[1:]
text = open(source).read()
head = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
ports = [p.strip() for p in head.group(1).split(",") if p.strip() != "scan_out"]
text = text[:head.start(1)] + ", ".join(ports) + text[head.end(1):]
text, count = re.subn(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", text)
if count != 1:
    sys.exit("no scan_out declaration in " + source)
open(target, "w").write(text)
PY

libs=$(printf "'%s', " $LIBERTY)
sed "s|@LIBERTY@|[${libs%, }]|" "$here/$top.yaml" > "$work/job.yaml"
cd "$work"
eqcheck --config job.yaml
