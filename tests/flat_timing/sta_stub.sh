#!/bin/bash
# Stands in for sta in the group-file cases. The judging session runs the real
# sta; each corner session is replaced by one that writes a passing result and
# then a missing or garbled group file, as STUB_GROUPS says.
set -u
if [ -z "${FLAT_TIMING_SESSION:-}" ]; then
  exec "${REAL_STA:?}" "$@"
fi

result=${FLAT_TIMING_RESULT:?}
printf '%s\t%s\n' \
  setup_slack 7.7 setup_endpoint stub/D hold_slack 8.4 hold_endpoint stub/D \
  clock_sinks 18037 macro_sinks 58 insertion_max 583.0 insertion_max_sink stub/CLK \
  insertion_min 485.4 insertion_min_sink stub/CLK skew 97.7 \
  unannotated_drivers 0 floating_drivers 0 spef_warnings 0 \
  unclocked_sinks 0 unclocked_example - edgeless_sinks 0 edgeless_example - > "$result"

case ${STUB_GROUPS:?} in
  missing) ;;
  garbled) printf 'top registers\t2943\t485.4\n' > "$result.groups" ;;
  *) echo "sta_stub: unknown STUB_GROUPS $STUB_GROUPS"; exit 2 ;;
esac
