#!/usr/bin/env bash
# The four implementation tools come with the machine; CI stops here when one is missing
set -euo pipefail
for tool in gatesyn laypnr poppy eqcheck; do
    command -v "$tool" >/dev/null || { echo "CI: $tool is not installed"; exit 1; }
done
