# ==============================================================================
# eco1_scan.tcl : new flops joined to the scan chains
# ==============================================================================

set ::scan_chain_count      16
set ::functional_clocks     {clk_core clk_emu pclk}
set ::scan_inverter         INVx2_ASAP7_75t_L

proc scan_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# ------------------------------------------------------------------------------
# Tracing
# ------------------------------------------------------------------------------

# The repair has put buffers and inverter pairs between many flops, so a scan
# input is traced back through them to a flop or a scan_in port. Returns
# {kind object inversions}.
proc scan_source {net} {
  set inversions 0
  while 1 {
    foreach bterm [$net getBTerms] {
      if {[string match {scan_in\[*\]} [$bterm getName]]} {
        return [list port $bterm $inversions]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan trace: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list flop $inst $inversions]
    }
    if {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan trace: [$inst getName] ($master) on the scan path of net [$net getName]"
    }
  }
}

# Chains as lists of flops from scan_in to scan_out, with the inversions of
# the whole path and the polarity seen at each scan input.
proc scan_chains {} {
  set block [ord::get_db_block]
  array set next {}
  array set head {}
  array set polarity {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} continue
    lassign [scan_source $net] kind source inversions
    if {$kind eq "port"} {
      regexp {\[([0-9]+)\]} [$source getName] -> chain
      set head($chain) [list $inst $inversions]
    } else {
      if {[info exists next($source)]} {
        error "scan trace: [$source getName] feeds two scan inputs"
      }
      set next($source) [list $inst $inversions]
    }
  }

  set chains {}
  for {set i 0} {$i < $::scan_chain_count} {incr i} {
    if {![info exists head($i)]} {
      error "scan trace: scan_in\[$i\] reaches no flop"
    }
    lassign [scan_source [[$block findBTerm "scan_out\[$i\]"] getNet]] kind tail tail_inversions
    if {$kind ne "flop"} {
      error "scan trace: scan_out\[$i\] is not driven by a chain"
    }
    lassign $head($i) flop inversions
    set order {}
    set polarities {}
    while 1 {
      lappend order $flop
      lappend polarities [expr {$inversions % 2}]
      incr inversions
      if {$flop eq $tail} break
      if {![info exists next($flop)]} {
        error "scan trace: chain $i ends at [$flop getName], not at scan_out\[$i\]"
      }
      lassign $next($flop) flop link
      incr inversions $link
    }
    incr inversions $tail_inversions
    lappend chains [list $order $polarities $inversions]
  }
  return $chains
}

proc write_scan_chains {chains file_name} {
  set report [open $file_name w]
  set i 0
  foreach chain $chains {
    lassign $chain order polarities
    set position 0
    foreach flop $order polarity $polarities {
      puts $report [format "%2d %5d %d %s" $i $position $polarity [$flop getName]]
      incr position
    }
    incr i
  }
  close $report
}

# The traced chains of the start layout must be those of its report.
proc compare_scan_report {chains file_name} {
  array set listed {}
  set report [open $file_name]
  while {[gets $report line] >= 0} {
    if {[llength $line] != 4} continue
    lappend listed([lindex $line 0]) [string map {\\ {}} [lindex $line 3]]
  }
  close $report
  set i 0
  foreach chain $chains {
    set traced [lmap flop [lindex $chain 0] {string map {\\ {}} [$flop getName]}]
    if {$traced ne $listed($i)} {
      error "scan trace: chain $i differs from [file tail $file_name]"
    }
    incr i
  }
}

# ------------------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------------------

# Functional clock ports behind a net, through the tree, its gates and muxes.
# A gate's enable is no clock path.
proc clock_domains {net} {
  set key [$net getName]
  if {[info exists ::domain_memo($key)]} {
    return $::domain_memo($key)
  }
  set ::domain_memo($key) {}
  set ports {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in $::functional_clocks} {
      lappend ports [$bterm getName]
    }
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set gate [string match ICG* [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {$gate && [[$iterm getMTerm] getName] ne "CLK"} continue
      lappend ports {*}[clock_domains [$iterm getNet]]
    }
  }
  set ::domain_memo($key) [lsort -unique $ports]
  return $::domain_memo($key)
}

proc flop_domain {flop} {
  set domains [clock_domains [[$flop findITerm CLK] getNet]]
  if {[llength $domains] != 1} {
    error "scan stitch: [$flop getName] has clock sources {$domains}, not one"
  }
  return [lindex $domains 0]
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

# Each domain's chains are filled up to lengths within one flop of each
# other: base or base + 1, with a fixed count of the longer ones. A chain
# takes the nearest new flops while it has room. An odd chain that would end
# even keeps its inverter and needs a partner for it, so an odd chain goes
# long only at an even base, where the long places are first held for it.
proc chain_room {chain} {
  upvar 1 base base longer longer long long original original length length
  if {$length($chain) < $base} {
    return 1
  }
  if {$length($chain) > $base || $long >= $longer} {
    return 0
  }
  set odd_waiting 0
  set even_chains 0
  foreach other [array names original] {
    if {$original($other) % 2 && $length($other) <= $base} {
      incr odd_waiting
    }
    incr even_chains [expr {$original($other) % 2 == 0}]
  }
  if {$original($chain) % 2} {
    return [expr {$base % 2 == 0 || $even_chains < $longer}]
  }
  return [expr {$base % 2 || $longer - $long > $odd_waiting}]
}

# Inserts a flop on the scan path just ahead of a chain flop.
proc insert_ahead {flop anchor} {
  set block [ord::get_db_block]
  set input [$anchor findITerm SI]
  set net [$input getNet]
  set output [$flop findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "[$flop getName]_scan_output"]
  }
  [$flop findITerm SI] connect $net
  $input disconnect
  $input connect [$output getNet]
  eco_touch $net [$output getNet]
}

