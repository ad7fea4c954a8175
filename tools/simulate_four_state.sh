#!/usr/bin/env bash
# RTL in four states from X, at the thread count given in SIMULATION_THREADS.
set -euo pipefail
list=$1
top=$2
exec poppy sim -f "$list" --top "$top" --timescale 1ns/1ps --threads "${SIMULATION_THREADS:-2}" --seed 1
