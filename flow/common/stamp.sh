#!/bin/bash
# Stage stamp keyed on content. Usage: stamp.sh STAMP FILE... < variable lines
#
# The stamp holds one hash of the input files' contents and of the stage's variables on
# stdin. It is rewritten only when that hash changes, so make reruns a stage when its
# inputs change in content, never because a file was touched or rewritten unchanged.
set -euo pipefail

stamp=$1
shift
mkdir -p "$(dirname "$stamp")"

{
  for file in "$@"; do
    printf '%s ' "$file"
    sha256sum < "$file"
  done
  sort
} | sha256sum > "$stamp.new"

if cmp -s "$stamp.new" "$stamp"; then
  rm "$stamp.new"
else
  mv "$stamp.new" "$stamp"
  echo "stage inputs changed: $stamp"
fi
