#!/bin/sh
# Equivalence reference
# Writes the RTL as word-level cells for the checker, without the scan
# outputs, which only the layout's netlist drives.
set -e
if [ $# -ne 3 ] && [ $# -ne 4 ]; then
  echo "usage: reference.sh REFERENCE SLICES LIBRARY_LIST [RTL_FOLDER]" >&2
  exit 2
fi
reference=$1
slices=$2
libraries=$3
rtl=${4:-rtl}

# Name every library that the synthesis read
set --
while read -r library; do
  set -- "$@" --lib "$library"
done < "$libraries"
if [ $# -eq 0 ]; then
  echo "reference.sh: no library in $libraries" >&2
  exit 1
fi

echo "reference: tlas with SLICES=$slices from $rtl"
gatesyn ref --top tlas -G SLICES="$slices" "$@" --remove-port scan_out \
  --findings "$reference.findings" -o "$reference" "$rtl"/*.sv
