#!/usr/bin/env bash
# Prove a netlist equal to the RTL: eqcheck.sh NETLIST STAGES_DIR WORK_DIR LIB_LIST RTL..
set -euo pipefail

if [ $# -lt 5 ]; then
  echo "usage: eqcheck.sh NETLIST STAGES_DIR WORK_DIR LIB_LIST RTL.." >&2
  exit 2
fi
: "${SYNTH:?}" "${EQUIV:?}" "${THREADS:?}"
netlist=$1 stages=$2 work=$3 lib_list=$4
shift 4
for input in "$netlist" "$lib_list" "$@"; do
  [ -f "$input" ] || { echo "eqcheck.sh: missing $input" >&2; exit 1; }
done
[ -d "$stages" ] || { echo "eqcheck.sh: missing $stages" >&2; exit 1; }
here=$(cd "$(dirname "$0")" && pwd -P)
root=$(cd "$here/.." && pwd -P)

# eqcheck refuses paths through links and inputs in its working folder, so it
# runs in the resolved folder with every input one folder below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
libs=()
while read -r lib; do
  [ -n "$lib" ] && libs+=("$(realpath "$lib")")
done < "$lib_list"

# Reference and netlist, with the scan outputs taken off both
lib_words=()
for lib in "${libs[@]}"; do lib_words+=(--lib "$lib"); done
"$SYNTH" ref --top busselton_vbs "${lib_words[@]}" --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/reference.v" "$@" > "$work/reference.log" 2>&1 \
  || { tail -n 20 "$work/reference.log" >&2; exit 1; }
python3 "$root/scripts/drop_ports.py" "$netlist" "$work/in/netlist.v" --top busselton_vbs --port scan_out
cp -r "$(realpath "$stages")" "$work/in/stages"

quoted=$(printf "'%s', " "${libs[@]}")
sed -e "s|@LIBS@|${quoted%, }|" -e "s|@THREADS@|$THREADS|" "$here/eqcheck.yaml.in" > "$work/job.yaml"

# Only exit 0 passes: 1 is a difference, 2 and above no answer.
cd "$work"
status=0
"$EQUIV" --config job.yaml > run.log 2>&1 || status=$?
grep -h "Verdict" run.log | tail -n 1
if [ "$status" -ne 0 ]; then
  echo "eqcheck.sh: $netlist is not proved equal to the RTL (exit $status, $work/run.log)" >&2
fi
exit "$status"
