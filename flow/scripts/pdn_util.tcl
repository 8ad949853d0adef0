# ============================================================================
# pdn_util.tcl : supply checks of the power grid stage
# ============================================================================

# Every supply pin on its net, and each net one connected grid
proc check_supply {block} {
  set unconnected 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        incr unconnected
      }
    }
  }
  if {$unconnected} {
    error "pdn: $unconnected supply pins unconnected"
  }
  check_power_grid -net VDD
  check_power_grid -net VSS
}
