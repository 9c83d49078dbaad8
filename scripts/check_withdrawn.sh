#!/bin/bash
# Fails when a netlist instantiates a withdrawn memory shape.
set -u

withdrawn="fakeram_256x128"

if [ $# -eq 0 ]; then
  echo "usage: $0 NETLIST..." >&2
  exit 2
fi

status=0
for netlist in "$@"; do
  if [ ! -f "$netlist" ] || [ ! -r "$netlist" ]; then
    echo "FAIL $netlist: missing or unreadable"
    status=1
    continue
  fi

  # One line per module and per instance of a withdrawn cell, after comments are stripped.
  report=$(python3 - "$netlist" "$withdrawn" <<'EOF'
import re
import sys

path, shapes = sys.argv[1], set(sys.argv[2].split())
with open(path, errors="replace") as handle:
    text = handle.read()

# Comments go first, keeping newlines so that line numbers stay right.
def blank(match):
    return re.sub(r"[^\n]", " ", match.group(0))
text = re.sub(r"/\*.*?\*/", blank, text, flags=re.S)
text = re.sub(r"//[^\n]*", "", text)
text = re.sub(r'"(?:\\.|[^"\\])*"', blank, text)

identifier = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
modules = list(re.finditer(r"\b(?:module|macromodule)\s+(" + identifier + ")", text))
ends = len(re.findall(r"\bendmodule\b", text))
if not modules or ends == 0:
    print("NOMODULE")
    sys.exit(0)

starts = [(match.start(), match.group(1).lstrip("\\")) for match in modules]
instance = re.compile(
    r"(?<![A-Za-z0-9_$.\\])\\?(" + "|".join(map(re.escape, shapes)) + r")(?=[\s#(])\s*"
    r"(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(" + identifier + r")\s*(?:\[[^\]]*\]\s*)?\(")
for match in instance.finditer(text):
    before = [name for start, name in starts if start <= match.start()]
    line = text.count("\n", 0, match.start()) + 1
    owner = before[-1] if before else "?"
    print(f"HIT {line} {owner} {match.group(2).lstrip(chr(92))} {match.group(1)}")
EOF
  )
  code=$?
  if [ $code -ne 0 ]; then
    echo "FAIL $netlist: could not be read (exit $code)"
    status=1
  elif [ "$report" = "NOMODULE" ]; then
    echo "FAIL $netlist: holds no module"
    status=1
  elif [ -n "$report" ]; then
    while read -r _ line owner name shape; do
      echo "FAIL $netlist:$line: $owner instantiates withdrawn $shape as $name"
    done <<<"$report"
    status=1
  else
    echo "ok   $netlist: no withdrawn shape ($withdrawn)"
  fi
done

exit $status
