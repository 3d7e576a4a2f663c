#!/usr/bin/env bash
# ==========================================================================
# stage.sh  Run one flow stage when its inputs changed
# ==========================================================================

set -u -o pipefail

name=$1
level_dir=$2
shift 2

inputs=()
outputs=()
mode=""
while [ $# -gt 0 ]; do
  case $1 in
    -i) mode=in ;;
    -o) mode=out ;;
    --) shift; break ;;
    *)  if [ "$mode" = in ]; then inputs+=("$1"); else outputs+=("$1"); fi ;;
  esac
  shift
done

mkdir -p "$level_dir/stamps" "$level_dir/logs" "$level_dir/reports"
stamp=$level_dir/stamps/$name.sha256
log=$level_dir/logs/$name.log

# Stamp: a hash of the command line and of the inputs' contents. The stage
# is skipped while it and every output are unchanged.
for file in "${inputs[@]}"; do
  if [ ! -f "$file" ]; then
    echo "$name: input $file is missing" >&2
    exit 1
  fi
done
key=$( { printf '%s\n' "$*"; for file in "${inputs[@]}"; do printf '%s ' "$file"; sha256sum < "$file"; done; } | sha256sum | cut -d' ' -f1)

current=1
for file in "${outputs[@]}"; do
  [ -e "$file" ] || current=0
done
if [ $current = 1 ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$key" ]; then
  echo "$name: up to date"
  exit 0
fi
rm -f "$stamp"

# Run
echo "$name: running, log in $log"
start=$(date +%s)
"$@" > "$log" 2>&1
status=$?
end=$(date +%s)
seconds=$((end - start))
printf '%-24s %6d s  exit %d  %s\n' "$name" "$seconds" "$status" "$(date -u +%FT%TZ)" >> "$level_dir/reports/stage_times.txt"

# Failures that the tools report as warnings
if [ $status = 0 ]; then
  if grep -E '\[(WARNING|ERROR) STA-[0-9]+\].*(not found|no .* matched|unknown)' "$log" > "$log.unmatched"; then
    echo "$name: the constraints name objects that do not exist:" >&2
    head -20 "$log.unmatched" >&2
    status=1
  fi
  rm -f "$log.unmatched"
fi
if [ $status = 0 ]; then
  for file in "${outputs[@]}"; do
    if [ ! -e "$file" ]; then
      echo "$name: output $file was not written" >&2
      status=1
    fi
  done
fi

if [ $status != 0 ]; then
  echo "$name: FAILED after $seconds s, last lines of $log:" >&2
  tail -25 "$log" >&2
  exit 1
fi
echo "$key" > "$stamp"
echo "$name: done in $seconds s"
