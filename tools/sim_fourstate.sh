#!/bin/sh
set -u
filelist=$1
top=$2
seed=$3
log=${4:-/dev/stdout}

if ! command -v poppy > /dev/null; then
  echo "sim_fourstate: poppy is not on PATH" > "$log"
  exit 2
fi

# A run past 20 minutes is a failure, never a pass.
timeout 1200 poppy sim -f "$filelist" --top "$top" --seed "$seed" > "$log" 2>&1
