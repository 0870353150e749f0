#!/usr/bin/env bash
# Prerequisites of make signoff

set -u -o pipefail

missing=()
found=0

# Print a prerequisite that is there
have() {
    printf 'prerequisites: %-15s %s\n' "$1" "$2"
    found=$((found + 1))
}

# Record a missing one, with the way to get it
lack() {
    printf 'prerequisites: MISSING %s: %s\n' "$1" "$2"
    missing+=("$1")
}

# Keep a version call from hanging the check
bounded() {
    if command -v timeout >/dev/null 2>&1; then
        timeout 20 "$@"
    else
        "$@"
    fi
}

# Print the first line that is not blank
first_line() {
    local line
    while IFS= read -r line; do
        if [ -n "${line//[[:space:]]/}" ]; then
            printf '%s\n' "$line"
            return
        fi
    done
}

# Check a command on PATH and its version call: NAME HINT CALL...
tool() {
    local name=$1 hint=$2 path output status
    shift 2
    if ! path=$(command -v "$name"); then
        lack "$name" "not on PATH, $hint"
        return 1
    fi
    output=$(bounded "$@" </dev/null 2>&1)
    status=$?
    if [ $status -ne 0 ]; then
        lack "$name" "'$*' ended with exit $status at $path, $hint"
        return 1
    fi
    have "$name" "$(printf '%s\n' "$output" | first_line), $path"
}

# Check a command that is only run, never asked for its version: NAME HINT
utility() {
    local path
    if path=$(command -v "$1"); then
        have "$1" "$path"
    else
        lack "$1" "not on PATH, $2"
        return 1
    fi
}

# Check Python modules in one interpreter: PYTHON HINT MODULE...
modules() {
    local python=$1 hint=$2 line answered=0
    shift 2
    while IFS= read -r line; do
        case $line in
            "found "*) line=${line#found }; have "${line%% *}" "${line#* } in $python" ;;
            "missing "*) line=${line#missing }; lack "${line%% *}" "${line#* } in $python, $hint" ;;
            *) lack "$python" "printed '$line' while importing $*"; continue ;;
        esac
        answered=$((answered + 1))
    done < <(bounded "$python" - "$@" 2>&1 <<'EOF'
import importlib
import sys

standard = []
for name in sys.argv[1:]:
    try:
        module = importlib.import_module(name)
    except Exception as error:
        print("missing %s %s" % (name, (str(error).splitlines() or [type(error).__name__])[0]))
        continue
    if name.split(".")[0] in getattr(sys, "stdlib_module_names", ()):
        standard.append(name)
    else:
        print("found %s %s" % (name, getattr(module, "__version__", "(no version)")))
if standard:
    print("found stdlib %s of Python %s" % (" ".join(standard), sys.version.split()[0]))
EOF
    )
    if [ $answered -eq 0 ]; then
        lack "$python" "answered nothing when asked to import $*"
    fi
}

echo "prerequisites: checking the tools, modules, environment and kit files of make signoff"

# Check the environment
if [ -z "${FLOW_HOME:-}" ]; then
    lack FLOW_HOME "not set; export it as .ci/run does, at the flow folder that holds platforms/asap7"
elif [ ! -d "$FLOW_HOME/platforms/asap7" ]; then
    lack FLOW_HOME "$FLOW_HOME holds no platforms/asap7"
else
    have FLOW_HOME "$FLOW_HOME"
fi
if [ -z "${PDK_ROOT:-}" ]; then
    lack PDK_ROOT "not set; export it as .ci/run does, at the folder that holds asap7"
elif [ ! -d "$PDK_ROOT/asap7" ]; then
    lack PDK_ROOT "$PDK_ROOT holds no asap7"
else
    have PDK_ROOT "$PDK_ROOT"
fi
if [ -z "${PYTHON_EXE:-}" ]; then
    have PYTHON_EXE "not set, so python3 runs the GDS scripts"
elif [ ! -x "$PYTHON_EXE" ]; then
    lack PYTHON_EXE "$PYTHON_EXE is not an executable file"
else
    have PYTHON_EXE "$PYTHON_EXE"
fi

# Check the shell, make and the utilities of the recipes
tool bash "Debian package bash" bash --version
if tool make "Debian package make" make --version; then
    case $(make --version 2>&1 | first_line) in
        "GNU Make "*) ;;
        *) lack make "the make on PATH is not GNU Make, which the makefiles need" ;;
    esac
