#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${OUT:-build/checks/flat}
limit=${TIME_LIMIT:-3600}
tdo_limit=${TDO_LIMIT:-10.0}

fail() {
  echo "CHECK flat-timing FAIL: $*"
  exit 1
}

# INPUTS
top=${TOP:-chdec_cluster}
part=${PART:-chdec_core}
top_dir=${TOP_DIR:-build/signoff/$top}
part_dir=${PART_DIR:-build/signoff/$part}
top_netlist=${TOP_NETLIST:-$top_dir/layout/final.v}
part_netlist=${PART_NETLIST:-$part_dir/layout/final.v}
sdc=${SDC:-constraints/$top.sdc}
read -r -a modes <<< "${MODES:-func shift mbist}"
read -r -a corners <<< "${CORNERS:-slow_1p08V_125C fast_1p32V_m40C}"
read -r -a srams <<< "${SRAMS-RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}"
read -r -a checks <<< "${CHECKS:-resets timing}"

command -v sta >/dev/null || fail "sta not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ "${#checks[@]}" -gt 0 ] || fail "CHECKS names nothing"
for check in "${checks[@]}"; do
  [ "$check" = resets ] || [ "$check" = timing ] || fail "unknown check $check, expected resets or timing"
done
for file in "$top_netlist" "$part_netlist"; do
  [ -s "$file" ] || fail "missing $file"
done
mkdir -p "$out"

# LIBRARIES
corner_libraries() {
  case $1 in
    slow*) role=slow sram_corner=slow_1p08V_125C ;;
    fast*) role=fast sram_corner=fast_1p32V_m55C ;;
    typ*) role=typical sram_corner=typ_1p20V_25C ;;
    *) fail "corner $1 is neither slow, typical nor fast" ;;
  esac
  libs=("$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$1.lib")
  for name in "${srams[@]}"; do
    libs+=("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${name}_$sram_corner.lib")
  done
  for file in "${libs[@]}"; do
    [ -s "$file" ] || fail "missing $file"
  done
}

# RESET REGIONS
# The clear pins are traced to their synchronisers in a session of their own, because the trace needs neither
# parasitics nor a mode.
if [[ " ${checks[*]} " == *" resets "* ]]; then
  corner_libraries "${corners[0]}"
  log=$out/resets.log
  status=0
  LIBS="${libs[*]}" TOP=$top PART=$part TOP_NETLIST=$top_netlist PART_NETLIST=$part_netlist REPORT=$out/resets \
    timeout "$limit" sta -no_init -no_splash -exit tests/flat/reset_regions.tcl > "$log" 2>&1 || status=$?
  [ "$status" -ne 124 ] || fail "resets: time-out after $limit s"
  grep -q '^RESETS DONE$' "$log" || fail "resets: the session stopped ($(grep -m1 -i error "$log")), see $log"
  regions=$(sed -n 's/^RESETS REGION \(\S\+\) \(\S\+\) \([0-9]\+\) \([0-9]\+\)$/\1 \2 \3 \4/p' "$log")
  failed=$(sed -n 's/^RESETS FAILED \([0-9]\+\)$/\1/p' "$log")
  outside=$(sed -n 's/^RESETS TIED OUTSIDE \([0-9]\+\)$/\1/p' "$log")
  [ -n "$regions" ] && [ -n "$failed" ] && [ -n "$outside" ] || fail "resets: unparsed report, see $log"
  while read -r region source count tied; do
    echo "resets: region $region, $count clear pins from $source, $tied tied off"
  done <<< "$regions"
  echo "resets: $outside clear pins tied off outside the regions"
  if [ "$failed" -gt 0 ]; then
    head -20 "$out/resets.failed" | sed 's/^/resets: /'
    noun=faults
    [ "$failed" -ne 1 ] || noun=fault
    fail "reset regions, $failed $noun, see $out/resets.failed"
  fi