# An inverter goes in front of the cell that drives the scan_out port, or of
# the port itself where a flop drives it.
proc invert_chain_end {chain} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_out\[$chain\]"]
  set driver [[$port getNet] getFirstOutput]
  set inst [$driver getInst]
  set name "eco1_scan_out_inverter_$chain"
  set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_inverter] $name]
  lassign [$inst getLocation] x y
  $inverter setLocation $x $y
  $inverter setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${name}_net"]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set net [$port getNet]
    $port disconnect
    $port connect $output
  } else {
    set input [$inst findITerm A]
    set net [$input getNet]
    $input disconnect
    $input connect $output
  }
  [$inverter findITerm A] connect $net
  [$inverter findITerm Y] connect $output
  eco_touch $net $output
  return $inverter
}

proc stitch_new_flops {flops start_report report_file} {
  set chains [scan_chains]
  compare_scan_report $chains $start_report

  # Chains of each domain and the nearest chain flop of each new one
  set index 0
  set domains {}
  foreach chain $chains {
    set domain [flop_domain [lindex $chain 0 0]]
    dict lappend domains $domain $index
    set length($index) [llength [lindex $chain 0]]
    set start_length($index) $length($index)
    incr index
  }
  set additions {}
  foreach flop $flops {
    dict lappend additions [flop_domain $flop] $flop
  }

  dict for {domain added} $additions {
    if {![dict exists $domains $domain]} {
      error "scan stitch: no chain of domain $domain"
    }
    set members [dict get $domains $domain]
    array unset original
    foreach i $members {
      set original($i) $length($i)
    }
    set total [expr {[tcl::mathop::+ {*}[lmap i $members {set length($i)}]] + [llength $added]}]
    set base [expr {$total / [llength $members]}]
    set longer [expr {$total % [llength $members]}]
    set long 0
    foreach i $members {
      if {$length($i) > $base + 1} {
        error "scan stitch: chain $i of $length($i) flops is over the balanced length [expr {$base + 1}]"
      }
      incr long [expr {$length($i) > $base}]
    }

    foreach i $members {
      set spots($i) [lmap member [lindex $chains $i 0] {list $member [scan_location $member]}]
    }
    set pairs {}
    foreach flop $added {
      set place [scan_location $flop]
      foreach i $members {
        set best {}
        foreach spot $spots($i) {
          lassign $spot member location
          set distance [scan_distance $place $location]
          if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $member $distance]
          }
        }
        lappend pairs [list $flop $i {*}$best]
      }
    }

    set placed {}
    foreach pair [lsort -integer -index 3 $pairs] {
      lassign $pair flop i anchor distance
      if {[dict exists $placed $flop] || ![chain_room $i]} continue
      insert_ahead $flop $anchor
      incr long [expr {$length($i) == $base}]
      incr length($i)
      dict set placed $flop $i
      puts [format "Scan stitch: %s into chain %d ahead of %s, %.1f um" [$flop getName] $i \
        [$anchor getName] [ord::dbu_to_microns $distance]]
    }
    if {[dict size $placed] != [llength $added]} {
      error "scan stitch: [expr {[llength $added] - [dict size $placed]}] flops of $domain found no chain"
    }
  }

  # Every chain must stay non-inverting from scan_in to scan_out.
  set inverters {}
  set index 0
  foreach chain [scan_chains] {
    if {[lindex $chain 2] % 2} {
      lappend inverters [invert_chain_end $index]
      if {$start_length($index) % 2} {
        utl::warn FLW 701 "Chain $index goes from odd to even and ends on an inverter pair."
      }
    }
    incr index
  }

  set chains [scan_chains]
  write_scan_chains $chains $report_file
  set index 0
  foreach chain $chains {
    if {[lindex $chain 2] % 2} {
      error "scan stitch: chain $index inverts from scan_in to scan_out"
    }
    set lengths($index) [llength [lindex $chain 0]]
    incr index
  }
  dict for {domain members} $domains {
    set sizes [lmap i $members {set lengths($i)}]
    if {[tcl::mathfunc::max {*}$sizes] - [tcl::mathfunc::min {*}$sizes] > 1} {
      error "scan stitch: chains of $domain are $sizes flops long"
    }
  }
  return [list [lmap i [lsort -integer [array names lengths]] {set lengths($i)}] $inverters]
}
