# Timer hooks

# Time a gate's inputs that share one net one by one
# laypnr takes such inputs as switching together by default (set_joint_inputs 1), which took 15 ps off
# the early delay of the partition's AO32 cells whose A2 and A3 carry one ring data bit. OpenSTA, which
# flat timing uses, times them one by one.
proc time_tied_inputs_apart {} {
    set_joint_inputs 0
}
