# Scan chain stitching

set block [ord::get_db_block]

# Order flops along a serpentine
# Stripes run east-west, and every other stripe is walked backwards, so that
# each chain stays compact once the list is cut into equal parts.
proc serpentine {insts stripe} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / ($stripe * 1000))}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Drive a scan output from the end of a chain
# The synthesized netlist ties each scan output low through a buffer. The
# buffer stays as the port driver and takes the chain's last QN instead.
proc connect_scan_out {port net} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set buffer [$iterm getInst]
    set input [$buffer findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
    return
  }
  error "scan output $port has no buffer to take the chain"
}

# Sort scan flops by clock
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  dict lappend domains [clock_port [$inst findITerm CLK]] $inst
}

# Stitch each domain's chains
set report [open $build_dir/scan_chains.txt w]
dict for {clock chains} [dict get $scan_chains $level] {
  if {![dict exists $domains $clock]} {
    error "no scan flops on clock $clock"
  }
  set flops [serpentine [dict get $domains $clock] $scan_stripe_height]
  dict unset domains $clock
  set count [llength $flops]
  set parts [llength $chains]
  for {set part 0} {$part < $parts} {incr part} {
    set chain [lindex $chains $part]
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]
    set members [lrange $flops $first $last]

    # Keep a synchronizer's first stage off the end of the chain
    # Two synchronizers can sit side by side, so the last flop that is none moves to the end.
    set keep [expr {[llength $members] - 1}]
    while {$keep > 0 && [regexp $synchronizer_pattern [[lindex $members $keep] getName]]} {
      incr keep -1
    }
    if {$keep < [llength $members] - 1} {
      set members [concat [lreplace $members $keep $keep] [list [lindex $members $keep]]]
    }

    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $members {
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $net
      }
    }
    connect_scan_out "scan_out\[$chain\]" $net
    puts "scan chain $chain on $clock: [llength $members] flops"
    foreach inst $members {
      puts $report "$chain $clock [$inst getName]"
    }
  }
}
close $report
if {[dict size $domains] > 0} {
  error "scan flops on clocks outside the chain plan: [dict keys $domains]"
}
