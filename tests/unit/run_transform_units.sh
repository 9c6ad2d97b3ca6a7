#!/usr/bin/env bash
# FMA and transform unit testbenches
set -euo pipefail
cd "$(dirname "$0")/../.."

build="${BUILD_DIR:-build}/unit_transform"
jobs="${JOBS:-4}"
icg_model="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
lint="-Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD"
status=0
mkdir -p "$build"

# Check one run's log for its PASS line
check() {
    local name=$1
    local log=$2
    if grep -q ": PASS" "$log"; then
        echo "unit: $name PASS"
    else
        echo "unit: $name FAIL (see $log)"
        status=1
    fi
}

# Build and run the FMA testbench on the model's vectors, then on random operands
# The clock gates run on the kit's own cell model, read in place.
echo "unit: building tlas_fma_tb"
verilator --binary --timing -j "$jobs" $lint --top-module tlas_fma_tb -Mdir "$build/fma" \
    "$icg_model" tests/unit/tlas_fp32_reference.sv rtl/tlas_clock_gate.sv rtl/tlas_fma_recode.sv rtl/tlas_fma_core.sv \
    rtl/tlas_fma.sv tests/unit/tlas_fma_tb.sv > "$build/fma_build.log" 2>&1
"$build/fma/Vtlas_fma_tb" +verilator+seed+1 +vectors=tests/cases/fma_vectors.hex +count=20000 | tee "$build/fma_vectors.log"
check "fma vectors" "$build/fma_vectors.log"
"$build/fma/Vtlas_fma_tb" +verilator+seed+2 +count=300000 | tee "$build/fma_random.log"
check "fma random" "$build/fma_random.log"

# Build and run the transform testbench at the smallest, planned and largest slice counts
for slices in 3 6 9; do
    echo "unit: building tlas_transform_tb with $slices slices"
    verilator --binary --timing -j "$jobs" $lint -GSLICES="$slices" --top-module tlas_transform_tb -Mdir "$build/transform_$slices" \
        "$icg_model" tests/unit/tlas_fp32_reference.sv rtl/tlas_clock_gate.sv rtl/tlas_fma_recode.sv rtl/tlas_fma_core.sv rtl/tlas_fma_slice.sv \
        rtl/tlas_transform.sv tests/unit/tlas_transform_tb.sv > "$build/transform_${slices}_build.log" 2>&1
    "$build/transform_$slices/Vtlas_transform_tb" +verilator+seed+3 +vectors=tests/cases/transform_vectors.hex +count=3000 | tee "$build/transform_$slices.log"
    check "transform $slices slices" "$build/transform_$slices.log"
done

if [ "$status" -eq 0 ]; then
    echo "unit: PASS"
else
    echo "unit: FAIL"
fi
exit "$status"
