#!/usr/bin/env bash
# Content stamp of a stage's inputs
# Writes STAMP only when the names and contents of the files, or the values of
# the settings that they read, differ from the last run, so that make redoes a
# stage when its inputs change and not when a new checkout gives them new
# dates.
set -euo pipefail
if [[ $# -lt 2 ]]; then
  echo "content_stamp: usage: content_stamp.sh STAMP FILE..." >&2
  exit 2
fi
stamp=$1
shift
for file in "$@"; do
  if [[ ! -f $file ]]; then
    echo "content_stamp: missing input $file" >&2
    exit 1
  fi
done

# Find the settings that the scripts read from the environment
# A setting given on make's command line reaches a stage only through the
# environment, so its value is part of the stamp.
settings=$(grep -ohE '(flow_env|setting|env_list) [A-Z][A-Z0-9_]+|env\([A-Z][A-Z0-9_]+\)' "$@" \
  | grep -oE '[A-Z][A-Z0-9_]+' | LC_ALL=C sort -u || true)
digest=$(
  for file in "$@"; do printf '%s ' "$(realpath --relative-to=. "$file")"; sha256sum <"$file"; done
  for name in $settings; do printf '%s=%s\n' "$name" "${!name-<unset>}"; done
)
digest=$(sha256sum <<<"$digest" | cut -d' ' -f1)
if [[ -f $stamp && $(cat "$stamp") == "$digest" ]]; then
  exit 0
fi
mkdir -p "$(dirname "$stamp")"
echo "$digest" >"$stamp"
echo "content_stamp: inputs of $(basename "$(dirname "$stamp")") changed"
