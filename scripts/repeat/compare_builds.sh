#!/bin/bash
# Compares the stage results of two flow builds byte for byte, and their GDS
# files with the header dates masked. A result missing from either build is
# listed as missing; the exit status is 1 if any result differs or is missing.
#   scripts/repeat/compare_builds.sh FLOW_BUILD_A FLOW_BUILD_B
set -u
[ $# -eq 2 ] || { echo "usage: compare_builds.sh FLOW_BUILD_A FLOW_BUILD_B" >&2; exit 2; }
here=$(dirname "$0")
status=0
for result in base/1_2_yosys.v base/1_synth.sdc base/1_synth.odb base/2_1_floorplan.odb base/2_floorplan.odb \
  base/3_3_place_gp.odb base/3_4_place_resized.odb base/3_5_place_dp.odb base/3_place.odb base/4_cts.odb \
  base/5_1_grt.odb base/5_2_route.odb base/5_route.odb base/6_final.odb base/6_final.gds \
  eco/6_final.odb eco/6_final.gds; do
  a=$1/results/asap7/dasyure_eq/$result
  b=$2/results/asap7/dasyure_eq/$result
  if [ ! -s "$a" ] || [ ! -s "$b" ]; then
    state=missing
    status=1
  elif cmp -s "$a" "$b"; then
    state=equal
  elif [[ $result == *.gds ]] && [ "$(python3 "$here/gds_hash.py" "$a" | cut -d' ' -f1)" = \
                                   "$(python3 "$here/gds_hash.py" "$b" | cut -d' ' -f1)" ]; then
    state="equal with header dates masked"
  else
    state="differ ($(stat -c %s "$a") and $(stat -c %s "$b") bytes)"
    status=1
  fi
  printf '%-28s %s\n' "$result" "$state"
done
exit $status
