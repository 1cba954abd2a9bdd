#!/usr/bin/env bash
# Fails where a constraint named an object that the design lacks, or did
# nothing, in the logs of the layout steps given.
set -euo pipefail

if grep -E 'STA-0(349|363|366|471)|\[WARNING STA-[0-9]+\] .* not found' "$@"; then
  echo "a constraint matches nothing in the design" >&2
  exit 1
fi
