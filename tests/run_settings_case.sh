#!/usr/bin/env bash
# Settings check on a copy with a later setting turned on for release 2.1
set -uo pipefail

work=${1:?usage: run_settings_case.sh WORK}
rm -rf "$work"
mkdir -p "$work"
cp -r flow "$work/flow"
echo "set port_buffer_reach 3.0" >> "$work/flow/outline_compact_spares.tcl"
echo "settings check on a copy whose release 2.1 settings keep port buffers"
if SETTINGS_ROOT=$work tclsh scripts/check_settings.tcl > "$work/check.log" 2>&1; then
  cat "$work/check.log"
  echo "FAIL: the settings check passed a release 2.1 with a later setting on"
  exit 1
fi
if ! grep -q "FAIL: settings: compact_spares should have the later settings off" "$work/check.log"; then
  cat "$work/check.log"
  echo "FAIL: the settings check failed for another reason"
  exit 1
fi
grep "FAIL: settings: compact_spares" "$work/check.log"
echo "pass: the settings check failed on the bad copy"
