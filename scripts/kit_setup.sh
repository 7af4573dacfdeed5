#!/usr/bin/env bash
# Usage: kit_setup.sh SOURCE_PLATFORM TARGET_DIR SHAPE...
set -euo pipefail

source_dir=${1:?platform folder}
target_dir=${2:?target folder}
shift 2
shapes=("$@")
[ ${#shapes[@]} -gt 0 ] || { echo "kit_setup: no withdrawn shape named" >&2; exit 2; }
[ -d "$source_dir/lef" ] || { echo "kit_setup: $source_dir is no platform folder" >&2; exit 2; }

staging="$target_dir.partial"
rm -rf "$staging"
mkdir -p "$(dirname "$target_dir")"

excludes=()
for shape in "${shapes[@]}"; do
  excludes+=(--exclude "*${shape}.*" --exclude "*${shape}_*")
done
rsync -a "${excludes[@]}" "$source_dir/" "$staging/"

# what was dropped
dropped="$target_dir.dropped"
: > "$dropped.partial"
for shape in "${shapes[@]}"; do
  (cd "$source_dir" && find . -type f \( -name "*${shape}.*" -o -name "*${shape}_*" \)) | sort >> "$dropped.partial"
done
[ -s "$dropped.partial" ] || { echo "kit_setup: ${shapes[*]} not found in $source_dir; wrong platform?" >&2; exit 1; }

# Every view of the shape must be gone, also where a shared file names it
# (a platform list, a merged Liberty or LEF, a GDS library).
status=0
for shape in "${shapes[@]}"; do
  left=$(cd "$staging" && find . -type f \( -name "*${shape}*" \) | sort)
  if [ -n "$left" ]; then
    echo "kit_setup: files of $shape still in the copy:" >&2
    echo "$left" >&2
    status=1
  fi
  named=$(grep -rlaw --exclude='*.gz' "$shape" "$staging" || true)
  for packed in $(find "$staging" -type f -name '*.gz'); do
    if zcat "$packed" | grep -qaw "$shape"; then named="$named $packed"; fi
  done
  if [ -n "${named// /}" ]; then
    echo "kit_setup: $shape is still named in:" $named >&2
    status=1
  fi
done
[ $status -eq 0 ] || exit $status

# nothing else differs from the source
differences=$(diff -rq "$source_dir" "$staging" || true)
changed=$(grep -v "^Only in $source_dir" <<< "$differences" | grep -c . || true)
missing=$(grep -c "^Only in $source_dir" <<< "$differences" || true)
count=$(wc -l < "$dropped.partial")
if [ "$changed" -ne 0 ] || [ "$missing" -ne "$count" ]; then
  echo "kit_setup: the copy differs from the source beyond the dropped views:" >&2
  echo "$differences" >&2
  exit 1
fi

rm -rf "$target_dir"
mv "$staging" "$target_dir"
mv "$dropped.partial" "$dropped"
echo "kit_setup: $target_dir written, $count views of ${shapes[*]} dropped:"
sed 's/^/  /' "$dropped"
