#!/usr/bin/env bash
# Hand-off copy of a SPEF file
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "copy_spef: FAIL usage: copy_spef.sh SOURCE TARGET"
  exit 1
fi
source_file=$1
target_file=$2
if [ ! -r "$source_file" ]; then
  echo "copy_spef: FAIL cannot read $source_file"
  exit 1
fi

# Check for exactly one date line
dates=$(grep -c '^\*DATE ' "$source_file" || true)
if [ "$dates" != 1 ]; then
  echo "copy_spef: FAIL $source_file has $dates *DATE lines, not one"
  exit 1
fi

# Write the copy with a fixed date
# Extraction writes the time of the run into *DATE, which would keep a rebuild
# of one commit from matching the released checksums.
sed 's/^\*DATE .*/*DATE "00:00:00 Thursday January 1, 1970"/' "$source_file" > "$target_file.partial"
mv "$target_file.partial" "$target_file"
echo "copy_spef: wrote $target_file with a fixed date"
