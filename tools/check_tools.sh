#!/bin/sh
# Tools that the flow and the checks call
for tool in signoff gatesyn laypnr eqcheck poppy verilator openroad yosys; do
  if ! command -v "$tool" >/dev/null; then
    echo "missing on this machine: $tool"
    exit 1
  fi
done
echo "tools: all present"
