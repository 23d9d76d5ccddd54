#!/bin/sh
# mutant_variant.sh FOLDER [FILE EDITS]..: copies of the RTL files named, each
# edited by mutate.py with its comma-separated argument files, and FOLDER/files.f
# listing the whole RTL with those copies in place of the originals
set -eu

folder=$1
shift
rm -rf "$folder"
mkdir -p "$folder"
root=$(pwd)

edited=""
while [ $# -gt 0 ]; do
  source=$1
  edits=$2
  shift 2
  copy="$folder/$(basename "$source")"
  python3 scripts/mutate.py "$source" "$copy" $(echo "$edits" | tr ',' '\n' | sed 's/^/@/')
  edited="$edited $source"
done

for source in rtl/sf_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/sf_pkg.sv$'); do
  case " $edited " in
    *" $source "*) realpath "$folder/$(basename "$source")" ;;
    *) echo "$root/$source" ;;
  esac
done > "$folder/files.f"
