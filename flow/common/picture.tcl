# -----------------------------------------------------------------------------
# common/picture.tcl  PNG of a saved DEF with macros and pins marked
# -----------------------------------------------------------------------------

set level $::env(LEVEL)
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/config/common.tcl
source $flow_dir/config/${level}_floorplan.tcl
source $flow_dir/common/procs.tcl
set views_dir [env_or VIEWS_DIR build/prx_part/place]

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------
set default_width(prx_top)   1600
set default_width(prx_part)  960

# Label and highlight group of each macro and partition, by instance name.
# The groups draw in fixed colours: 1 yellow, 2 cyan, 3 magenta, none for
# an outline only.
set roles(prx_part) {
  {g_lane\[(\d+)\]\..*weight_bank}  {w\1}         2
  {acc_bank}                        {acc}         3
}
set roles(prx_top) {
  {^(u_part\d+)$}                   {\1}          none
  {g_bank\[(\d+)\]}                 {result \1}   2
  {u_history}                       {history}     3
}
set pin_types     {SIGNAL CLOCK RESET SCAN ANALOG TIEOFF}

# Pin markers reach 2 % of the larger die side beyond the edge, so the
# margins hold them, and the title sits above the north markers
set marker_share  0.02
set padding       6
set title_height  22

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
set def_file  $::env(DEF)
set png_file  [file normalize $::env(PNG)]
set width     [env_or WIDTH $default_width($level)]

set lef_files [list $kit(tech_lef) $kit(cell_lef)]
foreach macro $design(macros) {
  lappend lef_files $kit(sram)/lef/$macro.lef
}
foreach block $design(blocks) {
  lappend lef_files $views_dir/$block.lef
}
foreach file [concat $lef_files [list $def_file]] {
  if {![file isfile $file] || [file size $file] == 0} {
    error "picture: input $file is missing or empty"
  }
}

foreach file $lef_files {
  read_lef $file
}
read_def $def_file

# -----------------------------------------------------------------------------
# Macro labels
# -----------------------------------------------------------------------------
set die [[block] getDieArea]
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set marker [expr {$marker_share * max($die_width, $die_height)}]
set um_per_pixel [expr {($die_width + 2 * $marker) / ($width - 2 * $padding)}]
set margin [expr {$marker + $padding * $um_per_pixel}]

# Text size in points that fits a box given in pixels
proc label_size {text box_width box_height} {
  set by_width  [expr {1.2 * $box_width / max([string length $text], 2)}]
  set by_height [expr {0.28 * $box_height}]
  return [expr {int(max(9, min(28, $by_width, $by_height)))}]
}

set labels {}
set highlights {}
set matched [dict create]
set counts [dict create partitions 0 SRAMs 0]
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] in $design(blocks)} {
    dict incr counts partitions
  } else {
    dict incr counts SRAMs
  }
  set name [string map {\\ {}} [$inst getName]]
  set text $name
  set group none
  foreach {pattern template role_group} $roles($level) {
    if {[regexp $pattern $name match]} {
      set text [regsub $pattern $match $template]
      set group $role_group
      dict incr matched $pattern
      break
    }
  }
  set box [$inst getBBox]
  set size [label_size $text [expr {[um [$box getDX]] / $um_per_pixel}] \
    [expr {[um [$box getDY]] / $um_per_pixel}]]
  lappend labels [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [um [expr {([$box yMin] + [$box yMax]) / 2}]] $size $text]
  if {$group ne "none"} {
    lappend highlights [$inst getName] $group
  }
}

# A role that names no instance means the floorplan has changed under the
# table above, and the picture would be mislabelled
foreach {pattern template role_group} $roles($level) {
  if {![dict exists $matched $pattern]} {
    error "picture: no macro of $level matches $pattern"
  }
}

set pin_count 0
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] in $pin_types} {
    incr pin_count
  }
}
if {$pin_count == 0} {
  error "picture: $def_file has no signal pins"
}

# -----------------------------------------------------------------------------
# Drawing
# -----------------------------------------------------------------------------
set source_name [file join {*}[lrange [file split [file normalize $def_file]] end-2 end]]
set contents {}
dict for {kind count} $counts {
  if {$count > 0} {
    lappend contents "$count $kind"
  }
}
lappend contents "$pin_count signal pins"
set title [format "%s   %.1f x %.1f um   %s   %s" \
  $level $die_width $die_height [join $contents ", "] $source_name]

set title_y [expr {$die_height + $margin}]
set area [list -$margin -$margin [expr {$die_width + $margin}] \
  [expr {$title_y + $title_height * $um_per_pixel}]]

# The display controls and labels need the layout viewer, which is opened
# off screen for the one image. Signal pins are drawn by their markers
# alone, on the pin layer with every net's wires hidden.
proc draw {} {
  global labels highlights title title_y area width png_file marker pins

  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Layers/$pins(layer)" visible true
  foreach control {
    Nets/Power Nets/Ground
    "Shape Types/Routing/Segments" "Shape Types/Routing/Vias"
    "Shape Types/Special Routing/Segments" "Shape Types/Special Routing/Vias"
    "Misc/Instances/Names" "Misc/Instances/Pins" "Misc/Instances/Blockages"
    "Instances/Physical/Fill cell" "Misc/Scale bar"
  } {
    gui::set_display_controls $control visible false
  }

  # Macros, labels and title
  foreach {name group} $highlights {
    gui::highlight_inst $name $group
  }

  foreach label $labels {
    lassign $label x y size text
    add_label -position [list $x $y] -size $size -color white $text
  }
  add_label -position [list -$marker $title_y] -anchor "bottom left" \
    -size 12 -color white $title

  save_image -area $area -width $width $png_file
}

if {![info exists ::env(QT_QPA_PLATFORM)]} {
  set ::env(QT_QPA_PLATFORM) offscreen
}
file mkdir [file dirname $png_file]
file delete $png_file
gui::show draw false

# The viewer reports a failed write as a warning only
if {![file isfile $png_file] || [file size $png_file] == 0} {
  error "picture: $png_file was not written"
}
puts "picture: $png_file, $width px wide, [join $contents ", "]"
