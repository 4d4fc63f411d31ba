#!/bin/sh
# Lowest free memory and free disk while a command runs: resource_watch.sh LOG COMMAND...
# LOG gets one sample every 10 s (seconds, free memory in MB, free disk of the build
# folder in MB) and a last line with both minima. It fails when the command fails or
# either minimum falls below RESOURCE_FLOOR_MB (5 GB unless set).
set -u
log=$1
shift
: > "$log"

sample() {
    memory=$(awk '/^MemAvailable:/ { print int($2 / 1024) }' /proc/meminfo)
    disk=$(df -Pm build/ | awk 'NR == 2 { print $4 }')
    if [ -z "$memory" ] || [ -z "$disk" ]; then
        echo "resource_watch: cannot read free memory or disk" >&2
        return 1
    fi
    echo "$(date +%s) $memory $disk" >> "$log"
}

sample || exit 2
"$@" &
job=$!
while kill -0 "$job" 2> /dev/null; do
    sample || { kill "$job"; exit 2; }
    sleep 10
done
wait "$job"
status=$?
sample || exit 2
floor=${RESOURCE_FLOOR_MB:-5120}
awk -v floor="$floor" 'NR == 1 || $2 < memory { memory = $2 } NR == 1 || $3 < disk { disk = $3 }
    END { printf "lowest free memory %d MB, lowest free disk %d MB, %d samples, floor %d MB\n", memory, disk, NR, floor
          if (memory < floor || disk < floor) { print "resource_watch: below the floor"; exit 1 } }' "$log" > "$log.summary"
low=$?
cat "$log.summary" | tee -a "$log"
rm -f "$log.summary"
[ "$status" -eq 0 ] || exit "$status"
exit $low
