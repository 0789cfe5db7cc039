#!/bin/sh
# GDS of a routed level: the DEF streamed with the kit's cell layouts, and at the top the lane's own GDS.
# usage: flow/gds.sh LEVEL BUILD_DIR [LANE_LEF LANE_GDS]
set -e
level=$1
build_dir=$2
lane_lef=$3
lane_gds=$4
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
python=${PYTHON_EXE:-python3}

lefs="$platform/lef/asap7_tech_1x_201209.lef"
gds=""
for vt in L R SL; do
  lefs="$lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"
  gds="$gds $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds"
done
if [ "$level" = icterine_soa ]; then
  lefs="$lefs $platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_256x256.lef $platform/lef/fakeram7_128x64.lef $lane_lef"
  gds="$gds $lane_gds"
fi

# The LEF paths in the technology file count from the DEF's folder, so it is written there.
$python ${FLOW_HOME:-/opt/orfs/flow}/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $build_dir/klayout.lyt --lef-files $lefs --reference-dir $build_dir

# The kit ships no layout for its fakerams, so their cells stay empty.
GDS_ALLOW_EMPTY="fakeram.*" klayout -zz -rd design_name=$level -rd in_def=$build_dir/final.def -rd in_files="$gds" -rd seal_file="" \
  -rd out_file=$build_dir/final.gds -rd tech_file=$build_dir/klayout.lyt -rd layer_map="" \
  -r ${FLOW_HOME:-/opt/orfs/flow}/util/def2stream.py > $build_dir/gds.log 2>&1 || {
  tail -20 $build_dir/gds.log
  exit 1
}
grep -q "ERROR" $build_dir/gds.log && { grep ERROR $build_dir/gds.log | head; exit 1; }
ls -l $build_dir/final.gds
