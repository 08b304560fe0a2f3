#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# checks.sh  Simulator and layout commands of the own checks
# ----------------------------------------------------------------------------
# tools/checks.sh models OUT CORNER
# tools/checks.sh simulate LOG TOP FILE_LIST [--activity SAIF --scope PATH --from PS --until PS] [+PLUSARG ...]
# tools/checks.sh layout SCRIPT
set -euo pipefail

THREADS=${THREADS:-4}

command=$1
shift

case $command in

# ============================================================================
# Cell models without delays, from the kit's Liberty of one corner
# ============================================================================
models)
    out=$1
    corner=$2
    lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
    lib_words=()
    for flavour in LVT SLVT RVT; do
        lib_words+=(--lib "$lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz")
        lib_words+=(--lib "$lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz")
        lib_words+=(--lib "$lib_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz")
        lib_words+=(--lib "$lib_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz")
        lib_words+=(--lib "$lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib")
    done
    # Clock gates get no model here (UTIL-014), tests/cell_models.v has one
    gatesyn models "${lib_words[@]}" -o "$out"
    ;;

# ============================================================================
# Four-state simulation from X, without delays
# ============================================================================
# Ends with one line "simulation ended: finish at T" or "simulation ended:
# stop at T", and exits 1 on any other end. --until cuts the run, which then
# counts as a stop.
simulate)
    log=$1
    top=$2
    file_list=$3
    shift 3
    options=()
    until_ps=""
    while [ $# -gt 0 ]; do
        case $1 in
        --activity) options+=(--activity "$2"); shift 2 ;;
        --scope)    options+=(--activity-scope "$2"); shift 2 ;;
        --from)     options+=(--activity-from "$2"); shift 2 ;;
        --until)    until_ps=$2; options+=(-timeout "$2"); shift 2 ;;
        *)          options+=("$1"); shift ;;
        esac
    done
    status_file=$log.status
    rm -f "$status_file"
    set +e
    poppy sim -f "$file_list" --top "$top" -nospecify --timescale 1ns/1ps --threads "$THREADS" \
        --status "$status_file" --status-ended "${options[@]}" > "$log" 2>&1
    code=$?
    set -e
    ending=$(sed -n 2p "$status_file" 2>/dev/null || true)
    read -r how when <<< "${ending:-none 0}"
    if [ "$how" = finish ] && [ $code -eq 0 ]; then
        echo "simulation ended: finish at $when"
    elif [ "$how" = timeout ] && [ -n "$until_ps" ]; then
        echo "simulation ended: stop at $when"
    else
        echo "simulation ended: failed ($how, exit $code), log in $log"
        exit 1
    fi
    ;;

# ============================================================================
# Layout tool session on an OpenROAD script
# ============================================================================
layout)
    laypnr -no_init -no_splash -threads "$THREADS" -exit "$1"
    ;;

*)
    echo "checks.sh: unknown command $command" >&2
    exit 2
    ;;
esac
