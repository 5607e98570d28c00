#!/bin/bash
# Runs one flow stage unless its inputs are those of its last run.
# usage: stage.sh STAMPS NAME PREVIOUS 'INPUT...' -- COMMAND...
# The stage's key is a SHA-256 over the key of the stage before it (PREVIOUS, or - for the first), the content
# of each INPUT file or folder, the tool versions and the command line (with the checkout's path, the current
# folder, replaced by '.'). A stage whose stamp (STAMPS/NAME)
# holds that key is not run again, so a build folder kept from an earlier session resumes at the first stage
# whose inputs changed, whatever the files' dates. The stamp is removed before the stage runs and written only
# when it ends without error, so an interrupted stage runs again.
set -euo pipefail
stamps=$1 name=$2 previous=$3 inputs=$4
shift 4
if [ "${1:-}" != "--" ] || [ $# -lt 2 ]; then
  echo "stage.sh: usage: stage.sh STAMPS NAME PREVIOUS 'INPUT...' -- COMMAND..." >&2
  exit 2
fi
shift
mkdir -p "$stamps"
key=$(
  if [ "$previous" != - ]; then
    if [ ! -s "$stamps/$previous" ]; then
      echo "stage.sh: stage $name needs stage $previous, which has no stamp in $stamps" >&2
      exit 3
    fi
    cat "$stamps/$previous"
  fi
  for input in $inputs; do
    if [ ! -e "$input" ]; then
      echo "stage.sh: input $input of stage $name is missing" >&2
      exit 3
    fi
    find "$input" -type f -not -name '*.pyc' -print0 | LC_ALL=C sort -z | xargs -0 sha256sum
  done
  openroad -version 2>&1 | head -1
  yosys -V 2>&1 | head -1
  # the checkout's own path is left out, so that a build folder kept from another checkout of the same files
  # resumes there too
  printf '%s\n' "$@" | sed -e "s#$(pwd -P)#.#g" -e "s#$(pwd)#.#g"
) || exit $?
key=$(printf '%s' "$key" | sha256sum | cut -d' ' -f1)
if [ -s "$stamps/$name" ] && [ "$(cat "$stamps/$name")" = "$key" ]; then
  echo "stage $name: inputs unchanged since its last run (key ${key:0:12}), not run again"
  exit 0
fi
rm -f "$stamps/$name"
echo "stage $name: running (key ${key:0:12}) from $(date -u +%FT%TZ)"
"$@"
echo "$key" > "$stamps/$name"
echo "stage $name: done at $(date -u +%FT%TZ)"
