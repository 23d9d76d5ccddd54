#!/bin/sh
# mutant_variant.sh FOLDER [FILE EDITS]..: copies of the RTL files named, each
# edited by mutate.py with its comma-separated argument files, and FOLDER/files.f
# listing the whole RTL with those copies in place of the originals; RTL_DIR
# names another copy of the RTL (such as the patched one of release 1.1)
set -eu
rtl=${RTL_DIR:-rtl}

folder=$1
shift
rm -rf "$folder"
mkdir -p "$folder"

edited=""
while [ $# -gt 0 ]; do
  source=$1
  edits=$2
  shift 2
  copy="$folder/$(basename "$source")"
  python3 scripts/mutate.py "$source" "$copy" $(echo "$edits" | tr ',' '\n' | sed 's/^/@/')
  edited="$edited $source"
done

for source in $rtl/sf_pkg.sv $(ls $rtl/*.sv | grep -v "^$rtl/sf_pkg.sv\$"); do
  case " $edited " in
    *" $source "*) realpath "$folder/$(basename "$source")" ;;
    *) realpath "$source" ;;
  esac
done > "$folder/files.f"
