#!/usr/bin/env bash
# Runs one step of make signoff into its log and records its start, end and exit status.
set -uo pipefail
name=$1
log=$2
shift 2
record=build/signoff/steps.csv
mkdir -p "$(dirname "$log")" build/signoff
[ -f $record ] || echo "step,start,end,minutes,status" > $record
start=$(date -u +%s)
"$@" > "$log" 2>&1
status=$?
end=$(date -u +%s)
echo "$name,$(date -u -d @$start +%FT%TZ),$(date -u -d @$end +%FT%TZ),$(( (end - start + 30) / 60 )),$status" >> $record
tail -3 "$log"
exit $status
