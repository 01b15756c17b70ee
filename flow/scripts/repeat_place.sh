#!/bin/bash
# Run the flow's first global placement step (3_1_place_gp_skip_io, with the scan stitching hook) alone, in an
# empty work folder, from the floorplan database of an existing build, and print the sha1 of its database with
# the first lines of the placer's log. Used to find what moves the stage's output (runs/rebuild_1_0_2.rst).
#
#   repeat_place.sh FROM_WORK CLONE WORK [how]
#
# FROM_WORK  a build's flow folder that holds results/asap7/heron_cec/base/2_floorplan.{odb,sdc} and floorplan/
# CLONE      the checkout whose flow/config.mk and scripts run the step
# WORK       the work folder; it is emptied first
# how        direct: the flow's make called directly (default); flow: make -C CLONE/flow global_place;
#            top: make global_place in CLONE. The last two run all three global placement steps.
# A command prefix (env -i ..., script ...) may be given in HERON_PREFIX, as an array in the shell's syntax.
set -euo pipefail
FROM=$1; CLONE=$2; WORK=$3; HOW=${4:-direct}
BASE=results/asap7/heron_cec/base
for file in $FROM/$BASE/1_synth.odb $FROM/$BASE/2_floorplan.odb $FROM/$BASE/2_floorplan.sdc $FROM/floorplan/macros.tcl; do
  test -s $file || { echo "repeat_place: $file is missing"; exit 1; }
done
rm -rf $WORK && mkdir -p $WORK/$BASE
cp $FROM/$BASE/1_synth.{odb,sdc} $FROM/$BASE/2_floorplan.{odb,sdc} $WORK/$BASE/
cp -r $FROM/floorplan $WORK/floorplan
eval "prefix=(${HERON_PREFIX:-})"
case $HOW in
  direct)
    RTL=$(cd $CLONE && python3 -c "import json; print(' '.join('$CLONE/' + f for f in json.load(open('design.json'))['files']))")
    "${prefix[@]}" make -j 1 --no-print-directory -C $FLOW_HOME DESIGN_CONFIG=$CLONE/flow/config.mk WORK_HOME=$WORK \
      NUM_CORES=8 'DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*' "HERON_RTL=$RTL" \
      HERON_FLOORPLAN=$WORK/floorplan do-3_1_place_gp_skip_io > $WORK/run.log 2>&1 || { tail -20 $WORK/run.log; exit 1; }
    ;;
  flow|top)
    # The stamps of synthesis and floorplan under this clone's keys, so that make starts at global placement
    read -r _ synth _ floorplan _ <<< "$(make -s -C $CLONE/flow keys WORK=$WORK)"
    mkdir -p $WORK/stamps && touch $WORK/stamps/synth-$synth && sleep 1 && touch $WORK/stamps/floorplan-$floorplan
    if [ $HOW = flow ]; then
      "${prefix[@]}" make -C $CLONE/flow global_place NUM_CORES=8 WORK=$WORK > $WORK/run.log 2>&1 || { tail -20 $WORK/run.log; exit 1; }
    else
      (cd $CLONE && "${prefix[@]}" make global_place NUM_CORES=8 WORK=$WORK > $WORK/run.log 2>&1) || { tail -20 $WORK/run.log; exit 1; }
    fi
    grep -q "flow: global placement" $WORK/run.log || { echo "repeat_place: make did not run global placement"; exit 1; }
    ;;
  *) echo "repeat_place: unknown way '$HOW'"; exit 1 ;;
esac
LOG=$WORK/logs/asap7/heron_cec/base/3_1_place_gp_skip_io.log
test -s $WORK/$BASE/3_1_place_gp_skip_io.odb || { echo "repeat_place: no database written"; exit 1; }
echo "repeat_place: 3_1_place_gp_skip_io $(sha1sum $WORK/$BASE/3_1_place_gp_skip_io.odb | cut -c1-20)"
grep -E "Odb location|^ +(0|10) \||GPL-1001" $LOG | sed 's/^/repeat_place: /' || { echo "repeat_place: no placer lines in $LOG"; exit 1; }
