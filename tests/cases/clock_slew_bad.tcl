# ============================================================================
# clock_slew_bad.tcl : final layout with one weak, distant clock leaf
# ============================================================================

# AEC_ODB names a layout that passes the clock slew check, AEC_BAD_ODB the
# copy in which the clock leaf buffer with the most sinks is the weakest
# buffer and drives the sinks of its sibling leaves as well. The report must
# find its pins over the SDC's limit.
read_db $::env(AEC_ODB)

set block [ord::get_db_block]
set weak  [[ord::get_db] findMaster sg13g2_buf_1]
if {$weak eq "NULL"} {
  error "no sg13g2_buf_1 in the libraries of $::env(AEC_ODB)"
}

set leaf  ""
set sinks 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  set count [llength [[[$inst findITerm X] getNet] getITerms]]
  if {$count > $sinks} {
    set leaf  $inst
    set sinks $count
  }
}
if {$leaf eq ""} {
  error "no clock leaf buffer in $::env(AEC_ODB)"
}

# The sinks of the other leaves on the same parent net move onto this leaf
set net   [[$leaf findITerm X] getNet]
set moved 0
foreach iterm [[[$leaf findITerm A] getNet] getITerms] {
  set other [$iterm getInst]
  if {[$iterm isOutputSignal] || $other eq $leaf || ![string match clkbuf_leaf_* [$other getName]]} continue
  foreach sink [[[$other findITerm X] getNet] getITerms] {
    if {[$sink isOutputSignal]} continue
    $sink disconnect
    $sink connect $net
    incr moved
  }
}

puts "clock_slew_bad: [$leaf getName] ([[$leaf getMaster] getName], [expr {$sinks - 1}] sinks) becomes clock_slew_bad, sg13g2_buf_1 with $moved more sinks"
$leaf swapMaster $weak
$leaf rename clock_slew_bad
write_db $::env(AEC_BAD_ODB)
