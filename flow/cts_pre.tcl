# macros off the tree
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before their flops. Their
# clock pins leave their nets here and join the register tree of the same gate in the post-tree hook.
set ::tps_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || ![string match *clk [[$pin getMTerm] getName]]} {
      continue
    }
    lappend ::tps_macro_clocks [list $pin [$net getName]]
    $pin disconnect
  }
}
puts "tps clock: [llength $::tps_macro_clocks] macro clock pins taken off the tree"

# clock wires on M5
# The platform estimates clock wires at 51 ohm/um, where M5, which the tree uses, has 19.
set_wire_rc -clock -layer M5
