#!/usr/bin/env python3
"""Design descriptions of the metal revision: each source that a patch in eco/metal changes is read from the
patched copy, and the bench runs the tests that the patches add as well."""
import json
import pathlib
import sys

source, copy, out, *tests = sys.argv[1:]
changed = {str(path.relative_to(copy)) for path in pathlib.Path(copy).rglob("*.sv")
           if path.read_bytes() != pathlib.Path(path.relative_to(copy)).read_bytes()}
if not changed:
    sys.exit(f"metal_design: no source in {copy} differs from the base")

design = json.loads(pathlib.Path(source).read_text())
def relocate(files):
    return [f"{copy}/{name}" if name in changed else name for name in files]

design["files"] = relocate(design["files"])
design["bench"]["files"] = relocate(design["bench"]["files"])
design["model"] = f"{copy}/{design['model']}" if design["model"] in changed else design["model"]
for test in tests:
    if f"+test={test}" not in design["bench"]["plusargs"]:
        design["bench"]["plusargs"].append(f"+test={test}")
missing = {name for name in changed if f"{copy}/{name}" not in design["files"] + design["bench"]["files"] + [design["model"]]}
if missing:
    sys.exit(f"metal_design: {source} does not read the patched {', '.join(sorted(missing))}")
pathlib.Path(out).write_text(json.dumps(design, indent=2) + "\n")
print(f"metal_design: {out} reads {', '.join(sorted(changed))} from {copy}")
