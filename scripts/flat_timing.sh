#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

out=${FLAT_OUT:?FLAT_OUT names the output folder}
modes=${FLAT_MODES:-func shift}
corners=${FLAT_CORNERS:-slow fast}
export FLAT_OUT FLAT_PLATFORM=${FLAT_PLATFORM:-$FLOW_HOME/platforms/asap7}
mkdir -p "$out"

if ! command -v sta > /dev/null; then
  echo "FAIL: sta is not on the path"
  exit 2
fi

# one sta session per mode and corner, the corners of a mode side by side
session() {
  local mode=$1 corner=$2
  local top_spef=FLAT_TOP_SPEF_${corner^^}
  local bank_spef=FLAT_BANK_SPEF_${corner^^}
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SDC=${FLAT_SDC_DIR:-constraints}/knoll_smem.$mode.sdc \
    FLAT_TOP_SPEF=${!top_spef:-} FLAT_BANK_SPEF=${!bank_spef:-} \
    sta -no_init -no_splash -exit -threads 1 scripts/flat_timing.tcl > "$out/${mode}_$corner.log" 2>&1
}

failed=0
for mode in $modes; do
  pids=()
  for corner in $corners; do
    session "$mode" "$corner" &
    pids+=($!)
  done
  for pid in "${pids[@]}"; do
    wait "$pid" || failed=1
  done
done

# summary
for mode in $modes; do
  for corner in $corners; do
    log=$out/${mode}_$corner.log
    line=$(grep "^flat $mode $corner: " "$log")
    if [ -z "$line" ]; then
      echo "flat $mode $corner: no result, see $log"
      tail -n 5 "$log" | sed 's/^/  /'
      failed=1
      continue
    fi
    echo "$line"
    case $line in
      *": PASS") ;;
      *) grep "^FAIL: " "$log" | sed 's/^/  /'; failed=1 ;;
    esac
  done
done
echo "logs: $out"
exit $failed
