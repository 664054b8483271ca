#!/usr/bin/env bash
# Install what the build and checks need
set -euo pipefail

# Debian packages, installed when their command is missing
declare -A packages=(
  [make]=make
  [python3]=python3
  [klayout]=klayout
  [verilator]=verilator
)

missing=()
for command in "${!packages[@]}"; do
  if ! command -v "$command" > /dev/null; then
    missing+=("${packages[$command]}")
  fi
done
if [ ${#missing[@]} -gt 0 ]; then
  echo "install: apt-get install ${missing[*]}"
  apt-get update -qq
  DEBIAN_FRONTEND=noninteractive apt-get install -y -qq "${missing[@]}"
fi

echo "install: every package is present"
