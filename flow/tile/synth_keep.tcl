# Hierarchy kept through synthesis

# The lanes and the output units stay modules, so their register names survive and ABC maps
# each one on its own. The Booth multipliers, the compressor tree and the clock gate wrappers
# dissolve into their parents, because the constant zeros of the Booth rows only fold away
# once the tree sees them.
foreach module {ste_mac_lane ste_requant ste_sqrt ste_norm_output ste_xbuf ste_weight_regs ste_param_regs ste_tile_ctrl} {
  setattr -mod -set keep_hierarchy 1 "${module}\$*"
}
