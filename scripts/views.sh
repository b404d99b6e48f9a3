#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
root=$PWD

level=${VIEWS_LEVEL:?VIEWS_LEVEL names the level}
out=${VIEWS_OUT:?VIEWS_OUT names the output folder}
vars=${VIEWS_VARS:?VIEWS_VARS names the level flow settings (vars.sh)}
odb=${VIEWS_ODB:?VIEWS_ODB names the final database}
parasitics=${VIEWS_PARASITICS:?VIEWS_PARASITICS names the folder of sign-off extraction}
report=${VIEWS_REPORT:?VIEWS_REPORT names the sign-off report of the level}
corners="slow typical fast"
threads=${VIEWS_THREADS:-2}
flow_home=${FLOW_HOME:?FLOW_HOME names the flow}

failed=0
fail() {
  echo "FAIL: $*"
  failed=1
}

rm -rf "$out"
mkdir -p "$out/logs"

# Sign-off's parasitics are taken only when its report records this database. Parasitics of another build are
# left out, so that no view is written from them.
extracted=0
if [ ! -s "$report" ]; then
  fail "missing input $report"
elif [ ! -s "$odb" ]; then
  fail "missing input $odb"
else
  sha=$(sha256sum < "$odb" | cut -d ' ' -f 1)
  if python3 -c 'import json, sys
inputs = json.load(open(sys.argv[1]))["inputs"]
sys.exit(0 if any(path.endswith(".odb") and digest == sys.argv[2] for path, digest in inputs.items()) else 1)' \
      "$report" "$sha"; then
    extracted=1
  else
    fail "$report records no database with the sha256 of $odb, so its parasitics belong to another build"
  fi
fi

# copies
copy() {
  if [ -s "$1" ]; then
    cp "$1" "$2"
  else
    fail "missing input $1"
  fi
}
copy "${VIEWS_GDS:?VIEWS_GDS names the GDS}" "$out/$level.gds"
copy "${VIEWS_NETLIST:?VIEWS_NETLIST names the final netlist}" "$out/$level.v"
for mode in func shift; do
  copy "constraints/$level.$mode.sdc" "$out/$level.$mode.sdc"
done
declare -A process=([slow]=SS [typical]=TT [fast]=FF)
if [ $extracted -eq 1 ]; then
  for corner in $corners; do
    copy "$parasitics/${process[$corner]}.spef" "$out/${level}_$corner.spef"
  done
fi

# The timing model is written without the port driver, which write_timing_model would count into every arc.
sed '/set_driving_cell/d' "constraints/$level.func.sdc" > "$out/logs/model.sdc"

# one session per corner and view
declare -A kit=([slow]=WC [typical]=TC [fast]=BC)
session() {
  local corner=$1 name=$2
  shift 2
  local libraries=${kit[$corner]}_NLDM_LIB_FILES
  local macros=${VIEWS_PARTITION:+$VIEWS_PARTITION/smem_bank_$corner.lib}
  (
    . "$vars" &&
    cd "$flow_home" &&
    export "${corner^^}_LIB_FILES=${!libraries} ${macros:-$ADDITIONAL_LIBS}" &&
    env CORNERS="$corner" VIEWS_ODB="$odb" VIEWS_SPEF="$out/${level}_$corner.spef" "$@" \
      openroad -exit -no_init -no_splash -threads "$threads" "$root/scripts/views.tcl"
  ) > "$out/logs/${name}_$corner.log" 2>&1 || fail "session $name $corner, see $out/logs/${name}_$corner.log"
}

for corner in $corners; do
  if [ ! -s "$out/${level}_$corner.spef" ]; then
    fail "no $corner sessions without the $corner parasitics"
    continue
  fi
  if [ -n "${VIEWS_PARTITION:-}" ] && [ ! -s "$VIEWS_PARTITION/smem_bank_$corner.lib" ]; then
    fail "missing input $VIEWS_PARTITION/smem_bank_$corner.lib"
    continue
  fi
  lef=()
  if [ "$corner" = slow ]; then
    lef=(VIEWS_LEF=$out/$level.lef)
  fi
  session "$corner" model VIEWS_SDC="$out/logs/model.sdc" VIEWS_LIB="$out/${level}_$corner.lib" "${lef[@]}"
  for mode in func shift; do
    session "$corner" "$mode" VIEWS_SDC="$root/constraints/$level.$mode.sdc" \
      VIEWS_SDC_OUT="$out/${level}_${mode}_$corner.sdc"
  done
