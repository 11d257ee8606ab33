#!/usr/bin/env bash
# Fails unless every tool that the flow and its checks call is installed.
status=0
for tool in signoff gatesyn laypnr openroad poppy verilator eqcheck klayout; do
    if ! command -v "$tool" >/dev/null; then
        echo "missing tool: $tool"
        status=1
    fi
done
exit $status
