#!/bin/sh
# ============================================================================
# lockstep_copy.sh : copy of an RTL with every module renamed
# ============================================================================

# Usage: lockstep_copy.sh SUFFIX FOLDER SOURCES...

set -eu

suffix=$1
folder=$2
shift 2

modules=$(sed -n 's/^[[:space:]]*module[[:space:]]\{1,\}\([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' "$@" | sort -u | paste -sd '|')
if [ -z "$modules" ]; then
  echo "lockstep_copy: FAIL no module in $*" >&2
  exit 1
fi

mkdir -p "$folder"
for source in "$@"; do
  sed -E "s/\\b($modules)\\b/\\1_$suffix/g" "$source" > "$folder/$(basename "$source")"
done

# A module left with its old name would be shared by both designs.
count=$(echo "$modules" | tr '|' '\n' | wc -l)
renamed=$(cat "$folder"/*.sv | grep -c -E "^[[:space:]]*module[[:space:]]+[A-Za-z0-9_]+_$suffix\\b" || true)
if [ "$renamed" -ne "$count" ]; then
  echo "lockstep_copy: FAIL $renamed of $count modules renamed" >&2
  exit 1
fi
echo "lockstep_copy: $count modules renamed with _$suffix into $folder"
