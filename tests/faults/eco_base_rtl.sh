#!/bin/sh
# Deliberate test bug: release 1.1's RTL in place of the patched copy
# The release bench must fail on it (ID 0x544C0001, no ERROR_INFO).
set -e
rm -rf build/tlas_release/rtl
mkdir -p build/tlas_release/rtl
cp rtl/*.sv build/tlas_release/rtl/
echo "fault: build/tlas_release/rtl holds release 1.1's RTL"
