#!/bin/bash
# Equivalence run and summary
set -u

# Run in the real folder, since eqcheck refuses a path through a symbolic link
folder=$(readlink -f "$1")
job=$2
name=${job%.yaml}
cd "$folder" || exit 5
rm -f "$name.json" "$name.log" "$name.out"

command=${EQCHECK_RUN:-eqcheck --config}
echo "equiv: $command $job in $folder"
start=$SECONDS
$command "$job" > "$name.out" 2>&1
status=$?
echo "equiv: exit $status after $((SECONDS - start)) s"

# Summarize the report, or show the end of the output where there is none
# A run without a report fails even where eqcheck ended with 0.
if [ ! -s "$name.json" ]; then
  tail -20 "$name.out"
  exit $(( status == 0 ? 5 : status ))
fi
python3 - "$name.json" <<'EOF'
import json
import sys

report = json.load(open(sys.argv[1]))
comparison = report.get("comparison", {})
counted = report.get("counted", {})
print(f"equiv: {report.get('verdict')}, {comparison.get('compare_points_compared')} of "
      f"{comparison.get('compare_points_comparable')} points compared "
      f"({counted.get('outputs_compared')} outputs, {counted.get('box_pins_compared')} macro pins), "
      f"registers {counted.get('stores')}, {report.get('resources', {}).get('wall_s', 0):.1f} s")
for assumption in report.get("assumes", []):
    print(f"equiv: assumes {assumption}")
if report.get("why"):
    print(f"equiv: {report['why']}")
for difference in comparison.get("differences", []):
    print(f"equiv: differs at {difference.get('candidate')} in frame {difference.get('frames')}")
EOF
exit $status
