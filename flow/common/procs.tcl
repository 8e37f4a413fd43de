# -----------------------------------------------------------------------------
# common/procs.tcl  Loading, saving and queries shared by the stages
# -----------------------------------------------------------------------------

# Options of the tree builder beyond OpenROAD's, which a hook file from the
# tool layer may give
proc cts_options {} {
  return {}
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# -----------------------------------------------------------------------------
# Libraries and views
# -----------------------------------------------------------------------------
proc read_physical {} {
  global kit design views_dir
  read_lef $kit(tech_lef)
  read_lef $kit(cell_lef)
  foreach macro $design(macros) {
    read_lef $kit(sram)/lef/$macro.lef
  }
  foreach block $design(blocks) {
    read_lef $views_dir/$block.lef
  }
}

proc read_timing {corner_name {scene ""}} {
  global kit corner design views_dir
  lassign $corner($corner_name) cell_suffix sram_suffix
  set scene_option {}
  if {$scene ne ""} {
    set scene_option [list -corner $scene]
  }
  read_liberty {*}$scene_option $kit(platform)/lib/sg13g2_stdcell_$cell_suffix.lib
  foreach macro $design(macros) {
    read_liberty {*}$scene_option $kit(sram)/lib/${macro}_$sram_suffix.lib
  }
  foreach block $design(blocks) {
    read_liberty {*}$scene_option $views_dir/${block}_$corner_name.lib
  }
}

proc load_netlist {} {
  global design netlist session_corner
  read_physical
  read_timing $session_corner
  read_verilog $netlist
  link_design $design(name)
}

# One corner by default, or several as scenes of one session
proc load_stage {odb {corner_names ""}} {
  global session_corner
  read_db $odb
  if {[llength $corner_names] > 1} {
    define_corners {*}$corner_names
    foreach name $corner_names {
      read_timing $name $name
    }
    set ::loaded_corners $corner_names
  } else {
    set ::loaded_corners [list [expr {$corner_names eq "" ? $session_corner : $corner_names}]]
    read_timing $::loaded_corners
  }
}

# Parasitics of the routed wires for the timer, kept as SPEF beside the
# stage's database. The kit's extraction rules are nominal, so the wires'
# capacitance is scaled for each corner as sign-off scales it (rc_scale in
# config/common.tcl). A session of one corner reads that corner's SPEF,
# written under the given name; a session of several corners reads each
# corner's, written with the corner's name added.
proc lef_cut_resistance {} {
  global kit
  set in [open $kit(tech_lef)]
  set values {}
  set layer ""
  set cut 0
  while {[gets $in line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
      set cut 0
    } elseif {[regexp {^END\s} $line]} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set values $layer $ohms
    }
  }
  close $in
  if {[dict size $values] == 0} {
    error "extract_wires: no cut resistance in $kit(tech_lef)"
  }
  return $values
}

# The kit's RC settings cut every via's resistance to a tenth of the
# technology LEF's, for the placement estimates, and the database keeps
# them. The extraction takes the LEF's, as sign-off's does, and the kit's
# are put back after it.
proc extract_wires {spef} {
  global kit rc_scale
  set tech [[ord::get_db] getTech]
  set kept {}
  dict for {name ohms} [lef_cut_resistance] {
    set layer [$tech findLayer $name]
    dict set kept $name [$layer getResistance]
    $layer setResistance $ohms
  }
  extract_parasitics -ext_model_file $kit(rcx)
  dict for {name ohms} $kept {
    [$tech findLayer $name] setResistance $ohms
  }
  set nominal [file rootname $spef]_nominal.spef
  write_spef $nominal
  set in [open $nominal]
  set text [read $in]
  close $in
  file delete $nominal
  if {[string first "*C_UNIT 1 PF" $text] < 0} {
    error "extract_wires: no '*C_UNIT 1 PF' line in the extracted SPEF"
  }
  set several [expr {[llength $::loaded_corners] > 1}]
  foreach name $::loaded_corners {
    set file [expr {$several ? "[file rootname $spef]_$name.spef" : $spef}]
    set out [open $file w]
    puts -nonewline $out [string map [list "*C_UNIT 1 PF" "*C_UNIT $rc_scale($name) PF"] $text]
    close $out
    if {$several} {
      read_spef -corner $name $file
    } else {
      read_spef $file
    }
  }
}

