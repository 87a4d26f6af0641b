#!/bin/bash
# Runs a flow stage unless its inputs' content and its command are those of its last good run.
# usage: flow/stage.sh NAME "OUTPUTS" "INPUTS" COMMAND...
set -euo pipefail

name=$1
outputs=$2
inputs=$3
shift 3

stamps=$FLOW_BUILD/stamps
logs=$FLOW_BUILD/logs
mkdir -p "$stamps" "$logs"

digest=$(
  printf '%q ' "$@"
  echo
  for file in $inputs; do
    echo "$file $(sha256sum < "$file")"
  done
)
digest=$(sha256sum <<< "$digest" | cut -d' ' -f1)

current=1
[[ -f $stamps/$name && $(cat "$stamps/$name") == "$digest" ]] || current=0
for file in $outputs; do
  [[ -f $file ]] || current=0
done
if (( current )); then
  echo "$name: up to date"
  exit 0
fi

rm -f "$stamps/$name"
echo "$name: running, log in $logs/$name.log"
start=$SECONDS
if ! "$@" > "$logs/$name.log" 2>&1; then
  tail -n 30 "$logs/$name.log"
  echo "$name: failed"
  exit 1
fi
for file in $outputs; do
  [[ -f $file ]] || { echo "$name: $file was not written"; exit 1; }
done
echo "$digest" > "$stamps/$name"
echo "$name: done in $((SECONDS - start)) s"
