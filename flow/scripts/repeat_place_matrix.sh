#!/bin/bash
# Run the first global placement step under each start condition of runs/rebuild_1_0_2.rst, one thing changed at a
# time from the first, each in an empty work folder, and print the database's sha1 and the placer's first lines.
#
#   repeat_place_matrix.sh FROM_WORK CLONE LONG_CLONE SHORT_WORK LONG_WORK
#
# CLONE and LONG_CLONE are two checkouts of one commit at paths of different lengths; SHORT_WORK and LONG_WORK are
# folders for the work folders, at paths of different lengths. FROM_WORK is as for repeat_place.sh.
set -uo pipefail
FROM=$1; C=$2; CL=$3; S=$4; L=$5
H=$(dirname "$0")/repeat_place.sh
MIN="env -i PATH=/usr/local/sbin:/usr/local/bin:/usr/sbin:/usr/bin:/sbin:/bin HOME=$S/home FLOW_HOME=$FLOW_HOME"
MIN="$MIN PDK_ROOT=${PDK_ROOT:-} PDK=${PDK:-} PYTHON_EXE=${PYTHON_EXE:-}"
mkdir -p $S/home
failed=0
run() {
  local name=$1; shift
  echo "== $name"
  "$@" > $S/$name.out 2>&1
  local status=$?
  tr -d '\r' < $S/$name.out | grep "repeat_place"
  grep -q "repeat_place: 3_1_place_gp_skip_io [0-9a-f]" $S/$name.out && [ $status -eq 0 ] || { echo "== $name FAILED"; failed=1; }
}
run 01-base $H $FROM $C $S/c01
run 02-long-clone $H $FROM $CL $S/c02
run 03-long-work $H $FROM $C $L/c03
HERON_PREFIX="$MIN LANG=C.UTF-8" run 04-minimal-env $H $FROM $C $S/c04
HERON_PREFIX="$MIN LANG=C.UTF-8 HERON_EXTRA=xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx" run 05-minimal-env-one-more $H $FROM $C $S/c05
HERON_PREFIX="env LANG=C" run 06-locale-C $H $FROM $C $S/c06
HERON_PREFIX="env LANG=en_US.UTF-8 LC_ALL=C.UTF-8" run 07-locale-LC_ALL $H $FROM $C $S/c07
run 08-terminal script -qec "$H $FROM $C $S/c08" /dev/null
run 09-make-flow $H $FROM $C $S/c09 flow
run 10-make-top $H $FROM $C $S/c10 top
HERON_PREFIX="$MIN LANG=C" run 11-minimal-long-work $H $FROM $C $L/c11
exit $failed
