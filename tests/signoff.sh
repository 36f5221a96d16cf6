#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff_suite
log_dir=build/signoff_suite
source tests/steps.sh

# LAYOUT
step bank make views-bank
step top make final-top

# SIGN-OFF
step signoff-bank make signoff-bank SIGNOFF_FLAGS=--record
step signoff-top make signoff-top SIGNOFF_FLAGS="--record -j 12"

# OWN CHECKS
step flat-timing make flat-timing
step flat-timing-fault make flat-timing-fault
step scan-shift-bank make scan-shift-bank
step scan-shift-top make scan-shift-top
step scan-shift-fault make scan-shift-fault
step idle-power make idle-power POWER_STAGE=final
step idle-power-fault make idle-power-fault POWER_STAGE=final
step vt make check-vt
step vt-fault make check-vt-fault
step floorplan-bank make check-floorplan-bank
step floorplan-top make check-floorplan-top TOP_CHECK_ODB=build/mielec_rop/final.odb
step fold-bank make prove-fold-bank
step fold-top make prove-fold-top
step fourstate make fourstate
step reset-bypass make prove-reset-bypass

# HAND-OFF
step handoff make handoff
step handoff-fault make handoff-read-back-fault
step handoff-slack-fault make handoff-read-back-slack-fault

echo "wall time $SECONDS s"
summary "sign-off suite"
