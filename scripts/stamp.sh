#!/usr/bin/env bash
set -euo pipefail

stamp=$1
shift
next=$stamp.next
saved=$stamp.saved
trap 'rm -f "$next"' EXIT
mkdir -p "$(dirname "$stamp")"

# A dry run (make -n or -q) must rewrite a stamp to show its stage as out of
# date. It keeps the stamp it replaced, and every later run puts that back
# first, so that looking leaves the build as it was. An empty copy stands for
# a stamp that did not exist.
flags=${MAKEFLAGS-}
flags=${flags%% *}
dry_run=false
case $flags in
  *n* | *q*) dry_run=true ;;
esac

if [ -e "$saved" ]; then
  if [ -s "$saved" ]; then
    mv "$saved" "$stamp"
  else
    rm -f "$saved" "$stamp"
  fi
fi

{
  for name in $STAMP_VARIABLES; do
    echo "$name=${!name-}"
  done
  for file in "$@"; do
    # A dry run gets here before the earlier stage has written its record.
    if [ -e "$file" ]; then
      sha256sum "$file"
    else
      echo "missing $file"
    fi
  done
} > "$next"

# Make compares the date of the stamp, so it is rewritten only on a change.
if ! cmp -s "$next" "$stamp"; then
  if $dry_run; then
    if [ -e "$stamp" ]; then
      cp -p "$stamp" "$saved"
    else
      : > "$saved"
    fi
  fi
  mv "$next" "$stamp"
fi
