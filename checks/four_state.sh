#!/usr/bin/env bash
# Four-state reset simulation
set -euo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
work=${WORK:-build/checks_sim/four_state}
levels="germander_pa pa_slice pa_reorder"
start=$SECONDS

fail() {
  echo "four_state: FAIL: $*"
  exit 1
}

# Stop a run that cannot judge the design, with a status of its own
stop() {
  echo "four_state: FAIL, cannot run: $*"
  exit 2
}

rm -rf "$work"
mkdir -p "$work"

# Locate each level's netlist
netlist_source() {
  local variable
  variable=$(echo "$1" | tr a-z A-Z)_NETLIST
  echo "${!variable:-$build/$1/final.v}"
}

for level in $levels; do
  [ -f "$(netlist_source $level)" ] || stop "no netlist $(netlist_source $level)"
done

# Write the netlist of a placed or routed database
cat > "$work/write_netlist.tcl" <<'EOF'
read_db $::env(DATABASE)
write_verilog $::env(NETLIST)
EOF

# Give the instances their own names where the flow reused a net's name, which Verilog forbids
cat > "$work/rename.awk" <<'EOF'
FNR == NR {
  if ($1 == "module") module = $2
  if ($1 == "wire") {
    name = $NF
    if (name == ";") name = $(NF - 1)
    else sub(/;$/, "", name)
    wires[module, name] = 1
  }
  next
}
$1 == "module" { module = $2 }
/^ [A-Za-z_][A-Za-z0-9_]* [^ ]+ +\(/ && ((module, $2) in wires) {
  $0 = " " $1 " " $2 "_cell" substr($0, index($0, " " $2 " ") + length($2) + 1)
  renamed++
}
{ print }
END { print renamed + 0 > RENAMED }
EOF

for level in $levels; do
  source=$(netlist_source $level)
  echo "four_state: $level netlist from $source"
  if [ "${source##*.}" = odb ]; then
    DATABASE=$source NETLIST=$work/$level.raw.v \
      openroad -exit -no_init -threads 1 -log "$work/$level.write.log" "$work/write_netlist.tcl" > /dev/null \
      || stop "cannot write the netlist of $source"
  else
    cp "$source" "$work/$level.raw.v"
  fi
  awk -v RENAMED="$work/$level.renamed" -f "$work/rename.awk" "$work/$level.raw.v" "$work/$level.raw.v" > "$work/$level.v"
  renamed=$(cat "$work/$level.renamed")
  if [ "$renamed" -gt 0 ]; then
    echo "four_state: warning: $level has $renamed instances named like a net, renamed with _cell for simulation"
  fi
done

# Generate the cell models from the slow-corner Liberty
[ -n "${FLOW_HOME:-}" ] || stop "FLOW_HOME is not set"
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
{
  for flavor in RVT LVT SLVT; do
    for file in AO_${flavor}_SS_nldm_211120.lib.gz INVBUF_${flavor}_SS_nldm_220122.lib.gz \
                OA_${flavor}_SS_nldm_211120.lib.gz SIMPLE_${flavor}_SS_nldm_211120.lib.gz \
                SEQ_${flavor}_SS_nldm_220123.lib; do
      echo "read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_$file"
    done
  done
  echo "write_verilog -noattr $work/cells.v"
} > "$work/cells.ys"
echo "four_state: generating cell models"
yosys -q -l "$work/cells.log" -s "$work/cells.ys" > /dev/null || stop "yosys could not read the Liberty (see $work/cells.log)"

# Add the kit cells that Liberty gives no function, and empty physical-only cells
kit_models="tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv"
sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$work/cells.v" $kit_models > "$work/modelled.txt"
echo $levels | tr ' ' '\n' >> "$work/modelled.txt"
awk '$1 !~ /^(module|input|output|inout|wire|assign|endmodule)$/ && /^ [A-Za-z_][A-Za-z0-9_]* [^ ]+ +\(/ { print $1 }' \
  $(for level in $levels; do echo "$work/$level.v"; done) | sort -u > "$work/masters.txt"
: > "$work/physical.v"
missing=""
for master in $(grep -v -x -F -f "$work/modelled.txt" "$work/masters.txt" || true); do
  case $master in
    TAPCELL*|FILLER*|DECAP*) echo "module $master (); endmodule" >> "$work/physical.v" ;;
    *) missing="$missing $master" ;;
  esac
done
[ -z "$missing" ] || stop "no model for$missing"

# Take the reset away from one control flop when FAULT=1
# Its D pin is tied to its own output, so the flop keeps the unknown value it starts with.
if [ "${FAULT:-0}" = 1 ]; then
  fault_level=${FAULT_LEVEL:-pa_reorder}
  fault_flop=${FAULT_FLOP:-u_intake/desc_ready_inverted_reg}
  echo "four_state: FAULT=1: $fault_flop in $fault_level holds its own output"
  awk -v flop="$fault_flop" '
    /^ [A-Za-z_][A-Za-z0-9_]* [^ ]+ +\(/ { name = $2; sub(/^\\/, "", name); sub(/_cell$/, "", name) }
    FNR == NR { if (name == flop && match($0, /\.QN\([^)]*\)/)) output = substr($0, RSTART + 4, RLENGTH - 5); next }
    name == flop && match($0, /\.D\([^)]*\)/) {
      $0 = substr($0, 1, RSTART - 1) ".D(" output ")" substr($0, RSTART + RLENGTH)
      spoiled++
    }
    { print }
    END { if (spoiled != 1 || output == "") exit 1 }' "$work/$fault_level.v" "$work/$fault_level.v" > "$work/$fault_level.fault.v" \
    || stop "cannot find $fault_flop in $fault_level"
  mv "$work/$fault_level.fault.v" "$work/$fault_level.v"
fi

# Build the simulation
sources="rtl/pa_pkg.sv checks/four_state_tb.sv $work/cells.v $work/physical.v $kit_models"
for level in $levels; do
  sources="$sources $work/$level.v"
done
echo "four_state: building with iverilog"
build_start=$SECONDS
iverilog -g2012 -s four_state_tb -o "$work/four_state_tb.vvp" $sources > "$work/build.log" 2>&1 \
  || stop "iverilog could not build the simulation (see $work/build.log)"
echo "four_state: built in $((SECONDS - build_start)) s"

# Reset from unknown and run idle
run_start=$SECONDS
stdbuf -oL vvp -n "$work/four_state_tb.vvp" 2>&1 | tee "$work/run.log" || true
echo "four_state: simulated in $((SECONDS - run_start)) s, $((SECONDS - start)) s in all"
if ! grep -q '^four_state_tb: PASS' "$work/run.log"; then
  grep -q 'FAIL' "$work/run.log" || stop "the simulation ended without a verdict (see $work/run.log)"
  fail "see $work/run.log"
fi
echo "four_state: PASS"
