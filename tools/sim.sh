#!/usr/bin/env bash
# Four-state simulation with poppy

set -euo pipefail

if [ "$#" -lt 2 ]; then
  echo "usage: sim.sh TOP FILELIST [PLUSARG...]" >&2
  exit 2
fi
top="$1"
filelist="$2"
shift 2

# Registers and memories start at X, which is poppy's default. Cell timing
# checks are off, so that kit cells run with zero delay.
exec poppy sim --top "$top" -f "$filelist" -nospecify --threads "${THREADS:-4}" "$@"
