#!/usr/bin/env python3
"""Frozen check case: a DEF with one macro moved by a site and one grid via dropped"""

import re
import sys
from pathlib import Path

source, target = sys.argv[1:3]
text = Path(source).read_text()

# Move the first data macro one site east
text, moved = re.subn(r"(- \S+ fakeram_256x64 \+ (?:FIXED|PLACED|FIRM) \( )(\d+)", lambda match: f"{match.group(1)}{int(match.group(2)) + 54}",
                      text, count=1)

# Drop the first via of the VDD grid after its first shape
start = text.index("    - VDD ")
line = text.index("\n      NEW ", start)
end = text.index("\n", line + 1)
text = text[:line] + text[end:]

if not moved:
    sys.exit("frozen case: no macro to move")
Path(target).write_text(text)
print(f"frozen case: wrote {target} with a macro moved and a VDD shape dropped")
