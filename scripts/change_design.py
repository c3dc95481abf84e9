#!/usr/bin/env python3
"""Write the design file of a change, with its sources taken from the change's copy.

A change's RTL and bench are a patch that make applies to a copy of the checkout. The
sign-off runs from the checkout's root, so its design file must name the copy's RTL and
bench. Every other entry (cases, specification, model, flow) is the checkout's own, which
the patch leaves alone.
"""

import argparse
import json
import sys
from pathlib import Path


def rebase(design: dict, source: str) -> dict:
    design = json.loads(json.dumps(design))
    design["files"] = [f"{source}/{path}" for path in design["files"]]
    design["inc"] = [f"{source}/{path}" for path in design.get("inc", [])]
    bench = design["bench"]
    bench["files"] = [f"{source}/{path}" for path in bench["files"]]
    bench["inc"] = [f"{source}/{path}" for path in bench.get("inc", [])]
    return design


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="the change's copy, relative to the checkout's root")
    parser.add_argument("--design", required=True, help="design file in the copy, relative to the copy")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    copy = Path(args.source)
    try:
        design = json.loads((copy / args.design).read_text())
        design = rebase(design, args.source)
    except (OSError, KeyError, ValueError) as error:
        print(f"change_design: FAIL {error}")
        return 1
    missing = [path for path in design["files"] + design["bench"]["files"] if not Path(path).is_file()]
    if missing:
        print(f"change_design: FAIL {len(missing)} files missing, first {missing[0]}")
        return 1
    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"change_design: wrote {args.out}, {len(design['files'])} RTL and {len(design['bench']['files'])} bench "
          f"files from {args.source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
