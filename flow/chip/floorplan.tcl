# Chip floorplan: die, pad ring, L-shaped core, macros and keep-outs

source [file join [file dirname [info script]] views.tcl]

set out_dir $::env(CHIP_OUT)
set_thread_count [chip_setting CHIP_THREADS 4]

read_chip_lefs
read_verilog $chip_netlist
link_design mahlab_chip

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Die and notch
# The northeast corner (x above 60% and y above 60% of the die) is kept for the
# front end of the next part, so the core is the L around it.
set die_width [chip_setting CHIP_DIE_WIDTH 3500]
set die_height [chip_setting CHIP_DIE_HEIGHT 2650]
set notch_x [expr {0.6 * $die_width}]
set notch_y [expr {0.6 * $die_height}]

# Ring depth: seal ring offset, bond pad and I/O cell
set seal_offset 70.0
set bondpad_size 70.0
set io_depth [microns [[[ord::get_db] findMaster sg13g2_IOPadIn] getHeight]]
set io_offset [expr {$seal_offset + $bondpad_size}]
set ring_depth [expr {$io_offset + $io_depth}]

# Core edge: 35 um inside the ring, room for the two bands of pad straps, and 10 um
# clear of the notch
set core_inset [expr {$ring_depth + 35.0}]
set notch_clearance 10.0
set core_x0 $core_inset
set core_y0 $core_inset
set core_x1 [expr {$die_width - $core_inset}]
set core_y1 [expr {$die_height - $core_inset}]
set arm_x [expr {$notch_x - $notch_clearance}]
set arm_y [expr {$notch_y - $notch_clearance}]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width 0 $die_width $die_height 0 $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y0 $core_x1 $arm_y \
                $arm_x $arm_y $arm_x $core_y1 $core_x0 $core_y1]

# The polygon core is snapped to the site grid; later steps use the snapped edges
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set row_height [microns [[[lindex [$block getRows] 0] getBBox] dy]]
set site_width 0.48

# Pad ring
# Sites are placed by coordinates. North and south take 20 sites at one pitch, west 12.
# East and north stack their used sites from the south-east and north-west corners,
# at a pitch that keeps the last used pad clear of the notch.
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site sg13g2_cornerSite -offset $io_offset

set pad_width [microns [[[ord::get_db] findMaster sg13g2_IOPadIn] getWidth]]
set edge_x [expr {$die_width - 2 * $ring_depth}]
set edge_y [expr {$die_height - 2 * $ring_depth}]
set pitch_south [expr {$edge_x / 20.0}]
set pitch_west [expr {$edge_y / 12.0}]
set pad_clearance 20.0
set pitch_north [expr {min($pitch_south, ($notch_x - $ring_depth - $pad_clearance) / 12.0)}]
set pitch_east [expr {min($pitch_west, ($notch_y - $ring_depth - $pad_clearance) / 8.0)}]

# Site contents in order: left to right on north and south, bottom to top on east and west.
# The clock pad sits level with the partition, the largest clock load, to keep the
# insertion delay short.
# Empty entries are sites that carry fillers only.
set pad_sites {
  IO_SOUTH {
    u_pad_scan_in_0 u_pad_scan_in_1 u_pad_scan_in_2 u_pad_scan_in_3 u_pad_scan_in_4
    u_pad_scan_in_5 u_pad_scan_in_6 u_pad_scan_in_7 u_pad_scan_en u_pad_vdd_s0 u_pad_vss_s0
    u_pad_test_mode u_pad_scan_out_0 u_pad_scan_out_1 u_pad_scan_out_2 u_pad_scan_out_3
    u_pad_scan_out_4 u_pad_scan_out_5 u_pad_scan_out_6 u_pad_scan_out_7
  }
  IO_WEST {
    u_pad_vss_w0 u_pad_vdd_w0 u_pad_irq u_pad_rst_n u_pad_clk u_pad_spi_miso u_pad_spi_mosi
    u_pad_spi_cs_n u_pad_spi_sclk u_pad_iovdd_w0 u_pad_vdd_w1 u_pad_vss_w1
  }
  IO_EAST {
    u_pad_vdd_e0 u_pad_vss_e0 u_pad_fe_en_0 u_pad_fe_en_1 u_pad_iovss_e0 u_pad_fe_i
    u_pad_fe_clk u_pad_fe_q
  }
  IO_NORTH {
    {} u_pad_vdd_n0 {} u_pad_vss_n0 {} u_pad_iovdd_n0 {} u_pad_iovss_n0 {} u_pad_vdd_n1
    {} u_pad_vss_n1
  }
}
set pad_pitch [dict create IO_SOUTH $pitch_south IO_WEST $pitch_west IO_EAST $pitch_east \
  IO_NORTH $pitch_north]

