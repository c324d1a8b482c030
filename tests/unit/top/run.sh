#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit_top
mkdir -p "$build"

rtl=$root/rtl
sim=$root/sim
bench=$root/tests/unit/top

declare -A files
files[tb_cpe]="$bench/tb_top_model.sv $bench/tb_cpe.sv $rtl/feq_cpe.sv $rtl/feq_clock_gate.sv $sim/ICGx2_ASAP7_75t_R.sv"
files[tb_reorder]="$bench/tb_reorder.sv $rtl/feq_reorder.sv $rtl/feq_top_out.sv $rtl/feq_sram_sp.sv $rtl/feq_clock_gate.sv $sim/ICGx2_ASAP7_75t_R.sv $sim/fakeram7_128x64.sv"
files[tb_apb]="$bench/tb_apb.sv $rtl/feq_apb.sv $rtl/feq_reset.sv $rtl/feq_sync.sv"
files[tb_top]="$bench/tb_top_model.sv $bench/tb_top.sv $bench/feq_part_stub.sv $rtl/feq_top.sv $rtl/feq_top_in.sv $rtl/feq_edge.sv $rtl/feq_cpe.sv $rtl/feq_reorder.sv $rtl/feq_top_out.sv $rtl/feq_apb.sv $rtl/feq_reset.sv $rtl/feq_sync.sv $rtl/feq_clock_gate.sv $rtl/feq_sram_sp.sv $sim/ICGx2_ASAP7_75t_R.sv $sim/fakeram7_128x64.sv"

benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
  benches=(tb_cpe tb_reorder tb_apb tb_top)
fi

failed=0
for bench_name in "${benches[@]}"; do
  rm -rf "$build/$bench_name"
  # shellcheck disable=SC2086
  verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module "$bench_name" \
    -Mdir "$build/$bench_name" -o "$bench_name" ${files[$bench_name]} > "$build/$bench_name.build.log" 2>&1 \
    || { echo "$bench_name: build failed, see $build/$bench_name.build.log"; failed=1; continue; }
  for seed in ${SEEDS:-1 2 3}; do
    if "$build/$bench_name/$bench_name" +verilator+rand+reset+2 +verilator+seed+$seed +seed=$seed \
        > "$build/$bench_name.$seed.log" 2>&1; then
      grep "^$bench_name:" "$build/$bench_name.$seed.log" | sed "s/^/seed $seed /"
    else
      echo "$bench_name seed $seed: FAILED, see $build/$bench_name.$seed.log"
      failed=1
    fi
  done
done
exit $failed
