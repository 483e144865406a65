# Engine synthesis: the hardened tile stays a black box

# The RTL front end copies every parameter of ste_tile, local ones too, onto its instances. The
# tile's Liberty view has none, so they are removed before the netlist is written.
foreach cell [split [string trim [tee -q -s result.string select -list ste_engine/t:ste_tile]] "\n"] {
  foreach line [split [tee -q -s result.string dump $cell] "\n"] {
    if {[regexp {^\s*parameter \\(\S+) } $line -> name]} {
      setparam -unset $name $cell
    }
  }
}

# Registers keep their RTL identity
# Flat synthesis otherwise merges equal registers (the two core reset synchronizers, the
# duplicated activation address registers), folds registers that only ever hold 1 and re-encodes
# state machines, and sign-off's RTL comparison then finds RTL registers without a partner. The
# small register arrays are mapped to flops here so that their flops are kept too.
memory_collect
memory_map
setattr -set keep 1 {t:$dff}
