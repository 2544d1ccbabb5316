# Release 1.1's new registers on the scan chains (design review E8), sourced by eco1_apply.tcl after the edits and
# before legalisation. Each new register becomes the scan twin of its flip-flop, as the released scan stage made
# every register, and goes into release 1.0's order right after the released chain register nearest to it. The
# domain's order is then cut into its chains as the released scan stage cut it, so the chains stay equal within the
# domain. The released scan wiring is kept where a link is unchanged; a link that changes keeps its buffers (a
# buffered link moves its first or last pin to the new register), and a new link is a direct wire, or a buffer
# beside its source where it is longer than the released stage's hop limit.
# Reads the released order from $out/start/scan_chain_order.txt and writes release 1.1's order and chain table to
# $out/reports.

set scan_hop_limit [expr {20 * $dbu}]
set scan_order_in $out/start/scan_chain_order.txt
set scan_reports $out/reports
if {![file exists $scan_order_in]} { error "eco1 scan: $scan_order_in is missing" }

proc scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc scan_distance {a b} {
  lassign [scan_center $a] ax ay
  lassign [scan_center $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}
proc scan_is_buffer {inst} {
  expr {[string match BUF* [[$inst getMaster] getName]] || [string match HB* [[$inst getMaster] getName]]}
}
proc scan_driver {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return ""
}
proc scan_sink_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
  return $count
}
proc scan_output_net {flop} {
  set pin [$flop findITerm QN]
  if {[$pin getNet] eq "NULL"} { $pin connect [odb::dbNet_create $::block "[$flop getName]_scan"] }
  return [$pin getNet]
}

# A link, traced back from a sink net (the net at a scan input, or at a scan_out port) through buffers that drive
# that one sink each: its source (a register or a scan_in port), its first pin (on the source's net) and whether it
# holds a buffer
proc scan_trace {net} {
  set head ""
  set buffered 0
  for {set step 0} {$step < 64} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port:[$bterm getName] $head $buffered] }
    }
    set driver [scan_driver $net]
    if {$driver eq ""} { error "eco1 scan: [$net getName] has no driver" }
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} { return [list $inst $head $buffered] }
    if {![scan_is_buffer $inst]} { error "eco1 scan: [$net getName] is driven by [$inst getName], no buffer or register" }
    set input [$inst findITerm A]
    # a buffer that also drives other loads belongs to its source's net, not to the link
    if {[scan_sink_count $net] == 1} {
      set head $input
      set buffered 1
    }
    set net [$input getNet]
  }
  error "eco1 scan: no source within 64 cells"
}

# release 1.0's order
set scan_chains {}
set scan_file [open $scan_order_in]
while {[gets $scan_file line] >= 0} {
  if {[string trim $line] eq ""} continue
  set members [lassign $line chain clock length]
  if {[llength $members] != $length} { error "eco1 scan: chain $chain lists [llength $members] registers, not $length" }
  dict set scan_chains $chain [list $clock [lmap name $members {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco1 scan: no register $name" }
    set inst
  }]]
}
close $scan_file
if {[dict size $scan_chains] != 8} { error "eco1 scan: $scan_order_in lists [dict size $scan_chains] chains, not 8" }

# the links as released: each sink's source, first pin and buffering
proc scan_sinks {chains} {
  set sinks {}
  dict for {chain entry} $chains {
    lassign $entry clock members
    set source port:scan_in\[$chain\]
    foreach flop $members {
      dict set sinks [list si $flop] $source
      set source $flop
    }
    dict set sinks [list out $chain] $source
  }
  return $sinks
}
proc scan_source_name {source} {
  expr {[string match port:* $source] ? [string range $source 5 end] : [$source getName]}
}
proc scan_sink_name {sink} {
  lassign $sink kind object
  expr {$kind eq "si" ? "[$object getName]/SI" : "scan_out\[$object\]"}
}
proc scan_sink_net {sink} {
  lassign $sink kind object
  if {$kind eq "si"} { return [[$object findITerm SI] getNet] }
  return [[$::block findBTerm scan_out\[$object\]] getNet]
}
set released_links {}
dict for {sink source} [scan_sinks $scan_chains] {
  set tail [scan_sink_net $sink]
  lassign [scan_trace $tail] traced head buffered
  if {$traced ne $source} { error "eco1 scan: [scan_sink_name $sink] traces to [scan_source_name $traced], not to [scan_source_name $source] as listed" }
  dict set released_links $sink [list $source $head $buffered $tail]
}