# The constraints of one mode at the session's speed grade. The 133.12 MHz
# grade's files carry no suffix, every other grade's files its name.
proc mode_sdc {level mode} {
  global grade
  set suffix [expr {$grade eq "a133" ? "" : "_$grade"}]
  return constraints/${level}_${mode}${suffix}.sdc
}

# An SDC's text with each line that sources one of the project's
# constraint files replaced by that file's text, in turn, so that a filter
# by lines sees every constraint. Helpers from elsewhere stay sourced.
proc sdc_text {path} {
  set handle [open $path r]
  set lines [split [read $handle] "\n"]
  close $handle
  set text {}
  foreach line $lines {
    if {[regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> file]} {
      if {![file exists $file]} {
        error "sdc_text: $path sources $file, which does not exist"
      }
      append text [sdc_text $file] "\n"
    } else {
      append text $line "\n"
    }
  }
  return $text
}

proc read_constraints {sdc} {
  global kit run
  read_sdc $sdc
  source $kit(rc)
  set_dont_use $run(dont_use)
}

proc save_stage {dir name} {
  file mkdir $dir
  write_db $dir/$name.odb
  write_def $dir/$name.def
  write_verilog $dir/$name.v
}

# -----------------------------------------------------------------------------
# Queries
# -----------------------------------------------------------------------------
proc block {} {
  return [ord::get_db_block]
}

