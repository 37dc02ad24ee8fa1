#!/usr/bin/env bash
# usage: tools/views_manifest.sh VIEWS DATABASE
set -euo pipefail
views=$1
database=$2

changed=$(git status --porcelain --untracked-files=no | wc -l)
untracked=$(git status --porcelain | grep -c '^??' || true)
if [ "$changed" -eq 0 ] && [ "$untracked" -eq 0 ]; then
  tree="clean"
else
  tree="dirty, $changed tracked files changed and $untracked untracked"
fi

echo "toe_slice hand-off views"
echo "commit $(git rev-parse --short HEAD), tree $tree"
echo "written $(date -u '+%Y-%m-%d %H:%M UTC')"
echo "from $(realpath "$database") of $(date -u -r "$database" '+%Y-%m-%d %H:%M UTC')"
echo "one extraction for every corner: each toe_slice_CORNER.spef is a copy of the final stage's 6_final.spef"
echo "timing of the func mode; the SRAM and register file models are typical only and derated by 10%"
echo

describe() {
  case "$1" in
    toe_slice.gds) echo "layout" ;;
    toe_slice.v) echo "final netlist" ;;
    toe_slice.lef) echo "abstract: pins, M9 supply pins, obstructions on M1 to M8 less the keep-out below M5" ;;
    toe_slice_west.pins|toe_slice_east.pins|toe_slice_north.pins) echo "pin order along the edge" ;;
    *_early.lib) echo "timing model, early output arcs (read with -min)" ;;
    toe_slice_*.lib) echo "timing model" ;;
    *.ports) echo "the block's own port arcs, which the model check compares" ;;
    *.timing.rpt) echo "the block's own timing report" ;;
    *.spef) echo "parasitics" ;;
    constraints/*.sdc) echo "constraints" ;;
    *) echo "" ;;
  esac
}

cd "$views"
find . -type f ! -name manifest.txt | sed 's|^\./||' | sort | while read -r file; do
  printf '%-32s %12s  %s\n' "$file" "$(stat -c %s "$file")" "$(describe "$file")"
done
