#!/bin/bash
# Runs one stage of the flow, unless the content of its inputs is unchanged
# since its last run. Usage:
#   stage.sh NAME PREVIOUS ODB FILE... -- TARGET...
# PREVIOUS is the stamp of the stage before (or -), ODB the database that the
# stage leaves, FILE the scripts and settings it reads, TARGET the flow's steps.
set -euo pipefail

name=$1
previous=$2
odb=$3
shift 3
inputs=()
while [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift

stamps=$WORK_HOME/stamps
mkdir -p "$stamps" "$WORK_HOME/def"
stamp=$stamps/$name

wanted=$( {
  [ "$previous" = "-" ] || cat "$previous"
  sha256sum "${inputs[@]}" | cut -d' ' -f1
  printf '%s\n' "$@"
} | sha256sum | cut -d' ' -f1 )

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$wanted" ] && [ -f "$odb" ]; then
  echo "$name: inputs unchanged, kept $odb"
  exit 0
fi

rm -f "$stamp"
start=$(date +%s)
$ORFS "$@"
def=$WORK_HOME/def/$name.def
ODB_IN=$odb DEF_OUT=$def $OPENROAD_EXE -exit -no_init -threads "$NUM_CORES" "$(dirname "$0")/write_def.tcl"
echo "$wanted" > "$stamp"
echo "$name: done in $(( $(date +%s) - start )) s, $def"
