#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# views.sh  Liberty views of a block with setup and hold by input transition
# ----------------------------------------------------------------------------
#
# views.sh OUT NAME 'CORNERS' 'SLEWS' CLOCK_SLEW JOBS MAX_TRANSITION SDC -- ORFS-RUN...
#
# ORFS-RUN is the block's ORFS make command with 'run', RUN_SCRIPT set to
# abstract.tcl, and VIEW_DB, VIEW_SDC (and VIEW_SPEF) set. Each corner and
# input transition is written in a session of its own (abstract.tcl), JOBS
# at a time, into OUT/slews; view_tables.py then joins the sessions of each
# corner into OUT/NAME_CORNER.lib, with the derates of SDC added to the
# setup and hold values, and the LEF of the slow corner's first
# session goes to OUT/NAME.lef.

set -euo pipefail

out=$1 name=$2 corners=$3 slews=$4 clock_slew=$5 jobs=$6 max_transition=$7 sdc=$8
shift 8
[ "$1" = "--" ] || { echo "views.sh: expected -- before the ORFS command" >&2; exit 2; }
shift

here=$(cd "$(dirname "$0")" && pwd)
rm -rf "$out/slews"
mkdir -p "$out/slews"

# Sessions, JOBS at a time; any failed session fails the whole.
pids=()
status=0
first=${slews%% *}
for corner in $corners; do
    for slew in $slews; do
        lef=0
        if [ "$corner" = slow ] && [ "$slew" = "$first" ]; then
            lef=1
        fi
        "$@" RUN_LOG_NAME_STEM="abstract_${corner}_s$slew" VIEW_CORNER="$corner" \
            VIEW_SLEW="$slew" VIEW_CLOCK_SLEW="$clock_slew" VIEW_LEF=$lef \
            VIEW_DIR="$out/slews" > "$out/slews/${corner}_s$slew.log" 2>&1 &
        pids+=($!)
        if [ ${#pids[@]} -ge "$jobs" ]; then
            wait "${pids[0]}" || status=1
            pids=("${pids[@]:1}")
        fi
    done
done
for pid in "${pids[@]}"; do
    wait "$pid" || status=1
done
if [ $status -ne 0 ]; then
    echo "views.sh: a session failed; logs in $out/slews" >&2
    grep -l -i "error" "$out"/slews/*.log >&2 || true
    exit 1
fi

for corner in $corners; do
    libs=()
    for slew in $slews; do
        libs+=("$out/slews/${name}_${corner}_s$slew.lib")
    done
    python3 "$here/view_tables.py" --slews "$slews" --max-transition "$max_transition" --sdc "$sdc" \
        --out "$out/${name}_$corner.lib" "${libs[@]}"
done
mv "$out/slews/$name.lef" "$out/$name.lef"