fi
if [[ " ${checks[*]} " != *" timing "* ]]; then
  echo "CHECK flat-timing PASS, ${checks[*]} only"
  exit 0
fi

# TIMING INPUTS
[ -s "$sdc" ] || fail "missing $sdc"
for corner in "${corners[@]}"; do
  for file in "$top_dir/parasitics/$corner.spef" "$part_dir/parasitics/$corner.spef"; do
    [ -s "$file" ] || fail "missing $file"
  done
done

# PARASITICS
# Where a flat layout's names hold a slash, sign-off writes the divider as |. The netlist read here keeps such a
# slash escaped, so a copy of the file escapes it too and goes back to the divider /.
declare -A spef
for corner in "${corners[@]}"; do
  for level in top part; do
    folder=$top_dir
    [ "$level" = top ] || folder=$part_dir
    file=$folder/parasitics/$corner.spef
    divider=$(grep -m1 '^\*DIVIDER' "$file" | awk '{print $2}')
    case $divider in
      /) spef[$level.$corner]=$file ;;
      '|')
        spef[$level.$corner]=$out/$level.$corner.spef
        sed -e '/^\*DIVIDER/,$ { /^\*DIVIDER/! s#\([^\\]\)/#\1\\/#g }' -e 's/^\*DIVIDER |$/*DIVIDER \//' "$file" \
          > "${spef[$level.$corner]}" || fail "cannot copy $file"
        ;;
      *) fail "$file has no *DIVIDER line" ;;
    esac
  done
done

