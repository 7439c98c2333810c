# Power of one level by class, from its final netlist, its extracted
# parasitics and the activity of a SAIF window, at the kit's typical corner
# (TT Liberty, 0.70 V), with the clocks propagated:
#   clock network  clock buffers and inverters (every cell with a clock at an
#                  input that is neither a register nor a macro), the clock
#                  gates (ICG cells), and the flops' clock pins
#   registers      the rest of the flops' power: their data and scan pins,
#                  their outputs' internal and switching power, leakage
#   combinational  every other standard cell
#   SRAMs          each macro's Liberty power, and the power that the
#                  specification charges for it in its place
#   hard blocks    instances of another level (the tiles in the cluster),
#                  left out here; the level's own run gives their power
#
# A flop's clock-pin power is its internal power in a second evaluation of
# the same activity in which every other pin of every flop is held still
# (density 0, the SAIF's duty kept, so that the states under which Liberty
# gives the clock pin's energy keep their weights). With D, SE, SI and the
# outputs still, a flop's internal power is that of its clock pin alone.
# The switching power of the clock nets into the flops' clock pins is the
# driving clock cell's, so it is in the clock network already.
#
# Several scopes of one SAIF may be measured in one session (the eight tiles
# of the cluster's run on the tile's netlist); each gets its own report.
#
# Settings, from the environment:
#   POWER_LIBERTY    Liberty files, the kit's TT cells first
#   POWER_NETLIST    netlists; POWER_TOP the level's module
#   POWER_SDC        constraint files, read from POWER_SDC_ROOT
#   POWER_SDC_VARS   NAME VALUE pairs set as variables and in the environment
#                    before the constraints are read (SIGNOFF_MODE func)
#   POWER_SPEF       the extracted parasitics
#   POWER_SAIF       the activity; POWER_SCOPES the level's scopes in it
#   POWER_MACRO_MW   CELL MW pairs: the charged power of each SRAM cell
#   POWER_UNITS      1: a table by unit (instance-name prefix)
#   POWER_OUT        folder of the reports: class_SCOPE.txt, units_SCOPE.tsv,
#                    macros_SCOPE.tsv, instances_SCOPE.tsv.gz when POWER_INSTANCES is 1

suppress_msg 1212

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "FAIL  power_by_class  $message"
  exit 1
}

set started [clock seconds]
proc note {message} {
  puts "power_by_class: [expr {[clock seconds] - $::started}] s: $message"
  flush stdout
}

foreach name {POWER_LIBERTY POWER_NETLIST POWER_TOP POWER_SDC POWER_SPEF POWER_SAIF POWER_SCOPES POWER_OUT} {
  if {[env_or $name ""] eq ""} {
    fail "$name is not set"
  }
}
set macro_mw [env_or POWER_MACRO_MW ""]
set by_unit [env_or POWER_UNITS 0]
set out $::env(POWER_OUT)
file mkdir $out

# ---- design ----
foreach library $::env(POWER_LIBERTY) {
  read_liberty $library
}
foreach netlist $::env(POWER_NETLIST) {
  read_verilog $netlist
}
link_design $::env(POWER_TOP)
note "linked $::env(POWER_TOP)"

foreach {name value} [env_or POWER_SDC_VARS ""] {
  set ::$name $value
  set ::env($name) $value
}
set here [pwd]
cd [env_or POWER_SDC_ROOT $here]
foreach sdc $::env(POWER_SDC) {
  source $sdc
}
cd $here
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
if {[llength [all_clocks]] == 0} {
  fail "the constraints define no clock"
}

read_spef $::env(POWER_SPEF)
note "parasitics read from $::env(POWER_SPEF)"

