#!/bin/sh
# ----------------------------------------------------------------------------
# check_lane_reuse.sh : a lane DEF and its views against release 1.3's delivered lane
# ----------------------------------------------------------------------------
# Usage: check_lane_reuse.sh SUMS DEF VIEWS RELEASED_VIEWS VIEW...
# SUMS holds the released lane DEF's checksum on the line that names buc_lane. Each VIEW
# in the folder VIEWS must equal the one in RELEASED_VIEWS byte for byte. A missing file
# fails.
[ $# -ge 5 ] || { echo "FAIL  usage: check_lane_reuse.sh SUMS DEF VIEWS RELEASED_VIEWS VIEW..."; exit 2; }
sums=$1 def=$2 views=$3 released=$4
shift 4

status=0
expected=$(awk '$2 == "buc_lane" { print $1 }' "$sums" 2>/dev/null)
actual=$(sha256sum < "$def" 2>/dev/null | cut -d' ' -f1)
[ -f "$def" ] || actual=""
if [ -n "$expected" ] && [ "$actual" = "$expected" ]; then
    echo "PASS  lane DEF $def is release 1.3's, $actual"
else
    echo "FAIL  lane DEF $def is ${actual:-missing}, release 1.3's is ${expected:-missing}"
    status=1
fi
for view in "$@"; do
    if [ -f "$views/$view" ] && [ -f "$released/$view" ] && cmp -s "$views/$view" "$released/$view"; then
        echo "PASS  $views/$view equals release 1.3's"
    else
        echo "FAIL  $views/$view differs from $released/$view or is missing"
        status=1
    fi
done
exit $status
