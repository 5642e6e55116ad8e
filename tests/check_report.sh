#!/usr/bin/env bash
# The final timing report must stop on a SPEF file that leaves a loaded driver without parasitics.
# Arguments: the report stage's exit code on the doctored file, its folder, and the driver that was dropped.
set -uo pipefail
status=${1:?the exit code of the report stage is needed}
work=${2:?the folder of the doctored run is needed}
driver=${3:?the dropped driver is needed}

message=$(grep -h "loaded drivers have no parasitics" "$work/logs/report.log" | tr -d '\\')
echo "$message"
if [ "$status" -eq 0 ] || [ -z "$message" ] || [[ "$message" != *"$driver"* ]]; then
    echo "FAIL the final timing report passes a SPEF file without the net of $driver"
    exit 1
fi
echo "PASS the final timing report stops on a SPEF file without the net of $driver"
