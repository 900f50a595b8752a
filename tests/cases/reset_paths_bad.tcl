#==============================================================================
# reset_paths_bad.tcl : slow hclk reset tree
#==============================================================================
# Sourced by scripts/reset_paths.tcl through R2C_CASE, on a good final
# database. A chain of 40 buffers after the hresetn synchronizer's output
# delays the reset to every hclk register by about 1 ns at SS, past the
# bound, while the path to the clear pin stays as it was.

set block  [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# The tie cells of the flop's unused pins share its name, so the register
# is picked by its master.
set sync ""
foreach inst [$block getInsts] {
  if {[string match {u_ahb_reset.stage2_q*} [string map {\\ ""} [$inst getName]]]
      && [string match DFF* [[$inst getMaster] getName]]} {
    set sync $inst
  }
}
if {$sync eq ""} {
  error "no hresetn synchronizer stage 2"
}
set output ""
foreach iterm [$sync getITerms] {
  if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
    set output $iterm
  }
}
set tree [$output getNet]
$output disconnect
set location [$sync getLocation]

# Chain from the synchronizer's output to the old tree net
set driver $output
for {set index 0} {$index < 40} {incr index} {
  set net  [odb::dbNet_create $block reset_delay_net_$index]
  set inst [odb::dbInst_create $block $buffer reset_delay_$index]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  $driver connect $net
  [$inst findITerm A] connect $net
  set driver [$inst findITerm Y]
}
$driver connect $tree
