set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
set design vam

proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set build_dir [file normalize [setting_from_env VAM_FLOW_DIR $project_dir/build/flow]]
set sdc_file [file normalize [setting_from_env VAM_SDC $project_dir/constraints/func.sdc]]
set thread_count [setting_from_env VAM_THREADS 8]
set_thread_count $thread_count
file mkdir $build_dir/reports

set synth_netlist $build_dir/results/asap7/$design/base/1_2_yosys.v
set floorplan_db $build_dir/floorplan.odb
set pdn_db $build_dir/pdn.odb
set scan_db $build_dir/scan.odb
set place_db $build_dir/place.odb

# libraries
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# the threshold flavours are the ones synthesis mapped to (ASAP7_USE_VT)
set config_text [read [set config_file [open $flow_dir/config.mk]]]
close $config_file
if {![regexp -line {^export ASAP7_USE_VT\s*=\s*(.*)$} $config_text -> vt_names]} {
  error "ASAP7_USE_VT not found in $flow_dir/config.mk"
}
set vt_tags {}
foreach vt $vt_names {
  lappend vt_tags [string map {VT ""} $vt]
}
set primary_vt [lindex $vt_tags 0]

# The kit's clock gates have one rising CLK to GCLK arc, without a condition,
# and OpenSTA disables it once the falling arc's condition is constant 1, as
# with scan_en at 1 in shift mode. The views read here drop that condition from
# the falling arc, in the ten ICG cells and nowhere else.
proc clock_gate_view {source} {
  set folder $::build_dir/liberty
  file mkdir $folder
  set target $folder/[file tail $source]
  set lines [split [read [set file [open $source]]] \n]
  close $file
  set kept {}
  set removed 0
  set previous ""
  foreach line $lines {
    if {[string trim $previous] eq "timing_type : combinational_fall;" &&
        [string trim $line] eq {when : "(ENA) + (!ENA * SE)";}} {
      incr removed
    } else {
      lappend kept $line
    }
    set previous $line
  }
  if {$removed != 10} {
    error "$source: $removed clock gate arcs found, 10 expected"
  }
  set partial $target.[pid]
  set file [open $partial w]
  puts -nonewline $file [join $kept \n]
  close $file
  file rename -force $partial $target
  return $target
}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
set slow_libs {}
set fast_libs {}
foreach vt $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
    lappend slow_libs $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_${date}.lib.gz
    lappend fast_libs $lib_dir/asap7sc7p5t_${group}_${vt}VT_FF_nldm_${date}.lib.gz
  }
  lappend slow_libs [clock_gate_view $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib]
  lappend fast_libs [clock_gate_view $lib_dir/asap7sc7p5t_SEQ_${vt}VT_FF_nldm_220123.lib]
  clock_gate_view $lib_dir/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib
}

# the platform gives the SRAMs one typical view only
set macro_lefs [list \
  $platform_dir/lef/fakeram_256x128.lef \
  $platform_dir/lef/fakeregfile_128x64.lef \
  $project_dir/views/thermal_droop_sensor.lef]
set macro_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeregfile_128x64.lib]
lappend slow_libs {*}$macro_libs $project_dir/views/thermal_droop_sensor_slow.lib
lappend fast_libs {*}$macro_libs $project_dir/views/thermal_droop_sensor_fast.lib

# the kit's fast and slow views differ in a few XOR and half-adder arcs, and the
# macros' single view is read for both corners
proc read_libraries {} {
  suppress_message STA 1111
  suppress_message STA 1140
  suppress_message STA 1212
  define_corners slow fast
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
}

proc read_stage_db {file} {
  read_db $file
  read_libraries
  source $::platform_dir/setRC.tcl
}

# a constraint that matches nothing stops the stage
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::sdc_file
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -line {not found|no valid objects} $messages]
  if {$unmatched > 0} {
    error "$::sdc_file: $unmatched constraints match nothing"
  }
}

proc check_constrained {} {
  utl::teeStringBegin
  check_setup -unconstrained_endpoints
  set messages [utl::teeStringEnd]
  if {[regexp {There are (\d+) unconstrained endpoints} $messages -> count]} {
    error "$count unconstrained endpoints"
  }
}

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}
set tie_low_cell TIELOx1_ASAP7_75t_$primary_vt
set tie_high_cell TIEHIx1_ASAP7_75t_$primary_vt
set tap_cell TAPCELL_ASAP7_75t_$primary_vt

