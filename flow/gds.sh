#!/usr/bin/env bash
# Streams the final DEF to GDS with the platform's layer map and the cells' layouts
set -euo pipefail
out_dir=build/flow/gds
mkdir -p "$out_dir"

# Technology file
# KLayout resolves the LEFs of a .lyt from the DEF's folder, so the run-time copy
# names each LEF by its absolute path.
lefs=""
for lef in $LIB_TECH_LEF $LIB_CELL_LEFS $LIB_MACRO_LEFS; do
  lefs+="<lef-files>$(realpath "$lef")</lef-files>"
done
sed "s|<lef-files>[^<]*</lef-files>|$lefs|" "$PLATFORM_DIR/KLayout/asap7.lyt" > "$out_dir/asap7.lyt"

# Stream
# The memories and the sensor have no layout of their own, so their cells stay empty.
rm -f "$out_dir/$DESIGN.gds"
GDS_ALLOW_EMPTY="$GDS_ALLOW_EMPTY" klayout -zz \
  -rd design_name="$DESIGN" \
  -rd in_def="build/flow/final/$DESIGN.def" \
  -rd in_files="$GDS_CELL_FILES" \
  -rd seal_file="" \
  -rd out_file="$out_dir/$DESIGN.gds" \
  -rd tech_file="$out_dir/asap7.lyt" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"
test -s "$out_dir/$DESIGN.gds"
