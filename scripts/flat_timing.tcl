set started [clock milliseconds]
set failures 0
set key flat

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

proc need_file {path} {
  if {![file readable $path]} {
    give_up "missing $path"
  }
}

proc ps {value} {
  format %.1f $value
}

proc leaf_loads {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {![get_property $pin is_hierarchical]} {
      lappend loads $pin
    }
  }
  return $loads
}

# loads of the net that a driver pin or input port drives, -1 if unknown
proc load_count {driver} {
  set pin [get_pins -quiet $driver]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $driver]
  }
  if {[llength $pin] != 1} {
    return -1
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} {
    return 0
  }
  set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
  expr {[llength [leaf_loads $net]] + [llength $ports]}
}

# the block copy that holds a pin, empty at the top level
proc place_of {pin_name} {
  global copies
  dict for {name module} $copies {
    if {[string first $name/ $pin_name] == 0} {
      return $name
    }
  }
  return ""
}

proc kind_of {path} {
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  if {[string first / $from] < 0 || [string first / $to] < 0} {
    return "port"
  }
  set source [place_of $from]
  set sink [place_of $to]
  if {$source eq "" && $sink eq ""} {
    return "top level"
  } elseif {$source eq $sink} {
    return "inside a block"
  } elseif {$source eq ""} {
    return "into a block"
  } elseif {$sink eq ""} {
    return "out of a block"
  }
  return "block to block"
}

# what the session is given
foreach name {PLATFORM_DIR FLAT_TOP FLAT_MODE FLAT_CORNER FLAT_NETLISTS FLAT_SPEF FLAT_SDC FLAT_MACROS FLAT_REPORT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    give_up "$name is not set"
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set run ${mode}_$corner
set key flat_$run
if {![dict exists {slow SS fast FF} $corner]} {
  give_up "no corner $corner"
}
if {![dict exists {func 0 shift 1} $mode]} {
  give_up "no mode $mode"
}
set platform $::env(PLATFORM_DIR)
set spef $::env(FLAT_SPEF)
set report $::env(FLAT_REPORT)
file delete $report $report.annotation
foreach path [concat $::env(FLAT_NETLISTS) $spef $::env(FLAT_SDC)] {
  need_file $path
}
set blocks {}
if {[info exists ::env(FLAT_BLOCKS)]} {
  foreach entry $::env(FLAT_BLOCKS) {
    if {![regexp {^([^=]+)=(.+)$} $entry -> module block_spef]} {
      give_up "FLAT_BLOCKS entry $entry is not MODULE=SPEF"
    }
    need_file $block_spef
    dict set blocks $module $block_spef
  }
}

# One corner in the session, because a second one would mix its clock
# latencies into the port budgets and the mean arrival.
set kit_corner [dict get {slow SS fast FF} $corner]
define_corners $corner
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set library [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$date.lib*]
    if {[llength $library] != 1} {
      give_up "no single $group $vt $kit_corner library in $platform/lib/NLDM"
    }
    read_liberty $library
  }
}
foreach macro $::env(FLAT_MACROS) {
  need_file $platform/lib/NLDM/$macro.lib
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(FLAT_MACROS) {
  need_file $platform/lef/$macro.lef
  read_lef $platform/lef/$macro.lef
}

# Blocks come in by their routed netlists and stay as hierarchy, so that
# each copy takes its block's parasitics under its own instance name.
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
if {[catch {link_design -hier $::env(FLAT_TOP)} message]} {
  give_up "cannot link $::env(FLAT_TOP): $message"
}

# parasitics
if {[catch {read_spef $spef} message]} {
  give_up "cannot read $spef: $message"
}
set copies {}
dict for {module block_spef} $blocks {
  set found {}
  foreach cell [get_cells -filter "is_hierarchical == 1" *] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[string first / $name] < 0 && ($master eq $module || $master eq "${module}_$name")} {
      lappend found $name
    }
  }
  if {[llength $found] == 0} {
    give_up "$::env(FLAT_TOP) holds no copy of $module"
  }
  foreach name [lsort -dictionary $found] {
    if {[catch {read_spef -path $name $block_spef} message]} {
      give_up "cannot read $block_spef under $name: $message"
    }
    dict set copies $name $module
  }
  puts "note  $key  [llength $found] copies of $module, each with [file tail $block_spef]"
}

# Constraints are read after the parasitics, so that the port budgets
# count from the clock arrival on extracted wires. The budgets count from
# the mean arrival at the top level's own registers, as when each block is
# timed by its view, so the copies' inputs are cut while the constraints
# are read to keep the blocks' registers out of that mean.
set cut {}
dict for {name module} $copies {
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    lappend cut {*}[leaf_loads [get_nets [get_full_name $pin]]]
  }
}
if {[llength $cut] > 0} {
  set_disable_timing $cut
}
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
  if {[catch {read_sdc $sdc} message]} {
    give_up "cannot read $sdc: $message"
  }
}
if {[llength $cut] > 0} {
  unset_disable_timing $cut
}
set_propagated_clock [all_clocks]

