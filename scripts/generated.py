# Helpers for generated documents

import datetime
import json
import hashlib
import pathlib
import tomllib
import subprocess


def table(header, rows):
    """Return the lines of a simple reStructuredText table."""
    rows = [[str(cell) if str(cell) else "\\-" for cell in row] for row in rows]
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def literal(text):
    return f"``{text}``"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def written(path):
    """Return the file's modification time in UTC, to the minute."""
    stamp = pathlib.Path(path).stat().st_mtime
    return datetime.datetime.fromtimestamp(stamp, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")


def commit():
    """Return the checkout's commit and the tracked files that differ from it."""
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True).stdout.split("\n")
    except (OSError, subprocess.CalledProcessError):
        return None, []
    return head, sorted(line[3:] for line in changed if line.strip())


def frozen_starts():
    """Return the start layouts that the project's sign-off configurations compare with."""
    starts = set()
    for path in pathlib.Path("signoff").glob("*.toml"):
        try:
            start = tomllib.loads(path.read_text()).get("frozen", {}).get("start")
        except (OSError, tomllib.TOMLDecodeError):
            continue
        if start:
            starts.add(start)
    return starts


def signoff_reports(root, layout_sha):
    """Return the sign-off reports under root, each with its figures and whether it judged this layout."""
    found = []
    starts = frozen_starts()
    for path in sorted(pathlib.Path(root).glob("*/report.json")):
        try:
            report = json.loads(path.read_text())
        except (OSError, ValueError) as error:
            found.append({"path": path, "error": str(error)})
            continue
        inputs = report.get("inputs", {})
        # A report with a frozen comparison also reads its start layout,
        # which it does not judge.
        layouts = [name for name in inputs if name.endswith("final.def")]
        judged = [inputs[name] for name in layouts if name not in starts] or [inputs[name] for name in layouts]
        found.append({
            "path": path,
            "verdict": report.get("verdict", "?"),
            "figures": report.get("figures", {}),
            "same_layout": bool(judged) and judged[0] == layout_sha,
            "has_layout": bool(judged),
        })
    return found
