import datetime
import hashlib
import pathlib
import subprocess
import sys

folder = pathlib.Path(sys.argv[1])
run = sys.argv[2]
lanes = pathlib.Path(sys.argv[3])
pins = pathlib.Path(sys.argv[4])


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        return None
    return result.stdout.strip()


# the checkout that wrote the views
commit = git("rev-parse", "--short", "HEAD")
if commit is None:
    checkout = "not a git checkout"
else:
    changed = git("status", "--porcelain", "--untracked-files=no")
    checkout = commit + (" with uncommitted changes" if changed else "")
build = pathlib.Path(sys.argv[5] if len(sys.argv) > 5 else "build/tfb_chip").resolve()

# lane table and pin margins, with the run named under each title
for source, name, verdicts in ((lanes, "lane_table", ("PASS lane table", "FAIL lane table")),
                               (pins, "pin_margins", ("PASS pin margins", "FAIL pin margins"))):
    table = (source / f"{name}.rst").read_text().splitlines()
    verdict = (source / f"{name}.txt").read_text().strip().splitlines()[-1]
    if not verdict.startswith(verdicts):
        sys.exit(f"handoff: no verdict in {source / (name + '.txt')}")
    named = [
        f"Layout run {run}, timed on its sign-off extraction with the constraints of checkout {checkout}.",
        "",
        f"Verdict: {verdict}",
        "",
    ]
    (folder / f"{name}.rst").write_text("\n".join(table[:3] + named + table[3:]) + "\n")
    (folder / f"{name}.txt").write_text((source / f"{name}.txt").read_text())

# manifest
lines = [
    f"run {run}",
    f"checkout {checkout}",
    f"build {build}",
    f"written {datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%dT%H:%M:%SZ')}",
    "",
    "file,bytes,sha256",
]
for path in sorted(folder.iterdir()):
    if path.is_file() and path.name != "manifest.txt":
        digest = hashlib.sha256()
        with path.open("rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        lines.append(f"{path.name},{path.stat().st_size},{digest.hexdigest()}")
(folder / "manifest.txt").write_text("\n".join(lines) + "\n")
print(f"handoff: {len(lines) - 6} files for run {run} in {folder}")
