#!/bin/sh
# Four-state simulation of a testbench: tools/simulate.sh TOP FILE_LIST [+PLUSARG...]
# START_STATE=N starts the module icache from random state N.
set -eu
top=$1
list=$2
shift 2
start=""
if [ -n "${START_STATE:-}" ]; then
    start="--two-state=random:$START_STATE --two-state-module icache"
fi
exec poppy sim $start -f "$list" --top "$top" --seed 1 "$@"
