#!/bin/sh
# Four-state simulation
# tools/simulate.sh FILE_LIST TOP SEED [PLUSARG...]
set -e
list=$1
top=$2
seed=$3
shift 3

# Cell models run without their specify blocks, as zero-delay logic
exec ${POPPY:-poppy} sim --threads "${SIM_THREADS:-4}" -nospecify -f "$list" --top "$top" --seed "$seed" "$@"
