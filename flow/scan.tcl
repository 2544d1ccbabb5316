source [file join [file dirname [info script]] open.tcl]
source $root/constraints/budget.tcl

# netlist edits go ahead of the timer, which would follow each one
read_db $out/placed/$design_name.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc new_net {name} {
  return [odb::dbNet_create $::block $name]
}

# a buffer beside a port, driving a new net
proc port_buffer {port name net_name} {
  set bterm [$::block findBTerm $port]
  set box [$bterm getBBox]
  set core [$::block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
  set buffer [odb::dbInst_create $::block [$::db findMaster BUFx2_ASAP7_75t_R] $name]
  $buffer setOrigin $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [$bterm getNet]
  set net [new_net $net_name]
  [$buffer findITerm Y] connect $net
  return $net
}

# the clock port behind a register, through gates and buffers
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
    set driver [[$net getFirstOutput] getInst]
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  error "no clock port behind [$inst getName]"
}

# scan enable
set scan_enable [port_buffer scan_en scan_enable_buffer scan_enable]

# flip-flops to their scan twins, keeping names and places
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
  set name [$inst getName]
  set origin [$inst getOrigin]
  set orient [$inst getOrient]
  set nets {}
  foreach pin {D CLK QN} { lappend nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  $flop setOrient $orient
  $flop setOrigin {*}$origin
  $flop setPlacementStatus PLACED
  foreach {pin net} $nets {
    if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
  }
  [$flop findITerm SE] connect $scan_enable
  lappend flops $flop
}
puts "scan: [llength $flops] flip-flops replaced"

# gated registers shift only with their gates open
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates
}
puts "scan: $gates clock gates opened by scan_en"

global_connect
detailed_placement

# order by location: strips of 16 rows, walked alternately left and right
set strip [expr {16 * round($row_height * $dbu)}]
set keyed {}
foreach flop $flops {
  set box [$flop getBBox]
  set band [expr {([$box yMin] + [$box yMax]) / 2 / $strip}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$band % 2} { set x [expr {-$x}] }
  lappend keyed [list $band $x $flop]
}
set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]

# a synchronizer's first stage is always followed by its second, so that it feeds one register only
set follower {}
foreach flop $ordered {
  if {![string match *_sync.capture* [$flop getName]]} continue
  set second {}
  set nets [list [[$flop findITerm QN] getNet]]
  for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set inst [$load getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
          if {[[$load getMTerm] getName] eq "D"} { lappend second $inst }
        } else {
          foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend next_nets [$term getNet] }
          }
        }
      }
    }
    set nets $next_nets
  }
  set second [lsort -unique $second]
  if {[llength $second] != 1} { error "synchronizer [$flop getName] feeds [llength $second] registers" }
  dict set follower $flop [lindex $second 0]
}
set seconds [dict values $follower]
set merged {}
foreach flop $ordered {
  if {$flop in $seconds} continue
  lappend merged $flop
  if {[dict exists $follower $flop]} { lappend merged [dict get $follower $flop] }
}

# domains
set domain {clk_core {} clk_tx {}}
foreach flop $merged { dict lappend domain [clock_port $flop] $flop }
set core_count [llength [dict get $domain clk_core]]
set transmit_count [llength [dict get $domain clk_tx]]
if {[dict size $domain] != 2} { error "registers on clocks other than clk_core and clk_tx: [dict keys $domain]" }
set chain_count 8
set transmit_share [expr {max(1, round(double($chain_count) * $transmit_count / ($core_count + $transmit_count)))}]
if {$transmit_share != [llength $rqp_transmit_scan_chains]} {
  error "clk_tx holds $transmit_count of [expr {$core_count + $transmit_count}] registers, so $transmit_share chains, but the constraints shift [llength $rqp_transmit_scan_chains] on clk_tx"
}

