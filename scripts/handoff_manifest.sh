#!/usr/bin/env bash
# usage: scripts/handoff_manifest.sh FOLDER TARGET [NOTE ...]
set -euo pipefail

folder=$1
target=$2
shift 2

commit=$(git -C "$PROJECT" rev-parse HEAD)
if [[ -n $(git -C "$PROJECT" status --porcelain) ]]; then
  commit="$commit, dirty working tree"
fi

(
  echo "$(basename "$folder"), built by make $target"
  echo "commit $commit"
  for note in "$@"; do
    echo "$note"
  done
  echo
  cd "$folder" && find . -type f ! -name MANIFEST ! -name '*.new' -printf '%P\n' | LC_ALL=C sort | xargs -r -d '\n' sha256sum
) > "$folder/MANIFEST.new"
mv "$folder/MANIFEST.new" "$folder/MANIFEST"
