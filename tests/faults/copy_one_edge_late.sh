#!/bin/sh
# Plant the late weight copy into the patched copy
set -e
echo "fault: starting commanded and reset weight copies one clk edge late in build/eco11/src"
patch -p1 --no-backup-if-mismatch -d build/eco11/src < tests/faults/copy_one_edge_late.patch
