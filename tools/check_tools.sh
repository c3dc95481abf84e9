#!/usr/bin/env bash
# Tool presence and versions
set -u
status=0
for tool in gatesyn laypnr poppy eqcheck signoff openroad verilator yosys klayout; do
  if command -v "$tool" >/dev/null; then
    echo "tools: found $tool at $(command -v "$tool")"
  else
    echo "tools: MISSING $tool"
    status=1
  fi
done
[ -d "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7" ] || { echo "tools: MISSING the ASAP7 platform under FLOW_HOME"; status=1; }
exit $status
