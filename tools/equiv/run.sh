#!/bin/bash
# tools/equiv/run.sh DESIGN SOURCE_LIST FLOW_DIR STAGE WORK_DIR
# EQUIV_JOB names another job template, EQUIV_BLACKBOXES the modules that
# stand as boxes in the reference (the top's lanes), EQUIV_LIBS more Liberty
# files (the SRAM's), EQUIV_STAGES the synthesis stages where the layout's
# folder has none (a spare-cell stage on a released database)
set -euo pipefail
design=$1
source_list=$2
flow_dir=$3
stage=$4
work=$5
threads=${NUM_THREADS:-4}
budget=${EQUIV_BUDGET:-1800}
job=${EQUIV_JOB:-tools/equiv/$design.job}
[ -f "$job" ] || { echo "equivalence: no job template $job"; exit 1; }

rm -rf "$work"
mkdir -p "$work/in"

# libraries of synthesis, slow corner
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for vt in RVT LVT; do
  libraries+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
    "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
    "$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
    "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
    "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
for library in ${EQUIV_LIBS:-}; do libraries+=("$(realpath "$library")"); done

# netlist of the placed database, and a copy without scan outputs
env FLOW_ROOT="$PWD" FLOW_DIR="$flow_dir" DESIGN="$design" NUM_THREADS="$threads" STAGE="$stage" OUT="$work/in" \
  laypnr -exit tools/equiv/netlist.tcl > "$work/netlist.log" 2>&1 \
  || { tail -20 "$work/netlist.log"; exit 1; }

# reference from the sources that synthesis read
lib_options=()
for library in "${libraries[@]}"; do lib_options+=(--lib "$library"); done
box_options=()
for box in ${EQUIV_BLACKBOXES:-}; do box_options+=(--blackbox "$box"); done
gatesyn ref --top "$design" "${lib_options[@]}" "${box_options[@]}" --remove-port scan_out \
  --findings "$work/in/reference.findings" -o "$work/in/reference.v" $(cat "$source_list") \
  > "$work/reference.log" 2>&1 \
  || { tail -20 "$work/reference.log"; exit 1; }
stages=${EQUIV_STAGES:-$flow_dir/1_synth/stages}
[ -d "$stages" ] || { echo "equivalence: synthesis wrote no stages in $(dirname "$stages")"; exit 1; }
cp -r "$stages" "$work/in/stages"

# an x in the reference may take any value in the netlist, as in the sign-off equivalence check
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/reference.findings"; then
  golden_x=dont_care
  echo "equivalence: the reference holds x ($(grep -Ec '^(x|undriven|full_case|parallel_case) ' "$work/in/reference.findings") findings), golden_x: dont_care"
fi
list=$(printf "'%s', " "${libraries[@]}")
sed -e "s#@LIBRARIES@#${list%, }#" -e "s#@GOLDEN_X@#$golden_x#" -e "s#@BUDGET@#$budget#" -e "s#@THREADS@#$threads#" \
  "$job" > "$work/job.yaml"

# eqcheck refuses paths through a symbolic link, so it runs in the real folder
cd "$(realpath "$work")"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h 'Verdict' run.log | tail -1
[ $status -eq 0 ] || tail -15 run.log | cut -c1-300
exit $status
