# deliberate test bug: the register file's port enables of the single-port
# wrapper follow scan_en as its clock gates do, so in scan shift both ports
# act on the one address on every edge.
import re
import sys
from pathlib import Path

wrapper = Path(sys.argv[1] if len(sys.argv) > 1 else "build/rf/src/rtl/feq_sram_sp.sv")
text = wrapper.read_text()
for pin in ("wen_in", "ren_in"):
    connection = re.compile(r"(\." + pin + r"\s*\()([^()]*)(\))")
    text, count = connection.subn(r"\g<1>(\g<2>) | scan_en\g<3>", text)
    if count != 1:
        raise SystemExit(f"{wrapper}: {count} connections of {pin}")
wrapper.write_text(text)
