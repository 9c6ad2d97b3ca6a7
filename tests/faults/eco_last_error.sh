#!/bin/sh
# Deliberate test bug: ERROR_INFO keeps the last error instead of the first
# The patched copy is rebuilt, then the register block's load condition is
# changed so that every counted error loads ERROR_INFO.
set -e
rm -rf build/tlas_eco/rtl
mkdir -p build/tlas_eco/rtl
cp rtl/*.sv build/tlas_eco/rtl/
patch -s -p1 -d build/tlas_eco/rtl < eco/rtl.patch
patch -s -p1 -d build/tlas_eco/rtl < tests/faults/eco_last_error.patch
echo "fault: build/tlas_eco/rtl loads ERROR_INFO on every counted error"
