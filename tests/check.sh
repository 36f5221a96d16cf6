#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
mkdir -p build/check
log_dir=build/check
source tests/steps.sh

step model make model-test
step function-top signoff run signoff/mielec_rop.toml --only lock,design,bench,mutants,coverage --out build/check/signoff_function_top -j 8
step function-bank signoff run signoff/rop_bank.toml --only lock,design,bench,mutants,coverage --out build/check/signoff_function_bank -j 8
step fourstate make fourstate
step fourstate-fault make fourstate-fault
step enumerate make enumerate-one-minus-alpha
step enumerate-fault make enumerate-one-minus-alpha-fault
step reset-bypass make prove-reset-bypass
step reset-bypass-fault make prove-reset-bypass-fault
step place-bank make place-bank
step early-bank signoff run signoff/rop_bank.toml --early build/rop_bank/place.odb --out build/check/signoff_early_bank
step floorplan-bank make check-floorplan-bank
step floorplan-bank-fault make check-floorplan-bank-fault
# The bank is not routed here, so the top is placed on views written from the bank's placement.
early_views="BANK_PLACE_VIEWS=build/rop_bank/views BANK_VIEWS=build/rop_bank/views TOP_BANK_VIEWS_DEP=build/rop_bank/views/rop_bank.lef"
step place-top make place-top $early_views
step pin-plan-fault make floorplan-top-plan-fault $early_views
step power-sources make check-power-sources-top $early_views
step power-sources-fault make check-power-sources-top-fault $early_views
step floorplan-top make check-floorplan-top
step floorplan-top-fault make check-floorplan-top-fault
step early-top signoff run signoff/mielec_rop.toml --early build/mielec_rop/place.odb --out build/check/signoff_early_top

summary checks
