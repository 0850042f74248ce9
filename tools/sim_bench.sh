#!/bin/sh
set -u
filelist=$1
top=$2
seed=$3
log=$4
shift 4

if ! command -v poppy > /dev/null; then
  echo "sim_bench: poppy is not on PATH" > "$log"
  exit 2
fi

# A run past 10 minutes is a failure, never a pass.
timeout 600 poppy sim -f "$filelist" --top "$top" --seed "$seed" --threads 4 --build-threads 4 "$@" > "$log" 2>&1
status=$?
if [ $status -eq 124 ]; then
  echo "sim_bench: stopped after 10 minutes" >> "$log"
fi
exit $status
