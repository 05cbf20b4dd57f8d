#!/usr/bin/env bash
# Usage: check_digests.sh DIGESTS RELEASE=DATABASE ...
set -u -o pipefail

digests=$1
shift
[ -f "$digests" ] || { echo "check_digests: FAIL no digest file $digests"; exit 1; }
status=0
for pair in "$@"; do
  release=${pair%%=*}
  database=${pair#*=}
  recorded=$(awk -v release="$release" '$1 == release { print $2 }' "$digests")
  if [ -z "$recorded" ]; then
    echo "check_digests: FAIL $digests records no digest of release $release"
    status=1
    continue
  fi
  if [ ! -f "$database" ]; then
    echo "check_digests: FAIL release $release: $database not found"
    status=1
    continue
  fi
  actual=$(sha256sum "$database" | cut -d' ' -f1)
  # A short record is a prefix of the digest
  if [ "${actual#"$recorded"}" = "$actual" ]; then
    echo "check_digests: FAIL the rebuilt final database of release $release ($database) has SHA-256 $actual," \
      "not the recorded $recorded. Going on from it needs its own sign-off as release $release with figures" \
      "equal to its rows of runs/signoff.csv, and a record of the first stage whose digest differs."
    status=1
  else
    echo "check_digests: release $release $database SHA-256 $actual as recorded"
  fi
done
exit $status
