#==============================================================================
# scan_common.tcl : queries shared by the scan scripts and checks
#==============================================================================

# The net of a top-level port, made if the netlist left the port open.
proc r2c_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The output pin that drives a net, or NULL; a port drives as a BTerm.
proc r2c_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

proc r2c_is_flop {master} {
  return [regexp {^(DFF|SDF)} [$master getName]]
}

# Buffers, inverters and clock gates that a clock or a data bit passes through.
proc r2c_pass_input {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^(BUF|INV|HB)} $name]} {
    return A
  }
  if {[regexp {^ICG} $name]} {
    return CLK
  }
  return ""
}

# The port that clocks a flop or macro pin, traced back through buffers,
# inverters and clock gates; empty if none is found.
proc r2c_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [r2c_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match *dbBTerm* $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set input [r2c_pass_input $inst]
    if {$input eq ""} {
      return ""
    }
    set net [[$inst findITerm $input] getNet]
  }
  return ""
}

# Whether a clock pin is reached through a clock gate.
proc r2c_gated {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [r2c_driver $net]
    if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
      return 0
    }
    set inst [$driver getInst]
    set input [r2c_pass_input $inst]
    if {$input eq "CLK"} {
      return 1
    }
    if {$input eq ""} {
      return 0
    }
    set net [[$inst findITerm $input] getNet]
  }
  return 0
}

# The flop whose output reaches a net through buffers and inverters only.
proc r2c_source_flop {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [r2c_driver $net]
    if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
      return NULL
    }
    set inst [$driver getInst]
    if {[r2c_is_flop [$inst getMaster]]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# Synchronizer stages, by the register names of the synchronizer wrappers
# (stage1_q, stage2_q), and by structure where a first stage takes its data
# straight from a flop of the other clock and a second stage straight from a
# first stage. Returns a dict of instance name -> 1 or 2.
proc r2c_synchronizer_stages {block} {
  set stages {}
  foreach inst [$block getInsts] {
    if {![r2c_is_flop [$inst getMaster]]} continue
    if {[regexp {\.stage([12])_q(\\?\[\d+\\?\])?(\$|$)} [$inst getName] -> stage]} {
      dict set stages [$inst getName] $stage
    }
  }
  set clock_of {}
  foreach inst [$block getInsts] {
    if {[r2c_is_flop [$inst getMaster]]} {
      dict set clock_of [$inst getName] [r2c_clock_root [$inst findITerm CLK]]
    }
  }
  foreach inst [$block getInsts] {
    if {![r2c_is_flop [$inst getMaster]] || [dict exists $stages [$inst getName]]} continue
    set data [$inst findITerm D]
    if {$data eq "NULL"} continue
    set source [r2c_source_flop [$data getNet]]
    if {$source eq "NULL"} continue
    if {[dict get $clock_of [$source getName]] ne [dict get $clock_of [$inst getName]]} {
      dict set stages [$inst getName] 1
    }
  }
  foreach inst [$block getInsts] {
    if {![r2c_is_flop [$inst getMaster]] || [dict exists $stages [$inst getName]]} continue
    set data [$inst findITerm D]
    if {$data eq "NULL"} continue
    set source [r2c_source_flop [$data getNet]]
    if {$source ne "NULL" && [dict exists $stages [$source getName]] && [dict get $stages [$source getName]] == 1} {
      dict set stages [$inst getName] 2
    }
  }
  return $stages
}
