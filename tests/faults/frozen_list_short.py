# deliberate test bug: the [frozen] table's except list of a configuration
# loses its first name.
import re
import sys
from pathlib import Path

config = Path(sys.argv[1] if len(sys.argv) > 1 else "signoff/feq_top_eco3.toml")
text = config.read_text()
text, count = re.subn(r'(except = \[\s*\n)\s*"[^"]+",\n', r"\1", text, count=1)
if count != 1:
    raise SystemExit(f"{config}: no except list with a name")
config.write_text(text)
