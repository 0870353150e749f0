#!/usr/bin/env bash
# Change-order patch proof

set -u -o pipefail

threads=1
wall=1800
while getopts t:w: option; do
    case $option in
        t) threads=$OPTARG ;;
        w) wall=$OPTARG ;;
        *) echo "verdict failed usage: patch_proof.sh [-t THREADS] [-w SECONDS] WORK_DIR GOLDEN.v CANDIDATE.v TOP LIBERTY..."; exit 5 ;;
    esac
done
shift $((OPTIND - 1))
if [ $# -lt 5 ]; then
    echo "verdict failed usage: patch_proof.sh [-t THREADS] [-w SECONDS] WORK_DIR GOLDEN.v CANDIDATE.v TOP LIBERTY..."
    exit 5
fi
work=$1 golden=$2 candidate=$3 top=$4
shift 4

# Copy the netlists one folder below the real working folder, since eqcheck refuses inputs in its
# working folder and any path through a symbolic link (build/ is one).
rm -rf "$work"
mkdir -p "$work/inputs" || { echo "verdict failed cannot make $work"; exit 5; }
work=$(realpath "$work")
cp "$golden" "$work/inputs/golden.v" && cp "$candidate" "$work/inputs/candidate.v" ||
    { echo "verdict failed cannot copy the netlists"; exit 5; }
libraries=()
for library in "$@"; do
    real=$(realpath -e "$library") || { echo "verdict failed missing library $library"; exit 5; }
    libraries+=(--lib "$real")
done

# Prove the cut netlists output by output
echo "proof: $(eqcheck --version 2>&1 | head -1), $threads threads, $wall s, in $work" >&2
cd "$work" || { echo "verdict failed cannot enter $work"; exit 5; }
timeout $((wall + 120)) eqcheck inputs/golden.v inputs/candidate.v --top "$top" "${libraries[@]}" \
    --paired --no-guess --threads "$threads" --wall "$wall" --report report.json --log eqcheck.log \
    > run.log 2>&1
status=$?
line=$(grep -m1 -o 'Verdict: .*' eqcheck.log)
echo "proof: exit $status, ${line:-no verdict line}" >&2

# Accept a pass only where the exit code and the verdict line agree
case $status in
    0) word=equivalent ;;
    1) word=not-equivalent ;;
    2) word=undecided ;;
    3|4) word=refused ;;
    *) word=failed ;;
esac
if [ "$word" = equivalent ] && [[ "$line" != "Verdict: EQUIVALENT (exit 0)"* ]]; then
    echo "verdict failed exit 0 without an equivalent verdict line"
    exit 5
fi
echo "verdict $word"
exit $status
