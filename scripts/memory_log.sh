#!/usr/bin/env bash
# Memory of the machine every 30 s while a process lives, with the three
# largest processes, for the run record of make signoff.
# usage: scripts/memory_log.sh OUT PID
set -euo pipefail

out=$1
watched=$2
printf 'time\tused_mb\tavailable_mb\tlargest\n' > "$out"
while kill -0 "$watched" 2> /dev/null; do
    read -r used available < <(free -m | awk '/^Mem:/ { print $3, $7 }')
    largest=$(ps -eo rss=,comm= --sort=-rss | head -3 | awk '{ printf "%s %.1fG; ", $2, $1 / 1048576 }')
    printf '%s\t%s\t%s\t%s\n' "$(date -u +%H:%M:%S)" "$used" "$available" "$largest" >> "$out"
    sleep 30
done
