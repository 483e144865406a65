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
