#!/usr/bin/env bash
# Out-of-context timing of the whole lane at speed grades 8 and 7
# usage: time_lane.sh [seed ...]
set -euo pipefail
repo=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$repo"
out=build/lane/timing/lane
mkdir -p "$out"
seeds=${*:-1}

sources="rtl/common/lane_pkg.sv rtl/common/sync_bit.sv rtl/common/reset_sync.sv rtl/common/cdc_snapshot.sv
  rtl/gen/regs_pkg.sv rtl/lane/lane_path_pkg.sv rtl/lzfse/lzfse_pkg.sv rtl/emmc/emmc_pkg.sv"
for file in rtl/lane/*.sv rtl/lzfse/*.sv rtl/emmc/*.sv; do
  case $(basename "$file") in
    lane_path_pkg.sv|lzfse_pkg.sv|emmc_pkg.sv|emmc_io.sv|emmc_io_line.sv) ;;
    *) sources="$sources $file" ;;
  esac
done
sources="$sources rtl/top/lane.sv tb/lane/timing/lane_ooc.sv"

echo "synthesizing lane_ooc"
yosys -q -l "$out/yosys.log" \
  -p "read_slang $(echo $sources) --top lane_ooc; synth_ecp5 -nowidelut -top lane_ooc -json $out/lane.json; stat"
sed -n '/Printing statistics/,$p' "$out/yosys.log" | grep -E " (LUT4|CCU2C|TRELLIS_DPR16X4|TRELLIS_FF|DP16KD)$" | tail -5

# Run every grade and seed side by side, at most four at once
jobs=()
for seed in $seeds; do
  for grade in 8 7; do
    echo "placing and routing at grade $grade, seed $seed"
    nextpnr-ecp5 --85k --package CABGA554 --speed "$grade" --out-of-context --seed "$seed" \
      --json "$out/lane.json" --pre-pack tb/lane/timing/clocks.py --placer static \
      --report "$out/report_${grade}_$seed.json" -l "$out/pnr_${grade}_$seed.log" -q &
    jobs+=($!)
  done
done
status=0
for job in "${jobs[@]}"; do wait "$job" || status=1; done

for seed in $seeds; do
  for grade in 8 7; do
    log=$out/pnr_${grade}_$seed.log
    echo "grade $grade seed $seed:"
    grep "Max frequency for clock" "$log" | tail -3 || { echo "no timing in $log"; status=1; }
  done
done
exit "$status"
