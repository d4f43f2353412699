#!/usr/bin/env bash
# Place and route one seed of the synthesized design and pack the bitstream
set -uo pipefail
lanes=${LANES:-24}
seed=${SEED:-1}
synth=${SYNTH:-build/synth_${lanes}}
out=${OUT:-build/pnr_${lanes}/seed${seed}}
mkdir -p "$out"

nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json "$synth/emulator.json" \
  --lpf constraints/emulator.lpf \
  ${FLOORPLAN:---pre-place flow/floorplan.py} \
  --placer ${PLACER:-static} --router ${ROUTER:-router2} --seed "$seed" \
  ${PNR_OPTIONS:-} \
  --report "$out/report.json" --detailed-timing-report \
  --write "$out/routed.json" --sdf "$out/routed.sdf" \
  --textcfg "$out/emulator.config" \
  --log "$out/nextpnr.log"
routed=$?

# A failed timing check still leaves the report, and a routed design still
# gets its bitstream and the hold and crossing check, so the run fails at
# the end.
if [ -f "$out/report.json" ]; then
  python3 flow/timing_summary.py "$out/report.json" "$out/nextpnr.log" | tee "$out/summary.txt"
fi
if [ -f "$out/routed.json" ]; then
  python3 tools/placement_png.py --depth 3 "$out/routed.json" "$out/placement.png" > "$out/placement_legend.txt"
fi
grep -q "Routing complete" "$out/nextpnr.log" && [ -f "$out/emulator.config" ] \
  || { echo "nextpnr failed (exit $routed)"; exit 1; }

ecppack --compress "$out/emulator.config" "$out/emulator.bit" || exit 1

# hold and clock crossings on the routed delays
python3 tools/sta/check.py --netlist "$out/routed.json" --sdf "$out/routed.sdf" \
  --crossings doc/crossings.tsv --report "$out/sta.txt" > "$out/sta.out" 2>&1
sta=$?
tail -3 "$out/sta.out"
grep -q "timing: PASS" "$out/summary.txt" && [ $routed -eq 0 ] && [ $sta -eq 0 ]
