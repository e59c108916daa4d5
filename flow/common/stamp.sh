#!/usr/bin/env bash
set -euo pipefail

stamp=$1
shift
files=()
settings=()
while (($#)); do
  if [[ $1 == -- ]]; then
    shift
    settings=("$@")
    break
  fi
  files+=("$1")
  shift
done

hash=$( { sha256sum -- "${files[@]}"; printf '%s\n' "${settings[@]}"; } | sha256sum | cut -d' ' -f1)

# The stamp is rewritten only when the hash moves, so that make redoes a stage
# on a change of content and never on a date alone.
if [[ ! -f $stamp || $(<"$stamp") != "$hash" ]]; then
  mkdir -p "$(dirname "$stamp")"
  echo "$hash" >"$stamp"
fi
