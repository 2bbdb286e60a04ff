#!/bin/sh
# Plant the late LLR scale into the patched copy
set -e
echo "fault: applying the LLR scale one sector late in build/eco11/src"
patch -p1 --no-backup-if-mismatch -d build/eco11/src < eco/faults/scale_one_sector_late.patch
