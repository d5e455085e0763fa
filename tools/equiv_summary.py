import json
import os
import sys

path = sys.argv[1]
if not os.path.exists(path):
    sys.exit(f"no report in {path}")
with open(path) as file:
    report = json.load(file)

print(f"verdict {report['verdict']} (exit {report['exit_code']}) after {report['resources']['wall_s']:.0f} s")
if report["why"]:
    print(report["why"])
