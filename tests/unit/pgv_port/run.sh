#!/usr/bin/env bash
# Partition smoke test

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
list=$repo/build/unit/pgv_port/files.f
mkdir -p "$(dirname "$list")"

# Use the window tracker from rtl/ once it is there, else the stand-in
if [ -f "$repo/rtl/pgv_window.sv" ]; then
  echo "window tracker: rtl/pgv_window*.sv"
  { echo "+define+PGV_REAL_WINDOW"; (cd "$repo" && ls rtl/pgv_window*.sv); } > "$list"
else
  echo "window tracker: stand-in"
  echo "tests/unit/pgv_port/pgv_window_stub.sv" > "$list"
fi
cat "$here/files.f" >> "$list"

FILE_LIST=$list exec "$here/../run_unit.sh" "$here" "$@"