# Instances of the block whose master matches a glob
proc insts_of_master {pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# The one instance among a list whose name matches a glob
proc pick_by_name {insts pattern} {
  set found {}
  foreach inst $insts {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "pattern $pattern matches [llength $found] of [llength $insts] instances"
  }
  return [lindex $found 0]
}

proc um {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Bus bits of a port, index order
proc port_bits {name} {
  set bits {}
  foreach bterm [[block] getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name eq $name} {
      lappend bits [list 0 $bterm_name]
    } elseif {[regexp "^${name}\\\[(\\d+)\\\]\$" $bterm_name -> index]} {
      lappend bits [list $index $bterm_name]
    }
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

# Flops that get a scan twin
proc scan_candidates {} {
  global scan
  set found {}
  foreach inst [[block] getInsts] {
    if {![dict exists $scan(swap) [[$inst getMaster] getName]]} {
      continue
    }
    set keep 0
    foreach pattern $scan(keep_plain) {
      if {[string match $pattern [$inst getName]]} {
        set keep 1
        break
      }
    }
    if {!$keep} {
      lappend found $inst
    }
  }
  return $found
}

# -----------------------------------------------------------------------------
# Area and utilization
# -----------------------------------------------------------------------------
proc area_summary {} {
  set cells 0.0
  set macros 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macros [expr {$macros + [master_area $master]}]
    } elseif {![$master isFiller]} {
      set cells [expr {$cells + [master_area $master]}]
    }
  }
  set core [[block] getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  return [dict create cells $cells macros $macros core $core_area \
    utilization [expr {($cells + $macros) / $core_area}]]
}

proc report_utilization {file} {
  set area [area_summary]
  set out [open $file w]
  puts $out [format "%-22s %14.1f um2" "standard cells" [dict get $area cells]]
  puts $out [format "%-22s %14.1f um2" "macros" [dict get $area macros]]
  puts $out [format "%-22s %14.1f um2" "core" [dict get $area core]]
  puts $out [format "%-22s %14.2f %%" "utilization" [expr {100.0 * [dict get $area utilization]}]]
  close $out
  puts [format "utilization %.2f %%" [expr {100.0 * [dict get $area utilization]}]]
}

# -----------------------------------------------------------------------------
# Stage timer
# -----------------------------------------------------------------------------
proc stage_timer {file stage start} {
  set lines {}
  if {[file exists $file]} {
    set in [open $file r]
    foreach line [split [string trimright [read $in] "\n"] "\n"] {
      if {[lindex $line 0] ne $stage} {
        lappend lines $line
      }
    }
    close $in
  }
  lappend lines [format "%-16s %8.1f s" $stage [expr {([clock milliseconds] - $start) / 1000.0}]]
  set out [open $file w]
  puts $out [join $lines "\n"]
  close $out
}

# -----------------------------------------------------------------------------
# Registers at SRAM outputs
# -----------------------------------------------------------------------------
# Every SRAM output is registered with no logic in front, and the read
# leaves under 2.3 ns of the period. Global placement pulls these registers
# towards their readers, so each is held at its pin while the rest is placed
# and freed for legalizing afterwards (free_macro_registers).
proc hold_macro_registers {pattern gap} {
  global scan
  set held {}
  foreach macro [insts_of_master $pattern] {
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin_box [$iterm getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
        set y [expr {[$box yMin] - [dbu $gap]}]
      } else {
        set y [expr {[$box yMax] + [dbu $gap]}]
      }
      foreach load [[$iterm getNet] getITerms] {
        set inst [$load getInst]
        if {[$load isOutputSignal] || $inst eq $macro} {
          continue
        }
        set master [[$inst getMaster] getName]
        set flop [dict exists $scan(swap) $master]
        foreach twin $scan(masters) {
          if {[string match $twin $master]} {
            set flop 1
          }
        }
        if {$flop && [[$load getMTerm] getName] eq "D"} {
          $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
          $inst setPlacementStatus FIRM
          lappend held $inst
        }
      }
    }
  }
  puts "placement: [llength $held] registers held at their SRAM pins"
  return $held
}

proc free_macro_registers {held} {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# -----------------------------------------------------------------------------
# Shared tie cells
# -----------------------------------------------------------------------------
# Joins the loads of the tie cells of one master into groups of at most
# max_loads pins within max_span um (Manhattan) of the group's first pin,
# and keeps one tie cell for each group, moved to the group's middle. The
# other tie cells and their nets are removed. Returns the count removed.
proc share_ties {master_name output max_loads max_span} {
  set loads {}
  set ties {}
  foreach inst [insts_of_master $master_name] {
    set net [[$inst findITerm $output] getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ties $inst
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          lassign [[$iterm getInst] getLocation] x y
        }
        lappend loads [list $iterm $x $y $inst]
      }
    }
  }
  set loads [lsort -integer -index 1 [lsort -integer -index 2 $loads]]

  set span [dbu $max_span]
  set count [llength $loads]
  array set used {}
  array set kept_tie {}
  set removed 0
  for {set i 0} {$i < $count} {incr i} {
    if {[info exists used($i)]} {
      continue
    }
    lassign [lindex $loads $i] seed_iterm seed_x seed_y
    set near {}
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      if {[info exists used($j)]} {
        continue
      }
      lassign [lindex $loads $j] iterm x y
      if {$x - $seed_x > $span} {
        break
      }
      set distance [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
      if {$distance <= $span} {
        lappend near [list $j $distance]
      }
    }
    set group [list $i]
    foreach entry [lsort -integer -index 1 $near] {
      if {[llength $group] >= $max_loads} {
        break
      }
      lappend group [lindex $entry 0]
    }

    # Join the group to one of its tie cells that no other group holds,
    # placed at the group's middle
    set keep ""
    foreach k $group {
      set candidate [lindex $loads $k 3]
      if {![info exists kept_tie([$candidate getName])]} {
        set keep $candidate
        break
      }
    }
    if {$keep eq ""} {
      set keep [odb::dbInst_create [block] [[lindex $ties 0] getMaster] tie_shared_$i]
      set keep_net [odb::dbNet_create [block] tie_shared_net_$i]
      [$keep findITerm $output] connect $keep_net
      lappend ties $keep
    }
    set kept_tie([$keep getName]) 1
    set keep_net [[$keep findITerm $output] getNet]
    set sum_x 0
    set sum_y 0
    foreach k $group {
      set used($k) 1
      lassign [lindex $loads $k] iterm x y
      incr sum_x $x
      incr sum_y $y
      if {[$iterm getNet] ne $keep_net} {
        # A tie net can hold two loads, and an earlier group may have kept
        # it already, so the old net is released for the move as well
        set load [$iterm getInst]
        set old_net [$iterm getNet]
        set kept [$load isDoNotTouch]
        set net_kept [$old_net isDoNotTouch]
        $load setDoNotTouch 0
        $old_net setDoNotTouch 0
        $iterm disconnect
        $iterm connect $keep_net
        $load setDoNotTouch $kept
        $old_net setDoNotTouch $net_kept
      }
    }
    set size [llength $group]
    $keep setLocation [expr {$sum_x / $size}] [expr {$sum_y / $size}]
    $keep setPlacementStatus PLACED

    # Repair would give each pin its own tie cell again
    if {$size > 1} {
      $keep_net setDoNotTouch 1
    }
  }

  # Tie cells left without a load
  foreach inst $ties {
    set net [[$inst findITerm $output] getNet]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr sinks
      }
    }
    if {$sinks == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  return $removed
}

