#!/usr/bin/env bash
# Exits 1, naming each one, when a tool that the make include calls is not on PATH.
missing=0
for tool in gatesyn laypnr poppy eqcheck; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "missing tool: $tool"
    missing=1
  fi
done
exit "$missing"