# new registers to scan twins, keeping names, places and connections
set scan_new {}
foreach inst $new_cells {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set nets {}
  foreach pin {D CLK QN} { lappend nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  $flop setOrient $orient
  $flop setLocation {*}$location
  $flop setPlacementStatus PLACED
  foreach {pin net} $nets {
    if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
  }
  set new_cells [lmap cell $new_cells { expr {$cell eq $inst ? $flop : $cell} }]
  lappend scan_new $flop
}

# the domain order, and each new register after its nearest released register of the domain; never after a
# synchronizer's first stage, whose second stage must follow it
set core_chains {}
set core_order {}
dict for {chain entry} [lsort -stride 2 -integer $scan_chains] {
  lassign $entry clock members
  if {$clock eq "clk_core"} {
    lappend core_chains $chain
    lappend core_order {*}$members
  }
}
set after {}
foreach flop $scan_new {
  set best ""
  set best_distance 0
  foreach member $core_order {
    if {[string match *_sync.capture* [$member getName]]} continue
    set distance [scan_distance $flop $member]
    if {$best eq "" || $distance < $best_distance} { set best $member; set best_distance $distance }
  }
  dict lappend after $best $flop
  # the nearest register's scan enable is the new register's
  [$flop findITerm SE] connect [[$best findITerm SE] getNet]
}
set extended {}
foreach member $core_order {
  lappend extended $member
  if {![dict exists $after $member]} continue
  # several new registers after one: nearest first, each then followed by the nearest left
  set left [dict get $after $member]
  set here $member
  while {[llength $left]} {
    set next [lindex [lsort -integer -index 1 [lmap flop $left { list $flop [scan_distance $here $flop] }]] 0 0]
    lappend extended $next
    set left [lsearch -all -inline -not -exact $left $next]
    set here $next
  }
}

# chains: contiguous runs of the domain's order, equal within it, as the released scan stage cuts them
set new_chains $scan_chains
set start 0
foreach chain $core_chains {
  set remaining [expr {[llength $core_chains] - [lsearch $core_chains $chain]}]
  set end [expr {$start + int(ceil(double([llength $extended] - $start) / $remaining)) - 1}]
  if {[string match *_sync.capture* [[lindex $extended $end] getName]]} { incr end }
  dict set new_chains $chain [list clk_core [lrange $extended $start $end]]
  set start [expr {$end + 1}]
}
if {$start != [llength $extended]} { error "eco1 scan: the cut left [expr {[llength $extended] - $start}] registers" }

# the links that change; a sink's place is its register or its scan_out port
proc scan_place {object} {
  if {[string match port:* $object]} {
    set box [[$::block findBTerm [string range $object 5 end]] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [scan_center $object]
}
proc scan_sink_place {sink} {
  lassign $sink kind object
  if {$kind eq "si"} { return [scan_center $object] }
  return [scan_place port:scan_out\[$object\]]
}
proc scan_gap {a b} {
  lassign $a ax ay
  lassign $b bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}
set wanted [scan_sinks $new_chains]
set changed_links {}
dict for {sink source} $wanted {
  if {[dict exists $released_links $sink] && [lindex [dict get $released_links $sink] 0] eq $source} continue
  dict set changed_links $sink $source
}
# released links that lose their sink or their source; those with buffers are taken over by a changed link, so
# that no buffer is left without a load
set free_paths {}
dict for {sink entry} $released_links {
  lassign $entry source head buffered tail
  if {([dict exists $changed_links $sink] || [lsearch -exact [dict values $changed_links] $source] >= 0) && $buffered} {
    dict set free_paths $sink $entry
  }
}
# greedy by the length of the moves; a port's link moves only its other end, and a scan_out port takes only its own
set pairs {}
dict for {path entry} $free_paths {
  lassign $entry source head buffered tail
  dict for {sink wanted_source} $changed_links {
    if {([lindex $path 0] eq "out" || [lindex $sink 0] eq "out") && $sink ne $path} continue
    if {([string match port:* $source] || [string match port:* $wanted_source]) && $wanted_source ne $source} continue
    set cost [expr {[scan_gap [scan_place $source] [scan_place $wanted_source]] \
      + [scan_gap [scan_sink_place $path] [scan_sink_place $sink]]}]
    lappend pairs [list $cost $path $sink]
  }
}
set taken_paths {}
set assigned {}
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair cost path sink
  if {[dict exists $taken_paths $path] || [dict exists $assigned $sink]} continue
  dict set taken_paths $path $sink
  dict set assigned $sink $path
}
if {[dict size $taken_paths] != [dict size $free_paths]} {
  error "eco1 scan: [expr {[dict size $free_paths] - [dict size $taken_paths]}] buffered links found no new link"
}

# rewiring: every changed register sink comes off its net first
dict for {sink source} $changed_links {
  lassign $sink kind object
  if {$kind eq "si" && [[$object findITerm SI] getNet] ne "NULL"} { [$object findITerm SI] disconnect }
}
set scan_hops 0
set scan_new_wire 0
set scan_report {}
dict for {sink source} $changed_links {
  lassign $sink kind object
  if {[dict exists $assigned $sink]} {
    set path [dict get $assigned $sink]
    lassign [dict get $free_paths $path] old_source head buffered tail
    if {$old_source ne $source} {
      $head disconnect
      $head connect [scan_output_net $source]
    }
    if {$kind eq "si"} { [$object findITerm SI] connect $tail }
    lappend scan_report "[scan_sink_name $sink] from [scan_source_name $source], by the buffered link of [scan_sink_name $path] from [scan_source_name $old_source]"
    continue
  }
  if {$kind ne "si" || [string match port:* $source]} {
    error "eco1 scan: no released link for [scan_sink_name $sink] from [scan_source_name $source]"
  }
  set net [scan_output_net $source]
  set length [scan_distance $source $object]
  if {$length > $scan_hop_limit} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eco1_scan_hop_buffer_$scan_hops]
    $buffer setLocation {*}[$source getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block eco1_scan_hop_$scan_hops]
    [$buffer findITerm Y] connect $net
    lappend new_cells $buffer
    incr scan_hops
  }
  [$object findITerm SI] connect $net
  set scan_new_wire [expr {$scan_new_wire + $length}]
  lappend scan_report "[scan_sink_name $sink] from [scan_source_name $source], [format %.1f [expr {double($length) / $dbu}]] um[expr {$length > $scan_hop_limit ? ", buffered" : ""}]"
}

