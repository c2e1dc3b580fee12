# ------------------------------------------------------------------
# swap_pins.sed  Netlist with one flop's D and SI swapped
# ------------------------------------------------------------------

# Activation credit counter, bit 2
/\\u_act_credit\.count\[2\]\$_DFF_P_ /,/;/ {
    s/\.D(/.SWAP(/
    s/\.SI(/.D(/
    s/\.SWAP(/.SI(/
}