# clock sinks far from their buffer
# A register on a leaf or branch net of the tree more than the limit from its
# buffer moves to the nearest leaf net of the same root. Roots are compared as
# name suffixes, since gated roots carry an escaped slash (u_bus\/data_clk).
proc move_far_registers {limit_um} {
  set block [ord::get_db_block]
  set limit [expr {$limit_um * [$block getDbUnitsPerMicron]}]
  set leaf_nets [dict create]
  foreach net [$block getNets] {
    if {[regexp {^clknet_leaf_\d+_(.*)$} [$net getName] -> root]} {
      dict lappend leaf_nets $root $net
    }
  }
  set moved 0
  foreach net [$block getNets] {
    set name [$net getName]
    set driver [$net getFirstOutput]
    if {![string match clknet_* $name] || $driver eq "NULL"} {
      continue
    }
    set root ""
    foreach candidate [dict keys $leaf_nets] {
      set suffix _$candidate
      if {[string range $name end-[expr {[string length $suffix] - 1}] end] eq $suffix} {
        set root $candidate
      }
    }
    if {$root eq ""} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || ![$master isSequential] || [$master isBlock]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      set current [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$current <= $limit} {
        continue
      }
      set best ""
      set best_distance $current
      foreach leaf [dict get $leaf_nets $root] {
        lassign [[[$leaf getFirstOutput] getInst] getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      if {$best ne ""} {
        puts [format "%s moves from %s (%.1f um) to %s (%.1f um)" [[$iterm getInst] getName] $name \
          [expr {$current / 1000.0}] [$best getName] [expr {$best_distance / 1000.0}]]
        $iterm connect $best
        incr moved
      }
    }
  }
  puts "registers moved to a nearer leaf: $moved"
  return $moved
}

# floorplan
set target_utilization 0.52
set aspect_ratio 1.5
set outline_grid 2.16
set core_margin 2.16
set bank_channel 15.0
set count_channel 15.0
set min_bus_channel 24.0
set sensor_keepout 5.0
set macro_row_halo 0.5
set tap_distance 25

# area that placement adds before the clock tree, as a share of the cell area
set repair_growth 0.055
# taps and endcaps as a share of the core
set tap_share 0.0045

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set grt_layer_adjustment 0.25

# scan
set scan_chain_count 8
set scan_clocks {clk clk clk clk clk clk clk axi_clk}
set scan_equivalents {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

# placement
set place_density 0.60
set setup_derate 0.05
set slvt_share_target 0.30
set vt_swap_min_slack 150.0

# a net that reaches more than this many data pins was left without buffers
set fanout_limit 200
proc check_fanout {} {
  set failed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![$iterm isClocked]} {
        incr loads
      }
    }
    if {$loads > $::fanout_limit} {
      puts "net [$net getName] drives $loads data pins"
      incr failed
    }
  }
  if {$failed} {
    error "$failed nets over $::fanout_limit data pins"
  }
}

# supplies: no shape of the sensor rail may touch a VDD or VSS shape on the
# same layer; a stage that finds one stops
proc supply_shapes {net_name {area {}} {layer_names {}}} {
  set shapes {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[llength $area]} {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
          continue
        }
      }
      if {![$box isVia]} {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] wire]
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[llength $layer_names] && [[$via getBottomLayer] getName] ni $layer_names &&
          [[$via getTopLayer] getName] ni $layer_names} {
        continue
      }
      lassign [$box getViaXY] x y
      foreach cut [$via getBoxes] {
        lappend shapes [list [[$cut getTechLayer] getName] [expr {$x + [$cut xMin]}] [expr {$y + [$cut yMin]}] \
          [expr {$x + [$cut xMax]}] [expr {$y + [$cut yMax]}] "via [$via getName]"]
      }
    }
  }
  return $shapes
}

proc check_supply_separation {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set rail [supply_shapes VDDS]
  if {[llength $rail] == 0} {
    error "VDDS has no shapes"
  }
  set layers {}
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach shape $rail {
    lassign $shape layer lx ly ux uy
    dict lappend layers $layer [lrange $shape 1 4]
    set x0 [expr {min($x0, $lx)}]
    set y0 [expr {min($y0, $ly)}]
    set x1 [expr {max($x1, $ux)}]
    set y1 [expr {max($y1, $uy)}]
  }
  set shorts 0
  foreach net_name {VDD VSS} {
    foreach shape [supply_shapes $net_name [list $x0 $y0 $x1 $y1] [dict keys $layers]] {
      lassign $shape layer lx ly ux uy kind
      if {![dict exists $layers $layer]} {
        continue
      }
      foreach box [dict get $layers $layer] {
        lassign $box rx0 ry0 rx1 ry1
        if {$ux >= $rx0 && $lx <= $rx1 && $uy >= $ry0 && $ly <= $ry1} {
          puts [format "short: %s %s on %s at (%.3f, %.3f) - (%.3f, %.3f) touches VDDS" $net_name $kind $layer \
            [expr {double($lx) / $dbu}] [expr {double($ly) / $dbu}] [expr {double($ux) / $dbu}] [expr {double($uy) / $dbu}]]
          incr shorts
          break
        }
      }
    }
  }
  if {$shorts > 0} {
    error "$shorts supply shapes touch the sensor rail"
  }
  puts "supply separation: VDDS apart from VDD and VSS on [dict size $layers] layers"
}
