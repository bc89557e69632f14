#!/bin/bash
set -euo pipefail

# eqcheck refuses paths through symbolic links, and build/ is one
work=$(realpath -m "${EQUIV_BUILD:?}")
rm -rf "$work"
mkdir -p "$work/in"

# libraries as synthesis reads them, macros last
nldm=$PLATFORM_DIR/lib/NLDM
libs=()
for flavour in $SYNTH_VT; do
    for group in AO INVBUF OA SEQ SIMPLE; do
        libs+=("$nldm"/asap7sc7p5t_${group}_${flavour}_${SYNTH_CORNER}_nldm_*.lib*)
    done
done
for macro in $MACRO_MASTERS; do
    libs+=("$nldm/$macro.lib")
done
for lib in "${libs[@]}"; do
    test -f "$lib" || { echo "eqcheck: no library $lib" >&2; exit 1; }
done

# reference
ref_args=(--top "$DESIGN_TOP" --findings "$work/in/ref.findings" -o "$work/in/ref.v")
for lib in "${libs[@]}"; do
    ref_args+=(--lib "$lib")
done
for port in $EQUIV_REMOVED_PORTS; do
    ref_args+=(--remove-port "$port")
done
gatesyn ref "${ref_args[@]}" $RTL_FILES > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log" >&2; exit 1; }

# netlist copy and the stages of its synthesis
EQUIV_NETLIST=$work/in/net.v laypnr -exit -no_splash -threads "$THREADS" tools/eqcheck_netlist.tcl > "$work/netlist.log" 2>&1 \
    || { tail -20 "$work/netlist.log" >&2; exit 1; }
cp -r "$FLOW_BUILD/1_synth_stages" "$work/in/stages"

# job
quoted=$(printf "'%s', " "${libs[@]}")
clocks=$(printf '%s, ' $EQUIV_CLOCKS)
constants=$(for hold in $EQUIV_CONSTANTS; do printf '%s: %s, ' "${hold%=*}" "${hold#*=}"; done)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN_TOP'
verilog_design2_top: '$DESIGN_TOP'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${clocks%, }]
constants: {${constants%, }}
control_rule: off
hints: ['in/stages']
threads: $THREADS
budget_wall_s: $EQUIV_WALL_S
report_json: report.json
log_file: eqcheck.log
JOB

# exit 0 is the only pass, since a difference ends in 1 and a spent budget in 2
cd "$work"
exec eqcheck --config job.yaml
