#!/usr/bin/env bash
# usage: flow/run_stage.sh [--refuse REGEX] STAGE OUTPUT INPUT... -- COMMAND...
set -euo pipefail

# a log line that matches fails the stage, for tool warnings that must not pass
refuse=""
if [[ ${1:-} == --refuse ]]; then
    refuse=$2
    shift 2
fi

stage=$1
output=$2
shift 2
inputs=()
while (($#)) && [[ $1 != -- ]]; do
    inputs+=("$1")
    shift
done
if [[ $# -lt 2 ]]; then
    echo "$stage: no command after --" >&2
    exit 2
fi
shift
command=("$@")

build=${FCE_BUILD:-build/fce}
stamp=$build/stamps/$stage.sha256
log=$build/logs/$stage.log
mkdir -p "$build/stamps" "$build/logs"

# a folder counts by the content of every file in it, so a touched file changes nothing
hash_inputs() {
    {
        printf '%s\n' "${command[*]}" "$refuse"
        env | grep -E '^(FCE_|FLOW_THREADS=)' | sort
        yosys -V
        openroad -version
        for input in "${inputs[@]}"; do
            if [[ -d $input ]]; then
                find "$input" -type f -print0 | sort -z | xargs -0 -r sha256sum
            elif [[ -f $input ]]; then
                sha256sum "$input"
            else
                echo "$stage: missing input $input" >&2
                return 1
            fi
        done
    } | sha256sum | cut -d' ' -f1
}

inputs_hash=$(hash_inputs)

# the stamp also holds the output's hash, so a replaced or damaged output runs the stage again
if [[ -f $stamp && -f $output ]]; then
    read -r stamped_inputs stamped_output <"$stamp" || true
    if [[ $stamped_inputs == "$inputs_hash" ]] &&
       [[ $stamped_output == "$(sha256sum "$output" | cut -d' ' -f1)" ]]; then
        echo "$stage: inputs unchanged, $output kept"
        exit 0
    fi
fi

rm -f "$stamp" "$output"
echo "$stage: running, log in $log"
start=$(date +%s)
status=0
"${command[@]}" >"$log" 2>&1 || status=$?
elapsed=$(($(date +%s) - start))
if ((status != 0)); then
    tail -n 30 "$log" >&2
    echo "$stage: failed with status $status after ${elapsed} s" >&2
    exit "$status"
fi
if [[ -n $refuse ]] && grep -E -- "$refuse" "$log" >&2; then
    rm -f "$output"
    echo "$stage: failed on the log lines above" >&2
    exit 1
fi
if [[ ! -f $output ]]; then
    echo "$stage: finished without writing $output" >&2
    exit 1
fi

echo "$inputs_hash $(sha256sum "$output" | cut -d' ' -f1)" >"$stamp"
echo "$stage: done in ${elapsed} s"
