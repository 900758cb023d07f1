#!/usr/bin/env bash
# Working folder for one equivalence proof: the routed netlist, synthesis's stages (if given) and the
# libraries go one folder below it, with the reference written from the RTL, and the job file beside
# them. eqcheck refuses a path through a symbolic link, so the folder is given by its real path.
# arguments DESIGN WORK NETLIST [STAGES], and RTL_FILES, RTL_PARAMETERS, BLACKBOXES, LIBS and
# SCAN_CHAIN in the environment
set -euo pipefail

design=$1
work=$2
netlist=$3
stages=${4:-}
here=$(cd "$(dirname "$0")" && pwd)
root=$(pwd)

for input in "$netlist" ${stages:+"$stages"} "$here/$design.yaml"; do
  [ -e "$input" ] || { echo "prove $design: $input is missing"; exit 1; }
done

rm -rf "$work"
mkdir -p "$work/in/lib"

# The scan data path is taken off both sides, with scan_en held at 0 by the job: scan_out leaves
# the reference and the netlist, and the partitions' scan_in pins are wired as in the RTL.
python3 "$here/scan_off.py" "$netlist" "$work/in/net.v" ${SCAN_CHAIN:-} > "$work/scan_off.log" \
  || { echo "prove $design: the netlist was not prepared, see $work/scan_off.log"; exit 1; }
[ -z "$stages" ] || cp -r "$stages" "$work/in/stages"

# libraries, unpacked, in the order given
libs=()
for lib in $LIBS; do
  name=$(basename "$lib" .gz)
  case $lib in
    *.gz) zcat "$lib" > "$work/in/lib/$name" ;;
    *) cp "$lib" "$work/in/lib/$name" ;;
  esac
  libs+=("in/lib/$name")
done

options=()
for parameter in ${RTL_PARAMETERS:-}; do options+=(-G "$parameter"); done
for box in ${BLACKBOXES:-}; do options+=(--blackbox "$box"); done
for lib in "${libs[@]}"; do options+=(--lib "$lib"); done
sources=()
for file in $RTL_FILES; do
  case $file in
    /*) sources+=("$file") ;;
    *) sources+=("$root/$file") ;;
  esac
done

cd "$work"
gatesyn ref --top "$design" "${options[@]}" --remove-port scan_out --ignore-assertions --threads 2 \
  --findings in/findings.txt -o in/ref.v "${sources[@]}" > reference.log 2>&1 \
  || { echo "prove $design: the reference was not written, see $work/reference.log"; exit 1; }

cp "$here/$design.yaml" job.yaml
printf "liberty_files: [%s]\n" "$(printf "'%s', " "${libs[@]}" | sed 's/, $//')" >> job.yaml
