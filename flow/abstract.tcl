# Block abstract

source [file join [file dirname [info script]] load.tcl]
load_stage $::env(STAGE)

# Pin the supplies at the bump sites
# A level fed from bumps gets each supply pin as the pieces of its M9 straps under the pads of its own net,
# so that integration lands its bumps where the grid was built for them. The bump script of the floorplan
# lays out the sites again here, and its feed point file goes to a folder of the abstract's own.
if {[file exists $flow_dir/$level/bumps.tcl]} {
  set block [ord::get_db_block]
  set partition [$block findInst u_sw]
  set layout_dir $build_dir
  set build_dir $layout_dir/abstract_bumps
  file mkdir $build_dir
  source $flow_dir/$level/bumps.tcl
  set build_dir $layout_dir

  set m9 [[ord::get_db_tech] findLayer M9]
  set half_pad [expr {round($pad_size * 500)}]
  dict for {net_name points} $sources {
    set terminal [$block findBTerm $net_name]
    if {$terminal eq "NULL"} {
      error "no supply pin $net_name"
    }
    foreach pin [$terminal getBPins] {
      odb::dbBPin_destroy $pin
    }

    # Group the straps by bump
    set bumps [dict create]
    foreach point $points {
      if {![regexp {^\["M9", ([0-9.]+), ([0-9.]+)\]$} $point -> x y]} {
        error "cannot read the feed point $point"
      }
      set column [expr {round(($x - $first_x) / $bump_pitch)}]
      dict lappend bumps [list $column $y] [expr {round($x * 1000)}]
    }

    # Cut each strap to its pad
    dict for {site centres} $bumps {
      set y [expr {round([lindex $site 1] * 1000)}]
      set pin [odb::dbBPin_create $terminal]
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [$box getTechLayer] ne $m9} {
            continue
          }
          set centre [expr {([$box xMin] + [$box xMax]) / 2}]
          set under 0
          foreach wanted $centres {
            if {abs($centre - $wanted) <= 2 && [$box yMin] <= $y && [$box yMax] >= $y} {
              set under 1
            }
          }
          if {!$under} {
            continue
          }
          odb::dbBox_create $pin $m9 [$box xMin] [expr {max([$box yMin], $y - $half_pad)}] \
            [$box xMax] [expr {min([$box yMax], $y + $half_pad)}]
        }
      }
      $pin setPlacementStatus FIRM
    }
    puts "abstract: $net_name pinned at [dict size $bumps] bumps"
  }
}

# Write the block view
write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
