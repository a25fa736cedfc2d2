#!/usr/bin/env bash
# The 1.1 sources: a copy of the 1.0 RTL, bench, model and tests with the patches of eco/ applied.
set -euo pipefail
cd "$(dirname "$0")/.."

source=${ECO_SOURCE:-build/dpd_tx_eco/src}
rm -rf "$source"
mkdir -p "$source"
cp -r rtl tb model tests "$source"/
cp eco/design.json "$source"/design.json

# A patch must apply exactly, without fuzz.
for patch in eco/*.patch; do
  echo "eco_source: $patch"
  patch -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch -d "$source" < "$patch"
done

# Synthesis reads flow/ beside the sources.
ln -s "$PWD/flow" "$source"/flow
