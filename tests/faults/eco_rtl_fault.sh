#!/bin/sh
# Deliberate test bug: a faulty copy of the patched RTL
# The patched copy is rebuilt, then each fault patch given is applied to it.
set -e
test $# -gt 0
rm -rf build/tlas_release/rtl
mkdir -p build/tlas_release/rtl
cp rtl/*.sv build/tlas_release/rtl/
patch -s -p1 -d build/tlas_release/rtl < eco/rtl.patch
for fault in "$@"; do
  test -f "$fault"
  patch -s --no-backup-if-mismatch -p1 -d build/tlas_release/rtl < "$fault"
  echo "fault: build/tlas_release/rtl with $fault"
done
