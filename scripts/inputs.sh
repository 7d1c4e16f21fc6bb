#!/bin/bash
set -euo pipefail

record=$1
shift

fresh=$(mktemp)
trap 'rm -f "$fresh"' EXIT
{
  yosys -V
  openroad -version
  klayout -v
  echo "PDK_ROOT $PDK_ROOT"
  sha256sum "$@" | sed 's|  .*/|  |'
} > "$fresh"

# the record changes, and so its date, only when a tool or the content of an input changed. inputs are
# named without their folder, so that a stage folder can be copied and resumed
if ! cmp -s "$fresh" "$record"; then
  mkdir -p "$(dirname "$record")"
  cp "$fresh" "$record"
fi
