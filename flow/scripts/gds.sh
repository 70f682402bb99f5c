#!/usr/bin/env bash
# Usage: gds.sh DESIGN DEF OUT_GDS "EXTRA_GDS ..." "EXTRA_LEFS ..."
set -euo pipefail
design=$1
def=$2
out=$3
extra_gds=$4
extra_lefs=$5
work=$(dirname "$def")

# The technology file finds its LEFs relative to the DEF's folder, so it is written there.
cp "$TECH_LEF" "$work/klayout_tech.lef"
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" \
    --template "$KLAYOUT_TECH_FILE" --output "$work/klayout.lyt" \
    --lef-files "$work/klayout_tech.lef" $SC_LEF $extra_lefs \
    --reference-dir "$work"

# The fakeram macros have no layout in the kit, so they stay empty cells.
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name="$design" \
    -rd in_def="$def" -rd in_files="$GDS_FILES $extra_gds" -rd seal_file="" \
    -rd out_file="$out" -rd tech_file="$work/klayout.lyt" -rd layer_map="" \
    -r "$FLOW_HOME/util/def2stream.py"
test -s "$out"
