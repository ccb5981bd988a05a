#!/usr/bin/env bash
# ==============================================================================
# install_tools.sh: install or confirm the tools the project needs
# ==============================================================================
set -euo pipefail

# ------------------------------------------------------------------------------
# Debian packages
# ------------------------------------------------------------------------------
missing=()
for pair in yosys:yosys verilator:verilator iverilog:iverilog klayout:klayout make:make; do
    command -v "${pair%%:*}" >/dev/null 2>&1 || missing+=("${pair##*:}")
done
if [ ${#missing[@]} -gt 0 ]; then
    apt-get update -qq
    DEBIAN_FRONTEND=noninteractive apt-get install -y -qq "${missing[@]}"
fi

# ------------------------------------------------------------------------------
# Python packages
# ------------------------------------------------------------------------------
python3 -c 'import numpy' 2>/dev/null || python3 -m pip install --quiet numpy

# ------------------------------------------------------------------------------
# Tools that come with the machine
# ------------------------------------------------------------------------------
# openroad, the flow scripts, the IHP kit and signoff are not Debian packages.
# A machine without them cannot run the flow, so the run stops here.
status=0
for tool in openroad signoff; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "install_tools: $tool not found" >&2
        status=1
    fi
done
for dir in "${FLOW_HOME:-/opt/orfs/flow}" "${PDK_ROOT:-/opt/pdk}/ihp-sg13g2"; do
    if [ ! -d "$dir" ]; then
        echo "install_tools: $dir not found" >&2
        status=1
    fi
done
exit $status
