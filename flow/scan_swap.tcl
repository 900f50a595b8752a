#==============================================================================
# scan_swap.tcl : replace flops by their scan twins
#==============================================================================
# DFFHQN becomes SDFH and DFFLQN becomes SDFL of the same drive and Vt; D,
# CLK and QN keep their nets, SE goes to scan_en and SI stays open until the
# chains are stitched after global placement. Synchronizer stages and flops
# without a twin (asynchronous set or reset) stay as they are.

source $::env(R2C_ROOT)/flow/scan_common.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable_net [r2c_port_net $block scan_en]

set excluded [r2c_synchronizer_stages $block]

set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(R|L)$} $master_name -> edge drive flavour]} {
    continue
  }
  if {[dict exists $excluded [$inst getName]]} {
    incr kept
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${flavour}]
  if {$twin eq "NULL"} {
    error "scan_swap: no scan twin for $master_name"
  }

  # keep the connections, then replace the instance under the same name
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  incr swapped
}

puts "scan_swap: $swapped flops replaced by scan flops, $kept synchronizer stages kept"
