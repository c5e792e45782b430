# ============================================================================
# scan_broken_chain.tcl  Open scan input in the middle of chain 5
# ============================================================================

set block [ord::get_db_block]
set net [[$block findBTerm "scan_in\[5\]"] getNet]
set broken ""
for {set step 0} {$step < 1500} {incr step} {
  set next ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      set next $iterm
    }
  }
  # Through the port buffer and the repair buffers and inverters on the way
  if {$next eq ""} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            set out_net [$output getNet]
          }
        }
        set net $out_net
        incr step -1
        set next skip
      }
    }
    if {$next eq "skip"} {
      continue
    }
  }
  if {$next eq ""} {
    break
  }
  set broken $next
  set net [[[$next getInst] findITerm Q] getNet]
}
if {$broken eq ""} {
  error "scan_broken_chain: chain 5 not found"
}
$broken disconnect
puts "scan_broken_chain: opened SCD of [[$broken getInst] getName] after $step flops"