done

# notes for the integrator
if [ -n "${VIEWS_PARTITION:-}" ]; then
  layout="Layout, with the layout of the partitions merged in"
  netlist="Final netlist, with the partitions as instances of smem_bank"
  model="The partitions are timed by the models in the smem_bank folder. The ports on ctrl_clk (axi_*) and
ctrl_rst_n have no arcs, because ctrl_clk is generated inside the top and write_timing_model relates arcs to clock
ports only. These ports must be timed with the netlists and SPEF against their budgets."
else
  layout="Layout"
  netlist="Final netlist"
  model="The SRAMs have a typical timing view only, so the slow and fast models are estimates on every path
through an SRAM."
fi
{
  echo "Hand-off views of $level, written by make views (scripts/views.sh) from the final database and the"
  echo "parasitics of the sign-off run on that database."
  echo
  printf "%-28s %s\n" \
    "$level.gds" "$layout" \
    "$level.lef" "Abstract" \
    "$level.v" "$netlist" \
    "${level}_CORNER.lib" "Timing model at the slow, typical and fast corners" \
    "${level}_CORNER.spef" "Parasitics of sign-off's extraction (SS, TT, FF)" \
    "$level.MODE.sdc" "Constraints of the func and shift modes, as sign-off read them" \
    "${level}_MODE_CORNER.sdc" "The same constraints resolved for one corner"
  cat << EOF

Each timing model is of the func mode with propagated clocks, written without the port driver, so that the
driver is counted once by the analysis that reads the model.

$model

The models' min_clock_tree_path and max_clock_tree_path at the clock port are what write_timing_model derives, and
need not be the earliest and latest arrival at a clock pin. The model sessions read these arrivals (rising edge,
early to late; blocks are macros and partitions, at their clock pins, before their own insertion delay):
$(grep -h "^clock pin arrival" "$out"/logs/model_*.log 2>/dev/null | sed 's/^clock pin arrival /  /')
Balance the clock outside the block against the mean arrivals that the resolved constraints count from.

The kit has one extraction rule set, so the three SPEF files hold the same values.

$level.func.sdc and $level.shift.sdc source /opt/signoff/sdc.tcl, which is part of the installed sign-off and is
not handed over. Their port delays call its procedure at_mean_arrival CLOCK, which returns
"-clock CLOCK -reference_pin PIN" with PIN the clock pin of the register whose arrival lies nearest the mean
arrival of the registers on CLOCK, so that every port budget counts from the mean clock arrival. To read these
files elsewhere, define at_mean_arrival with that result. The resolved files need neither. Each was written by
write_sdc in a session of its corner with the netlist and SPEF above, and names the pin that at_mean_arrival
chose there.
EOF
} > "$out/README"

# every view present and not empty
views=(README "$level.gds" "$level.v" "$level.lef" "$level.func.sdc" "$level.shift.sdc")
for corner in $corners; do
  views+=("${level}_$corner.lib" "${level}_$corner.spef" "${level}_func_$corner.sdc" "${level}_shift_$corner.sdc")
done
for view in "${views[@]}"; do
  if [ ! -s "$out/$view" ]; then
    fail "missing or empty view $out/$view"
  fi
done
for corner in $corners; do
  if ! grep -q "^clock pin arrival $corner registers: " "$out/logs/model_$corner.log" 2>/dev/null; then
    fail "no clock pin arrivals of the registers in $out/logs/model_$corner.log"
  fi
done

grep -h "^mean clock arrival" "$out"/logs/func_*.log 2>/dev/null
grep -h "^clock pin arrival" "$out"/logs/model_*.log 2>/dev/null
if [ $failed -eq 0 ]; then
  echo "views $level: ${#views[@]} files in $out"
else
  echo "views $level: FAIL"
fi
exit $failed
