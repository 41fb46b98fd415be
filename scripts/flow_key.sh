#!/bin/sh
# The key file is rewritten only when the hash of the values and the files changes, so make sees a new date
# only then.
set -e
key=$1
values=$2
shift 2
mkdir -p "$(dirname "$key")"
for file in "$@"; do
    test -f "$file" || { echo "flow_key.sh: missing input $file" >&2; exit 1; }
done
hash=$( { printf '%s\n' "$values"; cat "$@"; } | sha256sum | cut -d' ' -f1)
if [ ! -f "$key" ] || [ "$(cat "$key")" != "$hash" ]; then
    echo "$hash" > "$key"
fi
