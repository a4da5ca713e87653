# Two faults on the placed partition for the scan input proof: scan_in[0] also drives the functional D
# input of its chain's first flop, and the scan enable of scan_in[1]'s first flop comes from test_mode.
read_db build/flow/chdec_core/3_place.odb
set block [ord::get_db_block]
proc first_scan_flop {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {1} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $inst
      }
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm X] getNet]
        break
      }
    }
  }
}
set head [first_scan_flop scan_in\[0\]]
set data [$head findITerm D]
$data disconnect
$data connect [[$block findBTerm scan_in\[0\]] getNet]
set head [first_scan_flop scan_in\[1\]]
set enable [$head findITerm SCE]
$enable disconnect
$enable connect [[$block findBTerm test_mode] getNet]
write_db build/flow/chdec_core/bad_scan_in.odb
