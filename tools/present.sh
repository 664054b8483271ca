#!/usr/bin/env bash
# Check that the machine's tools are on PATH
set -euo pipefail

# these come with the machine and have no package
for command in signoff gatesyn laypnr poppy eqcheck openroad; do
  if ! command -v "$command" > /dev/null; then
    echo "tools: $command is not on PATH" >&2
    exit 1
  fi
done
echo "tools: every tool is present"
