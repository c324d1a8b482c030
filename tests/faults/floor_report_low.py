# deliberate test bug: the partition's sign-off report gives release 1.4's
# setup slack at SS, 25.7 ps, under the compact release's floor of 30 ps.
import json
import sys
from pathlib import Path

report = Path(sys.argv[1] if len(sys.argv) > 1 else "build/signoff/feq_part_compact/report.json")
data = json.loads(report.read_text())
if "setup_slack_func_SS_ns" not in data.get("figures", {}):
    raise SystemExit(f"{report}: no figure setup_slack_func_SS_ns")
data["figures"]["setup_slack_func_SS_ns"] = 0.025713
report.write_text(json.dumps(data, indent=1) + "\n")
