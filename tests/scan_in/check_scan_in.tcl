# SCAN INPUT PROOF
# The top's false path into the partitions' scan_in pins (func and mbist) rests on two facts, both checked
# here on the partition's database:
# - each scan_in port reaches, through buffers and delay cells alone, only the scan inputs (SCD) of scan
#   flops, besides antenna diodes;
# - each such flop's scan enable (SCE) comes, through buffers and delay cells alone, from the scan_en port,
#   and the flop's Liberty function takes SCD only while SCE is 1.
# Any other load, driver or function fails the check.
read_db $::env(SCAN_IN_DB)
set block [ord::get_db_block]
set liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set failures 0

proc fail {text} {
  puts "SCAN_IN FAIL $text"
  incr ::failures
}

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}
}

proc is_diode {inst} {
  string match sg13g2_antenna* [[$inst getMaster] getName]
}

# Scan inputs reached from a net, through buffers.
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_diode $inst]} continue
    if {[is_buffer $inst]} {
      lappend found {*}[scan_loads [[$inst findITerm X] getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $iterm
    } else {
      fail "[$net getName] reaches [$inst getName]/[[$iterm getMTerm] getName] ([[$inst getMaster] getName])"
    }
  }
  return $found
}

# The port that drives a net, through buffers.
proc source_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      return [source_port [[$inst findITerm A] getNet]]
    }
    return "[$inst getName]/[[$iterm getMTerm] getName]"
  }
  return "nothing"
}

# The first flip-flop function of a cell in the Liberty file.
proc next_state {cell} {
  set file [open $::liberty]
  set inside 0
  set found ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set inside [expr {$name eq $cell}]
    } elseif {$inside && [regexp {next_state\s*:\s*"([^"]+)"} $line -> found]} {
      break
    }
  }
  close $file
  return $found
}

# A Liberty function with D, SCD and SCE, evaluated as a Tcl expression.
proc evaluate {function values} {
  set text [string map {' "'" * " && " + " || "} $function]
  while {[regsub {([A-Za-z_][A-Za-z0-9_]*|\([^()]*\))'} $text {(!\1)} text]} {}
  dict for {name value} $values {
    regsub -all "\\m$name\\M" $text $value text
  }
  expr $text
}

set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  $bterm getName
}]]
if {![llength $ports]} {
  fail "no scan_in port"
}
set masters [dict create]
set checked 0
foreach name $ports {
  set net [[$block findBTerm $name] getNet]
  if {$net eq "NULL"} {
    fail "$name drives nothing"
    continue
  }
  set loads [scan_loads $net]
  if {![llength $loads]} {
    fail "$name reaches no scan input"
  }
  foreach iterm $loads {
    set inst [$iterm getInst]
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
      fail "[$inst getName] has no scan enable"
      continue
    }
    set source [source_port [$enable getNet]]
    if {$source ne "scan_en"} {
      fail "[$inst getName]/SCE comes from $source, not scan_en"
    }
    dict set masters [[$inst getMaster] getName] 1
    incr checked
  }
}
foreach master [dict keys $masters] {
  set function [next_state $master]
  if {$function eq ""} {
    fail "$master has no next_state in the Liberty file"
    continue
  }
  foreach d {0 1} {
    foreach scd {0 1} {
      if {[evaluate $function [dict create D $d SCD $scd SCE 0]] != $d} {
        fail "$master takes '$function': with SCE 0, D $d and SCD $scd it does not keep D"
      }
      if {[evaluate $function [dict create D $d SCD $scd SCE 1]] != $scd} {
        fail "$master takes '$function': with SCE 1 it does not take SCD"
      }
    }
  }
  puts "$master: next_state $function"
}
if {$failures} {
  puts "SCAN_IN FAIL: $failures faults"
  exit 1
}
puts "SCAN_IN PASS: [llength $ports] scan_in ports reach $checked scan inputs, each enabled by scan_en alone"
