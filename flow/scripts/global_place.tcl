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
set ties 0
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
    set x [expr {($x / $site_width) * $site_width}]
    $inst setLocation $x $row_y
    incr moved

    # A register's own tie cells follow it: left behind, a tie on the far
    # side of the SRAM is routed around the whole macro.
    set tie_x [expr {$x + [[$inst getMaster] getWidth]}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isOutputSignal] || [llength [$net getITerms]] != 2} continue
      foreach source [$net getITerms] {
        set tie [$source getInst]
        if {$tie eq $inst || ![string match sg13g2_tie* [[$tie getMaster] getName]]} continue
        $tie setLocation $tie_x $row_y
        set tie_x [expr {$tie_x + [[$tie getMaster] getWidth]}]
        incr ties
      }
    }
  }
}
puts "global_place: $moved wrapper cells and $ties of their tie cells moved to their SRAM pin channels"

# Scan chains, stitched by location
source [file join [file dirname [info script]] scan_stitch.tcl]

# Port buffers and tie cells come after pdngen, and the stock flow connects
# their supplies only at the final report.
global_connect

# Clock muxes and test-clock gates, once the chains set each group's loads
source [file join [file dirname [info script]] clock_cells.tcl]

# North-west region
# The region has served once the domains' flops are placed and stitched
# into group 0's band. Kept, it shuts out every cell that joins later:
# the hold buffers of the fe_clk paths then piled up along its foot, and
# about 100 of their nets detoured there at global route.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
puts "global_place: north-west region released"
