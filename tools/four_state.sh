#!/bin/sh
# Four-state simulation hook
set -u
list=$1
top=$2
shift 2

# Leave out specify blocks, so that the kit's cell models run with no delay or timing check
# and an unknown can come only from the logic
exec ${SIM_CMD:-poppy} sim -nospecify -f "$list" --top "$top" "$@"
