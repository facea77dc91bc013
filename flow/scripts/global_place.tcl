# ==============================================================================
# global_place.tcl -- read registers to their SRAM pins, supplies joined
# ==============================================================================

# The 2048-word read leaves under 1 ns of the period, and the placer, which
# does not see timing here, pulls read registers toward the logic that they
# feed. Each wrapper cell that connects to its macro is moved to the first
# row of the pin channel, under the mean of the pins that it joins;
# detailed placement then legalizes them there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(IBOC_MACRO_HALO) halo_x halo_y
set halo [expr {round($halo_y * $dbu)}]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set core_y0 [[$block getCoreArea] yMin]

set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  if {![regexp {^(.*)[./]u_macro$} [$macro getName] -> wrapper]} {
    error "global_place: macro [$macro getName] is not the u_macro of a wrapper"
  }
  set box [$macro getBBox]
  if {[$macro getOrient] eq "MX"} {
    set rows [expr {int(ceil(double([$box yMax] + $halo - $core_y0) / $row_height))}]
  } else {
    set rows [expr {int(floor(double([$box yMin] - $halo - $core_y0) / $row_height)) - 1}]
  }
  set row_y [expr {$core_y0 + $rows * $row_height}]

  # Macro pin positions by net
  set pin_x {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      dict lappend pin_x [$net getName] $x
    }
  }

  set prefix "$wrapper."
  foreach inst [$block getInsts] {
    if {![string equal -length [string length $prefix] $prefix [$inst getName]]} continue
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    set xs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $pin_x [$net getName]]} {
        lappend xs {*}[dict get $pin_x [$net getName]]
      }
    }
    if {[llength $xs] == 0} continue
    set x [expr {([tcl::mathop::+ {*}$xs] / [llength $xs]) - [[$inst getMaster] getWidth] / 2}]
    set x [expr {max([$box xMin], min([$box xMax] - [[$inst getMaster] getWidth], $x))}]
    $inst setLocation [expr {($x / $site_width) * $site_width}] $row_y
    incr moved
  }
}
puts "global_place: $moved wrapper cells moved to their SRAM pin channels"

# Scan chains, stitched by location
source [file join [file dirname [info script]] scan_stitch.tcl]

# Port buffers and tie cells come after pdngen, and the stock flow connects
# their supplies only at the final report.
global_connect

# Clock muxes and test-clock gates, once the chains set each group's loads
source [file join [file dirname [info script]] clock_cells.tcl]
