#!/bin/bash
# The tools and kit files that the flow and the sign-off read, with versions
# and sha256 sums. The stage records of the Makefile name neither, so this
# list is written beside a build (make tool-versions) to say what built it.
# A tool that is missing or prints no version fails the script.
set -euo pipefail
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7

version() {
  local name=$1; shift
  local text
  command -v "$1" > /dev/null || { echo "tool_versions: $name is missing" >&2; exit 1; }
  # Some tools end their version line with a non-zero status (iverilog -V).
  text=$({ "$@" 2>&1 || true; } | grep -m1 -v '^ *$' || true)
  [ -n "$text" ] || { echo "tool_versions: $name gave no version" >&2; exit 1; }
  printf 'tool\t%s\t%s\n' "$name" "$text"
}

echo "# Tools and kit files of this build, written by scripts/tool_versions.sh"
version openroad openroad -version
version sta sta -version
version yosys yosys -V
version klayout klayout -v
version verilator verilator --version
version iverilog iverilog -V
version z3 z3 --version
version signoff signoff --version
version python3 python3 --version
printf 'tool\torfs\t%s\n' "$(sha256sum "$FLOW_HOME/Makefile" | cut -d' ' -f1) (sha256 of the flow Makefile; the installed flow has no version file)"
count=0
while IFS= read -r file; do
  printf 'kit\t%s\t%s\n' "${file#$kit/}" "$(sha256sum "$file" | cut -d' ' -f1)"
  count=$((count + 1))
done < <(find "$kit" -type f | LC_ALL=C sort)
[ "$count" -gt 0 ] || { echo "tool_versions: no kit files under $kit" >&2; exit 1; }
