# Element mask ECO: netlist patch on the release 1.0 database

set stage_input $::env(ECO_START)
source flow/load.tcl
set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $build_dir/reports
set report [open $build_dir/reports/eco_patch.txt w]

# Remove the fill, which covers every free site
set fill 0
foreach inst [$block getInsts] {
  if {[string match {FILLER*} [[$inst getMaster] getName]] || [string match {DECAP*} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fill
  }
}
puts $report "fill cells removed: $fill"

# Escape brackets as the database does in names of instances and nets that are not bus bits
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Net behind an input port's buffer, as the frozen flow buffers every port
# A port that fed nothing before gets its own buffer, since sign-off wants one between a port and its logic;
# a port that already fed several pins directly keeps doing so.
proc input_net {name} {
  global block db
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "patch: no port $name in the database"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    foreach term [[[lindex $loads 0] getInst] getITerms] {
      if {[$term isOutputSignal]} {
        return [$term getNet]
      }
    }
  }
  # A port that the frozen flow left unbuffered, such as one under case analysis, stays so
  if {[llength $loads]} {
    return $net
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] [db_name "eco_mask.input_$name"]]
  set buffered [odb::dbNet_create $block [db_name "eco_mask.input_net_$name"]]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  return $buffered
}

# Net of a source in the patch: a new net, a port, or a pin of an unchanged instance
# A new net named after an output port is the port's own net, and its old driver lets go of it.
proc source_net {kind name {pin {}}} {
  global block
  switch $kind {
    new {
      set port [$block findBTerm $name]
      if {$port ne "NULL" && [$port getIoType] eq "OUTPUT"} {
        set net [$port getNet]
        foreach term [$net getITerms] {
          if {[$term isOutputSignal]} {
            lappend ::freed_insts [$term getInst]
            $term disconnect
          }
        }
        return $net
      }
      set net [$block findNet [db_name "eco_mask.$name"]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [db_name "eco_mask.$name"]]
      }
      return $net
    }
    port {
      return [input_net $name]
    }
    instance {
      set inst [$block findInst [db_name $name]]
      if {$inst eq "NULL"} {
        error "patch: no instance $name in the database"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "patch: $name/$pin is on no net"
      }
      return $net
    }
  }
  error "patch: unknown source kind $kind"
}

# Create each cell of the patch; new registers get their scan twin, as the frozen flow's scan step does
set scan_enable [[$block findBTerm scan_en] getNet]
set added_cells {}
set added_flops {}
set patch_insts {}
proc eco_cell {name master added} {
  global block db scan_enable added_cells added_flops patch_insts
  if {$added} {
    if {![regexp {^DFF([HL])QN(x[0-9])_ASAP7_75t_(\w+)$} $master -> edge drive flavor]} {
      error "patch: register $name maps to $master, which has no scan twin"
    }
    set master SDF${edge}${drive}_ASAP7_75t_$flavor
    set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
    [$inst findITerm SE] connect $scan_enable
    lappend added_flops $name
  } else {
    set inst [odb::dbInst_create $block [$db findMaster $master] [db_name "eco_mask.$name"]]
  }
  lappend added_cells [$inst getName]
  dict set patch_insts $name $inst
}

proc eco_pin {name pin kind source {source_pin {}}} {
  global patch_insts
  [[dict get $patch_insts $name] findITerm $pin] connect [source_net $kind $source $source_pin]
}

# Leave new registers' clocks for the placement stage, which picks a leaf of their tree beside them
proc eco_clock {name pin kind source {source_pin {}}} {
}

# Move a changed endpoint of an unchanged register onto its new logic
set endpoints 0
proc eco_endpoint {name pin kind source {source_pin {}}} {
  global block endpoints
  # An output port is already on its new driver, since the driver's net is named after the port
  if {$name eq "port"} {
    if {$kind ne "new" || $source ne $pin} {
      error "patch: output port $pin is driven by $kind $source, which the patch does not connect"
    }
    return
  }
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "patch: no instance $name in the database"
  }
  set term [$inst findITerm $pin]
  lappend ::freed_nets [[$term getNet] getName]
  $term disconnect
  $term connect [source_net $kind $source $source_pin]
  incr endpoints
}

proc eco_remove {name} {
  error "patch: the patch removes register $name, which this script does not handle"
}

set freed_nets {}
set freed_insts {}
if {[catch {source $::env(ECO_PATCH)} message]} {
  puts $::errorInfo
  error "patch: $message"
}
puts $report "cells added: [llength $added_cells] ([llength $added_flops] registers)"
puts $report "endpoints moved to new logic: $endpoints"

# Remove the logic that the patch left driving nothing, back from the nets it freed
# Only cells behind a freed net are candidates, so the tree's dummy loads and other cells that drive nothing
# by design stay. Registers, clock gates, macros and taps always stay.
proc drivers {net} {
  set found {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      lappend found [[$term getInst] getName]
    }
  }
  return $found
}

set candidates [lmap inst $freed_insts {$inst getName}]
foreach name $freed_nets {
  lappend candidates {*}[drivers [$block findNet $name]]
}
set removed {}
while {[llength $candidates]} {
  set name [lindex $candidates 0]
  set candidates [lrange $candidates 1 end]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst isBlock] || [regexp {^(SDF|DFF|ICG|TAPCELL)} [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      set net [$term getNet]
      incr loads [llength [$net getBTerms]]
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          incr loads
        }
      }
    }
  }
  if {$loads} {
    continue
  }
  set inputs {}
  set nets {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets [$net getName]
      if {[$term isInputSignal]} {
        lappend inputs [$net getName]
      }
    }
  }
  lappend removed $name
  odb::dbInst_destroy $inst
  foreach net_name $nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      continue
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    } elseif {$net_name in $inputs} {
      lappend candidates {*}[drivers $net]
    }
  }
}
puts $report "cells removed as dead: [llength $removed]"
foreach name $removed {
  puts $report "removed $name"
}

# Unroute every net that the patch touched, so that routing takes each of them anew
set touched {}
foreach name [dict keys $patch_insts] {
  set inst [dict get $patch_insts $name]
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} {
      dict set touched [[$term getNet] getName] 1
    }
  }
}
foreach name $freed_nets {
  dict set touched $name 1
}
set unrouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts $report "routed nets unrouted for rerouting: $unrouted"
close $report

# Connect the supply pins of the new cells
global_connect
write_db $build_dir/eco_1_patch.odb
