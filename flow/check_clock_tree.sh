#!/usr/bin/env bash
set -uo pipefail
if [ $# -lt 2 ]; then
  echo "usage: flow/check_clock_tree.sh DATABASE FOLDER [SPEF_PREFIX]" >&2
  exit 2
fi
database=$1
folder=$2
prefix=${3:-}
mkdir -p "$folder"
summary=$folder/summary.txt
status=0

printf "%-5s %-6s %9s %9s %10s %11s %10s %9s  %s\n" mode corner "clk mean" "clk skew" "sram skew" \
  "sram offset" "worst slew" unclocked result | tee "$summary"
# Each corner reads its own extraction, PREFIXmax.spef at ss, PREFIXnom.spef at tt
# and PREFIXmin.spef at ff. Without a prefix the wires are estimated from placement.
for corner in ss tt ff; do
  spef=""
  if [ -n "$prefix" ]; then
    spef=$prefix$(case $corner in ss) echo max ;; tt) echo nom ;; ff) echo min ;; esac).spef
  fi
  for mode in func scan; do
    report=$folder/${mode}_$corner.txt
    rm -f "$report"
    ULRX_CHECK_DB=$database ULRX_CHECK_SPEF=$spef ULRX_MODE=$mode ULRX_CORNER=$corner ULRX_CHECK_REPORT=$report \
      openroad -no_init -no_splash -exit flow/check_clock_tree.tcl > "$folder/${mode}_$corner.log" 2>&1
    code=$?
    result=$(tail -n 1 "$report" 2> /dev/null)
    if [ "$code" -eq 0 ] && [ "$result" = PASS ]; then
      result=pass
    elif [ "$code" -eq 1 ] && grep -q "^FAIL" "$report" 2> /dev/null; then
      result="fail ($(grep -c "^FAIL" "$report") items)"
      status=1
    else
      result="error, exit $code (see ${mode}_$corner.log)"
      status=1
    fi
    read -r -a figures <<< "$(grep "^summary" "$report" 2> /dev/null)"
    if [ "${#figures[@]}" -eq 15 ]; then
      printf "%-5s %-6s %9s %9s %10s %11s %10s %9s  %s\n" "$mode" "$corner" "${figures[4]}" "${figures[6]}" \
        "${figures[8]}" "${figures[10]}" "${figures[12]}" "${figures[14]}" "$result" | tee -a "$summary"
    else
      printf "%-5s %-6s %9s %9s %10s %11s %10s %9s  %s\n" "$mode" "$corner" - - - - - - "$result" | tee -a "$summary"
    fi
  done
done
echo "times in ns, late arrivals; sram offset is the largest SRAM clock pin's distance from the clk register mean" \
  | tee -a "$summary"
exit $status
