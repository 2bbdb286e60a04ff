#!/bin/sh
# Plant the late macro clock gate into release 1.3's patched copy
set -e
echo "fault: opening the reorder banks' macro clock gate one cycle late in build/tellurite_det_1250lp/src"
patch -p1 --no-backup-if-mismatch -d build/tellurite_det_1250lp/src < tests/faults/macro_gate_one_cycle_late.patch
