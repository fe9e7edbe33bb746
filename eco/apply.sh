#!/usr/bin/env bash
# Patched copy of the sources

set -euo pipefail
cd "$(dirname "$0")/.."
out=${1:-build/eco/src}

# Copy the released sources and apply every patch
rm -rf "$out"
mkdir -p "$out"
cp -r rtl model tb "$out"/
for patch in eco/rtl.patch eco/model.patch eco/tb.patch; do
  if [ ! -f "$patch" ]; then
    echo "eco: ERROR missing $patch"
    exit 1
  fi
  echo "eco: applying $patch"
  patch -s -p1 -d "$out" < "$patch"
done
echo "eco: patched sources in $out"
