# Scan flop swap
set block [ord::get_db_block]
set db [ord::get_db]
lassign $::env(FIE_SCAN_MAP) plain_prefix scan_prefix

set enable_port [$block findBTerm $::env(FIE_SCAN_ENABLE)]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  error "scan swap: no net on the port $::env(FIE_SCAN_ENABLE)"
}
set enable_net [$enable_port getNet]

# Collect the flops that have a scan twin
set flops {}
foreach inst [$block getInsts] {
  if {[string match "${plain_prefix}*" [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# Replace each by its twin under the same name, with the enable on SE
set swapped 0
foreach flop $flops {
  set name [$flop getName]
  set twin_name [string map [list $plain_prefix $scan_prefix] [[$flop getMaster] getName]]
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "scan swap: no master $twin_name for $name"
  }
  set scan [odb::dbInst_create $block $twin "${name}_scan"]
  foreach iterm [$flop getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $enable_net
  odb::dbInst_destroy $flop
  $scan rename $name
  incr swapped
}

# Check that no plain flop with a twin is left
set left 0
foreach inst [$block getInsts] {
  if {[string match "${plain_prefix}*" [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left > 0} {
  error "scan swap: $left flops left unswapped"
}
puts "Scan swap: $swapped flops now scan flops, SE on [$enable_net getName]"
