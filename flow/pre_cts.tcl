# CLOCK WIRES
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# Take the SRAM clock pins off their nets before the tree is built, because the
# builder would put them on a macro tree of their own that arrives well ahead of
# the flops. post_cts.tcl hangs each pin on a leaf of its register tree.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "Disconnected [llength $::macro_clock_pins] SRAM clock pins"
