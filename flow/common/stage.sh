#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# stage.sh  Run a flow stage when the content of its inputs changed
# ----------------------------------------------------------------------------
#
# stage.sh STAMP SETTINGS INPUT... -- COMMAND...
#
# An input written FILE@SECTION stands for the lines of FILE under the ruled
# title SECTION, so that a stage reruns only for its own settings.

set -euo pipefail

stamp=$1
settings=$2
shift 2

# Hash of names, contents and settings
root=$(pwd -P)
digest() {
    printf '%s\n' "$settings"
    while [ "$1" != "--" ]; do
        local input=$1 file section
        shift
        file=${input%@*}
        if [ ! -f "$file" ]; then
            echo "stage.sh: missing input $file" >&2
            return 1
        fi
        # A name under the checkout is hashed relative to it, so that a
        # checkout in another folder keeps its stamps.
        local name=${input#"$root"/}
        printf '== %s\n' "${name#"$PWD"/}"
        if [ "$input" != "$file" ]; then
            section=${input#*@}
            # A title is the one comment line between two rule lines, so a
            # comment right below a closing rule is not taken for one.
            awk -v want="$section" '
                /^# -+$/ {
                    if (state == 2) { current = title; state = 0 } else { state = 1 }
                    next
                }
                state == 1 && /^# / { title = substr($0, 3); state = 2; next }
                { state = 0 }
                current == want' "$file"
        else
            cat "$file"
        fi
    done
}

hash=$(digest "$@" | sha256sum | cut -d' ' -f1)
while [ "$1" != "--" ]; do
    shift
done
shift

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
    echo "$(basename "$stamp"): inputs unchanged, stage kept"
    exit 0
fi

rm -f "$stamp"
"$@"
mkdir -p "$(dirname "$stamp")"
echo "$hash" > "$stamp"