# ---- classes of the instances ----
set registers {}
set gates {}
set clock_cells {}
set macros {}
set blocks {}
set others {}
set class [dict create]
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  set name [get_full_name $inst]
  if {[regexp {^(fakeram|fakeregfile)} $cell]} {
    lappend macros $inst
    dict set class $name sram
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP|FILLERxp5)} $cell]} {
    continue
  } elseif {[get_property $inst is_hierarchical] || [regexp {^mma_} $cell]} {
    lappend blocks $inst
    dict set class $name block
  } elseif {[regexp {^ICG} $cell]} {
    lappend gates $inst
    dict set class $name gate
  } elseif {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $cell]} {
    lappend registers $inst
    dict set class $name register
  } else {
    lappend others $inst
  }
}
# a cell with a clock at an input is on the clock network
foreach inst $others {
  set on_clock 0
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_property $pin clocks] ne ""} {
      set on_clock 1
      break
    }
  }
  if {$on_clock} {
    lappend clock_cells $inst
    dict set class [get_full_name $inst] clock
  } else {
    dict set class [get_full_name $inst] logic
  }
}
note "[llength $registers] flops, [llength $gates] clock gates, [llength $clock_cells] clock buffers and inverters,\
  [llength $macros] SRAMs, [llength $blocks] hard blocks, [llength $others] other cells"

# the flops' pins other than their clock pins, held still in the second evaluation
set register_data_pins {}
foreach inst $registers {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] in {input output} && ![get_property $pin is_clock]} {
      lappend register_data_pins $pin
    }
  }
}

proc mw {watts} {
  return [expr {$watts * 1e3}]
}

# per instance: internal switching leakage total, in W
proc power_of {inst} {
  return [sta::instance_power $inst [sta::cmd_scene]]
}

# The unit of an instance: flat names keep the RTL hierarchy before the
# first dot (u_queue.tag...). Synthesis names its gates _NNN_, so a gate
# without a unit in its name takes the unit of the registers, clock gates
# and SRAMs whose data inputs it feeds (its fanin cone), "shared" where
# several units' cones hold it, and "top" where none does (port logic,
# the level's clock tree).
proc named_unit {name} {
  if {[regexp {^\\?(u_[A-Za-z0-9_]+)[.]} $name -> unit]} {
    return $unit
  }
  if {[regexp {^(u_[A-Za-z0-9_]+)/} $name -> unit]} {
    return $unit
  }
  return ""
}

set cone_unit [dict create]
proc unit_of {name} {
  set unit [named_unit $name]
  if {$unit ne ""} {
    return $unit
  }
  if {[dict exists $::cone_unit $name]} {
    return [dict get $::cone_unit $name]
  }
  return "top"
}

if {$by_unit} {
  set sinks [dict create]
  foreach inst [concat $registers $gates $macros] {
    set unit [named_unit [get_full_name $inst]]
    if {$unit eq ""} {
      continue
    }
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {![get_property $pin is_clock]} {
        dict lappend sinks $unit $pin
      }
    }
  }
  dict for {unit pins} $sinks {
    foreach cell [get_fanin -to $pins -flat -only_cells] {
      set name [get_full_name $cell]
      if {[dict exists $class $name] && [dict get $class $name] in {logic clock} && [named_unit $name] eq ""} {
        if {![dict exists $cone_unit $name]} {
          dict set cone_unit $name $unit
        } elseif {[dict get $cone_unit $name] ne $unit} {
          dict set cone_unit $name shared
        }
      }
    }
  }
  note "[dict size $cone_unit] gates placed in units by their fanin cones"
}

proc add {dictname key value} {
  upvar $dictname table
  if {[dict exists $table $key]} {
    dict set table $key [expr {[dict get $table $key] + $value}]
  } else {
    dict set table $key $value
  }
}

