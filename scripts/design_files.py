"""Rewrites the file list of design.json from rtl/*.v, each module after the ones it instantiates."""
import json
import pathlib
import re

ROOT = pathlib.Path(__file__).resolve().parent.parent
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
INSTANCE = re.compile(r"^\s*(rtu_\w+|paju_rtu)\s*(?:#\s*\(.*?\)\s*)?\w+\s*\(", re.M | re.S)


def main():
    sources = sorted((ROOT / "rtl").glob("*.v"))
    defined = {}
    uses = {}
    for path in sources:
        text = re.sub(r"//[^\n]*", "", path.read_text())
        for name in MODULE.findall(text):
            defined[name] = path
        uses[path] = set(INSTANCE.findall(text))

    ordered = []

    def visit(path, trail):
        if path in ordered:
            return
        if path in trail:
            raise SystemExit(f"instantiation loop through {path.name}")
        for name in sorted(uses[path]):
            if name in defined and defined[name] != path:
                visit(defined[name], trail | {path})
        ordered.append(path)

    for path in sources:
        visit(path, frozenset())

    design_path = ROOT / "design.json"
    design = json.loads(design_path.read_text())
    design["files"] = [str(path.relative_to(ROOT)) for path in ordered]
    design_path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"design.json: {len(ordered)} files")


if __name__ == "__main__":
    main()