# The tiles' own constraints derate their SRAMs by 10%, because the models
# are typical only. The cluster's constraints name only the reorder SRAMs,
# since they see a tile as its timing view, so every SRAM model is derated
# here.
foreach macro $::env(FLAT_MACROS) {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# The tiles' own constraints hold scan_en and test_mode by case analysis.
# In the cluster the top's case analysis must reach every copy's pins.
if {[dict size $copies] > 0} {
  set wanted [dict get {func 0 shift 1} $mode]
  set held 0
  set loose {}
  dict for {name module} $copies {
    foreach port {scan_en test_mode} {
      set loads [leaf_loads [get_nets $name/$port]]
      if {[llength $loads] == 0} {
        lappend loose "$name/$port drives nothing"
        continue
      }
      set stray [lsearch -inline -not -exact [lmap pin $loads { sta::pin_sim_logic_value $pin }] $wanted]
      if {$stray ne ""} {
        lappend loose "$name/$port reaches a load at $stray"
        continue
      }
      incr held
    }
  }
  verdict flat_case_$run [expr {[llength $loose] == 0}] \
    "scan_en and test_mode at $wanted on $held block pins[expr {[llength $loose] ? ", [join [lrange $loose 0 3] {, }]" : ""}]"
}

# Every driver must be annotated, at the top and in every copy. An output
# that drives nothing has no wire to extract, so it is counted apart.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n} $annotation -> \
      unannotated whole partial]} {
  give_up "cannot read report_parasitic_annotation: [string range $annotation 0 200]"
}
set drivers [regexp -all -line -inline {^ (\S.*)$} $whole]
if {[llength $drivers] / 2 != $unannotated} {
  give_up "report_parasitic_annotation lists [expr {[llength $drivers] / 2}] of $unannotated unannotated drivers"
}
set idle 0
set missing {}
foreach {line driver} $drivers {
  if {[load_count $driver] == 0} {
    incr idle
  } else {
    lappend missing $driver
  }
}
set stream [open $report.annotation w]
puts $stream $annotation
close $stream
verdict flat_parasitics_$run [expr {[llength $missing] == 0 && $partial == 0}] \
  "[llength $missing] unannotated and $partial partly annotated drivers, $idle unannotated outputs that drive nothing[expr {[llength $missing] ? ", first [join [lrange $missing 0 2] {, }]" : ""}]"

# Setup and hold. The worst endpoints overall give the worst paths inside
# a block and at the top level, and paths through the copies' own pins
# give those into and out of them, which are seldom among the worst.
set block_inputs {}
set block_outputs {}
dict for {name module} $copies {
  lappend block_inputs {*}[get_pins -quiet -of_objects [get_cells $name] -filter "direction == input"]
  lappend block_outputs {*}[get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"]
}
set listed 2000
foreach {check side} {setup max hold min} {
  set item flat_${check}_$run
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set failing [sta::endpoint_violation_count $side]
  set paths [find_timing_paths -path_delay $side -group_path_count $listed -endpoint_path_count 1 -sort_by_slack]
  if {![string is double -strict $worst] || ![string is double -strict $total] || ![string is integer -strict $failing]} {
    verdict $item 0 "cannot read the slack: '$worst' '$total' '$failing'"
    continue
  }
  if {[llength $paths] == 0 || $worst > 1e20} {
    verdict $item 0 "no constrained path"
    continue
  }
  set end [get_full_name [get_property [lindex $paths 0] endpoint]]
  verdict $item [expr {$worst >= 0}] \
    "WNS [ps $worst] ps, TNS [ps $total] ps, $failing failing endpoints, worst at $end"

  report_checks -path_delay $side -group_path_count 20 -format end >> $report
  report_checks -path_delay $side -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
  foreach through [list $block_inputs $block_outputs] {
    if {[llength $through] > 0} {
      lappend paths {*}[find_timing_paths -path_delay $side -through $through -group_path_count 100 -endpoint_path_count 1]
      report_checks -path_delay $side -through $through -fields {slew cap fanout} -digits 1 >> $report
    }
  }

  set kinds {}
  foreach path $paths {
    set kind [kind_of $path]
    set slack [get_property $path slack]
    if {![dict exists $kinds $kind] || $slack < [lindex [dict get $kinds $kind] 0]} {
      dict set kinds $kind [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  foreach kind {"inside a block" "into a block" "out of a block" "block to block" "top level" "port"} {
    if {[dict exists $kinds $kind]} {
      lassign [dict get $kinds $kind] slack from to
      puts "note  $item  $kind: [ps $slack] ps from $from to $to"
    } else {
      puts "note  $item  $kind: none among the paths listed"
    }
  }
}

set peak unknown
if {![catch {open /proc/self/status} stream]} {
  if {[regexp {VmHWM:\s+(\d+) kB} [read $stream] -> kilobytes]} {
    set peak "[format %.1f [expr {$kilobytes / 1048576.0}]] GB"
  }
  close $stream
}
puts "note  $key  [format %.0f [expr {([clock milliseconds] - $started) / 1000.0}]] s, peak memory $peak"

if {$failures > 0} {
  exit 1
}