set placed_pads {}
dict for {row pads} $pad_sites {
  set pitch [dict get $pad_pitch $row]
  set index 0
  foreach pad $pads {
    if {$pad ne ""} {
      set offset [expr {$ring_depth + ($index + 0.5) * $pitch - $pad_width / 2.0}]
      place_pad -row $row -location [expr {round($offset)}] $pad
      lappend placed_pads $pad
    }
    incr index
  }
}

# Every pad of the netlist must have a site
foreach inst [$block getInsts] {
  if {[string match PAD* [[$inst getMaster] getType]] && [$inst getName] ni $placed_pads} {
    error "floorplan: pad [$inst getName] has no site"
  }
}

place_corners sg13g2_Corner
place_io_fill -row IO_NORTH sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
  sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
place_io_fill -row IO_SOUTH sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
  sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
place_io_fill -row IO_EAST sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
  sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
place_io_fill -row IO_WEST sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
  sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
connect_by_abutment

# Bond pads sit outside each pad cell, between it and the seal ring
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bondpad_size}]] u_pad_*
place_io_terminals u_pad_*/pad
remove_io_rows

# Each signal port now has a pin on its bond pad and one on the pad cell's pad pin, both
# on TopMetal2 and abutting. The router's pin access takes one pin a port (DRT-0302), so the
# two become one pin over the metal they cover together.
set merged 0
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {[$bterm getSigType] ne "SIGNAL" || [llength $bpins] < 2} {
    continue
  }
  set layers {}
  set x0 {}
  set y0 {}
  set x1 {}
  set y1 {}
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
      lappend x0 [$box xMin]
      lappend y0 [$box yMin]
      lappend x1 [$box xMax]
      lappend y1 [$box yMax]
    }
  }
  set x0 [tcl::mathfunc::min {*}$x0]
  set y0 [tcl::mathfunc::min {*}$y0]
  set x1 [tcl::mathfunc::max {*}$x1]
  set y1 [tcl::mathfunc::max {*}$y1]
  set covered 0
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set covered [expr {$covered + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    }
  }
  if {[llength [lsort -unique $layers]] != 1 || $covered < double($x1 - $x0) * ($y1 - $y0)} {
    error "floorplan: the pins of port [$bterm getName] do not tile one rectangle on one layer"
  }
  set layer [[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer]
  set status [[lindex $bpins 0] getPlacementStatus]
  foreach bpin $bpins {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
  $bpin setPlacementStatus $status
  incr merged
}
stage_log "$merged ports with their pad and bond pad pins merged"

# Supplies of the ring
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# Ring nets
# connect_by_abutment puts each pad's ring pins, and the bond pads of the supply pads, on
# nets of their own, and global_connect leaves a connected pin alone. The pad straps join
# those pins to the core grid in metal, so every pin and port of a ring net moves onto the
# chip's supply net of the same name and the ring nets go.
set ring_supply [dict create]
foreach {pin net_name} {vdd VDD vss VSS iovdd IOVDD iovss IOVSS} {
  set supply [$block findNet $net_name]
  if {$supply eq "NULL"} {
    error "floorplan: no supply net $net_name"
  }
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ne $supply} {
      if {[dict exists $ring_supply [$net getName]] && [dict get $ring_supply [$net getName]] ne $supply} {
        error "floorplan: [$net getName] joins two supplies"
      }
      dict set ring_supply [$net getName] $supply
    }
  }
}
dict for {name supply} $ring_supply {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $supply
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $supply
  }
  odb::dbNet_destroy $net
}
stage_log "[dict size $ring_supply] pad ring nets joined to the chip's supplies"

