#!/usr/bin/env bash
# ------------------------------------------------------------------
# check_tools.sh: the project's tools are on PATH
# ------------------------------------------------------------------

missing=0
for tool in gatesyn laypnr poppy eqcheck; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "missing tool: $tool"
        missing=1
    fi
done
exit "$missing"
