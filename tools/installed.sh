#!/usr/bin/env bash
# ----------------------------------------------------------------------
# installed.sh    Fails when a tool of the build is missing
# ----------------------------------------------------------------------
set -euo pipefail

for command in gatesyn laypnr eqcheck poppy openroad signoff; do
    command -v "$command" > /dev/null || { echo "installed.sh: $command is not installed"; exit 1; }
done
