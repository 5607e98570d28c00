read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set out $::env(SCAN_OUT)

# masters in use
# A master without signal pins (tap, filler, decap) is physical only and stays out of the netlist.
set masters {}
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $masters $name]} {
    continue
  }
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
    }
  }
  dict set masters $name $signal
  if {!$signal} {
    lappend physical $name
  }
}

set file [open $out/masters.txt w]
dict for {name signal} $masters {
  if {$signal} {
    puts $file $name
  }
}
close $file

write_verilog -remove_cells $physical $out/tps.v

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# Buffers and inverters are the only cells a chain may pass between two flops, since repair and the clock
# tree can split a QN net after stitching.
proc repeater_parity {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $name]} {
    return 0
  }
  if {[regexp {^(INV|CKINV)} $name]} {
    return 1
  }
  return -1
}

# Returns the scan loads reached from a net through repeaters: {flop parity} or {port parity}.
proc scan_loads {net parity} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
      lappend found [list port [$bterm getName] $parity]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_scan_flop $inst]} {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $parity]
      }
      continue
    }
    set step [repeater_parity $inst]
    if {$step < 0} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[scan_loads [$output getNet] [expr {$parity ^ $step}]]
      }
    }
  }
  return $found
}

# chain trace
set file [open $out/chains.txt w]
set total 0
set errors 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set parity 0
  set end ""
  set seen [dict create]
  while {$net ne "NULL"} {
    set loads [scan_loads $net $parity]
    if {[llength $loads] != 1} {
      puts "chain $chain: [llength $loads] scan loads after $length flops"
      incr errors
      break
    }
    lassign [lindex $loads 0] kind object parity
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {[dict exists $seen $object]} {
      puts "chain $chain: loops back to [$object getName]"
      incr errors
      break
    }
    dict set seen $object 1
    incr length
    set parity [expr {$parity ^ 1}]
    set net [[$object findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    puts "chain $chain: ends at '$end'"
    incr errors
  }
  puts $file "$chain $length $parity"
  incr total $length
}
close $file

set flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr flops
  }
}
puts "scan trace: $chain chains, $total of $flops scan flops in chains"
if {$chain == 0 || $total != $flops} {
  puts "scan trace: [expr {$flops - $total}] scan flops are in no chain"
  incr errors
}
if {$errors} {
  puts "scan trace: $errors errors"
  exit 1
}
exit 0