# Macros
# SRAM pins lie on the bottom edge of the LEF, so R0 faces its pins south and MX
# north. The script checks that before it relies on it.
proc pins_on_bottom {master} {
  set height [$master getHeight]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box yMin] > 0.01 * $height} {
          return 0
        }
      }
    }
  }
  return 1
}

proc find_block {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] blocks match $pattern"
  }
  return [lindex $found 0]
}

# Snapping goes down and to the left, so that a macro set against an upper or right
# edge stays inside it
proc snap_x {x} {
  return [expr {$::core_x0 + floor(($x - $::core_x0) / $::site_width + 1e-6) * $::site_width}]
}

proc snap_y {y} {
  return [expr {$::core_y0 + floor(($y - $::core_y0) / $::row_height + 1e-6) * $::row_height}]
}

# Place a macro with its lower left corner at (x, y), on the site and row grid
proc put_macro {inst x y orient} {
  set master [$inst getMaster]
  if {[string match RM_IHPSG13_* [$master getName]] && ![pins_on_bottom $master]} {
    error "floorplan: [$master getName] has signal pins off its bottom edge"
  }
  $inst setOrient $orient
  $inst setLocation [um [snap_x $x]] [um [snap_y $y]]
  $inst setPlacementStatus FIRM
}

proc width_of {inst} {
  return [microns [[$inst getMaster] getWidth]]
}

proc height_of {inst} {
  return [microns [[$inst getMaster] getHeight]]
}

