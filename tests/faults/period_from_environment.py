# usage: period_from_environment.py HANDOFF.sdc OUT.sdc
# deliberate test bug: the hand-off SDC takes its core period from the
# environment again, with the standard grade's period as its default
import re
import sys

text = open(sys.argv[1]).read()
block = ("if {[info exists ::env(CORE_PERIOD_NS)]} {\n  set core_period $::env(CORE_PERIOD_NS)\n"
         "} else {\n  set core_period 7.27\n}\n")
text, count = re.subn(r"^set core_period [0-9.]+\n", lambda match: block, text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"ERROR {sys.argv[1]} sets no core period")
open(sys.argv[2], "w").write(text)
print(f"period from the environment: {sys.argv[2]}")
