#!/bin/bash
set -e

here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
root=$(cd "$here/../.." && pwd)
out="$root/build/model"
mkdir -p "$out"

status=0
for model in island_framing host_slot; do
    rumur --threads 4 --deadlock-detection stuck "$here/$model.m" -o "$out/$model.c"
    cc -O2 -mcx16 -o "$out/$model" "$out/$model.c" -lpthread

    # a verifier that has not finished in five minutes counts as a failure
    if timeout 300 "$out/$model" > "$out/$model.log" 2>&1; then
        result=pass
    else
        result=fail
        status=1
    fi
    echo "$model: $result, $(grep -h 'states,' "$out/$model.log" | sed 's/^[[:space:]]*//')"
done

exit $status
