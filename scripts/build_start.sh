#!/bin/sh
# Rebuilds release 3.0's final database from a commit's committed files.
#
# Usage: scripts/build_start.sh COMMIT FOLDER DIGEST CHECK
# The commit's tree is exported into FOLDER and its own flow runs there to
# its ECO's final database at 8 threads (log in FOLDER.log). An existing
# database whose digest (scripts/db_digest.py) already equals CHECK's is kept.
# Either way the database's digest is written to DIGEST and compared with
# CHECK, whose lines starting with '#' are comments; a difference fails.
set -e
commit=$1
folder=$2
digest=$3
check=$4
database=$folder/build/flow/results/ihp-sg13g2/judith_bsf/eco/6_final.odb
mkdir -p "$(dirname "$folder")"

matches() {
  [ -e "$database" ] || return 1
  openroad -python -exit scripts/db_digest.py "$database" "$digest" > /dev/null 2>&1 || return 1
  grep -v '^#' "$check" | cmp -s - "$digest"
}

if matches; then
  echo "start: $database already repeats the committed digest"
else
  rm -rf "$folder"
  mkdir -p "$folder"
  git archive "$commit" | tar -x -C "$folder"
  echo "start: building $commit in $folder (log $folder.log)"
  if ! make -C "$folder" eco THREADS=8 > "$folder.log" 2>&1; then
    tail -n 20 "$folder.log"
    echo "start: FAIL, the flow of $commit stopped"
    exit 1
  fi
  if ! matches; then
    echo "start: FAIL, the rebuilt database differs from the committed digest"
    [ -e "$digest" ] && diff "$check" "$digest" || true
    exit 1
  fi
fi
echo "start: PASS, $database repeats the committed digest"
