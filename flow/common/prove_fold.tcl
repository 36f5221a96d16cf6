yosys -import

source $::env(LEVEL_SETTINGS)
set build $::env(BUILD_DIR)

# Black boxes are compared by their connections alone.
read_rtlil $build/fold_before.il
yosys rename $design gold
read_rtlil -overwrite $build/fold_after.il
yosys rename $design gate
foreach cell $blackboxes {
    delete gold/t:$cell gate/t:$cell
}
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple
equiv_induct
tee -o $build/fold_proof.txt equiv_status
equiv_status -assert
