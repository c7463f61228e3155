#!/bin/sh
# Rewrites the stamp only when the content of its inputs changes, so that
# make reruns a stage on new content and never on a new date alone.
set -eu
stamp=$1
shift
digest=$(for input in "$@"; do
  case $input in
    *=*) echo "$input" ;;
    *) sha256sum "$input" ;;
  esac
done | sha256sum | cut -d ' ' -f 1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
  echo "$digest" > "$stamp"
fi
