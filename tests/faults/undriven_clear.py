# usage: python3 tests/faults/undriven_clear.py LAYOUT.def INSTANCE PIN OUT.def
# In the copy, PIN of the first instance whose name starts with INSTANCE
# leaves its net for a net of its own, which nothing drives.

import re
import sys

layout, instance, pin, out = sys.argv[1:]
text = open(layout).read()
count = re.search(r"\nNETS (\d+) ;", text)
end = text.index("\nEND NETS", count.end())
found = re.compile(r"\( " + re.escape(instance) + r"\S* " + re.escape(pin) + r" \)").search(text, count.end(), end)
if found is None:
    sys.exit(f"no net reaches {instance}* {pin} in {layout}")
net = text[text.rfind("\n    - ", 0, found.start()):].split()[1]

loose = "undriven_" + pin.lower()
damaged = (text[:count.start()] + f"\nNETS {int(count.group(1)) + 1} ;" + text[count.end():found.start()]
           + text[found.end():end] + f"\n    - {loose} {found.group(0)} + USE SIGNAL ;" + text[end:])
open(out, "w").write(damaged)
print(f"{found.group(0)} moved from net {net} to {loose}, which has no driver")
