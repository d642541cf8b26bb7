#!/usr/bin/env bash
# Content stamp for a flow stage

set -euo pipefail

# Take the stamp, the input files, then the settings after --
stamp=$1
shift
files=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  files+=("$1")
  shift
done
[ $# -gt 0 ] && shift

# Hash each input's content
mkdir -p "$(dirname "$stamp")"
{
  for file in "${files[@]}"; do
    if [ ! -f "$file" ]; then
      echo "stamp.sh: missing input $file" >&2
      exit 1
    fi
    printf '%s %s\n' "$(sha256sum < "$file" | cut -d' ' -f1)" "${file#"$PWD"/}"
  done
  for setting in "$@"; do
    printf 'setting %s\n' "$setting"
  done
} > "$stamp.new"

# Touch the stamp only when the hash changed, so that make reruns a stage
# only when the content of an input changed
if cmp -s "$stamp.new" "$stamp"; then
  rm -f "$stamp.new"
else
  mv "$stamp.new" "$stamp"
  echo "Stamp $(basename "$stamp"): inputs changed"
fi
