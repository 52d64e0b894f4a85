#!/usr/bin/env bash
# Prove a netlist equal to the RTL: eqcheck.sh [--via "NETLIST.."] NETLIST STAGES_DIR WORK_DIR LIB_LIST RTL..
set -euo pipefail
# A fault of the script ends in 2, so that 1 always means a difference found
trap 'exit 2' ERR

usage="usage: eqcheck.sh [--via \"NETLIST..\"] NETLIST STAGES_DIR WORK_DIR LIB_LIST RTL.."
via=()
if [ "${1:-}" = --via ]; then
  [ $# -ge 2 ] || { echo "$usage" >&2; exit 2; }
  read -r -a via <<< "$2"
  shift 2
fi
if [ $# -lt 5 ]; then
  echo "$usage" >&2
  exit 2
fi
: "${SYNTH:?}" "${EQUIV:?}" "${THREADS:?}"
netlist=$1 stages=$2 work=$3 lib_list=$4
shift 4
for input in "${via[@]}" "$netlist" "$lib_list" "$@"; do
  [ -f "$input" ] || { echo "eqcheck.sh: missing $input" >&2; exit 2; }
done
[ -d "$stages" ] || { echo "eqcheck.sh: missing $stages" >&2; exit 2; }
here=$(cd "$(dirname "$0")" && pwd -P)
root=$(cd "$here/.." && pwd -P)

# The first netlist of the chain is proved against the RTL and each later one
# against the netlist before it. The clock tree's copies of clock gates pair
# only in a job between two netlists that keep every register by name.
chain=("${via[@]}" "$netlist")
for index in "${!chain[@]}"; do
  chain[index]=$(realpath "${chain[index]}")
done

# eqcheck refuses paths through links and inputs in its working folder, so it
# runs in the resolved folder with every input one folder below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work"/step*
mkdir -p "$work/in"
libs=()
while read -r lib; do
  if [ -n "$lib" ]; then libs+=("$(realpath "$lib")"); fi
done < "$lib_list"
quoted=$(printf "'%s', " "${libs[@]}")

# One job in its folder. Only exit 0 passes: 1 is a difference, 2 and above
# no answer.
prove() {
  local folder=$1 golden=$2 candidate=$3 status=0
  (cd "$folder" && "$EQUIV" --config job.yaml > run.log 2>&1) || status=$?
  grep -h "Verdict" "$folder/run.log" | tail -n 1
  if [ "$status" -ne 0 ]; then
    echo "eqcheck.sh: $candidate is not proved equal to $golden (exit $status, $folder/run.log)" >&2
  fi
  return "$status"
}

# Reference and first netlist, with the scan outputs taken off both
lib_words=()
for lib in "${libs[@]}"; do lib_words+=(--lib "$lib"); done
"$SYNTH" ref --top busselton_vbs "${lib_words[@]}" --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/reference.v" "$@" > "$work/reference.log" 2>&1 \
  || { tail -n 20 "$work/reference.log" >&2; exit 2; }
python3 "$root/scripts/drop_ports.py" "${chain[0]}" "$work/in/netlist.v" --top busselton_vbs --port scan_out
cp -r "$(realpath "$stages")" "$work/in/stages"
sed -e "s|@LIBS@|${quoted%, }|" -e "s|@THREADS@|$THREADS|" "$here/eqcheck.yaml.in" > "$work/job.yaml"
prove "$work" RTL "${chain[0]}" || exit $?

# Each next netlist against the one before, with scan_en held low and the scan
# outputs taken off both. The clock tree stage stitches the chains again, so
# the scan paths differ by design; scan-shift checks them on the netlist.
for ((step = 1; step < ${#chain[@]}; step++)); do
  folder="$work/step$step"
  mkdir -p "$folder/in"
  python3 "$root/scripts/drop_ports.py" "${chain[step - 1]}" "$folder/in/golden.v" --top busselton_vbs --port scan_out
  python3 "$root/scripts/drop_ports.py" "${chain[step]}" "$folder/in/candidate.v" --top busselton_vbs --port scan_out
  sed -e "s|@LIBS@|${quoted%, }|" -e "s|@THREADS@|$THREADS|" "$here/${STEP_JOB:-eqcheck_step.yaml.in}" > "$folder/job.yaml"
  prove "$folder" "${chain[step - 1]}" "${chain[step]}" || exit $?
done
