#!/bin/sh
# Deliberate test bug: a faulty copy of the patched RTL
# The patched copy is rebuilt, then the fault patch given is applied to it.
set -e
fault=$1
test -f "$fault"
rm -rf build/tlas_eco/rtl
mkdir -p build/tlas_eco/rtl
cp rtl/*.sv build/tlas_eco/rtl/
patch -s -p1 -d build/tlas_eco/rtl < eco/rtl.patch
patch -s -p1 -d build/tlas_eco/rtl < "$fault"
echo "fault: build/tlas_eco/rtl with $fault"