# chains: contiguous runs of each domain's order, equal within a domain
set chains {}
foreach clock {clk_core clk_tx} {
  set indexes {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {($chain in $rqp_transmit_scan_chains) == ($clock eq "clk_tx")} { lappend indexes $chain }
  }
  set members [dict get $domain $clock]
  set start 0
  foreach chain $indexes {
    set remaining [expr {[llength $indexes] - [lsearch $indexes $chain]}]
    set end [expr {$start + int(ceil(double([llength $members] - $start) / $remaining)) - 1}]
    if {[string match *_sync.capture* [[lindex $members $end] getName]]} { incr end }
    dict set chains $chain [list $clock [lrange $members $start $end]]
    set start [expr {$end + 1}]
  }
}

# stitching; a long hop gets a buffer beside its source, so that no register drives the wire to a far neighbour
# or to scan_out, which would slow its functional output (the lane pins most of all)
set hop_limit [expr {20 * $dbu}]
set hops 0
proc connect_hop {source net target} {
  global block db hop_limit hops
  if {$source ne ""} {
    set from [$source getBBox]
    set to [[$target getInst] getBBox]
    if {abs([$from xMin] - [$to xMin]) + abs([$from yMin] - [$to yMin]) > $hop_limit} {
      set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] scan_hop_buffer_$hops]
      $buffer setOrigin [$from xMin] [$from yMin]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set net [new_net scan_hop_$hops]
      [$buffer findITerm Y] connect $net
      incr hops
    }
  }
  $target connect $net
}
dict for {chain entry} [lsort -stride 2 -integer $chains] {
  lassign $entry clock members
  set previous [port_buffer "scan_in\[$chain\]" scan_in_buffer_$chain scan_in_$chain]
  set source ""
  foreach flop $members {
    connect_hop $source $previous [$flop findITerm SI]
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [new_net [$flop getName]_scan]
      [$flop findITerm QN] connect $previous
    }
    set source $flop
  }
  set out_driver [[[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput] getInst]
  set out_input [$out_driver findITerm A]
  $out_input disconnect
  connect_hop $source $previous $out_input
}
puts "scan: $hops long hops buffered"

# tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm [expr {[string match TIEHI* [[$inst getMaster] getName]] ? "H" : "L"}]] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
  }
}

# scan enable tree: a buffer for each bin of its loads, then one for each group of bins
proc bin_buffers {net bin master prefix} {
  set bins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend bins [expr {$x / $bin}],[expr {$y / $bin}] [list $iterm $x $y]
  }
  set index 0
  dict for {key loads} $bins {
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set buffer [odb::dbInst_create $::block [$::db findMaster $master] ${prefix}_buffer_$index]
    $buffer setOrigin [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    $buffer setPlacementStatus PLACED
    set branch [new_net ${prefix}_$index]
    foreach load $loads {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm Y] connect $branch
    [$buffer findITerm A] connect $net
    incr index
  }
  return $index
}
set leaves [bin_buffers $scan_enable [expr {12 * $dbu}] BUFx6f_ASAP7_75t_R scan_enable_leaf]
set branches [bin_buffers $scan_enable [expr {45 * $dbu}] BUFx12f_ASAP7_75t_R scan_enable_branch]
puts "scan: scan_en tree of $branches branches and $leaves leaves"

global_connect
detailed_placement
read_corner $placement_corner
source $platform_dir/setRC.tcl
read_constraints flow

# a buffer at each new scan port, then remaining slew and long chain hops
buffer_bare_ports
global_connect
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

# chain record
set chain_file [open $out/reports/scan_chains.txt w]
set list_file [open $out/reports/scan_chain_order.txt w]
puts $chain_file [format "%-6s %-9s %7s  %s" chain clock length "first -> last"]
dict for {chain entry} [lsort -stride 2 -integer $chains] {
  lassign $entry clock members
  puts $chain_file [format "%-6d %-9s %7d  %s -> %s" $chain $clock [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
  puts $list_file "$chain $clock [llength $members] [lmap flop $members { $flop getName }]"
}
close $chain_file
close $list_file
puts [exec cat $out/reports/scan_chains.txt]

estimate_parasitics -placement
report_to scan.txt {report_design_area} {report_worst_slack -max} {report_tns -max} {report_worst_slack -min} {report_tns -min}
save_checkpoint scan
write_verilog $out/scan/$design_name.v