set scope_index 0
foreach scope $::env(POWER_SCOPES) {
  read_saif -scope $scope $::env(POWER_SAIF)
  with_output_to_variable annotation { report_activity_annotation }
  set annotated 0
  set unannotated -1
  regexp {(?n)^saif\s+(\d+)} $annotation -> annotated
  regexp {(?n)^unannotated\s+(\d+)} $annotation -> unannotated
  note "$scope: $annotated pins annotated from $::env(POWER_SAIF), $unannotated not"
  if {$annotated == 0} {
    fail "$scope: no pin annotated from $::env(POWER_SAIF)"
  }
  set label [string map {/ _} $scope]

  # evaluation A: the activity as recorded
  set totals [dict create]
  set units [dict create]
  set instances [dict create]
  foreach inst [concat $registers $gates $clock_cells $others $macros $blocks] {
    set name [get_full_name $inst]
    if {[dict exists $instances $name]} {
      continue
    }
    lassign [power_of $inst] internal switching leakage total
    dict set instances $name [list $internal $switching $leakage $total]
  }
  # whole-design figures from the timer, for the check of the sum
  with_output_to_variable design_report { report_power }

  # evaluation B: the flops' other pins still, duty kept; every duty is
  # read before any is set, since a change makes the timer redo the design
  set duties {}
  foreach pin $register_data_pins {
    lassign [get_property $pin activity] density duty origin
    if {$duty eq "" || $duty < 0.0 || $duty > 1.0} {
      set duty 0.5
    }
    lappend duties $duty
  }
  foreach pin $register_data_pins duty $duties {
    sta::set_power_pin_activity $pin 0.0 $duty
  }
  set clock_pins [dict create]
  foreach inst $registers {
    lassign [power_of $inst] internal switching leakage total
    dict set clock_pins [get_full_name $inst] $internal
  }

  # classes
  foreach key {clock_buffers clock_gates flop_clock_pins registers_other combinational sram_liberty sram_charged blocks} {
    dict set totals $key 0.0
  }
  set unit_rows [dict create]
  set macro_rows {}
  dict for {name figures} $instances {
    lassign $figures internal switching leakage total
    set kind [dict get $class $name]
    set unit [unit_of $name]
    switch $kind {
      register {
        set pin_power [dict get $clock_pins $name]
        add totals flop_clock_pins $pin_power
        add totals registers_other [expr {$total - $pin_power}]
        add unit_rows "$unit clock" $pin_power
        add unit_rows "$unit registers" [expr {$total - $pin_power}]
      }
      gate {
        add totals clock_gates $total
        add unit_rows "$unit clock" $total
      }
      clock {
        add totals clock_buffers $total
        add unit_rows "$unit clock" $total
      }
      logic {
        add totals combinational $total
        add unit_rows "$unit combinational" $total
      }
      sram {
        set cell [get_property [get_cells $name] ref_name]
        set charged ""
        if {[dict exists $macro_mw $cell]} {
          set charged [expr {[dict get $macro_mw $cell] / 1e3}]
        } else {
          fail "no charged power for the SRAM cell $cell (POWER_MACRO_MW)"
        }
        add totals sram_liberty $total
        add totals sram_charged $charged
        add unit_rows "$unit sram_liberty" $total
        add unit_rows "$unit sram_charged" $charged
        lappend macro_rows [list $name $cell $total $charged]
      }
      block {
        add totals blocks $total
      }
    }
  }

  set clock_network [expr {[dict get $totals clock_buffers] + [dict get $totals clock_gates] + [dict get $totals flop_clock_pins]}]
  set cells [expr {$clock_network + [dict get $totals registers_other] + [dict get $totals combinational]}]
  set with_liberty [expr {$cells + [dict get $totals sram_liberty]}]
  set with_charged [expr {$cells + [dict get $totals sram_charged]}]
  # sign-off adds each SRAM's charged power to its Liberty power
  set as_signoff [expr {$with_liberty + [dict get $totals sram_charged]}]

  set report [open $out/class_$label.txt w]
  foreach channel [list stdout $report] {
    puts $channel "power by class of $::env(POWER_TOP), scope $scope of $::env(POWER_SAIF)"
    puts $channel "netlist $::env(POWER_NETLIST)"
    puts $channel "parasitics $::env(POWER_SPEF)"
    puts $channel "pins annotated $annotated, not $unannotated"
    puts $channel [format "CLASS  %-28s %10.3f mW" "clock_buffers_inverters" [mw [dict get $totals clock_buffers]]]
    puts $channel [format "CLASS  %-28s %10.3f mW" "clock_gates" [mw [dict get $totals clock_gates]]]
    puts $channel [format "CLASS  %-28s %10.3f mW" "flop_clock_pins" [mw [dict get $totals flop_clock_pins]]]
    puts $channel [format "CLASS  %-28s %10.3f mW" "clock_network" [mw $clock_network]]
    puts $channel [format "CLASS  %-28s %10.3f mW" "registers_other" [mw [dict get $totals registers_other]]]
    puts $channel [format "CLASS  %-28s %10.3f mW" "combinational" [mw [dict get $totals combinational]]]
    puts $channel [format "CLASS  %-28s %10.3f mW" "standard_cells" [mw $cells]]
    puts $channel [format "CLASS  %-28s %10.3f mW" "sram_liberty" [mw [dict get $totals sram_liberty]]]
    puts $channel [format "CLASS  %-28s %10.3f mW" "sram_charged" [mw [dict get $totals sram_charged]]]
    puts $channel [format "CLASS  %-28s %10.3f mW" "hard_blocks_liberty" [mw [dict get $totals blocks]]]
    puts $channel [format "TOTAL  %-28s %10.3f mW" "cells_and_sram_liberty" [mw $with_liberty]]
    puts $channel [format "TOTAL  %-28s %10.3f mW" "cells_and_sram_charged" [mw $with_charged]]
    puts $channel [format "TOTAL  %-28s %10.3f mW" "cells_sram_liberty_and_charged" [mw $as_signoff]]
    puts $channel [format "COUNT  flops %d  clock_gates %d  clock_buffers_inverters %d  srams %d  hard_blocks %d" \
      [llength $registers] [llength $gates] [llength $clock_cells] [llength $macros] [llength $blocks]]
    puts $channel "the timer's own summary of the same activity:"
    puts $channel $design_report
  }
  close $report

  set table [open $out/macros_$label.tsv w]
  puts $table "instance\tcell\tliberty_mw\tcharged_mw"
  foreach row [lsort -index 0 $macro_rows] {
    lassign $row name cell liberty charged
    puts $table [format "%s\t%s\t%.3f\t%.3f" $name $cell [mw $liberty] [mw $charged]]
  }
  close $table

  if {$by_unit} {
    set names [lsort -unique [lmap key [dict keys $unit_rows] { lindex [split $key " "] 0 }]]
    set table [open $out/units_$label.tsv w]
    puts $table "unit\tclock_mw\tregisters_mw\tcombinational_mw\tcells_mw\tsram_liberty_mw\tsram_charged_mw"
    foreach unit $names {
      set row {}
      set cells_sum 0.0
      foreach part {clock registers combinational sram_liberty sram_charged} {
        set value 0.0
        if {[dict exists $unit_rows "$unit $part"]} {
          set value [dict get $unit_rows "$unit $part"]
        }
        lappend row [format "%.3f" [mw $value]]
        if {$part in {clock registers combinational}} {
          set cells_sum [expr {$cells_sum + $value}]
        }
      }
      puts $table [join [list $unit {*}[lrange $row 0 2] [format "%.3f" [mw $cells_sum]] {*}[lrange $row 3 4]] "\t"]
    }
    close $table
  }

  if {[env_or POWER_INSTANCES 0]} {
    set table [open "|gzip -c > $out/instances_$label.tsv.gz" w]
    puts $table "instance\tclass\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\tclock_pin_mw"
    dict for {name figures} $instances {
      lassign $figures internal switching leakage total
      set pin ""
      if {[dict exists $clock_pins $name]} {
        set pin [format "%.6f" [mw [dict get $clock_pins $name]]]
      }
      puts $table [format "%s\t%s\t%.6f\t%.6f\t%.9f\t%.6f\t%s" $name [dict get $class $name] \
        [mw $internal] [mw $switching] [mw $leakage] [mw $total] $pin]
    }
    close $table
  }
  note "$scope done"
  incr scope_index
}
puts "pass  power_by_class  [llength $::env(POWER_SCOPES)] scopes of $::env(POWER_TOP)"
