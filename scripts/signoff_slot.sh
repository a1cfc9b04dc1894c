#!/bin/sh
# One sign-off run at a time in a build folder.
#
#   signoff_slot.sh acquire DIR   waits until DIR can be made, then holds it
#   signoff_slot.sh release DIR   gives it back
#
# The holder is the shell that called acquire (the make recipe's shell);
# its process id stands in DIR/pid. A slot whose holder has ended (a make
# that was stopped) is taken over. Each wait and each acquisition is
# printed with its time, so that a log shows the order of the runs.
set -eu
action=${1:-}
slot=${2:-}
if [ -z "$slot" ]; then
  echo "usage: signoff_slot.sh acquire|release DIR" >&2
  exit 2
fi
now() { date -u +%H:%M:%S; }
case $action in
  acquire)
    mkdir -p "$(dirname "$slot")"
    said=""
    while ! mkdir "$slot" 2>/dev/null; do
      holder=$(cat "$slot/pid" 2>/dev/null || true)
      if [ -n "$holder" ] && ! kill -0 "$holder" 2>/dev/null; then
        echo "$(now) sign-off slot $slot: holder $holder has ended, slot taken over"
        rm -rf "$slot"
        continue
      fi
      if [ -z "$said" ]; then
        echo "$(now) sign-off slot $slot: waiting for the run of process ${holder:-(starting)}"
        said=1
      fi
      sleep 10
    done
    echo "$PPID" > "$slot/pid"
    echo "$(now) sign-off slot $slot: taken by process $PPID"
    ;;
  release)
    rm -rf "$slot"
    echo "$(now) sign-off slot $slot: released"
    ;;
  *)
    echo "usage: signoff_slot.sh acquire|release DIR" >&2
    exit 2
    ;;
esac