# every link traced again
dict for {sink source} $wanted {
  set traced [lindex [scan_trace [scan_sink_net $sink]] 0]
  if {$traced ne $source} { error "eco1 scan: [scan_sink_name $sink] traces to [scan_source_name $traced], not to [scan_source_name $source]" }
}

# release 1.1's order and chain table, in the released stage's form; the lines repeat those of flow/scan.tcl, which
# the layout scripts' freeze at release 1.0 keeps as they are
file mkdir $scan_reports
set chain_file [open $scan_reports/scan_chains.txt w]
set list_file [open $scan_reports/scan_chain_order.txt w]
puts $chain_file [format "%-6s %-9s %7s  %s" chain clock length "first -> last"]
dict for {chain entry} [lsort -stride 2 -integer $new_chains] {
  lassign $entry clock members
  puts $chain_file [format "%-6d %-9s %7d  %s -> %s" $chain $clock [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
  puts $list_file "$chain $clock [llength $members] [lmap flop $members { $flop getName }]"
}
close $chain_file
close $list_file
set report [open $scan_reports/eco1_scan.txt w]
puts $report "new registers made scan flip-flops and stitched: [llength $scan_new]"
puts $report "links changed: [dict size $changed_links], of them taken over by released buffered links: [dict size $assigned]"
puts $report "new links: [expr {[dict size $changed_links] - [dict size $assigned]}], [format %.1f [expr {double($scan_new_wire) / $dbu}]] um, with $scan_hops hop buffers"
puts $report [exec cat $scan_reports/scan_chains.txt]
foreach line $scan_report { puts $report "  $line" }
close $report
puts [exec cat $scan_reports/eco1_scan.txt]
