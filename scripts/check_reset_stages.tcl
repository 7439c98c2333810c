# Run by OpenSTA with the variables that flow/checks.mk sets. The registers
# with an asynchronous clear are the reset synchronizers' first stages,
# whose outputs change without a clock. Their combinational fanout may reach
# only register data pins inside the same synchronizer and output ports.

set key reset_stages
set failures 0

proc verdict {item passed text} {
  global failures
  if {$passed} {
    puts "pass  $item  $text"
  } else {
    puts "FAIL  $item  $text"
    incr failures
  }
}

proc give_up {text} {
  global key
  puts "FAIL  $key  $text"
  exit 1
}

foreach name {PLATFORM_DIR RESET_NETLIST RESET_TOP RESET_LIBERTY} {
  if {![info exists ::env($name)]} {
    give_up "$name is not set"
  }
}
set platform $::env(PLATFORM_DIR)
foreach path [concat $::env(RESET_NETLIST) $::env(RESET_LIBERTY)] {
  if {![file readable $path]} {
    give_up "missing $path"
  }
}

foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$date.lib*]
  }
}
foreach view $::env(RESET_LIBERTY) {
  read_liberty $view
}
read_verilog $::env(RESET_NETLIST)
if {![link_design $::env(RESET_TOP)]} {
  give_up "$::env(RESET_TOP) does not link"
}

# edge names read "FROM -> TO ROLE [CONDITION]"
proc edge_parts {edge} {
  set name [get_property $edge full_name]
  if {![regexp {^(\S+) -> (\S+) (\S+)} $name -> from to role]} {
    give_up "unparsed timing edge: $name"
  }
  return [list $from $to $role]
}

# what a pin reached by a wire is: an output port, a pin with a timing
# check, or a gate input that passes the signal on
proc pin_kind {pin} {
  if {[llength [get_ports -quiet [get_full_name $pin]]] && [get_property $pin direction] eq "output"} {
    return port
  }
  foreach edge [get_timing_edges -to $pin] {
    set role [lindex [edge_parts $edge] 2]
    if {$role in {setup recovery}} {
      return $role
    }
  }
  foreach edge [get_timing_edges -from $pin] {
    if {[lindex [edge_parts $edge] 2] eq "combinational"} {
      return gate
    }
  }
  return unknown
}

set stages [lsort -unique [lmap pin [all_registers -async_pins] { get_full_name [get_cells -of_objects $pin] }]]
if {[llength $stages] == 0} {
  give_up "no register with an asynchronous clear in $::env(RESET_TOP)"
}
puts "note  $key  [llength $stages] registers with an asynchronous clear in [file tail $::env(RESET_NETLIST)]: [join $stages {, }]"

foreach stage $stages {
  set synchronizer [lindex [split $stage .] 0]
  set queue [get_pins -of_objects [get_cells $stage] -filter "direction == output"]
  if {[llength $queue] == 0} {
    give_up "$stage has no output pin"
  }
  set seen [dict create]
  set allowed {}
  set forbidden {}
  set ports {}
  while {[llength $queue]} {
    set pin [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach edge [get_timing_edges -from $pin] {
      lassign [edge_parts $edge] from to role
      if {$role ni {wire combinational}} {
        continue
      }
      if {[dict exists $seen $to]} {
        continue
      }
      dict set seen $to 1
      set next [get_property $edge to_pin]
      if {$role eq "combinational"} {
        lappend queue $next
        continue
      }
      set kind [pin_kind $next]
      set cell [expr {$kind eq "port" ? "" : " ([get_property [get_cells -of_objects $next] ref_name])"}]
      switch $kind {
        port {
          lappend ports $to
        }
        gate {
          lappend queue $next
        }
        setup {
          if {[string match "$synchronizer.*" $to]} {
            lappend allowed $to$cell
          } else {
            lappend forbidden "$to$cell"
          }
        }
        recovery {
          lappend forbidden "$to$cell clear pin"
        }
        default {
          lappend forbidden "$to$cell with no timing arc"
        }
      }
    }
  }
  foreach pin [concat $allowed $forbidden] {
    puts "reach  $stage  $pin"
  }
  if {[llength $ports]} {
    puts "note  ${key}_$stage  reaches the output ports [join [lsort $ports] {, }]"
  }
  verdict ${key}_$stage [expr {[llength $forbidden] == 0 && [llength $allowed] > 0}] \
    "reaches [llength $allowed] register data pins inside $synchronizer ([join $allowed {, }]) and [llength $forbidden] register data pins, clock-gate enables or other inputs outside it[expr {[llength $forbidden] ? ": [join [lrange $forbidden 0 9] {, }][expr {[llength $forbidden] > 10 ? " and [expr {[llength $forbidden] - 10}] more" : ""}]" : ""}]"
}

puts "$key: $failures failed"
exit [expr {$failures > 0}]
