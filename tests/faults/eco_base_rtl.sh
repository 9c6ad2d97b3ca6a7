#!/bin/sh
# Deliberate test bug: release 1.1's RTL in place of the patched copy
# The ECO's bench must fail on it (ID 0x544C0001, no ERROR_INFO).
set -e
rm -rf build/tlas_eco/rtl
mkdir -p build/tlas_eco/rtl
cp rtl/*.sv build/tlas_eco/rtl/
echo "fault: build/tlas_eco/rtl holds release 1.1's RTL"
