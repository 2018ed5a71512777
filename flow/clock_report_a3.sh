#!/bin/sh
# Clock tree report of a layout
#
# flow/clock_report_a3.sh DEF OUT [SPEF_DIR] [ACTIVITY]
#
# SPEF_DIR holds slow_1p08V_125C.spef and typ_1p20V_25C.spef, as the sign-off writes them; without it
# the wires are estimated from the placement. ACTIVITY sets ::so::activity(PIN) for each pin, as the
# sign-off's activity file does. OPENROAD_EXE names the timer, openroad by default.
set -e
if [ $# -lt 2 ]; then
  echo "usage: $0 DEF OUT [SPEF_DIR] [ACTIVITY]" >&2
  exit 2
fi
flow=$(dirname "$(readlink -f "$0")")
def=$(readlink -f "$1")
out=$2
[ -f "$def" ] || { echo "clock report: no layout $1" >&2; exit 1; }
[ -z "$4" ] || [ -f "$4" ] || { echo "clock report: no activity file $4" >&2; exit 1; }
: > "$out"
for corner in slow typ; do
  echo "clock report: $corner corner of $def"
  CLOCK_REPORT_CORNER=$corner CLOCK_REPORT_DEF=$def CLOCK_REPORT_SPEF=${3:+$(readlink -f "$3")} \
  CLOCK_REPORT_ACTIVITY=${4:+$(readlink -f "$4")} CLOCK_REPORT_FILE=$out.$corner \
    ${OPENROAD_EXE:-openroad} -no_splash -threads 4 -exit "$flow/clock_report_a3.tcl" > "$out.$corner.log" 2>&1 || {
      tail -20 "$out.$corner.log" >&2
      echo "clock report: the $corner session failed, see $out.$corner.log" >&2
      exit 1
    }
  grep -q "^FIGURE" "$out.$corner" || { echo "clock report: no figures at the $corner corner" >&2; exit 1; }
  cat "$out.$corner" >> "$out"
  echo >> "$out"
  rm -f "$out.$corner"
done
echo "clock report: written to $out"
