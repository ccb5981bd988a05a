#!/usr/bin/env bash
# ============================================================================
# run.sh: unit tests of the project's layout checks
# ============================================================================

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
"${PYTHON_EXE:-python3}" tests/unit/layout/test_tm2_space.py build/unit/layout
