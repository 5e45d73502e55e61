#!/bin/sh
# ----------------------------------------------------------------------------
# check_tool_names.sh : tool names and message ids outside tools/
# ----------------------------------------------------------------------------
# Usage: check_tool_names.sh [--fault [DIR]]
# Scans the tracked files of the work tree around the current folder, tools/ left
# out. A folder outside a git work tree fails with status 2.

names='gatesyn|laypnr|poppy|eqcheck'

# Message id prefixes: synthesis, then the layout tool and OpenROAD
prefixes='BASE|FLOW|GUESS|IL|LIB|LINT|MAP|OUT|PROOF|RETIME|SDC|SEQ|SV|TCL|UTIL|WIR|WOPT'
prefixes="$prefixes|LPN|ANT|CGT|CTS|DFT|DPL|DPO|DRT|DST|EST|FIN|FLW|GPL|GRT|GUI|IFP|MPL|ODB|ORD"
prefixes="$prefixes|PAD|PAR|PDN|PPL|PSM|RAM|RCX|RMP|RSZ|STA|STT|TAP|UPF|UTL"
ids="(^|[^A-Za-z0-9_])($prefixes)-[0-9]{3,4}([^0-9]|\$)"
tagged='\[(INFO|WARNING|WARN|ERROR|CRITICAL|FATAL) [A-Z][A-Z0-9]*-[0-9]+\]'

# Check
check() {
    top=$(git rev-parse --show-toplevel 2>/dev/null) && [ -n "$top" ] || {
        echo "FAIL  $(pwd) is not in a git work tree, nothing was scanned"
        return 2
    }
    cd "$top" || return 2
    files=$(git -c core.quotepath=off ls-files -- . ':(exclude)tools/' | wc -l | tr -d ' ')
    [ "$files" -gt 0 ] || { echo "FAIL  no tracked file outside tools/"; return 2; }

    name_hits=$(git -c core.quotepath=off grep --no-color -n -I -i -E "$names" -- . ':(exclude)tools/')
    name_status=$?
    id_hits=$(git -c core.quotepath=off grep --no-color -n -I -E -e "$ids" -e "$tagged" -- . ':(exclude)tools/')
    id_status=$?

    if [ $name_status -gt 1 ] || [ $id_status -gt 1 ]; then
        echo "FAIL  the search stopped with an error"
        return 2
    fi
    if [ -n "$name_hits$id_hits" ]; then
        printf '%s\n%s\n' "$name_hits" "$id_hits" | grep -v '^$' | sort -t: -k1,1 -k2,2n -u \
            | sed 's/^\([^:]*\):\([0-9]*\):/FAIL  \1:\2: /'
        return 1
    fi
    echo "PASS  no tool name or message id in $files tracked files outside tools/"
}

# Fault run
# A copy of the tracked tree gets one line naming a tool and one quoting a message
# id, and the check must fail on both. A copy without git must fail too.
fault() {
    script=$1
    folder=$2
    top=$(git rev-parse --show-toplevel 2>/dev/null) || { echo "FAIL  fault: not in a git work tree"; return 2; }
    case $folder in
        /*) ;;
        *) folder=$top/$folder ;;
    esac

    # The folder is removed first, so never the work tree or a folder that holds it,
    # nor a folder that a fault run did not write.
    case $top/ in
        "${folder%/}"/*) echo "FAIL  fault: $folder holds the work tree"; return 2 ;;
    esac
    if [ -d "$folder" ] && [ -n "$(ls -A "$folder")" ] && [ ! -f "$folder/tree.log" ]; then
        echo "FAIL  fault: $folder is not empty and holds no earlier fault run"
        return 2
    fi
    rm -rf "$folder" && mkdir -p "$folder" || return 2
    (cd "$top" && git checkout-index -a --prefix="$folder/tree/" && git checkout-index -a --prefix="$folder/plain/") || return 2
    (cd "$folder/tree" && git init -q && git add -A) || return 2

    target=README.rst
    length=$(wc -l < "$folder/tree/$target")
    printf '%s\n' "The netlist was written by GateSyn." "The router warned of a port not found (STA-0366)." >> "$folder/tree/$target"
    name_line=$((length + 1))
    id_line=$((length + 2))

    result=0
    (cd "$folder/tree" && sh "$script") > "$folder/tree.log" 2>&1
    status=$?
    if [ $status -eq 1 ] && grep -q "^FAIL  $target:$name_line: " "$folder/tree.log" \
                         && grep -q "^FAIL  $target:$id_line: " "$folder/tree.log"; then
        echo "PASS  fault: the check failed on $target:$name_line (a tool name) and $target:$id_line (a message id)"
    else
        echo "FAIL  fault: the check gave status $status and missed a line added at $target:$name_line or $target:$id_line"
        result=1
    fi

    (cd "$folder/plain" && GIT_CEILING_DIRECTORIES=$folder sh "$script") > "$folder/plain.log" 2>&1
    status=$?
    if [ $status -ne 0 ] && ! grep -q '^PASS' "$folder/plain.log"; then
        echo "PASS  fault: the check failed with status $status outside a git work tree"
    else
        echo "FAIL  fault: outside a git work tree the check gave status $status"
        result=1
    fi
    rm -rf "$folder/tree" "$folder/plain"
    return $result
}

case $1 in
    --fault)
        script=$(cd "$(dirname "$0")" && pwd)/$(basename "$0")
        fault "$script" "${2:-build/ci/tool_names_fault}"
        ;;
    "")
        check
        ;;
    *)
        echo "FAIL  usage: check_tool_names.sh [--fault [DIR]]"
        exit 2
        ;;
esac
