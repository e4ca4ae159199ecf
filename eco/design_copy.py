"""Points the design.json of a patched copy at the copy's own sources and bench."""
import json
import sys
from pathlib import Path

folder = Path(sys.argv[1])
path = folder / "design.json"
design = json.loads(path.read_text())
design["files"] = [str(folder / name) for name in design["files"]]
design["bench"]["files"] = [str(folder / name) for name in design["bench"]["files"]]
design["bench"]["data"] = [str(folder / name) for name in design["bench"]["data"]]
path.write_text(json.dumps(design, indent=1) + "\n")
