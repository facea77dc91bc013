# ==============================================================================
# test_regions.tcl -- fe_clk and spi_sck domains held in the north-west
# ==============================================================================

# Both domains run on group 0 in test mode, so every flop of theirs must land
# in the north scan band. Left free, the placer pulls the offset serializer
# down toward carrier recovery, below the band.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# The placer keeps every cell outside a group out of its region, whatever the
# region type. The domains' own next-state logic therefore joins the group,
# or it would be pushed outside and stretch each of the domains' paths.
set region_fill 0.4

# ------------------------------------------------------------------------------
# Domain clocks
# ------------------------------------------------------------------------------

set domain_clocks {}
foreach name {u_tcu.u_mux_fe.u_cell u_tcu.u_mux_spi.u_cell} {
  set mux [$block findInst $name]
  if {$mux eq "NULL"} {
    error "test_regions: no clock mux $name"
  }
  lappend domain_clocks [[$mux findITerm X] getNet]
}

# Falling-edge flops hang on an inverter behind a domain's mux.
foreach net $domain_clocks {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      lappend domain_clocks [[$inst findITerm Y] getNet]
    }
  }
}

# ------------------------------------------------------------------------------
# Domain flops and their own logic
# ------------------------------------------------------------------------------

set members {}
set pending {}
foreach net $domain_clocks {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "CLK" && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
      dict set members [$inst getName] $inst
      lappend pending $inst
    }
  }
}
set flop_count [dict size $members]
if {$flop_count == 0} {
  error "test_regions: no flops on the fe_clk and spi_sck muxes"
}

# A combinational cell joins once every load of its outputs is a member.
proc test_region_joins {inst members} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [$master findMTerm SCD] ne "NULL"} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      if {[[$load getMTerm] getName] eq "CLK" || ![dict exists $members [[$load getInst] getName]]} {
        return 0
      }
    }
  }
  return 1
}

while {[llength $pending] > 0} {
  set inst [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[[$iterm getMTerm] getName] eq "CLK"} continue
    foreach source [$net getITerms] {
      set driver [$source getInst]
      if {![$source isOutputSignal] || [dict exists $members [$driver getName]]} continue
      if {[test_region_joins $driver $members]} {
        dict set members [$driver getName] $driver
        lappend pending $driver
      }
    }
  }
}

set member_area 0.0
dict for {name inst} $members {
  set master [$inst getMaster]
  set member_area [expr {$member_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# ------------------------------------------------------------------------------
# Region in the north-west corner
# ------------------------------------------------------------------------------

# Global placement counts every blockage of the core against the free area
# of each region, and diverges (GPL-0305) once that leaves no room. The
# region is therefore enlarged by the blockages' area.
set blocked_area 0.0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set blocked_area [expr {$blocked_area + double([$box getDX]) * [$box getDY] / ($dbu * $dbu)}]
}

# A square against the west and north core edges, beside the fe_* and
# ofs_* pins, rounded out to whole sites and rows. The detailed placer's
# check fails on a cell in a site that the region only partly covers.
set site [[lindex [$block getRows] 0] getSite]
set region_area [expr {$member_area / $region_fill + $blocked_area}]
set side [expr {sqrt($region_area) * $dbu}]
set region_x0 [$core xMin]
set region_y1 [$core yMax]
set region_x1 [expr {$region_x0 + int(ceil($side / [$site getWidth])) * [$site getWidth]}]
set region_y0 [expr {$region_y1 - int(ceil($side / [$site getHeight])) * [$site getHeight]}]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < $region_x1 && [$box xMax] > $region_x0 && [$box yMin] < $region_y1 && [$box yMax] > $region_y0} {
    error "test_regions: the north-west region overlaps [$inst getName]"
  }
}

set region [odb::dbRegion_create $block test_group_0]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $region_x0 $region_y0 $region_x1 $region_y1
set group [odb::dbGroup_create $region test_group_0]
foreach name [lsort [dict keys $members]] {
  $group addInst [dict get $members $name]
}

puts [format "test_regions: %d flops and %d logic cells (%.0f um2) in %.1f x %.1f um at the north-west corner" \
  $flop_count [expr {[dict size $members] - $flop_count}] $member_area \
  [expr {double($region_x1 - $region_x0) / $dbu}] [expr {double($region_y1 - $region_y0) / $dbu}]]
