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

# The port that drives a net through buffers, or "".
proc source_port {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

# A chain-end gate: an AND2 entered at A whose B comes from test_mode.
proc is_end_gate {iterm} {
  set inst [$iterm getInst]
  if {![string match AND2* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "A"} {
    return 0
  }
  set other [[$inst findITerm B] getNet]
  return [expr {$other ne "NULL" && [source_port $other] eq "test_mode"}]
}

# Returns the scan loads reached from a net through repeaters and chain-end gates:
# {flop inst parity gates} or {port name parity gates}, gates counting the chain-end gates passed.
proc scan_loads {net parity {gates 0}} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
      lappend found [list port [$bterm getName] $parity $gates]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_scan_flop $inst]} {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $parity $gates]
      }
      continue
    }
    set step [repeater_parity $inst]
    set through $gates
    if {[is_end_gate $iterm]} {
      set step 0
      incr through
    }
    if {$step < 0} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[scan_loads [$output getNet] [expr {$parity ^ $step}] $through]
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
    lassign [lindex $loads 0] kind object parity gates
    if {$kind eq "port"} {
      set end $object
      # scan_out is quiet in functional mode only behind one gate with test_mode.
      if {$gates != 1} {
        puts "chain $chain: $gates test_mode gates between the last flop and $end, not 1"
        incr errors
      }
      break
    }
    if {$gates != 0} {
      puts "chain $chain: a test_mode gate inside the chain before [$object getName]"
      incr errors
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