fi
tool git "Debian package git" git --version
tool patch "Debian package patch" patch --version
tool cmp "Debian package diffutils" cmp --version
for name in sha256sum timeout realpath tee; do
    utility "$name" "Debian package coreutils"
done
utility sed "Debian package sed"
utility grep "Debian package grep"
utility awk "Debian package mawk or gawk"
utility prlimit "Debian package util-linux"

# Check the compilers of the model checkers and of the Verilator bench
tool cc "Debian package gcc" cc --version
tool c++ "Debian package g++" c++ --version

# Check the team's tools
team="the team's tool, see the Prerequisites section of tools/README.rst"
tool gatesyn "$team" gatesyn --version
tool laypnr "$team" laypnr -version
tool poppy "$team" poppy --version
tool eqcheck "$team" eqcheck --version

# Check the open tools and the sign-off command
machine="installed with the machine's EDA tools, see the Prerequisites section of tools/README.rst"
tool openroad "$machine" openroad -version
tool yosys "$machine" yosys -V
tool yosys-abc "$machine" yosys-abc -q version
tool verilator "$machine" verilator --version
tool klayout "$machine" klayout -v
tool rumur "Debian package rumur" rumur --version
tool signoff "$machine" signoff --version
if [ -r /opt/signoff/sdc.tcl ]; then
    have sdc.tcl "/opt/signoff/sdc.tcl, which the constraints source"
else
    lack sdc.tcl "/opt/signoff/sdc.tcl, which the constraints source, is not there; it comes with the sign-off command"
fi

# Check the Python modules of the flow scripts and the GDS scripts
if tool python3 "Debian package python3" python3 --version; then
    modules python3 "pip install numpy" numpy argparse csv fnmatch gzip hashlib json random shlex struct \
        subprocess xml.etree.ElementTree zlib
fi
klayout_python=${KLAYOUT_PYTHON:-${PYTHON_EXE:-python3}}
if command -v "$klayout_python" >/dev/null 2>&1; then
    modules "$klayout_python" "pip install klayout" klayout.db xml.etree.ElementTree
else
    lack "$klayout_python" "the Python of the GDS scripts is not there"
fi

# Generate, build and run a small model checker as the model rules do
if command -v rumur >/dev/null 2>&1 && command -v cc >/dev/null 2>&1; then
    work=$(mktemp -d)
    cat > "$work/counter.m" <<'EOF'
var count: 0..3;
startstate begin count := 0; end;
rule "step" true ==> begin count := (count + 1) % 4; end;
invariant "in range" count <= 3;
EOF
    if ! rumur --quiet --threads 1 --deadlock-detection stuck --output "$work/counter.c" "$work/counter.m" \
            > "$work/rumur.log" 2>&1; then
        lack "rumur" "it could not generate a checker from a four-state model: $(first_line < "$work/rumur.log")"
    elif ! cc -std=c11 -O2 -mcx16 -o "$work/counter" "$work/counter.c" -lpthread > "$work/cc.log" 2>&1; then
        lack "cc" "it could not build a generated checker with -mcx16 and -lpthread: $(first_line < "$work/cc.log")"
    elif ! bounded "$work/counter" > "$work/run.log" 2>&1 || ! grep -q "No error found" "$work/run.log"; then
        lack "rumur" "the checker of a four-state model did not end with No error found"
    else
        have "model checker" "generated, built and run on a four-state model"
    fi
    rm -rf "$work"
fi

# Check the kit files that the make rules name
if [ $# -gt 0 ]; then
    absent=0
    for file in "$@"; do
        if [ ! -r "$file" ]; then
            absent=$((absent + 1))
            if [ $absent -le 10 ]; then
                printf 'prerequisites: MISSING %s\n' "$file"
            fi
        fi
    done
    if [ $absent -gt 10 ]; then
        printf 'prerequisites: MISSING %d more kit files\n' $((absent - 10))
    fi
    if [ $absent -gt 0 ]; then
        missing+=("$absent of $# kit files")
    else
        have "kit files" "all $# found"
    fi
fi

if [ ${#missing[@]} -gt 0 ]; then
    list=""
    for name in "${missing[@]}"; do
        case ", $list, " in
            *", $name, "*) ;;
            *) list=${list:+$list, }$name ;;
        esac
    done
    echo "prerequisites: FAIL, missing $list"
    exit 1
fi
echo "prerequisites: PASS, $found found"
