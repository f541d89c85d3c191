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
options=(--top "$top" -f "$filelist" -nospecify --threads "${THREADS:-4}")

# Start every flop and latch of the kit's models at a value drawn from the
# seed. Their tables hold the state, so other registers and memories still
# start at X.
if [ -n "${SIM_RANDOM_SEED:-}" ]; then
  options+=(-initreg "random:${SIM_RANDOM_SEED}")
fi

# Unit and precision of files that set none
if [ -n "${SIM_TIMESCALE:-}" ]; then
  options+=(--timescale "$SIM_TIMESCALE")
fi

exec poppy sim "${options[@]}" "$@"