# -----------------------------------------------------------------------------
# Hold repair with port margins
# -----------------------------------------------------------------------------
# Repairs hold to the margin, but ports of the list {pattern margin ...}
# to their own margin: their minimum input delay, 0 in the SDC, is moved by
# the difference for the repair, and the constraints are read again after it.
proc repair_hold {sdc margin port_margins clock_name} {
  if {[llength $port_margins] > 0} {
    set outside [at_mean_arrival $clock_name]
    foreach {pattern port_margin} $port_margins {
      set_input_delay {*}$outside -min [expr {$margin - $port_margin}] [get_ports $pattern]
    }
  }
  repair_timing -hold -hold_margin $margin
  if {[llength $port_margins] > 0} {
    read_constraints $sdc
  }
}

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
# Each unit gets one group of the mix per started share of its registers,
# at the middle of that share's registers taken west to east. Every input
# gets its own tie cell, which tie sharing later joins. Gates are kept from
# repair, and registers are left free, since a kept register stops the tree
# builder; their clock pin is tied like every other input.
proc place_spares {groups mix share} {
  global kit
  set tie_master [[ord::get_db] findMaster sg13g2_tielo]
  set row [dbu $kit(row_y)]
  set pitch [dbu [expr {18 * $kit(site_x)}]]
  set created 0
  foreach group $groups {
    lassign $group name patterns
    set points {}
    foreach inst [[block] getInsts] {
      if {![regexp {dfrbp} [[$inst getMaster] getName]]} {
        continue
      }
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          lappend points [$inst getLocation]
          break
        }
      }
    }
    if {[llength $points] == 0} {
      error "spares: no register matches the group $name"
    }
    set points [lsort -integer -index 0 $points]
    set shares [expr {int(ceil(double([llength $points]) / $share))}]
    set size [expr {int(ceil(double([llength $points]) / $shares))}]

    for {set part 0} {$part < $shares} {incr part} {
      set members [lrange $points [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
      set middle [expr {[llength $members] / 2}]
      set x0 [lindex [lsort -integer -index 0 $members] $middle 0]
      set y0 [lindex [lsort -integer -index 1 $members] $middle 1]
      set index 0
      foreach {master_name count} $mix {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
          error "spares: no cell $master_name"
        }
        regsub {^sg13g2_} $master_name {} kind
        for {set k 0} {$k < $count} {incr k} {
          set inst [odb::dbInst_create [block] $master spare_${name}${part}_${kind}_$k]
          set x [expr {$x0 + ($index % 5 - 2) * $pitch}]
          set y [expr {$y0 + ($index / 5 - 2) * $row}]
          $inst setLocation $x $y
          $inst setPlacementStatus PLACED
          foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
              continue
            }
            set stem spare_tie_${name}${part}_${index}_[[$iterm getMTerm] getName]
            set tie [odb::dbInst_create [block] $tie_master $stem]
            set net [odb::dbNet_create [block] ${stem}_net]
            [$tie findITerm L_LO] connect $net
            $iterm connect $net
            $tie setLocation $x $y
            $tie setPlacementStatus PLACED
          }
          if {![regexp {dfrbp} $master_name]} {
            $inst setDoNotTouch 1
          }
          incr index
          incr created
        }
      }
      puts [format "spares: group %s%d of %d cells at %.1f %.1f um, for %d registers" \
        $name $part $index [um $x0] [um $y0] [llength $members]]
    }
  }
  return $created
}

# Spares, and the tie cells that repair names after them, keep the place
# that the first legalization gave them. The tie cells that sharing keeps
# (spare_tie_*) stay free.
proc fix_spares {} {
  set fixed 0
  foreach inst [[block] getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match spare_tie_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      incr fixed
    }
  }
  return $fixed
}