set captures [list [find_block *u_capture0/*u_macro] [find_block *u_capture1/*u_macro]]
set code [find_block *u_code/*u_macro]
set maps {}
for {set slot 0} {$slot < 10} {incr slot} {
  lappend maps [find_block *u_map$slot/*u_macro]
}
set corr [find_block *u_corr]

set map_width [width_of [lindex $maps 0]]
set map_height [height_of [lindex $maps 0]]
set macro_gap 45.0
set map_channel 125.0
set capture_channel 100.0

# North arm: slots 0 to 2 on top (R0, pins south) face slots 3 to 5 (MX, pins north)
# across one channel that opens east and west. The rows sit in the middle of the arm.
# The read data leave the channel southward for the solver between the lower maps, and
# with 45 um between them about 100 such nets went out at the channel's ends instead, so
# the maps of a row stand 120 um apart.
set row_gap 120.0
set row_width [expr {3 * $map_width + 2 * $row_gap}]
set arm_margin [expr {($arm_x - $core_x0 - $row_width) / 2.0}]
if {$arm_margin < $macro_gap} {
  error "floorplan: the north arm is too narrow for three maps"
}
set column_x {}
for {set column 0} {$column < 3} {incr column} {
  lappend column_x [expr {$core_x0 + $arm_margin + $column * ($map_width + $row_gap)}]
}
set upper_y [expr {$core_y1 - $map_height}]
set lower_y [expr {$upper_y - $map_channel - $map_height}]
for {set column 0} {$column < 3} {incr column} {
  put_macro [lindex $maps $column] [lindex $column_x $column] $upper_y R0
  put_macro [lindex $maps [expr {$column + 3}]] [lindex $column_x $column] $lower_y MX
}
if {$lower_y < $arm_y} {
  error "floorplan: the north arm maps reach below the notch line"
}

# L corner, west: two facing pairs stacked in the first column, each with its own
# channel opening east toward the solver (slot 6 over 7, slot 8 over 9)
set corner_x [lindex $column_x 0]
set pair_height [expr {2 * $map_height + $map_channel}]
put_macro [lindex $maps 9] $corner_x $core_y0 MX
put_macro [lindex $maps 8] $corner_x [expr {$core_y0 + $map_height + $map_channel}] R0
set pair_y [expr {$core_y0 + $pair_height + $macro_gap}]
put_macro [lindex $maps 7] $corner_x $pair_y MX
put_macro [lindex $maps 6] $corner_x [expr {$pair_y + $map_height + $map_channel}] R0
set corner_top [expr {$pair_y + $pair_height}]
if {$lower_y - $corner_top < $macro_gap} {
  error "floorplan: the corner maps come within $macro_gap um of the north arm"
}

# East arm: code store flush with the south and east core edges, pins north; the two
# capture SRAMs below the notch, pins facing across their channel
set code_width [width_of $code]
set code_height [height_of $code]
put_macro $code [expr {$core_x1 - $code_width}] $core_y0 MX
set capture_width [width_of [lindex $captures 0]]
set capture_height [height_of [lindex $captures 0]]
set capture_x [expr {$core_x1 - $capture_width}]
set capture_top [expr {$arm_y - $capture_height}]
set capture_bottom [expr {$capture_top - $capture_channel - $capture_height}]
put_macro [lindex $captures 1] $capture_x $capture_top R0
put_macro [lindex $captures 0] $capture_x $capture_bottom MX
if {$capture_bottom - ($core_y0 + $code_height) < $macro_gap} {
  error "floorplan: the east arm is too short for the code store and capture SRAMs"
}

# Partition: in the L corner against the notch line, fed from the east arm, flush with
# the south core edge. Centred in the corner it left a 370 um gap to the corner maps,
# through which every net between the logic north of it and west of it had to pass, and
# about 115 of them went round it. Flush, the solver, sequencer and register file share
# one region between it and the north arm maps.
set corr_width [width_of $corr]
set corr_height [height_of $corr]
set corr_x [expr {$arm_x - $corr_width}]
set corr_y $core_y0
put_macro $corr $corr_x $corr_y R0
set solver_gap [expr {$corr_x - ($corner_x + $map_width)}]
if {$solver_gap < 150.0} {
  error "floorplan: only $solver_gap um between the corner maps and the partition"
}

# Keep-outs
# Rows are cut around every macro with a halo, so no cell abuts an SRAM or the partition
set halo 10.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# The notch: no rows there already; placement and routing blockages make it explicit,
# and reach out to the pad ring so that no wire or grid shape enters it either
set notch_x1 [expr {$die_width - $ring_depth}]
set notch_y1 [expr {$die_height - $ring_depth}]
odb::dbBlockage_create $block [um $notch_x] [um $notch_y] [um $notch_x1] [um $notch_y1]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer [um $notch_x] [um $notch_y] [um $notch_x1] [um $notch_y1]
  }
}

# Channels between facing SRAMs hold their read registers. Soft blockages at half
# density keep global placement from packing them, which overflows routing at the mouths.
proc channel_blockage {x0 y0 x1 y1} {
  set blockage [odb::dbBlockage_create $::block [um $x0] [um $y0] [um $x1] [um $y1]]
  $blockage setSoft
  $blockage setMaxDensity 50.0
}

set north_x1 [expr {[lindex $column_x 2] + $map_width}]
channel_blockage [lindex $column_x 0] [expr {$lower_y + $map_height}] $north_x1 $upper_y
channel_blockage $corner_x [expr {$core_y0 + $map_height}] [expr {$corner_x + $map_width}] \
  [expr {$core_y0 + $map_height + $map_channel}]
channel_blockage $corner_x [expr {$pair_y + $map_height}] [expr {$corner_x + $map_width}] \
  [expr {$pair_y + $map_height + $map_channel}]
channel_blockage $capture_x [expr {$capture_bottom + $capture_height}] $core_x1 $capture_top

# Routing tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# Report
set l_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)
                  - ($core_x1 - $arm_x) * ($core_y1 - $arm_y)}]
stage_log [format "die %.1f x %.1f um, core L %.3f mm2, notch corner (%.1f, %.1f)" \
  $die_width $die_height [expr {$l_area / 1e6}] $notch_x $notch_y]
stage_log [format "pad pitch south/north %.1f/%.1f um, west/east %.1f/%.1f um" \
  $pitch_south $pitch_north $pitch_west $pitch_east]
foreach inst [concat $maps $captures [list $code $corr]] {
  set box [$inst getBBox]
  stage_log [format "macro %-40s %-3s (%.2f, %.2f) (%.2f, %.2f)" [$inst getName] \
    [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] \
    [microns [$box yMax]]]
}

write_stage $out_dir/floorplan.odb
