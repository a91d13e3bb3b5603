#!/bin/sh
# Stream a routed level to GDS
set -eu

platform=$FLOW_HOME/platforms/asap7
klayout_dir=$BUILD_DIR/klayout
mkdir -p "$klayout_dir"

# List the LEF and GDS files of the level
lefs="$platform/lef/asap7_tech_1x_201209.lef"
gds=""
for flavor in R L SL; do
  lefs="$lefs $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef"
  gds="$gds $platform/gds/asap7sc7p5t_28_${flavor}_220121a.gds"
done
case "$LEVEL" in
  pa_slice) lefs="$lefs $platform/lef/fakeram_256x128.lef" ;;
  pa_reorder) lefs="$lefs $platform/lef/fakeram_256x64.lef" ;;
  germander_pa)
    build_root=$(dirname "$BUILD_DIR")
    for partition in pa_slice pa_reorder; do
      lefs="$lefs $build_root/$partition/views/$partition.lef"
      gds="$gds $build_root/$partition/final.gds"
    done
    ;;
esac
for file in $lefs $gds; do
  test -f "$file" || { echo "stream $LEVEL: $file is missing"; exit 1; }
done

# Write a run-time copy of the platform's technology file
# Its LEF path counts from the DEF's folder, and a DEF read from elsewhere would lose its vias,
# so the copy names every LEF by its absolute path.
lef_entries=""
for file in $lefs; do
  lef_entries="$lef_entries<lef-files>$(readlink -f "$file")</lef-files>"
done
sed "s|<lef-files>.*</lef-files>|$lef_entries|" "$platform/KLayout/asap7.lyt" > "$klayout_dir/asap7.lyt"

# Merge the cells' layouts into the routed DEF
# The fakeram banks have no layout in the platform, so their cells stay empty as black boxes.
echo "stream $LEVEL: writing $BUILD_DIR/final.gds"
GDS_ALLOW_EMPTY='fakeram_.*' klayout -zz \
  -rd design_name="$LEVEL" \
  -rd in_def="$BUILD_DIR/final.def" \
  -rd in_files="$gds" \
  -rd seal_file="" \
  -rd out_file="$BUILD_DIR/final.gds" \
  -rd tech_file="$klayout_dir/asap7.lyt" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py" > "$BUILD_DIR/stream.log" 2>&1 || {
  tail -n 20 "$BUILD_DIR/stream.log"
  echo "stream $LEVEL: the merge failed"
  exit 1
}
grep -E "ERROR|WARNING" "$BUILD_DIR/stream.log" || true
echo "stream $LEVEL: done"
