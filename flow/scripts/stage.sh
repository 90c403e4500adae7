#!/bin/bash
# usage: stage.sh STAMP OUTPUT... -- INPUT... -- COMMAND...
set -euo pipefail

stamp=$1
shift
outputs=()
while [ "$1" != "--" ]; do
  outputs+=("$1")
  shift
done
shift
inputs=()
while [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift

for input in "${inputs[@]}"; do
  if [ ! -f "$input" ]; then
    echo "stage $(basename "$stamp"): input $input is missing" >&2
    exit 1
  fi
done

# contents only, in order, so that a checkout or build folder may move
digest=$(for input in "${inputs[@]}"; do sha256sum <"$input"; done | sha256sum | cut -d' ' -f1)
ready=1
for output in "${outputs[@]}"; do
  [ -f "$output" ] || ready=0
done
if [ "$ready" = 1 ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  echo "stage $(basename "$stamp"): inputs unchanged, skipped"
  exit 0
fi

mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
start=$(date +%s)
echo "stage $(basename "$stamp"): started $(date -u +%FT%TZ)"
"$@"
for output in "${outputs[@]}"; do
  if [ ! -f "$output" ]; then
    echo "stage $(basename "$stamp"): $output was not written" >&2
    exit 1
  fi
done
echo "$digest" >"$stamp"
echo "stage $(basename "$stamp"): done $(date -u +%FT%TZ), $(($(date +%s) - start)) s"
