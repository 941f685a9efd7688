#!/bin/sh
# Fails on the layout tool's messages that a constraint matched nothing or left paths untimed.
# usage: check_log.sh LOG...
status=0
for log in "$@"; do
    if [ ! -s "$log" ]; then
        echo "check_log: no log $log" >&2
        status=1
        continue
    fi
    # STA-0363 to 0367: a pin, port, cell, net or clock named in the constraints was not found.
    # STA-0471: an exception with an empty list. "Warning: There are N ...": findings of check_setup.
    if grep -E '\[WARNING STA-(036[3-7]|0471)\]|^Warning: There (are|is) [0-9]+ ' "$log"; then
        echo "check_log: $log has constraint warnings" >&2
        status=1
    fi
done
exit $status