# SESSIONS
# One session a mode and corner, as in sign-off: with several corners loaded, clock latencies mix.
worst_setup=""
worst_hold=""
for mode in "${modes[@]}"; do
  for corner in "${corners[@]}"; do
    corner_libraries "$corner"

    # PORT REFERENCE
    # Port budgets count from the top's own reference register, the one sign-off chose for this mode and
    # corner among the top's registers; flat, the mean would take in every partition flop.
    tsv=$top_dir/timing/$mode/$corner/sta.tsv
    [ -s "$tsv" ] || fail "missing $tsv"
    references=$(awk -F'\t' '$2 == "set_input_delay" || $2 == "set_output_delay" {
        clock = ""; pin = ""
        for (i = 3; i < NF; i++) {
          if ($i == "-clock") clock = $(i + 1)
          if ($i == "-reference_pin") pin = $(i + 1)
        }
        if (clock != "" && pin != "") print substr(clock, 8) "=" substr(pin, 6)
      }' "$tsv" | sort -u | tr '\n' ' ')
    [ -n "$references" ] || fail "$mode $corner: no reference pin in $tsv"
    clocks_named=$(tr ' ' '\n' <<< "$references" | sed -n 's/=.*//p' | sort | uniq -d)
    [ -z "$clocks_named" ] || fail "$mode $corner: more than one reference pin for $clocks_named in $tsv"

    log=$out/$mode.$corner.log
    status=0
    REFERENCES=$references LIBS="${libs[*]}" TOP=$top PART=$part TOP_NETLIST=$top_netlist PART_NETLIST=$part_netlist \
      TOP_SPEF=${spef[top.$corner]} PART_SPEF=${spef[part.$corner]} SDC=$sdc \
      SIGNOFF_MODE=$mode SIGNOFF_CORNER=$corner SIGNOFF_ROLE=$role REPORT=$out/$mode.$corner \
      timeout "$limit" sta -no_init -no_splash -exit tests/flat/flat_timing.tcl > "$log" 2>&1 || status=$?
    [ "$status" -ne 124 ] || fail "$mode $corner: time-out after $limit s"
    grep -q '^FLAT DONE$' "$log" || fail "$mode $corner: the session stopped ($(grep -m1 -i error "$log")), see $log"
    missed=$(grep -c -E '^Warning [0-9]+: .*\.spef line [0-9]+, .* not found' "$log")
    [ "$missed" -eq 0 ] || fail "$mode $corner: $missed names of the parasitics are not in the netlist, see $log"

    setup=$(sed -n 's/^FLAT SETUP \(-\?[0-9.]\+\)$/\1/p' "$log")
    hold=$(sed -n 's/^FLAT HOLD \(-\?[0-9.]\+\)$/\1/p' "$log")
    unannotated=$(sed -n 's/^FLAT UNANNOTATED \([0-9]\+\)$/\1/p' "$log")
    [ -n "$setup" ] && [ -n "$hold" ] && [ -n "$unannotated" ] || fail "$mode $corner: unparsed report, see $log"
    referenced=$(sed -n 's/^FLAT REFERENCED PORT DELAYS \([0-9]\+\)$/\1/p' "$log")
    [ -n "$referenced" ] && [ "$referenced" -gt 0 ] || fail "$mode $corner: no port delay took the top's reference, see $log"
    dangling=$(sed -n 's/^FLAT DANGLING \([0-9]\+\)$/\1/p' "$log")
    [ -n "$dangling" ] || fail "$mode $corner: unparsed report, see $log"
    echo "$mode $corner: setup $setup ns, hold $hold ns, $unannotated drivers without parasitics ($dangling more drive no load)"
    if [ "$top" = chdec_cluster ]; then
      read -r tdo_edge tdo_delay <<< "$(sed -n 's/^FLAT TDO \(rise\|fall\) \(-\?[0-9.]\+\)$/\1 \2/p' "$log")"
      [ -n "${tdo_delay:-}" ] || fail "$mode $corner: no tdo figure, see $log"
      [ "$tdo_edge" = fall ] || fail "$mode $corner: tdo launches on the $tdo_edge edge of tck"
      echo "$mode $corner: tdo $tdo_delay ns after the falling edge of tck, limit $tdo_limit ns"
      awk -v delay="$tdo_delay" -v limit="$tdo_limit" 'BEGIN { exit !(delay > limit) }' \
        && fail "$mode $corner: tdo comes $tdo_delay ns after the falling edge of tck, over $tdo_limit ns"
    fi
    if [ "$mode" = shift ] && [ "$top" = chdec_cluster ]; then
      scan_control=$(sed -n 's/^FLAT SCAN_CONTROL \(-\?[0-9.e+]\+\)$/\1/p' "$log")
      [ -n "$scan_control" ] || fail "$mode $corner: no test_mode and scan_en figure, see $log"
      echo "$mode $corner: test_mode and scan_en free at the shift period, setup $scan_control ns"
      awk -v slack="$scan_control" 'BEGIN { exit !(slack < 0) }' \
        && fail "$mode $corner: test_mode or scan_en misses the shift period by $scan_control ns, see $out/$mode.$corner.scan_control"
    fi
    [ "$unannotated" -eq 0 ] || fail "$mode $corner: $unannotated drivers have no parasitics, see $out/$mode.$corner.annotation"
    if awk -v setup="$setup" -v hold="$hold" 'BEGIN { exit !(setup > 1e6 || hold > 1e6) }'; then
      fail "$mode $corner: no constrained path"
    fi
    worst_setup=$(awk -v a="$setup" -v b="${worst_setup:-$setup}" 'BEGIN { print (a < b ? a : b) }')
    worst_hold=$(awk -v a="$hold" -v b="${worst_hold:-$hold}" 'BEGIN { print (a < b ? a : b) }')
  done
done

echo "worst setup $worst_setup ns, worst hold $worst_hold ns over ${#modes[@]} modes and ${#corners[@]} corners"
awk -v setup="$worst_setup" -v hold="$worst_hold" 'BEGIN { exit !(setup < 0 || hold < 0) }' \
  && fail "negative slack: setup $worst_setup ns, hold $worst_hold ns, see $out/*.setup and *.hold"
echo "CHECK flat-timing PASS"
